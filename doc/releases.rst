=========================
Lethem-MINV Release Notes
=========================

Lethem-MINV is the per-tone Cholesky inversion engine of a 64-antenna
massive-MIMO precoder, a two-level hard macro in ASAP7 at 983.04 MHz whose
top holds the streams, the registers, eight SRAMs and eight hardened tiles.
It is released in two configurations, one lane in each tile (tile
``minv_tile`` under the top ``minv``, one matrix every 128 cycles) and two
lanes in each tile (``minv_x2_tile`` under ``minv_x2``, one matrix every 64
cycles).

1. Release 1.0
==============

Release 1.0 is commit 8663df4, the first release of the block, with its top
named ``minv``. Its RTL is frozen at commit 49cd6f5, and its layouts are
those of run 21, which rebuilt both levels with the barred cells kept out of
every stage that resizes (record "Closure: barred cells and clean rebuild",
section 2). It is built and signed off from a clean checkout
of the commit with an empty build folder by the commands below.

::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff

``make signoff`` builds the tile and ``minv`` to GDS, runs the sign-off
command at both with the release bars and then the project's eight own
checks, and ``make signoff-top`` signs off this top alone. The checkout of
run 22 stood outside the project's folder, where the command finds no locked
limits, so its lock check did not apply (it passed in run 21 on the same
files). Run 22 took 89 minutes, its routed netlists are identical to run
21's, and it printed the verdicts below (record "Release 1.0", section 2).
``make handoff`` then wrote 26 of 26 views, and its check passed.

::

    SIGNOFF PASS minv_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff-checks: 8 passed, 0 failed

The command's full DRC finds no marker beyond the stock classes (runs 21 and
22), and every digital port of the top keeps its buffer after every repair
stage. No barred cell stands at either level, since the floorplan and
post-placement repair stages apply the list (commits 3a61337 and ac6cc9f)
and the floorplan and scan check fails on any barred cell. The top's mutants
reached 26 of 30 (bar 26) with new directed cases, the clock gates are
checked edge by edge in the unit testbenches, and the top is planned at
37,000 cells (36,592 at its first synthesis).

Release 1.0 has no release before it, and its timing, cells and layout are
those of run 21 (setup at SS +34.4 ps at the tile and +77.6 ps at the top,
hold at FF +9.8 and +5.6 ps). The figures that moved against run 21 are
listed below. Run 21's top counted the tiles at no power, and its verdict
failed on stale pending rows, open mutants and an overlapped levels check.

============================ ======================== ========================
Figure                       Run 21                   Run 22 (1.0)
============================ ======================== ========================
Top's power at TT, workload  58.8 mW (tiles at 0 W)   163.2 mW (estimate)
Top's drop VDD / VSS         0.89 / 1.24%             1.10 / 1.33%
Summed drop VDD / VSS        1.55 / 1.90%             1.76 / 1.99%
Top's mutants caught         25 of 30                 26 of 30
Top's verdict                SIGNOFF FAIL             SIGNOFF PASS
============================ ======================== ========================

The list of pending rows is empty. The SRAM has a typical timing view only,
and sign-off adds the limits' 3 mW to each SRAM's power, so the SRAM paths,
the top's power and its drop are estimates. The reciprocal square root's
accuracy of about 17 bits was reasoned from its seed and one Newton-Raphson
step, and no run measured it. Four survivors of the top are argued out of
reach (record "Mutants at the top level"), and control mutants 96 and 109
survive within the bar (18 of 20, bar 70%).

2. Release 1.1
==============

Release 1.1 is commit 2816440. It is release 1.0 with ECO 1, the first
change to the released block, in which CONTROL.ENABLE (address 0x04, bit 0)
resets to 0 in place of 1. A register reset in traffic had returned the
terms to 0 and left ENABLE at 1, so the feeder processed tones without
regularization, unflagged and uncounted, and the same held from power-up
until the terms were written (Lethem-MINV Interface, section 8). Since the
ECO no tone is processed after a register reset until the terms have been
written and ENABLE set.

The RTL and testbench in ``rtl/`` and ``tb/`` stay those of release 1.0, and
every later change is a patch that make applies to a copy in the build
folder. ECO 1 is the patch in ``eco/eco1``, laid out as a functional ECO on
release 1.0's routed top. The ECO added 13 cells (5 of the
cone and 8 hold buffers), removed 2, moved none and rerouted 66 nets, within
the bounds of 15, 15, 0 and 84 derived from the patched synthesis, and
equivalence proves its netlist equal to that synthesis. The tiles, the SRAM
row, the pins, the outline, the clock tree and every other cell stay as they
were (record "ECO 1", sections 2 and 3). The patched testbench checks ENABLE
after every kind of reset, and ``make eco1-bench-bad`` shows exactly its five
ENABLE runs failing on release 1.0's RTL.

The release is built and signed off from a clean checkout placed beside the
locked limits, so that the lock check runs, with an empty build folder, by
the commands below.

::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` rebuilds the tile, release 1.0's top and ECO 1 on it, runs
the command at ``minv_tile`` and ``minv_eco1`` with the release bars and then
the own checks on the ECO's database. Run 24 took 56 minutes and the views 2
more, and its ECO's final DEF is byte for byte that of run 23. Its verdicts
are given below (record "ECO 1", section 6). ``make handoff`` wrote 26 of 26
views, and its check passed with the top's abstract equal to release 1.0's.
CI passed 15 of 15 steps in a clean clone at commit 24e0fe2 in 14 minutes.
That commit follows the release and only moves the top's picture into the
ECO's make include, and the commits after it change documents and records.

::

    SIGNOFF PASS minv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-checks: 8 passed, 0 failed

The ECO moved no timing, power or drop figure of the top (setup +77.6 ps at
SS and hold +5.6 ps at FF in runs 22 and 24), its full DRC again found no
marker beyond the stock classes, and the tile is unchanged. The ECO's own
end, the data input of ``u_regs.enable``, holds by +6.0 ps at FF in run 24.
The figures that moved are listed below. The verdict counts rose
because the lock check ran, and at the top the frozen check as well.

============================ ======================== ========================
Figure                       Run 22 (1.0)             Run 24 (1.1)
============================ ======================== ========================
Top's logic cells (placed)   36,784 (65,269)          36,922 (65,280)
Logic cells of all levels    234,208                  234,346
Four-state run, core and     626 and 156              650 and 162
register checks
Checks passed, tile / top    27 / 29                  28 / 31
============================ ======================== ========================

The list of pending rows is empty, and the estimates of release 1.0 stand.
Control mutants 96 and 109 survive the patched bench as they did release
1.0's (18 of 20). The ECO stage's own timing read the ECO's hold end 3.2 ps
better than sign-off (+9.2 against +6.0 ps). The root's accuracy was still
not measured, and no picture of the ECO's region is committed.

3. Release 2.0
==============

Release 2.0 is commit bf45bed, the two-lane derivative. Each tile has two
lanes (``LANES`` = 2), so the block accepts one matrix every 64 cycles (15.36
million a second) and carries two carriers at 85.3% load, and the radio SoC
needs two instances in place of four (Lethem-MINV Specification, section 14).
It is built from release 1.1's function, ``rtl/`` with ECO 1's patch, with
``LANES`` = 2 in the copy of the package that make writes to
``build/minv_x2/src``. Its tile ``minv_x2_tile`` (module ``minv_tile``) and
top ``minv_x2`` (module ``minv``) are laid out from their own synthesis. The
ports, pin order, clocks, modes, port budgets, SRAMs, scan chains and supply
are those of release 1.x, and release 1.1 stays as it is.

No RTL patch was needed. The one testbench patch, in ``derivative/``, checks
that every tone of the fixed-rate run leaves exactly 64 cycles after the one
before and that the ID register reads 0x4D490002. The bench ran at two lanes
before any layout, and a store or queue one entry short stops the workload
run at its assertion (``make x2-assert-bad``). Commit bf45bed makes the
floorplan and placement stages read their own build's SRAM abstract, since a
first release run at 79f80ce had looked for it in release 1.x's build folder
and stopped. The
release is built and signed off from a clean checkout beside the locked
limits with an empty build folder by the commands below.

::

    make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release
    make handoff-x2

Run 26 took 70 minutes, most of it in the top's DRC and mutants. Its final
DEFs and the tile's abstract are byte for byte those of the development run
25, whose record gives the paths behind the figures (record "Two-lane
derivative: layout and closure", sections 2 to 5). Its verdicts are given
below. ``make handoff-x2`` wrote 26 of 26 views into ``build/handoff_x2`` in
2.5 minutes, and the view check passed. Run 27 built release 1.1 from a
second clean clone of the same commit, with final DEFs byte for byte those
of run 24 and release 1.1's verdicts (28 and 31 passed, 8 own checks). CI
with the derivative's lane passed 23 of 23 steps in a clean clone at bf45bed
in 15.4 minutes.

::

    SIGNOFF PASS minv_x2_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_x2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-checks: 8 passed, 0 failed

The figures that moved against release 1.1 are listed below, with release
1.1's power from run 22, which the ECO left unchanged. The top's power and
drop are estimates. The diagonal path takes 13 cycles at two lanes and the
tile's channels are 9.774 um wide (records "Two-lane derivative: function and
throughput runs" and "Two-lane derivative: first synthesis and floorplan").

============================ ======================== ========================
Figure                       Run 24 (1.1)             Run 26 (2.0)
============================ ======================== ========================
Interval x lanes             128 x 1 cycles           64 x 2 cycles
Setup at SS, top/tile/flat   +77.6 / +34.4 / +34.3 ps +26.1 / +35.3 / +27.9 ps
Hold at FF, top / tile       +5.6 / +9.8 ps           +5.4 / +10.1 ps
Shift setup at SS, top       +174.0 ps                +185.9 ps
Logic cells, tile / top      24,678 / 36,922          35,466 / 36,732
Die, tile / top (um2)        7,356.1 / 88,810.6       10,788.3 / 121,905
SLVT share, tile / top       11.5 / 8.0%              16.7 / 6.8%
Drop VDD, tile + top         0.66 + 1.10 = 1.76%      0.85 + 1.21 = 2.06%
Drop VSS, tile + top         0.66 + 1.33 = 1.99%      0.87 + 1.20 = 2.06%
Power at TT, tile / top      13.05 / 163.2 mW         18.68 / 209.6 mW
Clock step, SS / FF          20.5 / 14.0 ps           17.8 / 13.2 ps
Bit-slice registers          2,838                    4,319
Tile's mutants, all          27 of 30                 26 of 30
Tile's branch coverage       98.6%                    98.5%
============================ ======================== ========================

The list of pending rows is empty, and the SRAM figures are estimates as in
release 1.x. Mutants stand exactly at the bar at both levels (26 of 30), and
apart from two model runs no tool checked the survivors' arguments. At two
lanes every tile queue fills to its last entry, and the collector's tone
buffers keep only 4 cycles between the read of tile 7's entry and its
overwrite, which a probe in a scratch build measured once and no run checked.
The top's setup margin is +26.1 ps, on the same ``inv_tready`` path that had
+77.6 ps in release 1.x. No gate-level simulation ran beyond sign-off's own
and the project's scan and four-state runs.

4. Release 2.1
==============

Release 2.1 is commit 9574fa0, a test closure of both configurations that
changes no RTL and no layout. Release 2.0 had left the collector's margin
unchecked, the mutant survivors argued at the bar, and the root's accuracy
unmeasured, so release 2.1 adds checks bound into the RTL's modules, proofs
and accuracy measurements, and runs them in CI (record "Release 2.1: test
closure", sections 2 to 6). Sign-off refuses a bench that reaches inside the
design, so its benches stay those of releases 1.1 and 2.0, and the bound
checks run in the project's checked bench (``make bench-checks``), which both
release targets run as a ninth own check.

The collector's margin is now checked in every run of the checked bench, in
runs 28 and 29 as in CI. At tile 7 it is 4 cycles after its entry's read and
5 after the buffer's clear at two lanes, and 83 and 84 at one lane, and a
write-out five cycles late fails the check (``collector-margin-bad``). The
argument of every surviving mutant but 109 is now a bound check that holds
in every run or a proof, and each check was seen to fail on its own bad
input. Mutant 15 of ``minv_x2_tile`` is proved equivalent by the project's
own proof (641 of 641 points), although sign-off still counts it as a
survivor. The root is accurate to 17.06 bits (55.95 ulp, 7.32e-6 relative
at most), and the RTL unit equals the model on all 8,388,608 inputs. Over
the generated cases, the inverse is within 1.5e-4 relative Frobenius error
of the exact inverse of the stored matrix up to a condition number of
10\ :sup:`5` (record "Accuracy of the root and the inverse"). Above a condition number of about 10\ :sup:`6`
the output is not the inverse and carries no flag. This contradicted the
last paragraph of Lethem-MINV Specification, section 3.8, and row R5 of
Lethem-MINV Design Review, and both now state it.

Both configurations are built and signed off from clean clones beside the
locked limits with empty build folders by the commands below. No hand-off run
is recorded for this release.

::

    make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_ARGS=--release

Run 28 (``make signoff-x2``) gave SIGNOFF PASS for ``minv_x2_tile`` with 28
checks passed and for ``minv_x2`` with 30, and run 29 (``make signoff``) gave
SIGNOFF PASS for ``minv_tile`` with 28 and for ``minv_eco1`` with 31. Both
printed ``signoff-checks: 9 passed, 0 failed``, with 11 runs of the checked
bench each, and every final DEF of both is byte for byte that of runs 26 and
27. CI passed 34 of 34 steps in a clean clone at 9574fa0 in 17.5 minutes.

No layout, timing, power or mutant figure moved, since the layouts and
sign-off's benches are unchanged. The figures that moved are listed below,
with the root's figure from the runs of record "Accuracy of the root and the
inverse".

============================ ======================== ========================
Figure                       Before                   Release 2.1
============================ ======================== ========================
Own checks of the targets    8 (runs 26 and 27)       9 (runs 28 and 29)
Collector margin, tile 7,    4 cycles, one probe in a 4 cycles in every run
two lanes                    scratch build            (run 28)
Collector margin, tile 7,    not measured             83 cycles (run 29)
one lane
Root's accuracy              about 17 bits, reasoned  17.06 bits, measured
Tile mutant 15, two lanes    argued equivalent        proved equivalent
CI steps                     23 of 23 at bf45bed      34 of 34 at 9574fa0
============================ ======================== ========================

The bound checks run only in the checked bench and on RTL only, so the
recorded sign-offs do not carry the margin figure, the checks count for no
mutant, and no flattened netlist is checked. The mutant figures stand at 26
of 30 and 18 of 20 for ``minv_x2``, ``minv_x2_tile`` and ``minv_eco1``, and
at 27 of 30 and 18 of 20 for ``minv_tile``, and no legal case was found for
any survivor. Mutant 109's bounded search is undecided (no difference in 25
cycles, then its limit of 900 s), its relaxed miter was not seen to fail on a
bad input, and the unbounded proof was not run. No generated case lies
between condition numbers of 10\ :sup:`5` and 1.5 x 10\ :sup:`6`, so the
point where the output stops being the inverse is bracketed rather than
found (Lethem-MINV Integration Notes, section 9). The estimates, the top's
setup margin of +26.1 ps at two lanes and the ECO stage's optimistic hold
rest on the layouts of releases 1.1 and 2.0, and they stand.

5. Releases 1.2 and 2.2
=======================

Releases 1.2 (one lane) and 2.2 (two lanes) are commit 0a9f6aa. They mend a
fault of every earlier release: a core reset released the core's side of
the image crossing before the register block had seen the reset, and the
core took the image transfer that the reset had cut, so a packet offered
right after the reset could be accepted with ENABLE last written 0 or
processed with a term older than the one written last. ECO 2
(``eco/eco2/rtl.patch``) holds the core's reset as a request until the
register domain has echoed it, keeps both sides of the crossings in reset
until then, and keeps the status receiver from adding an update while it is
in reset. The register reset's minimum was too short for the core to close
``gram_tready`` before the pin rose. Lethem-MINV Specification, section 7.4,
now derives 5 ``reg_clk`` cycles in place of 3, and ``gram_tready`` opens at
most 10 ``reg_clk`` cycles after ``rst_n`` rises, in place of 7 (Lethem-MINV
Interface, section 8). The bench adds ``+test=image_resets`` with both cases
of the fault, which fail without ECO 2 at one lane and at two (record "ECO 2:
crossing release after a reset").

rtl/ and tb/ stay at release 1.0, and make builds both configurations from a
copy with the patches of ECO 1 and ECO 2. The tops were laid out again from
that copy, so the one-lane top is ``minv`` once more and ECO 1's layout
stage is no longer run; it runs at commit b51b007. The tiles' layouts and
figures are those of release 2.1. The scan stitcher now keeps synchronizer
stages in order, which it had never done, since its netlist reader found no
synchronizer.

The layouts were built from empty build folders at commit 1d3bfe8 by the
commands below with ``SIGNOFF_ARGS=--record`` (run 31), since the tops'
figures moved beyond the record's tolerance and the command refuses to
record in a release run. The release runs then signed off those builds with
the release bars at 0a9f6aa, which adds only the recorded figures and
documents, and rebuilt nothing.

::

    make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_ARGS=--release

Run 31 gave SIGNOFF PASS at all four levels with the record written, and
``signoff-checks: 9 passed, 0 failed`` in both clones. Run 32 (``make signoff-x2``) gave
SIGNOFF PASS for ``minv_x2_tile`` with 28 checks passed and for ``minv_x2``
with 30, and run 33 (``make signoff``) for ``minv_tile`` with 28 and for
``minv`` with 30. Both printed ``signoff-checks: 9 passed, 0 failed``, with
12 runs of the checked bench each. CI passed 36 of 36 steps in a clean
clone at 0a9f6aa.

The figures that moved are listed below.

=============================== ==================== ==========================
Figure                          Release 2.1          Releases 1.2 and 2.2
=============================== ==================== ==========================
Setup at SS, one-lane top       +77.6 ps             +25.7 ps
Hold at FF, one-lane top        +5.6 ps              +3.4 ps
Setup at SS, two-lane top       +26.1 ps             +4.2 ps
Hold at FF, two-lane top        +5.4 ps              +4.9 ps
Top power at TT, one / two      163.2 / 209.6 mW     163.6 / 210.3 mW
lanes
Static drop VDD / VSS, one lane 1.76% / 1.99%        1.76% / 2.07%
``reg_rst_n`` minimum           3 ``reg_clk`` cycles 5 ``reg_clk`` cycles
``gram_tready`` after ``rst_n`` at most 7 cycles     at most 10 cycles
Bench runs                      11                   12
=============================== ==================== ==========================

The review of the core's reset request (Lethem-MINV Design Review, rows E1
and E2) found that two core resets a few ns apart can still lose an image
write, since the echo of the first request clears the second. Releases 1.0
to 2.1 lose images in the same case about ten times as often. The proposed
fix is not in these releases, and no test of the bench covers the case; it
is mended in releases 1.3 and 2.3 (section 6). The
two-lane top's setup margin is +4.2 ps.

6. Releases 1.3 and 2.3
=======================

Releases 1.3 (one lane) and 2.3 (two lanes) are commit c383a46. They mend a
fault that releases 1.2 and 2.2 left (Lethem-MINV Design Review, row E1): a
second core reset that began while the echo of the first one's request was
still high had its request cleared at once by that echo, so the core could
take an image transfer that the register side withdrew, and a write could be
lost. ECO 3 (``eco/eco3/rtl.patch``) raises the request only while the echo
of the one before is low, and holds the core's side of the crossings in
reset while such a reset is pending. ``gram_tready`` then opens at most 13
``reg_clk`` cycles after ``rst_n`` rises in that case, 10 otherwise
(Lethem-MINV Interface, section 8). The fault needs a synchronizer that
takes a change one edge late, which zero-delay simulation never does, so it
is tested by a bench of the crossings with a synchronizer model
(``make crossings``), where five of ten runs fail without ECO 3 (record
"ECO 3: reset request after its echo").

Both tops were laid out again. The two-lane top's clock tree builder now has
a slew limit at the register clock pins, and its layout flow lengthens the
``clk`` inputs' budgets by 40 ps, since its timer counts the budgets from a
mean clock arrival 32 ps earlier than sign-off's; sign-off reads the budgets
as specified. The one-lane top's layout is byte for byte that of run 34,
built at commit c1e9d82, and the tiles are unchanged.

The layouts were recorded from empty build folders (run 34 for one lane at
c1e9d82, run 38 for two lanes at 2e70b97), and the release runs built both
configurations again from empty build folders at c383a46 with the release
bars:

::

    make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_ARGS=--release

Run 39 (``make signoff``, 52 minutes) gave SIGNOFF PASS for ``minv_tile`` with
28 checks passed and for ``minv`` with 30, and run 40 (``make signoff-x2``,
57 minutes) for ``minv_x2_tile`` with 28 and for ``minv_x2`` with 30. Both
printed ``signoff-checks: 9 passed, 0 failed``, and their final DEFs are byte
for byte those of runs 34 and 38. ``make handoff`` and ``make handoff-x2``
then wrote 26 of 26 views each in the same clones, and their checks passed.
Commit c8ee771 mends the Makefile's stamp rule, which failed one step of an
integration run when two of its lanes hashed one stamp at once; the other
commits after c383a46 change records and documents only. Runs 41 and 42
built both configurations again at c8ee771 from empty build folders with
the release bars and gave the same verdicts, own checks and final DEFs, and
CI passed 40 of 40 steps in a clean clone there. Runs 43 and 44 built them again
at commit 28c7729 on a new machine, with the same verdicts and figures.

The figures that moved are listed below.

=============================== ==================== ==========================
Figure                          Releases 1.2 and 2.2 Releases 1.3 and 2.3
=============================== ==================== ==========================
Setup at SS, one-lane top       +25.7 ps             +52.1 ps
Hold at FF, one-lane top        +3.4 ps              +2.5 ps
Setup at SS, two-lane top       +4.2 ps              +51.7 ps
Hold at FF, two-lane top        +4.9 ps              +11.0 ps
Top power at TT, one / two      163.6 / 210.3 mW     163.6 / 210.1 mW
lanes
``gram_tready`` after a pair of at most 10 cycles,   at most 13 cycles
core resets                     with a write lost in
                                rare cases
=============================== ==================== ==========================

7. Releases 1.4 and 2.4
=======================

Releases 1.4 (one lane) and 2.4 (two lanes) are commit d437beb. They mend a
fault of releases 1.3 and 2.3 (Lethem-MINV Design Review, row E3): with both
resets applied together at their minimum lengths from unknown values, the
core's reset request and its pending flag took no value in a four-state
simulation of the synthesized top, and ``gram_tready`` stayed unknown
through every later reset of either domain. ECO 4 (``eco/eco4/rtl.patch``)
sets the pending flag while the core sees a register reset as well, so the
register reset gives the flag, the request and its echo their values in
either order of the resets, provided ``rst_n`` falls before ``reg_rst_n``
rises. After a register reset the crossings leave reset through the
request's handshake, the register side at most 8 ``reg_clk`` cycles after
``reg_rst_n`` rises (Lethem-MINV Interface, section 8). The four-state run
applies the minimum lengths in four power-up orders and then each reset
alone, on the RTL and on the synthesized and routed netlists, and fails on
the top synthesized without ECO 4 (record "ECO 4: the register reset gives
the reset request its value").

Both tops were laid out again; the tiles are unchanged. The top's ECO stage
now moves a register whose clock pin is over the tree builder's slew limit
at the slow corner to the nearest leaf of the same parent, and gives the
clock cells that a level lists another size. On the two-lane top it moved
two registers of the image crossing to the neighbouring leaf (sign-off had
read 79.2 ps at TT on their clock pins, limit 60) and gave the first
inverter on tile 4's clock branch one size more (the project's clock check
had read a step of 35.7 ps between tiles 3 and 4, limit 30). On the
one-lane top it changed nothing.

The layouts were recorded in run 45 (one lane, commit 69f08c4) and run 49
(two lanes, commit f225204, from the ECO stage in run 46's build folder),
and the release runs built both configurations again from empty build
folders in clean clones with the release bars:

::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff-x2 THREADS=8 SIGNOFF_ARGS=--release

Run 48 (``make signoff`` at da8388f, whose build inputs and record rows
equal d437beb's) gave SIGNOFF PASS for ``minv_tile`` with 28 checks passed
and for ``minv`` with 30, and ``signoff-checks: 9 passed, 0 failed``; its
final DEFs are byte for byte those of run 45. Run 50 (``make signoff-x2`` at d437beb) gave SIGNOFF PASS for ``minv_x2_tile`` with 28 checks passed and for ``minv_x2`` with 30, and ``signoff-checks: 9 passed, 0 failed``; its final DEFs are byte for byte those of runs 46 (tile) and 49 (top). ``make handoff`` and
``make handoff-x2`` then wrote 26 of 26 views each in the same clones, and
their checks passed.

The figures that moved are listed below.

=============================== ==================== ==========================
Figure                          Releases 1.3 and 2.3 Releases 1.4 and 2.4
=============================== ==================== ==========================
Setup at SS, one-lane top       +52.1 ps             +82.7 ps
Hold at FF, one-lane top        +2.5 ps              +5.8 ps
Setup at SS, two-lane top       +51.7 ps             +60.4 ps
Hold at FF, two-lane top        +11.0 ps             +5.4 ps
Top power at TT, one / two      163.6 / 210.1 mW     163.1 / 210.0 mW
lanes
Cells, all levels, one / two    234,192 / 320,403    234,420 / 320,442
lanes
``gram_tready`` after a core    at most 10 cycles    at most 13 cycles
reset whose ``rst_n`` falls
within 8 cycles of a register
reset's end
Counter events lost after a     raised up to         raised up to
register reset's end            3 ``reg_clk`` + 4    6 ``reg_clk`` + 8 ``clk``
                                ``clk`` cycles after cycles after the rise
                                the rise
Four-state simulation of the    ``gram_tready``      no control output
synthesized top, both resets at unknown              unknown
their minimum lengths
=============================== ==================== ==========================

8. Summary
==========

The releases are listed below with their release runs and the number of
checks that each verdict passed.

======= ======= ============================ ===== ============================
Release Commit  Change                       Run   SIGNOFF PASS, checks passed
======= ======= ============================ ===== ============================
1.0     8663df4 first release, RTL frozen at 22    ``minv_tile`` 27,
                49cd6f5                            ``minv`` 29
1.1     2816440 ECO 1, CONTROL.ENABLE resets 24    ``minv_tile`` 28,
                to 0                               ``minv_eco1`` 31
2.0     bf45bed two lanes in each tile       26    ``minv_x2_tile`` 28,
                                                   ``minv_x2`` 30
2.1     9574fa0 bound checks, proofs and     28    ``minv_x2_tile`` 28,
                accuracy                           ``minv_x2`` 30
2.1     9574fa0 the same, at one lane        29    ``minv_tile`` 28,
                                                   ``minv_eco1`` 31
2.2     0a9f6aa ECO 2, crossing release      32    ``minv_x2_tile`` 28,
                after a core reset                 ``minv_x2`` 30
1.2     0a9f6aa the same, at one lane        33    ``minv_tile`` 28,
                                                   ``minv`` 30
2.3     c383a46 ECO 3, reset request after   40    ``minv_x2_tile`` 28,
                its echo; tops laid out            ``minv_x2`` 30
                again
1.3     c383a46 the same, at one lane        39    ``minv_tile`` 28,
                                                   ``minv`` 30
2.4     d437beb ECO 4, register reset raises 50    ``minv_x2_tile`` 28,
                the core's request; tops           ``minv_x2`` 30
                laid out again
1.4     d437beb the same, at one lane        48    ``minv_tile`` 28,
                                                   ``minv`` 30
======= ======= ============================ ===== ============================
