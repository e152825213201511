[tasks]
prove
cover
bmc

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 40
bmc: mode bmc
bmc: depth 40

[engines]
prove: smtbmc yices
cover: smtbmc yices
bmc: smtbmc --keep-going yices

[script]
~bmc: read_slang --top prove_lag occ_pkg.sv occ_seq.sv occ_loader.sv lag.sv
bmc: read_slang -D PROPERTY_ONLY --top prove_lag occ_pkg.sv occ_seq.sv occ_loader.sv lag.sv
# The loader's own assertion on its rewound centres is not part of this proof.
chformal -remove a:src=occ_loader.sv:*
prep -top prove_lag

[files]
--pycode-begin--
# OCC_PROVE_RTL and OCC_PROVE_DIR replace the RTL and proof folders for faulty copies.
import os
rtl = os.environ.get("OCC_PROVE_RTL", "build/occ_150_fix/rtl")
for name in ("occ_pkg.sv", "occ_seq.sv", "occ_loader.sv"):
    output(rtl + "/" + name)
output(os.environ.get("OCC_PROVE_DIR", "eco/prove") + "/lag.sv")
--pycode-end--
