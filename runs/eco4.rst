===========================================================
ECO 4: the register reset gives the reset request its value
===========================================================

1 Fault and mend
================

A four-state simulation of the top of releases 1.3 and 2.3, synthesized to
gates, with every register unknown at the start and both resets applied
together at their minimum lengths (``rst_n`` 6 ``clk`` cycles, ``reg_rst_n``
5 ``reg_clk`` cycles, both falling at 3.0 ns), left ``gram_tready`` unknown
from 42.7 ns to the end of the run, through a core reset alone and a
register reset alone after it. ECO 3 had made the core's reset request wait
for the low echo of the one before, and neither the request nor its pending
flag has a reset of its own. The register reset reaches the core through two
``reg_clk`` stages and two ``clk`` stages, so the core saw it only after its
own synchronized reset had ended: the request stayed unknown through the
core reset, the pending flag took the unknown clear condition at the first
edge after it, and from then on the raise and clear conditions, the echo and
both crossing resets stayed unknown at every edge. Four-state simulation of
the RTL hides this, since an unknown ``if`` takes its ``else`` branch and
the flag keeps its 1; two-state simulation from random start values always
completes the handshake. Design review row E3 records the finding.

ECO 4 (``eco/eco4/rtl.patch``, applied after ECO 3's, both configurations)
sets the pending flag while the core sees the register domain in reset, as
well as during a core reset:

::

    if (!core_sync_n || !reg_seen_n) begin
      core_request_pending <= 1'b1;

While the register reset lasts, the echo is not waited for, so the flag is
set and the request raised whatever their values before; the echo follows
within the reset's minimum length, and after the reset the request is
withdrawn as after a core reset. Every register reset thus gives the flag,
the request and the echo values, in either order of the two resets, provided
``rst_n`` has fallen before ``reg_rst_n`` rises (Lethem-MINV Specification,
sections 7.1 and 7.4; Integration Notes, section 5.2). A core reset alone
behaves as before, so the bounds of 10 and 13 ``reg_clk`` cycles to
``gram_tready`` stand; section 5 gives the two effects that a register
reset has at the ports. After a register reset the crossings now leave reset
through the request's handshake, the register side at most 8 ``reg_clk``
cycles after ``reg_rst_n`` rises (Specification, section 7.1; Interface,
section 7.6).

The other registers of the reset block and the crossings without a reset of
their own were read in the RTL for the same fault: the pin synchronizers and
each domain's view of the other's reset take their values from the pins; the
request's synchronizer and its echo, and the image and status crossings'
request and acknowledge synchronizers, follow registers that have resets or
that the register reset now sets; the crossing resets are ANDs of these.
The held image and status data and the core's image register have no reset
and hold data only; each crossing's valid and handshake registers are reset
by its crossing reset, which both resets drive low. The four-state runs on
the netlists below find no other unknown control output.

2 Tests
=======

The four-state bench (``tests/fourstate/minv_fourstate_tb.sv``) now applies
both resets at exactly their minimum lengths (6 ``clk`` periods + 0.1 ns and
5 ``reg_clk`` periods + 0.1 ns) from an unknown start, in four orders chosen
with ``+power_up``: together (both falling at 3.0 ns), ``core_first``
(``reg_rst_n`` falling three ``clk`` cycles after ``rst_n``), ``reg_first``
(``rst_n`` falling 0.3 ns before ``reg_rst_n`` rises, the latest that the
specification allows) and ``apart`` (``reg_rst_n`` falling 3 ns after
``rst_n`` has risen). Each pin is X until it falls. After power-up it writes
ENABLE and sends a packet, then applies a core reset alone and a register
reset alone at their minimum lengths, each followed by a packet, and fails
if any control output is unknown after power-up or if a beat is not taken
within 2,000 cycles.

========================= ====================================== ================================
Target                    Netlists                               Result
========================= ====================================== ================================
``fourstate``             RTL of the patched copy, four orders   passes
``fourstate-bad``         RTL with the feeder's ``in_packet``    fails on ``gram_tready``
                          reset removed
``fourstate-synth``       synthesized top and tile, four orders  passes
``fourstate-synth-bad``   synthesized top without ECO 4, and     fails: ``gram_tready`` unknown
                          tile, together                         from 42.7 ns, at 8,138 of 8,166
                                                                 checks; 3 beats not taken
sign-off's own checks     routed top and tile, four orders       section 3
========================= ====================================== ================================

The same targets run at two lanes (``fourstate-x2``, ``fourstate-synth-x2``,
``fourstate-synth-bad-x2``) with the same results. All of them are in CI.
The tile's synthesized netlist is simulated with its module names prefixed
(``tests/fourstate/prefix_modules.py``), since the two levels are
synthesized apart and share the clock gate's module names. In each passing
run 2,229 ``clk`` checks (together) saw no unknown control output and the 27
beats of the three packets came out; the RTL and the netlist runs agree.

``make crossings`` (ten seeded runs of 300 episodes at one lane and at two),
``crossings-bad`` (the copy without ECO 3 and ECO 4, where the same five
runs fail with the same messages), ``crossings-fourstate`` and
``crossings-fourstate-bad`` pass on the ECO 4 sources. A further 40 seeds
(201 to 240) of each of the four tests at one lane, 48,000 episodes, passed
with ``gram_tready`` opening at most 7.91 ``reg_clk`` cycles after a single
core reset and 10.54 after a pair. The sign-off command's lock, design,
bench, coverage and mutant groups passed on the ECO 4 sources (bench 16 of
16 items, mutants 26 of 30 and 18 of 20 at the top, as before).

3 Layout
========

ECO 4 changes the top's synthesis (37,002 cells against 36,774 at one lane),
so both tops were laid out again; the tiles do not hold the reset block and
their layouts and figures are unchanged.

Run 45 (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 69f08c4,
one lane) gave SIGNOFF PASS for ``minv_tile`` (27 checks passed) and
``minv`` (29), and ``signoff-checks: 9 passed, 0 failed``, with the
four-state check on the routed netlists passing in all four orders.

Run 46 (``make signoff-x2`` the same) gave SIGNOFF PASS for
``minv_x2_tile`` and failed ``minv_x2`` on one group:

::

    fail slew/func/TT: 79.236 ps (at most 60), u_image_crossing/core_image[38]$_DFFE_PP_/CLK; 4 of 12897 pins over

The leaf buffer ``clkbuf_leaf_60_clk`` (BUFx5) stood at (25.6, 155.5) um in
the north-west corner of the die, and its net ran 115 um to 14 registers
from x = 23.9 to 64.3 um. When the tree was built its registers lay within
x = 23.9 to 51.7 um; the timing repair after the tree moved
``core_image[38]`` from 51.7 to 64.3 um and ``core_image[167]`` from 48.1 to
56.3 um along the crowded top row. At the slow corner the four far pins read
104 to 106 ps and the near ones 92 ps, behind a parent net whose own slew at
the leaf inputs was 117 ps; the tree builder had estimated at most 38.4 ps.
Two repairs were tried on a copy of the routed database and judged on
sign-off's slew at TT: upsizing the leaf buffer and its parent to BUFx12f
left three pins at 60.9 to 62.7 ps, and laypnr's own repair of the routed
tree did not touch the ``clk`` tree. Moving the two far registers to the
neighbouring leaf of the same parent, ``clkbuf_leaf_61_clk`` at (75.5,
158.8) um, whose net already ran along the top row from x = 48.3 um, left
no clock pin over 60 ps at TT; the first leaf's net fell to 40 um, and the
router ended with no violation.

The ECO stage now does this as a step of its own before its timing repair
(commits 5777d48 and f2ea889): every register clock pin over the tree
builder's limit at the slow corner (75 ps) moves to the sibling leaf whose
buffer is nearest, if that is nearer than its own, and both nets are routed
again. On the one-lane top of run 45 no pin is over the limit (the largest
register clock pin read 41.7 ps at TT in sign-off), so its layout is left as
it is. Run 47 rebuilt the two-lane top from the ECO stage in run 46's clone
at f2ea889 and ran its sign-off with ``--record``.
Run 47 passed the clock group (16 of 16 items; largest clock pin slew
52.6 ps at TT, no pin over) and every group up to the mutants; it was
stopped before its DRC group, since the project's clock check had meanwhile
read run 46's layout (the same tree) and failed:

::

    FAIL clock: step between neighbouring tiles 35.7 ps at SS/FF (at most 30), ...

    Tile                         Pin      Slew   Insertion   Registers     To mean     To west
    g_tile[3].u_tile           240.8      33.3       195.1       435.9       -22.6         4.3
    g_tile[4].u_tile           276.2      35.4       195.4       471.6        13.1        35.7
    g_tile[5].u_tile           263.4      36.2       195.6       459.0         0.4       -12.6

(That run of the check overlapped run 47's rebuild of the same folder, which
left its FF report unwritten; the SS figures above were read again on run
47's layout.) The branch to tile 4 passes two INVx1 that the tree builder
had left to balance it (``clkbuf_2_1_0_clk`` and ``clkbuf_3_1_0_clk``,
109.6 and 109.9 ps at their pins at the slow corner). On a copy of run 47's
routed database, with the stage's own timing at the slow and fast corners,
one inverter as INVx2 put tile 4's pin at 272.0 ps at SS (tiles 3 and 5 at
261.0 and 284.5) and 129.3 ps at FF (129.9 and 142.1), with setup +3.9 ps
and hold +7.6 ps before the repair; the other alone moved tile 4 to 265.7
ps and tile 5 to 290.7 ps, and both together put tile 4 43.6 ps earlier and
tile 5 38 ps behind it. The first is listed for the two-lane top
(``TOP_CLOCK_RESIZE_minv_x2`` in ``flow/minv/backend.mk``, commit f225204),
and the ECO stage resizes it and routes its nets again with those of the
clock pin moves. Run 49 (``make DERIVATIVE=x2 signoff-top THREADS=8
SIGNOFF_ARGS=--record`` in run 46's clone at f225204, which redid the ECO
stage and the finishing stages only) gave SIGNOFF PASS for ``minv_x2`` with
29 checks passed and wrote its record rows (commit d437beb); the project's
clock check on its layout read steps of 12.4 ps at SS and 15.2 ps at FF.

4 Release runs
==============

Run 48 (``make signoff THREADS=8 SIGNOFF_ARGS=--release`` at da8388f, one
lane) and run 50 (``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release`` at
d437beb, two lanes, on nine cores beside CI) built both
configurations from empty build folders in clean clones. Commit d437beb
adds only ``minv_x2``'s record rows to da8388f.

Run 48 gave SIGNOFF PASS for ``minv_tile`` (28 checks passed, the record
check among them) and ``minv`` (30), and ``signoff-checks: 9 passed, 0
failed``, in 63 minutes; its final DEFs are byte for byte those of run 45.
Run 50 gave SIGNOFF PASS for ``minv_x2_tile`` (28) and ``minv_x2`` (30),
and ``signoff-checks: 9 passed, 0 failed``, in 60 minutes; its ECO stage
made the same two moves and the same resize, and its final DEFs are byte
for byte those of runs 46 (tile) and 49 (top). The four-state check on the
routed netlists passed all four power-up orders in both runs. The two-lane
tile's mutant 15 was proved this time (27 of 30; 26 of 30 in run 46).
``make picture-top`` and ``make picture-x2`` drew the committed pictures
from these layouts, and ``make handoff`` and ``make handoff-x2`` wrote 26
of 26 views each in the same clones, with their checks passing. CI passed
45 of 45 steps in a clean clone at d437beb (23.5 minutes on six cores,
beside run 50).

====== ========== ============================================================
Run    Commit     What ran
====== ========== ============================================================
45     69f08c4    ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
46     69f08c4    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--record``; the
                  top failed clock slew
47     f2ea889    two-lane top from the ECO stage in run 46's clone, with the
                  clock pin moves; ``make DERIVATIVE=x2 signoff-top`` with
                  ``--record``, stopped before DRC
48     da8388f    ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (release
                  1.4)
49     f225204    two-lane top from the ECO stage in run 46's clone, with the
                  clock resize; ``make DERIVATIVE=x2 signoff-top`` with
                  ``--record``
50     d437beb    ``make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release``
                  (release 2.4)
====== ========== ============================================================

The tops' figures are listed below (runs 48 and 50; the tiles' equal release
2.1's).

==================================== ================ ================
Figure                               ``minv``         ``minv_x2``
==================================== ================ ================
Setup at SS, ``func``                +82.7 ps         +60.4 ps
Hold at FF, ``func`` and ``shift``   +5.8 ps          +5.4 ps
Setup at SS, ``shift``               +180.9 ps        +63.2 ps
Flat setup / hold                    +34.3 / +5.9 ps  +39.9 / +5.4 ps
Clock slew at TT                     41.7 ps          52.6 ps
Tile clock step, SS / FF             13.9 / 14.3 ps   12.4 / 15.2 ps
Own logic cells (placed)             36,996 (64,972)  36,714 (64,314)
Power at TT, workload                163.1 mW         210.0 mW
Static drop, tile + top, VDD / VSS   1.76% / 2.04%    2.06% / 2.06%
Mutants, all / control               26/30, 18/20     26/30, 18/20
==================================== ================ ================

The worst setup path at SS and hold path at FF in ``func``, one lane and
then two:

::

    setup/func/SS 0.082748 ns (at least 0), inv_tready to u_streamer/inv_tdata[46]$_DFFE_PP_/D
    hold/func/FF 0.005832 ns (at least 0), u_collector/g_stage_buffer[1].g_entry[31].exponent[1]$_DFF_P_/QN to u_collector/g_stage_buffer[1].g_entry[29].exponent[1]$_DFF_P_/SI
    setup/func/SS 0.060398 ns (at least 0), u_collector/step[1]$_DFFE_PP_/QN to u_collector/select_half[1][6]$_DFFE_PP_/D
    hold/func/FF 0.005363 ns (at least 0), u_image_crossing/held_image[85]$_DFFE_PP_/QN to u_image_crossing/held_image[0]$_DFFE_PP_/SI

The final DEFs' SHA-256 sums:

::

    c40738cf3895bd1c55e845257ad10a8c1d5d99b41baa24ef283d8f247d089e97  minv_tile
    30691dc7e1492f9e9a9199823a78301a6f72929533d5bb153c7190a58998c5e7  minv
    e5107d2b440ae113c05e85cbb3aebc6f0e57fbd5bf4dc1038ab581d35d625fd7  minv_x2_tile
    478b48d208137cd77c586f16a7166b86e7fdb4dcba21163f82c3f30f6df83239  minv_x2

5 Effects at the ports
======================

Two effects of ECO 4 at the ports were left out of the Interface's release
history at release, and the register reset's outcomes did not state the
second. Both follow from the handshake that a register reset now starts, and
both were read from the reset block and the status crossing of releases 1.3
and 1.4 (RTL with ECO 1 to ECO 3, and with ECO 4 too). No simulation was run
for this section.

A core reset whose ``rst_n`` falls while the echo of the register reset's
request is still high stays pending until the echo has fallen, as after a
core reset. The echo falls at most 6 ``reg_clk`` + 7 ``clk`` cycles after
``reg_rst_n`` rises, so the bound of 13 ``reg_clk`` cycles to
``gram_tready`` applies when ``rst_n`` falls within 8 cycles of that rise.
In release 1.3 a register reset raised no request and the bound was 10.

While ``core_cross_rst_n`` is low, the core side of the status crossing
clears its five event stages and its two counts and takes no new event.
After a register reset that signal now rises once the echo has fallen,
where in release 1.3 it rose once the core saw the register reset end. Drop
and pivot events raised in between are not counted.

The bounds before and after ECO 4 are listed below.

===================================== ========================== ==========================
Effect after ``reg_rst_n`` rises      Releases 1.3 and 2.3       Releases 1.4 and 2.4
===================================== ========================== ==========================
``gram_tready`` after a core reset    at most 10 ``reg_clk``     at most 13 ``reg_clk``
falling within 8 ``reg_clk`` cycles   cycles                     cycles
Events lost until the core side of    3 ``reg_clk`` + 4 ``clk``  6 ``reg_clk`` + 8 ``clk``
the crossings leaves reset, at most   cycles (16.3 ns)           cycles (32.6 ns)
===================================== ========================== ==========================

The Interface now gives both in its release history and the second in
sections 7.2 and 7.6; the release notes list them among the figures that
moved. Neither is checked by a project test. The crossing bench's reopen
check runs only after core resets that follow core resets, and its status
check counts the groups that the crossing forms, so an event dropped before
it joins a group is not seen. Both remain open items.
