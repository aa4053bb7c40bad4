# ============================================================================
# cts_post.tcl : SRAMs on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register tree leaves of clk
# ----------------------------------------------------------------------------

# A leaf is a net of the tree, reached from the clk port through buffers and
# an even number of inverters, that clocks registers. Clock gates end the walk.
proc tree_leaves {block root} {
    set leaves {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        set registers 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[$pin getInst] getMaster]
            set name   [$master getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $name kind]} {
                set next NULL
                foreach term [[$pin getInst] getITerms] {
                    if {[$term isOutputSignal]} { set next [$term getNet] }
                }
                if {$next eq "NULL"} continue
                set flip [expr {[string match *INV* $kind] ? 1 : 0}]
                lappend queue [list $next [expr {$inversions + $flip}]]
            } elseif {[$master isSequential] && ![string match ICG* $name]} {
                incr registers
            }
        }
        if {$registers && $inversions % 2 == 0} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getAvgXY] }
    }
    return {0 0 0}
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Each SRAM joins the leaf whose driver stands nearest its clock pin, so it is
# clocked with the registers that load and read it.
set leaves [tree_leaves $block [$block findNet clk]]
if {![llength $leaves]} { error "cts_post: no leaf of the clk tree found" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net $leaves {
        lassign [driver_location $net] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cts_post: %s/clk on %s, driver %.1f um away" \
        [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(MINV_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
