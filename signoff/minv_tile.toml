# ============================================================================
# minv_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/minv_tile.limits.toml"
design  = "designs/minv_tile.json"

# The router's database is read as its DEF, which the open tools read.
[files]
synth = "build/minv_tile/synth/minv_tile.v"
def   = "build/minv_tile/orfs/results/asap7/minv_tile/base/6_final.def"
gds   = "build/minv_tile/orfs/results/asap7/minv_tile/base/6_final.gds"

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

# ----------------------------------------------------------------------------
# Port budgets of the tile (derived in the specification)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["west_in_*", "east_in_*", "feed_*", "tile_index*", "rst_n", "scan_en", "test_mode", "scan_in*",
             "west_out_*", "east_out_*", "result_*", "scan_out*"]
modes     = ["func"]
input_ns  = [-0.015, 0.687]
output_ns = [-0.015, 0.687]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [-0.015, 4.0]
output_ns = [-0.015, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
