=======================================
Two-lane derivative: layout and closure
=======================================

1 Runs
======

The derivative's tile and top were laid out from their own synthesis (record
"Two-lane derivative: first synthesis and floorplan") with release 1.1's
scripts and settings, and signed off with the derivative's configurations.
The runs that decided the closure are listed below. All layout ran at eight
threads.

====== ========== ============================================================
Run    Commit     What ran
====== ========== ============================================================
25     79b4e9c    ``make DERIVATIVE=x2 place-tile views-tile`` and
                  ``signoff-build-x2``, then the command at both levels and
                  the project's checks (development run)
26     bf45bed    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release`` from a
                  clean clone with an empty build folder, then
                  ``make handoff-x2`` (release 2.0)
27     bf45bed    ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a
                  clean clone with an empty build folder (release 1.1 rebuilt)
====== ========== ============================================================

Run 25's layout was made with the derivative's make and flow files as they
were committed in 79b4e9c. Its sign-off runs read the derivative's bench
with ``derivative/tb.patch``, committed later in e4405bb.

A first release run at commit 79f80ce stopped in the top's first layout
stage:

::

    [ERROR ORD-0001] /work/rel20/build/minv/sram/fakeram_256x64.lef does not exist.

The floorplan and placement stages took the SRAM abstract from the layout
setting's default, which names release 1.x's build folder. Run 25 had found
release 1.x's copy there, whose content is the same, and the clean build
had none. From bf45bed these stages read the copy of their own build, which
for release 1.1 is the default's own path, and runs 26 and 27 were started
again from that commit.

2 Tile
======

The two-lane tile is routed below, as drawn by ``make picture-x2``. The
reciprocal-square-root columns (red) stand in the west, lane 0 (blue) and
lane 1 (violet) side by side stage by stage, and the column store (yellow)
in the east, each register in the row band of its chain bit. The dark band
at the top is the third of M6 kept free for the top.

.. image:: x2_tile_routed.png

Placement took 30 s and the clock tree, routing and GDS six minutes. The
repair after detailed placement left +36.3 ps at SS on estimated wires, and
the router finished with no violation. Sign-off's figures of run 25 are
listed below.

==================================== ======================= ================
Figure                               Run 25                  Bar
==================================== ======================= ================
Setup at SS, ``func``                +35.3 ps                0
Hold at FF, ``func`` and ``shift``   +10.1 ps                0
Setup at SS, ``shift``               +5.71 ns                0
Logic cells                          35,466                  54,000 planned
Placed cells (without fill)          41,690                  --
Die                                  84.834 x 127.170 um     10,900 um2
Placed utilization                   61.9%                   --
Power at TT, workload                18.68 mW                --
Static drop VDD / VSS                0.85% / 0.87%           1.0%
Clock skew over the registers        19.4 ps                 --
Router and DRC violations            0                       0
Coverage, lines / branches           98.6% / 98.5%           90%
Mutants, all / control               26 of 30 / 18 of 20     85% / 70%
==================================== ======================= ================

The worst setup path runs from ``feed_data[20]`` to ``forward_value[20]``
under the port budget, and the worst hold end is a scan hop into the store
at FF:

::

    setup/func/SS 0.035262 ns (at least 0), feed_data[20] to forward_value[20]$_DFF_P_/D
    hold/func/FF 0.010128 ns (at least 0), scan_in[3] to u_store/g_entry[1].stored[1][0]$_DFF_P_/SI
    drop/VDD 0.846 % (at most 1), 5.92 mV at clkbuf_leaf_188_clk (44.307, 117.45)
    drop/VSS 0.86729 % (at most 1), 6.07 mV at clkbuf_leaf_193_clk (50.463, 119.88)

The first sign-off run of the tile failed only its record check, since
``runs/signoff.csv`` had no row for ``minv_x2_tile``. The second, with
``--record``, gave SIGNOFF PASS with the same figures.

3 Top
=====

The routed top is drawn below by ``make picture-x2``, with its standard
cells coloured by unit.

.. image:: x2_top_routed_units.png

The top took under four minutes from floorplan to GDS. The ECO stage on the
routed database raised setup from -17.3 to +4.0 ps on the router's own
timing, and the router finished with no violation. Sign-off's figures of
run 25 are listed below.

==================================== ======================= ================
Figure                               Run 25                  Bar
==================================== ======================= ================
Setup at SS, ``func``                +26.1 ps                0
Hold at FF, ``func`` and ``shift``   +5.4 ps                 0
Setup at SS, ``shift``               +185.9 ps               0
Own logic cells                      36,732                  74,000 planned
Placed cells (without fill)          60,368                  --
Die                                  760.104 x 160.380 um    123,000 um2
Power at TT, workload                209.6 mW *(estimate)*   --
Static drop VDD / VSS                1.21% / 1.20%           2.0%
Router and DRC violations            0                       0
Coverage, lines / branches           99.5% / 99.0%           90%
Mutants, all / control               26 of 30 / 18 of 20     85% / 70%
Interval, interval x lanes           64, 128 cycles          64, 128
==================================== ======================= ================

The worst setup path is the inverse output's ``inv_tready`` into the
streamer under its port budget, as in release 1.x but with 26.1 ps against
77.6 ps, and the worst hold end is a hop between the collector's two tone
buffers:

::

    setup/func/SS 0.026104 ns (at least 0), inv_tready to u_streamer/inv_tdata[115]$_DFFE_PP_/D
    hold/func/FF 0.005447 ns (at least 0), u_collector/g_stage_buffer[1].g_entry[3].imaginary_high[4]$_DFF_P_/QN to ...
    drop/VDD 1.2096 % (at most 2), 8.47 mV at g_tile[3].u_tile (332.721, 44.637)
    drop/VSS 1.1956 % (at most 2), 8.37 mV at g_tile[4].u_tile (427.329, 44.253)

The top's first sign-off run overlapped the tile's record run, which empties
the tile's report folder when it starts. Its power, drop and levels checks
therefore found no tile report and failed, while every other check passed.
The three checks passed when run again alone once the tile's report stood
(``--only power,ir,levels --record``). ``make signoff-x2`` runs the two
levels in turn, so the release run cannot overlap them.

The power sources of ``signoff/minv_x2.toml`` were generated from the
floorplan's DEF. Generated again from the final DEF, they are identical.

4 Project checks
================

``make DERIVATIVE=x2 signoff-checks`` on run 25's databases printed the
lines below. The drop check then failed on the top's missing drop, for the
reason given in section 3, and passed on the figures of the checks run
again (``scripts/check_drop.py``).

::

    PASS scan-shift: 36 of 36 chains shift through the routed top, 4 of 4 through the routed tile
    PASS fourstate: 650 core and 162 register checks, 9 output beats, control outputs unknown: none
    PASS flat-timing: setup +27.9 ps, hold +5.4 ps, chain hold +70.5 ps, 4 of 4 runs (func and shift at SS and FF)
    PASS slvt: tile 16.7%, top 6.8% of the cells (at most 28%)
    PASS slices: 4319 of 4319 listed fixed at their sites, 4319 sliced in the layout
    PASS floorplan: tile utilization 61.4%, 0 barred cells, chains 1760 1760 1760 1761; top utilization 32.2%, 0 barred cells, chains 3222 3223 3222 3223
    PASS drop: VDD 0.85 + 1.21 = 2.06%, VSS 0.87 + 1.20 = 2.06% (tile + top, at most 3.0%)
    PASS clock: step between neighbouring tiles 17.8/13.2 ps at SS/FF (at most 30), insertion top 460.2/261.0 ps, tile 210.9/124.6 ps, tile skew 20.3/17.8 ps

5 Release 2.0
=============

Run 26 cloned commit bf45bed beside the locked files, so that the lock check
ran, linked an empty build folder and ran ``make signoff-x2 THREADS=8
SIGNOFF_ARGS=--release``. It took 70 minutes, most of it in the top's
sign-off (DRC and mutants). Its final DEFs of the tile and the top, and the
tile's abstract, are byte for byte those of run 25, so every layout figure
of sections 2 to 4 stands for it. The command and the checks printed the
lines below.

::

    SIGNOFF PASS minv_x2_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-checks: 8 passed, 0 failed

The eight checks printed the same lines as in section 4, the drop check's
included. The top's levels check read the tile's run of the same build and
counted each tile at its 18.68 mW.

6 Hand-off
==========

``make handoff-x2`` then wrote 26 of 26 views into ``build/handoff_x2`` in
2.5 minutes, and the view check passed:

::

    handoff: 26 of 26 views written
    check_handoff: 432 ports, 211 outputs timed at both corners, pin layers north M5, east M4, west M4, south M5
    check_handoff: passed

The hand-off's timing reports of each level, mode and corner agree with
sign-off's figures above:

::

    minv      func  SS  setup     26.1  hold     19.4 ps
    minv      func  FF  setup    216.1  hold      5.4 ps
    minv_tile func  SS  setup     35.3  hold     28.0 ps
    minv_tile func  FF  setup    126.1  hold     10.1 ps

The derivative has its own outline, so its abstract is not compared with
release 1.0's, as release 1.1's is.

7 Release 1.1 rebuilt
=====================

Run 27 cloned the same commit bf45bed beside the locked files, linked an
empty build folder and ran release 1.1's ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (62 minutes), side by side with run 26. The
derivative changed scripts shared with release 1.1 only by parameters whose
defaults are release 1.1's, and the rebuild shows it. The final DEFs of the
tile, of release 1.0's top and of ECO 1, and the tile's abstract, are byte
for byte those of run 24 (``cmp`` on each), and the command and the checks
printed release 1.1's figures:

::

    SIGNOFF PASS minv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS flat-timing: setup +34.3 ps, hold +5.6 ps, chain hold +64.5 ps, 4 of 4 runs (func and shift at SS and FF)
    PASS drop: VDD 0.66 + 1.10 = 1.76%, VSS 0.66 + 1.33 = 1.99% (tile + top, at most 3.0%)
    PASS clock: step between neighbouring tiles 20.5/14.0 ps at SS/FF (at most 30), insertion top 408.6/228.8 ps, tile 195.0/114.8 ps, tile skew 18.7/15.2 ps
    signoff-checks: 8 passed, 0 failed

8 Not run
=========

The derivative's top was not simulated flat with the tiles' routed
netlists beyond sign-off's gate simulation and the project's scan and
four-state runs. The scripted ECO stage that every top build runs on its
routed database (section 3) was the only repair after routing, and no
further ECO was made. The
collector's tone-buffer margin at two lanes (4 cycles, record "Two-lane
derivative: function and throughput runs") is checked by no run.
