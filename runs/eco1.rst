=====
ECO 1
=====

1 Change
========

ECO 1 makes CONTROL.ENABLE (address 0x04, bit 0) reset to 0 in place of 1,
so that no tone is processed after a register reset until the terms have
been written and ENABLE set ("Lethem-MINV Interface", section 8). It is the
first change to the released block and is released as release 1.1.

The RTL and testbench stay at release 1.0. The change is a patch in
``eco/eco1``, which make applies to a copy of ``rtl/`` and ``tb/`` in the
ECO's build folder. The RTL patch changes one line of ``minv_regs.sv``:

::

    -      enable <= 1'b1;
    +      enable <= 1'b0;

The testbench patch makes every run that relied on ENABLE = 1 after reset
write CONTROL first, and adds the checks of the new reset value, the closed
feeder after a register reset, a register reset in mid-packet and an access
in the first cycle after each reset (run ``enable_resets``).
``make eco1-bench-bad`` runs the patched bench on release 1.0's RTL and
passes only where exactly the five runs that check ENABLE after a reset fail
there, each with its expected message.

2 Stage
=======

The ECO runs on a copy of release 1.0's routed top, which ``make`` rebuilds
unchanged (the rebuilt top of this run timed +77.6 ps setup and +5.6 ps hold
in sign-off, as run 22 did). Its steps are listed below.

1. The patched top is synthesized with the release's script.
2. The equivalence checker compares the release's synthesized top with the
   patched one, register by register. It lists one differing register,
   ``u_regs.enable``, at its data input.
3. ``scripts/eco_cone.py`` takes that register's fan-in cone from the
   patched netlist, down to registers, macros and ports: 15 cells and 28
   nets. Where a net of the cone gives the same logic as a gate that the
   release's layout still holds (equal cell functions, pins and leaf names,
   through buffers and inverter pairs), the cone stops at that gate. Five
   cells remain to copy, with nine leaves.
4. ``flow/minv_eco1/eco.tcl`` creates the five cells in the routed
   database and connects each leaf to the copy of its signal that the old
   cone read, or else to the buffered copy nearest the register. The
   register takes the new data net, and the two gates that fed only the
   old one are swept.
5. The 46 fillers nearest the register give way (up to 27 um from it), and
   the new cells are placed with every other cell locked.
6. The 18 nets whose pins changed lose their wires and are routed again
   incrementally. The detailed router closes with no violation.
7. On extracted wires the new path from ``reg_wdata[0]`` missed hold at FF
   by 81.8 ps, since the register clock's hold uncertainty is 120 ps and
   the old cone's longer path had covered it. Hold repair pads only ends that
   miss the 5 ps margin, with no cell moves and no downsizing: 8 buffers on
   the new data net, placed with every other cell locked and routed.
8. Fillers are laid again, and the finishing stages and the GDS merge run
   as for the release.

No register is replaced, so every scan chain keeps its order; the scan
shift check runs all 36 chains through the ECO's netlist.

3 Figures
=========

The table gives the ECO's changes, as sign-off's frozen check counts them
against release 1.0's DEF (run 23), with the bounds that the configuration
sets.

==================== ======= ======= ==============================================
Figure               Run 23  Bound   Derivation of the bound
==================== ======= ======= ==============================================
``cells_added``      13      15      the whole cone of the patched synthesis
``cells_removed``    2       15      the same
``cells_resized``    0       --      not bounded
``cells_moved``      0       0       no cell of the release may move
``nets_rerouted``    66      84      3 x 28: each net of the cone and two
                                     neighbours that the router may rip up
==================== ======= ======= ==============================================

The 13 added cells are the five of the cone (AND3x1, AND2x2, AO21x1, INVx1,
AO32x1) and eight hold buffers. The removed cells are ``u_regs._1121_``
(AO331x1) and ``u_regs._1120_`` (NAND2x1), which ``[frozen]`` lists under
``except``. The bounds derive from the patched synthesis alone. They were
written into the configuration before the first sign-off run of
``minv_eco1``, after the stage's own development runs, one of which had
shown 66 rerouted nets.

Sign-off's slack of the top before the ECO (release 1.0's routed top,
rebuilt in this run and timed with ``--only slack``) and after it (run 23)
is listed below, in ps.

=============== =========== ========= ======================================
Check           Release 1.0 ECO 1     Worst path after the ECO
=============== =========== ========= ======================================
func setup SS   +77.6       +77.6     ``inv_tready`` into the streamer
func hold SS    +7.2        +7.2      a collector scan hop
func setup FF   +280.2      +280.3    ``inv_tready`` into the streamer
func hold FF    +5.6        +5.6      a collector scan hop
shift setup SS  +174.0      +174.0    status crossing into ``pivot_count``
shift hold SS   +7.2        +7.2      a collector scan hop
shift setup FF  +566.5      +566.5    status crossing into ``pivot_count``
shift hold FF   +5.6        +5.6      a collector scan hop
=============== =========== ========= ======================================

The ECO's own end, ``u_regs.enable`` at its data input, holds by +6.0 ps at
FF in sign-off's report (the stage's own timing read +9.2 ps), with the
path from ``reg_wdata[0]`` through the AO32 and the eight buffers.

4 Sign-off
==========

Run 23 ran the command at ``minv_eco1`` on this build, after the tile's own
run (SIGNOFF PASS, 28 passed). Its verdict line and the lines of the
ECO's own checks are given below.

::

    PASS  frozen       7 of 7 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS minv_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence proves the ECO's netlist equal to the patched synthesis. The
mutants of the patched bench reached 26 of 30 and 18 of 20 in control logic,
with survivors 10, 11, 12 and 21 as in release 1.0 ("Mutants at the top
level") and 96 and 109 among the control mutants. The patched synthesis
counts 36,928 cells, against 36,790 for release 1.0's. The difference lies
in logic that the comparison of step 2 proves unchanged, since synthesis
maps the patched RTL afresh.

5 What failed or went unchecked
===============================

* A structural comparison of the two synthesized netlists, tried first,
  found 3,618 changed ends, because synthesis maps unchanged logic
  differently after the patch. The equivalence checker's register by
  register comparison replaced it.
* The first placement of the new cells found no free site (DPL-0038), since
  the register block is dense. The nearest fillers now give way first.
* ``repair_routed_timing``, tried first for the hold miss, also added
  buffers behind tie cells elsewhere and moved one cell. Hold repair now
  runs alone, with cell moves, downsizing and placing again switched off.
* The stage aims at a hold margin of 5 ps and read +9.2 ps at the ECO's
  end. Sign-off reads +6.0 ps there, so the stage's timing is 3.2 ps
  optimistic on this path.
* No picture of the ECO's region is committed.

6 Release 1.1
=============

Release 1.1 is commit 2816440, run 24 of the run table. It was built from a
clean clone of that commit, placed beside the locked files so that the
command's lock check ran, with an empty build folder, on 8 threads:

::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make handoff THREADS=8

``make signoff`` rebuilt the tile, release 1.0's top and ECO 1 on it, ran the
command at ``minv_tile`` and at ``minv_eco1`` with the release bars, and then
the project's own checks on the ECO's database. The ECO's final DEF is
byte for byte that of run 23. The sign-off took 56 minutes and the views 2
more. The verdict lines are given below.

::

    SIGNOFF PASS minv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS minv_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  drc          3 of 3 items passed, 1880 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

    PASS scan-shift: 36 of 36 chains shift through the routed top, 4 of 4 through the routed tile
    PASS fourstate: 650 core and 162 register checks, 9 output beats, control outputs unknown: none
    PASS flat-timing: setup +34.3 ps, hold +5.6 ps, chain hold +64.5 ps, 4 of 4 runs (func and shift at SS and FF)
    PASS slvt: tile 11.5%, top 8.0% of the cells (at most 28%)
    PASS slices: 2838 of 2838 listed fixed at their sites, 2838 sliced in the layout
    PASS floorplan: tile utilization 60.5%, 0 barred cells, chains 1234 1234 1234 1235; top utilization 41.5%, 0 barred cells, chains 3222 3223 3222 3223
    PASS drop: VDD 0.66 + 1.10 = 1.76%, VSS 0.66 + 1.33 = 1.99% (tile + top, at most 3.0%)
    PASS clock: step between neighbouring tiles 20.5/14.0 ps at SS/FF (at most 30), insertion top 408.6/228.8 ps, tile 195.0/114.8 ps, tile skew 18.7/15.2 ps
    signoff-checks: 8 passed, 0 failed

    handoff: 26 of 26 views written
    check_handoff: passed
    PASS lef: build/handoff/minv/minv.lef equals release 1.0's abstract

No item stands open in ``signoff/pending``. The estimates of release 1.0
stand: the SRAM paths, the top's power (163.2 mW) and its drop rest on the
SRAM's typical-only view and on 3 mW for each SRAM.
