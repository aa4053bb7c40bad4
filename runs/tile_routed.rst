====================================
Tile bit-slice placement and routing
====================================

.. image:: tile_routed.png
   :alt: routed tile with its bit-slice columns

1 Runs
======

The tile was taken from the synthesized netlist of commit c3c4864 (one lane)
through floorplan, bit-slice placement, placement, clock tree, global and
detailed routing, fill and GDS (``make gds-tile``), and its views were written
from the routed database (``make views-tile``). The picture shows the routed
tile: standard cells in grey, the sliced registers of the reciprocal square
root (red), the lane (blue) and the column store (yellow), and the north band
whose M6 tracks are kept for the top (shaded).

2 Bit-slice placement
=====================

The placement script finds the registers of the lane pipeline, the column
store and the reciprocal square root by name, and places bit i of each
register of eight bits or more in the row band of chain pin i. Each pipeline
stage takes one group of columns, in data-flow order from west to east, with
at most four registers of a band in one column. The 2,838 registers are fixed
before the first global placement.

The slices did not cost timing. The table compares the free placement of run 4
(ddf2093, whose tile RTL differs from c3c4864 in assertions only) with the
bit-slice placement, both at the slow corner with ideal clocks and estimated
wires.

=============================== ================ ================
Figure                          Free placement   Bit slices
=============================== ================ ================
Worst slack, detailed (ps)      +13.8            +22.7
Worst slack, repaired (ps)      +42.2            +44.2
Total negative slack (ps)       0                0
Placed cell area (um2)          4,041            4,015
=============================== ================ ================

3 Clock tree and routing
========================

The figures in this section are those of the first routed run. The tree is
priced on M5, built from BUFx4 to BUFx12f with clusters of 16
sinks within 10 um (four bands of one slice column), and bounded to 20 ps of
skew. The constraints are then read again on the built tree, so that the port
budgets count from the mean arrival, and timing is repaired with 15 ps of setup
and 10 ps of hold margin.

::

    [INFO CTS-0901]  Latency 205.7 - 214.0 ps, skew 8.3 ps, largest slew at a register 37.4 ps, wire 5644 um
    [INFO CTS-0018]     Created 395 clock buffers.
    [INFO RSZ-0032] Inserted 491 hold buffers.
    [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (46.7, 46.7) (49.0, 49.0) um: 112% of what detailed routing can fill; 1.1% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

Global routing left 46 tracks of overflow on 45 edges, all within free tracks,
and the router cleared its violations in five iterations (182, 41, 19, 0).

4 Power grid in the reserved band
=================================

The first routed tile (M5 straps of 0.12 um every 5.4 um) met every target but
static drop. Sign-off read 3.4% on both rails against the tile's share of 1.0%:

::

    FAIL  ir           0 of 2 items passed, 1902 s
            fail drop/VDD: 3.338 % (at most 1), 23.4 mV at clkbuf_leaf_266_clk (43.335, 97.47)
            fail drop/VSS: 3.3871 % (at most 1), 23.7 mV at clkbuf_leaf_266_clk (43.335, 97.2)

The drop lay almost wholly in the north band. Below y = 60 um the worst cell
was 1.6 mV from the supply, while in the band it rose to 23.4 mV. The M6
straps, which are the tile's power pins, stop below the band that is kept for
the top, so the band's cells draw their current up to 35 um along the M5
straps. Widening the M5 straps alone gave little past 0.36 um, because the vias
at the last M6 strap then limited the current. The flow's own drop estimate on
the routed database served as a quick measure of the candidates.

=========================== ======================
M5 straps                   Flow's estimate of drop
=========================== ======================
0.12 um every 5.4 um        9.06%
0.312 um every 5.4 um       3.93%
0.6 um every 5.4 um         2.28%
0.12 um every 2.7 um        5.04%
0.312 um every 2.7 um       2.21%
0.408 um every 2.7 um       1.75%
=========================== ======================

The grid now has straps of 0.408 um every 2.7 um, a third of the M5 tracks,
with twice as many M5 to M6 vias. On the rebuilt tile the flow's estimate is
1.79%, and sign-off reads 0.65%:

::

    PASS  ir           2 of 2 items passed, 1426 s
    drop/VDD: 0.647 % (at most 1), 4.53 mV at clkbuf_leaf_64_clk (41.769, 96.39)
    drop/VSS: 0.64643 % (at most 1), 4.53 mV at g_lanes_one.u_lane/normal_tag[5]$_DFF_P_ (40.743, 97.74)

The M5 that the grid takes costs routing. Global routing now leaves 223 tracks
of overflow on 211 edges (all within free tracks), the router needs seven
iterations to clear 3,968 violations, and the setup slack at SS falls from
+45.0 to +32.9 ps.

5 Results
=========

The table gives the figures of both routed tiles. Timing is sign-off's, with
extracted wires, the 5% derates and the port budgets on the built tree, and
clock figures are sign-off's at the registers at SS.

=============================== ================ ================
Figure                          First grid       Final grid
=============================== ================ ================
Setup slack at SS (ps)          +45.0            +32.9
Setup slack at TT (ps)          +130.6           +127.1
Hold slack at FF (ps)           +8.2             +9.9
Hold slack at SS (ps)           +26.5            +25.7
Total negative slack (ps)       0                0
Static drop, worst rail         3.39%            0.65%
Router violations               0                0
DRC markers beyond stock rules  0                0
Overflow after global route     46 on 45 edges   223 on 211 edges
Cells (no fill or taps)         27,724           27,888
Utilization                     59.5%            60.0%
SLVT share                      11.9%            12.7%
Clock latency (ps)              190              192
Clock skew (ps)                 13.2             17.0
Clock slew at registers (ps)    25.3             26.9
Power at TT, workload (mW)      12.5             12.7
Sliced registers fixed          2,838 of 2,838   2,838 of 2,838
=============================== ================ ================

Sign-off passes on the final grid (``make signoff-tile``, both modes). These
lines are from its report:

::

    PASS  structure    7 of 7 items passed, 53 s
            note: constant outputs that are listed: 3
            note: unread inputs that are listed: 6
    PASS  slack        30 of 30 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 168 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  bench        6 of 6 items passed, 332 s
    PASS  clocks       10 of 10 items passed, 453 s
    PASS  drc          3 of 3 items passed, 924 s
            note: the deck ran on 36 of the die's 88 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1426 s
    figures: ... power_mw=12.741 period_ns=1.017 setup_slack_ns=0.032883 hold_slack_ns=0.009866 ...
    SIGNOFF PASS minv_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first run failed structure as well, on the unread kind bits of the inputs
and the constant kind bits of the outputs, which are now listed with their
reason in the configuration.

The views for the top (abstract, Liberty at WC, TT and BC, netlist and
parasitics) were written from the final database, one corner a session. The
abstract has no M6 obstruction above y = 70.05 um, the reserved band, and its
power pins are the M6 straps below it. ``make check-slices-tile`` finds every
sliced register fixed at its site in the final DEF.

6 Not checked
=============

The post-placement repair step of the flow does not apply the list of barred
cells, so the tile holds about 5,600 cells of the weakest sizes (``*xp*``),
which the platform bars for routing. The router and the DRC deck passed with
them. The deck ran on 36 of the die's 88 windows. The rtl check rests 392 of
its 14,974 compare points on random cycles.
