# ============================================================================
# flat_timing.tcl : timing across the tiles and the top, one corner
# ============================================================================

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)
file mkdir $out

# Parasitics are a file, or a folder that holds CORNER.spef
proc spef_for {path corner} {
    if {[file isdirectory $path]} { set path [file join $path $corner.spef] }
    if {![file exists $path]} { error "flat_timing: no parasitics at $path" }
    return $path
}

# ----------------------------------------------------------------------------
# Both netlists, linked flat
# ----------------------------------------------------------------------------

# The tile enters as its netlist, so no timing view of it is read.
foreach lib $::env(FLAT_LIBS_$corner) { read_liberty $lib }
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design minv

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "minv_tile"} { lappend tiles [get_full_name $cell] }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} { error "flat_timing: expected 8 tiles, found [llength $tiles]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set tile_spef [spef_for $::env(FLAT_TILE_SPEF) $corner]
foreach tile $tiles { read_spef -path $tile $tile_spef }
read_spef [spef_for $::env(FLAT_TOP_SPEF) $corner]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints, with port budgets from the mean arrival at the top's
# registers behind the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set report [open [file join $out ${mode}_$corner.rpt] w]
proc section {title} {
    puts $::report ""
    puts $::report $title
    puts $::report [string repeat - [string length $title]]
}
proc capture {command} {
    with_output_to_variable text $command
    puts $::report $text
}

section "Worst setup paths"
capture {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1}
section "Worst hold paths"
capture {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

# ----------------------------------------------------------------------------
# Chain hops between neighbouring tiles
# ----------------------------------------------------------------------------

# The east stream leaves a tile on east_out_* and is captured by the next
# tile's registers, and the west stream runs back on west_out_*.
set registers [all_registers -cells]
proc tile_registers {tile} {
    set prefix "$tile/"
    set found {}
    foreach cell $::registers {
        if {[string first $prefix [get_full_name $cell]] == 0} { lappend found $cell }
    }
    return $found
}

proc hop_slack {from_pins to_cells side} {
    set paths [find_timing_paths -path_delay $side -through $from_pins -to $to_cells]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

section "Chain hops between neighbouring tiles"
puts $report [format "%-24s %-24s %10s %10s" From To "Setup" "Hold"]
set hop_hold_wns 1e30
set hops 0
for {set k 0} {$k < 7} {incr k} {
    set west [lindex $tiles $k]
    set east [lindex $tiles [expr {$k + 1}]]
    foreach {from to out_port} [list $west $east east_out $east $west west_out] {
        set from_pins [get_pins $from/${out_port}_*]
        set to_cells  [tile_registers $to]
        set setup [hop_slack $from_pins $to_cells max]
        set hold  [hop_slack $from_pins $to_cells min]
        if {$setup eq "" || $hold eq ""} { error "flat_timing: no timed path from $from to $to" }
        set hop_hold_wns [expr {min($hop_hold_wns, $hold)}]
        incr hops
        puts $report [format "%-24s %-24s %10.1f %10.1f" $from $to $setup $hold]
    }
}
close $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set failures {}
if {$setup_wns < 0}    { lappend failures "setup" }
if {$hold_wns < 0}     { lappend failures "hold" }
if {$hop_hold_wns < 0} { lappend failures "chain hold" }
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
set line [format "%-6s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  chain hold %8.1f (%d hops)  %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $hop_hold_wns $hops $verdict]
puts $line
set handle [open [file join $out ${mode}_$corner.summary] w]
puts $handle $line
close $handle
if {[llength $failures]} { exit 1 }
