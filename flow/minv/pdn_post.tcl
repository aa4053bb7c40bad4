# ============================================================================
# pdn_post.tcl : rail via stacks kept to the channels
# ============================================================================

# The via stacks from the rails to M7 serve the channels between the tiles.
# Above the tile row M6 straps run, and there the stacks' M6 pads stood
# 65 nm from the straps, which broke M6 spacing. Every level of the stacks
# above the tile row is taken out again, since the rails there reach M6
# through the M5 straps.
set block [ord::get_db_block]
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "minv_tile"} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}

proc via_name {box} {
    if {[$box getTechVia] ne "NULL"} { return [[$box getTechVia] getName] }
    return [[$box getBlockVia] getName]
}

set removed 0
foreach net {VDD VSS} {
    set swires [[$block findNet $net] getSWires]

    # M7 straps of the net
    set spans {}
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }

    # Stack levels under an M7 strap above the tile row: the vias and the
    # small pads between them
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box yMin] < $row_top || [$box yMax] - [$box yMin] > 60} continue
            if {[$box isVia]} {
                if {![regexp {^(VIA23|VIA34|VIA45|via5_6|via6_7)} [via_name $box]]} continue
            } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach span $spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn_post: $removed stack vias and pads taken out above the tile row"
