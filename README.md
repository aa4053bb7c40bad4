# Lethem-MINV

Lethem-MINV is the per-tone Cholesky inversion engine of a 64-antenna
massive-MIMO precoder. It takes one 8 x 8 Hermitian Gram matrix per tone on a
128-bit AXI4-Stream, adds a per-user regularization term, factors the matrix
in a chain of eight identical tiles and returns the upper triangle of the
inverse on a second stream, bit-exact with the reference model in `model/`.
It is a two-level hard macro in ASAP7 at 983.04 MHz (1.017 ns). The top holds
the feeder, launcher, collector, streamer, register block, eight 256 x 64
SRAMs and eight instances of one hardened tile. Two configurations are signed
off, and they differ only in `LANES`, the multiply-accumulate lanes of a tile.

| Configuration | Tile / top | Interval | Instances for four carriers | Release |
|---|---|---|---|---|
| One lane | `minv_tile` / `minv` | 128 cycles (7.68 M matrices/s) | 4 | 1.4 (ECO 1 to ECO 4) |
| Two lanes | `minv_x2_tile` / `minv_x2` | 64 cycles (15.36 M matrices/s) | 2 | 2.4 (ECO 1 to ECO 4) |

<img src="runs/top_routed_units.png" width="640" alt="Routed one-lane top, cells coloured by unit">

The routed one-lane top of release 1.4, its eight tiles below the SRAM row
(drawn by `make picture-top` from the layout of release run 48, byte for
byte that of run 45).

## Targets

The table sets the specification's targets against the release runs of
releases 1.4 and 2.4, run 48 for one lane (commit da8388f) and run 50 for
two (commit d437beb), read from their sign-off reports and own-check logs
(record "ECO 4: the register reset gives the reset request its value"). The
tiles' figures are unchanged from release 2.1. The diagonal path comes from
the unit tests. Figures marked (est.) rest on the SRAM's typical-only view.

| Target | Bar (one / two lanes) | One lane, run 48 | Two lanes, run 50 |
|---|---|---|---|
| Interval x lanes | at most 128; interval at most 128 / 64 | 128 x 1 | 64 x 2 |
| Diagonal path | at most 14 cycles | 13 to 14 (unit chain test) | 13 (`make x2-unit`) |
| Setup at SS, `func`: top / tile / flat | 0 ps | +82.7 / +34.4 / +34.3 ps | +60.4 / +35.3 / +39.9 ps |
| Hold at FF, `func` and `shift`: top / tile / flat | 0 ps | +5.8 / +9.8 / +5.9 ps | +5.4 / +10.1 / +5.4 ps |
| Shift mode (100 MHz), setup at SS: top / tile | 0 ps | +180.9 ps / +5.71 ns | +63.2 ps / +5.71 ns |
| Output ports, setup at SS / hold at FF | 0 ps | +146.2 / +21.0 ps | +113.4 / +18.3 ps |
| Clock slew at TT / largest port-register skew | 60 ps / 50.9 ps | 41.7 / 16.9 ps | 52.6 / 11.7 ps |
| Step of the tiles' clock arrivals, SS / FF | at most 30 ps | 13.9 / 14.3 ps | 12.4 / 15.2 ps |
| Cells, tile logic (placed) | at most 54,000 | 24,678 (28,144) | 35,466 (41,690) |
| Cells, top's own logic (placed) | at most 74,000 | 36,996 (64,972) | 36,714 (64,314) |
| Cells, all levels | about 230,000 | 234,420 | 320,442 |
| Die area, tile / top | 7,360 / 88,900 um2; 10,900 / 123,000 um2 | 7,356.1 / 88,810.6 um2 | 10,788.3 / 121,905.5 um2 |
| SLVT share, tile / top | at most 28% | 11.5% / 8.0% | 16.7% / 9.1% |
| Static drop, tile + top, VDD / VSS | at most 1.0 + 2.0 = 3.0% | 1.76% / 2.04% (est.) | 2.06% / 2.06% (est.) |
| Power at TT, workload, tile / top | none | 13.05 / 163.1 mW (est.) | 18.68 / 210.0 mW (est.) |
| Scan chains shifting, routed top | 36 | 36 of 36 | 36 of 36 |
| Four-state run at the minimum reset lengths, routed netlists | no control output unknown | 4 of 4 power-up orders | 4 of 4 power-up orders |
| Coverage, lines / branches, top | 90% | 99.5% / 99.0% | 99.5% / 99.0% |
| Mutants, all / control: top; tile | 85% / 70% | 26/30, 18/20; 27/30, 18/20 | 26/30, 18/20; 27/30, 18/20 (26/30 in run 46) |
| Sign-off verdict, release bars, tile / top | SIGNOFF PASS | PASS (28 passed) / PASS (30 passed) | PASS (28 passed) / PASS (30 passed) |

## Status

Releases 1.4 and 2.4 (commit d437beb) mend a fault that a four-state
simulation of the synthesized top of releases 1.3 and 2.3 showed: with both
resets applied together at their minimum lengths from unknown values,
`gram_tready` stayed unknown through every later reset (design review row
E3). ECO 4 lets a register reset set the pending flag of the core's reset
request, so that the register reset gives the request and its echo their
values; at power-up `rst_n` must fall before `reg_rst_n` rises (Lethem-MINV
Specification, sections 7.1 and 7.4). The four-state run now applies the
minimum lengths in four power-up orders, then each reset alone, on the RTL
and on the synthesized and routed netlists of both configurations, and it
fails on the top synthesized without ECO 4. Both tops were laid out again.
The top's ECO stage now moves a register whose clock pin is over the tree
builder's slew limit to the nearest leaf, and gives the clock cells that a
level lists another size; on the two-lane top it moved two registers and
resized one inverter on tile 4's clock branch, and on the one-lane top it
changed nothing. Release runs 48 (one lane, commit da8388f, whose build
inputs and record rows equal d437beb's) and 50 (two lanes, commit d437beb)
built both configurations from empty build folders in clean clones with the
release bars: SIGNOFF PASS at all four levels (tiles 28 checks passed, tops 30), with all nine own checks passing in each, and the final layouts byte for byte those of runs 45 and 49. `make handoff` and `make handoff-x2` then wrote 26
of 26 views each, and their checks passed (record "ECO 4: the register reset
gives the reset request its value"). Two effects of ECO 4 at the ports
were then added to the Interface's release history and to its outcomes of a
register reset, with no change to any design or test file: a core reset
whose `rst_n` falls within 8 `reg_clk` cycles of a register reset's end can
take 13 `reg_clk` cycles to `gram_tready`, and counter events raised until
the core side of the crossings leaves reset, at most 6 `reg_clk` + 8 `clk`
cycles after `reg_rst_n` rises, are lost (Lethem-MINV Interface, sections
7.2, 7.6 and 8; record "ECO 4", section 5).
`signoff/pending` is empty. These items stay open.

* The fault of row E1 needs a synchronizer that takes a change one edge
  late, so only the crossing bench, with its synchronizer model, shows it;
  the sign-off bench has no metastability. That bench joins the reset block,
  the register block, the crossings and the feeder, not the whole top, and
  the bounds of 10 and 13 `reg_clk` cycles to `gram_tready` after a core
  reset are derived with a metastable first stage in every synchronizer
  (Lethem-MINV Specification, section 7.1) and were measured at most 7.91
  and 10.54 cycles over 48,000 random episodes with ECO 4 (7.89 and 10.60
  with ECO 3).
* The two effects of ECO 4 at the ports after a register reset (13
  `reg_clk` cycles to `gram_tready` after a core reset that follows it
  closely, and events lost until the core side of the crossings leaves
  reset) are derived from the RTL and checked by no project test. The
  crossing bench's reopen check follows core resets only, and its status
  check cannot see an event that is dropped before it joins a group.
* The core's crossing leaves a core reset one `clk` edge after the last
  possible fall of the cut request (row E2). The tops' hold margins are
  +5.8 ps (one lane) and +5.4 ps (two lanes).
* The four-state runs are zero-delay. They show that the reset logic takes
  values from both resets at their minimum lengths in the four orders run;
  with a metastable synchronizer stage the echo of the reset request can
  come after a register reset of the minimum length has ended, and the
  crossings then leave reset later (Lethem-MINV Specification, section 7.4),
  which only the crossing bench exercises. A simulation in which `rst_n`
  stays unknown until after the register reset has ended, against the
  power-up rule, leaves the request unknown until the next register reset.
* The ECO stage's clock resize on the two-lane top names one instance of
  its routed tree (`clkbuf_3_1_0_clk`, found by reading runs 46 and 47). A
  change before the ECO stage that renames or resizes it stops the stage,
  and the list must then be derived again from the new layout.
* The two-lane top's layout flow lengthens the `clk` inputs' budgets by
  40 ps, because its timer counts them from a mean clock arrival 32 ps
  earlier than sign-off's; sign-off reads the budgets as specified.
* The SRAM has a typical timing view only, so its paths, the power and the
  drop are estimates (Lethem-MINV Integration Notes, known limits).
* Above a condition number of about 10^6 the output is not the inverse and
  has no flag. Above about 100 the root's error shows in random matrices
  (2.46e-3 at 3,737). Terms that meet the integration notes' rule at
  r = 2^-6 or 2^-10 keep the error within a derived 1.9e-3 or 8.7e-2, and
  the largest errors found are 2.94e-4 and 4.84e-3 (integration notes, known
  limits). `make accuracy` checks measured limits on seeded packets, not
  these bounds.
* The two-lane tile's mutant 15 cannot change its comparison, but whether
  the sign-off command proves it equivalent depends on the machine's load:
  proved in runs 40 and 50 (27 of 30 caught), a survivor in runs 42, 44 and
  46 (26 of 30, as in release 2.1).
* Mutants stand at the bar at the top (26 of 30 in both configurations). No
  legal case was found for any survivor. Mutant 109's bounded search is
  undecided from its first bank write, and its miter fails on a bad input
  (`make top-proofs-bad`, record "Release 2.1: test closure").
* Sign-off refuses a bench that binds into the design, so the collector
  margin and the survivors' bound checks run only in the project's checked
  bench (`make bench-checks`) and count for no mutant.

## Releases

The release notes are in `doc/releases.rst`. ECO 1's layout stage
(`flow/minv_eco1/`, `signoff/minv_eco1.toml`) is no longer built or run in
CI; it runs at commit b51b007 (release 2.1).

| Version | Commit | Change | Release run | Verdict |
|---|---|---|---|---|
| 1.0 | 8663df4 | first release, RTL frozen at 49cd6f5 | 22 | SIGNOFF PASS `minv_tile`, `minv` |
| 1.1 | 2816440 | ECO 1: CONTROL.ENABLE resets to 0 | 24 | SIGNOFF PASS `minv_tile`, `minv_eco1` |
| 2.0 | bf45bed | two-lane derivative | 26 | SIGNOFF PASS `minv_x2_tile`, `minv_x2` |
| 2.1 | 9574fa0 | test closure, no RTL or layout change | 28, 29 | SIGNOFF PASS at all four levels |
| 1.2, 2.2 | 0a9f6aa | ECO 2: crossing release after a core reset; `reg_rst_n` at least 5 cycles | 32, 33 | SIGNOFF PASS at all four levels |
| 1.3, 2.3 | c383a46 | ECO 3: reset request raised only after its echo has fallen; both tops laid out again | 39, 40 | SIGNOFF PASS at all four levels |
| 1.4, 2.4 | d437beb | ECO 4: a register reset raises the core's reset request; both tops laid out again, with clock changes in the ECO stage | 48, 50 | SIGNOFF PASS at all four levels |

## Test command

```
make ci
```

CI runs `make ci`: in three lanes of up to four threads, the unit tests, the
sign-off command's lock, design, bench, coverage and mutant checks on the
patched copy, the bad inputs of ECO 1 and ECO 2, the crossing bench with its
bad inputs (`make crossings`, `crossings-bad`, `crossings-fourstate`,
`crossings-fourstate-bad`), the four-state reset run at the minimum reset
lengths on the RTL and on the synthesized netlists of both configurations
with its bad inputs (`make fourstate`, `fourstate-bad`, `fourstate-synth`,
`fourstate-synth-bad` and their `-x2` forms), the two-lane derivative's
bench, synthesis and placement with the early sign-off and the equivalence
proof, the checked bench, the accuracy targets, the proofs and the bad input
of every own check. It ends with `ci: N passed, N failed`; at commit d43124f
it passed 45 of 45 steps in a clean clone with an empty HOME in about 15
minutes.

`make signoff` builds the one-lane levels to GDS from the patched copy, runs
the sign-off command and the own checks (`make signoff-checks`), and fails if any
failed; `make signoff-x2` does so at two lanes. `make handoff` and `make
handoff-x2` write the views of the Lethem-MINV Integration Notes.

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Verilator, Yosys with SymbiYosys, Python 3 with numpy, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists by step.

## Repository

`rtl/` and `tb/` hold the RTL and top testbench of release 1.0, `eco/` and
`derivative/` the patches of ECO 1 to ECO 4 and of the two-lane copy, `model/` and `tests/` the
reference model, cases, unit tests, crossing bench, proofs and bound checks, `constraints/`
and `flow/` the SDC and layout scripts, `scripts/` the own checks, `signoff/`
and `designs/` the sign-off configurations and locked limits, `doc/` the
specification, interface, integration notes, design review and release
notes, `runs/` the run records and `tools/` the tool-specific files.
