# ============================================================================
# minv.sdc : top constraints for every mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names func or shift. The layout flow runs without a name and times
# the functional periods with scan_en and test_mode free, so that shift paths
# are repaired for hold and scan_en gets a buffer tree.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift layout}} { error "minv.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set clk_period          [expr {$mode eq "shift" ? 10000 : 1017}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock reg_clk
# ----------------------------------------------------------------------------

set reg_clk_period      [expr {$mode eq "shift" ? 10000 : 4069}]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold  120 [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Data crosses by four-phase handshake and is
# held until the request has passed two synchroniser stages of the receiving
# clock, so a bound of one core period keeps every crossing wire well ahead of
# its request. The same bound covers the lockup latch of scan chain 35.
set_max_delay 1017 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 1017 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning. The handshake holds the
# data stable, and the lockup latch gives the chain half a shift period.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
    # The bound between the clocks would hold them to one core period at the
    # register domain's flip-flops, counted from the core tree's mean arrival,
    # so they get the same two periods there.
    set_max_delay 2034 -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 4  [all_outputs]
set_load 10 [get_ports {inv_*} -filter "direction == output"]

# Views of the top are written without drivers, so that the clock driver's
# delay is not counted into every arc.
if {![info exists ::env(MINV_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Shift mode gives
# every port 3.0 ns. Chain 35 ends in the register domain behind its lockup
# latch, so scan_out[35] goes with reg_clk and every other scan port with clk.
set shift_delay 3000
set core        [at_mean_arrival clk]
set register    [at_mean_arrival reg_clk]

# The layout timer can place the mean arrival of clk earlier than sign-off's
# timer does (32 ps at SS on the two-lane top of run 36), which leaves an
# input path that much shorter in sign-off than in layout. The layout flow
# may therefore lengthen the clk inputs' budgets by MINV_INPUT_MARGIN (ps),
# which a level's config.mk sets. Sign-off always names its mode and reads
# the budgets as specified.
set input_margin 0
if {$mode eq "layout" && [info exists ::env(MINV_INPUT_MARGIN)]} { set input_margin $::env(MINV_INPUT_MARGIN) }

# Gram input
set gram_delay [expr {$mode eq "shift" ? $shift_delay : 405}]
set gram_in    [get_ports {gram_*} -filter "direction == input"]
set gram_out   [get_ports {gram_*} -filter "direction == output"]
set_input_delay  {*}$core -max [expr {$gram_delay + $input_margin}] $gram_in
set_input_delay  {*}$core -min 0           $gram_in
set_output_delay {*}$core -max $gram_delay $gram_out
set_output_delay {*}$core -min 0           $gram_out

# Inverse output
set inv_delay  [expr {$mode eq "shift" ? $shift_delay : 510}]
set inv_in     [get_ports {inv_*} -filter "direction == input"]
set inv_out    [get_ports {inv_*} -filter "direction == output"]
set_input_delay  {*}$core -max [expr {$inv_delay + $input_margin}] $inv_in
set_input_delay  {*}$core -min 0          $inv_in
set_output_delay {*}$core -max $inv_delay $inv_out
set_output_delay {*}$core -min 0          $inv_out

# Register port
set reg_delay  [expr {$mode eq "shift" ? $shift_delay : 1830}]
set reg_in     [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_out    [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register -max $reg_delay $reg_in
set_input_delay  {*}$register -min 0          $reg_in
set_output_delay {*}$register -max $reg_delay $reg_out
set_output_delay {*}$register -min 0          $reg_out

# Asynchronous resets. Both enter two-stage synchronisers, so they take a
# bound of one core period to the first stage and no hold check. The input
# delay of each, on its own clock, only gives the bound a start.
set_input_delay {*}$core     0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_max_delay 1017 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Test ports, which in func take the budgets of the Gram and register ports
set core_test_delay     [expr {$mode eq "shift" ? $shift_delay : 405}]
set register_test_delay [expr {$mode eq "shift" ? $shift_delay : 1830}]
set core_test_in   [get_ports {scan_en test_mode scan_in*}]
set core_test_out  {}
for {set bit 0} {$bit < 35} {incr bit} { lappend core_test_out [get_ports "scan_out\[$bit\]"] }
set_input_delay  {*}$core     -max $core_test_delay     $core_test_in
set_input_delay  {*}$core     -min 0                    $core_test_in
set_output_delay {*}$core     -max $core_test_delay     $core_test_out
set_output_delay {*}$core     -min 0                    $core_test_out
set_output_delay {*}$register -max $register_test_delay [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0                    [get_ports {scan_out[35]}]
