# ============================================================================
# synth.tcl : gate synthesis of one level
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's cells come first, since the first file sets the time unit.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
    read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set rtl_options [list -top $top -ignore_assertions]
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Every unit keeps its own module, so cells can be counted by unit, while
# logic may still move across the borders.
set_keep_hierarchy -all -across

# Registers keep the names and values of the source, so that the RTL check and
# equivalence pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set stage_options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    set stage_options [list -stages $::env(SYNTH_STAGES)]
}
synthesize {*}$stage_options

write_netlist $out_dir/$top.v
report_results          > $out_dir/results.txt
report_cell_usage       > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate         > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
