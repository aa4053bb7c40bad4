# ============================================================================
# check_placed.tcl : constraints, macros and supplies after placement
# ============================================================================

source [file join [file dirname [info script]] load_design.tcl]

if {[catch {load_checked_design} message]} {
    puts "FAIL $message"
    exit 1
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every pattern of a query in the constraints must find an object on its own.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        set quiet 0
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -glob -- $word {
                -quiet       { set quiet 1; lappend options $word }
                -filter - -of_objects { lappend options $word [lindex $args [incr i]]; set quiet [expr {$quiet || $word eq "-of_objects"}] }
                -*           { lappend options $word }
                default      { lappend patterns {*}$word }
            }
        }
        if {!$quiet} {
            foreach pattern $patterns {
                if {![llength [::checked_COMMAND {*}$options [list $pattern]]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        ::checked_COMMAND {*}$args
    }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "constraints: $message"
}
foreach query [lsort -unique $::unmatched] {
    fail "constraints: $query matches nothing"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------

with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -loops -generated_clocks
}
# Messages of the tool's logger go by; the check's own findings remain.
foreach line [split $report \n] {
    set line [string trim $line]
    if {$line ne "" && ![regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} { fail "timing: $line" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} { fail "supply: [expr {$open_supplies - 10}] more supply pins are open" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} { fail "supply: net [$net getName] has no pin" }
}

finish "check_placed [file tail $::env(CHECK_DESIGN)] ([expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}])"
