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

# The layout reads a copy of the SRAM's abstract whose M4 obstruction and
# supply pins stop short of the pin edge, so that the turned pins can be
# reached by vias from M5 (scripts/sram_lef.py).
[[macro]]
name  = "fakeram_256x64"
lef   = "build/minv/sram/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "minv_tile"
lef  = "build/minv_tile/views/minv_tile.lef"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# ----------------------------------------------------------------------------
# Test ports in the functional mode
# ----------------------------------------------------------------------------

# The last top chain ends in the register domain behind its lockup latch.
[[timing.port]]
name      = ["scan_out[35]"]
modes     = ["func"]
output_ns = [0.0, 1.830]

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
