=================================
Top clock tree, routing and drop
=================================

1 Runs
======

The top was taken from placement through clock tree, global and detailed
routing to its final report, first on the placed tile's views and then on the
views of the routed tile. Timing is the flow's own: slow corner for setup and
fast corner for hold, estimated wires after the tree and at global route, and
the flow's extraction after detailed route. The drop is the flow's own
analysis at the slow corner, fed over all M9 straps, with the tiles drawing
nothing, so it is an estimate that sign-off's analysis replaces. Times are in
ps.

The table gives the deciding runs in order.

=== ========================== ============ ======= ======= ========= ===== ========= =========
No. Run                        Stage        WNS     Hold    Overflow  DRC   Hold bufs Drop
=== ========================== ============ ======= ======= ========= ===== ========= =========
1   placed tile views          clock tree   -53.4   +10.0   --        --    7,977     --
2   same, tile pin of a        global route --      --      151       --    --        --
    buffered tree
3   routed tile views          final        +48.8   +5.0    394       37    13,475    125 %
4   channels fed over M7       final        +30.4   -5.8    176       7     9,845     4.2 %
5   hold repaired after route  final        +29.6   +5.1    176       7     10,904    4.2 %
=== ========================== ============ ======= ======= ========= ===== ========= =========

2 Clock tree
============

The tree builder balances the eight tile clock pins against the insertion
delay that the tiles' timing views give (min and max clock tree paths), and
its skew is bounded at 30 ps, or it spends skew on data paths. The SRAM clock
pins leave the clock net before the tree is built and join the nearest
register leaf after it, so the SRAMs are clocked with the registers that load
and read them and not on one tree with the tiles.

The placed tile has no tree, so its clock pin carried its whole clock net
(1.58 pF) in the first views. The builder then drove each tile pin with a slew
of about 1 ns and balanced the whole top to it (latency 839 to 1,051 ps, 35
levels). The interim runs used a copy of those views with a 5 fF pin and an
assumed insertion of 150 ps, and the builder put the tile pins 150 ps ahead of
the registers as intended. The routed tile's views give 12 fF and tables of
insertion (about 175 ps slow, 104 ps fast).

The clock report gives each tile pin's arrival, the insertion at its slew,
and the arrival at the tile's registers against the top's register mean, on
the routed tile's views after the tree (run 5, estimated wires):

::

    Clock clk at SS, 4_cts.odb, wires placement, times in ps
    Mean arrival at the top's registers      425.1
    Tile                         Pin      Slew   Insertion   Registers     To mean     To west
    g_tile[2].u_tile           226.2      32.7       181.4       407.6       -17.5       -17.3
    g_tile[3].u_tile           245.6      33.0       181.4       427.0         1.9        19.5
    Largest step between neighbours           19.5 (limit 30)
    Spread over all tile pins                 21.3

    Clock clk at FF
    Mean arrival at the top's registers      238.1
    Largest step between neighbours           16.5 (limit 30)
    Spread over all tile pins                 20.2

On the routed top, with extracted wires, the steps between neighbours are
8.4 ps at the slow corner and 4.1 ps at the fast one. The tree is faster there
than its estimate, and the tile branches more so: the tiles' registers come
46 to 59 ps after the top's register mean at the slow corner (35 to 42 ps at
the fast one), where the tree builder aimed at none. Timing at both levels
meets with that offset.

::

    Clock clk at SS, 6_final.odb, wires extracted, times in ps
    Mean arrival at the top's registers      249.4
    Tile                         Pin      Slew   Insertion   Registers     To mean     To west
    g_tile[2].u_tile           127.2      30.8       181.1       308.3        58.9         3.4
    g_tile[7].u_tile           114.1      30.8       181.1       295.2        45.8        -4.4
    Largest step between neighbours            8.4 (limit 30)

Flat timing over both levels (the tile's routed netlist and parasitics under
each instance, the top's netlist and its extraction) gives the chain hops
between neighbouring tiles at least 70.9 ps of hold at the fast corner, against
the 15 ps that the tile constraints budget at each side.

=========== ====== ============ ========== ============
Mode        Corner Setup WNS    Hold WNS   Chain hold
=========== ====== ============ ========== ============
func        SS     +26.3        +9.5       +175.1
func        FF     +234.2       +5.1       +70.9
shift       SS     +134.7       +9.5       +175.1
shift       FF     +543.0       +5.1       +70.9
=========== ====== ============ ========== ============

3 Routing
=========

Global routing found no access point on any of the 1,112 SRAM pins. Turned to
face south, the pins can only be reached by a via from M5, and the kit's
abstract covers them with its M4 obstruction and runs its M4 supply pins to
48 nm of them. The layout reads a copy of the abstract in which both start
96 nm in from the pin edge, and every pin then has access.

On the first global route repair buffered 13,078 nets into or over the tiles
against crosstalk (13,642 buffers), which no limit asks for. That repair is
off, and global routing then inserted 29 buffers. Overflow after global
routing stays at a few hundred tracks over the adjusted capacity with free
tracks left, and detailed routing closes every signal net.

The first detailed route (run 3) left 37 spacing faults between the 1.6 um M8
and M9 straps, which need 1.0 um, and they now stand 1.2 um apart. The route
of run 4 leaves seven M4 faults, one at the west edge of tiles 1 to 7, where
the net of ``west_out_data[17]`` meets the tile's abstract. The pin (0 to
84 nm, 29.568 to 29.592 um) abuts an M4 obstruction of the abstract
at its east end, so no wire reaches it without a spacing fault.

::

    violation type: Metal Spacing
        srcs: net:_3189_ inst:g_tile\[1\].u_tile
        bbox = (86.4000, 31.7520) - (86.4840, 31.7760) on Layer M4

4 Drop
======

In run 3 the flow's drop analysis gave 125% of the supply. The channels
between the tiles have no M6 straps, so their cells reached the grid only
over M5 straps that run 100 um past the tile row. The M7 straps now repeat
eight times in a tile pitch, with a pair in the middle of every channel, the
rails take via stacks to them, and the M5 pairs stand between the M7 pairs,
since an M5 strap of the other net under an M7 strap cut the stacks. Above
the tile row the stacks' M6 pads stood 65 nm from the M6 straps (205 spacing
faults), and a hook after the grid takes them out there. The drop fell to
4.2% on VDD and 2.9% on VSS (77 mW, tiles not counted).

5 Unchecked
===========

Sign-off's drop analysis, with each tile's own power and the bump feed
points, and DRC of the merged GDS, are recorded in the sign-off record.
