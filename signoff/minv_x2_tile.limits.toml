# Lethem-MINV two-lane tile: limits from the specification
kind = "block"
kit = "asap7"
# Ceiling: twice the planned tile of 27,000 cells, which the plan counts at two lanes
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 56% utilization of the two-lane tile's cells, flip-flops at their
# scan size, 1.5:1: 84.834 x 127.170 um (10,788 um2) from the trial synthesis
# at two lanes, and 1% for synthesis settings
[[goal]]
figure = "die_area_um2"
max = 10900
