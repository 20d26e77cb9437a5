# Sign-off configuration of the lre block
include = "signoff/lre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/lre.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# The NIC top's drop to the block's pins adds to the block's own, so the block keeps to half of the required 3%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[mode]]
name = "func"
sdc = ["constraints/lre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lre_capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after the first global placement"

# Asynchronous inputs and static test controls
[[crossing]]
scheme = "synchroniser"
from = ["occ_capture"]
reason = "the tester's capture request, taken by a two-flop synchronizer in each OCC"

[[crossing]]
scheme = "static"
from = ["occ_core_en", "occ_net_en", "test_mode"]
reason = "test controls that the tester sets before a pattern and holds through it"
