# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] load_design.tcl]
source [file join [file dirname [info script]] .. flow scan_netlist.tcl]

set level $::env(CHECK_LEVEL)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The specification's floorplan and scan targets. Pins are listed by side as
# patterns. SRAM pins lie on the macro's west edge, so R90 turns them south.
set targets [dict create \
    minv_tile [dict create chains 4 first_port 0 utilization 56 aspect 1.5 reserved_m6 0.333 \
                  placed_utilization 70 power_layer M6 \
                  sides {west {west_*} east {east_*} \
                         north {feed_* result_* tile_index* clk rst_n} \
                         south {scan_* test_mode}}] \
    minv      [dict create chains 4 first_port 32 placed_utilization 70 channel 10 \
                  sram_orient R90 \
                  sides {north {gram_* clk rst_n} east {inv_*} west {reg_*} \
                         south {scan_* test_mode}}]]
set target [dict get $targets $level]

# Settings of the flow, from its make files
proc flow_settings {files} {
    set settings {}
    foreach file $files {
        set text [read [set channel [open $file]]]
        close $channel
        foreach {- name value} [regexp -all -inline -line {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $text] {
            dict set settings $name $value
        }
    }
    return $settings
}
set flow_dir [file join [file dirname [info script]] .. flow]
set setting_files [list $flow_dir/common.mk $flow_dir/$level/config.mk]
# CHECK_FLOW_CONFIG adds a derivative's settings, which include the level's.
if {[info exists ::env(CHECK_FLOW_CONFIG)] && $::env(CHECK_FLOW_CONFIG) ne ""} {
    lappend setting_files $::env(CHECK_FLOW_CONFIG)
}
set settings [flow_settings $setting_files]
proc setting {name} {
    upvar settings settings
    if {![dict exists $settings $name]} { fail "setting $name is missing"; return "" }
    return [dict get $settings $name]
}

# Top routing layer of the locked limits
set limits [read [set channel [open $::env(CHECK_LIMITS)]]]
close $channel
regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> limit_layer

if {[catch {load_checked_design} message]} {
    puts "FAIL $message"
    exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {[setting MAX_ROUTING_LAYER] ne $limit_layer} {
    fail "routing: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the limit is $limit_layer"
}
if {[setting SCAN_CHAINS] != [dict get $target chains]} {
    fail "scan: SCAN_CHAINS is [setting SCAN_CHAINS], the target is [dict get $target chains]"
}
if {$level eq "minv_tile"} {
    foreach {name key} {TILE_UTILIZATION utilization TILE_ASPECT aspect} {
        if {[setting $name] != [dict get $target $key]} {
            fail "floorplan: $name is [setting $name], the target is [dict get $target $key]"
        }
    }
    if {[setting TILE_RESERVED_M6] < [dict get $target reserved_m6]} {
        fail "keep-out: TILE_RESERVED_M6 is [setting TILE_RESERVED_M6], below a third"
    }
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set free_area [expr {[$core getDX] * double([$core getDY]) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "Placed utilization %.1f%%" $utilization]
if {$utilization > [dict get $target placed_utilization]} {
    fail [format "utilization: %.1f%% placed, above %d%%" $utilization [dict get $target placed_utilization]]
}
if {$level eq "minv_tile"} {
    set aspect [expr {[$die getDY] / double([$die getDX])}]
    if {abs($aspect / [dict get $target aspect] - 1.0) > 0.01} {
        fail [format "outline: the die is %.3f times as tall as wide" $aspect]
    }
}

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# The kit's barred sizes. Fill, tap and decap cells share some of these names
# but hold no logic, so they are counted apart and named as left out.
set barred_patterns {*x1p*_ASAP7* *xp*_ASAP7*}
set barred {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set matched 0
    foreach pattern $barred_patterns {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        dict incr physical $name
    } else {
        dict incr barred $name
    }
}
proc cell_counts {counts {most 0}} {
    if {![dict size $counts]} { return none }
    set pairs [lsort -integer -decreasing -index 1 [lmap {name count} $counts { list $name $count }]]
    set text [join [lmap pair [lrange $pairs 0 [expr {$most ? $most - 1 : "end"}]] { join $pair " " }] ", "]
    if {$most && [llength $pairs] > $most} { append text " and [expr {[llength $pairs] - $most}] more masters" }
    return $text
}
set barred_total [tcl::mathop::+ 0 {*}[dict values $barred]]
puts "Barred cells ($barred_patterns): $barred_total"
puts "Left out as physical only: [cell_counts $physical]"
if {$barred_total} {
    fail "barred cells: $barred_total ([cell_counts $barred 5])"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

if {$level eq "minv_tile"} {
    set m6 [$tech findLayer M6]
    set band_low [expr {[$die yMax] - [dict get $target reserved_m6] * [$die getDY]}]
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6} continue
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
            [$box yMin] <= $band_low && [$box yMax] >= [$die yMax]} { set covered 1 }
    }
    if {!$covered} { fail "keep-out: no M6 blockage covers the north third" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
                if {[$wire yMax] > $band_low} {
                    fail "keep-out: [$net getName] has M6 at y [microns [$wire yMin]] in the reserved band"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set max_level [[$tech findLayer $limit_layer] getRoutingLevel]
set position {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[dict exists $target power_layer]} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne [dict get $target power_layer]} {
                        fail "pins: $name has a shape on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "pins: $name is not placed"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        fail "pins: $name is on [[$box getTechLayer] getName], above $limit_layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set position $name [list $x $y]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    set wanted ""
    dict for {edge patterns} [dict get $target sides] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted ne "" && $side ne $wanted} {
        fail "pins: $name is on the [expr {$side eq "" ? "inside" : $side}] edge, not the $wanted"
    }
}

# Chain bit i lines up across the tile
if {$level eq "minv_tile"} {
    set pairs {}
    for {set i 0} {$i < 64} {incr i} {
        lappend pairs "west_in_data\[$i\]" "east_out_data\[$i\]" "west_out_data\[$i\]" "east_in_data\[$i\]"
    }
    lappend pairs west_in_valid east_out_valid west_out_valid east_in_valid
    foreach {west east} $pairs {
        if {![dict exists $position $west] || ![dict exists $position $east]} {
            fail "pins: $west or $east is missing"
        } elseif {[lindex [dict get $position $west] 1] != [lindex [dict get $position $east] 1]} {
            fail "pins: $west and $east do not line up"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {$level eq "minv"} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "minv_tile"} { lappend tiles $inst }
        if {$master eq "fakeram_256x64"} { lappend srams $inst }
    }
    if {[llength $tiles] != 8 || [llength $srams] != 8} {
        fail "macros: [llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 8"
    }
    set row [lsort -integer -index 1 [lmap tile $tiles { list $tile [[$tile getBBox] xMin] }]]
    set bottom [[[lindex $row 0 0] getBBox] yMin]
    set previous ""
    foreach pair $row {
        set tile [lindex $pair 0]
        set box [$tile getBBox]
        if {[$tile getOrient] ne "R0"} { fail "macros: [$tile getName] is [$tile getOrient], not R0" }
        if {[$box yMin] != $bottom} { fail "macros: [$tile getName] is out of the tile row" }
        if {$previous ne ""} {
            set channel [expr {([$box xMin] - [[$previous getBBox] xMax]) / double($dbu)}]
            if {$channel > [dict get $target channel]} {
                fail [format "macros: %.2f um between [$previous getName] and [$tile getName]" $channel]
            }
        }
        set previous $tile
    }
    # The top's own power stays off the tiles below M7.
    foreach tile $tiles {
        set box [$tile getBBox]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] > 6} continue
                    if {[$wire xMin] < [$box xMax] - $dbu && [$wire xMax] > [$box xMin] + $dbu &&
                        [$wire yMin] < [$box yMax] - $dbu && [$wire yMax] > [$box yMin] + $dbu} {
                        fail "keep-out: [$net getName] has [[$wire getTechLayer] getName] over [$tile getName]"
                        break
                    }
                }
            }
        }
    }
    foreach sram $srams {
        if {[$sram getOrient] ne [dict get $target sram_orient]} {
            fail "macros: [$sram getName] is [$sram getOrient], so its pins do not face south"
        }
        if {[llength $tiles] && [[$sram getBBox] yMin] < [[[lindex $tiles 0] getBBox] yMax]} {
            fail "macros: [$sram getName] is not north of the tile row"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The readers of a net, followed through buffers and inverters
proc readers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend found $bterm }
    }
    return $found
}

set sync_groups {}
foreach path [module_paths $::env(CHECK_NETLIST) $level minv_sync*] {
    dict set sync_groups $path {}
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}

set lengths {}
for {set c 0} {$c < [dict get $target chains]} {incr c} {
    set port [expr {[dict get $target first_port] + $c}]
    set in [$block findBTerm "scan_in\[$port\]"]
    set out "scan_out\[$port\]"
    if {$in eq "NULL" || [$in getNet] eq "NULL"} { fail "scan: scan_in\[$port\] drives nothing"; continue }
    set net [$in getNet]
    set chain {}
    set clock ""
    while 1 {
        set next ""
        foreach reader [readers $net] {
            if {[$reader getTypeName] eq "dbBTerm"} {
                if {[$reader getName] eq $out} { set next end }
                continue
            }
            set pin [[$reader getMTerm] getName]
            set master [[[$reader getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                set next [$reader getInst]
            }
        }
        if {$next eq "" || $next eq "end"} break
        set name [$next getName]
        if {[string match DLL* [[$next getMaster] getName]]} {
            set latch_clock [clock_source [$next findITerm CLK]]
            set net [[$next findITerm Q] getNet]
            set lockup 1
            continue
        }
        if {[dict get $scan_flops $name]} { fail "scan: $name is twice in the chains"; break }
        dict set scan_flops $name 1
        set source [clock_source [$next findITerm CLK]]
        if {$clock ne "" && $source ne $clock && ![info exists lockup]} {
            fail "scan: chain $port goes from $clock to $source at $name without a lockup latch"
        }
        unset -nocomplain lockup
        set clock $source
        lappend chain $name
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$next ne "end"} { fail "scan: chain $port does not reach $out after [llength $chain] flip-flops" }
    lappend lengths [llength $chain]

    # Synchroniser stages follow each other, and a chain ends only on a last stage.
    foreach name $chain index [lsearch -all $chain *] {
        foreach path [dict keys $sync_groups] {
            if {[string first "$path/" $name] != 0} continue
            set stage_next [lindex $chain [expr {$index + 1}]]
            set reads_me [expr {$stage_next ne "" &&
                [data_source [[$block findInst $stage_next] findITerm D]] eq $name}]
            set in_group [expr {$stage_next ne "" && [string first "$path/" $stage_next] == 0}]
            set last_stage 1
            foreach other [dict keys $scan_flops] {
                if {[string first "$path/" $other] == 0 &&
                    [data_source [[$block findInst $other] findITerm D]] eq $name} { set last_stage 0 }
            }
            if {!$last_stage && !($in_group && $reads_me)} {
                fail "scan: chain $port leaves synchroniser $path at $name, before its last stage"
            }
        }
    }
}
set missing [lsearch -all -inline -exact -index 1 [lmap {name seen} $scan_flops { list $name $seen }] 0]
if {[llength $missing]} {
    fail "scan: [llength $missing] flip-flops are in no chain, such as [lindex $missing 0 0]"
}
if {[llength $lengths]} {
    puts "Chain lengths: $lengths"
    if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths] + 100} {
        fail "scan: chain lengths $lengths are out of balance"
    }
}

# scan_en reaches the flip-flops through a buffer tree
set worst 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] ""]
    set worst [expr {max($worst, [llength $loads])}]
    foreach iterm $loads {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
if {$worst > 64} { fail "scan: a net of the scan_en tree has $worst loads" }

finish "check_floorplan $level"
