=====================================================
Two-lane derivative: first synthesis and floorplan
=====================================================

1 Run
=====

The derivative's sources are release 1.1's RTL (``rtl/`` with ECO 1's patch)
with ``LANES`` = 2 in the copy of the package, written by make to
``build/minv_x2/src``. The tile and the top were synthesized from them with
the project's script at the slow corner in the three threshold flavours
(``make DERIVATIVE=x2 synth-tile synth-top``), and both levels were then
floorplanned by the same scripts as release 1.1. The run was made on
commit c46db03 with the derivative's make and flow files not yet committed
(they were committed unchanged as the first derivative commit).

2 Tile cells
============

The table gives the cells, registers and area of each unit of the tile.
Flip-flops are counted before the scan step, which swaps each for its scan
twin of the same size and flavour.

==================================== ======== ========== ============
Unit                                 Cells    Registers  Area (um2)
==================================== ======== ========== ============
Lane 0 (``u_lane_east``)             10,136   1,050      1,393.4
Lane 1 (``u_lane_west``)             10,388   1,044      1,431.5
Column store                         4,875    1,987      819.7
West end                             2,801    1,299      553.5
East end                             2,848    1,084      516.8
Reciprocal square root               3,034    383        424.2
Tile level and clock gates           1,393    194        142.3
Tile                                 35,475   7,041      5,281.4
==================================== ======== ========== ============

The count equals the trial synthesis at two lanes (35,475 cells, 7,041
registers, 5,281 um2), since the RTL has changed since then only in the
ECO's reset value and in assertion logic that synthesis drops. It stays
under the ceiling of 54,000 cells. Synthesis estimated the clock met with
1 ps to spare, the latest path running inside lane 0's multiplier.

3 Tile outline
==============

The floorplan rule sizes the core for 56% utilization of the cells with
flip-flops at their scan size, at 1.5:1, inside a margin of four rows.

======================================= ==================== ==================
Figure                                  Derivative           Goal or plan
======================================= ==================== ==================
Cell area at scan size (um2)            5,794.7              6,041 (plan)
Core (um)                               82.674 x 125.010     --
Die (um)                                84.834 x 127.170     84.834 x 127.170
Die area (um2)                          10,788.3             at most 10,900
Tile pitch in the row (um)              94.608               94.608
Channel between tiles (um)              9.774                at most 10
======================================= ==================== ==================

The die is the plan's to the nanometre and leaves 1.0% of the die-area goal,
the room that the goal keeps for synthesis settings.

4 Top
=====

The top's own synthesis gives 36,754 cells (12,890 registers, 11,522.6 um2),
of which the eight tiles and the eight SRAMs are 16, so its own logic is
36,738 cells against the ceiling of 74,000 and release 1.0's 36,790. Only
the launcher's step and the frame length follow the lane count, so the
count barely moves. The floorplan script sets the outline from the tile
row, the band of own logic and the SRAM row.

======================================= ==================== ==================
Figure                                  Derivative           Release 1.1
======================================= ==================== ==================
Die (um)                                760.104 x 160.380    642.438 x 138.240
Die area (um2)                          121,905              88,811
Band of own logic (um)                  10.00                10.00
Die-area goal (um2)                     at most 123,000      at most 88,900
======================================= ==================== ==================

The band stays at its floor of 10 um, as in release 1.1, since the SRAM row
and the channels already hold the own logic at 50%. The die is 0.05 um
wider than the plan's 760.05 um because the core is rounded up to whole
sites.
