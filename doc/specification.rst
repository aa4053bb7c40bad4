==========================
Lethem-MINV Specification
==========================

1. Design
=========

Lethem-MINV inverts one 8 x 8 Hermitian Gram matrix for each tone of the
precoder of a 64-antenna radio. The regularized matrix is factored as
A = U\ :sup:`H` U, with U = L\ :sup:`H` upper triangular, in a chain of eight
identical tiles. The same tiles then form the inverse
A\ :sup:`-1` = U\ :sup:`-1` U\ :sup:`-H` by a forward substitution and a back
substitution against the identity. Only the upper triangle (36 complex
entries) enters and leaves the block.

The engine runs at 983.04 MHz (1.017 ns) in ASAP7. Each tile has one
multiply-accumulate lane (``LANES`` = 1 in ``minv_pkg``), the count that the
first synthesis found nearest the planned tile size (section 12). The engine
then accepts one matrix every 128 cycles, 7.68 million matrices per second.
One 100 MHz carrier at 30 kHz spacing needs 3,276 tones x 2,000 slots per
second, or 6.552 million matrices per second, so an instance serves one
carrier at 85.3% of its rate, and the chip needs four instances for its four
carriers. The RTL also builds with two lanes, which halves the interval to 64
cycles (section 14).

The block is a two-level hard macro. The top (``minv``) contains the feeder,
the launcher, the collector, the streamer, the register block, eight SRAMs
and eight instances of one hardened tile (``minv_tile``).

1.1 Data flow
-------------

A tone passes through the block in the following steps.

1. The feeder takes a nine-beat packet from ``gram_*``, adds the regularization
   term of each user to its diagonal entry, shifts the whole tone by a common
   amount found from the largest diagonal, and writes it to a slot of the
   input ring (four 256 x 64 banks, 56 tone slots).
2. The launcher starts at most one tone in each frame of 128 cycles. It reads
   the tone from the input ring and sends its 36 entries to tile 0 on
   ``feed_*`` as normalized chain values.
3. Tile k takes diagonal entry k, forms its reciprocal square root, scales
   row k of U, updates the trailing matrix and passes it east. It also starts
   forward vector k and updates the forward vectors that arrive from the west.
4. Back substitution starts in tile 7 and runs west. Tile k receives rows
   k+1 to 7 of the inverse from the east, forms row k, passes rows k to 7
   west and sends the entries of row k that lie in the upper triangle to the
   collector on ``result_*``.
5. The collector stages the 36 results of a tone, finds the output exponent,
   rounds each entry to 16 bits and writes the tone to a slot of the output
   ring (four more 256 x 64 banks, 56 slots).
6. The streamer sends each tone from the output ring as nine beats on
   ``inv_*``, in the order of arrival.

The chain has no back-pressure. The launcher spaces the tones at least one
frame apart, and every tile keeps pace at that rate. Back-pressure on ``inv_*``
fills the output ring first, then stops the launcher, then fills the input
ring, and only then holds ``gram_tready`` low. No well-formed tone is dropped
or reordered outside reset.

2. Number Formats
=================

2.1 Gram entry
--------------

Each entry of the input matrix is a pair of 16-bit two's-complement parts
(m\ :sub:`re`, m\ :sub:`im`) with a 5-bit unsigned exponent E that the whole
tone shares. Its value is (m\ :sub:`re` + j m\ :sub:`im`) 2\ :sup:`E`, with
E from 0 to 31. The imaginary parts of diagonal entries are ignored. The
placement of the entries in the beats is given in Lethem-MINV Interface,
section 3.

2.2 Bank entry
--------------

The input ring holds each entry as 32 bits, with the real part in bits 15:0
and the imaginary part in bits 31:16, both at the tone exponent T = E + s of
section 3.5. T lies between 0 and 33. The imaginary half of a diagonal entry
is zero in the arithmetic, so it carries T in its bits 6:0 inside the bank.

The output ring holds the rounded inverse in the same layout at the output
exponent eo. The imaginary half of each diagonal entry carries eo in its
bits 7:0, the pivot flag in bit 8 and the saturation flag in bit 9, in the
layout of ``inv_tuser[9:0]``.

2.3 Chain value
---------------

Every value that passes between the tiles, and every beat on ``feed_data``,
is a 64-bit chain value. Its fields are listed below.

====== ============================================================
Bits   Field
====== ============================================================
23:0   real part, 24-bit two's complement
47:24  imaginary part, 24-bit two's complement
59:48  exponent e, 12-bit two's complement (-2048 to 2047)
60     clamp flag, a non-positive pivot was clamped upstream
61     saturation flag, an exponent overflowed upstream
63:62  kind: 0 matrix entry, 1 forward entry, 2 back-substitution entry
====== ============================================================

The value is (re + j im) 2\ :sup:`e`. Every chain value is normalized. It is
either zero (re = im = 0 and e = -2048) or the wider of its two parts needs
exactly 24 bits. The element index is not carried, because it follows from
the fixed stream orders of section 4.2. Kind 3 is never sent.

2.4 Result and output entry
---------------------------

A tile sends each result on ``result_data`` as two 32-bit beats, bits 31:0 of
the chain value first and bits 63:32 second. The collector turns the 36
results of a tone into 16-bit parts at one output exponent eo, an 8-bit
two's-complement value from -128 to 127. The output entry is
(m\ :sub:`re` + j m\ :sub:`im`) 2\ :sup:`eo`, in the layout of the Gram entry.

3. Arithmetic
=============

The reference model is the authority for every operation in this section.
The RTL matches it bit for bit, and the testbench compares every output beat
with it.

3.1 Rounding and width
----------------------

Two integer functions are used throughout. width(x) is the smallest
two's-complement width that holds x, so width(0) = 1, width(-1) = 1 and
width(2\ :sup:`23`) = 25. rnd(x, n) shifts x right by n bits and rounds to
nearest with ties away from zero. For n > 0 it is defined on the magnitude:

.. code-block:: text

   rnd(x, n) =  floor((x  + 2^(n-1)) / 2^n)     for x >= 0
   rnd(x, n) = -floor((-x + 2^(n-1)) / 2^n)     for x <  0
   rnd(x, n) =  x * 2^(-n)                      for n <= 0

clamp16(x) limits x to -32,768 to 32,767.

3.2 Normalization
-----------------

norm(R, I, e) turns wide integer parts R and I at exponent e into a chain
value. Flags are passed through unchanged except where stated.

1. If R = I = 0 the result is zero (e = -2048).
2. sh = max(width(R), width(I)) - 24.
3. If sh > 0, each part becomes rnd(part, sh), limited to
   -2\ :sup:`23` to 2\ :sup:`23` - 1. The limit acts only when rounding
   carries a positive part up to 2\ :sup:`23`.
   If sh <= 0, each part is shifted left by -sh bits, exactly.
4. The exponent becomes e + sh. Above 2047 it is set to 2047, the mantissas
   are kept and the saturation flag is set. Below -2048 the value is flushed
   to zero with no flag of its own.

3.3 Lane operation
------------------

Every multiply of the tiles is one lane operation
z = c + s a b', where s is +1 or -1 and b' is b or its conjugate. The
operation is exact up to two alignment shifts and one rounding.

1. The product P = a b' is formed exactly, as two 49-bit parts, at exponent
   e\ :sub:`p` = e\ :sub:`a` + e\ :sub:`b`. For s = -1 both parts are negated,
   which is exact.
2. The addend is widened to C = c 2\ :sup:`24` at exponent
   e\ :sub:`c` - 24, so that its mantissa is 48 bits wide.
3. The common grid is g = max(e\ :sub:`p`, e\ :sub:`c` - 24). P is shifted
   right by g - e\ :sub:`p` bits and C by g - e\ :sub:`c` + 24 bits. Both
   are arithmetic shifts that truncate toward minus infinity, and each shift
   is capped at 63 bits.
4. The sum S = C' + P' is exact, and z = norm(S\ :sub:`re`, S\ :sub:`im`, g).
5. The clamp flag of z is the OR of those of a, b and c. Its saturation flag
   is the OR of those of a, b and c and of the saturation in step 4.

A zero operand has mantissas of zero, so its product or addend adds nothing.
Scaling is the lane operation with c = 0 and s = +1.

The sum in step 4 can cancel almost completely, and norm then shifts it left.
In the update of a pivot (section 4.1, step 3) the product is a sum of two
squares, which is never 1 or 2 below a multiple of 8, so the smallest
positive sum on the product's grid is 3 (a left shift of 21 bits). The
testbench's cases reach that sum, and a sum of 21 bits, in the pivot update
of each of tiles 0 to 6.

3.4 Reciprocal square root
--------------------------

Tile k forms r = 1 / sqrt(d) of its diagonal value d from the real part
alone. The imaginary part of a diagonal is exactly zero on the chain.

1. If d.re <= 0, d is replaced by the smallest positive value
   (re = 2\ :sup:`22`, e = -2048) and the clamp flag is set.
2. The mantissa m = d.re then lies in 2\ :sup:`22` to 2\ :sup:`23` - 1. Let
   q = e + 22. If q is even, M = m and Q = q. If q is odd, M = 2m and
   Q = q - 1. F = M / 2\ :sup:`22` lies in [1, 4), and d = F 2\ :sup:`Q`.
3. The seed Y0 = SEED[i] is read with the 8-bit index
   i = {q odd, m[21:15]}. Each entry is a 12-bit unsigned value with 11
   fraction bits, SEED[i] = round(2\ :sup:`11` / sqrt(F\ :sub:`mid`)), where
   F\ :sub:`mid` is the midpoint of the interval of F that i selects. The
   256 entries run from 2,044 down to 1,025 and are listed in the reference
   model (``RSQRT_SEED``).
4. One Newton-Raphson step refines the seed:

   .. code-block:: text

      Y0SQ = Y0 * Y0                      22 fraction bits
      T    = rnd(M * Y0SQ, 20)            24 fraction bits
      W    = 3 * 2^24 - T
      Y1   = min(rnd(Y0 * W, 13), 2^23 - 1)

5. r = norm(Y1, 0, -23 - Q/2), with the flags of d and the clamp flag of
   step 1.

The path holds four dependent multiplies: Y0 Y0, M Y0SQ, Y0 W, and then the
lane's scaling of the first element of row k by r.

The error of r is measured over every positive normalized pivot (both
parities of q and all 2\ :sup:`22` mantissas) against the exact
2\ :sup:`23` / sqrt(F), in units of the last place of Y1 (2\ :sup:`-23` of
1 / sqrt(F)). The figures are listed below.

============================= ============ ============
Figure                        q even       q odd
============================= ============ ============
Largest error below exact     55.95 ulp    42.65 ulp
Largest error above exact     0.62 ulp     0.58 ulp
Mean error                    -7.17 ulp    -5.29 ulp
Largest relative error        6.77e-6      7.32e-6
Bits of accuracy              17.17        17.06
============================= ============ ============

The root is accurate to 17.06 bits (largest relative error 7.32e-6, at the
high end of seed interval 135). The Newton-Raphson step squares the seed's
relative error of up to 2.2e-3 and approaches the root from below, so Y1 is
never more than 0.62 ulp above the exact value, and the error grows toward
both ends of each seed interval. Y1 falls below
2\ :sup:`22` near F = 4, where norm shifts it left by one bit. ``make
accuracy`` measures these figures with the reference model and fails above
56 ulp or 7.33e-6, and ``make rsqrt-sweep`` runs the unit against the model
on the same 8,388,608 inputs, bit for bit (run record "Accuracy of the root
and the inverse").

The root's error reaches the inverse once the regularized matrix is badly
conditioned. The tiles multiply by r where they would divide by the root of
the pivot, so the block inverts a matrix whose diagonal differs from that of
the stored one by up to 1.5e-5 of each pivot. Over seeded random Gram packets,
the inverse stays within 1.8e-4 relative Frobenius error up to a condition
number of about 100 and reaches 2.46e-3 at 3,737, where a correctly rounded
root would keep it within 1.8e-4. The integration notes give the rule for
the regularization terms and the error bound that it carries (Lethem-MINV
Integration Notes, known limits).

3.5 Feeder
----------

The feeder adds the regularization term of user k to diagonal entry k and
brings the tone to 16 bits at one exponent. LAMBDA_k holds an unsigned
mantissa L (bits 15:0) and an unsigned exponent X (bits 20:16), and the term
is L 2\ :sup:`X`.

1. The term is brought to the tone's exponent E. With sh = X - E, the term
   is t = L 2\ :sup:`sh` for sh >= 0 and t = rnd(L, -sh) for sh < 0.
2. D\ :sub:`k` = re(a\ :sub:`kk`) + t, exactly. The imaginary part of the
   diagonal is ignored.
3. The common shift is s = max(0, max\ :sub:`k` width(D\ :sub:`k`) - 16).
4. Off-diagonal parts are stored as rnd(x, s). Diagonal real parts are
   stored as clamp16(rnd(D\ :sub:`k`, s)) and diagonal imaginary parts as 0.
5. The tone exponent is T = E + s.

T cannot exceed 33. The largest case is X = 31 and E = 17, where
D\ :sub:`k` needs 32 bits, s = 16 and T = 33. The clamp in step 4 acts only
when rounding carries a positive D\ :sub:`k` up to 2\ :sup:`15`.

3.6 Launcher
------------

The launcher turns each stored entry (re, im) into the chain value
norm(re, im, T). The shift is always to the left and exact, and a zero entry
becomes the zero value. Launched entries carry kind 0 and no flags.

3.7 Collector
-------------

The collector rounds the 36 results x\ :sub:`kj` (k <= j) of a tone to
16 bits at one output exponent.

1. Eo = max(e + 8) over the nonzero results, or -128 when every result is
   zero.
2. eo = Eo limited to -128 to 127.
3. Each part of each result becomes 0 when it is 0. Otherwise, with
   n = eo - e, it becomes clamp16(rnd(part, min(n, 63))) when n >= 0, and
   32,767 or -32,768 by its sign when n < 0.
4. The imaginary part of each diagonal result is sent as 0.
5. The pivot flag is the OR of the clamp flags of the 36 results. The
   saturation flag is the OR of their saturation flags, and is also set when
   Eo > 127.

The result with the largest exponent is rounded by eight bits, so it fills
its 16-bit part, and smaller results lose more bits.

3.8 Saturation and clamping
---------------------------

The following table lists every place where a value leaves its range, what
is done there and which flag reports it.

============================= ============================================ =================
Event                         Action                                       Flag
============================= ============================================ =================
Rounding carries a part to    part limited to 2\ :sup:`23` - 1             none
2\ :sup:`23` in norm
Exponent above 2047 in norm   e = 2047, mantissas kept                     saturation
Exponent below -2048 in norm  flushed to zero                              none
Diagonal real part <= 0       replaced by 2\ :sup:`22` 2\ :sup:`-2048`     clamp
Y1 reaches 2\ :sup:`23`       limited to 2\ :sup:`23` - 1                  none
Stored diagonal beyond 16     clamp16                                      none
bits
Eo above 127                  eo = 127, larger parts saturate              saturation
Eo below -128                 eo = -128, small parts round toward zero     none
Output part beyond 16 bits    clamp16                                      none
============================= ============================================ =================

Flags are carried on every chain value and ORed by every lane operation, so
a clamp or saturation anywhere in a tone reaches the output of that tone.
A legal positive-definite input can have an inverse near 2\ :sup:`105` of
its input scale (A = B\ :sup:`H` B with B = I - 181 N, N the superdiagonal
shift). The 12-bit chain exponent can hold such a value, and the 8-bit
output exponent saturates a value above its range with the flag rather than
wrapping. The chain does not reach that inverse, however. The matrix has a
condition number far above 10\ :sup:`6`, and the pivots left after
cancellation are set by the 16-bit entries and by the root's error of
section 3.4, which lies below the exact root by up to 56 units in the last
place and above it by less than one, so they stay positive
and much larger than the exact ones. The tones of this form leave the block
with output exponents of 2 down to -29 and no flag, far from the exact
inverse. Above a condition number of about 10\ :sup:`6` the output is
therefore not the inverse and carries no flag (record "Accuracy of the root
and the inverse").

4. Tile
=======

4.1 Algorithm
-------------

Tile k works on the trailing matrix a\ :sub:`ij` (k <= i <= j <= 7) and, for
k > 0, on the forward vectors b\ :sup:`(j)` for j < k, entries i = k to 7.
Every step below is one lane operation op(c, s, a, b) of section 3.3, and
u\ :sub:`ki` is row k of U.

1. r = rsqrt(a\ :sub:`kk`).
2. u\ :sub:`ki` = op(0, +, a\ :sub:`ki`, r) for i = k+1 to 7. Row k is kept in
   the column store.
3. a'\ :sub:`ij` = op(a\ :sub:`ij`, -, u\ :sub:`kj`, conj u\ :sub:`ki`) for
   k+1 <= i <= j <= 7, sent east.
4. y\ :sub:`kj` = op(0, +, b\ :sup:`(j)`\ :sub:`k`, r) for j < k, and
   y\ :sub:`kk` = r. These are kept.
5. b\ :sup:`(j)`\ :sub:`i` ' = op(b\ :sup:`(j)`\ :sub:`i`, -, y\ :sub:`kj`,
   conj u\ :sub:`ki`) for j < k and i > k, sent east.
6. b\ :sup:`(k)`\ :sub:`i` = op(0, -, r, conj u\ :sub:`ki`) for i > k, sent
   east. This starts forward vector k.
7. For every column j = 0 to 7 the back substitution starts from
   acc = y\ :sub:`kj` (j <= k) or zero (j > k). For m = 7 down to k+1,
   acc = op(acc, -, x\ :sub:`mj`, u\ :sub:`km`). Then
   x\ :sub:`kj` = op(0, +, acc, r).

Tile k > 0 sends x\ :sub:`kj` for every j west, and sends x\ :sub:`kj` for
j >= k to the collector. Tile 7 has no trailing matrix and starts the back
substitution as soon as its forward work is done.

4.2 Stream orders
-----------------

The streams between the tiles have fixed orders, so no index is carried.

========================= ==================================================== ======
Stream                    Order in each matrix                                 Kind
========================= ==================================================== ======
Feed into tile 0          a\ :sub:`ij`, 36 entries in row order (i outer,      0
                          j = i to 7 inner)
East out of tile k        a'\ :sub:`ij` in row order (i = k+1 to 7,            0, 1
                          j = i to 7), then forward entries with i = k+1 to 7
                          outer and j = 0 to k inner
West out of tile k        x\ :sub:`mj` with m = 7 down to k outer and           2
                          j = 0 to 7 inner
Result out of tile k      x\ :sub:`kj` for j = k to 7, two beats each           n/a
========================= ==================================================== ======

The east stream of tile k is the west input of tile k+1, and the west stream
of tile k is the east input of tile k-1. Tile k passes on the rows it
received from the east and sends its own row last.

4.3 Work per tile
-----------------

The lane operations and stream beats of each tile in one frame are listed
below. The reciprocal square root runs in its own unit and is not counted.

====== ======== ======== ======== ======== ======== ====== ====== ====== ======
Tile   Row      Trailing Forward  Forward  Back     Total  East   West   Result
       scaling  update   scaling  update   subst.   ops    beats  beats  beats
====== ======== ======== ======== ======== ======== ====== ====== ====== ======
0      7        28       0        7        64       106    35     0      16
1      6        21       1        12       56       96     33     56     14
2      5        15       2        15       48       85     30     48     12
3      4        10       3        16       40       73     26     40     10
4      3        6        4        15       32       60     21     32     8
5      2        3        5        12       24       46     15     24     6
6      1        1        6        7        16       31     8      16     4
7      0        0        7        0        8        15     0      8      2
====== ======== ======== ======== ======== ======== ====== ====== ====== ======

Tile 0 is the busiest. With one lane it needs 106 of the 128 cycles of a
frame, and with two lanes 53 of 64. The widest chain streams are 35 beats
east out of tile 0 and 56 beats west out of tile 1 in each frame.

4.4 Schedule
------------

Each tile runs two sequencers, which issue their operations in the fixed
stream orders as soon as the operands are there. The east sequencer takes
the forward stream into an entry queue, passes the diagonal straight to the
reciprocal-square-root unit, and then issues the row scaling, the trailing
update, the forward scaling and the forward update. The west sequencer
issues one back-substitution update for each entry that arrives from the
east and the eight final scalings after the last one. It passes the arriving
entries on west through a delay line as long as the lane, so that its own
row follows them. With one lane, east operations issue in even cycles and
west operations in odd ones. Both the lane and the reciprocal square root
take 6 cycles.

The launcher spaces the tones one frame apart, and every tile needs fewer
operations than a frame has cycles, so the queues never overflow and every
tone runs on the same timing. Assertions in the RTL check the queues. The
timing of one tone is listed below in cycles after the frame in which it was
launched. It was measured in simulation of the whole top with one lane and a
tone launched in every frame.

====== ========== ====== ========== ========== ========== ========== ========
Tile   Forward    Root   East out   Back in    West out   Results    Column
       in                                                            held
====== ========== ====== ========== ========== ========== ========== ========
0      12-82      18     40-108     294-404    unused     414-429    318
1      41-109     47     68-140     286-380    293-403    392-405    262
2      69-141     75     94-164     278-356    285-379    370-381    214
3      95-165     101    118-184    270-332    277-355    348-357    170
4      119-185    125    142-200    262-308    269-331    326-333    130
5      143-201    149    166-214    254-284    261-307    304-309    92
6      167-215    173    190-226    246-260    253-283    282-285    56
7      191-227    197    none       none       245-259    260-261    16
====== ========== ====== ========== ========== ========== ========== ========

The collector has the whole tone in cycle 456. The first output beat leaves
in cycle 463 and the last in cycle 483 when ``inv_tready`` is high. Tile 0's
last result comes 169 cycles after tile 7's first, more than a frame, so the
collector stages two tones. With two lanes a tone's first output beat leaves
in cycle 358 of its launch frame.

The diagonal path runs from the registered diagonal input to the first
scaled element of row k leaving the lane. It takes 13 cycles, the root's 6,
one to issue and the lane's 6, and 14 when the diagonal arrives in an odd
cycle and waits one for its slot. Both stay within the limit of 14 cycles.

4.5 Column store
----------------

The column store keeps row k of U, r and the forward results y\ :sub:`kj`
of every matrix between its factorization and its back substitution in the
tile. Tile 0 holds a column longest, 318 cycles with one lane and 247 with
two, so it holds ceil(318 / 128) = 3 columns at once with one lane and
ceil(247 / 64) = 4 with two. The store has that depth in every tile. The
entry queue of the east sequencer holds 6 entries (9 with two lanes), and
the result queue of the west sequencer 2 (5 with two lanes).

5. Top
======

5.1 Feeder
----------

The feeder checks the packet rules of Lethem-MINV Interface, section 3. It
reserves a ring slot with the first beat of a packet, so ``gram_tready``
stays high until the packet ends. Between packets ``gram_tready`` is high
exactly when all of the following hold:

* The core has received an image since the last reset of either domain,
  ENABLE is set in it, and no newer image is waiting to be taken.
* A slot is free in the input ring after the tones in it, the staged tones
  and the packet in reception are counted.
* One of the two staging buffers is free.

The beats of an accepted packet pass a short pipeline. In the first stage
the regularization term of each diagonal in the beat is brought to the
tone's exponent. In the second the diagonal sums D\ :sub:`k` are formed, and
their magnitudes are ORed into one word, whose bit length after the ninth
beat gives the common shift s. The beats are staged in one of two buffers of
nine beats, and the staged tone is written to the ring one position (four
entries, one in each bank) a cycle, rounded in two stages on the way.

5.2 Input ring
--------------

Each ring has 56 tone slots in four banks. Entry n of a tone goes to bank
n mod 4 at position n / 4 (0 to 8), and slot s occupies half-words 9s to
9s + 8 of each bank. Half-word h lies in word h / 2, low half first. The last
half-word of an even slot and the first of the next odd slot share one word,
and the SRAM has no write mask, so that word is written by read, merge and
write. The feeder has priority on the banks, and the launcher reads each
position early enough to wait out the feeder. A tone takes 14 or 15 accesses
of each bank, five or six by the feeder and nine by the launcher.

5.3 Launcher
------------

The launcher counts the frame of 128 cycles. In cycle 0 of a frame it starts
the oldest tone of the input ring if one is waiting and the output credit is
not zero. The credit starts at 56, falls by one at each start and rises by
one when the last beat of a tone leaves on ``inv_*``. It therefore counts
the free output slots after the tones in the chain, the collector and the
output ring, and a full output ring is never overrun while the chain runs
without stalls.

A started tone is read one position every eight cycles. Its 36 entries go
to tile 0 on ``feed_*`` as chain values (section 3.6), one every second
cycle from cycle 11 to cycle 81 of the frame. With two lanes the positions
are read every four cycles and the entries sent in consecutive cycles.

5.4 Collector
-------------

The collector counts the result beats of each tile and stages them in two
tone buffers, which each tile fills in turn. When all eight tiles have
delivered a tone, the collector takes the largest exponent of the nonzero
results (kept per tile as the beats arrive), forms eo and the flags, and
rounds the tone two entries a cycle (section 3.7). The rounded tone goes to
the output ring in the layout of the input ring, with the same read, merge
and write of the shared word. A tone whose pivot flag is set raises one
pivot event when it is written.

The results of two tones overlap at the collector (section 4.4), which is why
it has two tone buffers.

5.5 Streamer
------------

The streamer sends the oldest tone of the output ring as nine beats on
``inv_*``, in the order of arrival. It reads ``inv_tuser[9:0]`` from the
imaginary half of entry (0,0) and sends every diagonal imaginary part as 0.
It keeps at most two positions read or waiting in front of its output
register, so a tone takes about 20 cycles to leave while ``inv_tready`` is
high (section 4.4). The slot is freed, and the launcher's credit returned,
when the last beat is accepted.

5.6 Register block
------------------

The register block sits in the ``reg_clk`` domain. It holds CONTROL,
LAMBDA0 to LAMBDA7 and the two counters. CONTROL.ENABLE and the eight terms
(169 bits) reach the core as one image (section 8). The counters take the
pivot and drop events of the core, and a CLEAR acts on them directly. The
register map is given in Lethem-MINV Interface, section 6.

6. Clocks and Modes
===================

6.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

========= ======== ============== ============ ===================
Clock     Port     Functional     Shift        Uncertainty
                   period         period       (setup / hold)
========= ======== ============== ============ ===================
Core      clk      1.017 ns       10.0 ns      30 / 8 ps
Register  reg_clk  4.069 ns       10.0 ns      120 / 120 ps
========= ======== ============== ============ ===================

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation. The SRAM has a typical timing
view only, so its paths carry a 10% derate and figures that rest on it are
estimates. Every register is reset synchronously, because the scan
flip-flops of the library have no asynchronous reset.

6.2 Modes
---------

Two modes are signed off. In ``func`` both clocks run at their functional
periods and ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run
at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1, and every port has
3.0 ns outside the block.

6.3 Budgets between the levels
------------------------------

A chain path is a register in one tile, a channel and a register in the next,
with no shared clock tree between them. Each tile keeps 300 ps of the period
on its side of every port (clock to pin, or pin to setup), so 387 ps remain
for the channel and the skew between the tiles after the setup uncertainty.
Feed and result ports take the same share. For hold, no tile output changes
within 15 ps of the tile's mean clock arrival, and the top holds the mean
clock arrivals of neighbouring tiles within 30 ps. Each tile therefore pads
its own inputs once, for an input that changes 15 ps ahead of its mean
arrival.

Paths between the two clocks are bounded to one core period and have no hold
check. The handshakes hold the data for at least two synchronizer stages of
the receiving clock, so the bound leaves every data wire well ahead of its
request. The asynchronous reset pins have the same bound to their first
synchronizer stage.

6.4 Clock gates
---------------

Registers that load about once a tone take their clock through a gate, an
ICG cell behind ``minv_clock_gate``. A gate passes the edge that ends a cycle
in which its enable is high, and no other edge, so a gated register sees no
edge while its unit is idle. In ``shift`` mode ``test_mode`` opens every
gate. The gates and their enables are listed below.

============== ======= =========================== ===============================================
Unit           Gates   Registers behind each gate  Enable
============== ======= =========================== ===============================================
Feeder         6       three stages of one chunk   a beat of the chunk is in the second input
                       (three beats) of a staging  stage on its way to that buffer, or the
                       buffer, 177 bits each       buffer's write-out is at a position of the
                                                   chunk (beats and positions 0 to 2, 3 to 5,
                                                   6 to 8)
Collector      144     low gate: real part and     the input register holds beat 2(j - k) (low
               (2 x 36 imaginary bits 7:0 of       gate) or 2(j - k) + 1 (high gate) of tile k's
               x 2)    entry (k, j) of a tone      results of a tone of that buffer
                       buffer; high gate:
                       imaginary bits 23:8 and
                       exponent
Column store   3 in    one column of entry e       a new column is written to entry e, or the
               each                                oldest column is released while entry e
               tile                                lies below the number of held columns
============== ======= =========================== ===============================================

Each feeder gate therefore opens six times for a tone that passes its
buffer, and each collector gate once for every tone of its buffer, one cycle
after the beat reaches the collector's input. A new column goes to the first
free entry, counted after a release in the same cycle. Entry e of a tile's
store opens only while the tile holds more than e columns, so tiles 5 to 7,
which hold a column for less than a frame (section 4.4), open only entry 0.

7. Resets
=========

7.1 Reset structure
-------------------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by two stages (``minv_sync``) in its own domain and then
used as a synchronous reset. The stages from each pin to the logic that it
resets are listed below.

============================== ============================================ ========
Reset                          Path after the pin                           Stages
============================== ============================================ ========
Core port gates                synchronizer                                  2
Top core logic                 synchronizer, tree root, unit stage           4
Tiles                          synchronizer, tree root, tile stage, stage    5
                               inside the tile
Core side of the crossings     synchronizer, then the AND with the           3
                               register reset seen in the core, the
                               core's pending reset, its reset request
                               and the request's echo
Register port gate             synchronizer                                  2
Register block                 synchronizer, unit stage                      3
Register side of the crossings synchronizer, then the AND with the core      3
                               reset and its request seen in the register
                               domain
============================== ============================================ ========

Each domain's synchronized reset is also synchronized by two stages into the
other domain, and the crossing logic on each side enters reset while either
domain is in reset. The core also turns its synchronized reset into a reset
request, which is synchronized by two stages into the register domain, and
that domain's view of it is synchronized back as the echo. The request and
its echo form a four-phase handshake. A core reset sets a pending flag, and
so does a register reset while the core sees it. The request is raised
while the core reset is low or the flag is set and the echo is low, and it
is cleared once the core reset has ended, the core sees no register reset
and the echo is high, which also clears the pending flag. A reset that
begins while the echo of an earlier request is still high therefore stays
pending until that echo has fallen, and then raises a request of its own,
so an echo never clears a request that the register domain has not seen.
While the register domain is in reset, its own reset holds its side of the
crossings, and the request is raised without waiting for the echo.

The register reset gives the pending flag, the request and the echo their
first values. While the core sees it, the flag is set and the request
raised whatever their values before, and the echo follows the request
within the reset's minimum length (section 7.4). This holds in either order
of the two resets at power-up, provided ``rst_n`` falls before ``reg_rst_n``
rises, so that the core's synchronized reset has a value when the flag is
first cleared. Neither the flag nor the request has a reset of its own, and
a core reset alone cannot give them values, since it waits for the echo.

The register side of the crossings stays in reset while it sees the
request, and the core side while the reset is pending or the request or the
echo is asserted. A core reset of the minimum length thus reaches the
register side, and the core side leaves reset only after the register side
has cleared its image request and seen the request withdrawn. The core
therefore never takes an image transfer that was started before the
register domain saw the reset, also when a second reset follows the first
within its handshake. After a register reset both sides leave reset through
the same handshake: the request is cleared at most 3 ``reg_clk`` + 4
``clk`` cycles after ``reg_rst_n`` rises, the register side leaves reset at
most 4 ``reg_clk`` cycles after that (7 ``reg_clk`` + 4 ``clk`` cycles,
32.6 ns, 8.0 ``reg_clk`` cycles, after the rise) and the core side once the
echo has fallen, at most 6 ``reg_clk`` + 8 ``clk`` cycles after the rise.

The image reaches the core, and ``gram_tready`` rises if ENABLE is set, at
most 10 ``reg_clk`` cycles after ``rst_n`` rises, or 13 when ``rst_n`` fell
while the echo of the previous request was still high. That echo falls at
most 6 ``reg_clk`` + 5 ``clk`` cycles after the previous core reset's
``rst_n`` rose, or 6 ``reg_clk`` + 7 ``clk`` cycles after a register reset's
``reg_rst_n`` rose, so the case needs ``rst_n`` to fall again within 7 or 8
``reg_clk`` cycles of that rise. Each
synchronizer takes up to three periods of its clock from a change at its
input (two stages and a metastable first stage). After a single reset the
request falls at most 3 ``reg_clk`` + 2 ``clk`` cycles after ``rst_n``
rises; the register domain sees it fall up to 3 ``reg_clk`` cycles later,
releases its side one cycle after that and raises the image request in the
next cycle; the core sees that up to 3 ``clk`` cycles later, takes the image
in the next cycle and opens ``gram_tready`` in the one after. That is
8 ``reg_clk`` + 7 ``clk`` cycles (39.7 ns, 9.75 ``reg_clk`` cycles). In the
pending case the earlier request's echo must first fall and the new
request make a whole round trip, which takes 11 ``reg_clk`` + 13 ``clk``
cycles from the earlier request's fall, and ``rst_n`` rises at least 5
``clk`` cycles after it, which leaves 11 ``reg_clk`` + 8 ``clk`` cycles
(52.9 ns, 13 ``reg_clk`` cycles).

No port accepts a transfer while the logic behind it is in reset. The output
of each pin's synchronizer gates the ports of its domain, ``gram_tready`` and
``inv_tvalid`` in the core domain and ``reg_ack`` in the register domain. The
gate closes two cycles before the reset of the logic behind the port is
asserted (one cycle in the register domain), and it opens while that logic
is still in reset with its port signals low. The raw pins reach nothing but
their synchronizers.

7.2 Core reset alone
--------------------

A reset of the core domain drops every tone in the feeder, the input ring,
the chain, the collector and the output ring, and an output packet in
progress is cut short without ``inv_tlast``. The registers and the counters
keep their values. When the reset ends, the register block sends its whole
image again, and ``gram_tready`` stays low until the image has arrived. The
image holds ENABLE as last written, so ``gram_tready`` rises only if ENABLE
is set. The feeder then discards beats until a start of packet, so a packet
that the reset cut is never taken as a tone. The outcome for each kind of
transfer is given in Lethem-MINV Interface, section 7.5.

7.3 Register reset alone
------------------------

A reset of the register domain returns every register and both counters to
their reset values, which are 0 for ENABLE and the terms. The crossings are
held in reset, so the core stops taking new packets between packets. A
packet in reception is received to its end and processed as a tone, and
tones in flight are not affected. The image of reset values then reaches the
core with ENABLE = 0, so ``gram_tready`` stays low between packets until a
write sets ENABLE. This holds after a register reset alone and after one
with a core reset. The crossings leave reset once the core's reset request,
which the register reset raises, has made its round trip and been withdrawn
(section 7.1). ENABLE resets to 0 so that no tone is processed before
the terms have been written. The outcome for each kind of transfer is given
in Lethem-MINV Interface, section 7.6.

7.4 Minimum reset length
------------------------

A reset must be seen for enough cycles by its synchronizer. Let N be the
number of consecutive edges at which the first stage samples the pin low. A
pin that is low for n cycles gives N >= n - 1, because the first stage can
miss an edge that falls inside its setup and hold window.

For ``rst_n``, the port gate must stay closed until the feeder and the
streamer have taken their reset, at the third edge after the gate closes,
which needs N >= 3. The register side of the crossings sees the core reset
through the core's reset request, which is held until the register domain
has echoed it, and a reset that meets the echo of an earlier request is
held as pending until that echo has fallen (section 7.1). The minimum is 6
cycles, so that the synchronized core reset also covers a full ``reg_clk``
period and the window (N >= 5, 5.09 ns against 4.07 ns).

For ``reg_rst_n``, the port gate must stay closed until the register block
has taken its reset, at the second edge after the gate closes, so that no
access made after the gate has closed is acknowledged. That needs N >= 2.
The core side of the crossings must also enter reset, and ``gram_tready``
fall, before the pin rises, or a packet offered at the release would be
taken with the image from before the reset. The synchronized register reset
falls at most two ``reg_clk`` periods after the pin, and the core's
synchronizer of it, the crossing reset, the image's valid bit and
``gram_tready`` take at most five ``clk`` cycles more (13.2 ns). A
metastable first stage in either synchronizer adds a period of its clock
(18.3 ns), so the pin must be low for 5 cycles (20.3 ns).

The same length lets the echo of the core's reset request follow the
request before the core sees the register reset end, so that the reset
gives the request and its echo values (section 7.1). With no metastable
stage, the flag is set and the request raised in the first two ``clk``
cycles in which the core sees the reset, and the request's round trip takes
2 ``reg_clk`` + 2 ``clk`` cycles more (12.2 ns in all), while the core sees
a pin that is low for 5 ``reg_clk`` cycles for at least 5 ``reg_clk``
cycles less one ``clk`` cycle (19.3 ns). With a metastable stage the echo
may come after the reset has ended; the flag then stays set until it
comes.

At power-up both resets are applied at least for these lengths, in either
order and with or without overlap, provided ``rst_n`` falls before
``reg_rst_n`` rises (section 7.1).

Pipelines need no more, because every valid bit is reset synchronously and
holds its reset value for as long as its reset is asserted. The minimum
lengths are listed below.

========== ======================== ============
Reset      Minimum low time         In ns
========== ======================== ============
rst_n      6 ``clk`` cycles         6.1
reg_rst_n  5 ``reg_clk`` cycles     20.3
========== ======================== ============

The testbench applies exactly these lengths. The four-state run applies
them from an unknown start in four orders at power-up (both pins falling
together, ``rst_n`` first, ``reg_rst_n`` first with ``rst_n`` falling
0.3 ns before ``reg_rst_n`` rises, and ``rst_n`` ending 3 ns before
``reg_rst_n`` falls), then each reset alone, on the RTL and on the
synthesized and routed netlists.

8. Crossings
============

Every signal that crosses between the two clock domains is listed below.
Each single-bit crossing has a two-stage synchronizer.

===================== ============ ========================================
Signal                Direction    Scheme
===================== ============ ========================================
Synchronized reset    each way     two-stage synchronizer
Core reset request    core to reg  two-stage synchronizer, echoed back
Image request         reg to core  four-phase handshake
Image acknowledge     core to reg  four-phase handshake
Image data, 169 bits  reg to core  held while the handshake is busy
Status request        core to reg  four-phase handshake
Status acknowledge    reg to core  four-phase handshake
Status data, 16 bits  core to reg  held while the handshake is busy
===================== ============ ========================================

The register block marks its image changed after every write to CONTROL or a
LAMBDA register and after every reset of the crossing. When its handshake is
idle and the image has changed, it copies the registers into the held data
and raises the request. The core takes the held data only between packets
(section 5.1) and then acknowledges. The held data registers are not reset
and change only while their handshake is idle, so the receiving side never
captures data that is changing, even when a reset cuts a transfer.

The core side of the status crossing adds the pivot and drop events into two
8-bit counts, which saturate. When the handshake is idle and either count is
not zero, the counts are copied into the held data and the request is raised.
The register block adds them to its counters in one ``reg_clk`` cycle, and
adds nothing while its side of the crossing is in reset. The
events pass five register stages before they are added, so that events that
are raised while a reset is still in its synchronizer are cleared with the
crossing.

9. Floorplan
============

9.1 Tile
--------

The tile is a logic-only rectangle, 1.5 times as tall as wide, at 56%
utilization, with a margin of four rows (1.08 um) on each side. The floorplan
script takes the cell area of the synthesized netlist, counting each
flip-flop at the size of its scan twin, and derives the outline as listed
below. The plan's estimate is given beside the first synthesis.

=========== ================================= ============== ===============
Step        Rule                              Plan           First synthesis
=========== ================================= ============== ===============
Cells       count                             27,000         24,687
Flip-flops  count                             2,800          4,937
Cell area   flip-flops at 0.36 um2            3,300 um2      3,910 um2
Core area   cell area / 0.56                  5,890 um2      6,982 um2
Die width   (w - 2.16)(1.5 w - 2.16) = core   64.5 um        70.0 um
Core        snapped to sites and rows         62.3 x 94.5 um 67.9 x 102.9 um
Die         core plus margins                 64.5 x 96.7 um 70.0 x 105.0 um
=========== ================================= ============== ===============

The tile has more flip-flops than planned because the column store keeps
three columns of 496 bits and the lane pipeline is six stages deep.

9.2 Top
-------

The top is a rectangle set by the tile row. From south to north it holds the
test pins, the tile row, a band of top logic, the SRAM row and the Gram input
pins. Tiles 0 to 7 are placed from west to east with channels of 10 um. One
SRAM sits above each tile, turned so that its pins face south, with a halo of
2 um. The input banks are above tiles 0 to 3 and the output banks above tiles
4 to 7. The feeder and launcher are placed above tiles 0 and 1, the collector
and streamer above tiles 4 to 7, and the register block at the west end of
the band.

The outline follows from the tile as listed below. The band was sized for
the first estimate of the top, 14,000 cells, about 2,500 um\ :sup:`2` with
4,600 staging flip-flops, at 56% in 10 um over the length of the row, and
the space beside the SRAMs is left for hold padding and repeaters. The top's
logic came to 36,592 cells at its first synthesis (section 12), and the
layout places it within the same outline.

========================== ===================================== ==========
Item                       Rule                                  Size
========================== ===================================== ==========
Tile row                   8 x 70.0 + 7 x 10 um                  630.3 um
Width                      row plus a margin of 5 um each side   640.3 um
South margin               test pins                             5.0 um
Tile row height            die height of the tile                105.0 um
Band                       top logic                             10.0 um
SRAM row                   turned SRAM 16.72 um, halo 2 um       20.7 um
                           above and below
North margin               Gram input pins                       5.0 um
Height                     sum of the above                      145.7 um
========================== ===================================== ==========

9.3 Pins
--------

The chain pins of the tile are on M4 on its west and east edges. Bit i of the
forward and back chains take a pair of neighbouring positions, in the same
order on both edges, so that ``east_out_data[i]`` of one tile meets
``west_in_data[i]`` of the next on one straight wire across the channel. The
valid bits lie above bit 63. The 130 pins of each edge are spread evenly
between 2 um from the corners.

The feed pins and ``tile_index`` are on M5 in the west half of the north
edge, facing the launcher, and ``rst_n`` and the result pins in the east
half, facing the collector, with ``clk`` between them. The test pins are on
M5 on the south edge.

At the top, the Gram input is on the north edge above the input banks, the
inverse output on the east edge beside the streamer, the register port on the
west edge, and the test pins on the south edge under their tiles.

9.4 Routing layers and the M6 band
----------------------------------

Tiles use M1 to M6, route signals on M2 to M6 and take their power pins on
M6. The top routes on M1 to M7, and M8 and M9 carry power only.

M6 runs horizontally at a pitch of 64 nm, so the tile of the first floorplan
has 1,641 M6 tracks. The north third of the tile, from y = 70.06 um to the
edge (35.0 um, 546 tracks), is kept free of tile wiring and power by a
routing blockage in the tile abstract. It lies along the edge next to the
top's band. The top runs its buses to the far tiles there, mainly the result
lines of tiles 0 to 3 to the collector (at most 4 x 34 wires), with repeaters
and pipeline registers in the channels. The tile keeps the south two thirds
for its chain buses and power straps.

9.5 Bit-slice placement
-----------------------

In each tile a placement script puts the registers of both lanes, the column
store and the reciprocal-square-root path in bit-slice columns, with bit i of
each register in the row band of chain pin i, and fixes them before the rest
of the logic is placed. The routed tile is checked for two results: every
scripted register is still at its slice site, and the tile meets timing.

10. Power Grid and IR Drop
==========================

The tile grid has M1 and M2 followpins and straps on M5 and M6 at a pitch of
5.4 um. The M6 straps are 0.288 um wide, stop below the reserved band and are the
tile's power pins. The top grid
is a mesh on M8 and M9, joined to the tiles' M6 straps through M7 and to the
SRAMs' M4 pins through a macro grid. The block is fed at points on the M9
straps.

Static IR drop must stay within 3% of the supply on each rail. The drops of
the two levels add, so the budget is split as listed below.

========== ============ =====================
Level      Share        At 0.7 V
========== ============ =====================
Tile       1.0%         7 mV
Top        2.0%         14 mV
Total      3.0%         21 mV
========== ============ =====================

The tile's analysis uses the power of tile 0, the busiest tile, in the top's
workload run. The top's analysis loads each tile with the power of the
tile's own run and each SRAM with 3 mW.

11. Test
========

The block has full scan with four chains in each tile and four in the top, 36
in all. Chain c of tile k runs from ``scan_in[4k+c]`` to ``scan_out[4k+c]``,
and the top's chains use indices 32 to 35. Every flip-flop is replaced by its
scan twin after the floorplan, with its scan enable on ``scan_en``, and the
chains are stitched by location after a first global placement. The
``clk`` registers of each level are shared out among its chains in strips
by x, and each chain snakes through its strip in columns. The stages of a
synchronizer stay together and in order, so no chain ends on a first stage.

The ``reg_clk`` registers go at the end of the top's chain 35, behind a
lockup latch where the chain passes from ``clk`` to ``reg_clk``. The latch
gives the crossing half a shift period, so ``scan_out[35]`` is launched by
``reg_clk``. In ``shift`` mode both clocks run at 100 MHz.

Clock gates are ICG cells behind the wrapper ``minv_clock_gate``. Their test
enable is on ``test_mode``, so every gated register shifts in ``shift`` mode.
The RTL drives ``scan_out`` low until the chains are stitched.

12. Cell and Area Budgets
=========================

The planned cell counts are listed below with the first synthesis figures,
taken at the slow corner before scan insertion and layout. The top was first
planned at 14,000 cells and is planned at 37,000 since its first synthesis.

=================================== ========== ============ ============
Unit                                Planned    One lane     Two lanes
=================================== ========== ============ ============
Tile (each of eight)                27,000     24,687       35,475
Top logic (without tiles and SRAMs) 37,000     36,592       36,738
=================================== ========== ============ ============

One lane comes nearest the planned tile (8.6% under, where two lanes are 31%
over), so ``LANES`` is 1 and the interval is 128 cycles. The two-lane top was
first synthesized for the derivative of section 14. The first synthesis
shares the tile out among its units as listed below.

================================ ========== ==========
Unit of the tile                 One lane   Two lanes
================================ ========== ==========
Lanes                            11,249     20,524
Column store                     3,482      4,875
Reciprocal square root           3,101      3,034
West sequencer                   2,877      2,801
East sequencer                   2,533      2,848
Tile top                         1,438      1,385
================================ ========== ==========

The tile's cells take 3,550 um\ :sup:`2` as synthesized and 3,910
um\ :sup:`2` with the scan flip-flops.

The top's logic is shared out among its units as listed below. The figures
come from a synthesis of the frozen RTL (commit 49cd6f5) with the project's
script, recorded in run record "Top synthesis by unit". It gives 36,790
cells, 198 more than the first synthesis of the top, which preceded the
freeze. Each unit's count holds its clock gates, and the top level holds the
bank selection and the inverters that synthesis places at the units' ports.

================================ ========== ==========
Unit of the top                  Cells      Registers
================================ ========== ==========
Feeder                           14,324     4,723
Collector                        12,411     5,495
Launcher                         1,776      430
Streamer                         1,569      474
SRAM ports (eight banks)         2,829      1,112
Register block                   775        236
Crossings (image and status)     1,162      399
Reset                            29         21
Top level                        1,915      0
Total                            36,790     12,890
================================ ========== ==========

The estimate of 14,000 cells counted about 4,600 staging flip-flops and
little logic beside them. It fell short in three places:

* The staging buffers are wider than the entries they hold. The feeder keeps
  177 bits for each beat (the 128 data bits and the diagonal sum of 49 bits)
  in two buffers of nine beats, 3,186 flip-flops, and the collector keeps 60
  bits for each off-diagonal entry and 36 for each diagonal in two tone
  buffers, 3,936 flip-flops. Their pipelines for the common shift and for
  rounding add about 3,100 more.
* Registers outside the staging were not counted: the address, write data
  and read data of each SRAM (1,112) and the registers of the launcher,
  streamer, crossings, register block and reset (1,560).
* The logic, 23,750 cells, is almost twice the registers' count. Most of it
  lies in the feeder's regularization adders, diagonal sums and rounding of
  four entries a cycle (9,595 cells) and in the collector's selection of two
  of 36 entries a cycle and their rounding (6,772 cells).

Neither level is padded or cut to meet its planned count. Hold is padded
with buffers, because the kit's delay cells (HB1xp67 to HB4xp67) are among
the barred sizes.

13. Throughput
==============

The frame is 128 / LANES cycles, 128 with one lane. The workload run of the
top testbench offers matrices at the full input rate with ``inv_tready`` held
high and prints two figures:

``FIGURE interval_cycles N``
   the mean spacing in cycles of the ``inv_tlast`` beats from tone 100 to
   tone 200, after both rings have settled.

``FIGURE lanes N``
   the value of LANES.

The product interval_cycles x lanes must be 128 or less. A second run offers
exactly one matrix every frame for more than 56 matrices and fails if
``gram_tready`` ever holds a beat back.

14. Two-Lane Derivative
=======================

14.1 Changes
------------

Release 2.0 is built from the RTL of release 1.1 with ``LANES`` = 2 in a copy
of ``minv_pkg``. Its two levels are hardened under names of their own,
``minv_x2_tile`` (module ``minv_tile``) and ``minv_x2`` (module ``minv``).
Each tile has one lane for each sequencer, lane 0 (``u_lane_east``) for the
east sequencer and lane 1 (``u_lane_west``) for the west sequencer, and both
issue in every cycle. The frame is 64 cycles, so the engine accepts one
matrix every 64 cycles, 15.36 million a second. That carries two of the
carriers of section 1 (13.104 million matrices a second) at 85.3% of its
rate, and the radio chip needs two instances in place of four.

The ports, the pin order, the clocks and modes (section 6), the port
budgets, the SRAMs and their rings (section 5.2), the M6 third over the
tiles (section 9.4), the bit-slice rule (section 9.5), the drop shares
(section 10) and the 36 scan chains (section 11) are those of release 1.x.
The throughput figures of section 13 must give interval_cycles at most 64,
and interval_cycles x lanes at most 128 as before.

14.2 Schedule
-------------

The figures that change with the lane count are given beside those of one
lane in section 4. Tile 0 issues 106 operations in a frame (section 4.3),
42 on lane 0 and 64 on lane 1, so its west lane is busy in every cycle of
the frame, as the odd slots are at one lane. The stream beats in a frame do
not change (35 east out of tile 0, 56 west out of tile 1) and take 35 and
56 of the 64 cycles. With two lanes a tone's first output beat leaves in
cycle 358 of its launch frame (section 4.4), and the launcher reads and sends
at twice the rate (section 5.3).

Tile 0 holds a column for 247 cycles (section 4.5), and the store holds four
columns, which cover 4 x 64 = 256 cycles. The margin is therefore 9 cycles.
The store's assertion fails on a write to a full store, and the queues have
the depths of section 4.5. In the chain test at two lanes the store of
tile 0 and every queue fill to their last entry (run record "Two-lane
derivative: function and throughput runs", section 4), so none has a spare
entry. Tile 0's last result of a tone comes 8 cycles before tile 7's first
result of the tone two later, which fills the same tone buffer of the
collector, against 87 cycles at one lane. The collector reads tile 7's entry
first, and the same record measures 4 cycles from that read to tile 7's
first beat of the next tone (its section 7). No run checks that margin.

14.3 Tile outline
-----------------

The tile's outline follows from its synthesis by the rule of section 9.1, as
listed below. The two-lane figures come from the derivative's first
synthesis (run record "Two-lane derivative: first synthesis and
floorplan").

=========== ================================ ==================== ====================
Step        Rule                             One lane             Two lanes
=========== ================================ ==================== ====================
Cells       count                            24,687               35,475
Flip-flops  count                            4,937                7,041
Cell area   as synthesized                   3,550 um2            5,281 um2
Cell area   flip-flops at their scan size    3,910 um2            5,795 um2
Core area   cell area / 0.56                 6,982 um2            10,348 um2
Core        1.5:1, snapped to sites and rows 67.878 x 102.870 um  82.674 x 125.010 um
Die         core plus four rows each side    70.038 x 105.030 um  84.834 x 127.170 um
Die area    width x height                   7,356 um2            10,788 um2
=========== ================================ ==================== ====================

The goal of 10,900 um\ :sup:`2` is the two-lane die with 1% for synthesis
settings. The cell ceiling of the two-lane tile is 54,000.

The slice script of section 9.5 places each stage of lane 0 beside the same
stage of lane 1, so that bit i of both lanes lies in the row band of chain
pin i. The taller tile's bands hold about seven rows, and a slice column
takes five of them against four at one lane. In the routed tile all 4,319
scripted registers stand at their slice sites (the project's slice check on
the final layout).

14.4 Top outline
----------------

The top's floorplan script sets the outline from the tile row, the SRAM row
and a band of own logic, as listed below. The tiles stand on a pitch of
the tile's width plus a channel of at most 10 um, rounded down to the
0.432 um grid of the macro origins.

============== ============================================== ================ ================
Item           Rule                                           One lane         Two lanes
============== ============================================== ================ ================
Tile pitch     tile width + 10 um, down to 0.432 um           79.920 um        94.608 um
Channel        pitch - tile width                             9.882 um         9.774 um
Core width     one tile, seven pitches and 5.4 um each side,  640.278 um       757.944 um
               up to whole sites
Core height    tile, SRAM (16.72 um), band (10 um), 1.08 um   136.080 um       158.220 um
               above and below each row, up to whole rows
Die            core plus four rows (1.08 um) each side        642.438 x        760.104 x
                                                              138.240 um       160.380 um
Die area       width x height                                 88,811 um2       121,905 um2
============== ============================================== ================ ================

The tiles grow by 8 x 14.796 = 118.4 um along the row, and the seven
channels narrow by 0.76 um in all, so the row is 117.6 um longer and the
channels stay near 9.8 um. Each SRAM (42.0 um along the row) stands over a
pitch of 94.608 um, so the SRAM row has 52.6 um between neighbouring SRAMs
against 37.9 um at one lane. The result lines of tiles 0 to 3 cross the same
number of pitches to the collector as before, each 14.688 um longer, in the
M6 third of section 9.4.

The top's own logic came to 36,738 cells at the derivative's first synthesis
(ceiling 74,000), and its band stays at the floor of 10 um. The die-area goal
of 123,000 um\ :sup:`2` is the top built around the largest tile within the
tile's goal, about 763.5 x 161.1 um.

14.5 Power and drop
-------------------

Power rises with the tone rate, and the grids and drop shares of section 10
are kept. The figures of the derivative's sign-off runs (run 25) are listed
below, at TT in the top testbench's workload run, beside release 1.0's
(run 22). The top's figures come from its power and drop checks run again
once the tile's report was written (run 25).

=================================== ============== ==================
Figure                              One lane       Two lanes
=================================== ============== ==================
Tile 0 (the busiest), its own run   13.05 mW       18.68 mW
Block                               163.2 mW       209.6 mW
Tile's drop, VDD / VSS (share 1.0%) 0.66% / 0.66%  0.85% / 0.87%
Top's drop, VDD / VSS (share 2.0%)  1.10% / 1.33%  1.21% / 1.20%
=================================== ============== ==================
