# ============================================================================
# minv_x2_tile.toml : sign-off configuration of the two-lane derivative's tile
# ============================================================================

# Module minv_tile at LANES = 2, from the derivative's sources, which make
# writes to build/minv_x2/src (release 1.1's RTL with LANES = 2).
include = "signoff/minv_x2_tile.limits.toml"
design  = "designs/minv_x2_tile.json"

# The router's database is read as its DEF, which the open tools read.
[files]
synth = "build/minv_x2_tile/synth/minv_tile.v"
def   = "build/minv_x2_tile/orfs/results/asap7/minv_tile/base/6_final.def"
gds   = "build/minv_x2_tile/orfs/results/asap7/minv_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/minv_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minv_tile.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/minv_x2/src/tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Chain kind bits
# ----------------------------------------------------------------------------

# Each stream into the tile has one fixed order, so the element's kind is
# implied by its place in the frame, and the tile reads bits 61:0 only.
[[allow]]
what   = "unread_input"
names  = ["west_in_data[62]", "west_in_data[63]", "east_in_data[62]", "east_in_data[63]",
          "feed_data[62]", "feed_data[63]"]
reason = "the kind bits 63:62 of a chain value are implied by the stream order, which the tile follows"

# East entries are of kind 0 or 1 and west entries of kind 2, so these bits
# are constant on the tile's outputs.
[[allow]]
what   = "constant_output"
names  = ["east_out_data[63]", "west_out_data[62]", "west_out_data[63]"]
reason = "the kind bits of the east stream (0 or 1) and of the west stream (always 2) that the tile sends"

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
