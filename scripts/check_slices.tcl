# ============================================================================
# check_slices.tcl : bit-slice registers fixed at their sites
# ============================================================================

source [file join [file dirname [info script]] load_design.tcl]
# CHECK_SLICE_GROUPS names another list of stages (the two-lane derivative's).
if {[info exists ::env(CHECK_SLICE_GROUPS)]} {
    source $::env(CHECK_SLICE_GROUPS)
} else {
    source [file join [file dirname [info script]] .. flow minv_tile slice_groups.tcl]
}

load_checked_design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sites given by the placement script
# ----------------------------------------------------------------------------

set sites_file $::env(CHECK_SITES)
if {![file exists $sites_file]} { error "no slice sites at $sites_file" }
set channel [open $sites_file]
gets $channel
set listed {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] stage register bit name x y
    dict set listed $name [list $stage $register $bit $x $y]
}
close $channel
if {![dict size $listed]} { fail "sites: $sites_file lists no register" }

# ----------------------------------------------------------------------------
# Registers in the layout
# ----------------------------------------------------------------------------

# Every listed register must still stand FIXED (FIRM in the database) at its
# site, and the layout must hold no sliced register that the list misses.
set fixed 0
dict for {name site} $listed {
    lassign $site stage register bit x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "missing: $register bit $bit ($stage) is gone"
        continue
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] inst_x inst_y
    set moved [expr {abs($inst_x - round($x * $dbu)) > 0 || abs($inst_y - round($y * $dbu)) > 0}]
    if {$status ne "FIRM"} {
        fail "status: $register bit $bit ($stage) is $status"
    } elseif {$moved} {
        fail [format "moved: %s bit %d (%s) at %.3f %.3f um, site %.3f %.3f um" $register $bit $stage \
            [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] $x $y]
    } else {
        incr fixed
    }
}

set found 0
dict for {stage registers} [slice_registers $block $slice_stages $slice_min_width] {
    dict for {register bits} $registers {
        foreach bit_inst $bits {
            incr found
            if {![dict exists $listed [[lindex $bit_inst 1] getName]]} {
                fail "unlisted: $register bit [lindex $bit_inst 0] ($stage) has no slice site"
            }
        }
    }
}

puts "Slice registers: $fixed of [dict size $listed] listed fixed at their sites, $found sliced in the layout"
finish check_slices
