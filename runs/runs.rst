===========
Run records
===========

1 Runs
======

Each row is a run that decided something, in the order in which the runs were
made, with its record named. Timing is at the slow corner (SS, 0.63 V, 100 C)
on the placed database, with ideal clocks, estimated wires, the 5% derates,
30 ps of setup uncertainty, scan flip-flops and clock gates. Hold is the fast
corner's under ideal clocks. A routed run gives sign-off's timing instead, on
the built tree and extracted wires. Overflow (tracks over capacity after
global routing) and DRC (the router's violations) come from routing. Area is
the die's.

The table gives the figures at the stage that each run reached. Times are in
ps and areas in um2.

=== ================= ====== ======= ================ ======== ========== ====== ========= ===== ========
No. Record            Level  RTL     Stage reached    WNS      TNS        Hold   Overflow  DRC   Area
=== ================= ====== ======= ================ ======== ========== ====== ========= ===== ========
0   r01 (first        tile   6f2fddf synthesis        -69      --         --     --        --    --
    synthesis)
1   tile_placement    tile   0f9086b detailed place   -37.0    -481.8     --     --        --    10,724
2   tile_placement    tile   74a6eb2 detailed place   -6.0     -24.7      --     --        --    7,356
3   tile_lanes        tile   ddf2093 timing repair    +28.4    0          --     --        --    10,788
4   tile_lanes        tile   ddf2093 timing repair    +42.2    0          +2.5   --        --    7,356
5   top_placement     top    d9e5ba7 detailed place   -249.6   -388,265   --     --        --    88,811
6   top_placement     top    d9e5ba7 detailed place   -452.3   -854       --     --        --    88,811
7   top_placement     top    d9e5ba7 timing repair    met      0          --     --        --    88,811
8   top_placement     top    ddf2093 timing repair    +20.3    0          +4.0   --        --    88,811
9   top_placement     top    ddf2093 timing repair    +13.8    0          +4.0   --        --    88,811
10  tile_routed       tile   c3c4864 timing repair    +44.2    0          --     --        --    7,356
11  tile_routed       tile   c3c4864 GDS              +45.0    0          +8.2   46        0     7,356
12  tile_routed       tile   c3c4864 GDS              +32.9    0          +9.9   223       0     7,356
13  top_route         top    c3c4864 clock tree       -53.4    -17,376    +10.0  --        --    88,811
14  top_route         top    c3c4864 global route     --       --         --     151       --    88,811
15  top_route         top    c3c4864 final report     +48.8    0          +5.0   394       37    88,811
16  top_route         top    c3c4864 final report     +30.4    0          -5.8   176       7     88,811
17  top_route         top    c3c4864 GDS              +29.6    0          +5.1   176       7     88,811
18  top_frozen        top    49cd6f5 sign-off         -1.3     -3.1       -3.2   --        --    88,811
19  top_closed        top    49cd6f5 sign-off         +45.3    0          +3.5   --        8,050 88,811
20  top_closed        top    49cd6f5 GDS              --       --         --     --        --    88,811
21  closure           tile   49cd6f5 sign-off         +34.4    0          +9.8   --        0     7,356
21  closure           top    49cd6f5 sign-off         +77.6    0          +5.6   --        0     88,811
22  release           tile   49cd6f5 sign-off         +34.4    0          +9.8   --        0     7,356
22  release           top    49cd6f5 sign-off         +77.6    0          +5.6   --        0     88,811
23  eco1              top    eco1    sign-off         +77.6    0          +5.6   --        0     88,811
24  eco1              tile   49cd6f5 sign-off         +34.4    0          +9.8   --        0     7,356
24  eco1              top    eco1    sign-off         +77.6    0          +5.6   --        0     88,811
25  x2_closure        x2     x2      sign-off         +35.3    0          +10.1  --        0     10,788
    (development)     tile
25  x2_closure        x2 top x2      sign-off         +26.1    0          +5.4   --        0     121,905
26  x2_closure        x2     x2      sign-off         +35.3    0          +10.1  --        0     10,788
    (release 2.0)     tile
26  x2_closure        x2 top x2      sign-off         +26.1    0          +5.4   --        0     121,905
27  x2_closure        tile   49cd6f5 sign-off         +34.4    0          +9.8   --        0     7,356
    (release 1.1
    rebuilt)
27  x2_closure        top    eco1    sign-off         +77.6    0          +5.6   --        0     88,811
28  release21         x2     x2      sign-off         +35.3    0          +10.1  --        0     10,788
    (release 2.1)     tile
28  release21         x2 top x2      sign-off         +26.1    0          +5.4   --        0     121,905
29  release21         tile   49cd6f5 sign-off         +34.4    0          +9.8   --        0     7,356
    (release 2.1)
29  release21         top    eco1    sign-off         +77.6    0          +5.6   --        0     88,811
30  eco2              top    eco2    sign-off         +52.4    0          +12.4  --        --    88,811
    (development)
30  eco2              x2 top eco2    sign-off         +5.5     0          +4.8   --        --    121,905
    (development)
31  eco2 (record)     tile   eco2    sign-off         +34.4    0          +9.8   --        0     7,356
31  eco2 (record)     top    eco2    sign-off         +25.7    0          +3.4   --        0     88,811
31  eco2 (record)     x2     eco2    sign-off         +35.3    0          +10.1  --        0     10,788
                      tile
31  eco2 (record)     x2 top eco2    sign-off         +4.2     0          +4.9   --        0     121,905
32  eco2              x2     eco2    sign-off         +35.3    0          +10.1  --        0     10,788
    (release 2.2)     tile
32  eco2              x2 top eco2    sign-off         +4.2     0          +4.9   --        0     121,905
33  eco2              tile   eco2    sign-off         +34.4    0          +9.8   --        0     7,356
    (release 1.2)
33  eco2              top    eco2    sign-off         +25.7    0          +3.4   --        0     88,811
34  eco3 (record)     tile   eco3    sign-off         +34.4    0          +9.8   --        0     7,356
34  eco3 (record)     top    eco3    sign-off         +52.1    0          +2.5   --        0     88,811
34  eco3 (record)     x2     eco3    sign-off         +35.3    0          +10.1  --        0     10,788
                      tile
34  eco3 (record)     x2 top eco3    sign-off         +41.2    0          -0.3   --        0     121,905
35  eco3              x2 top eco3    sign-off         -12.8    --         +7.1   --        --    121,905
    (development)
36  eco3              x2 top eco3    sign-off         -17.5    --         +4.6   --        --    121,905
    (development)
37  eco3              x2 top eco3    sign-off         +51.7    0          +11.0  --        --    121,905
    (development)
38  eco3 (record)     x2     eco3    sign-off         +35.3    0          +10.1  --        0     10,788
                      tile
38  eco3 (record)     x2 top eco3    sign-off         +51.7    0          +11.0  --        0     121,905
39  eco3              tile   eco3    sign-off         +34.4    0          +9.8   --        0     7,356
    (release 1.3)
39  eco3              top    eco3    sign-off         +52.1    0          +2.5   --        0     88,811
40  eco3              x2     eco3    sign-off         +35.3    0          +10.1  --        0     10,788
    (release 2.3)     tile
40  eco3              x2 top eco3    sign-off         +51.7    0          +11.0  --        0     121,905
41  eco3              tile   eco3    sign-off         +34.4    0          +9.8   --        0     7,356
41  eco3              top    eco3    sign-off         +52.1    0          +2.5   --        0     88,811
42  eco3              x2     eco3    sign-off         +35.3    0          +10.1  --        0     10,788
                      tile
42  eco3              x2 top eco3    sign-off         +51.7    0          +11.0  --        0     121,905
45  eco4 (record)     tile   eco4    sign-off         +34.4    0          +9.8   --        0     7,356
45  eco4 (record)     top    eco4    sign-off         +82.7    0          +5.8   --        0     88,811
46  eco4              x2     eco4    sign-off         +35.3    0          +10.1  --        0     10,788
                      tile
46  eco4              x2 top eco4    sign-off         +60.4    0          +5.4   --        0     121,905
47  eco4              x2 top eco4    sign-off         --       --         --     --        --    121,905
    (development)
48  eco4              tile   eco4    sign-off         +34.4    0          +9.8   --        0     7,356
    (release 1.4)
48  eco4              top    eco4    sign-off         +82.7    0          +5.8   --        0     88,811
49  eco4 (record)     x2 top eco4    sign-off         +60.4    0          +5.4   --        0     121,905
50  eco4              x2     eco4    sign-off         +35.3    0          +10.1  --        0     10,788
    (release 2.4)     tile
50  eco4              x2 top eco4    sign-off         +60.4    0          +5.4   --        0     121,905
=== ================= ====== ======= ================ ======== ========== ====== ========= ===== ========

Run 0 gives the worst slack that synthesis estimates at one lane. Runs 1 and
3 have two lanes per tile, the others one. A dash marks a figure
that the run did not measure. Run 7 reached a shortest period of 975.6 ps. Run 9 keeps the top's M6 straps off the tiles.
Run 10 places the tile's datapath registers in bit-slice columns. Run 11 is
that tile routed, with sign-off's timing on extracted wires and hold at the
fast corner; it missed only the static drop (3.4%). Run 12 has the wider M5
grid and passes sign-off. Runs 13 and 14 rest on the placed tile's views,
runs 15 to 17 on those of the routed tile, with the flow's extraction after
detailed routing. Run 18 is the top rebuilt from
the frozen RTL, with sign-off's timing on extracted wires. Run 19 is the top
with the new grid, SRAM clock buffers and abstract; its DRC column gives
the markers that sign-off's deck counted beyond the stock classes (35 V4 and
8,015 V6). Run 20 fixes those and has no sign-off. Run 21 rebuilds both
levels with the list of barred cells applied in every stage that resizes;
the tile signs off, and the top fails only on stale pending rows, open
mutants and a levels check that overlapped the tile's run. Run 22 is
release 1.0: both levels from a clean checkout of commit 8663df4 through
``make signoff`` with the release bars, SIGNOFF PASS at both.
Run 23 is ECO 1 (CONTROL.ENABLE resets to 0) on a rebuild of release 1.0's
routed top, whose RTL column names the patch; it decided the ECO's stage and
bounds and passed the sign-off of ``minv_eco1``. Run 24 is release 1.1: the
tile, release 1.0's top and ECO 1 from a clean checkout of commit 2816440
through ``make signoff`` with the release bars, SIGNOFF PASS for
``minv_tile`` and ``minv_eco1`` (record "ECO 1").

Runs 25 to 27 belong to the two-lane derivative (release 2.0), whose RTL
column names its sources, release 1.1's RTL with ``LANES`` = 2 (record
"Two-lane derivative: first synthesis and floorplan"). Run 25 is its
development run, in which the first sign-off of the tile failed only on its
missing record row and the top's power, drop and levels checks, started
before the tile's report existed, passed when run again alone. Run 26 is
release 2.0: both derivative levels from a clean checkout of commit bf45bed
through ``make signoff-x2`` with the release bars, with layouts byte for
byte those of run 25. Run 27 rebuilds release 1.1 from a clean checkout of
the same commit through ``make signoff`` with the release bars (record
"Two-lane derivative: layout and closure").

Runs 28 and 29 are release 2.1 at commit 9574fa0, which changes no RTL and
no layout: ``make signoff-x2`` and ``make signoff`` with the release bars
from clean clones, SIGNOFF PASS at all four levels, nine own checks passed,
and every final DEF byte for byte that of runs 26 and 27 (record "Release
2.1: test closure").

Runs 30 to 33 are ECO 2 (record "ECO 2: crossing release after a reset").
Run 30 is the development layout of both tops at commit 09aa6b1's RTL, with
sign-off's logic and timing groups only; its two-lane top failed the
crossings check on a scan chain that ended on a synchronizer's first stage,
and its RTL column names the first version of the patch. Run 31 built both
configurations from empty build folders at commit 1d3bfe8 and signed them
off with ``--record``. Runs 32 and 33 are releases 2.2 and 1.2: the same
builds signed off with the release bars at commit 0a9f6aa, which adds the
recorded figures and documents and rebuilt nothing.

Runs 34 to 37 are ECO 3 (record "ECO 3: reset request after its echo").
Run 34 built both configurations from empty build folders at commit
c1e9d82 with ``--record``; the one-lane levels and the two-lane tile passed,
and the two-lane top failed hold by 0.3 ps and the clock slew limit (80.8
ps at TT). Runs 35 to 37 are development layouts of the two-lane top in a
copy of run 34's build folder, with sign-off's slack, clocks and electrical
groups only (a slew limit for the tree builder, then the ECO's hold margin,
then a layout margin on the clk inputs' budgets); the one-lane top's layout
came out byte for byte that of run 34 in runs 36 and 37. Run 38 built the
two-lane configuration from an empty build folder at commit 2e70b97 with
``--record``. Runs 39 and 40 are releases 1.3 and 2.3: both configurations
built again from empty build folders at commit c383a46 with the release
bars, with final DEFs byte for byte those of runs 34 and 38. Runs 41 and 42
built both configurations again from empty build folders at commit c8ee771,
which mends the stamp rule that failed an integration run, with the release
bars and the same final DEFs. Runs 43 and 44 built them again from empty build folders at
commit 28c7729 on a new machine with the release bars and gave the same
verdicts and record figures. Runs 34 and 38 wrote the rows of ``minv`` and ``minv_x2`` again; the tiles' rows did not
change. Runs 45 to 50 (record "ECO 4: the register reset gives the reset request
its value") lay both tops out again with ECO 4: run 46 failed the two-lane
top on clock slew, run 47 rebuilt it from the ECO stage with its clock pin
moves and passed that group before it was stopped, and run 49 added the
clock resize and wrote the two-lane top's rows; run 45 wrote the one-lane
top's. Runs 48 and 50 are the release runs of releases 1.4 and 2.4.

The sign-off command keeps its record of each level's main figures in
``runs/signoff.csv``, one row for each level and figure with no run column,
and holds every release run to it within 2%. The rows of ``minv_x2_tile`` and
``minv_x2`` were written from run 25, those of ``minv_eco1`` from run 23 and
those of ``minv_tile`` from runs 12 and 21. Every figure of these four levels
in the reports of runs 28 and 29, rounded to the file's six digits, equals
its row (60 of 60), and the record checks of both runs passed with no figure
missing, so the file already holds the rows of release 2.1's runs and was not
written again. Run 31 wrote the rows of ``minv`` and ``minv_x2`` again, since
the tops' setup slack had moved by more than 2% of the period; the tiles'
rows did not change.

Two records stand beside the table, since their runs judge the RTL and the
testbench rather than a layout: "Top synthesis by unit" (the frozen RTL's top
synthesized once more and counted by unit) and "Mutants at the top level"
(the mutant runs before and after the directed cases, 25 and 26 of 30).
