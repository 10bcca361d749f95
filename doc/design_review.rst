Design review
=============

The plan was reviewed before any design work against the requirements and
the plan alone. Each finding below is a failing case worked through the
plan, with its severity, the change made and the testbench run
(``+test=NAME``) or flow run that covers it. R13 to R15 were found while the
specification was written, and went through the same review. R18 to R23
come from a second review of the plan, made after RTL freeze. Each was run
as a directed test on the frozen RTL first, and only R18 and R22 failed
there. R24 and R25 compare the layout with the plan. The block with every fix
up to R25 was signed off by run signoff-2, a whole ``make signoff`` from a
clean checkout of commit 78648cc that printed ``SIGNOFF PASS``.

P1 to P5 come from a review of the plan for release 1.1, the power and area
recovery, which looked for faults at limits, errors and mode changes. D1 to
D5, in the second table, come from the review of the plan for the
three-iteration derivative ``ptw3``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fill budget taken on the average row. With 16x2 lines indexed over
       1,024 texels, a level warp needs 221 lines on even rows and 442 on
       odd rows, against 440 idle cycles, and odd rows give late fills at 1%
       minification.
     - high
     - 32x1 lines of 128 contiguous bytes, index {y[0], y[1], x[10:5]}, even
       and odd row lines written to their own bank pairs in the same idle
       cycle, double line buffers. Worst row 222 lines, 50% of the idle
       cycles. The operating range is stated in slope, scale and read
       latency.
     - ``workload`` (full-width level warp, no late fill), ``slope`` (1/32
       with no late fill, above 1/16 with counted late fills)
   * - R2
     - A 16x2 line is two 64-byte pieces one pitch apart, which one aligned
       8-beat burst cannot fetch.
     - medium
     - A 32x1 line is one aligned 8-beat burst. The eye buffer and depth
       grid are row-linear with a pitch.
     - every run: the read slave checks each AR address, length and
       alignment on an image whose pitch exceeds its width
   * - R3
     - No bypass in the tag pipeline: pixel n+1 reads the old tag while
       pixel n allocates the line, and fetches it again or is refused.
     - high
     - Lookups compare against allocations still in flight and treat a
       match as a hit.
     - ``reuse`` and ``workload``: each line is requested exactly as often
       as the model's sequential miss count, no refusal
   * - R4
     - A late fill written into a reallocated line: the line's slot is given
       to another tag while its fill is in flight, and a later pixel blends
       the wrong texels with no error.
     - high
     - A line cannot be replaced while a fill for it is in flight. An error
       response leaves the line invalid and unfilled and is counted.
     - ``late_fill`` (read latency beyond the lead, SLVERR and DECERR)
   * - R5
     - The last-reference sequence number aliases at a reuse distance of
       about 2,300 cycles and refuses the miss.
     - medium
     - A referenced bit per line with a two-bit epoch, cleared by a sweep
       (see R13).
     - ``reuse`` (several rows with no refusal, directed reuse at L + 1
       cycles), ``workload``
   * - R6
     - Frame-start copy and ``ENABLE`` gating act on an undrained pipeline:
       in-flight pixels take the new border colour, and gates close with
       bursts outstanding.
     - high
     - A frame marker travels with the pixels and each unit takes the new
       set as it passes. The gates close only when the lead FIFO is empty
       and no burst is outstanding.
     - ``frame_edges``
   * - R7
     - Synchronous resets behind closed clock gates leave random tag and
       master state, which can issue an AR at a random address.
     - high
     - Unit gates are held open during ``core_rst_n``. Active ``ENABLE``
       resets to 0 and is taken at every frame start.
     - ``frame_edges`` (reset while disabled, then enable) and the unit
       clock gate checks (``make gating``); gate-level runs from random
       starts
   * - R8
     - The depth window follows the output row but is read at source rows,
       so a 128-row shift reads outside it.
     - medium
     - The window base L(y) comes from the source rows at the row ends,
       computed by setup, widened by ``DEPTH_MARGIN``.
     - ``depth_window`` (128-row shift and 1.8 degrees of roll)
   * - R9
     - Rounding a fraction of 63/64 half up gives a weight of 32.
     - medium
     - The position is rounded half up to 5 fraction bits first, and the
       footprint and weights come from the rounded position.
     - ``rounding`` (fractions 1/64, 62/64 and 63/64 on both axes)
   * - R10
     - Root clock gates put port registers on different gated branches,
       against the 46 ps window around the mean arrival.
     - medium
     - Port registers on ungated branches; gated subtrees balanced against
       them; the difference between the two trees measured.
     - sign-off ``clocks`` check on run route-0 (port-register skew 10.9 ps
       against 46.3 ps) and the clock report (trees 0.4 ps apart at SS)
   * - R11
     - 16 um bank channels with 2 um halos leave 12 um rows, which get no
       taps.
     - medium
     - 20 um channels, 16 um rows.
     - ``--early`` tap rule on the placed design; the floorplan check
   * - R12
     - A registered ready is still high at the first edge that samples a
       synchronous reset, and that edge completes a transfer that the reset
       then drops.
     - medium
     - No logic change: each AXI port shares its reset with the
       interconnect, as the AXI4 reset rule requires, so a transfer at that
       edge is void on both sides. A combinational reset-to-ready path would
       break the port budgets.
     - ``core_reset`` and ``cfg_reset``
   * - R13
     - With a two-epoch sweep, a line referenced in the last cycle of an
       epoch is cleared 257 cycles later, while its pixel can still be in
       the lead FIFO for 258 cycles, and the line can be replaced under it.
     - high
     - The sweep clears a line three epochs after its last reference, at
       least 513 cycles.
     - ``reuse`` (directed reuse at L + 1 cycles)
   * - R14
     - A line left invalid by an error response is given to another tag
       while older pixels still refer to it, and those pixels read the new
       tag's texels as filled.
     - high
     - Allocation always waits for the referenced bit to clear, invalid
       lines included.
     - ``late_fill`` (SLVERR and DECERR with a conflicting stream)
   * - R15
     - A depth tile row reloaded while the previous row's pixels still read
       the slot.
     - medium
     - The loader starts a reload only when the row marker passes the last
       iteration, and each row reads only the three tile rows L to L+2, so
       the fourth slot is free to load.
     - ``depth_window``
   * - R16
     - The depth loader buffered two bursts and asked for one only when it
       fitted, so at 200 cycles of read latency the first three tile rows
       took 1,327 cycles to load, beyond the 1,024-cycle frame lead.
     - high
     - The initial load keeps up to eight bursts outstanding and slows the
       read channel while its one-burst buffer is full; reloads while rows
       stream ask for one burst at a time and never stall the channel.
       Three tile rows now load in 480 cycles at 200 cycles of latency.
     - ``late_fill`` and ``depth_window`` (reloads with batched responses,
       an error beat, a depth burst held past its frame)
   * - R17
     - Rows wider than 2,048 pixels with a short row period reuse a line
       slot 513 to 1,023 cycles after its last reference, and narrow rows
       reuse slots of source rows four apart, so allocations are refused.
     - medium
     - No logic change: the specification states the row periods at which
       a level warp reuses slots safely (3,330 cycles above 2,048 pixels,
       342 below); the panel's 3,960 meets it.
     - ``reuse`` (2,560-pixel rows, refusals predicted and counted)
   * - R18
     - The d row's x coefficient had 20 fraction bits and multiplies the
       output x. In a one-degree yaw at a focal length of 1,500 pixels it
       steps by one LSB between two rows as the pose is interpolated, which
       moves d by 3,519 / 2^20 at the row end, and the source position of
       column 3,519 jumped 11.6 pixels from row 0 to row 1. The model rounds
       the same way, so every bit-exact test passed.
     - high
     - The d row's x and y coefficients hold 4,096 times their value (32
       fraction bits in the same register), and the d accumulators are 60
       bits wide, dropping the 12 extra bits before the divide.
     - ``slope`` (a yaw over 72 rows, every column's move between rows
       under 2 pixels)
   * - R19
     - ENABLE = 0 taken 20 cycles after a frame's last pixel closes the
       unit clock gates with pixels and the frame marker still in the
       filter.
     - medium
     - No logic change: the gates stay open until the last pixel or marker
       to enter is 300 cycles old and setup, the loader and the cache are
       idle. The specification now states the whole rule.
     - ``frame_edges`` (250 pixels and 7 bursts in flight at the disable,
       every pixel out once, STATUS busy falls); ``make gating`` checks the
       closing edge of every gate
   * - R20
     - A line last referenced a long time ago could look referenced, by an
       aliasing time stamp, and its slot be refused.
     - medium
     - No logic change: the two-bit epoch age is swept every 256 cycles
       and cannot alias at any distance.
     - ``reuse`` (gaps of 1,124, 1,200, 2,060, 3,090, 4,196 and 163,940
       cycles, no refusal)
   * - R21
     - Tags hold only coordinates, so a new frame on a new eye buffer
       could hit lines of the old one.
     - high
     - No logic change: every frame marker that reaches the tags clears the
       valid bits.
     - ``frame_edges`` (three 64 x 8 frames on the same rows, texture base
       A, B, A)
   * - R22
     - After ``core_rst_n`` alone, the pending ENABLE stays set and COMMIT
       is clear, so the next frame start ran the block on the cleared
       active set (1,024 pixels and 16 read requests).
     - high
     - A frame start takes ENABLE only once a committed set has been copied
       since the last core reset; software commits again after it.
       ``cfg_rst_n`` alone already gave ENABLE = 0 at the next frame start.
     - ``core_reset`` and ``cfg_reset``
   * - R23
     - Depth beats waiting for idle cycles could hold ``m_axi_rready`` low
       and make texel fills behind them late.
     - medium
     - No logic change: a reload burst is requested only when the loader's
       one-burst buffer is empty, so its beats never wait. The read-latency
       budget now names the eight beats of a depth burst.
     - ``depth_window`` (200 cycles of read latency, 28 depth bursts, no
       late fill, rready low under rvalid for at most 5 cycles)
   * - R24
     - The plan puts the unit clock gates near the root of the ``core_clk``
       tree, while the layout had them about a third of the way down it, so
       with ``ENABLE`` = 0 more of the tree toggled than planned.
     - low
     - No logic change: the floorplan fixes the six unit gates beside the
       ``core_clk`` pin, placement times them one insertion delay early so
       that the enable from ``core_rst_n`` is placed short, and the tree
       builder balances each gated subtree against the port registers'
       branch. Idle power fell from 10.56 % to 10.19 % of full load at the
       clock-tree stage.
     - run cts-gates-1, ``make clock-report``, ``make gate-power``
   * - R25
     - The floorplan table placed a row of three depth copies on the north
       edge, while the block builds one copy for each refinement iteration
       and ``ITERATIONS`` is 2, so the layout holds two.
     - low
     - No logic change: the plan now states one depth copy, one SRAM
       macro, for each iteration, and the floorplan places every depth
       macro that synthesis leaves in the row, so the row follows
       ``ITERATIONS``.
     - ``make floorplan-check`` (macros against the floorplan table)
   * - P1
     - Hold repair that pads only the endpoints under the ECO's 10 ps margin
       leaves them a fraction above it in the flow, and sign-off reads FF
       hold 0.4 to 0.6 ps lower (route-3 +12.7 ps, signoff-2 +12.3 ps), so
       the block would give the chip less than the 10 ps that the
       integration guide promises.
     - medium
     - The ECO stage repairs to 13 ps: on the first layouts with the new
       repair, sign-off read FF hold 1.1 and 1.6 ps below the flow (runs
       route-4 and route-5). Sign-off's own figure is held by a goal.
     - goal ``hold_slack_ns`` at least 0.010 in ``signoff/ptw.toml``
   * - P2
     - Coefficient registers that load once a row, such as
       ``u_eval.depth_step``, are copied by synthesis and listed as retimed,
       so the sign-off RTL check cannot prove them once they are gated.
     - medium
     - Synthesis copies no register behind a gate, so the evaluator's row
       steps, which need their copies for the fan-out target, stay ungated.
       Every gated register is proved by the project's own equivalence proof,
       and the sign-off RTL check proves those outside ``[[retimed]]``. The
       retimed list only grew, by the registers that the new netlist copies.
     - ``make equivalence`` in CI (both jobs), sign-off ``rtl``,
       ``make retimed-check``
   * - P3
     - New gates lower full load only. At SS the idle ratio was 12.86 %
       (4.83 of 37.58 mW) and reaches 15 % after a cut of 5.4 mW, about
       6.6 mW at TT, which the power goal allows.
     - high
     - Idle power is cut first: the active parameter set, 40 % of idle
       power, gets a clock gate in the RTL, and the power check runs at TT
       and SS. The first layout with the bank gates alone read 17.07 % at
       SS, and with SLVT clock buffers 20.23 %; both failed the check.
     - ``make gate-power`` at TT and SS (runs route-4, route-5)
   * - P4
     - Repair that pads only missed endpoints at 5 ps in the clock tree and
       routing stages leaves every repaired endpoint under the ECO's 10 ps
       once extraction takes about 3 ps off.
     - medium
     - The clock tree and routing stages repair to the ECO margin plus the
       3 ps drop (``hold_margin``), so the ECO stage repairs only what
       extraction moves further.
     - ``make repair-count`` by stage: the ECO stage added 2,276 buffers on
       route-3 and 35 on route-5
   * - P5
     - Gates under the unit gates raise the mean insertion delay that
       ``core_rst_n``'s budget counts from, and take slack from the cache
       gate's enable (3.4 ps at the clock tree stage in cts-gates-1).
     - high
     - The tree is built of SLVT buffers, each inferred gate is an
       ``ICGx4`` that drives its bank without a tree buffer, and the unit
       gates are SLVT. Placement times the unit gates ahead by the new
       insertion delay less their arrival (240 ps). Each layout record gives
       the cache gate's enable slack at the clock tree stage and on the
       extracted routes.
     - runs route-4 and route-5, ``make clock-report``

The plan for ``ptw3`` (see Three-iteration derivative in the specification)
went through one more review after release 1.1, against the budgets and at
the limits. It found the request latency (40 of 48 cycles), the output
latency (300 of 320), the read latency that the lead tolerates (about 194
cycles, six fewer than in ``ptw``), the AXI4 traffic, the 509 ps floor of
stage use, the IR drop and the idle ratio within their limits, and reported
the five faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - All depth copies were written in the same idle cycle. In the
       sustained stream, eight valid cycles in nine, the copies read 0, 6
       and 12 cycles after the first, so their bubbles fall at 0, 6 and 3
       of every nine. In the first copy's bubble the other two read for
       valid pixels, so a common write cycle collides in each of the 64
       load cycles of a tile row.
     - high
     - The loader keeps a write queue for each copy, and each copy takes
       its word in the bubble that reaches its own read stage, as the
       two-copy loader already did.
     - ``workload``, ``depth_window`` and ``reuse`` at three iterations,
       with no depth-window error and every pixel equal to the model (run
       ptw3-bench-1)
   * - D2
     - The floorplan of ``ptw`` scaled to the new outline does not fit the
       north edge. The core grows by about 9 um while the depth row grows
       by a copy and its channel, 36.7 um, so pins at scaled spans land
       over a macro or its channel. An iteration's logic, about 1,000 um2
       of cells or 1,900 um2 of rows at 53 %, does not fit its 840 um2
       channel.
     - medium
     - The depth row is laid out from the queried copy count at its own
       west offset, west of the centre and of the AXI4 pins, and no pin
       may lie over a macro or a depth channel. Each iteration's logic is
       placed south of its copy as well as in its channel.
     - the floorplan check on ``ptw3`` (pin sides, keep-outs, pins over a
       macro or a depth channel, depth row west of centre, logic room east
       of each copy). The placement of run ptw3-route-1 puts each
       iteration south of the depth row but centred near its copy's west
       edge rather than in its channel (``make unit-map``), which is listed
       as a weakness
   * - D3
     - The outline mixed die and core. The 299.268 x 187.920 um of ``ptw``
       is a die, while the estimate of about 306 x 191 um for ``ptw3`` was
       a core. Read as a die it gives 54.1 % starting utilization instead
       of 53 %, and the freeze would lock that.
     - low
     - Core and die are given for both levels. The die of ``ptw3`` is its
       frozen core plus the 1.08 um margin on each side.
     - the floorplan check's starting utilization, 53.0 % for ``ptw3``
   * - D4
     - The 10 ps of hold at FF could be read as a second hold uncertainty
       beside the locked 8 ps.
     - low
     - The locked uncertainties stay 8 ps for hold and 28 ps for setup.
       The 10 ps is the project's own goal on sign-off's hold slack, the
       margin that the block keeps for the chip.
     - goal ``hold_slack_ns`` at least 0.010 in ``signoff/ptw3.toml``
   * - D5
     - The estimate of about 99,000 synthesized cells sits just under the
       locked ``cells`` = 100,000, and the plan quoted three cell counts of
       ``ptw`` from different stages.
     - low
     - One count with its stage, 92,948 synthesized cells at release 1.1
       by sign-off. ``cells`` is the requirements' estimate with room, and
       sign-off holds the synthesized count to 1.5 times it, 150,000.
     - sign-off ``size`` on ``ptw3``
