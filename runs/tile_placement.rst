===========================
Tile placement, first paths
===========================

1 Runs
======

The first placements of the tile went through global placement, repair and
detailed placement (``make place-tile``), with scan flip-flops and four
stitched chains, the tile's constraints in the layout mode, the 5% derates and
30 ps of setup uncertainty. Timing is at the slow corner with ideal clocks and
estimated wires. The RTL changed between the runs, which the table names by
commit.

=========== ======= ================ ========= ========= ============
RTL         Lanes   Stage            WNS (ps)  TNS (ps)  Endpoints
=========== ======= ================ ========= ========= ============
0f9086b     2       detailed place   -37.0     -481.8    36
74a6eb2     1       detailed place   -6.0      -24.7     5
ddf2093     1       detailed place   +13.8     0         0
ddf2093     1       timing repair    +42.2     0         0
=========== ======= ================ ========= ========= ============

2 Worst paths
=============

At two lanes (0f9086b) the root's product ``scaled_low`` missed by 37 ps. It
multiplies the 24-bit mantissa by one byte of the squared seed in one cycle,
and the byte's bits fan out to 21 gates each before a ripple of full adders.

::

    u_rsqrt/square[4]/QN (SDFHx2_SL)      61.9   fanout 7
    u_rsqrt/_3942_/Y (INVx2_SL)          104.9   fanout 21
    u_rsqrt/_3943_/Y (OA33x2_SL)         173.9   fanout 21
    u_rsqrt/_4183_/SN (FAx1_R)           346.5
    ...
    u_rsqrt/scaled_low[34]/D             975.4   required 938.4, slack -37.0

The lane products ``im_im_high`` (24 by 12 bits, -29 ps) and the sum
``summed_re`` (-12 ps) came next. The scan flip-flop's setup time of 48.6 ps
is part of every such path.

At one lane (74a6eb2) the lane product ``re_im_low`` missed by 6 ps. The
operand's select reaches 52 partial-product gates through one INVx4 (51 ps)
ahead of four full adders and the final carry.

::

    g_lanes_one.u_lane/operand_b[27]/QN (SDFHx1_SL)   79.9   fanout 5
    g_lanes_one.u_lane/_17644_/Y (INVx4_SL)          297.8   fanout 52
    g_lanes_one.u_lane/_19176_/Y (AO332x1_R)         390.1
    ...
    g_lanes_one.u_lane/re_im_low[35]/D               961.6   slack -6.0

The root's ``refined_low`` (the seed times the correction) missed by 5 ps the
same way, from ``correction_seed[3]`` through gates of fan-out 13 and 14.

3 Cause and fix
===============

The misses are single-cycle products whose select or operand bits fan out
widely. The RTL shortened the root's multiplies after these runs (c73315b),
and at ddf2093 the tile meets after detailed placement. The flow then repairs
timing once more after detailed placement, which leaves 42 ps.

4 Unchecked
===========

Hold and clock skew were not timed, since there is no clock tree yet. The
chain-input hold budget of -15 ps is padded only once the tree is built.
