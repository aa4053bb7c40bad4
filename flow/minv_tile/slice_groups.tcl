# ============================================================================
# slice_groups.tcl : datapath registers of the bit-slice columns
# ============================================================================

# Pipeline stages from west to east, each with the name patterns of its
# registers. Registers narrower than slice_min_width bits (valid bits, tags,
# shift counts, negate flags) are control, not datapath, and are left to the
# placer.
set slice_min_width 8
set slice_stages {
    rsqrt_seed        {u_rsqrt/seed*}
    rsqrt_square      {u_rsqrt/square*}
    rsqrt_scaled      {u_rsqrt/scaled_*}
    rsqrt_correction  {u_rsqrt/correction*}
    rsqrt_refined     {u_rsqrt/refined_*}
    rsqrt_limited     {u_rsqrt/limited*}
    lane_operand      {*u_lane/operand_*}
    lane_product      {*u_lane/re_* *u_lane/im_* *u_lane/product_*}
    lane_summed       {*u_lane/summed_*}
    lane_aligned      {*u_lane/aligned_*}
    lane_normal       {*u_lane/normal_*}
    lane_out          {*u_lane/out_*}
    store             {u_store/*}
}

# Bits of a flip-flop's register: "u_lane/operand_a\[12\]$_DFF_P_" is bit 12
# of u_lane/operand_a.
proc register_bit {inst_name} {
    if {[regexp {^(.+)\\\[([0-9]+)\\\](\$_\w+)?$} $inst_name -> register bit]} {
        return [list [string map {\\ {}} $register] $bit]
    }
    return {}
}

# dict stage -> register -> list of {bit instance}, for every sliced register
proc slice_registers {block stages min_width} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set register_bit [register_bit [$inst getName]]
        if {$register_bit eq ""} continue
        lassign $register_bit register bit
        foreach {stage patterns} $stages {
            if {[lsearch -exact [lmap pattern $patterns { string match $pattern $register }] 1] >= 0} {
                dict lappend found [list $stage $register] [list $bit $inst]
                break
            }
        }
    }

    set sliced {}
    foreach {stage patterns} $stages {
        dict for {key bits} $found {
            if {[lindex $key 0] eq $stage && [llength $bits] >= $min_width} {
                dict set sliced $stage [lindex $key 1] [lsort -integer -index 0 $bits]
            }
        }
        if {![dict exists $sliced $stage]} { error "slice_groups: stage $stage has no register of $min_width bits" }
    }
    return $sliced
}
