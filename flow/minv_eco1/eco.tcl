# ============================================================================
# eco.tcl : ECO 1 cones into the routed top of release 1.0
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners WC BC
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner WC $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner BC $lib }
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/minv/via_resistance.tcl
source flow/dont_use.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONE)

proc eco_timing {stage} {
    set spef $::env(ECO_OUT_DIR)/$stage.spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "eco: timing $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    foreach end $::eco_ends {
        set pin [get_pins "[lindex $end 0]/[lindex $end 1]"]
        puts "eco: end [lindex $end 0]/[lindex $end 1] setup [format %.1f [get_property $pin slack_max]] hold [format %.1f [get_property $pin slack_min]]"
    }
}

# Every placed cell but the given ones is locked, so that placement moves no
# cell of the release.
proc lock_others {movable} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_others {} {
    foreach inst $::locked { $inst setPlacementStatus PLACED }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's driving instance, or none for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The net and the copies of it behind buffers
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
                }
            }
        }
    }
    return $copies
}

eco_timing before

# ----------------------------------------------------------------------------
# Leaves on the release's nets
# ----------------------------------------------------------------------------

# Each leaf takes the copy of its signal that the old cone read, which hold
# repair may have delayed for this register, or else the copy whose driver is
# nearest the register, so that the new wires stay short.
set target [$block findInst [lindex [lindex $eco_ends 0] 0]]
lassign [inst_center $target] target_x target_y
set changed_nets {}

set old_cone {}
foreach end $eco_ends {
    set pending [list [[[$block findInst [lindex $end 0]] findITerm [lindex $end 1]] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $old_cone [$net getName]] >= 0} { continue }
        lappend old_cone [$net getName]
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} { continue }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}

foreach leaf $eco_leaves {
    lassign $leaf name kind source pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL"} { error "eco: no port $source" }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $source]
        if {$inst eq "NULL"} { error "eco: no instance $source in the release" }
        set net [[$inst findITerm $pin] getNet]
    }
    set best ""
    foreach copy [buffered_copies $net] {
        set driver [net_driver $copy]
        if {$driver eq ""} { continue }
        lassign [inst_center $driver] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {[lsearch -exact $old_cone [$copy getName]] >= 0} { set distance -1 }
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: leaf $source reaches no driven net" }
    set leaf_net($name) $best
    puts "eco: leaf $name ($kind $source) on net [$best getName]"
}

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------

# The fillers nearest the changed register give way, until ECO_ROOM times
# the new cells' width is free for them and their hold buffers, so that the
# rest of the placement stays as it was.
set needed 0
foreach cell $eco_cells {
    set needed [expr {$needed + $::env(ECO_ROOM) * [[$db findMaster [lindex $cell 1]] getWidth]}]
}
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
    lassign [inst_center $inst] x y
    lappend fillers [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $inst]
}
set freed 0
set fillers_removed 0
foreach entry [lsort -integer -index 0 $fillers] {
    if {$freed >= $needed} { break }
    set inst [lindex $entry 1]
    set freed [expr {$freed + [[$inst getMaster] getWidth]}]
    set farthest [lindex $entry 0]
    odb::dbInst_destroy $inst
    incr fillers_removed
}
puts "eco: fillers removed $fillers_removed, up to [expr {$farthest / [$block getDbUnitsPerMicron]}] um from the register"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set prefix [file dirname [$target getName]]
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix/$name]
    if {$inst eq "NULL"} { error "eco: could not create $prefix/$name ($master)" }
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    foreach {pin net_name} $pins {
        if {[info exists leaf_net($net_name)]} {
            set net $leaf_net($net_name)
        } else {
            set net [$block findNet $prefix/$net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $prefix/$net_name] }
        }
        [$inst findITerm $pin] connect $net
        lappend changed_nets [$net getName]
    }
}

# Each changed register takes its new data net. The old one goes, with every
# gate that fed only it.
set swept 0
foreach end $eco_ends {
    lassign $end register pin net_name
    set iterm [[$block findInst $register] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $prefix/$net_name]

    set dead [list $old_net]
    while {[llength $dead] > 0} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        set loads 0
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            lappend changed_nets [$net getName]
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "" && ![[$driver getMaster] isSequential] && [[$driver getMaster] getType] eq "CORE"} {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead [$input getNet] }
            }
            puts "eco: swept [$driver getName] ([[$driver getMaster] getName])"
            odb::dbInst_destroy $driver
            incr swept
        }
        puts "eco: net [$net getName] removed"
        set changed_nets [lsearch -all -inline -not -exact $changed_nets [$net getName]]
        odb::dbNet_destroy $net
    }
}
puts "eco: cells added [llength $new_insts], cells swept $swept"

# ----------------------------------------------------------------------------
# Placement of the new cells alone
# ----------------------------------------------------------------------------

lock_others $new_insts
detailed_placement
unlock_others
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set rerouted {}
foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
puts "eco: nets to route [llength $rerouted]: [join $rerouted { }]"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_OUT_DIR)/route_drc.rpt

eco_timing routed

# ----------------------------------------------------------------------------
# Hold repair of the new paths
# ----------------------------------------------------------------------------

# Buffers go on the new paths that miss the hold margin on extracted wires.
# They are placed with every other cell locked, and only the nets that they
# split are routed again.
set before [$block getInsts]
global_route -start_incremental
source tools/eco_repair.tcl
set hold_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $before $inst] < 0} { lappend hold_insts $inst }
}
lock_others [concat $new_insts $hold_insts]
detailed_placement
unlock_others
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_OUT_DIR)/repair_drc.rpt
puts "eco: hold buffers [llength $hold_insts]: [join [lmap inst $hold_insts {$inst getName}] { }]"

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

eco_timing after
write_db $::env(ECO_OUT)
