==================================================
Two-lane derivative: function and throughput runs
==================================================

1 Runs
======

The derivative's RTL is release 1.1's (``rtl/`` with ECO 1's patch) with
``LANES`` = 2 in the copy of the package, which make writes with the bench to
``build/minv_x2/src``. Its two levels are ``minv_x2_tile`` (module
``minv_tile``) and ``minv_x2`` (module ``minv``). The whole bench, the unit
tests and the bad inputs below were run on that copy before any layout. The
make targets are in ``flow/minv_x2/bench.mk``.

The top's configuration still holds the placeholder for its power sources,
which come from the layout. Its runs therefore read a copy without that line
(``signoff/_bench_x2.toml``, with the name ``minv_x2``), which the make
targets write and remove. The commands and the commits they ran on are
listed below. "Derivative files" are ``derivative/tb.patch``,
``flow/minv_x2/bench.mk`` and the changes to ``tests/unit/Makefile`` and
``tests/unit/top.mk``, which were not committed.

============================================================== ===================================
Command                                                        Commit
============================================================== ===================================
``make ci-x2-bench SIGNOFF_JOBS=4`` (both levels' sign-off     79b4e9c with uncommitted
runs below, ``--only lock,design,bench -j 4``)                 derivative files
``make x2-unit``, ``x2-smoke``, ``x2-assert-bad``,             79b4e9c with uncommitted
``x2-lanes-bad``, ``x2-enable-bad``                            derivative files
``make x2-coverage-mutants SIGNOFF_JOBS=4`` (both levels,      c46db03 with uncommitted derivative
``--only coverage,mutants -j 4``)                              files and the derivative's sources
                                                               and configurations, since committed
``signoff run`` on the copy, ``--only bench,goals -j 4``       79b4e9c with uncommitted
(``--out build/signoff/x2_goals``)                             derivative files
============================================================== ===================================

The sign-off runs are ``signoff run signoff/_bench_x2.toml --only
lock,design,bench -j 4 --out build/signoff/x2_bench`` and ``signoff run
signoff/minv_x2_tile.toml --only lock,design,bench -j 4 --out
build/signoff/x2_tile_bench``. The RTL and testbench under ``rtl/`` and
``tb/`` are the same at both commits.

2 Bench
=======

Both levels pass lock, design and bench (SIGNOFF PARTIAL, as ``--only``
leaves the other checks out). The top runs all eleven runs of the bench, and
the tile is tested where it stands, through the top's bench, with the three
runs that release 1.1's tile runs. The table gives each run of the top.

=============================================================== ======= ========= ======== ======= =======
Run                                                             Verdict Cycles    Accepted Checked Dropped
=============================================================== ======= ========= ======== ======= =======
``test=workload``                                               PASS    14,965    220      220     0
``test=fixed_rate``                                             PASS    5,493     72       72      0
``test=backpressure,seed=3``                                    PASS    19,377    191      191     0
``test=registers``                                              PASS    9,160     52       52      0
``test=malformed``                                              PASS    75,418    149      149     0
``test=pivots``                                                 PASS    10,983    138      138     0
``test=core_resets,seed=5``                                     PASS    8,076     100      39      58
``test=register_resets,seed=6``                                 PASS    9,270     80       80      0
``test=joint_resets,seed=7,verilator+rand+reset+2,...+seed+7``  PASS    7,417     76       26      50
``test=transfer_resets,seed=8``                                 PASS    28,216    122      32      90
``test=enable_resets,seed=9``                                   PASS    8,643     49       17      31
=============================================================== ======= ========= ======== ======= =======

The tile level's runs (``test=workload``, ``test=pivots`` and
``test=core_resets,seed=5``) pass with the same cycle counts. The workload
run prints the two figures of the throughput section of the Lethem-MINV
Specification:

::

    FIGURE interval_cycles 64
    FIGURE lanes 2

The goals check, run with the bench alone, passes both bench goals at their
bounds and has no die area yet, which only a layout gives:

::

    interval_lanes pass 128 (at most 128)
    bench_interval_cycles pass 64 (at most 64)
    die_area_um2 error this run measured no figure die_area_um2; ...

3 Fixed rate and lane count
===========================

The fixed_rate run offers 72 tones, one every 64 cycles, and fails if
``gram_tready`` holds a beat back. At two lanes this is one matrix a frame
for more than 56 matrices. The input ring has 56 tone slots, so the run
could not tell a chain at half the rate from one at the full rate: a chain
that takes 128 cycles a tone ends the run with about 36 tones in the ring
and no beat held back. Release 1.1's sign-off run (``build/signoff/minv_eco1``,
SIGNOFF PASS) ran the same bench at one lane, and its fixed_rate run passed
in 10,138 cycles.

The bench also took the lane count from the ID register and accepted one
lane or two, so no run failed on an ID that read one lane. The FIGURE line
``lanes`` printed it, and the goal interval x lanes <= 128 holds for an ID
of one lane at an interval of 64.

``derivative/tb.patch`` therefore adds two checks to the derivative's bench.
The fixed_rate run now fails unless all 72 tones are accepted, and leave on
``inv_*``, exactly 64 cycles after the one before, and every run fails
unless ID reads 0x4D490002. The run now prints:

::

    fixed rate: 72 tones accepted and left every 64 cycles, 429 cycles from input to output

``make x2-lanes-bad`` runs the patched fixed_rate run on a copy of the
derivative's RTL with ``LANES`` back at 1. It fails with both messages:

::

    ERROR cycle 9838: tone 1 left 128 cycles after the one before at the fixed rate
    ERROR cycle 44: ID read 4d490001, expected 4d490002 at two lanes

No tone of that run was accepted late or held back, so the old run alone
would have passed it.

4 Unit tests at two lanes
=========================

``tests/unit/Makefile`` and ``tests/unit/top.mk`` take the RTL folder as
``UNIT_RTL`` (and the build folder as ``BUILD`` or ``TOP_BUILD``), with
``rtl/`` as before. Their commands for release 1.1 are unchanged (``make
-n`` prints the same lines). ``make x2-unit`` runs the lane, root and chain
tests and the top's input and output tests on the derivative's copy. All
pass:

::

    lane: 20000 vectors, 0 errors, latency 6 cycles
    rsqrt: 20768 vectors, 0 errors, latency 6 cycles
    chain: lanes 2, 100 tones, gaps 0 ... CHAIN PASS
    chain: lanes 2, 100 tones, gaps 1 ... CHAIN PASS
    tones 200 drops 19 held 0 gate edges 3678 errors 0        (input)
    tones 200 pivots 127 gate edges 14400 errors 0            (output)

The chain test's figures at two lanes are given below, for both runs (with
and without gaps between tones).

=============================================== ================= ==================
Figure                                          Two lanes         Bound
=============================================== ================= ==================
Diagonal path, every tile 0 to 6                13 cycles         14 cycles
Interval between tones                          64 cycles         64 cycles
Column held in tile 0                           247 cycles        4 x 64 = 256
Highest store entry opened (tiles 0 to 7)       3 3 2 2 1 1 0 0   3
Peak of the entry queue                         9                 depth 9
Peak of the store (tile 0)                      4                 depth 4
Peak of the result queue (tile 0)               5                 depth 5
=============================================== ================= ==================

Every queue fills to its last entry at two lanes, so none has a spare entry.
The store's clock gate check of the chain test ran with all four entries and
found no stray edge.

Note that release 1.1's chain runs in ``tests/unit`` are both at one lane.
``chain2`` reads ``rtl/minv_pkg.sv``, which has held ``LANES`` = 1 since the
lane count was chosen, and ``chain1``'s copy changes nothing in it. The runs
above are the chain's first at two lanes since then.

The smoke test of the top has a target of its own (``make x2-smoke``),
outside ``x2-unit``. Its first run failed at two lanes:

::

    timeout after 0 tones
    PIVOT_COUNT 0 expected 2
    SMOKE FAIL

Its bench never set CONTROL.ENABLE, which resets to 0 since ECO 1. The
same test failed in the same way on ECO 1's copy at one lane, and release
1.1's CI runs it only on ``rtl/``, which is release 1.0's. The smoke bench
now writes ENABLE before its first packet. The test then passes at two
lanes (``make x2-smoke``) and on ``rtl/`` (``make -f tests/unit/top.mk
smoke``), where the write leaves ENABLE at its reset value.

5 ENABLE checks of ECO 1
========================

The runs that check ENABLE after a reset (registers, register_resets,
joint_resets, transfer_resets and enable_resets) pass at two lanes
(section 2). ``make x2-enable-bad`` runs the derivative's bench on its RTL
with ECO 1's register patch taken back out. Exactly those five runs fail,
each with every message that release 1.1's bad input gives at one lane, and
the other six pass:

::

    registers: ERROR cycle 68: CONTROL read 00000001 after both resets, expected 00000000
    register_resets: ERROR cycle 2192: gram_tready high with ENABLE = 0 after a register reset in mid-packet
    joint_resets: ERROR cycle 792: gram_tready high with ENABLE = 0 after both resets
    transfer_resets: ERROR cycle 17924: gram_tready high with ENABLE = 0 after a register reset 0 cycles after ENABLE was set
    enable_resets: ERROR cycle 524: CONTROL read 00000001 in the first cycle after a register reset, expected 00000000

6 Store and queue assertions
============================

The tile's depths are set in ``minv_tile`` from the lane count (4 columns, 9
entries and 5 results at two lanes), and nine immediate assertions guard
them once a reset of four cycles or more has ended. They are listed below.

==================== =====================================================
Module               Messages
==================== =====================================================
``minv_tile_store``  column store overflow; column store released while
                     empty
``minv_tile_east``   entry queue overflow; column store full
``minv_tile_west``   result queue overflow; back-substitution entry during
                     the scaling slots; back-substitution entry without a
                     stored column; back-substitution entry at the last
                     tile; result off its slot in the west stream
==================== =====================================================

Sign-off builds the bench without ``--no-assert``, and the C++ of both
levels' bench builds holds each message once for each of the eight tiles,
with a stop after it. A failed assertion ends the run before BENCH PASS,
which the bench check reads as a failure.

``make x2-assert-bad`` builds three copies of the derivative's RTL, each
with one of the three depths one short at two lanes, and runs the workload
on each. Each run stops at its assertion:

::

    [528000] %Error: minv_tile_east.sv:296: Assertion failed in minv_tb.dut.g_tile[0].u_tile.u_east: column store full
    [363000] %Error: minv_tile_east.sv:294: Assertion failed in minv_tb.dut.g_tile[3].u_tile.u_east: entry queue overflow
    [590000] %Error: minv_tile_west.sv:277: Assertion failed in minv_tb.dut.g_tile[0].u_tile.u_west: result queue overflow

With three store entries the east sequencer's check of a full store stops
the run in tile 0 before the store itself overflows, as tile 0 holds each
column 247 cycles against 3 x 64.

7 Collector staging
===================

No assertion guards the collector's two tone buffers. Tile 7 starts the
tone after next into a buffer a few cycles after tile 0 has ended the tone
in it, and the collector reads tile 7's result first for that reason. From
the chain test, tile 0's last result comes 313 cycles after a tone's first
feed beat and tile 7's first result of the tone two later 321 cycles after
it (64 + 64 + 193), 8 cycles apart, against 87 at one lane (Lethem-MINV
Specification, section 4.4).

A probe bound into the collector in a scratch build (not kept) measured
the margins in the runs without resets (workload, fixed_rate, backpressure,
pivots, malformed). They were the same in all of these runs and in every
steady-state tone.

================================================================ ==========
Margin at two lanes                                              Cycles
================================================================ ==========
Tile 7's first beat into a buffer after the read of its entry     4
(entry 35) for the tone before it
Tile 7's first beat into a buffer after that buffer's clear       5
(the clear must come at least 1 cycle before)
The same read margin for tiles 0 to 6                             92 81 69
                                                                  57 45 32 18
================================================================ ==========

Every full-rate run checks every output entry against the model, so a
violation would fail the bench, but the margin itself is checked by no run.

8 Coverage and mutants
======================

Both levels meet sign-off's bars for coverage and for mutants, with the
figures below.

=========================== ================ ================ ===============
Figure                      ``minv_x2``      ``minv_x2_tile`` Bar
=========================== ================ ================ ===============
Lines                       99.53 %          98.59 %          90 %
                            (1,275 of 1,281) (419 of 425)
Branches                    98.99 %          98.51 %          90 %
                            (589 of 595)     (199 of 202)
Mutants, all modules        26 of 30         26 of 30         26 of 30
                            (2 proved        (none proved
                            equivalent)      equivalent)
Mutants, control logic      18 of 20         18 of 20         14 of 20
                            (2 proved        (none proved
                            equivalent)      equivalent)
=========================== ================ ================ ===============

Both levels catch exactly the 26 mutants over all modules that the bar asks,
with no margin. The tile's lines not reached restart the reset-length
counter after a reset shorter than four cycles, in ``minv_tile_east``,
``minv_tile_store`` and ``minv_tile_west``, and only the assertions read
that counter. The top's are the collector's paths for an output exponent
below -128 and for a shift below -32,768, one branch of the feeder's
reservation count, and the saturation of the pivot and drop counters.

The top's survivors are listed below with the reason that no legal input
shows them at its ports.

====== ================================================= ==================================================
Mutant Change                                            Why no output can show it
====== ================================================= ==================================================
3      tile 4: a bit of store entry 3 stuck at 0         Tile 4 holds each column 102 cycles at two lanes,
                                                         so it never holds a third column, and entries 2
                                                         and 3 never pass an edge (chain test, section 4).
102    tile 4: entry 3 takes every new column            Entry 3 is read only when it moves down to entry
       (``take_new`` stuck at 1)                         2, which needs three held columns.
11     tile 5: bit 2 of the feed data selected when      As release 1.1's mutant 10: the index register
       the tile index is 0                               loads the tied index in every cycle, so tile 5's
                                                         index is 5 from the first edge on.
22     collector: saturation flags of buffer 1 cleared   A chain value saturates only above an exponent of
       in every cycle                                    2047. Without a clamped pivot the values stay far
                                                         below that (the largest legal inverse is near
                                                         2\ :sup:`105` of the input scale, Lethem-MINV
                                                         Specification, section 3.8). A clamped
                                                         pivot's root of 2\ :sup:`1013` gives a diagonal
                                                         result near 2\ :sup:`2026`, which sets the output
                                                         exponent above 127 and with it the flag.
29     tile 5, east lane: saturation flag of operand a   The same reason as mutant 22.
       stuck at 0
97     collector: a result of tile 0 whose low beat is   To show, an off-diagonal result x\ :sub:`0j` must
       0 counted as zero for the output exponent         carry the tone's largest exponent alone, but
                                                         \|x\ :sub:`0j`\|\ :sup:`2` < x\ :sub:`00`
                                                         x\ :sub:`jj` for the inverse of the positive
                                                         definite (or clamped) matrix, so a diagonal
                                                         result has at least its exponent.
====== ================================================= ==================================================

For mutant 97, rounding could in principle lift x\ :sub:`0j` one binade
above both diagonals of a nearly singular pair. The reference model was run
on 131,061 such pairs (a = d = n with \|b\| = n - 1, and the neighbouring
forms with d = n + 1 or a = n + 1, n up to 32,767, b imaginary, the other
rows diagonal at 32,767). None gave x\ :sub:`01` a larger exponent than
every other result. The search script was not kept.

The tile's survivors are listed below.

====== ================================================= ==================================================
Mutant Change                                            Why no output can show it
====== ================================================= ==================================================
9      root: the normalizing count for a refined root    In the reference model the refined root lies
       below 2\ :sup:`13` has bit 2 set                  between 0x3FFFFA and 0x7FFFD0 for every
                                                         normalized diagonal (all 2\ :sup:`22` mantissas
                                                         at both exponent parities), so it never falls
                                                         below 2\ :sup:`21`.
15     root: bit 17 of the rounded root set in its       Equivalent: setting bit 17 of a 23-bit value
       comparison with 2\ :sup:`23` - 1                  cannot carry it past 2\ :sup:`23` - 1. The proof
                                                         did not finish in its time.
16     west lane: lowest bit of the leading-sign count   It acts only when the sum of both parts is 0 or
       taken as a sign change                            -1 at the grid, after 48 bits of cancellation in
                                                         the back substitution. No case reaches that, and
                                                         none was searched for.
29     store: target entry ``count - 0`` on a release    Acts only when a tile writes and releases a column
                                                         in the same cycle. At two lanes the launcher
                                                         spaces tones a multiple of 64 cycles apart, and
                                                         no tile's write and release share a phase of the
                                                         frame (tile 0 writes at 50 and releases at 41,
                                                         modulo 64). The chain test with gaps spaces tones
                                                         freely, but counts for no mutant.
90     ``east_out_valid`` not reset                      It can differ only in the first cycle of a core
                                                         reset, while the neighbouring tile, whose input
                                                         registers reset too, is in reset as well.
99     store: entry 0 shifts on a release only when      Acts only when the last held column is released,
       more than one column is held                      and leaves stale data in an empty store, which is
                                                         never read.
====== ================================================= ==================================================

No testbench change was made for a survivor, since each rests on the fixed
schedule, on the range of the values or on an equivalence. Apart from the
model runs for mutants 9 and 97, the arguments were not checked by a tool,
and the mutant check's own analysis did not finish on them.

9 Not run
=========

* Gate-level simulation and every check after synthesis were not run.
  Synthesis drops the assertions, so gate-level runs do not check the
  depths.
* The bench ran in Verilator alone, as sign-off runs it, and not in the
  simulator.
* The unit benches' clock gate bad inputs (``gates-bad`` and
  ``store-gates-bad``) were not run at two lanes.
* The collector's margins were measured once in a scratch build and are not
  checked by any run (section 7).
* No seeds beyond those of ``designs/minv_x2.json`` were run.
