# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree builder's sinks
# ============================================================================

# The tree builder would put the SRAMs on one tree with the tiles, which are
# balanced against their own insertion delay. The SRAMs are clocked like the
# top's registers instead, so their pins leave the clock net here and join a
# leaf of the register tree once it is built (cts_post.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    puts "cts_pre: [$inst getName]/clk off [[$pin getNet] getName]"
    $pin disconnect
}

# Clock wire estimates
# The platform's clock wire value is twice that of the M5 and M6 wires that the
# tree is routed on, and would make the builder overbuffer the long row.
set_wire_rc -clock -layer M5

# Tree builder and repair settings
source $::env(MINV_ROOT)/tools/top_cts.tcl
