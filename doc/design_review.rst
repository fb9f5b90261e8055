Design review
=============

The findings below come from working concrete cases through the plan
against the requirements: budgets across boundaries and corners, clock and
power plans, and the design's own hazards. Each finding below has its failing case, its
severity, the fix now in the plan, and the test or run that covers it. R1 to
R14 came from the first reading of the plan, R15 to R18 and R25 from a
second, R19 from the first floorplan, R20 to R23 from the Murphi models and R24 from the
testbench, and R26 to R31 from a reading of the change that gates the
macro clocks, made with the requirements and the plan alone. R32 to R41
come from a reading of the ``LOWEST_RATE`` change and its specification
that traced each case through the patched RTL on a unit bench of the
training controller and the register block. R42 to R48 come from a check
of the patched RTL against the specification at ``PACK_WIDTH`` 256 and 128,
with input that the specification allows, R49 and R50 from a check of
release 1.4's source in the same way, and R51 from the same check of release
1.5's source. The last column names the tests and runs that exist; where one does not
exist yet the column says so. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With whole slots typed alike, at 3 lanes a 451-word line (7216
       characters) leaves one character waiting for the next header, and at 4
       lanes a lone 18-character packet leaves two characters waiting.
     - Each character is typed. A slot can end a line or packet on some
       lanes and carry GAP on the others.
     - bench ``lanes3`` (line ends within 1 us at 3 lanes) and ``islands``
       (lone packet out in 33 ns at 4x12, bound 200 ns); the one-slot rule is
       bounded end to end, not checked cycle by cycle
   * - R2
     - high
     - An island write pointer in characters jumps 18 per packet, so a
       partial Gray capture sends unwritten characters; a count modulo 56
       flips three bits at its wrap.
     - Four whole words per packet; only a six-bit Gray packet count
       crosses.
     - assertion in the island FIFO (count moves one bit per cycle); bench
       ``islands`` past two wraps of the packet count
   * - R3
     - high
     - A rate change in mid-block restarted the lanes with SR, so up to 1004
       characters left without parity and a sink checking RS dropped them.
     - A stop fills the open block with GAP, sends its parity, then reports
       stopped.
     - bench ``fallback``: the sink checks RS on every block, with stops at
       block positions 2, 114, 127 and 250
   * - R4
     - medium
     - The nine-cycle read-to-port bound held only for a word's first slot.
     - Per-slot reads of only the needed slices, a read address per macro,
       position and level in characters; seven cycles for every character.
     - assertion in the scheduler (fixed read-to-lane latency); Murphi read
       pipeline model; the bench bounds it only end to end
   * - R5
     - medium
     - Two packets in one macro word let a read meet a write to the same
       word with arbitrary clock phase.
     - Four whole words per packet.
     - own macro models give unknown data on a same-word collision; bench
       ``islands`` with writes during reads
   * - R6
     - medium
     - The 750 ps phase limit equals the source's own phase, so a
       delay-annotated switch run fails on every cycle; an output test mux
       cost 50 ps of insertion.
     - Switch figure measured with zero-delay cells and 50% duty sources;
       duty distortion held by the pulse-width check; no output test mux.
     - own ``switch-check`` on the synthesized switch with the kit's
       zero-delay cells, at least 1,000 switches each way at six source
       pairs with select changes mid-switch: shortest phase 750 ps, longest
       switch 3.09 ``lclk_lo`` cycles; unit switch test on the RTL
   * - R7
     - medium
     - The platform's two-clock macro models have one clock and OR each
       write into the old word.
     - Own models with the LEF's pins, masked writes and unknown data on a
       same-word collision.
     - own models; unit test ``regfile_tb`` fails on a model that ORs writes;
       sign-off ``macros`` check on the routed run ``route_01``: the models,
       Liberty and LEF agree on every pin of both register files (11 of 11
       items)
   * - R8
     - high
     - An aclk reset alone at 4x10 reset ``phy_rate`` and the select, so the
       PHY relocked ``lclk_hi`` while it clocked the link.
     - Rate, select and ``phy_rate`` reset only with ``lclk_rst_n``; an aclk
       reset stops the scheduler normally.
     - bench ``reset_a`` at 4x10 mid-line: no pixel lost or repeated, rate
       and clock kept
   * - R9
     - high
     - After an overflow or a one-sided flush every later header was read as
       pixels.
     - A line that meets a full FIFO is completed with pad words; a flush
       resets the line state on both sides.
     - bench ``overflow``, ``reset_v`` and ``reset_l``: the next whole line
       arrives intact
   * - R10
     - high
     - ``phy_ready`` still high from the old lock let the controller select
       the source before the PHY saw the new rate.
     - Wait for ``phy_ready`` low then high after the acknowledge; time-out
       for a PHY that never drops it.
     - bench PHY model keeps ``phy_ready`` high for 20 ns after a change; the
       bench polls ``STATUS`` for a relocking source and checks output edges;
       Murphi rate change model
   * - R11
     - high
     - Synchronizing only the select let both enables be on together, and a
       select changed mid-switch re-enabled the first side.
     - Cross-gated enables, status back to aclk, select changed only after
       done.
     - own ``switch-check`` with select changes mid-switch; Murphi rate
       change model; bench checks that ``STATUS`` never shows both sources
   * - R12
     - medium
     - The switch flops had no usable reset, so an lclk reset stopped
       ``lclk`` and its own synchronizer never released.
     - Switch flops have no reset and settle once the select is known.
     - own ``x-check`` (four-state Icarus run: no output unknown after
       reset), passing on the RTL, the synthesized netlist and the final
       netlist of ``route_03``; bench ``reset_l``. On the final netlists of
       ``route_01`` and ``route_02`` the run failed with ``scan_out``
       unknown, since each chain ends on a flop without reset; ``scan_out``
       is now gated by ``test_mode``
   * - R13
     - none
     - ``isl_ready`` seemed to miss its budget if insertion counted.
     - Fabric budgets count from the mean register clock arrival.
     - ``signoff --early`` sdc check on the placed database; sign-off slack on
       the routed run ``route_01``: ``isl_ready`` meets its output budget with
       +165.2 ps in ``fallback`` at SS and +246.1 ps in ``full`` at TT, and no
       ``isl_*`` port is among the output setup misses (there are none)
   * - R14
     - medium
     - With the aclk column inside the macro row, the row fitted only at
       50,000 cells.
     - aclk logic at the west ends of the north and south bands.
     - first placement run; CI floorplan check
   * - R15
     - high
     - A step from 4x8 to 4x6 parked ``lclk`` on ``lclk_lo``, which the PHY
       then relocked while it drove ``lclk``.
     - Park on the source that the new rate does not use; at 4x8 to 4x6
       ``lclk`` stays on ``lclk_hi`` until ``phy_ready`` returns.
     - bench ``fallback`` through 4x8 to 4x6 with the PHY model disturbing
       the relocking clock; Murphi rate change model
   * - R16
     - high
     - An lclk reset set ``phy_rate`` to 4x12 while ``lclk`` ran from
       ``lclk_hi`` at 4x10, and the lclk domain left reset on a relocking
       clock.
     - The reset selects ``lclk_lo``; ``phy_rate`` takes 4x12 and the lclk
       domain is released only once the switch reports ``lclk`` there.
     - bench ``reset_l`` at 4x10: ``RESTART`` on ``lclk_lo`` while
       ``lclk_rst_n`` is low, training restarts at 4x12
   * - R17
     - high
     - At 4x6 to 3x6 no clock relocks, so a PHY that keeps ``phy_ready``
       high made the controller time out and skip 3x6.
     - The PHY must drop ``phy_ready`` after every ``phy_rate`` change (port
       specification); the bench's PHY model does.
     - bench ``fallback`` through 3x6 with a PHY model that drops
       ``phy_ready`` on every change
   * - R18
     - high
     - An lclk reset in mid-packet flushed the island FIFO, and the rest of
       the packet was stored as a new packet with valid BCH parity.
     - A mid-packet flag that the flush does not clear; beats through the
       next ``isl_last`` are discarded.
     - bench ``reset_l`` with half a packet sent before the reset: it is
       neither stored nor counted malformed
   * - R19
     - medium
     - The first synthesis gave 19,779 cells at ``PACK_WIDTH`` 256, the
       widest accepted, so the 53% outline is 159 by 98 um of core. The
       planned row of 18 macros needs about 170 um and does not fit.
     - The row keeps the 16 video macros across the core's width in facing
       pairs with 3.2 um pin channels, and the island pair stands just north
       of the row's east end, under the island pins. Signals cross the row in
       the channels and over the macros on M5 to M7.
     - floorplan of the first placement run; CI floorplan check
   * - R20
     - high
     - Found by the Murphi rate change model: after ``phy_ready`` time-outs
       at 4x10 and 4x8 the next step parked ``lclk`` on ``lclk_hi`` while the
       PHY was still relocking it.
     - A time-out while waiting for ``phy_ready`` ends in DOWN, so every step
       starts with the previous relock finished.
     - Murphi rate change model; bench ``training`` (LINK_DOWN at 4x10 after
       ``phy_ready`` never fell)
   * - R21
     - medium
     - Found by the Murphi rate change model: the scheduler's ``stopped``
       leaves five lane registers still holding the block's end, so the
       controller could park ``lclk`` before the last parity left the port.
     - ``frl_link_regs`` reports stopped seven cycles after the scheduler.
     - Murphi rate change model; bench ``fallback`` (the sink checks RS of
       the last block before each stop)
   * - R22
     - medium
     - Found by the Murphi rate change model: an lclk reset while the PHY
       relocks ``lclk_lo`` moves ``lclk`` onto the relocking clock, and
       nothing inside the block can wait for it.
     - Integration rule: ``lclk_rst_n`` is not asserted during an
       ``lclk_lo`` relock.
     - none possible inside the block; stated in the integration notes
   * - R23
     - medium
     - Found by the Murphi read pipeline model: after a period at three lanes
       without a flush (a restart from DOWN) the read position is not a
       multiple of four, so a four-lane slot straddles two slices.
     - The scheduler reads up to two adjacent macros in every slot, each with
       its own address, at four lanes too.
     - Murphi read pipeline model; scheduler unit test (reads across two
       macros at four lanes); bench ``lanes3`` (a stop at 3x3 leaves the
       position at 3 mod 4, then a restart at 4x12 loses no pixel)
   * - R24
     - high
     - Found by the bench run ``down``: a 0xF at 3x3 entered DOWN and turned
       the lanes off in the same control word that stopped the scheduler,
       so the open block left without parity and the restart lost pixels.
     - DOWN turns the lanes off only once the scheduler has stopped, as IDLE
       does.
     - bench ``down``
   * - R25
     - high
     - On the tester a capture cycle has ``scan_en`` at 0, and one
       ``scan_clk`` edge clocks every domain through its own tree. A path
       from one tree to another (an ``aclk`` control register into the first
       stage of an ``lclk`` synchronizer, a Gray pointer bit into its first
       stage) can then fail hold by the skew between the trees, while the
       ``shift`` SDC held ``scan_en`` at 1 and timed only the scan inputs.
     - ``shift`` holds only ``test_mode`` at 1 and leaves ``scan_en`` free,
       so shift and capture paths are timed on ``scan_clk`` between the
       trees too. The ECO stage repairs them at SS and FF; the Gray bits get
       a matched delay in the flow so that no bit alone takes a buffer.
     - sign-off ``slack`` in ``shift`` at SS, TT and FF; capture paths by
       tree pair in the run record; ``gray-skew-check``
   * - R26
     - high
     - A write register above its macro launches ``wdata_in`` a few um away.
       At FF its clock-to-output is about 45 ps, against the macro's 50 ps
       hold, 8 ps of uncertainty and about 9 ps of variation, so the macro
       clock must lead the earliest launching register by about 20 ps at
       FF. A lead built from cells at SS halves at FF, and one bounded by
       the skew limit from the latest register leaves about 18 ps.
     - The plan gives the lead its number (55 ps from the latest register
       at SS on the estimate) and repairs what it leaves short with buffers,
       in the tree stage and the ECO.
     - own report ``macro-clocks`` (each macro clock pin against its
       launching registers at SS and FF, with the hold slack at its inputs);
       sign-off ``slack`` hold at FF in ``full``, ``fallback`` and ``shift``;
       own report ``hold-buffers`` counts what the lead left
   * - R27
     - high
     - Under ``scan_clk`` the lclk registers sit behind the scan entry, the
       switch's test mux, ICG and OR and the whole lclk tree, so a tree that
       meets lclk's 400 ps can put ``scan_clk`` over its 350 ps, and the
       macro lead widens the spread over every ``scan_clk`` sink.
     - The entries are padded until the middles of the trees' register
       arrivals meet; the plan names insertion under ``scan_clk`` as the
       tightest clock figure and keeps 10 ps to every limit after routing.
     - own ``clock-check`` in ``shift`` (insertion per tree, skew over the
       three trees and over every sink); the estimate's error before routing
       is measured in the run record
   * - R28
     - medium
     - A gate enable tied high, or a gate's SE tied low, changes no port
       value: a gated edge and an ungated edge with the enable low are the
       same to the macro, and the macros are on no scan chain. Both mutants
       survive the chip-level bench.
     - The wrapper's unit bench counts the macro's clock edges against the
       enabled edges with ``test_mode`` low, and checks that every edge
       passes with ``test_mode`` high.
     - unit bench of the SRAM wrappers (``run_video_units.sh``)
   * - R29
     - low
     - A defect that holds a gate's enable or latch at 0 stops one macro port
       in operation. ``test_mode`` opens every gate through shift and
       capture, and a gate's output reaches only a macro, so no scan pattern
       observes it.
     - None in the design. The 36 gates' enable faults are listed as
       untested in the integration note.
     - not covered; listed in the integration note
   * - R30
     - medium
     - ``aclk`` and ``vclk`` enter on separate pins, so their trees share no
       clock path and the variation derates apply to both insertions in
       full. Any offset of the hub's divided clock at the pins adds to one
       direction's hold and the other's setup, and a later ``aclk`` tree moves
       the mean arrival that the AXI and SCDC budgets count from.
     - The trees are balanced as one group and held to 80 ps together; the
       integration note states the pin alignment that the timing assumes,
       the slack left on the paths between the two clocks as the offset it
       tolerates, and the new ``aclk`` insertion.
     - own ``clock-check`` (``aclk`` and ``vclk`` as one group in ``full``
       and ``fallback``); sign-off ``slack`` at SS and FF; the run record's
       worst paths between the two clocks
   * - R31
     - low
     - The plan said that the gate enables lose the same setup as the macro
       inputs; they also lose the gate's delay and its 49 to 64 ps setup. The
       power saving was given without naming its run or saying that it rests
       on typical-only views.
     - Plan text corrected.
     - sign-off ``slack`` setup at SS (the gate enables are timed as clock
       gating checks)
   * - R32
     - high
     - ``LOWEST_RATE`` shares byte 0 of ``CTRL`` with ``LINK_EN`` and 0 means
       4x12, so firmware of the base netlist that writes ``CTRL`` = 1 sets
       the lowest rate to 4x12 and turns fallback off. The default of 5 lasts
       only until the first ``CTRL`` write.
     - The field and its default are as requested. The specification and the
       integration note say that every ``CTRL`` write with byte 0 enabled
       sets both fields and that firmware writes ``LOWEST_RATE`` with
       ``LINK_EN``. The bench copy writes ``CTRL`` with the default floor
       (0x51 and 0x50) where the frozen bench writes 1 and 0.
     - bench ``axi_lowest_rate`` (``CTRL`` = 0x01 written, floor 4x12, DOWN
       on the first 0xF); ``make eco-bench-locked`` shows the frozen bench's
       7 runs that this breaks (listed misses)
   * - R33
     - high
     - A format change that raises the lowest rate above the present one left
       the link below it: running at 3x6, clearing ``LINK_EN``, writing 2 and
       setting ``LINK_EN`` resumed at 3x6, and training passed there.
     - ``LINK_EN`` with ``RATE`` > ``LOWEST_RATE`` restarts from 4x12
       through PARK, as after DOWN, with ``STATUS.LINK_DOWN`` set until the
       rate is taken and no interrupt (RTL patch, specification, model).
     - bench ``axi_lowest_rate``; ``make eco-model-selftest``; ``make
       eco-model-murphi`` (cover "LINK_EN restarts a link slower than
       LOWEST_RATE")
   * - R34
     - medium
     - A write that sets the floor at ``r`` during a step from ``r`` still
       takes the step to ``r+1``, and ``STATUS.RATE`` reads ``r`` in PARK,
       so a check right after the write passes.
     - The specification says that a decided step runs on and that the next
       ``LINK_EN`` restarts a link that is slower than the floor; the
       firmware sequence writes the floor with ``LINK_EN`` clear.
     - bench ``axi_lowest_rate`` (write during a step with the PHY held in
       relock)
   * - R35
     - medium
     - The first text said that a decided step always runs to ``r+1``.
       Clearing ``LINK_EN`` or an aclk reset in PARK returns to IDLE at
       ``r``. The rate change model keeps a step through an aclk reset in
       every phase.
     - Specification corrected (PARK exception). The model is unchanged
       here and stays coarser than the RTL.
     - bench ``axi_lowest_rate`` (``LINK_EN`` cleared in PARK); the model's
       side is not covered
   * - R36
     - medium
     - ``LINK_DOWN`` with ``RATE`` at the floor also follows a ``phy_ready``
       time-out on the step into the floor, so it does not prove that the
       port cannot carry the format.
     - The specification's firmware sequence treats the format as out of
       reach only when one restart from 4x12 ends the same way.
     - bench ``axi_lowest_rate`` (``phy_ready`` time-out enters DOWN)
   * - R37
     - low
     - ``STATUS.LINK_DOWN`` is reset by ``lclk_rst_n`` only, so after an aclk
       reset in DOWN it still reads 1 and ``LINK_EN`` restarts from 4x12.
       The specification did not say so.
     - Specification states it (behaviour of the base, unchanged).
     - bench ``reset_a`` in the copy (aclk reset in DOWN)
   * - R38
     - low
     - A restart from DOWN at 4x12 sends no new ``phy_rate`` and waits only
       for ``phy_ready`` high, which step 3 of the sequence did not say. With
       ``LOWEST_RATE`` 0 this is the normal recovery.
     - Specification states it (behaviour of the base, unchanged).
     - bench ``axi_lowest_rate`` (``LOWEST_RATE`` 0); ``make
       eco-model-murphi`` (cover "restart to the rate already in phy_rate")
   * - R39
     - low
     - The specification gave no latency from a sampled ``scdc_valid`` to the
       decision, so a bench written from it could not place a write in the
       decision cycle.
     - Specification: a status word sampled at one edge is acted on at the
       next, with the field's value before it.
     - bench ``axi_lowest_rate`` (the write's edge swept from one before to
       three after the sampling edge)
   * - R40
     - low
     - The rate change model still compared with 3x3 and let a
       ``phy_ready`` time-out step on past any floor.
     - The patched model takes ``LOWEST_RATE`` as a free value at every step
       decision and at ``LINK_EN``, and its further step after a time-out
       counts as a step cause. The frozen model's further step, where the
       RTL enters DOWN, is kept and listed.
     - ``make eco-model-murphi`` (invariants on the floor and on the rate
       kept in DOWN)
   * - R41
     - low
     - "below" stood for both the rate code and the speed, and nothing told
       the firmware which netlist it runs on.
     - Specification uses ``RATE`` < ``LOWEST_RATE`` and "slower", and
       names ``CTRL[6:4]`` after reset (5 on the ECO netlist, 0 on the base).
     - text only
   * - R42
     - high
     - After ``CTRL`` = 0x51 at 4x12, ``phy_lane_en`` rose five ``lclk``
       edges before the lanes' first characters, so each lane drove
       0x00000 (LTP2, not GAP) for five edges, and after ``LINK_EN`` was
       cleared it fell five edges before the lanes went to 0. ``phy_rate``
       was skewed the same way.
     - ``phy_lane_en``, ``phy_ffe`` and ``phy_rate`` follow each control
       word through five ``lclk`` stages and change at the edge of its first
       characters. A word waits while the previous one is in the lanes.
     - run ``rules``, rules ``lane_enable`` and ``word_align``
   * - R43
     - high
     - With LTP3 on every lane in TRAIN at 4x12, a 0x000F left LTP3 on the
       lanes through PARK and past the change of ``phy_rate``.
     - Patterns clear when TRAIN or RUN is left, FFE levels with the new
       rate.
     - run ``rules``, rules ``step_gap`` and ``stop_patterns``
   * - R44
     - high
     - ``VIDEO`` 1024 pixels at 30 bpp, a DE run of 740 pixels (33 zero
       words owed) and a blanking of 4 to 30 valid cycles: the next line was
       dropped whole and counted.
     - Owed zero words become a hole that the next header is placed after
       (zeroed as R49 gives). The specification states when a line is still
       dropped whole.
     - run ``rules``, rule ``short_blank`` (blanking of 1 to 30 cycles)
   * - R45
     - high
     - At ``PACK_WIDTH`` 128, lines of 20 pixels at 24 bpp went out as an
       8-character header and 8-character words, 40 characters where the
       line format gives 48.
     - The line is counted in 256-bit units at every width (128, 192,
       256), so the characters sent do not depend on ``PACK_WIDTH``.
     - ``make eco-bench-pack`` (``pack_width`` at 128 and 192)
   * - R46
     - medium
     - A super block whose start slot came during a vclk reset's flush sent
       SRL and left SRL pending, so 1021 slots of GAP (1.53 us at 4x12)
       followed before a second SRL and the next line.
     - An SRL sent during a flush serves it, so a flush gives one SRL.
     - run ``rules``, rules ``reset_srl`` and ``long_flush``
   * - R47
     - high
     - ``LINK_EN`` with ``RATE`` above ``LOWEST_RATE`` while the PHY
       relocked ``lclk_lo`` after a step from 4x8 to 4x6 parked ``lclk`` on
       ``lclk_lo`` at once, so ``lclk`` ran from the relocking clock.
     - PARK waits until no relock is open and ``phy_ready`` is high, timed
       by ``TRAIN_TIMEOUT`` with DOWN on expiry. After a time-out with a
       relock open only ``phy_ready`` high is awaited.
     - run ``rules``, rules ``restart_relock``, ``park_relock`` and
       ``timeout_restart``
   * - R48
     - high
     - An assertion between clock edges reached state that the reset does
       not reset. ``lclk_rst_n`` could let the hub take an island beat that
       the mid-packet flag missed, or the reverse. ``aclk_rst_n`` just
       before the edge at which PARK takes a rate could load a third rate.
       A flush reached ``PIXELS_DROPPED``'s inputs.
     - The vclk and aclk reset synchronizers and both sides of the FIFO
       flush assert at the next clock edge, and ``phy_rate`` follows one
       register that sees the lclk reset (R50).
     - run ``rules``, rules ``reset_edges`` and ``reset_word``; ``make
       reset-reach`` and its bad case
   * - R49
     - high
     - ``VIDEO`` 1024 pixels at 30 bpp at 4x12, FIFO empty, DE runs of 100,
       100, 1024 and 1024 pixels with 8 low cycles between: the first
       1024-pixel line was dropped whole (``PIXELS_DROPPED`` 1024), because
       the FIFO tracked one hole and the first short run's hole was still
       being filled when the line after the second one started.
     - The write side clears each unit once it has been read and offers
       only cleared space as room, so a hole needs no writes and any number
       can be open. The crossing no longer waits for a hole.
     - run ``rules``, rule ``short_lines``; ``make eco-bench-pack``
       (``pack_width`` at 128 and 192)
   * - R50
     - high
     - A step from 4x8 to 4x6 (``lclk`` kept on ``lclk_hi``) with
       ``lclk_rst_n`` falling in the ``lclk`` cycle before ``phy_rate``
       would change: at the reset's first edge the lanes went to 0 and
       ``phy_rate`` went from 2 to 3 and stayed, so the PHY relocked the
       clock that the reset then moved ``lclk`` onto.
     - ``phy_rate`` is a word's rate only from an edge at which one
       register, ``taken``, sees the reset released and the word's first
       characters show; every bit follows that register, so the bits cannot
       split.
     - run ``rules``, rule ``rate_reset`` (the assertion swept across the
       cycles before the change)
   * - R51
     - high
     - ``VIDEO`` 1920 pixels at 30 bpp at 4x12, FIFO empty, ``vclk_rst_n`` or
       ``lclk_rst_n`` pulsed, then 10 cycles without ``vid_valid`` and DE
       runs of 10, 1920 and 1920 pixels with 8 low cycles between: the first
       1920-pixel line was dropped whole, because a reset or flush left no
       space cleared and the room grew by one row a cycle while the 10-pixel
       run owed 223 zero words.
     - A reset or flush takes the whole FIFO as room. Until every row has
       been written or scrubbed once, the first write into a row fills the
       rest of it with zeros, a scrub zeroes untouched rows in cycles without
       a write, and the crossing stops before the first row that may still
       hold old data (a mark a unit at 192 bits). The scheduler registers
       only the four selected characters instead of the 1024 read bits, which
       makes room for the marks and gates in the fixed outline.
     - run ``rules``, rule ``reset_room`` (both resets); ``make
       eco-bench-pack`` (``pack_width`` at 128 and 192)

The same reading worked through cases that do not break the change: gated
and ungated behaviour (the latch holds while the clock is high, so the edge
that samples the enable high is the one that reaches the macro), enable
setup at SS and hold at FF, the gate latch at power-up (at most one write,
flushed by the reset), an access during reset and in the first cycle after
it, a rate change with the read side stopped or reading (the read gates sit
behind the switch, and ``lclk`` rests low between sources), the read data
to its capturing registers, scan shift and capture, glitches on a
``test_mode`` change, the zero-delay simulation race, the IR budget and
setup from ``aclk`` to ``vclk``. It gave one rule for the RTL, that no gate
enable may depend combinationally on a reset synchronizer output. By our
reading of the enables' logic (the write enable registers, the scheduler's
slot decision and the island FIFO's read sequence) none does.

The reading of the ``LOWEST_RATE`` change found these cases sound: the
compare and the mapping of 6 and 7 to 5, a 0xF or a time-out at the floor
from TRAIN or RUN (DOWN, ``RATE`` kept, no ``RATE_STEP``, lanes off once the
scheduler stops), relock time-outs entering DOWN whatever the floor, writes
during RESTART, and the first write after an aclk reset. It did not run the
whole block, a netlist or the timing of the new paths; those are covered by
the bench copy, sign-off of the ECO database and its run record.

The reading of the R51 change traced these cases through the patched RTL
and found them sound: a write and a scrub of the same row in consecutive
cycles (the marks fall at the edge that takes the write, so the scrub never
sees a written row or unit as untouched), two writes into one row in
consecutive cycles (only the first fills), a 192-bit write over the last
unit of one row and the first of the next, a clearing of read space during the
first pass (it takes only units that have crossed, so never a marked one),
a second lap of the writer before the scrub ends (it writes only cleared
space behind the crossing), a reset during the first pass, and the order of
a scrub's macro write against the crossing that it opens (the write lands a
cycle before the Gray count leaves). The scheduler's read path was read for
its two cycles from the macro read to ``lane_char``, which stay as before.
