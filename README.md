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

![Routed tile with its bit-slice columns](runs/tile_routed.png)

The routed tile: the reciprocal-square-root (red), lane (blue) and column
store (yellow) registers stand in bit-slice columns, and the shaded north band
keeps a third of the M6 tracks for the top.

## Status

The figures below come from commit 4704e9b unless a row names another run.

Closed:

* The tile signs off: `make signoff-tile` gives SIGNOFF PASS for
  `minv_tile` in both modes (record `runs/tile_routed.rst`).
* RTL, reference model, testbench and documents at full size: eight tiles,
  eight SRAMs, 56 tone slots per ring. The ten testbench runs pass on the RTL
  in both simulators, coverage passes, and CI is green.
* Both levels are synthesized and placed on their designed floorplans, with
  scan chains, and meet placed timing at SS.

Open:

* The top's back end (clock tree, routing, GDS, sign-off) is in progress
  (record `runs/top_route.rst`); the top is not signed off.
* Mutants: the testbench catches 25 of 30 drawn over all modules (bar 26) and
  18 of 20 in control logic. The five survivors change no output that a
  legal input reaches (`signoff/pending`).
* The top's own logic is 36,592 cells against the estimate of 14,000, mostly
  staging registers of the feeder and collector with the inverter each kit
  flip-flop needs. The locked planned sizes of both levels are twice the
  specification's estimates (`signoff/pending`).
* The tile's post-placement repair does not apply the list of barred cells,
  so about 5,600 of the weakest cell sizes remain in the tile (routing and
  DRC are clean with them).

## Targets and results

The table compares each target with the measured result and names the run
that gave it.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at SS, tile | 1.017 ns, setup slack >= 0 | +32.9 ps, TNS 0 (sign-off, extracted) | tile_routed, run 12 |
| Hold at FF, tile | >= 0 | +9.9 ps | tile_routed, run 12 |
| Placed timing at SS, top | within 51 ps | +13.8 ps | top_placement, run 9 |
| Throughput | interval x lanes <= 128 | 128 x 1 = 128 | bench workload |
| Diagonal path | <= 14 cycles | 13 at tile 0, 14 at tiles 1 to 6 (the test fails above 14) | tile chain unit test |
| SLVT share | <= 28% each level | tile 12.7%, top 5.8% (placed) | tile_routed, top_placement |
| Static IR drop, tile | <= 1.0% | 0.65% | tile_routed |
| Static IR drop, top | <= 2.0% | not yet measured by sign-off | top_route |
| Tile outline | 56% start, 1.5:1 | 70.04 x 105.03 um, 56.0% | tile_placement |
| Tile cells | about 27,000 | 24,687 synthesized, 27,888 routed | r01, tile_routed |
| Top own cells | about 14,000 | 36,592 synthesized | top_placement |
| Tile DRC and LVS | clean | clean (DRC on 36 of 88 windows) | tile_routed |

## Test command

```
make ci
```

`make ci` runs the unit tests, the top testbench under sign-off (design,
bench, coverage, mutants), synthesis and global placement of the tile with
the project's own checks and their bad-input runs, the equivalence proof of
the tile's placed netlist against its RTL, and the early sign-off of both
levels. It prints one line per step and closes with `ci: N passed, N failed`.
`make signoff-tile` runs the tile's full sign-off.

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
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit tests |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | layout configuration and scripts by level |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | limits (locked), sign-off configurations, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts and notes |
