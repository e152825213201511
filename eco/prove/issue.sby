[tasks]
sync
prove
cover
bmc
sync_bmc

[options]
sync: mode prove
sync: depth 2
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 40
bmc: mode bmc
bmc: depth 30
sync_bmc: mode bmc
sync_bmc: depth 24

[engines]
sync: smtbmc yices
prove: smtbmc yices
cover: smtbmc yices
bmc: smtbmc yices
sync_bmc: smtbmc yices

[script]
sync: read_slang -D SYNC --top prove_issue occ_pkg.sv occ_ingest.sv occ_seq.sv occ_loader.sv issue.sv
prove: read_slang --top prove_issue occ_pkg.sv occ_ingest.sv occ_seq.sv occ_loader.sv issue.sv
cover: read_slang --top prove_issue occ_pkg.sv occ_ingest.sv occ_seq.sv occ_loader.sv issue.sv
bmc: read_slang -D PROPERTY_ONLY --top prove_issue occ_pkg.sv occ_ingest.sv occ_seq.sv occ_loader.sv issue.sv
sync_bmc: read_slang -D SYNC -D PROPERTY_ONLY --top prove_issue occ_pkg.sv occ_ingest.sv occ_seq.sv occ_loader.sv issue.sv
# The loader's assertion on its rewound centres and the ingest's on its
# holding register are not part of this proof.
chformal -remove a:src=occ_loader.sv:*
chformal -remove a:src=occ_ingest.sv:*
prep -top prove_issue

[files]
--pycode-begin--
# OCC_PROVE_RTL and OCC_PROVE_DIR replace the RTL and proof folders for faulty copies.
import os
rtl = os.environ.get("OCC_PROVE_RTL", "build/occ_150_fix/rtl")
for name in ("occ_pkg.sv", "occ_ingest.sv", "occ_seq.sv", "occ_loader.sv"):
    output(rtl + "/" + name)
output(os.environ.get("OCC_PROVE_DIR", "eco/prove") + "/issue.sv")
--pycode-end--
