# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set scan_first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set scan_chains     $::env(SCAN_CHAINS)
set sync_module     minv_sync
set lockup_master   DLLx1_ASAP7_75t_L
set column_width    3.0

source $::env(MINV_FLOW)/scan_netlist.tcl

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# With every pin fixed the flow skips this placement, but the chains need it.
if {[all_pins_placed]} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan units
# ----------------------------------------------------------------------------

# A unit is one flip-flop, or the stages of one synchroniser in order, so
# that no chain leaves a synchroniser before its last stage.
proc scan_units {block sync_paths} {
    set members {}
    set domain {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq ""} { error "scan_stitch: no clock port reaches $name" }
        dict set domain $name $source
        set group $name
        foreach path $sync_paths {
            if {[string first "$path/" $name] == 0} { set group $path }
        }
        dict lappend members $group $name
    }

    set units {}
    dict for {group names} $members {
        set ordered $names
        if {[llength $names] > 1} {
            set ordered {}
            set previous {}
            foreach name $names {
                dict set previous $name [data_source [[$block findInst $name] findITerm D]]
            }
            set stage [lsearch -inline -not [lmap name $names {
                expr {[dict get $previous $name] in $names ? "" : $name}
            }] ""]
            while {$stage ne "" && [llength $ordered] < [llength $names]} {
                lappend ordered $stage
                set next ""
                foreach name $names {
                    if {[dict get $previous $name] eq $stage && $name ni $ordered} { set next $name }
                }
                set stage $next
            }
            if {[llength $ordered] != [llength $names]} {
                error "scan_stitch: the stages of $group do not form one line"
            }
        }
        set clocks [lsort -unique [lmap name $ordered { dict get $domain $name }]]
        if {[llength $clocks] != 1} { error "scan_stitch: $group mixes clocks $clocks" }
        lassign [centre [$block findInst [lindex $ordered 0]]] x y
        lappend units [dict create names $ordered clock [lindex $clocks 0] x $x y $y]
    }
    return $units
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Units of one strip in columns of about column_width, up one column and down
# the next, so that the chain ends on the edge where it starts.
proc snake {units column_width dbu} {
    if {![llength $units]} { return {} }
    set by_x [lsort -integer -index 1 [lmap unit $units { list $unit [dict get $unit x] }]]
    set low [lindex $by_x 0 1]
    set high [lindex $by_x end 1]
    set columns [expr {max(1, 2 * int(round(($high - $low) / ($column_width * $dbu) / 2.0)))}]
    set bins [lrepeat $columns {}]
    set index 0
    foreach pair $by_x {
        set column [expr {min($columns - 1, $index * $columns / [llength $by_x])}]
        lset bins $column [concat [lindex $bins $column] [list [lindex $pair 0]]]
        incr index
    }
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        set keyed [lmap unit [lindex $bins $column] { list $unit [dict get $unit y] }]
        foreach pair [lsort -integer $direction -index 1 $keyed] { lappend ordered [lindex $pair 0] }
    }
    return $ordered
}

proc unit_size {units} {
    set size 0
    foreach unit $units { incr size [llength [dict get $unit names]] }
    return $size
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan output leaves its tie cell and takes the last stage's net.
proc drive_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    $iterm disconnect
                    if {![llength [lsearch -all -inline -not [lmap i [$inst getITerms] { $i getNet }] NULL]]} {
                        odb::dbInst_destroy $inst
                    }
                }
            }
            if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
        }
    }
    $bterm connect $net
}

proc stitch_chain {block chain port_in port_out lockup_master record} {
    set net [scan_port_net $block $port_in]
    set clock ""
    set last ""
    foreach name $chain {
        set inst [$block findInst $name]
        set source [clock_source [$inst findITerm CLK]]
        if {$clock ne "" && $source ne $clock} {
            set latch_name "scan_lockup_${port_out}"
            regsub -all {[\[\]]} $latch_name _ latch_name
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $latch_name]
            lassign [centre [$block findInst $last]] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[[$block findInst $last] findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${latch_name}_q"]
            [$latch findITerm Q] connect $net
            puts $record "lockup $latch_name $clock $source"
        }
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
        set clock $source
        set last $name
        puts $record "$port_in $name $source"
    }
    drive_scan_out $block $port_out $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc stitch_scan {first_port chains sync_module lockup_master column_width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sync_paths [module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) "${sync_module}*"]
    set units [scan_units $block $sync_paths]

    set counts {}
    foreach unit $units { dict incr counts [dict get $unit clock] [llength [dict get $unit names]] }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set main_units  {}
    set other_units {}
    foreach unit $units {
        if {[dict get $unit clock] eq $main} { lappend main_units $unit } else { lappend other_units $unit }
    }

    # Flip-flops of the main clock are shared out in strips by x. Those of any
    # other clock go at the end of the last chain behind a lockup latch, and
    # that chain takes the strip on their side.
    set direction -increasing
    if {[llength $other_units]} {
        set die [$block getDieArea]
        set other_x [expr {[tcl::mathop::+ {*}[lmap u $other_units { dict get $u x }]] / [llength $other_units]}]
        if {$other_x < ([$die xMin] + [$die xMax]) / 2} { set direction -decreasing }
    }
    set main_units [lmap pair [lsort -integer $direction -index 1 \
        [lmap u $main_units { list $u [dict get $u x] }]] { lindex $pair 0 }]

    set total [expr {[unit_size $main_units] + [unit_size $other_units]}]
    set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
    set next 0
    set done 0
    for {set c 0} {$c < $chains} {incr c} {
        set target [expr {($c + 1) * $total / $chains}]
        set strip {}
        while {$next < [llength $main_units] && ($c == $chains - 1 || $done < $target)} {
            set unit [lindex $main_units $next]
            lappend strip $unit
            incr done [llength [dict get $unit names]]
            incr next
        }
        set ordered [snake $strip $column_width $dbu]
        if {$c == $chains - 1} { lappend ordered {*}[snake $other_units $column_width $dbu] }
        set chain {}
        foreach unit $ordered { lappend chain {*}[dict get $unit names] }
        set port [expr {$first_port + $c}]
        stitch_chain $block $chain "scan_in\[$port\]" "scan_out\[$port\]" $lockup_master $record
        puts "Scan chain $port: [llength $chain] flip-flops"
    }
    close $record
}

stitch_scan $scan_first_port $scan_chains $sync_module $lockup_master $column_width

# Lockup latches join the supplies by the grid's rules.
global_connect
