# ============================================================================
# minv_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/minv_tile.limits.toml"
design  = "designs/minv_tile.json"

[files]
synth = "build/minv_tile/synth/minv_tile.v"

[[mode]]
name = "func"
sdc  = ["constraints/minv_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minv_tile.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"
