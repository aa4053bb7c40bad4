# ============================================================================
# slice_groups.tcl : datapath registers of the two-lane tile's slice columns
# ============================================================================

# The procedures and the width rule are those of the one-lane tile. At two
# lanes, lane 0 (u_lane_east, the forward pass) and lane 1 (u_lane_west, the
# back substitution) each have the six pipeline stages of the one lane; each
# stage of lane 0 stands beside the same stage of lane 1, so that both lanes'
# bit i lie side by side in the row band of chain bit i.
source [file join [file dirname [info script]] .. minv_tile slice_groups.tcl]

set slice_stages {
    rsqrt_seed        {u_rsqrt/seed*}
    rsqrt_square      {u_rsqrt/square*}
    rsqrt_scaled      {u_rsqrt/scaled_*}
    rsqrt_correction  {u_rsqrt/correction*}
    rsqrt_refined     {u_rsqrt/refined_*}
    rsqrt_limited     {u_rsqrt/limited*}
    lane0_operand     {*u_lane_east/operand_*}
    lane1_operand     {*u_lane_west/operand_*}
    lane0_product     {*u_lane_east/re_* *u_lane_east/im_* *u_lane_east/product_*}
    lane1_product     {*u_lane_west/re_* *u_lane_west/im_* *u_lane_west/product_*}
    lane0_summed      {*u_lane_east/summed_*}
    lane1_summed      {*u_lane_west/summed_*}
    lane0_aligned     {*u_lane_east/aligned_*}
    lane1_aligned     {*u_lane_west/aligned_*}
    lane0_normal      {*u_lane_east/normal_*}
    lane1_normal      {*u_lane_west/normal_*}
    lane0_out         {*u_lane_east/out_*}
    lane1_out         {*u_lane_west/out_*}
    store             {u_store/*}
}
