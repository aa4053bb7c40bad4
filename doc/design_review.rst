=========================
Lethem-MINV Design Review
=========================

1. Findings
===========

The table below holds every finding of the reviews of the plan, with its fix
and the test or run that covers it. A row is updated when the test or run
that covers it lands, and a finding stays open until then. R1 to R11 come
from the review of the plan, S1 to S4 from the second review, and D1 to D5
from the review of the plan's section on the two-lane derivative
(release 2.0), E1 and E2 from the review of the core's reset request
of ECO 2 (releases 1.2 and 2.2), and E3 from a four-state simulation of the
synthesized top of releases 1.3 and 2.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A tone takes 4.5 words in each bank, so the last word of an even
       slot also holds the first entry of the next odd slot. With both rings
       full and one tone released, the next write to slot 0 overwrites the
       first entry of tone 1 before it is read.
     - high
     - The shared word is written by read, merge and write. Both rings keep
       56 slots.
     - ``+test=backpressure``, which fills both rings, holds 112 tones
       and releases them one at a time
   * - R2
     - The kit's SRAM model ORs each write into the old word and drives X
       while ``ce_in`` is low, so tone 56 reads back as tone 0 OR tone 56.
     - high
     - Every simulation uses the project's own model with a plain
       overwrite. The wrapper registers read data with a hold enable.
     - ``+test=workload`` (220 tones) on the RTL, and sign-off's gate
       simulation of every run on both levels' synthesized and routed
       netlists (record top_signoff)
   * - R3
     - A term is written and the core alone is reset. The core's copy
       returns to its reset value while the register keeps the written one.
     - high
     - The register block sends its whole image after either reset.
       ``gram_tready`` stays low after a core reset until that image has
       arrived. The core holds its reset as a request until the register
       domain has echoed it, raises a request only while the echo of the
       one before is low, and its side of the crossings leaves reset only
       after the register side has taken the same reset, so the core never
       takes an image sent before the register block saw the reset. The
       core takes an image only between tones.
     - ``+test=core_resets``, ``+test=register_resets``,
       ``+test=transfer_resets`` and ``+test=image_resets``; the crossing
       bench (``make crossings``) for pairs of core resets
   * - R4
     - Four beats of a tone are accepted, the core alone is reset, and the
       sender still holds beat 5. Every later tone is four beats off.
     - high
     - A packet that breaks the framing rules is dropped and counted. After
       a core reset the feeder discards beats until the next start of packet
       (see S1).
     - ``+test=core_resets`` (a reset after each beat of a packet) and
       ``+test=malformed``
   * - R5
     - A = B\ :sup:`H` B with B = I - 181 N has 16-bit entries and an inverse
       near 2\ :sup:`105` of its scale. Seven exponent bits cannot hold it.
     - high
     - The chain exponent has 12 bits and the element index is implied.
       ``inv_tuser`` has an 8-bit exponent, a pivot flag and a saturation
       flag, and the model saturates with the flag.
     - ``+test=pivots``, with that matrix at E = 0, 13 and 31, diagonal
       cases at both ends of E, and clamped pivots. The accuracy record
       ("Accuracy of the root and the inverse") shows that the chain does
       not reach this inverse: these tones leave with output exponents of
       2 down to -29 and no flag, so above a condition number of about
       10\ :sup:`6` the output is not the inverse and carries no flag
       (specification section 3.8). This stays open as a limit
   * - R6
     - With one free output slot and the chain empty, a credit that counts
       only launched tones lets the launcher send tones into a full output
       ring.
     - high
     - The launcher starts a tone only when the output ring has a slot after
       the tones in the chain and the collector are counted.
     - ``+test=backpressure``, with random and long ``inv_tready`` stalls
   * - R7
     - Tile 0's last result of tone n comes at least 74 cycles after tile
       7's first, and tile 7's result of tone n+1 67 cycles after it, so one
       staging buffer is overwritten.
     - medium
     - The collector stages two tones, counted in the top's estimate.
     - ``+test=workload``, and the collector margin check bound into the
       collector in every run of the bench of ``minv_eco1`` and of
       ``minv_x2`` (``make bench-checks``), which fails a run when a tile's
       first beat into a buffer comes before the read of its entry for the
       tone before or before the buffer's clear. Tile 7 keeps 83 cycles at
       one lane and 4 at two; ``make collector-margin-bad`` fails on a
       write-out five cycles late (record "Release 2.1: test closure")
   * - R8
     - The mean gap between accepted matrices counts the rings filling, so a
       design with an 80-cycle interval reads 58 cycles over 200 matrices.
     - medium
     - interval_cycles is the mean spacing of ``inv_tlast`` from tone 100 to
       tone 200. A second run offers one matrix every frame and fails if
       ``gram_tready`` holds a beat back.
     - ``+test=workload`` and ``+test=fixed_rate``
   * - R9
     - 2,800 scan flip-flops take 1,000 um\ :sup:`2`, so 24,000 more cells
       would have to average 0.069 um\ :sup:`2`, below any 2-input gate.
     - medium
     - The tile is planned at 0.12 um\ :sup:`2` a cell, about 63 x 94 um,
       and the floorplan takes its size from synthesis (70.0 x 105.0 um
       at the first synthesis).
     - run R01 (first synthesis) and the tile's outline check in CI
   * - R10
     - The top's staging takes about 4,600 flip-flops, with hold padding on
       every scan hop of the register domain and on 592 SRAM inputs.
     - medium
     - Delay cells are allowed for hold, and the first synthesis sets the
       planned size.
     - the first synthesis (36,592 cells, record top_placement) and the
       routed top with its hold buffers (record top_route). The top's own
       logic is 2.6 times its estimate, which stays listed as open
   * - R11
     - A chain path is a register, a channel and a register under another
       tile's clock tree. At the fast corner about 20 ps is left for skew
       and variation.
     - medium
     - A hold budget on ``west_in_*`` and ``east_in_*`` pads each tile's
       inputs once, for inputs that change 15 ps ahead of its mean clock
       arrival. The top holds the mean clock arrivals of neighbouring tiles
       within 30 ps, and hold is closed at every corner.
     - ``make flat-timing``: the chain hops keep at least 70.9 ps of hold
       at the fast corner in both modes (record top_route). The top's tree
       holds neighbouring tile clock pins within 8.4 ps
   * - S1
     - After a core reset the feeder discarded beats up to the next
       ``gram_tlast``. A tone that started right after the reset was taken
       as the tail of a cut packet and discarded.
     - high
     - ``gram_tuser[5]`` marks the start of every packet. The feeder
       discards beats only until a beat with it set.
     - ``+test=core_resets``, where a packet starts in the first cycle
       after some of the resets
   * - S2
     - A register-domain reset during a transfer could change the held
       configuration while the core captures it.
     - high
     - The held data registers are not reset and change only while the
       handshake is idle. The crossing logic is held in reset while either
       domain is in reset.
     - ``+test=transfer_resets`` (resets in each cycle after a write) and
       ``+test=joint_resets``
   * - S3
     - The top's IR analysis had no load for the tiles, so its drop was
       understated.
     - medium
     - The top's analysis loads each tile with the power of its own run and
       each SRAM with 3 mW.
     - the top's sign-off drop analysis, which loads each tile with its
       own run's 12.74 mW and each SRAM with 3 mW more than its Liberty
       power (record top_signoff). The drop itself is still over the top's
       share and listed as open
   * - S4
     - An output packet cut by a core reset ends without ``inv_tlast``, so
       the receiver joined it to the next tone.
     - high
     - ``inv_tuser[10]`` marks the start of every output packet, so the
       receiver drops the cut one.
     - ``+test=core_resets``, which cuts an output packet in each of
       three rounds
   * - D1
     - The die-area goal of the two-lane tile was 10,850 um\ :sup:`2`, only
       0.57% above the planned die. A synthesis with 1% more cell area gives
       a die of 10,882 um\ :sup:`2` and fails the goal.
     - high
     - Both die-area goals carry 1% for synthesis settings, 10,900
       um\ :sup:`2` for the tile and 123,000 um\ :sup:`2` for the top, which
       is the top around the largest tile within the tile's goal. An RTL
       change that moves the outline further is entered as a pending row
       with its figure.
     - record "Two-lane derivative: first synthesis and floorplan"
       (tile die 10,788.3 um\ :sup:`2`, 1.0% under its goal, and top die
       121,905 um\ :sup:`2`), the die-area goals of the recorded sign-off
       of ``minv_x2_tile`` and ``minv_x2`` (both passed), and the project's
       floorplan check on the final layouts (placed utilization 61.4% in
       the tile and 32.2% in the top). No RTL change has moved the outline
   * - D2
     - The plan gave the depth of the column store as four columns in one
       place and about six in another. With six, tone n's back substitution
       at tile 0 would read the column of tone n+4.
     - high
     - The store holds four columns at two lanes. Tile 0 holds a column for
       318 cycles at one lane and 247 at two, so it needs 3 and 4 columns,
       and four columns leave 9 cycles of the 256 in four frames. The store's
       assertion fails on a write to a full store, and the margin is shown
       in simulation before layout.
     - record "Two-lane derivative: function and throughput runs": the
       chain test holds a column 247 cycles in tile 0 with the store at
       its fourth entry (section 4), the store's and queues' assertions
       stop the run when any depth is one short (section 6), and all
       eleven runs of the bench pass at two lanes, among them workload and
       fixed_rate, which launch a tone in every frame and check every
       output against the model. The same eleven runs pass in the recorded
       sign-off of ``minv_x2``
   * - D3
     - The plan's outline rule divided the synthesized cell area by the
       utilization, 5,281 / 0.56 = 9,430 um\ :sup:`2`, 13% under the die,
       because the flip-flops were counted before the scan swap.
     - low
     - Flip-flops count at their scan size, as the floorplan script counts
       them.
     - record "Two-lane derivative: first synthesis and floorplan",
       section 3. The script's cell area at scan size is
       5,794.7 um\ :sup:`2` and gives the die of 84.834 x 127.170 um. Its
       scan term is 513 um\ :sup:`2`, not the plan's 760, and the plan's
       (5,281 + 760) / 0.56 = 10,788 um\ :sup:`2` matches the die with its
       margins rather than the core (10,335 um\ :sup:`2`)
   * - D4
     - The plan gave the top's extra width to the channels. The tiles grow
       by 8 x 14.796 = 118.4 um along the row, while each channel narrows
       from 9.882 to 9.774 um.
     - low
     - The extra width is the tiles' own. The channels stay near 9.8 um,
       and the SRAM row has more room between the SRAMs (52.6 um against
       37.9 um).
     - the same record, section 3 (pitch 94.608 um, channel 9.774 um) and
       section 4 (top die 760.104 x 160.380 um, 117.7 um wider than
       release 1.1's)
   * - D5
     - The throughput goal names bench_interval_cycles, while the testbench
       prints ``FIGURE interval_cycles``.
     - no fault
     - The sign-off command prefixes the testbench's figures with bench\_,
       so the goal reads the testbench's figure. No change.
     - the goals check of the recorded sign-off of ``minv_x2``, which reads
       bench_interval_cycles = 64 (at most 64) and interval x lanes = 128.
       The recorded sign-off of ``minv_x2_tile`` and its development run
       on commit 79b4e9c read bench_interval_cycles = 64 as well
   * - E1
     - A second core reset starts a few ns after the first has ended, while
       the echo of the first request is still high. The stale echo clears
       the second request at once, both sides of the crossings leave reset
       briefly, the register side raises a transfer and withdraws it one
       edge later, and the core takes the withdrawn transfer. Its late
       acknowledge completes the next transfer, which held a CONTROL write
       that the core, then in a packet, never took. The core keeps the old
       image until the next write. In a swept model of the crossings, 66 of
       40,000 double-reset episodes lost a write, against 620 on release
       1.0.
     - high
     - A request is raised only while the echo of the one before is low,
       and a reset that meets a high echo is held as pending, which also
       holds the core's side of the crossings in reset, until the echo has
       fallen (ECO 3, releases 1.3 and 2.3). ``gram_tready`` then opens at
       most 13 ``reg_clk`` cycles after ``rst_n`` rises in that case
       (Lethem-MINV Specification, section 7.1). The fault needs a first
       stage that takes a change one edge late, so zero-delay RTL
       simulation never shows it.
     - the crossing bench (``make crossings``), whose synchronizer model
       has path delays and metastable first stages: ten runs pass at one
       lane and at two, and five of them fail without ECO 3
       (``make crossings-bad``)
   * - E2
     - A core reset cuts an image transfer. The register side withdraws its
       request at the same ``reg_clk`` edge at which it can first see the
       core's request fall, and the core's side is released on the same
       ``clk`` edge at which the request seen in the core can last fall.
     - no fault
     - The registered crossing reset of the core makes the release one
       ``clk`` edge later than the echo, which is the whole margin. Any
       change that removes that register or adds skew there reopens the
       fault that ECO 2 mends.
     - the review's timing argument only; no run places the edges at the
       margin on purpose
   * - E3
     - Both resets are applied together at power-up at their minimum
       lengths, from unknown values. The register reset reaches the core
       only after the core reset has ended, so the core's reset request and
       its pending flag, which have no reset of their own and wait for the
       echo, take no value, and ``gram_tready`` stays unknown through every
       later reset of either domain. Hardware, whose registers always hold
       a value, completes the handshake; a gate-level simulation of the
       block does not. The RTL hides it, since an unknown condition takes
       its else branch.
     - high
     - A register reset, while the core sees it, sets the pending flag and
       raises the request without waiting for the echo, so it gives the
       flag, the request and the echo values in either order of the
       resets, provided ``rst_n`` falls before ``reg_rst_n`` rises (ECO 4,
       releases 1.4 and 2.4; Lethem-MINV Specification, sections 7.1 and
       7.4)
     - the four-state run at the minimum reset lengths in four power-up
       orders on the RTL, the synthesized netlists (``make
       fourstate-synth``) and the routed netlists (sign-off's own checks);
       it fails on the top synthesized without ECO 4 (``make
       fourstate-synth-bad``), at one lane and at two
