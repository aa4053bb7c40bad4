# ============================================================================
# top_eco.tcl : repair of the ECO stage (flow/minv/backend/eco.tcl)
# ============================================================================

# The tree builder holds the register clock pins to its slew limit on wires
# estimated from placement, and the repairs after it move registers. On the
# routed two-lane top of run 46 two registers had moved up to 39 um from
# their leaf buffer, whose 115 um net gave 106 ps at the slow corner and
# 79 ps at TT, where sign-off allows 60. Where a clock pin is over the
# builder's limit at the slow corner (ECO_CLOCK_SLEW, ps), its register moves
# to the leaf of the same parent whose buffer is nearest to it, if that is
# nearer than its own; both nets are routed again before the data paths are
# repaired on the new arrivals. A layout with no pin over the limit is left
# as it is.
#
# ECO_CLOCK_RESIZE lists clock tree cells to be given another size, as
# triples of instance, present cell and new cell, which a level's settings
# name for its own layout; a cell that is missing or of another size stops
# the stage. Their nets are routed again with those of the moves.
proc eco_clock_slew_worst {} {
    set worst 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
set worst_clock_slew [eco_clock_slew_worst]
puts [format "eco: largest clock pin slew %.1f ps at the slow corner (limit %s)" $worst_clock_slew $::env(ECO_CLOCK_SLEW)]

proc eco_driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach p [get_pins -of_objects $net -filter "direction == output"] { return [get_cells -of_objects $p] }
    return {}
}
proc eco_over {} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} { lappend pins $pin }
    }
    return $pins
}
proc eco_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_distance {a b} {
    lassign [eco_xy $a] ax ay
    lassign [eco_xy $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set block [ord::get_db_block]
set touched {}
foreach pin [eco_over] {
    set leaf [eco_driver $pin]
    if {$leaf eq ""} continue
    set parent_net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set leaf_inst [$block findInst [get_full_name $leaf]]
    set best $leaf_inst
    set best_distance [eco_distance $inst $leaf_inst]
    foreach sibling_pin [get_pins -of_objects $parent_net -filter "direction == input"] {
        set sibling [$block findInst [get_full_name [get_cells -of_objects $sibling_pin]]]
        if {![string match BUF* [[$sibling getMaster] getName]]} continue
        set distance [eco_distance $inst $sibling]
        if {$distance < $best_distance} { set best $sibling; set best_distance $distance }
    }
    if {$best eq $leaf_inst} continue
    set new_net [[$best findITerm Y] getNet]
    set iterm [$inst findITerm CLK]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
    puts "eco: clock pin [$inst getName]/CLK moved from [$old_net getName] to [$new_net getName]"
}
foreach {name present wanted} [expr {[info exists ::env(ECO_CLOCK_RESIZE)] ? $::env(ECO_CLOCK_RESIZE) : ""}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no clock cell $name to resize" }
    set master [[$inst getMaster] getName]
    if {$master ne $present} { error "eco: $name is $master, not $present" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
    replace_cell [get_cells $name] $wanted
    puts "eco: clock cell $name resized from $present to $wanted"
}
if {[dict size $touched]} {
    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    puts [format "eco: largest clock pin slew %.1f ps after the changes" [eco_clock_slew_worst]]
}

# laypnr's repair_routed_timing repairs setup, hold and limits on extracted
# wires, routes its changes incrementally and extracts again; a round that
# makes timing worse is undone.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
