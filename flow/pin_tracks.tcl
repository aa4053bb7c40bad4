# ============================================================================
# pin_tracks.tcl : track positions for placing pins
# ============================================================================

# Centres in microns of the layer's tracks across its own direction (y for a
# horizontal layer, x for a vertical one) that lie between low and high.
proc pin_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set tracks {}
    foreach position $positions {
        set micron [expr {$position / double($dbu)}]
        if {$micron >= $low && $micron <= $high} { lappend tracks $micron }
    }
    return $tracks
}

# count positions spread evenly over the tracks between low and high
proc spread_tracks {layer_name low high count} {
    set tracks [pin_tracks $layer_name $low $high]
    set available [llength $tracks]
    if {$available < $count} {
        error "spread_tracks: $count pins need more than the $available tracks of $layer_name"
    }
    set step [expr {double($available) / $count}]
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    }
    return $picked
}

# Bits low to high of a bus of the design, as port names
proc bus_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend found [list $bit [$bterm getName]]
        }
    }
    if {![llength $found]} { error "bus_bits: the design has no bus $name" }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Every signal port must have been given a place
proc check_pins_placed {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place" }
    }
}
