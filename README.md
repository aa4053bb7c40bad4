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
| One lane | `minv_tile` / `minv` | 128 cycles (7.68 M matrices/s) | 4 | 1.3 (ECO 1 to ECO 3) |
| Two lanes | `minv_x2_tile` / `minv_x2` | 64 cycles (15.36 M matrices/s) | 2 | 2.3 (ECO 1 to ECO 3) |

<img src="runs/top_routed_units.png" width="640" alt="Routed one-lane top, cells coloured by unit">

The routed one-lane top of release 1.3, its eight tiles below the SRAM row
(drawn by `make picture-top` from the layout of run 34, which the release
run 39 rebuilt byte for byte).

## Targets

The table sets the specification's targets against the release runs of
releases 1.3 and 2.3 at commit c383a46, run 39 for one lane and run 40 for
two, read from their sign-off reports and own-check logs (record "ECO 3:
reset request after its echo"). The tiles' figures are unchanged from
release 2.1. The diagonal path comes from the unit tests. Figures marked
(est.) rest on the SRAM's typical-only view.

| Target | Bar (one / two lanes) | One lane, run 39 | Two lanes, run 40 |
|---|---|---|---|
| Interval x lanes | at most 128; interval at most 128 / 64 | 128 x 1 | 64 x 2 |
| Diagonal path | at most 14 cycles | 13 to 14 (unit chain test) | 13 (`make x2-unit`) |
| Setup at SS, `func`: top / tile / flat | 0 ps | +52.1 / +34.4 / +34.3 ps | +51.7 / +35.3 / +39.9 ps |
| Hold at FF, `func` and `shift`: top / tile / flat | 0 ps | +2.5 / +9.8 / +2.5 ps | +11.0 / +10.1 / +11.0 ps |
| Shift mode (100 MHz), setup at SS: top / tile | 0 ps | +165.1 ps / +5.71 ns | +142.0 ps / +5.71 ns |
| Output ports, setup at SS / hold at FF | 0 ps | +179.5 / +17.9 ps | +167.6 / +27.7 ps |
| Clock slew at TT / largest port-register skew | 60 ps / 50.9 ps | 33.9 / 19.7 ps | 39.4 / 19.7 ps |
| Step of the tiles' clock arrivals, SS / FF | at most 30 ps | 15.8 / 7.3 ps | 18.2 / 15.3 ps |
| Cells, tile logic (placed) | at most 54,000 | 24,678 (28,144) | 35,466 (41,690) |
| Cells, top's own logic (placed) | at most 74,000 | 36,768 (63,919) | 36,675 (67,955) |
| Cells, all levels | about 230,000 | 234,192 | 320,403 |
| Die area, tile / top | 7,360 / 88,900 um2; 10,900 / 123,000 um2 | 7,356.1 / 88,810.6 um2 | 10,788.3 / 121,905.5 um2 |
| SLVT share, tile / top | at most 28% | 11.5% / 6.9% | 16.7% / 5.0% |
| Static drop, tile + top, VDD / VSS | at most 1.0 + 2.0 = 3.0% | 1.76% / 2.03% (est.) | 2.09% / 2.07% (est.) |
| Power at TT, workload, tile / top | none | 13.05 / 163.6 mW (est.) | 18.68 / 210.1 mW (est.) |
| Scan chains shifting, routed top | 36 | 36 of 36 | 36 of 36 |
| Coverage, lines / branches, top | 90% | 99.5% / 99.0% | 99.5% / 99.0% |
| Mutants, all / control: top; tile | 85% / 70% | 26/30, 18/20; 27/30, 18/20 | 26/30, 18/20; 27/30, 18/20 (26/30 in runs 42 and 44) |
| Sign-off verdict, release bars, tile / top | SIGNOFF PASS | PASS (28 passed) / PASS (30 passed) | PASS (28 passed) / PASS (30 passed) |

## Status

Releases 1.3 and 2.3 mend the loss of an image write after two close core
resets (ECO 3, design review row E1) and lay both tops out again; the
two-lane top's setup margin rose from +4.2 to +51.7 ps. Release runs 39 (one lane) and 40 (two lanes) built both configurations from empty build folders in clean clones at commit c383a46 and gave SIGNOFF PASS at all four levels with the release bars (tiles 28 checks passed, tops 30), with all nine own checks passing in each and final layouts byte for byte those recorded in runs 34 and 38. `make handoff` and `make handoff-x2` then wrote 26 of 26 views each, and their checks passed.
Commit c8ee771 mends the stamp rule of the Makefile, which failed one step of
an integration run when two lanes hashed one stamp at once; runs 41 and 42
built both configurations again at that commit from empty build folders with
the release bars and gave the same verdicts, own checks and final layouts
(record "ECO 3: reset request after its echo"). Runs 43 and 44 did the same
at commit 28c7729 on a new machine, with the same verdicts, own checks and
figures.
`signoff/pending` is empty. These items stay open.

* The fault of row E1 needs a synchronizer that takes a change one edge
  late, so only the crossing bench, with its synchronizer model, shows it;
  the sign-off bench has no metastability. That bench joins the reset block,
  the register block, the crossings and the feeder, not the whole top, and
  the bounds of 10 and 13 `reg_clk` cycles to `gram_tready` after a core
  reset are derived with a metastable first stage in every synchronizer
  (Lethem-MINV Specification, section 7.1) and were measured at most 7.89
  and 10.60 cycles over 48,000 random episodes.
* The core's crossing leaves a core reset one `clk` edge after the last
  possible fall of the cut request (row E2). The one-lane top's hold margin
  is +2.5 ps.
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
  proved in run 40 (27 of 30 caught), a survivor in runs 42 and 44 (26 of
  30, as in release 2.1).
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

## Test command

```
make ci
```

CI runs `make ci`: in three lanes of up to four threads, the unit tests, the
sign-off command's lock, design, bench, coverage and mutant checks on the
patched copy, the bad inputs of ECO 1 and ECO 2, the crossing bench with its
bad inputs (`make crossings`, `crossings-bad`, `crossings-fourstate`,
`crossings-fourstate-bad`), the two-lane derivative's bench, synthesis and
placement with the early sign-off and the equivalence proof, the checked
bench, the accuracy targets, the proofs and the bad input of every own
check. It ends with `ci: N passed, N failed`; at commit c8ee771 it passed 40
of 40 steps in a clean clone in 17.3 minutes.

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
`derivative/` the patches of ECO 1 to ECO 3 and of the two-lane copy, `model/` and `tests/` the
reference model, cases, unit tests, crossing bench, proofs and bound checks, `constraints/`
and `flow/` the SDC and layout scripts, `scripts/` the own checks, `signoff/`
and `designs/` the sign-off configurations and locked limits, `doc/` the
specification, interface, integration notes, design review and release
notes, `runs/` the run records and `tools/` the tool-specific files.
