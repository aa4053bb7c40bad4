# ============================================================================
# slices.tcl : bit-slice columns of the datapath registers
# ============================================================================

# SLICE_GROUPS names another list of stages (the two-lane derivative's).
if {[info exists ::env(SLICE_GROUPS)]} {
    source $::env(SLICE_GROUPS)
} else {
    source $::env(MINV_FLOW)/minv_tile/slice_groups.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Row bands of the chain bits
# ----------------------------------------------------------------------------

# Bit i of the west input and of the west output share a pair of tracks, and
# the east pins lie on the same tracks. The band of bit i runs from half a
# pin pitch below west_in_data[i] to half a pin pitch above west_out_data[i].
proc pin_centre {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "slices: no port $name" }
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows of each band, nearest to the band's centre first
set band_rows {}
for {set bit 0} {$bit < 62} {incr bit} {
    set low_pin  [pin_centre $block "west_in_data\[$bit\]"]
    set high_pin [pin_centre $block "west_out_data\[$bit\]"]
    set half     [expr {($high_pin - $low_pin) / 2}]
    set centre   [expr {($low_pin + $high_pin) / 2}]
    set members {}
    foreach row $rows {
        set row_centre [expr {[lindex $row 0] + $row_height / 2}]
        if {$row_centre >= $low_pin - $half && $row_centre < $high_pin + $half} {
            lappend members [list [expr {abs($row_centre - $centre)}] {*}$row]
        }
    }
    dict set band_rows $bit [lmap member [lsort -real -index 0 $members] { lrange $member 1 2 }]
}

# ----------------------------------------------------------------------------
# Occupied sites
# ----------------------------------------------------------------------------

# Taps and edge cells are already fixed. Each row keeps the x intervals in
# use, so that registers slide past them to the nearest free site.
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {occupied y x width site low high} {
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
            if {$candidate < $low || $candidate + $width > $high} continue
            set clear 1
            foreach interval $taken {
                if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} { return $candidate }
        }
    }
    error "slices: no free site near x $x in the row at y $y"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# Each stage takes as many columns as its registers need, with at most
# slice_rows_per_column of them in one band, so that every band keeps rows
# for the logic beside its registers. The stages share the core width out
# in equal gaps, in data-flow order.
# SLICE_ROWS_PER_COLUMN sets another depth where the bands hold more rows.
set slice_rows_per_column [expr {[info exists ::env(SLICE_ROWS_PER_COLUMN)] ? $::env(SLICE_ROWS_PER_COLUMN) : 4}]
set sliced [slice_registers $block $slice_stages $slice_min_width]

set register_width 0
dict for {stage registers} $sliced {
    dict for {register bits} $registers {
        foreach bit_inst $bits {
            set register_width [expr {max($register_width, [[[lindex $bit_inst 1] getMaster] getWidth])}]
        }
    }
}
set column_pitch [expr {$register_width + 2 * $site_width}]

set columns_of {}
set total_width 0
dict for {stage registers} $sliced {
    set columns [expr {([dict size $registers] + $slice_rows_per_column - 1) / $slice_rows_per_column}]
    dict set columns_of $stage $columns
    incr total_width [expr {$columns * $column_pitch}]
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set gap [expr {($core_width - $total_width) / ([dict size $sliced] + 1)}]
if {$gap < $column_pitch} { error "slices: the columns leave gaps of [expr {$gap / double($dbu)}] um only" }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Within a stage the widest registers come first, so that the upper bands,
# which only they reach, hold the fewest columns.
set sites [open [file join $::env(RESULTS_DIR) slice_sites.tsv] w]
puts $sites "stage\tregister\tbit\tinstance\tx_um\ty_um"
set x [expr {[$core xMin] + $gap}]
set placed 0
dict for {stage registers} $sliced {
    set order [lsort -integer -decreasing -index 1 [lmap register [dict keys $registers] {
        list $register [llength [dict get $registers $register]]
    }]]
    set stage_x $x
    set slot 0
    foreach entry $order {
        set register [lindex $entry 0]
        set column_x [expr {$x + ($slot / $slice_rows_per_column) * $column_pitch}]
        set column_x [expr {[$core xMin] + (($column_x - [$core xMin]) / $site_width) * $site_width}]
        set depth    [expr {$slot % $slice_rows_per_column}]
        foreach bit_inst [dict get $registers $register] {
            lassign $bit_inst bit inst
            set candidates [dict get $band_rows $bit]
            if {$depth >= [llength $candidates]} { error "slices: band $bit has too few rows" }
            lassign [lindex $candidates $depth] row_y orient
            set width [[$inst getMaster] getWidth]
            set inst_x [free_x $occupied $row_y $column_x $width $site_width [$core xMin] [$core xMax]]
            dict lappend occupied $row_y [list $inst_x [expr {$inst_x + $width}]]

            $inst setOrient $orient
            $inst setLocation $inst_x $row_y
            $inst setPlacementStatus FIRM
            puts $sites [format "%s\t%s\t%d\t%s\t%.3f\t%.3f" $stage $register $bit [$inst getName] \
                [expr {$inst_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
            incr placed
        }
        incr slot
    }
    puts [format "Slices: %-17s %2d registers in %d columns from x %.2f um" $stage \
        [dict size $registers] [dict get $columns_of $stage] [expr {$stage_x / double($dbu)}]]
    set x [expr {$x + [dict get $columns_of $stage] * $column_pitch + $gap}]
}
close $sites
puts "Slices: $placed registers fixed"
