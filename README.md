# Lethem-MINV

Lethem-MINV is the per-tone Cholesky inversion engine of a 64-antenna
massive-MIMO precoder. It takes one 8 x 8 Hermitian Gram matrix per tone on a
128-bit AXI4-Stream, adds a per-user regularization term, factors the matrix
in a chain of eight identical tiles and returns the upper triangle of the
inverse on a second stream, bit-exact with the reference model in `model/`.
It is a two-level hard macro in ASAP7 at 983.04 MHz (1.017 ns): the top
`minv` holds the feeder, launcher, collector, streamer, register block, eight
256 x 64 SRAMs and eight instances of the hardened tile `minv_tile`. Each tile
has one multiply-accumulate lane (`LANES` = 1, chosen at the first
synthesis), so the engine accepts one matrix every 128 cycles.

Release 1.1 is release 1.0 with ECO 1, the first change to the released
block: CONTROL.ENABLE resets to 0, so that no tone is processed after a
register reset until the terms have been written and ENABLE set. The change
is a patch in `eco/eco1`, made as a functional ECO on release 1.0's routed
top. The tiles, the SRAM row, the pins, the outline, the clock tree and the
placement of every other cell stay as they were.

![Routed top, standard cells coloured by unit](runs/top_routed_units.png)

The routed top of ECO 1 (run 23), drawn by `make picture-top`. The eight tiles stand
in a row under the band of top logic and the SRAM row, with the input SRAMs
(IN0 to IN3) and the output SRAMs (OUT0 to OUT3). Each standard cell is
coloured by the unit that its instance name starts with, and BANKS marks the
logic of the SRAM wrappers. Repair and clock buffers belong to no unit and
are grey, and fill and tap cells are left out. The tile's own picture is in
its run record (`runs/tile_routed.rst`).

## Targets

The table sets every target of the specification against its measured
figure. Unless a row says otherwise, the figures come from run 24, release
1.1 at commit 2816440 (record `runs/eco1.rst`, section 6): the tile and
release 1.0's top built from a clean checkout, ECO 1 on that top, the
sign-off command's full run at `minv_tile` and `minv_eco1` with the release
bars, and the project's own checks on the ECO's database. Its tile and
release 1.0 top are identical to those of release 1.0 (run 22, commit
8663df4, record `runs/release.rst`), and where the ECO moved no figure the
value is release 1.0's. Figures that rest on the SRAM's typical-only view or
on the tile's abstract are marked as estimates.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Core clock setup at SS, `func` | 0 ps | top +77.6 ps, tile +34.4 ps, flat +34.3 ps | run 24 |
| Core clock hold at FF, `func` and `shift` | 0 ps | top +5.6 ps, tile +9.8 ps, flat +5.6 ps | run 24 |
| Register clock (4.069 ns), setup at SS | 0 ps | +174.0 ps on the status crossing's bound, +706.7 ps from `reg_req` | run 24 |
| Scan shift mode (100 MHz), setup at SS / hold at FF | 0 ps | top +174.0 / +5.6 ps, tile +5.71 ns / +9.8 ps | run 24 |
| Throughput, interval x lanes | at most 128 | 128 x 1 = 128 cycles | run 24, workload run |
| Diagonal path | at most 14 cycles | 13 to 14 cycles | unit chain test, CI at 6f904ae |
| Cells, tile (logic, without buffers and ties) | at most 54,000 (planned 27,000) | 24,678 (28,144 placed) | run 24 |
| Cells, top's own logic | at most 74,000 (planned 37,000) | 36,922 in the patched synthesis (65,280 placed) | run 24 |
| Cells, all levels | about 230,000 | 234,346 logic cells (290,432 placed) | run 24 |
| Gram input port budget, setup at SS / hold at FF | 0 ps | +79.8 / +19.0 ps in, +260.5 / +100.5 ps out | run 24 |
| Inverse output port budget, setup at SS / hold at FF | 0 ps | +77.6 / +29.4 ps in, +170.1 / +75.8 ps out | run 24 |
| Register port budget, setup at SS / hold at FF | 0 ps | +706.7 / +16.3 ps in, +1.69 ns / +22.0 ps out | run 24 |
| SLVT share of the final netlist | at most 28% | tile 11.5%, top 8.0% | run 24 |
| Static drop, tile share | at most 1.0% | VDD 0.66%, VSS 0.66% | run 24 |
| Static drop, top share | at most 2.0% | VDD 1.10%, VSS 1.33% (estimate, 3 mW an SRAM) | run 24 |
| Static drop, summed | at most 3.0% | VDD 1.76%, VSS 1.99% (estimate) | run 24 |
| Tile outline | 56% utilization, 1.5:1, 10 um channels | 70.0 x 105.0 um, 60.5% placed, 10 um channels | run 24 |
| Die areas | tile at most 7,360 um2, top at most 88,900 um2 | 7,356.1 um2, 88,810.6 um2 | run 24 |
| Step of the tiles' clock arrivals | at most 30 ps | 20.5 ps at SS, 14.0 ps at FF | run 24, own clock report |
| Bit-slice registers fixed at their sites | every one | 2,838 of 2,838, tile setup +34.4 ps with them | run 24 |
| Routing layers and the M6 band | tile M2 to M6, top M1 to M7, a third of M6 free | no net above M6 (tile) or M7 (top); the M6 band's blockage in place (floorplan check) | run 24 |
| Scan chains | 36, full scan | 36 of 36 shift through the routed netlists | run 24 |
| Barred cells in the final netlists | none | 0 at both levels | run 24 |
| Mutants, all / control logic | at least 26 of 30 / 70% | top 26 of 30 / 18 of 20 (patched bench), tile 27 of 30 | run 24 |
| Coverage, lines / branches | sign-off's bars | top 99.5% / 99.0%, tile 98.6% / 98.6%, both pass | run 24 |
| ECO 1, cells added / removed / moved | at most 15 / 15 / 0 (record "ECO 1") | 13 / 2 / 0 | run 24 |
| ECO 1, nets rerouted | at most 84 | 66 | run 24 |
| ECO 1, hold of `u_regs.enable` at FF | 0 ps | +6.0 ps | run 24 |
| ECO 1, top's abstract | equal to release 1.0's | equal (hand-off check) | run 24 |
| Sign-off verdict, release bars | SIGNOFF PASS | tile SIGNOFF PASS, `minv_eco1` SIGNOFF PASS | run 24 |

## Status

The RTL and testbench are frozen at release 1.0 (RTL at commit 49cd6f5).
Every later change is a patch under `eco/`, which make applies to a copy in
the build folder, and is laid out as an ECO on release 1.0's routed top.

Closed:

* Release 1.1 is signed off. Run 24 (commit 2816440) ran `make signoff`
  from a clean checkout with an empty build folder, placed beside the locked
  limits so that the lock check ran, with the release bars: SIGNOFF PASS for
  `minv_tile` and for `minv_eco1`, and all eight of the project's own checks
  passed on the ECO's database.
* ECO 1 changed the top by 13 cells added (5 of the cone, 8 hold buffers)
  and 2 removed, with no cell moved and 66 nets rerouted, within the bounds
  derived from the patched synthesis. Equivalence proves the ECO's netlist
  equal to the patched synthesis, slack is unchanged, and the top's abstract
  equals release 1.0's (record `runs/eco1.rst`).
* The patched testbench checks ENABLE after every kind of reset, and
  `make eco1-bench-bad` shows those runs failing on release 1.0's RTL.
* Release 1.0 (run 22, commit 8663df4) stays signed off: `make signoff-top`
  still builds and signs off its top.
* DRC at the top: no marker beyond the stock classes (the V4 and V6 spacing
  of run 19 are gone since run 20's abstract and cut pitch, confirmed by the
  command's full DRC in runs 21, 22 and 24).
* Every digital port of the top has its buffer after every repair stage.
* No barred cell stands in either level: the floorplan and post-placement
  repair stages apply the dont-use list (commits 3a61337, ac6cc9f), and the
  floorplan and scan check fails on any barred cell.
* Mutants: 26 of 30 at the top (bar 26) with new directed cases, 18 of 20
  in control logic; the four survivors are argued out of reach in record
  "Mutants at the top level". The clock gates are specified gate by gate
  and checked edge by edge in the unit testbenches.
* The top is planned at 37,000 cells since its first synthesis (36,592).
* `make handoff` builds every view of both levels from the release build,
  and the own view check passes.
* CI is green: 15 of 15 steps in a clean clone at 24e0fe2, in 14 minutes;
  later commits change only documents and records.

Open:

* `signoff/pending` is empty.
* The SRAM has a typical timing view only, and sign-off adds the limits'
  3 mW to each SRAM's Liberty power, so the SRAM paths, the top's power
  (163.2 mW) and its drop are estimates.
* Above a condition number of about 10^6 the output is not the inverse
  and carries no flag (section "Release 2.1"). The root is accurate to
  17.06 bits, now measured.
* Mutants 96 and 109 of the control logic survive the patched bench, as
  they did release 1.0's (18 of 20 caught, bar 70%). For 96 no legal case
  was found, and its condition is now a bound check. The bounded search for
  109 is undecided (section "Release 2.1").
* The ECO stage's own timing read the ECO's hold end 3.2 ps better than
  sign-off (+9.2 against +6.0 ps).

## Release

Release 1.1 is commit 2816440. From a clean checkout of that commit with an
empty build folder, placed beside the locked files, `make signoff THREADS=8
SIGNOFF_ARGS=--release` rebuilt the tile, release 1.0's top and ECO 1, gave
SIGNOFF PASS for `minv_tile` and SIGNOFF PASS for `minv_eco1`, and the own
checks printed `signoff-checks: 8 passed, 0 failed`; `make handoff` then
wrote 26 of 26 views from the ECO's database, and its check passed with the
top's abstract equal to release 1.0's (record `runs/eco1.rst`, section 6).
No item stands open in `signoff/pending`.

Release 1.0 is commit 8663df4. From a clean checkout of that commit with an
empty build folder, `make signoff THREADS=8 SIGNOFF_ARGS=--release` gave
SIGNOFF PASS for `minv_tile` and SIGNOFF PASS for `minv`, and the own
checks printed `signoff-checks: 8 passed, 0 failed`; `make handoff` then
wrote 26 of 26 views and its check passed (record `runs/release.rst`). No
item stands open in `signoff/pending`. The estimates listed above stand
with the release.

## Two-lane derivative, release 2.0

The derivative has two lanes in each tile (`LANES` = 2), so it accepts one
matrix every 64 cycles (15.36 million a second) and carries two carriers at
85.3% load, and the radio SoC needs two instances in place of four. It is
built from release 1.1's function, that is `rtl/` with ECO 1's patch, with
`LANES` = 2 in the package's copy that make writes to `build/minv_x2/src`,
and laid out from its own synthesis as a new tile (`minv_x2_tile`, module
`minv_tile`) and a new top (`minv_x2`, module `minv`). `make signoff-x2`
and `make handoff-x2` build and sign it off; `derivative/` holds its one
testbench patch, and no RTL patch was needed. Release 1.1 stays as it is
(section "Release").

![Routed two-lane top, standard cells coloured by unit](runs/x2_top_routed_units.png)

The routed top of the derivative (runs 25 and 26, drawn by `make
picture-x2`), 760.1 x 160.4 um. The tile's picture, with lane 0 and lane 1
side by side in their bit-slice columns, is in record `runs/x2_closure.rst`.

Release 2.0 is commit bf45bed. The table sets the derivative's targets
against the figures of run 26 (`make signoff-x2 THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty
build folder, placed beside the locked files). Its layouts are byte for byte
those of the development run 25, whose records give the paths behind them
(`runs/x2_closure.rst`). Bench, throughput and test figures come from record
`runs/x2_bench.rst`.

| Target | Bar | Measured | Source |
|---|---|---|---|
| Interval, interval x lanes | at most 64, at most 128 | 64 cycles, 64 x 2 = 128 | runs 25 and 26, workload run |
| Matrices offered every 64 cycles, 72 in a row | no beat held back | none held back, each leaves 64 cycles after the one before | bench record, fixed_rate run |
| ID register | two lanes | 0x4D490002 in every run | bench record |
| Diagonal path at two lanes | at most 14 cycles | 13 cycles | bench record, `make x2-unit` |
| Core clock setup at SS, `func` | 0 ps | top +26.1 ps, tile +35.3 ps, flat +27.9 ps | run 26 |
| Core clock hold at FF, `func` and `shift` | 0 ps | top +5.4 ps, tile +10.1 ps, flat +5.4 ps | run 26 |
| Scan shift mode (100 MHz), setup at SS | 0 ps | top +185.9 ps, tile +5.71 ns | run 26 |
| Cells, tile (logic) | at most 54,000 | 35,466 (41,690 placed) | run 26 |
| Cells, top's own logic | at most 74,000 | 36,732 (60,368 placed with the macros) | run 26 |
| Die areas | tile at most 10,900 um2, top at most 123,000 um2 | 10,788.3 um2 (84.834 x 127.170 um), 121,905 um2 (760.104 x 160.380 um) | run 26 |
| Tile channels | at most 10 um | 9.774 um (pitch 94.608 um) | first synthesis record |
| SLVT share of the final netlist | at most 28% | tile 16.7%, top 6.8% | run 26 |
| Static drop, tile / top share | at most 1.0% / 2.0% | tile 0.85% / 0.87%, top 1.21% / 1.20% (estimate, 3 mW an SRAM) | run 26 |
| Static drop, summed | at most 3.0% | VDD 2.06%, VSS 2.06% (estimate) | run 26 |
| Power at TT, workload | none | tile 18.68 mW, top 209.6 mW (estimate) | run 26 |
| Step of the tiles' clock arrivals | at most 30 ps | 17.8 ps at SS, 13.2 ps at FF | run 26, own clock report |
| Bit-slice registers fixed at their sites | every one | 4,319 of 4,319, tile setup +35.3 ps with them | run 26 |
| Scan chains | 36 | 36 of 36 shift through the routed netlists | run 26 |
| Mutants, all / control logic | 85% / 70% | top 26 of 30 / 18 of 20, tile 26 of 30 / 18 of 20 | run 26 |
| Coverage, lines / branches | 90% | top 99.5% / 99.0%, tile 98.6% / 98.5% | run 26 |
| Sign-off verdict, release bars | SIGNOFF PASS | `minv_x2_tile` SIGNOFF PASS, `minv_x2` SIGNOFF PASS | run 26 |

Closed:

* Release 2.0 is signed off: run 26 gave SIGNOFF PASS for `minv_x2_tile`
  and `minv_x2`, and the project's eight checks passed on the derivative's
  databases (`signoff-checks: 8 passed, 0 failed`).
* `make handoff-x2` wrote 26 of 26 views from run 26's build, and the view
  check passed.
* The whole bench ran at two lanes before any layout, with the store's and
  the queues' assertions live; cutting the store or either queue by one
  entry fails the workload run with the assertion's message (`make
  x2-assert-bad`).
* Release 1.1 rebuilds to the same results at bf45bed (run 27, record
  `runs/x2_closure.rst`).
* CI with the derivative's lane: 23 of 23 steps in a clean clone at
  bf45bed, in 15.4 minutes.

Open:

* `signoff/pending` is empty.
* The SRAM paths, the top's power and its drop rest on the SRAM's
  typical-only view and the 3 mW an SRAM, as in release 1.x, so they are
  estimates.
* Mutants stand exactly at the bar at both levels (26 of 30). Release 2.1
  checks each survivor's condition in every run of the checked bench, but
  none was killed (section "Release 2.1").
* At two lanes every tile queue fills to its last entry, and the collector's
  tone buffers keep 4 cycles between the read of tile 7's entry and its
  overwrite, now checked in every run (section "Release 2.1").
* The top's setup margin is +26.1 ps, on the same `inv_tready` path that
  had +77.6 ps in release 1.x.

## Release 2.1: test closure

Release 2.1 is commit 9574fa0. It changes no RTL and no layout. From clean
clones of it beside the locked files with empty build folders, `make
signoff-x2 THREADS=8 SIGNOFF_ARGS=--release` (run 28) gave SIGNOFF PASS for
`minv_x2_tile` and `minv_x2`, and `make signoff THREADS=8
SIGNOFF_ARGS=--release` (run 29) gave SIGNOFF PASS for `minv_tile` and
`minv_eco1`. Both printed `signoff-checks: 9 passed, 0 failed`, and every
final DEF is byte for byte that of runs 26 and 27. CI passed 34 of 34
steps at that commit (record `runs/release21.rst`).

Closed:

* The collector margin is checked in every run of the checked bench
  (`make bench-checks`), which runs the sign-off bench with checks bound
  into the RTL: 4 cycles at tile 7 and 5 after the clear at two lanes, 83
  and 84 at one. A write-out five cycles late fails it
  (`collector-margin-bad`).
* The root is accurate to 17.06 bits (55.95 ulp, 7.32e-6), measured over
  every pivot, and the RTL unit equals the model on all 8,388,608 inputs.
  The inverse is within 1.5e-4 relative Frobenius error up to a condition
  number of 10^5 (record `runs/accuracy.rst`).
* Each surviving mutant's argument is a bound check that holds in every
  run, each seen to fail on its own bad input. Mutant 15 of the tile is
  proved equivalent by the project's own proof.

Open:

* Sign-off refuses a bench that reaches inside the design, so the bound
  checks run only in the checked bench. The recorded sign-offs do not carry
  the margin figure, and the checks count for no mutant.
* Mutant figures are unchanged: `minv_x2` 26 of 30 / 18 of 20, `minv_x2_tile`
  26 / 18, `minv_eco1` 26 / 18, `minv_tile` 27 / 18. No legal case was found
  for any survivor. Mutant 109's bounded search is undecided.
* Above a condition number of about 10^6 the output is not the inverse and
  carries no flag (specification section 3.8, corrected).

## Test command

```
make ci
```

`make ci` runs the unit tests, the top testbench under sign-off (design,
bench, coverage, mutants), the patched copy of ECO 1 under its own sign-off
configuration (lock, design, bench) with the patched bench's bad input on
release 1.0's RTL, synthesis and global placement of the tile with
the project's own checks and their bad-input runs, the equivalence proof of
the tile's placed netlist against its RTL, and the early sign-off of both
levels. A third lane runs the two-lane derivative's steps: lock, design
and bench of `minv_x2` and `minv_x2_tile` under sign-off, its unit tests and
smoke run at two lanes, the bad inputs of its store and queue assertions, of
one lane and of ECO 1 taken out, and the early sign-off of its placed tile
and of its synthesized top on the routed tile's views. Since release 2.1
CI also runs the checked bench at one and two lanes with the bad inputs of
its bound checks, the accuracy targets (`make accuracy rsqrt-sweep
accuracy-bad`) and the tile's proofs (`make tile-proofs tile-proofs-bad`). The three lanes run
side by side with up to four threads each. It prints one line per step and
closes with `ci: N passed, N failed`. The derivative's coverage and mutants
run only in `make signoff-x2` (and by hand in `make x2-coverage-mutants`),
since the top's mutants alone take about a quarter of an hour.
`make signoff` builds the tile, release 1.0's top and ECO 1 on it to GDS,
runs the sign-off command at `minv_tile` and `minv_eco1` and then `make
signoff-checks`, and fails at the end if any of them failed. `make
signoff-top` signs off release 1.0's top. `make signoff-checks` runs the
project's own checks on an existing build, on the ECO's database for the
top, and prints one verdict line for each: scan shift through all 36 chains
of the routed netlists, the four-state reset run on the routed netlists, flat
timing, the SLVT share of each level's final netlist, the bit-slice sites of
the routed tile, the floorplan and scan check of both final databases (barred
cells included), the static drop of each rail summed over both levels, and
the clock reports of both levels, and the checked bench (`make
bench-checks`), which runs every run of the top's sign-off bench with the
checks of `tests/bench` bound into the RTL. `make signoff-tile` runs the
tile's sign-off alone.
`make handoff` writes every view of both levels for chip integration into
`build/handoff` from a signed-off build and checks the top's abstract and
timing models, as "Lethem-MINV Integration Notes" describes.
`make signoff-x2` builds the two-lane derivative's tile and top to GDS from
its own sources, runs the command at `minv_x2_tile` and then at `minv_x2`,
and runs the same checks on the derivative's databases; `make
handoff-x2` writes its views into `build/handoff_x2`. `make DERIVATIVE=x2`
runs any other target of the flow on the derivative.

## Tools

The project needs the sign-off command `signoff` (only its verdict SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform,
KLayout, Verilator, Python 3 and the project's synthesis, layout, simulation
and equivalence tools. `tools/README.rst` lists which tool runs each step and
their versions.

## Repository

The folders hold the following.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top testbench and the SRAM simulation model |
| `eco/` | patches of each ECO to the RTL and testbench |
| `derivative/` | patches of the two-lane derivative's copy (testbench only) |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit tests |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout configuration and scripts by level |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | limits (locked), sign-off configurations, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts and notes |
