===================
Top sign-off, first
===================

1 Run
=====

The first full sign-off of the top ran on run 17 of the run table: the top
routed on the routed tile's views, with hold repaired after detailed routing,
its GDS merged with the tile's, and the SRAMs as the kit's abstract without a
GDS (``signoff run signoff/minv.toml -j 8``). The tile's own sign-off had
passed on the same views. Figures that rest on the SRAM's typical-only view are
estimates.

The table gives each group of checks and its result.

================ ======== ===================================================
Check            Result   Figure or first failing item
================ ======== ===================================================
slack            pass     36 of 36 items, setup and hold in func and shift
                          at SS, TT and FF on extracted wires
electrical       pass     13 of 13
equiv, rtl       pass
lvs              pass     7 of 7
power            pass     4 of 4
gatesim, bench   pass
structure        fail     lockup latch and 13 unread register port bits not
                          listed (listed since, and passed alone)
crossings        fail     433 crossings not listed (listed since, and passed
                          alone)
ir               fail     VDD 3.27%, VSS 3.10% (bar 2.0%)
clocks           fail     clock slew 63.6 ps at TT (bar 60), 89 of 12,891 pins
routing          fail     152 end-of-line keep-out markers at tile pins (28 on
                          M4, 124 on M5)
drc              see 3
================ ======== ===================================================

2 Causes
========

The drop is fed at 16 um bumps on a 43.2 by 46 um checkerboard, three points
on the M9 strap under each pad. Each tile draws its own run's power, which is
tile 0's in the top's workload (12.74 mW for every copy, since the tile's run
names that instance), and each SRAM its Liberty power plus the 3 mW that the
limits add (5.78 mW in all). The worst VDD node is an SRAM's supply pin in the
band, and the worst VSS node the die's north-east corner, 30 um past the last
bump column.

::

    fail drop/VDD: 3.265 % (at most 2), 22.9 mV at g_input_bank[0].u_bank/u_macro (41.136, 127.184)
    fail drop/VSS: 3.1014 % (at most 2), 21.7 mV at u_streamer/inv_tuser[10]$_DFFE_PP_ (640.575, 136.62)

With the bump rows 34.5 um apart (90 points a rail), tried on the same
layout, VDD read 3.31% at another SRAM's supply pins and VSS 2.82% at the same
corner, so the SRAMs' own macro grid bounds the VDD drop rather than the bump
pitch. The sign-off figure of power was 160.9 mW, and each tile counted with
the 12.74 mW of its own run.

The clock slew misses on leaves of the collector's and feeder's gated
branches. The tree's estimate put the largest slew at a register at 38 ps,
and the routed wires add the rest. On a copy of the layout, a slew bound of
60 ps in the tree builder and a repair of the routed tree to 50 ps at the slow
corner were tried. The builder's estimate stayed at 38 ps, and the repair
found 99 ps at the slow corner and undid its round for clk, since hold fell to
-19 ps; neither stands in the flow.

::

    fail slew/func/TT: 63.624 ps (at most 60), u_collector/pair_saturation$_DFF_PP_/CLK; 89 of 12891 pins over

Every routing marker lies on a tile's edge, where a top wire ends at a tile pin
and its end-of-line keep-out falls on the tile abstract's obstruction behind
the pin. The router's own check reports only seven of them, as M4 spacing at
``west_out_data[17]`` of tiles 1 to 7.

::

    Lef58EolKeepOut/M5: clknet_leaf_10_clk and inst:g_tile[5].u_tile at 441.120 107.091 um
    Lef58EolKeepOut/M4: _2169_ and inst:g_tile[7].u_tile at 566.028 67.488 um

3 Not finished
==============

DRC of the merged GDS had not finished when this record was written.
