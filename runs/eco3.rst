===================================
ECO 3: reset request after its echo
===================================

1 Fault and mend
================

ECO 2 held a core reset as a request until the register domain had echoed
it, and cleared the request when the pin was high and the echo was high. A
second core reset that began after the first request had fallen, while its
echo was still high, set the request again, and the stale echo cleared it as
soon as the second reset ended. If the register domain had seen the first
request fall, its side of the crossings had left reset and raised an image
transfer; the second request then put it back into reset, which withdrew
the transfer, while the core's side, released by the stale echo, could
take it. The core's late acknowledge then completed the next transfer,
which held a write that the core, then in a packet, never took. Design
review row E1 records the finding, from a model of the crossings with
random synchronizer delays and metastability: 66 of 40,000 double-reset
episodes lost a write on ECO 2, against 620 on release 1.0.

ECO 3 (``eco/eco3/rtl.patch``, applied after ECO 2's) completes the
request's four-phase handshake. A core reset sets a pending flag, the
request is raised while the reset is low or pending and the echo is low,
and it is cleared once the reset has ended and the echo is high, which also
clears the pending flag. The core's side of the crossings stays in reset
while the reset is pending. While the register domain is in reset, the echo
is not waited for, since that reset holds the register side of the crossings
itself; at power-up this is also what gives the request and its echo known
values. Without that part, a four-state run of the reset block left the
request, its echo and both crossing resets unknown after power-up, and the
top's four-state run (``make fourstate``) did not notice, because its outputs
stay low while the core's crossing is held in reset.

The cost is the opening of ``gram_tready`` after a pair of core resets in
which the second begins while the first one's echo is still high: the echo
must first fall and the new request make a round trip. Lethem-MINV
Specification, section 7.1, derives at most 13 ``reg_clk`` cycles after
``rst_n`` rises in that case (10 otherwise) with a metastable first stage in
every synchronizer, and the interface (section 7.5), the integration notes
(section 5.2, clocks running for 13 cycles after a reset) and design review
rows R3 and E1 say so.

2 Tests
=======

The fault needs a synchronizer's first stage to take a change one edge late.
In zero-delay RTL simulation every first stage takes a change at the first
edge after it, and in the review's model with all synchronizer delays at
zero and no metastability, 8,400 swept double-reset episodes on ECO 2 lost
nothing (with random delays and metastability, 3,200 episodes lost 17
transfers). The sign-off bench therefore cannot show it, and its
``+test=image_resets`` and every other run pass on ECO 2 and on ECO 3 alike.

``tests/crossings`` is a bench of its own: the reset block, the register
block, both crossings and the feeder joined as in ``minv.sv``, with a
synchronizer model (``minv_sync_model.sv``) in place of ``minv_sync.sv``
that gives each instance a path delay of 40 to 1,000 ps and a first stage
that settles to the new or the old value at random when a change arrives
within 25 ps of an edge. The clocks run at their functional periods and
random phase. Episodes of core and register resets, alone, overlapping and
in pairs, meet random register writes and Gram packets, and five checks run
throughout: no transfer withdrawn on an acknowledge without being taken; the
image of every packet after a reset at least as new as the registers when
the reset ended; after a quiet window, the core's image equal to the
registers with both handshakes idle and both crossing resets released; every
status group counted once, none from inside a core reset or before a
register reset; and ``gram_tready`` within 10 ``reg_clk`` cycles after a core
reset with ENABLE set, 13 after a pair.

``make crossings`` runs ten seeded runs of 300 episodes at one lane and at
two (the units are the same text at both; only the package differs). All
pass with ECO 3. ``make crossings-bad`` runs them on the copy without ECO 3,
where exactly five fail, and the other five pass:

::

    random-3: failed with: ERROR 21510080 ps: lost: transfer copied at 21506011 ps withdrawn on an acknowledge, the core last took the one copied at 21493804 ps
    writes-19: failed with: ERROR 57788717 ps: quiet (episode 73, a pair of core resets and a write): the core's image is version 205 with ENABLE = 1, the registers' is version 206 with ENABLE = 0

In ``writes-19`` the core keeps ENABLE = 1 after a write of 0, so it would
take packets that the registers refuse. Over 40 seeds of each of the four
tests (300 episodes each, 48,000 episodes) nothing failed with ECO 3, and
``gram_tready`` opened at most 7.89 ``reg_clk`` cycles after a single core
reset and 10.60 after a pair. ``make crossings-fourstate`` runs one random
run from an unknown start in a four-state simulator, and
``crossings-fourstate-bad`` takes the register reset's part out of raising
the request, which must fail at power-up with a crossing still in reset. All
four targets are in CI.

On the new sources the sign-off bench (16 of 16 items, at c1e9d82), the
checked bench, the bad inputs of ECO 1 and ECO 2 (which now take ECO 3's
patch out first) and the four-state run pass; CI passed all 40 steps at
commit 2e70b97.

3 Layout
========

Both configurations were built from empty build folders in clean clones at
commit c1e9d82 with ``--record`` (run 34). The tiles do not contain the reset
block, and both signed off with their release 2.1 figures. The one-lane top
gave SIGNOFF PASS with 29 checks and ``signoff-checks: 9 passed, 0 failed``:
setup at SS +52.1 ps (was +25.7), hold at FF +2.5 ps (was +3.4), power
163.6 mW. The two-lane top failed two groups:

::

    fail hold/func/FF: -0.00026 ns (at least 0), u_feeder/g_staging[0].g_chunk[0].stage[1][65]$_DFF_P_/QN to u_feeder/g_staging[0].g_chunk[0].stage[0][65]$_DFF_P_/SI; 1 of 27509 endpoints miss, by 0.00026 ns in all
    fail slew/func/TT: 80.81 ps (at most 60), u_feeder/reserved[5]$_DFF_P_/CLK; 58 of 12897 pins over

Both go back to the clock tree. The tree builder takes its slew aim from the
libraries unless told, and it had left the leaf buffer ``clkbuf_leaf_193_clk``
at (50.2, 139.1) um, 41 um left of and 17 um below the centroid of its 33
feeder registers; its own estimate of that leaf was 45.3 ps at the slow
corner, sign-off read 80.8 ps at TT on the routed wires. The hold miss is a
scan path between two leaves of a gated feeder branch 55 ps apart: the layout
timer read it at +9.5 ps at FF, and the difference of 9 ps lies on an 85 um
clock net (``clknet_2_2__f_u_feeder__04194_``: 39.0 ps in the layout timer,
48.1 ps in sign-off).

Runs 35 to 37 are development layouts of the two-lane top in a copy of run
34's build folder, judged with sign-off's slack, clocks and electrical groups:

* Run 35 (commit 4d07e7f) passes ``-max_sink_slew 75`` to the tree builder,
  which then aims at 37.5 ps and reports at most 37.8 ps, and raises the ECO
  stage's hold margin from 5 to 12 ps. Clocks and hold passed (+7.1 ps), and
  setup missed by 12.8 ps on ``inv_tready`` to ``u_streamer/inv_tdata[63]``:
  the ECO's hold buffers before the streamer's data registers had cost the
  input paths their margin.
* Run 36 puts the hold margin back to 5 ps. Hold +4.6 ps and clocks passed;
  setup missed by 17.5 ps on the same paths, where the layout timer read
  +6.7 ps. The port budgets count from the mean arrival of ``clk``, and on
  run 35's layout the layout timer put its reference register at 508.6 ps at
  SS against sign-off's 541.0 ps, so sign-off's input paths were 32 ps
  shorter. On that layout sign-off read the hold of every ``inv_tready`` path
  at +63 ps or more at FF, so the six hold buffers on that trunk, placed in
  the earlier repair stages, cost setup for nothing. The one-lane top's tree, route and final DEF came out
  byte for byte those of run 34: its builder was already below the limit.
* Run 37 (commit 2e70b97) lengthens the ``clk`` inputs' max budgets in the
  layout flow's own mode of the SDC by ``MINV_INPUT_MARGIN`` = 40 ps, which
  only the two-lane top's ``config.mk`` sets (the ECO stage reads it from
  there); sign-off names its mode and reads the budgets as specified. Setup
  +51.7 ps, hold +11.0 ps and clocks passed. The one-lane top, with no
  margin, again came out byte for byte as in run 34.

4 Runs and figures
==================

The runs that decided the releases are listed below. All layout ran at
eight threads, in clean clones beside the locked files with empty build
folders unless said otherwise.

====== ========== ============================================================
Run    Commit     What ran
====== ========== ============================================================
34     c1e9d82    ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and
                  ``make signoff-x2`` the same
35     4d07e7f    two-lane top in a copy of run 34's build folder: tree slew
                  limit and ECO hold margin 12 ps; sign-off's slack, clocks
                  and electrical groups (``--only``)
36     4d07e7f    the same with the ECO hold margin back to 5 ps, and the
                  one-lane top likewise rebuilt
37     2e70b97    the layout margin on the ``clk`` inputs' budgets; both tops
                  rebuilt in the copies, sign-off's three groups on the
                  two-lane top
38     2e70b97    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--record``
39     c383a46    ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (release
                  1.3)
40     c383a46    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release``
                  (release 2.3)
41     c8ee771    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
                  (confirmation at the stamp rule's mend)
42     c8ee771    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release``
                  (the same)
43     28c7729    ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
                  (confirmation on a new machine)
44     28c7729    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release``
                  (the same)
====== ========== ============================================================

Run 38 gave SIGNOFF PASS for ``minv_x2_tile`` (27 checks passed) and
``minv_x2`` (29), with the record written, and ``signoff-checks: 9 passed, 0
failed``; its final DEF is byte for byte that of run 37. The rows of
``minv`` come from run 34 and those of ``minv_x2`` from run 38 (commit
c383a46). Runs 39 and 40 built both configurations again from
empty build folders at c383a46 with the release bars and gave SIGNOFF PASS
at all four levels (tiles 28 checks passed, tops 30, the record checks
passing against those rows), ``signoff-checks: 9 passed, 0 failed`` in each,
and final DEFs byte for byte those of runs 34 and 38. ``make handoff`` and
``make handoff-x2`` then wrote 26 of 26 views each in the same clones, and
their checks passed.

The integration service ran commit d48e36d and failed one step of 40:
``ci-bench`` stopped after one second with ``mv: cannot stat
'build/minv/src.stamp.new'``. The three lanes of ``make ci`` start together,
and every make hashes the shared source stamps into one temporary file name,
so one lane moved the file that another was about to move; the local clean
clones had passed 40 of 40 twice. Commit c8ee771 names the temporary file by
the shell's process id. With a 30 MB input and three makes at once, 180 runs
of the old rule failed 73 times and of the new one none. At c8ee771 CI passed
40 of 40 steps in a clean clone (17.3 minutes). Runs 41 and 42 built both
configurations from empty build folders in clean clones at c8ee771 with the
release bars, side by side: SIGNOFF PASS at all four levels (tiles 28
checks passed, tops 30), ``signoff-checks: 9 passed, 0 failed`` in each,
final DEFs byte for byte those of runs 39 and 40, and every figure of the
four reports equal to runs 39 and 40 but the bench's time and the two-lane
tile's mutant share. That tile's mutant 15 (``u_rsqrt.rounded[17]`` stuck
at 1 in ``rounded > 26'h7FFFFF``, which cannot change the comparison, since
the constant's low 23 bits are all ones) was proved equivalent by the
sign-off command in run 40 (27 of 30 caught) and left a survivor in run 42
(26 of 30, 929 s against 668 s for the mutant check), as in release 2.1, so
whether its proof ends depends on the machine's load; both pass the bar of
85%.

Runs 43 and 44 built both configurations once more from empty build folders
in clean clones at commit 28c7729 (records and documents only after
c8ee771), side by side on a new machine of 15 cores and 48 GB, where the
build folders of runs 39 to 42 no longer existed. Both gave SIGNOFF PASS at
all four levels with the release bars (tiles 28 checks passed, tops 30) and
``signoff-checks: 9 passed, 0 failed`` in 67 and 70 minutes. Every figure of
the four levels' record rows equals its row to the file's six digits, the
tops' slack, power, drop and cell figures equal those of runs 39 and 40, and
``make picture-top`` and ``make picture-x2`` drew the committed pictures of
runs 34 and 38 byte for byte. The two-lane tile's mutant 15 survived again
(26 of 30). The final DEFs' SHA-256 sums, for comparison by later runs:

::

    c40738cf3895bd1c55e845257ad10a8c1d5d99b41baa24ef283d8f247d089e97  minv_tile
    3b59c296a020ee5405d52e1c5976132c874ed27a2483f51e2cdc2119ba86ae15  minv
    e5107d2b440ae113c05e85cbb3aebc6f0e57fbd5bf4dc1038ab581d35d625fd7  minv_x2_tile
    64485a5b5537b4c183272fb4db3d619a18ea72c269f56052e6a172e76ce4e2b1  minv_x2

The tops' figures are listed below (runs 34 and 38; the tiles' equal release
2.1's).

==================================== ================ ================
Figure                               ``minv``         ``minv_x2``
==================================== ================ ================
Setup at SS, ``func``                +52.1 ps         +51.7 ps
Hold at FF, ``func`` and ``shift``   +2.5 ps          +11.0 ps
Setup at SS, ``shift``               +165.1 ps        +142.0 ps
Flat setup / hold                    +34.3 / +2.5 ps  +39.9 / +11.0 ps
Clock slew at TT                     33.9 ps          39.4 ps
Own logic cells (placed)             36,768 (63,919)  36,675 (67,955)
Power at TT, workload                163.6 mW         210.1 mW
Static drop, tile + top, VDD / VSS   1.76% / 2.03%    2.09% / 2.07%
Mutants, all / control               26/30, 18/20     26/30, 18/20
==================================== ================ ================

The worst setup path at SS and hold path at FF in ``func``, one lane and
then two:

::

    setup/func/SS 0.05205 ns (at least 0), u_feeder/read_select$_DFFE_PP_/QN to u_feeder/round1_sum_b[40]$_DFFE_PP_/D
    hold/func/FF 0.002539 ns (at least 0), u_feeder/g_staging[0].g_chunk[2].stage[1][17]$_DFF_P_/QN to u_feeder/g_staging[0].g_chunk[0].stage[1][21]$_DFF_P_/SI
    setup/func/SS 0.051699 ns (at least 0), u_feeder/beat1_exponent[1]$_DFFE_PP_/QN to u_feeder/term_b[8]$_DFFE_PP_/D
    hold/func/FF 0.011037 ns (at least 0), u_collector/select_shift[1][4]$_DFFE_PP_/QN to u_collector/select_shift[1][2]$_DFFE_PP_/SI

The mutant survivors of the one-lane top are those of release 1.2 (10, 11,
12, 21, 96 and 109), and none of either top lies in ECO 3's logic.

5 Not checked
=============

The crossing bench joins six units of the top, not the whole top, and its
synchronizer model stands in for the design's synchronizer, so the gate-level
netlists run only the sign-off bench, which has no metastability. The bounds
of 10 and 13 ``reg_clk`` cycles are derived on paper and measured at 7.89 and
10.60 cycles; no run places every synchronizer at its worst at once. Row E2's
single-edge margin is unchanged. The one-lane top's hold margin is +2.5 ps.
