======================
Lethem-MINV Interface
======================

1. Top Ports
============

The top (``minv``) has the ports listed below. Every port is sampled or
launched on the rising edge of its clock. The side is the edge of the top
outline where the pin is placed.

=================== ===== ===== ======== ====== =========================================
Name                Width Dir   Clock    Side   Description
=================== ===== ===== ======== ====== =========================================
clk                 1     in    n/a      north  core clock, 983.04 MHz
rst_n               1     in    async    north  core reset, active low
gram_tdata          128   in    clk      north  Gram entries, four per beat
gram_tuser          6     in    clk      north  [4:0] exponent E, [5] start of packet
gram_tvalid         1     in    clk      north  beat valid
gram_tlast          1     in    clk      north  last beat of a packet
gram_tready         1     out   clk      north  feeder accepts the beat
inv_tdata           128   out   clk      east   inverse entries, four per beat
inv_tuser           11    out   clk      east   [7:0] eo, [8] pivot, [9] saturation,
                                                [10] start of packet
inv_tvalid          1     out   clk      east   beat valid
inv_tlast           1     out   clk      east   last beat of a packet
inv_tready          1     in    clk      east   receiver accepts the beat
reg_clk             1     in    n/a      west   register clock, 245.76 MHz
reg_rst_n           1     in    async    west   register reset, active low
reg_req             1     in    reg_clk  west   access request
reg_we              1     in    reg_clk  west   1 write, 0 read
reg_addr            8     in    reg_clk  west   byte address, word aligned
reg_wdata           32    in    reg_clk  west   write data
reg_ack             1     out   reg_clk  west   access done, one-cycle pulse
reg_rdata           32    out   reg_clk  west   read data, valid with reg_ack
scan_en             1     in    clk      south  scan shift enable
test_mode           1     in    clk      south  test mode, enables every clock gate
scan_in             36    in    clk      south  scan chain inputs
scan_out            36    out   clk      south  scan chain outputs
=================== ===== ===== ======== ====== =========================================

Chain c of tile k uses ``scan_in[4k+c]`` and ``scan_out[4k+c]``, and the top's
own chains use indices 32 to 35. Chain 35 ends in the register domain behind
a lockup latch, so ``scan_out[35]`` is launched by ``reg_clk``. In ``func``
mode ``scan_en`` and ``test_mode`` must be 0.

The time that each group of ports leaves to the outside of the block is
listed below. It counts from the clock's mean arrival at the block's
registers and applies to inputs and outputs alike.

====================== ========== ============= =============
Ports                  Clock      func          shift
====================== ========== ============= =============
gram_*                 clk        405 ps        3.0 ns
inv_*                  clk        510 ps        3.0 ns
reg_* (not reg_clk)    reg_clk    1,830 ps      3.0 ns
scan_*, test_mode      clk        405 ps        3.0 ns
scan_out[35]           reg_clk    1,830 ps      3.0 ns
====================== ========== ============= =============

Outputs drive 4 fF, and the ``inv_*`` outputs 10 fF.

2. Tile Ports
=============

The tile (``minv_tile``) has the ports listed below. Every chain output
leaves from a register and every chain input enters a register, so a path
between two tiles is a register, a channel and a register.

=================== ===== ===== ======== ====== =========================================
Name                Width Dir   Clock    Side   Description
=================== ===== ===== ======== ====== =========================================
clk                 1     in    n/a      north  core clock
rst_n               1     in    clk      north  synchronous reset from the reset tree
tile_index          3     in    static   north  position k in the chain, tied at the top
feed_data           64    in    clk      north  matrix entries into tile 0
feed_valid          1     in    clk      north  feed beat valid
result_data         32    out   clk      north  result beats to the collector
result_valid        1     out   clk      north  result beat valid
west_in_data        64    in    clk      west   forward chain from tile k-1
west_in_valid       1     in    clk      west   forward beat valid
west_out_data       64    out   clk      west   back chain to tile k-1
west_out_valid      1     out   clk      west   back beat valid
east_out_data       64    out   clk      east   forward chain to tile k+1
east_out_valid      1     out   clk      east   forward beat valid
east_in_data        64    in    clk      east   back chain from tile k+1
east_in_valid       1     in    clk      east   back beat valid
scan_en             1     in    clk      south  scan shift enable
test_mode           1     in    clk      south  test mode
scan_in             4     in    clk      south  scan chain inputs
scan_out            4     out   clk      south  scan chain outputs
=================== ===== ===== ======== ====== =========================================

The data ports carry chain values in the format of Lethem-MINV
Specification, section 2.3, in the stream orders of its section 4.2. The
east pins are in the same order as the west pins. Tile 0 takes its matrix
from ``feed_*`` and ignores ``west_in_*``, and its west output is left open
at the top. Tile 7 ignores ``east_in_*`` and never raises
``east_out_valid``.

3. Gram Input Stream
====================

A beat is transferred on a rising edge of ``clk`` where ``gram_tvalid`` and
``gram_tready`` are both 1. The sender must hold ``gram_tdata``,
``gram_tuser`` and ``gram_tlast`` stable, with ``gram_tvalid`` high, until
the beat is transferred. ``gram_tready`` can change in any cycle.

A tone is one packet of nine beats. Field f of beat b (f = 0 to 3, b = 0 to
8) holds entry 4b + f of the upper triangle in row order, (0,0), (0,1) ...
(0,7), (1,1) ... (7,7). Each 32-bit field carries its entry as below.

======== ====================================================
Bits     Contents
======== ====================================================
15:0     real part, 16-bit two's complement
31:16    imaginary part, 16-bit two's complement
======== ====================================================

The bits of ``gram_tuser`` are used as below.

======== ============================================================
Bits     Contents
======== ============================================================
4:0      tone exponent E, unsigned, read from the first beat only
5        start of packet, 1 on the first beat and 0 on the others
======== ============================================================

The feeder accepts a packet as a tone only when it is exactly nine beats,
the first beat has ``gram_tuser[5]`` = 1, beats 2 to 9 have it 0, and
``gram_tlast`` is 1 on beat 9 and 0 on the others. Any other packet is
dropped and counted once in DROP_COUNT, apart from beats discarded after a
drop or a core reset (section 7.4).

4. Inverse Output Stream
========================

The output follows the same transfer rule. Once ``inv_tvalid`` is 1 the
block holds ``inv_tdata``, ``inv_tuser`` and ``inv_tlast`` stable until the
beat is transferred. The only exception is a core reset, which takes
``inv_tvalid`` low in mid-packet (section 7.5). A core reset also clears
``inv_tuser`` and ``inv_tlast`` to 0, so neither is unknown before the first
beat. ``inv_tdata`` is not reset and is defined only while ``inv_tvalid`` is 1.

Each tone leaves as nine beats in the layout of the Gram input, with
``inv_tlast`` on beat 9. The imaginary parts of diagonal entries are 0. The
bits of ``inv_tuser`` are used as below.

======== ==============================================================
Bits     Contents
======== ==============================================================
7:0      output exponent eo, two's complement, equal on all nine beats
8        pivot flag, a non-positive pivot was clamped in this tone
9        saturation flag, an exponent of this tone saturated
10       start of packet, 1 on the first beat and 0 on the others
======== ==============================================================

The value of an output entry is (m\ :sub:`re` + j m\ :sub:`im`)
2\ :sup:`eo`. Tones leave in the order in which they were accepted.

5. Register Port
================

The register port runs on ``reg_clk`` and carries one access at a time. An
access proceeds as follows.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds them stable until it sees ``reg_ack``.
2. The block starts the access at the first rising edge at which it sees
   ``reg_req`` high, and raises ``reg_ack`` for exactly one cycle after that
   edge. A write takes effect at the same edge, so the register holds the new
   value while ``reg_ack`` is high. For a read, ``reg_rdata`` holds the value
   of the register at that edge while ``reg_ack`` is high, and 0 for a write.
3. The requester lowers ``reg_req`` in the cycle after ``reg_ack``.

After each access the block waits until it has seen ``reg_req`` low for one
edge before it starts another. An access therefore takes at least three
``reg_clk`` cycles. ``reg_rdata`` is meaningful only while ``reg_ack`` is
high. ``reg_addr`` is a byte address, and bits 1:0 are ignored.

6. Register Map
===============

The registers are listed below. Every register is 32 bits. Bits that are
not listed read 0 and ignore writes, and so do addresses that are not
listed. Every access is acknowledged, whatever its address.

======== ============ ====== =============== ========================================
Address  Name         Access Reset           Contents
======== ============ ====== =============== ========================================
0x00     ID           RO     0x4D49_0001     identification, bits 15:0 give LANES
0x04     CONTROL      RW     0x0000_0000     bit 0 ENABLE
0x08     CLEAR        WO     0x0000_0000     bit 0 clears PIVOT_COUNT,
                                             bit 1 clears DROP_COUNT, reads 0
0x0C     PIVOT_COUNT  RO     0x0000_0000     bits 15:0, tones with a clamped pivot
0x10     DROP_COUNT   RO     0x0000_0000     bits 15:0, dropped input packets
0x20+4k  LAMBDA_k     RW     0x0000_0000     bits 15:0 L, bits 20:16 X, k = 0 to 7
======== ============ ====== =============== ========================================

ENABLE allows the feeder to take new packets. It resets to 0, so that after
a register reset no tone is processed before the terms have been written
and ENABLE set (section 7.6). The regularization term of user k is
L 2\ :sup:`X` (Lethem-MINV Specification, section 3.5). Both counters
saturate at 0xFFFF. All registers, the counters included, are returned to
their reset values by a reset of the register domain and keep their values
through a reset of the core domain.

A write to CONTROL or to a LAMBDA register reaches the core as part of a
whole image of CONTROL and LAMBDA0 to LAMBDA7. The core takes an image only
between packets, so every tone is processed with one image. A tone uses the
image that the core holds when its first beat is accepted.

7. Special Cases
================

7.1 Register writes while tones are in flight
---------------------------------------------

A write to CONTROL or to a LAMBDA register does not change a tone that has
already been accepted. The image that holds the write is sent to the core
after ``reg_ack``. When it arrives, ``gram_tready`` falls at the end of the
packet in reception, or at once between packets, and the core takes the
image in the next cycle. The first tone to use the new value is the first
packet whose first beat is accepted after that. With no packet in
reception, the core takes the image within 10 ``reg_clk`` cycles of the
edge at which the write is made.

Writes reach the core in the order in which they were made, and a tone never
sees a later write without all earlier ones. Two writes can still reach the
core in different images. To change several terms for the same tones, clear
ENABLE, write the terms and then set ENABLE again.

7.2 Counters
------------

The counters are kept in the register domain. A pivot event is raised when
the collector finishes a tone whose pivot flag is set, and a drop event when
the feeder drops a packet. The events cross to the counters in groups, and
each group is added in one ``reg_clk`` cycle. The outcomes of requests that
meet on a counter are listed below.

============================================ ==============================================
Case                                         Outcome
============================================ ==============================================
CLEAR and an increment in the same cycle     the counter is cleared and the increment is
                                             added, so it holds the increment
Read while the counter changes               the read returns the value either before or
                                             after the change, never a mix
Read after a tone                            a tone is counted at most 16 ``reg_clk``
                                             cycles after its last output beat, and a
                                             dropped packet at most 16 cycles after the
                                             beat that ended it, except events that a
                                             register reset loses (section 7.6)
Counter at 0xFFFF                            further events leave it at 0xFFFF
============================================ ==============================================

7.3 ENABLE cleared in mid-packet
--------------------------------

When an image with ENABLE = 0 arrives during a packet, the packet is received
to its end and processed as a tone, and ``gram_tready`` falls after its last
beat. It stays low between packets until an image with ENABLE = 1 arrives.
Tones already accepted are processed and sent as usual.

7.4 Malformed and cut packets
-----------------------------

Once the first beat of a packet has been accepted, ``gram_tready`` stays
high to its end, so the block never stalls a packet in reception. Each
dropped packet frees its ring slot and adds 1 to DROP_COUNT. The cases are
listed below.

================================================ ==============================================
Input                                            Outcome
================================================ ==============================================
Start of packet in the middle of a packet        the packet in reception is dropped, and the
                                                 new beat starts the next packet
``gram_tlast`` before beat 9                     the packet is dropped at that beat
Beat 9 without ``gram_tlast`` or start of packet the packet is dropped at beat 9
Single beat with start and ``gram_tlast``        the beat is dropped as a packet
Beat without start of packet after a tone        the packet that it begins is dropped at that
                                                 beat
================================================ ==============================================

After a drop, and after a core reset, the feeder discards beats until one
with ``gram_tuser[5]`` = 1, and the discarded beats are not counted. A start
of packet with ``gram_tlast`` that arrives in the middle of a packet drops
both and counts two.

7.5 Core reset
--------------

``gram_tready`` and ``inv_tvalid`` fall when the synchronized reset falls,
two or three ``clk`` cycles after ``rst_n``, and stay low while the core
domain is in reset. Transfers made before then are lost with the rest of the
state. The outcomes for transfers that a core reset meets are listed below.

=============================================== ==============================================
Transfer                                        Outcome
=============================================== ==============================================
Input packet in reception                       its beats are lost and it is not counted
Tones in the rings, the chain and the collector lost. A tone that had reached the output
                                                ring may already be counted
Output packet in progress                       cut short without ``inv_tlast``
Image transfer to the core                      abandoned, and the whole image is sent again,
                                                with the registers as last written
Events on their way to the counters             lost
Register access                                 completed as usual
=============================================== ==============================================

After the reset ``gram_tready`` stays low until the image has arrived, which
takes at most 10 ``reg_clk`` cycles after ``rst_n`` rises, or 13 when
``rst_n`` fell while the handshake of the reset before it was still ending,
which can happen only within 7 ``reg_clk`` cycles of a core reset's end or
8 of a register reset's (Lethem-MINV Specification, section 7.1). A core reset alone
leaves ENABLE as it was last written, and ``gram_tready`` then rises only if
ENABLE is set. The feeder discards beats until one with
``gram_tuser[5]`` = 1, so the rest of a cut packet is never taken as a tone
and a packet that starts right after the reset is kept. The first output
packet after the reset starts with ``inv_tuser[10]`` = 1, and a receiver
drops a packet that a new start of packet interrupts.

7.6 Register reset
------------------

``reg_ack`` is held low from when the synchronized reset falls, two or three
``reg_clk`` cycles after ``reg_rst_n``, while the register domain is in
reset. A write acknowledged before then is undone by the reset like every
other. The outcomes for transfers that a register reset meets are listed
below.

=============================================== ==============================================
Transfer                                        Outcome
=============================================== ==============================================
Register access in progress                     not acknowledged, and every register returns
                                                to its reset value. An access whose
                                                ``reg_req`` is held through the reset is
                                                made once the reset ends
Image transfer to the core                      abandoned, and the image of reset values is
                                                sent once the crossing leaves reset, which is
                                                at most 8 ``reg_clk`` cycles after
                                                ``reg_rst_n`` rises
Events on their way to the counters             lost, like the counts they would join, and
                                                so are events raised until the core side of
                                                the crossings leaves reset, at most
                                                6 ``reg_clk`` + 8 ``clk`` cycles after
                                                ``reg_rst_n`` rises
Input and output streams                        continue. A packet in reception is received
                                                to its end and processed (section 7.3), and
                                                ``gram_tready`` is then low between packets
                                                until a write sets ENABLE
=============================================== ==============================================

A request that is raised in the first cycle after ``reg_rst_n`` rises is
acknowledged within 6 ``reg_clk`` cycles of the rise. ENABLE reads 0 after a
register reset, alone or with a core reset. The core takes the image of
reset values between packets and accepts no packet after it. To resume,
LAMBDA0 to LAMBDA7 are written and then ENABLE is set. ``gram_tready`` rises
when the image that holds ENABLE = 1 arrives (section 7.1), and every tone
accepted from then on uses the new terms.

8. Release History
==================

The releases are listed below.

======== ==================================================================
Release  Changes
======== ==================================================================
1.0      first release
1.1      CONTROL.ENABLE resets to 0 in place of 1, so CONTROL resets to
         0x0000_0000
2.0      two-lane derivative (``minv_x2``), whose ID reads 0x4D49_0002
2.1      no change at the ports or in the register map
1.2, 2.2 after a core reset the core waits for the image that the register
         block sends once it has seen the reset, so ``gram_tready`` opens at
         most 10 ``reg_clk`` cycles after ``rst_n`` rises, in place of 7.
         ``reg_rst_n`` must be low for at least 5 ``reg_clk`` cycles, in
         place of 3 (Lethem-MINV Specification, section 7.4)
1.3, 2.3 a core reset that begins while the previous one's handshake is
         still ending waits for it, so ``gram_tready`` opens at most 13
         ``reg_clk`` cycles after ``rst_n`` rises in that case; 10 otherwise
1.4, 2.4 a register reset also raises the core's reset request, which gives
         the reset logic known values from an unknown start; the register
         side of the crossings leaves reset at most 8 ``reg_clk`` cycles
         after ``reg_rst_n`` rises. ``gram_tready`` opens at most 13
         ``reg_clk`` cycles after ``rst_n`` rises, in place of 10, when
         ``rst_n`` falls within 8 ``reg_clk`` cycles of a register reset's
         end. Counter events raised until the core side of the crossings
         leaves reset, at most 6 ``reg_clk`` + 8 ``clk`` cycles after
         ``reg_rst_n`` rises, are lost, where before they were lost until
         the core saw the register reset end, at most 3 ``reg_clk`` + 4
         ``clk`` cycles after the rise (section 7.6). At power-up ``rst_n``
         must fall before ``reg_rst_n`` rises (Lethem-MINV Specification,
         sections 7.1 and 7.4)
======== ==================================================================

Nothing else in the register map or at the streams changed in releases 1.1,
1.2, 2.2, 1.3, 2.3, 1.4 and 2.4. Release 1.1's change was made because a register reset in
traffic returned the terms to 0 but left ENABLE at 1. The feeder kept taking
packets and processed them without regularization, and nothing flagged or
counted them. The same held from power-up until the terms were written.

Releases 1.2 and 2.2 mend a fault of releases 1.0 to 2.1. A core reset could
release the core's side of the image crossing before the register block had
seen the reset, and the core then took the image transfer that the reset had
cut. A packet could be accepted with ENABLE last written 0, or processed
with terms older than those last written. The register reset's minimum was
too short for the core to close ``gram_tready`` before the pin rose, so a
packet offered at the release could be taken with the image from before the
reset.
