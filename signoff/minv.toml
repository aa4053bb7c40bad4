# ============================================================================
# minv.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/minv.limits.toml"
design  = "designs/minv.json"

[files]
synth = "build/minv/synth/minv.v"

[[mode]]
name = "func"
sdc  = ["constraints/minv.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minv.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"
