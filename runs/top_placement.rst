==========================
Top placement, first paths
==========================

1 Runs
======

The top was placed with eight tiles from the tile's placed database, as an
abstract and a timing view for each corner, and the eight SRAMs turned above
them. Timing is at the slow corner with ideal clocks and estimated wires, the
5% derates and the SRAM's 10%. The tile's views come from its placed
database, so every figure that rests on them is an estimate.

========================================== ================ ========= ============
Run                                        Stage            WNS (ps)  TNS (ps)
========================================== ================ ========= ============
Test controls timed in one period          detailed place   -249.6    -388,265
Test controls given two periods            detailed place   -452.3    -854
Same, timing repaired after placement      timing repair    met       0
RTL ddf2093, flow as committed             timing repair    +20.3     0
Same, top M6 straps kept off the tiles     timing repair    +13.8     0
========================================== ================ ========= ============

2 Test controls
===============

In the flow's own mode ``scan_en`` and ``test_mode`` are free, and the first
run timed them at the core period from an input delay of 405 ps. The tree of
``scan_en`` reaches 12,889 flip-flops over 640 um and took 770 ps, so at least 3,000
endpoints missed, all but 154 of them scan enables.

::

    scan_en (in)                                         416.7
    rebuffer13126/Y (BUFx12f_SL)                         536.6
    ...
    u_collector/beat_data[6][12]/SE (SDFHx2_R)          1172.1   slack -249.6

Both controls change only between shift and capture, so the layout mode now
gives them two periods. The sign-off modes hold them by case analysis, so the
exception is read in the layout flow only.

3 Long wires
============

With the test controls out of the way, one output and a collector select were
left. ``inv_tvalid`` is gated by the state of the core reset, and the
synchroniser's last stage was placed in the west half of the band, several
hundred um from the pin on the east edge. Repair at placement built that wire
from BUFx2 cells.

::

    u_reset/u_core_pin/stage2/QN (SDFHx4_SL)              44.2
    load_slew13507/Y (BUFx2_R)                           254.9
    ...
    inv_tvalid (out)                                     929.3   required 477.0, slack -452.3

The collector's ``select_half`` missed by 145 ps on a select that fans out
over the whole staging area. Both are wire-bound, and timing repair after
detailed placement, which the flow now runs, closes them (a shortest period
of 975.6 ps).
A register for the gated valid next to the streamer would shorten the first in
the RTL.

4 Found by the checks
=====================

The check after global placement failed on two faults of the flow, which are
mended: the lockup latch of chain 35 was not on the supplies, since it comes
after the grid, and both resets had no input delay, which left the first
stages of their synchronisers unconstrained. The floorplan check failed on
``inv_tuser[10]``, a bit that the pin script did not know of, and pins are now
placed by the bits that the design has.

5 Power grid over the tiles
===========================

The first grid ran the top's M6 straps across the whole die, through the
tiles' M6 and their reserved band, since the tiles' abstract blocks M6 only
under its own straps. The top's M6 straps now start above the tile row, the
cells in the channels reach them over M5, and the tiles join the grid only by
vias from their M6 pins to M7 (663 on each supply). The floorplan check now
fails on any power shape of the top below M7 over a tile. Every SRAM's M4
pins take vias up to the M6 straps of its macro grid (2,640 on VDD), and both
supplies pass the grid's connectivity check.

6 Unchecked
=============

Hold, clock skew, the tiles' own paths and routing were not judged. The tile's
views do not yet reflect a routed tile.
