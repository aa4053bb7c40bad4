================================
Lethem-MINV Integration Notes
================================

1. Design
=========

Lethem-MINV is delivered to the radio SoC as one hard macro, ``minv``, in
ASAP7. It holds eight copies of the hardened tile ``minv_tile``, eight
256 x 64 SRAMs and the top's own logic, and it is placed by the SoC as a
single block with its own power mesh up to M9. Its function, numbers and
timing targets are given in Lethem-MINV Specification, and its ports and
protocols in Lethem-MINV Interface.

Every figure names the run that gave it. Most come from run 21, which
rebuilt both levels at commit ac6cc9f from the RTL frozen at 49cd6f5 (record
Closure: barred cells and clean rebuild, section 2). A figure that rests on
the SRAM's typical-only timing view or on the tile's abstract is marked
*(estimate)*. Release 1.0 (run 22, commit 8663df4) rebuilt the same layouts
from a clean checkout, with routed netlists identical to run 21's, and gives
the power and drop.

Release 1.1 (run 24, commit 2816440) is release 1.0 with ECO 1, which makes
ENABLE reset to 0 (Lethem-MINV Interface, section 8). The ECO added 13 cells
to the top's register block and removed 2, moved no cell and left the tiles,
the SRAMs, the pins, the outline and the clock tree as they were. The top's
abstract is the same file as release 1.0's, and sign-off read the same
slack, power and drop to the figures given here (record ECO 1, section 3).

Releases 1.2 and 2.2 (runs 33 and 32, commit 0a9f6aa) add ECO 2, which
holds the core's reset as a request until the register domain has echoed
it, and raise the minimum of ``reg_rst_n`` to 5 ``reg_clk`` cycles
(Lethem-MINV Interface, section 8). Both tops were laid out again from the
patched sources by release 2.1's floorplan, pin and grid scripts, with the
same outlines, and the tiles are unchanged. The top's slack, power and drop that moved are listed
in the release notes (Lethem-MINV Release Notes, section 5); the other
figures of this document are those of the runs it names. The views of
``make handoff`` come from the top ``minv``. No hand-off run is recorded for
releases 1.2 and 2.2.

Releases 1.3 and 2.3 (runs 39 and 40, commit c383a46) add ECO 3, with which
a core reset that meets the echo of the previous one's request waits for it
to fall (Lethem-MINV Interface, section 8). Both tops were laid out again
with the same outlines and grids; the tiles are unchanged. The figures that
moved are in the release notes (Lethem-MINV Release Notes, section 6). The hand-off views of releases 1.3 and 2.3 were written by ``make
handoff`` and ``make handoff-x2`` after runs 39 and 40 (26 of 26 views each,
view check passed).

Releases 1.4 and 2.4 (runs 48 and 50, commit d437beb) add ECO 4, with which
a register reset also raises the core's reset request, so that the reset
logic takes known values from unknown ones, and at power-up ``rst_n`` must
fall before ``reg_rst_n`` rises (section 5.2; Lethem-MINV Interface,
section 8). Both tops were laid out again with the same outlines, grids and
pins; the tiles are unchanged. The figures that moved are in the release
notes (Lethem-MINV Release Notes, section 7). The hand-off views of
releases 1.4 and 2.4 were written by ``make handoff`` and ``make
handoff-x2`` after runs 48 and 50 (26 of 26 views each, view check passed).

2. Views
========

2.1 Files
---------

``make handoff`` writes the views below into one folder (``build/handoff``
unless ``HANDOFF_OUT`` names another), and prints and keeps a manifest with
the size and SHA-256 of each. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Written by
   * - ``minv/minv.gds``
     - merged GDS of the top, tiles included
     - the flow's GDS merge (KLayout)
   * - ``minv/minv.v``
     - netlist with tiles and SRAMs as cells, without fill or taps
     - sign-off's export of the final layout
   * - ``minv/minv.lef``
     - abstract with pins, blockages on M1 to M8 and the supplies on M9
     - the router, from the final database
   * - ``minv/minv_SS.lib``, ``minv/minv_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), mode ``func``
     - the router, one corner a session
   * - ``minv/minv_SS.spef``, ``_TT``, ``_FF``
     - extraction at each sign-off corner
     - sign-off's extraction
   * - ``minv/minv_func.sdc``, ``minv/minv_shift.sdc``
     - constraints of each mode in ps, as the netlist takes them
     - OpenROAD, from the project's constraints
   * - ``minv_tile/minv_tile.gds``
     - GDS of the tile
     - the flow's GDS stage
   * - ``minv_tile/minv_tile.v``
     - netlist of the tile
     - sign-off's export of the final layout
   * - ``minv_tile/minv_tile.lef``
     - abstract of the tile as the top reads it
     - the router and the project's own script
   * - ``minv_tile/minv_tile_SS.lib``, ``_FF.lib``
     - timing models of the tile at SS and FF
     - the router, one corner a session
   * - ``minv_tile/minv_tile_SS.spef``, ``_TT``, ``_FF``
     - extraction of the tile at each sign-off corner
     - sign-off's extraction
   * - ``timing/LEVEL_MODE_CORNER.rpt``
     - worst paths by group of both levels, modes ``func`` and ``shift``, at SS and FF
     - OpenROAD, from sign-off's layout and extraction

The kit's SRAM (``fakeram_256x64``) has an abstract and a typical timing view
but no layout. The merged GDS therefore holds an empty cell of that name at
each of the eight SRAM sites, and the SoC must put a memory with a layout
there before tape-out. The kit has one set of extraction rules, so the three
SPEF files of a level are the same.

2.2 How they are built
----------------------

The target reads the final databases of both levels and the outputs of their
sign-off runs, and starts no layout stage and no sign-off. It stops on a
missing input, and after the manifest it fails if a sign-off run is older
than the layout it signs, if the tile's views are older than the tile, or if
the top's layout or merged GDS are older than the tile that they hold.

The timing models are written from sign-off's netlist and extraction, one
corner in each session, from constraints without the ports' driving cell.
With several corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the parent, and a driving
cell would add its delay (about 25 ps) to every arc.

The reports give, for each level, mode and corner, the worst three setup and
hold paths of four groups: paths from input ports, paths to output ports,
paths between registers of one clock, and paths between ``clk`` and
``reg_clk``. They are timed as sign-off times them, with the kit's clock
gates read as passing the clock in every state, so that no gated register is
left untimed in ``shift``.

The project's own view check (``make handoff-check``, also run by
``make handoff``) finds every port of the netlist as a pin of the abstract on
the side and layer of the pin plan, the abstract at the die's size with M1 to
M7 closed and its supplies on M9 alone, and the two timing models with the
netlist's pins, each at its own corner and with a faster clock-to-output at
FF on every output. ``make handoff-bad`` shows it refusing a dropped pin, a
moved pin and the slow model given as the fast one.

2.3 Programs
------------

The programs and versions that built the views are listed below.

============================== ==================================================
Step                           Program and version
============================== ==================================================
Synthesis, layout, abstracts,  the project's synthesis and layout programs, in
timing models                  the versions of Lethem-MINV tool flow, section 1
GDS merge                      KLayout 0.30.8
Netlist and extraction         sign-off 1.6d, with OpenROAD 26Q2
Constraints and reports        OpenROAD 26Q2
Manifest and view check        Python 3.11
============================== ==================================================

3. Outline, Pins and Routing
============================

3.1 Outline
-----------

The block is a rectangle of 642.438 x 138.24 um (88,811 um\ :sup:`2`, runs 5
to 21) with its origin at the south-west corner. Its own cells stand at
least 1.08 um (four rows) inside the outline, so the block needs no halo of
its own.

3.2 Pins
--------

Every signal pin is 24 nm wide and reaches 84 nm into the block from its
edge. The sides and layers are listed below, with the spans of the pin
centres measured on the final layout of run 21. The ports on each side are
those that Lethem-MINV Interface, section 1 assigns to it.

=========== ====== ====== ================================================
Side        Layer  Pins   Span along the edge
=========== ====== ====== ================================================
North       M5     139    x = 7.6 to 321.7 um (Gram input, ``clk``,
                          ``rst_n``)
East        M4     142    y = 108.3 to 136.1 um (inverse output)
West        M4     77     y = 108.3 to 136.1 um (register port)
South       M5     74     x = 1.3 to 630.7 um (test ports)
=========== ====== ====== ================================================

The scan pins of tile k's chains stand directly below that tile, and the
test controls and the top's own chains west of tile 0.

3.3 Keep-outs and routing over the block
----------------------------------------

The abstract closes the whole outline on the implant layers and on M1 to M8,
so the parent places no cell and routes no wire there. M8 carries the block's
own mesh, so it is closed as well. M9 holds nothing but the block's supply
straps, which are its supply pins, and the abstract leaves it open: the
parent connects its supply to the straps from above, and may run its own M9
wires over the block only in the gaps between them (2.0 um wide).

4. Power
========

4.1 Supply pins and feed
------------------------

The block has one supply, VDD at 0.7 V, and VSS. Both are straps of 1.6 um
on M9, running north to south over the full height (y = 1.071 to
137.169 um), VDD and VSS alternating with a pitch of 7.2 um for each net. An
M8 mesh of the same width and pitch runs east to west under them. The mesh
reaches the tiles and the SRAMs as Lethem-MINV Specification, section 10
describes.

The block's drop was analysed with the supply entering at the bumps of the
pattern below, and the SoC's bumps or grid must feed the straps at least
there.

================= ==========================================================
Item              Value
================= ==========================================================
Bump              16 um pad
Grid              15 columns 43.2 um apart and 3 rows 46 um apart, centred
                  on the die (rows at y = 23.12, 69.12 and 115.12 um)
Nets              VDD and VSS in a checkerboard, 23 VDD and 22 VSS bumps
Feed points       three on every M9 strap of the bump's net under its pad
================= ==========================================================

4.2 Power in the workload run
-----------------------------

The block draws about 163 mW at TT in the top testbench's workload run
(run 22, release 1.0) *(estimate)*. The parts are listed below.

=============================== ============ ================================
Part                            Power        Source
=============================== ============ ================================
Top's own cells                 12.5 mW      top's sign-off
Eight SRAMs                     46.3 mW      top's sign-off, 5.78 mW each
Eight tiles                     104.4 mW     tile's sign-off, 13.05 mW each
Block                           163.2 mW
=============================== ============ ================================

Each SRAM counts with its Liberty power and the 3 mW that the limits add.
Sign-off counts each tile with the power of the tile's own run, which is
tile 0's (the busiest) in the same workload. In run 21 the top's analysis
ran before the tile's run had written its power and read 58.8 mW; run 22
ran the levels in turn and reads the 163.2 mW of the table. Four blocks draw about 653 mW
*(estimate)*.

4.3 Static drop
---------------

Lethem-MINV Specification, section 10 allows 3% of the supply on each rail,
shared between the tile and the top. The top's share is measured from the
feed points of section 4.1, so it holds the drop of the block's own mesh
from its bumps down, and the tiles' drop adds to it. What is left of the 3%
is what the SoC's grid may add between its supply and the feed points. The
measured drops and that allowance are listed below *(estimate)*, since the
SRAMs draw their typical-only Liberty power.

=============================== =============== ============== ==============
Part                            VDD             VSS            Run
=============================== =============== ============== ==============
Top, from the feed points       1.10%           1.33%          22
Tile, its own grid              0.66%           0.66%          22
Block, summed                   1.76%           1.99%          22
SoC grid to the feed points     1.24% (8.7 mV)  1.01% (7.1 mV)
=============================== =============== ============== ==============

5. Clocks and Resets
====================

5.1 Clocks
----------

The block has two clocks, ``clk`` and ``reg_clk``, asynchronous to each
other, with the periods, uncertainties and modes of Lethem-MINV
Specification, sections 6.1 and 6.2. The SoC times no path between them: the
block bounds its own crossings, and none leaves it. Each clock pin drives the
block's own tree, whose insertion delay is part of every arc of the timing
models. The parent's tree therefore balances the ``clk`` pin against its own
registers with that insertion counted, as the top does for its tiles.

The tree figures of run 21 are listed below.

=============================== ============================ ===============
Figure                          Value                        Source
=============================== ============================ ===============
``clk`` mean arrival at the     408.6 ps at SS, 228.8 ps at  own clock
top's registers                 FF                           report
Skew of ``clk`` port registers  17.2 ps at SS, about their   sign-off
                                mean arrival of 413.3 ps
Clock slew at any register      44.2 ps at TT                sign-off
Tile insertion, skew            195.0 ps, 18.7 ps at SS      own clock
                                                             report
Step between neighbouring       20.5 ps at SS, 14.0 ps at FF own clock
tiles' register arrivals                                     report
=============================== ============================ ===============

5.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside the block, so the SoC may assert and release each at any time. Each
must stay low for the minimum time of Lethem-MINV Specification, section
7.4. Both clocks must run while either reset is low and for 13 ``reg_clk``
cycles after it rises, since each domain's reset reaches the other through a
handshake of synchronizers (Lethem-MINV Specification, section 7.1), which
ends within that time. At power-up both resets are applied, each at least
for its minimum time, in either order and with or without overlap, provided
``rst_n`` falls before ``reg_rst_n`` rises. The register reset gives the
registers, the core's reset request, its pending flag and its echo their
first values (Lethem-MINV Specification, section 7.1); the core reset alone
cannot, so a gate-level simulation that starts from unknown values must
apply both. ``reg_clk`` must also run while the core is out of
reset, since the core's 8-bit counts of pivot and drop events saturate at
255 while they wait for the register block (Lethem-MINV Specification,
section 8). Each reset may be applied alone. A core reset drops every tone
in flight and keeps the registers, and a register reset returns the
registers and counters to their reset values and lets tones in flight
finish, as Lethem-MINV Specification, sections 7.2 and 7.3 describe. ENABLE
and the regularization terms reset to 0, so after power-up or a register
reset the block takes no Gram packet until the terms have been written and
ENABLE set.

The first access after each reset is given in the table below.

=================== ======================================================
Reset               First access
=================== ======================================================
``rst_n`` alone     The first Gram packet is accepted when ``gram_tready``
                    rises, once the register block has sent its image
                    (Lethem-MINV Interface, section 7.5). ENABLE keeps its
                    last written value, and ``gram_tready`` stays low if
                    it is 0.
``reg_rst_n`` alone A register access may be requested in the first
                    ``reg_clk`` cycle after the release (Lethem-MINV
                    Interface, section 7.6). LAMBDA0 to LAMBDA7 are
                    written first and then CONTROL with ENABLE = 1. The
                    core takes no new packet until the image with ENABLE
                    set has arrived.
Both                As for ``reg_rst_n`` alone. The Gram input waits for
                    ``gram_tready``, never for a fixed count of cycles.
=================== ======================================================

6. Port Budgets
===============

Each interface of the block leaves the time of Lethem-MINV Interface,
section 1 to the parent, in both modes. A budget counts from the clock's mean
arrival at the block's registers, and the early bound is 0 at every port, so
an input may change at that arrival and no earlier. The constraints of each
mode (``minv_func.sdc`` and ``minv_shift.sdc``) hold the budgets, drivers and
loads, and the timing models hold what the block uses of the period. The
driver and load that every budget assumes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 20 14

   * - Interface
     - Ports
     - Clock
     - Driver at each input
     - Load at each output
   * - Gram input
     - ``gram_*``
     - ``clk``
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - Inverse output
     - ``inv_*``
     - ``clk``
     - BUFx4_ASAP7_75t_L
     - 10 fF
   * - Register port
     - ``reg_*``
     - ``reg_clk``
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - Test
     - ``scan_*``, ``test_mode``
     - ``clk``, and ``reg_clk`` for ``scan_out[35]``
     - BUFx4_ASAP7_75t_L
     - 4 fF
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - none
     - BUFx4_ASAP7_75t_L
     - n/a

Each reset pin has the bound of Lethem-MINV Specification, section 6.3 to its
first synchronizer stage and no hold check. The worst setup margin inside
the block at its ports is +77.6 ps at SS, from ``inv_tready`` into the
streamer's output register (run 21). The hand-off reports give the margin of
every group at SS and FF.

Timing of run 21 is summarized below. The top's own run reads the tiles
through their timing models *(estimate)*, and flat timing reads both levels'
netlists and extractions.

=============================== ============ ============ ================
Figure                          Top          Flat         Tile
=============================== ============ ============ ================
Setup, ``func`` at SS           +77.6 ps     +34.3 ps     +34.4 ps
Hold at FF                      +5.6 ps      +5.6 ps      +9.8 ps
Chain hold between tiles at FF               +64.5 ps
=============================== ============ ============ ================

The thinnest hold margin at the top and in flat timing is the same scan hop
inside the collector, which rests on standard cells alone.

7. Scan
=======

The block has full scan in 36 chains with a multiplexed scan input on every
flip-flop. Chain c of tile k runs from ``scan_in[4k+c]`` to
``scan_out[4k+c]``, and the top's own chains use 32 to 35. The chains are
listed below with their lengths in the routed netlists of run 21.

=================== ================== ================ ====================
Chains              Scan pins          Clock            Cells
=================== ================== ================ ====================
Tile k, 0 to 2      4k to 4k+2         ``clk``          1,234 each
Tile k, 3           4k+3               ``clk``          1,235
Top, 32 and 34      32, 34             ``clk``          3,222 each
Top, 33             33                 ``clk``          3,223
Top, 35             35                 ``clk``, then    2,805 and 418
                                       ``reg_clk``
=================== ================== ================ ====================

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at
1, and every port has 3.0 ns outside the block. In ``func`` both are held at
0, so the SoC ties them low or drives them from its test controller, and its
own constraints hold them constant in mission mode as the block's do. The
scan flip-flop of the kit has only an inverted output, so a chain returns its
input inverted once for each cell.

Chain 35 passes from the ``clk`` registers to the ``reg_clk`` registers
through a lockup latch (``scan_lockup_scan_out_35_``), which gives the
crossing half a shift period, so ``scan_out[35]`` is launched by
``reg_clk``. The shift was simulated with the two clocks in phase; the SoC's
tester should drive them so, since shift with the clocks out of phase was not
run.

8. Throughput and Instance Count
================================

With ``LANES`` = 1 one block accepts one matrix every 128 cycles of ``clk``,
7.68 million a second, which the top's testbench measures
(``interval_cycles`` 128 and ``lanes`` 1 in the sign-off of run 21).
As Lethem-MINV Specification, section 1 derives, that serves one carrier of
3,276 tones a slot at 85.3% of the rate, so the radio SoC places four blocks
for its four carriers, in place of the two that a two-lane block serves
(section 10). Four blocks take 355,243 um\ :sup:`2` of outline and draw about
653 mW *(estimate)*.

9. Known Limits
===============

The block's limits that bear on integration are listed below.

* The SRAM has a typical timing view only. Its paths carry a derate of 10%
  at both corners, and every figure that rests on them, the power and the
  drop among them, is an estimate.
* The top's own timing reads the tiles through their timing models, so its
  slack leaves out paths inside the tiles. Flat timing over both levels
  (``make flat-timing``) checks it.
* The SRAM has no layout in the kit (section 2.1).
* The reciprocal square root is accurate to 17.06 bits. Over every positive
  normalized pivot its largest error is 55.95 units in the last place of
  its 23-bit result (relative 7.32e-6), below the exact root apart from at
  most 0.62 units of rounding (Lethem-MINV Specification, section 3.4).
  ``make accuracy`` measures it on the reference model, and ``make
  rsqrt-sweep`` shows the unit equal to the model on all 8,388,608 inputs.
* Over the generated cases, the inverse is within 1.5e-4 relative Frobenius
  error of the exact inverse of the matrix as the feeder stores it, and
  within one output LSB in 304 of 308 cases, up to a condition number of
  10\ :sup:`5`. In those cases the 16-bit output bounds it. Against
  G + diag(L 2\ :sup:`X`) the error is larger where the regularization terms
  differ widely from the Gram entries (up to 6.1e-1), because the feeder
  rounds each term at 2\ :sup:`E` and the whole tone to 16 bits at one
  exponent.
* Above a condition number of about 10\ :sup:`6` the output is not the
  inverse and carries no flag. The root's error from below keeps the
  cancelled pivots positive, so no pivot is clamped. No generated case lies
  between 10\ :sup:`5` and 1.5 x 10\ :sup:`6`, so the threshold is
  bracketed rather than found (record "Accuracy of the root and the
  inverse").
* The regularization terms set the condition number of the stored matrix,
  and with it the error. With E the Gram packet's exponent, d\ :sub:`max`
  its largest real diagonal part times 2\ :sup:`E`, t\ :sub:`max` the
  largest term and the packet H\ :sup:`H` H rounded to its 16-bit parts,
  every term L\ :sub:`k` 2\ :sup:`X`\ :sub:`k` must meet
  t\ :sub:`k` >= r (max(d\ :sub:`max`, 2\ :sup:`E+14`) + t\ :sub:`max`).
  With one term t for every user and a packet at full scale, the rule reads
  t >= r d\ :sub:`max` / (1 - r). For every packet that meets the rule,
  the relative Frobenius error against the exact inverse of the stored
  matrix is within the derived bound listed below (record "Accuracy of the
  root and the inverse", section 5.5). The largest errors found are
  measurements (section 5.6 of the same record).

  ====== ============== ========== ========== ================================
  r      Common term    Condition  Error      Largest error found
                        bound      bound
  ====== ============== ========== ========== ================================
  2^-6   d_max / 63     537        1.9e-3     2.94e-4, rank-one packet at
                                              condition 505
  2^-10  d_max / 1023   2^15       8.7e-2     4.84e-3, rank-one packet at
                                              condition 8,185
  ====== ============== ========== ========== ================================

  The root lies below the exact value by up to 7.3e-6 (Lethem-MINV
  Specification, section 3.4), which changes the diagonal of the matrix
  that the block inverts by up to 1.5e-5 of each pivot. The error therefore
  grows with the largest diagonal entry over the smallest eigenvalue, which
  the rule bounds by 67.2 at r = 2\ :sup:`-6` and 3,997 at
  r = 2\ :sup:`-10`. The bounds are loose, 6.2 and 18 times the largest
  errors found. ``make accuracy`` draws 4,000 seeded random packets at each
  threshold and fails if one that meets it carries a flag, has a stored
  condition number above 2\ :sup:`15`, or exceeds 2.5e-3 at
  r = 2\ :sup:`-10` or 2.0e-4 at r = 2\ :sup:`-6`. They reached 2.46e-3 and
  1.93e-4. It also fails if a generated case that meets r = 2\ :sup:`-10`
  carries a flag or exceeds a condition number of 2\ :sup:`15` or an error
  of 1.6e-4. It does not check the derived bounds. Of the 330 generated
  cases, 91 meet r = 2\ :sup:`-10` and 79 meet r = 2\ :sup:`-6`, all in the
  regularization set with term exponents of 16 to 20, and they lie within
  1.35e-4. Below r = 2\ :sup:`-10` no bound is derived.
* The timing models are of mode ``func``. Shift is timed on the netlist with
  its extraction and ``minv_shift.sdc``.

No row of the sign-off stands open, and its list of pending rows
(``signoff/pending``) is empty. The mutant row closed at 26 of 30 caught
(Mutants at the top level, section 1), and the row on the top's planned
cell count is closed as well. The V4 and V6 spacing rows and the port-buffer
row stood in run 19 and were removed when the DRC and electrical checks of
run 21 found nothing under them. No barred cell remains at either level. In
run 21 the top's full sign-off failed only on those stale rows, on mutants
(then 25 of 30) and on levels, which ran while the tile's sign-off was still
running and passed when run alone (Closure: barred cells and clean rebuild,
section 2). The release run (run 22, commit 8663df4) gave SIGNOFF PASS at both levels
with the release bars, and every own check of ``make signoff`` passed
(Release 1.0, section 2). The release run of release 1.1 (run 24, commit 2816440)
gave SIGNOFF PASS for ``minv_tile`` and ``minv_eco1`` with the release bars,
and every own check passed on the ECO's database (ECO 1, section 6).

10. Two-Lane Derivative (Release 2.0)
=====================================

10.1 Design and views
---------------------

Release 2.0 is the same block with two lanes in every tile (Lethem-MINV
Specification, section 14). It accepts one matrix every 64 cycles of
``clk``, 15.36 million a second, and keeps the ports, pin order, clocks,
modes, port budgets, SRAMs, scan chains and supply of release 1.x. Its
levels are ``minv_x2_tile`` and ``minv_x2``, built from their own synthesis,
and the macro and cell names in the views are those of release 1.x
(``minv`` and ``minv_tile``).

``make handoff-x2`` writes the derivative's views to ``build/handoff_x2``,
with the file names, manifest and view check of section 2. They are the
top's merged GDS, netlist, abstract, timing models at SS and FF, extraction
at SS, TT and FF and constraints of both modes, and the tile's GDS and
abstract with its netlist, timing models and extraction. The target needs
sign-off runs of both levels newer than their layouts. From the build of
release 2.0's run it wrote 26 of 26 views, and the view check passed (record
"Two-lane derivative: layout and closure", section 6).

10.2 Outline and pins
---------------------

The block is a rectangle of 760.104 x 160.38 um (121,905 um\ :sup:`2`,
record "Two-lane derivative: first synthesis and floorplan"), 117.7 um wider
and 22.1 um taller than release 1.x, with its origin at the south-west
corner. Its own cells keep the 1.08 um margin of section 3.1, and the
abstract closes the same layers as in section 3.3.

Every pin keeps its side, layer and order. The pin script spreads each side
over the longer edges, as listed below. The spans of the pin centres were
measured on the derivative's final layout, which its recorded sign-off
reads.

=========== ====== ====== ================================================
Side        Layer  Pins   Span along the edge
=========== ====== ====== ================================================
North       M5     139    x = 7.8 to 380.6 um (Gram input, ``clk``,
                          ``rst_n``)
East        M4     142    y = 130.4 to 158.3 um (inverse output)
West        M4     77     y = 130.5 to 158.2 um (register port)
South       M5     74     x = 1.3 to 747.5 um (test ports)
=========== ====== ====== ================================================

The Gram pins stand above tiles 0 to 3 and the scan pins of tile k's chains
below that tile, as at one lane, so both spans follow the wider tile pitch
(94.608 um against 79.920 um).

10.3 Power
----------

The supply straps are those of section 4.1 over the taller outline
(y = 1.071 to 159.309 um). The drop was analysed with the bumps listed below,
and the SoC must feed the straps at least there.

================= ==========================================================
Item              Value
================= ==========================================================
Bump              16 um pad
Grid              18 columns 43.2 um apart and 4 rows 46 um apart, centred
                  on the die (rows at y = 11.19, 57.19, 103.19 and
                  149.19 um)
Nets              VDD and VSS in a checkerboard, 36 of each
Feed points       three on every M9 strap of the bump's net under its pad
================= ==========================================================

The power and drop of the derivative's sign-off runs (run 25) are listed
below, at TT in the top testbench's workload run *(estimate)*, with each
SRAM at its Liberty power and 3 mW more. The top's power and drop come
from those checks run again on their own (run 25), since the top's first
run had started before the tile's report was written.

=============================== ================= ================= ==============================
Figure                          One lane (run 22) Two lanes         Source at two lanes
=============================== ================= ================= ==============================
Tile 0, the busiest             13.05 mW          18.68 mW          sign-off of ``minv_x2_tile``
Eight tiles                     104.4 mW          149.4 mW          eight times the tile
Top's own cells and SRAMs       58.8 mW           60.2 mW           sign-off of ``minv_x2``
Block                           163.2 mW          209.6 mW          sign-off of ``minv_x2``
Tile's drop, VDD / VSS          0.66% / 0.66%     0.85% / 0.87%     sign-off of ``minv_x2_tile``
Top's drop from the feed        1.10% / 1.33%     1.21% / 1.20%     sign-off of ``minv_x2``
points, VDD / VSS
=============================== ================= ================= ==============================

The tile's drop lies within its share of 1.0% and the top's within its
2.0% (Lethem-MINV Specification, section 10). The project's drop check adds
the two levels, 2.06% on VDD and 2.06% on VSS against the 3.0%, so the
SoC's allowance between its supply and the feed points (section 4.3) keeps
at least 0.94% at two lanes.

10.4 Clocks and timing
----------------------

The clocks, resets and port budgets are those of sections 5 and 6. The
derivative's timing is summarized below. The top and tile columns come from
the sign-off runs of ``minv_x2`` and ``minv_x2_tile`` (run 25), where the top
reads the tiles through their timing models *(estimate)*, and the flat
column from the project's flat timing check on the same final layouts.

=============================== ============ ============ ================
Figure                          Top          Flat         Tile
=============================== ============ ============ ================
Setup, ``func`` at SS           +26.1 ps     +27.9 ps     +35.3 ps
Hold at FF                      +5.4 ps      +5.4 ps      +10.1 ps
Chain hold between tiles at FF               +70.5 ps
=============================== ============ ============ ================

The top's worst setup path is the one of section 6, from ``inv_tready`` into
the streamer's output register, with 26.1 ps against 77.6 ps at one lane.

The tree figures of the final layouts, from the project's clock check, are
listed below.

=============================== ============================ ===============
Figure                          Value                        Source
=============================== ============================ ===============
``clk`` mean arrival at the     460.2 ps at SS, 261.0 ps at  own clock
top's registers                 FF                           report
Tile insertion, skew            210.9 ps, 20.3 ps at SS      own clock
                                                             report
Step between neighbouring       17.8 ps at SS, 13.2 ps at FF own clock
tiles' register arrivals                                     report
=============================== ============================ ===============

The step stays within the 30 ps of Lethem-MINV Specification, section 6.3.
At the clock-tree stage, on wires estimated from placement, it was 19.9 ps at
SS and 13.4 ps at FF.

The scan chains are those of section 7. In the derivative's final layouts
each tile's chains hold 1,760, 1,760, 1,760 and 1,761 cells and the top's
own chains 3,222 or 3,223 (the project's floorplan check), and all 36 shift
through the routed top (the project's scan check).

10.5 Instance count
-------------------

The SoC's instance count at each lane count is listed below. Each instance
carries its carriers at 85.3% of its rate.

=============================== ==================== ====================
Figure                          One lane (1.1)       Two lanes (2.0)
=============================== ==================== ====================
Interval                        128 cycles           64 cycles
Matrices a second               7.68 million         15.36 million
Carriers for each instance      1                    2
Instances for four carriers     4                    2
Outline, all instances          4 x 88,811 =         2 x 121,905 =
                                355,243 um2          243,810 um2
Power, all instances            4 x 163.2 =          2 x 209.6 =
                                653 mW *(estimate)*  419 mW *(estimate)*
=============================== ==================== ====================
