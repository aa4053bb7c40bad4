# ============================================================================
# minv_tile.sdc : tile constraints for every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names func or shift. The layout flow runs without a name and times
# the functional period with scan_en and test_mode free, so that shift paths
# are repaired for hold and scan_en gets a buffer tree.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift layout}} { error "minv_tile.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set period              [expr {$mode eq "shift" ? 10000 : 1017}]
set setup_uncertainty   30
set hold_uncertainty    8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en selects the scan input of every flip-flop and test_mode opens every
# clock gate, so each mode holds both at its own value.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Left free in the layout flow, both change only between shift and
    # capture with cycles to spare, so their buffer trees get two periods.
    set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 1 -hold  -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]

# Views of the tile are written without drivers, or each arc would carry the
# clock driver's delay once more at the top.
if {![info exists ::env(MINV_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A chain hop is a register, one channel and a register in the next tile.
# Each tile keeps 300 ps of its side of the hop (clock to pin, or pin to
# setup), so the 987 ps left after setup uncertainty leave 387 ps for the
# channel and for the skew between the tiles. Feed and result ports take the
# same share, and the top has the rest of the period.
#
# For hold, a tile guarantees that no output changes within 15 ps of its mean
# clock arrival. The top holds the mean arrivals of neighbouring tiles within
# 30 ps, so an input may change 15 ps ahead of the capturing tile's mean
# arrival. Each tile pads its own inputs for that once.
#
# In shift mode every port has 4.0 ns: the top's 3.0 ns outside plus 1.0 ns of
# its own wiring.
set tile_share          300
set late_delay          [expr {$mode eq "shift" ? 4000 : $period - $setup_uncertainty - $tile_share}]
set output_hold_guard   15
set input_hold_budget   -15

set outside [at_mean_arrival clk]

# Chain ports
set chain_in  [get_ports {west_in_* east_in_*}]
set chain_out [get_ports {west_out_* east_out_*}]
set_input_delay  {*}$outside -max $late_delay         $chain_in
set_input_delay  {*}$outside -min $input_hold_budget  $chain_in
set_output_delay {*}$outside -max $late_delay         $chain_out
set_output_delay {*}$outside -min -$output_hold_guard $chain_out

# Feed, result, index and reset from the top
set top_in  [get_ports {feed_* tile_index* rst_n}]
set top_out [get_ports {result_*}]
set_input_delay  {*}$outside -max $late_delay         $top_in
set_input_delay  {*}$outside -min $input_hold_budget  $top_in
set_output_delay {*}$outside -max $late_delay         $top_out
set_output_delay {*}$outside -min -$output_hold_guard $top_out

# Test ports
set test_in  [get_ports {scan_en test_mode scan_in*}]
set test_out [get_ports {scan_out*}]
set_input_delay  {*}$outside -max $late_delay         $test_in
set_input_delay  {*}$outside -min $input_hold_budget  $test_in
set_output_delay {*}$outside -max $late_delay         $test_out
set_output_delay {*}$outside -min -$output_hold_guard $test_out
