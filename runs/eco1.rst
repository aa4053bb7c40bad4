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

=============== ========== ========= ======================================
Check           Release 1.0 ECO 1    Worst path after the ECO
=============== ========== ========= ======================================
func setup SS   +77.6      +77.6     ``inv_tready`` into the streamer
func hold SS    +7.2       +7.2      a collector scan hop
func setup FF   +280.2     +280.3    ``inv_tready`` into the streamer
func hold FF    +5.6       +5.6      a collector scan hop
shift setup SS  +174.0     +174.0    status crossing into ``pivot_count``
shift hold SS   +7.2       +7.2      a collector scan hop
shift setup FF  +566.5     +566.5    status crossing into ``pivot_count``
shift hold FF   +5.6       +5.6      a collector scan hop
=============== ========== ========= ======================================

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
