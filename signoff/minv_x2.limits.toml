# Lethem-MINV two-lane top: limits from the specification
kind = "block"
kit = "asap7"
# Ceiling on the top's own logic: twice its planned size of 37,000 cells,
# corrected from the first estimate of 14,000 after the first synthesis
cells = 74000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.120, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.120, 0.120]

[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
load_ff = 10.0

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.830]
output_ns = [0.0, 1.830]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "interval_lanes"
value = "bench_interval_cycles * bench_lanes"
max = 128

# One matrix every 64 cycles, 15.36 million a second
[[goal]]
figure = "bench_interval_cycles"
max = 64

# Outline set by the two-lane tile row, the band and the SRAM row: 760.05 x
# 160.38 um (121,900 um2) for the trial's tile, and 763.5 x 161.1 um for the
# largest tile within its goal
[[goal]]
figure = "die_area_um2"
max = 123000
