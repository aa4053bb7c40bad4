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

The RTL is frozen at commit 49cd6f5. Later RTL changes need a reason from a
report, a review or a failing test. The tile's figures come from run 12 of
the run table (RTL c3c4864, whose tile RTL is that of the freeze), and the
top's from run 17 and its first sign-off (RTL c3c4864, before the last
change, which resets the output sideband).

Closed:

* The tile signs off: `make signoff-tile` gives SIGNOFF PASS for
  `minv_tile` in both modes (record `runs/tile_routed.rst`).
* RTL, reference model, testbench and documents at full size: eight tiles,
  eight SRAMs, 56 tone slots per ring. The ten testbench runs pass on the RTL
  in both simulators, coverage passes, and CI is green.
* Both levels are synthesized, placed on their designed floorplans with scan
  chains, clock trees and routing, and merged to GDS. Scan shift passes
  through all 36 chains of the routed netlists, and the four-state reset run
  passes on the frozen RTL.
* Flat timing over both levels passes in both modes at SS and FF; the chain
  hops between tiles keep at least 72.5 ps of hold at FF.

Open (rows in `signoff/pending`):

* The top is not signed off. On the frozen RTL (run 18) it passes
  structure, crossings, equivalence, rtl, electrical, LVS, power and gate
  simulation, and misses setup by 1.3 ps and hold by 3.2 ps on three
  endpoints each (an ECO stage is still to be written), the static drop
  (VDD 3.26%, VSS 3.01% against 2.0%), the clock slew at 83 leaves
  (111.9 ps against 60 ps at TT) and 150 end-of-line markers where top wires
  end at tile pins. Its DRC has not completed, and the levels check waits
  for the tile's sign-off to run again, since the tile's bench reads the
  changed streamer.
* Mutants: the testbench catches 25 of 30 drawn over all modules (bar 26) and
  18 of 20 in control logic. The five survivors change no output that a
  legal input reaches.
* The top's own logic is 36,592 cells against the estimate of 14,000, mostly
  staging registers of the feeder and collector with the inverter each kit
  flip-flop needs. The locked planned sizes of both levels are twice the
  specification's estimates.
* The tile's post-placement repair does not apply the list of barred cells,
  so about 5,600 of the weakest cell sizes remain in the tile (routing and
  DRC are clean with them).
* Sign-off's drop analysis adds the limits' 3 mW to each SRAM's Liberty
  power (5.78 mW an SRAM) and loads every tile with tile 0's power.

## Test command

```
make ci
```

`make ci` runs the unit tests, the top testbench under sign-off (design,
bench, coverage, mutants), synthesis and global placement of the tile with
the project's own checks and their bad-input runs, the equivalence proof of
the tile's placed netlist against its RTL, and the early sign-off of both
levels. It prints one line per step and closes with `ci: N passed, N failed`.
`make signoff` builds both levels to GDS and runs the tile's sign-off, the
top's and the flat timing; `make signoff-tile` runs the tile's alone.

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
