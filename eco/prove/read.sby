[tasks]
prove
cover
bmc

[options]
multiclock on
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 24
bmc: mode bmc
bmc: depth 24

[engines]
prove: smtbmc yices
cover: smtbmc yices
bmc: smtbmc yices

[script]
read_verilog -formal formal_clock.v
~bmc: read_slang --top prove_read occ_pkg.sv occ_icg.sv occ_candwin.sv icg_model.sv read.sv
bmc: read_slang -D PROPERTY_ONLY --top prove_read occ_pkg.sv occ_icg.sv occ_candwin.sv icg_model.sv read.sv
prep -top prove_read

[files]
--pycode-begin--
# OCC_PROVE_RTL and OCC_PROVE_DIR replace the RTL and proof folders for faulty copies.
import os
rtl = os.environ.get("OCC_PROVE_RTL", "build/occ_150_fix/rtl")
for name in ("occ_pkg.sv", "occ_icg.sv", "occ_candwin.sv"):
    output(rtl + "/" + name)
for name in ("formal_clock.v", "icg_model.sv"):
    output("grade_150/prove/" + name)
output(os.environ.get("OCC_PROVE_DIR", "eco/prove") + "/read.sv")
--pycode-end--
