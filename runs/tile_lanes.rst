======================================
Tile synthesis at one and at two lanes
======================================

1 Run
=====

The record "First synthesis of the tile and the lane count" chose one lane
from the cell counts. This run repeats the synthesis with registers and area
by unit, and places both forms. The tile was synthesized from the RTL of
commit ddf2093 at two lanes and at
one lane (``make synth-tile LANES=2`` and ``make synth-tile``), with its own
constraints at the slow corner, registers kept by name and value, and every
unit kept as a module. Flip-flops are counted before the scan step, which
swaps each for its scan twin of the same size and flavour.

2 Cell counts
=============

The table gives the cells, registers and area of each unit. At two lanes the
two lane modules are listed together.

==================== ======== ========== ============ ======== ========== ============
Unit                 Cells    Registers  Area um2     Cells    Registers  Area um2
                     2 lanes  2 lanes    2 lanes      1 lane   1 lane     1 lane
==================== ======== ========== ============ ======== ========== ============
``minv_tile_lane``   20,524   2,094      2,824.9      11,249   1,056      1,523.6
``minv_tile_store``  4,875    1,987      819.7        3,482    1,490      595.4
``minv_tile_west``   2,801    1,299      553.5        2,877    918        431.3
``minv_tile_east``   2,848    1,084      516.8        2,533    895        433.3
``minv_tile_rsqrt``  3,034    383        424.2        3,101    383        426.0
``minv_tile``        1,385    194        140.9        1,438    195        139.2
clock gates          8        0          1.4          5        0          0.7
Tile                 35,475   7,041      5,281.4      24,687   4,937      3,549.9
==================== ======== ========== ============ ======== ========== ============

The tile is larger than planned in both forms. The plan counted 27,000 cells
and about 2,800 registers at two lanes, while synthesis gives 35,475 cells and
7,041 registers. The store and the two chain ends hold most of the extra
registers (4,370 of them at two lanes).

3 Outline and timing
====================

Both forms were then placed with the present flow. The outline follows from
the synthesized area at 56% with flip-flops at their scan size. Timing is at
the slow corner with ideal clocks and estimated wires, after detailed
placement and after the timing repair that follows it.

=============================== ================ ================
Figure                          2 lanes          1 lane
=============================== ================ ================
Die (um)                        84.834 x 127.170 70.038 x 105.030
Worst slack, detailed (ps)      -1.2             +13.8
Total negative slack (ps)       -2.0             0
Worst slack, repaired (ps)      +28.4            +42.2
Placed cell area (um2)          5,850            4,041
SLVT share, synthesized         12.9%            10.0%
SLVT share, placed              9.6%             14.7%
=============================== ================ ================

Both forms meet the core period after placement. The design went to one lane
per tile. A tile row at one lane is 8 x 70.0 um plus seven channels of at
most 10 um, 630 um in all, against the plan's 574 um.
