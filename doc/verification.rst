Verification
============

The top-level testbench, written from the interface specification, is the
main check of ``frl_tx``. Around it stand a Python reference model, two
Murphi models of the protocol hazards and unit benches for each unit.

Testbench
---------

The testbench (``tb/frl_tx_tb.sv``) drives the video, island, AXI4-Lite and
SCDC ports and models the PHY. A sink decodes every active lane (16b18b, RS
check of both codewords of every block, descrambling, framing from SR, SRL
and SSB), merges the lanes per slot and recovers the video and island
streams. A scoreboard compares every pixel and packet with what was sent.
The PHY model changes each clock's period with ``phy_rate``, drops
``phy_ready`` within 20 ns of every change for at least 10 ns, and disturbs
the relocking clock with short irregular pulses. It can also hold
``phy_ready`` low for a relock that never ends. The bench fails if an output
moves on an edge of a relocking clock alone, if ``STATUS`` shows a relocking
source, or if a lane output moves during an lclk reset to anything but zero.
The AXI4-Lite master moves the address and data of a channel to other values
after every handshake, so a register block that samples a beat late writes
or reads the wrong register.

Each run is one ``+test`` argument in the design description. The results
below are from ``signoff run signoff/frl_tx.toml --only
lock,design,bench,coverage``. In that run 18 of the 19 bench items passed,
and the ``down`` run failed on the RTL as described below; after the fix all
19 passed. The twelve runs
took 5.4 s of simulation together (``rtl_simulation_s``), after the
Verilator build.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - result
   * - ``workload``
     - 4K120 at 30 bpp (3840 of 4400 pixels a line, one pixel every
       ``vclk``) at 4x12 with island packets, five lines after training
     - ``lost_pixels`` 0, ``lane_bubbles`` 0, 50 blocks RS-checked
   * - ``fallback``
     - 4K30 timing; mid-line fallback 4x12, 4x10, 4x8, 4x6, 3x6 by sink
       requests, stops aimed at block positions 114, 2, 250 and 127
     - no pixel lost; stops landed at 114, 1, 250 and 127
   * - ``training``
     - patterns LTP1 to LTP8 checked on the lanes, FFE steps, time-outs in
       TRAIN, ``phy_ready`` that never falls, DOWN past 3x3 with ``irq``; a
       ``TRAIN_TIMEOUT`` of 0; a time-out in SELECT (``LINK_EN`` cleared in
       RATE while the PHY never raises ``phy_ready``, then set again with 8
       units); a time-out in RESTART (32 units) after an lclk reset at 4x10
     - pass; no time-out within 3 us at 0; DOWN read 132 aclk cycles after
       the 128-cycle SELECT time-out began and 516 cycles after the
       512-cycle RESTART time-out began
   * - ``reset_v``, ``reset_a``, ``reset_l``
     - each reset alone in mid-traffic and an access in the first cycle after
       it; ``reset_a`` at 4x10 mid-line; ``reset_l`` at 4x10 with FFE levels
       set and half a packet sent, with the lanes checked at zero from the
       first output edge of the reset, and ``phy_rate``, the PHY's clock and
       the FFE levels checked at 4x12 after the restart; then an aclk reset
       alone after the restart (first read shows IDLE) and one during RESTART
       (first read shows RESTART, which still ends on ``lclk_hi``)
     - pass
   * - ``islands``
     - back-pressure, short and long packets, a lone packet, two wraps of the
       packet count, writes during reads
     - pass; 34 packets taken while stopped, lone packet out in 34 ns
   * - ``overflow``
     - FIFO overflow with the link stopped at 480 pixels and 36 bpp, then
       with ``LINK_EN`` cleared at 333 pixels and 24 bpp and at 1001 pixels
       and 30 bpp (lines of 68, 32 and 118 pixel words cut and padded), the
       next lines whole; ``PIXELS_DROPPED`` saturating while pixels are
       offered through a long lclk reset
     - pass; 3183, 1527 and 2730 pixels dropped and counted; 0xFFFF after
       66,506 pixels offered in the reset
   * - ``formats``
     - 24 and 36 bpp, the model's fixed cases, exact lane characters of an
       idle super block and of LTP5 to LTP8; ``H_ACTIVE`` of 0, 1 and 2 at
       every ``FORMAT`` against DE runs of one, two and three pixels
     - pass
   * - ``lanes3``
     - 3x6 and 3x3 with three lanes, line ends within one microsecond; then a
       stop at 3x3 in mid-line by a pattern request, DOWN from TRAIN, and a
       restart at 4x12 that continues from the kept read position (design
       review finding R23)
     - pass; the stop left 255 characters of the open line sent, so the
       read position was 3 modulo 4
   * - ``down``
     - DOWN past 3x3 by a sink request in RUN in mid-line, and again by 0xF
       in TRAIN while the scheduler still fills the block that a request in
       RUN left open; each followed by a restart at 4x12 that must deliver
       every pixel
     - failed, see below; passes since the fix of review finding R24
   * - ``axi``
     - defaults, access rules, same-cycle read and write, write-one-to-clear
       against an event, ``irq``; write beats apart in both orders with other
       payloads after each handshake; responses of mapped and unmapped
       addresses held by ``bready`` and ``rready`` low with the other kind of
       address on the bus
     - pass

The ``down`` run found a fault of the RTL, now review finding R24 and fixed
in the training controller, which turns the lanes off in DOWN only once the
scheduler has stopped. Before the fix, the stop that the sink expects
on the way into DOWN fills the open block with GAP characters, sends its
parity and only then turns the lanes off. What it sees instead:

* At 2343.6 ns, after a 0xF in RUN at 3x3, ``phy_lane_en`` moves from 0111
  to 0000 right after data position 250 of the open block, so the block's
  four parity characters are never sent. After ``LINK_EN`` is cleared and
  set, training passes at 4x12, line 0 arrives with 651 of its 1000 pixels
  wrong (from pixel 349), and lines 1 and 2 never arrive.
* At 14030.4 ns, after a pattern request in RUN at 3x3 and a 0xF in TRAIN
  right after it, the lanes turn off after data position 25 of the block
  that the scheduler was still filling.

Reading ``frl_training``, a step past 3x3 enters DOWN in the same cycle and
clears ``lanes_used``, so ``run`` and the lane enables fall in one control
word, whereas every other step waits in PARK until the scheduler has stopped.
A scratch copy of the RTL in which DOWN clears ``lanes_used`` only once the
scheduler has stopped passed all twelve runs. Baraboo-FRL interface, section
Link training and rate fallback, does not say in so many words that the
lanes wait for the stop on the way into DOWN. We read its rule that any
nonzero nibble in RUN stops the scheduler, together with the fix of design
review finding R3, as requiring it.

Neither the mutation check nor coverage runs while a run fails with no
mutant on, so both stand as failed in the run above. We ran them on a
scratch configuration that names the other eleven runs (``signoff run ...
--only mutants,coverage -j 4``). On the RTL with the register file clock
gates (``make bench`` at 5a3294c, the sign-off runs of route_10 and route_11 alike) the
mutation check caught 27 of 30 mutants (90.0%) in the general draw and 20 of
20 in the control draw, and coverage reached 99.7% of lines (1071 of 1074)
and 99.0% of branches (577 of 583). The three survivors change no port value
of the zero-delay bench, by our reading of the RTL; none is proved.

* Mutant 4 inverts the clock of the write gate of ``g_macro[9]``, so that
  register file writes on the falling edge of ``vclk``. Its data and enable
  come from registers of the rising edge and stay put for the whole cycle, so
  the write is the same in a zero-delay run. At the layout it is a timing
  fault. The gating unit bench checks that every macro clock edge comes at a
  rising edge of its port's clock, and its copy with the gate's clock
  inverted fails there (``gate_clock_inverted``).
* Mutant 9 holds ``lane_on`` high, so a lane's clock gate never closes
  after the drain. A lane whose enable is low gets pattern code 15 and
  drives 0 from its own pipeline whether it is clocked or not, so only power
  changes. The training unit bench checks that the lane clocks stop, and its
  copy of the link registers with ``lane_on`` held high fails there
  (``link_lane_clock_open``).
* Mutant 24 inverts bit 1 of ``line_words`` at the register output, which
  also feeds the register's hold path, so the bit toggles in every cycle
  without a line start. The word count is read only by the header write, two
  cycles after the line start, and line starts are at least two cycles
  apart, so the header write always sees the true count. The overflow run
  checks the pad count that this register sets, at three widths.

Broken copies of the RTL show that the new checks fail. Each copy below
changes one place in a scratch tree, and the run named failed with the
first error shown. These are scratch runs on Verilator, not part of CI.

.. list-table::
   :header-rows: 1

   * - change
     - run
     - first error
   * - ``TRAIN_TIMEOUT`` of 0 taken as 1 unit
     - ``training``
     - still in TRAIN 3 us after entering it: STATUS reads DOWN
   * - no time-out in SELECT
     - ``training``
     - DOWN not reached within 2000 ns
   * - no time-out in RESTART
     - ``training``
     - DOWN not reached within 3000 ns
   * - ``restarting`` never cleared
     - ``reset_l``
     - first read after an aclk reset alone shows RESTART
   * - ``PIXELS_DROPPED`` wraps
     - ``overflow``
     - ``PIXELS_DROPPED`` reads 0x0E74, not 0xFFFF
   * - ``phy_rate`` not loaded during an lclk reset
     - ``reset_l``
     - ``phy_rate`` 1 after the restart, expected 0
   * - pad words stop one short
     - ``overflow``
     - line arrived with none expected
   * - one slice per slot at four lanes
     - ``lanes3``
     - scheduler assertion; with assertions off, line 8 arrives with 872 of
       1000 pixels wrong

The survivors of the earlier mutation run that these runs now catch are 5
(address held while the master moves ``s_axi_awaddr``), 13 (lane 0 out of
the lclk reset), 17 (``restarting`` cleared at once in RESTART), 102
(``H_ACTIVE`` of 2) and 105 (``s_axi_rresp`` updated while ``rready`` is
low).

The five broken copies of the bench's first version (relock wait removed, no
park, no block fill before a stop, a wrong RS coefficient, a wrong scrambler
seed) were rebuilt against this bench, and each still fails four to nine of
the ten runs tried (all but ``formats`` and ``down``).

What the bench does not check from the ports: the one-bit crossing count (an
assertion in the island FIFO does) and the fixed read-to-lane latency (an
assertion in the scheduler does; the bench bounds it end to end). A
``TRAIN_TIMEOUT`` of 0 is checked only not to expire within 3 us, not to
last 65,536 units. Saturation of ``LINES_ADJUSTED``, ``PACKETS_MALFORMED``
and the header's blanking count, and the wrap of ``PACKETS``, are not
exercised, because each needs about 65,536 lines, packets or blanking cycles,
beyond the time budget of the runs. The three mutant survivors above rest on
reading, not on a proof. Gate-level runs wait for a netlist with scan.

Release bench copy
~~~~~~~~~~~~~~~~~~

The release source (``build/eco/src``, made by the patch series in
``eco/``) is tested by its own copy of the bench, and ``tb/`` stays as it is.
The copy's design description names twelve runs: ``workload``,
``fallback``, ``training``, ``reset_v``, ``reset_a``, ``reset_l``,
``islands``, ``overflow``, ``formats``, ``lanes3_down`` (the checks of
``lanes3`` and ``down`` in one run), ``axi_lowest_rate`` (the checks of
``axi`` and of the lowest rate) and ``rules``. ``rules`` runs the fifteen checks
below one after the other, each from its own power-up, and prints
``RULE name: PASS`` or ``RULE name: FAIL n errors`` for each. Each can also
run alone as ``+test=name``.

.. list-table::
   :header-rows: 1

   * - rule
     - what it does
     - result
   * - ``lane_enable``
     - ``CTRL`` 0x51 and 0x50 at 4x12, then four steps to 3x6 in TRAIN and a
       clear; at every ``lclk`` edge each enabled lane must send GAP, each
       lane that is off 0, and ``phy_rate`` must match the lanes
     - pass, 669 edges sampled
   * - ``step_gap``
     - LTP3 on every lane in TRAIN at 4x12, then 0xF; GAP on every lane
       from the step on, at the latest where ``phy_rate`` moves, and
       ``LANES[15:0]`` 0 after the step
     - pass
   * - ``short_blank``
     - ``VIDEO`` 1024 pixels at 30 bpp at 4x12, one valid cycle a ``vclk``
       cycle; a DE run of 740 pixels, a blanking of 1, 4, 8, 16 or 30 valid
       cycles, then two whole lines; every line kept, ``PIXELS_DROPPED`` 0,
       ``LINES_ADJUSTED`` 1, no ``VIDEO_DROP``
     - pass at all five
   * - ``reset_srl``
     - ``vclk_rst_n`` low for 20 ns, ending 4 to 24 slots before a super
       block start, with 64-pixel lines running; one SRL, the next line
       within 600 ns of it, ``phy_rate`` unchanged
     - pass; next line 54 to 87 ns after the SRL
   * - ``restart_relock``
     - a step from 4x8 to 4x6 with the PHY holding its relock of
       ``lclk_lo``; ``LINK_EN`` cleared and set with ``LOWEST_RATE`` 2
       meanwhile; no ``STATUS`` read during the relock shows ``ON_LO`` or
       neither source, and training follows at 4x12 on ``lclk_hi``
     - pass, 297 reads during the relock
   * - ``reset_edges``
     - ``isl_ready`` and the AXI4-Lite ready, valid and ``irq`` outputs may
       move only at an edge of their clock; ``lclk_rst_n`` asserted 300 ps
       after the edge at which a first, then a last, beat is offered,
       ``vclk_rst_n`` between edges with beats offered, ``aclk_rst_n``
       between edges with a read and a write response held and ``irq``
       high; ``ISLAND_COUNT`` checked after each lclk reset
     - pass
   * - ``word_align``
     - steps from 4x12 to 3x3, then at 3x3 status words 0 to 20 ``aclk``
       cycles apart; ``phy_lane_en``, ``phy_ffe`` and ``phy_rate`` change on
       the edge of their word's first characters
     - pass
   * - ``reset_word``
     - ``lclk_rst_n`` asserted while a pattern and FFE word is in the lane
       registers at 4x10, and once in TRAIN at 4x10 with no word; the cut
       word never shows, every output is 0 in reset, and ``phy_rate`` moves
       once, to 4x12, inside the reset. Rate words cut by a reset are the
       subject of ``rate_reset``
     - pass, in ``rules`` and run alone
   * - ``long_flush``
     - ``vclk_rst_n`` held for 4 us at 4x12 with video running; no data
       character from 30 ns after assertion to release, one SRL, the first
       line within 600 ns of release
     - pass
   * - ``park_relock``
     - a step from 4x8 to 4x6 whose relock outlasts ``TRAIN_TIMEOUT``, with
       a restart during it, and a PARK time-out into DOWN; ``lclk`` never
       runs from the relocking clock, ``LINK_DOWN`` is set, and ``LINK_EN``
       reaches TRAIN at 4x12 once the relock ends
     - pass
   * - ``timeout_restart``
     - a PHY that keeps ``phy_ready`` high through a step, so RATE times out
       into DOWN, then two restarts; TRAIN at 4x12 on ``lclk_hi`` within
       5 us
     - pass
   * - ``stop_patterns``
     - RUN with LTP3 on every lane, then ``LINK_EN`` cleared, and a step into
       DOWN; only GAP after the last parity while a lane is on, 0 once off
     - pass
   * - ``short_runs``
     - at nine widths and formats whose lines take 1 to 15 pixel words, DE
       runs of 1, ``H_ACTIVE``/2 and ``H_ACTIVE`` - 1 pixels with a blanking
       of 40 or 1 valid cycles, each followed by a whole line; every
       character and the character count checked, ``PIXELS_DROPPED`` 0
     - pass
   * - ``short_lines``
     - three trains of DE runs at 30 bpp at 4x12 from an empty FIFO, one
       valid cycle a ``vclk`` cycle: runs of 100, 100, 1024 and 1024 pixels
       at ``H_ACTIVE`` 1024 with 8 low cycles before each; ten runs of 10 and
       two of 256 at ``H_ACTIVE`` 256; thirty runs of 1 to 3 pixels with 1 or
       2 low cycles and four of 64 at ``H_ACTIVE`` 64. Each train writes at
       most 7744 characters, so the FIFO keeps room even with the link
       reading nothing. Every line on the link in order (header fields, the
       zero bits after each short run, the character count),
       ``PIXELS_DROPPED`` 0, ``LINES_ADJUSTED`` equal to the short runs, no
       ``VIDEO_DROP``
     - pass
   * - ``rate_reset``
     - three steps: from 4x8 to 4x6 and from 3x6 to 3x3 (``lclk`` on
       ``lclk_hi`` for the new rate) and from 4x12 to 4x10 (``lclk`` on
       ``lclk_lo``). The time from the status word to the change of
       ``phy_rate`` is first measured without a reset (21.41, 32.66 and
       34.91 to 34.98 ns), then ``lclk_rst_n`` is held low for 40 ns from
       offsets that cover five cycles before the change and two after, in
       0.25 ns steps (59, 59 and 79 trials). The lanes and enables are 0 from
       the reset's first edge. Where the reset comes first, ``phy_rate`` never
       shows the new rate and moves at most once, to 4x12, on an ``lclk_lo``
       edge; where the word was out first, it moves once more, to 4x12, on an
       ``lclk_lo`` edge, and the change lies within 0.1 ns of the measured
       time. Trials on both sides of the change must occur
     - pass; in ``rules`` 45, 46 and 60 trials before the change
   * - ``reset_room``
     - at 4x12 with the FIFO empty, ``vclk_rst_n`` held low for 50 ns, and
       again ``lclk_rst_n`` for 40 ns (the lines then wait while the link
       trains again). From the release, 10 cycles without ``vid_valid``,
       then DE runs of 10, 1920 and 1920 pixels at ``H_ACTIVE`` 1920 and 30
       bpp with 8 low cycles before each; and from the second edge after
       the release thirty runs of 1 to 3 pixels with 1 or 2 low cycles and
       two whole lines at ``H_ACTIVE`` 64, and twelve runs and two lines at
       ``H_ACTIVE`` 256 (at most 6944 characters, under the 8112 that the
       FIFO accepts). Then, after each reset, three cases over old data: with
       ``LINK_EN`` cleared two lines of 1920 pixels whose characters all hold
       a one wait in the FIFO when the reset comes, and the input is the
       first one above, or three DE runs of 1 pixel one cycle apart and two
       lines after 2400 blank cycles, or a line, two DE runs of 1 and two
       lines (holes over old data in rows 1 to 127 between them); the old
       lines must never reach the link. Every line on the link in order with
       the header fields and the zero bits after each short run,
       ``PIXELS_DROPPED`` 0, ``LINES_ADJUSTED`` equal to the short runs, no
       ``VIDEO_DROP``
     - pass

The results are from ``signoff run signoff/frl_tx.toml --only
lock,design,bench`` on the release source, in which all 19
bench items passed. On release 1.4's source (without
``eco/repairs_1_5/rtl.patch``) ``short_lines`` fails on every train (the
first 1024-pixel line of the first train missing, ``PIXELS_DROPPED`` 1024)
and ``rate_reset`` fails in each sweep: in 8 to 10 trials of the sweeps on
``lclk_hi`` (one 2.25 ns cycle of offsets, ``phy_rate`` showing the cut rate
for about 15 ns) and in 12 of the sweep onto ``lclk_lo`` (offsets -2.75 to
0 ns, one 3 ns cycle, 4x10 shown for 3 ns); the other thirteen rules pass
there. On release 1.5's source (without ``eco/repairs_1_6/rtl.patch``)
``reset_room`` fails after both resets at every width: the first 1920-pixel
line is missing (``PIXELS_DROPPED`` 1920, ``VIDEO_COUNT`` 0x00010780,
``VIDEO_DROP`` set), the trains at ``H_ACTIVE`` 64 and 256 lose 9 to 11
and 9 lines, and two of the three cases over old data lose lines (the third
holds for the mutant below); the other fifteen rules pass there. On the source without
``eco/repairs/rtl.patch`` the first six rules
fail (16, 3, 20, 8, 4 and 9 errors), and so do ``word_align``,
``reset_word``, ``long_flush``, ``park_relock`` and ``stop_patterns``;
``timeout_restart`` passes there, since the hang it guards against needs
PARK's relock wait, and it fails on a copy of the repaired controller
without the relock time-out clause.

Known limits of the newest rules. ``short_lines`` and ``reset_room`` run at
30 bpp with one valid cycle every ``vclk`` cycle only. ``reset_room`` runs
each case at one phase of the super block and one seed; its first input
relies on the link reading before the FIFO fills (after the ``lclk`` reset
the link was framed again about 205 ns after the release), and it does not
run the same video started long after the release. ``rate_reset`` sweeps in
0.25 ns steps and labels its offsets to within 0.1 ns, because the status
word is aligned to ``lclk`` only inside a window. In the sweeps from 3x6
and 4x12 the check that the lanes are 0 from the reset's first edge takes
the first rise of either PHY clock, since the bench cannot see when PARK has
moved ``lclk``; the sweep from 4x8 requires ``lclk_hi``. A reset during a relock
is not run, because the specification forbids it. The checks that a trial
found the lanes already 0 when the reset fell and that both kinds of trial
occur have not been seen to fail. On the release source nothing checks where
the trials whose reset comes first lie against the change; the base's
failures, about one ``lclk`` cycle of offsets in each sweep, are the evidence that
they line up. The status word's alignment windows rest on one exploratory
run and the results on release 1.4's source. At 4x12 the rate before the
step and after the restart are the same, so the sweep onto ``lclk_lo``
cannot see when the restart loads 4x12. Every run uses one seed.

The mutation check on the release source (sign-off's run of ``route_18``,
whose draw ``make bench`` repeats on the same source) catches 28 of 30
mutants in the general draw and 20 of 20 in the control draw, and coverage
reaches 99.7% of lines (1165 of 1168) and 99.1% of branches (647 of 653).
Its two survivors are the write gate's clock of one macro inverted (mutant
4) and bit 1 of ``line_words`` inverted at the register output (mutant 27).
``short_runs`` and ``short_lines`` pass with each of them on; a scratch copy
in which the count is wrong where the header write reads it fails
``short_runs`` and 11 of the 12 runs. The same draw on the bench before the
cases of ``reset_room`` over old data also let through the row mark's
compare inverted (``mark_row == ROW`` in ``g_fill``, mutants 7 and 109),
because every other case finds the macros cleared when the reset comes;
those cases fail for that compare inverted in any of rows 1 to 127 and
catch both mutants, while row 0 inverted passes (the scrub clears row 0
before the first write can reach it, which no check proves). Earlier draws
had other survivors: ``lane_on`` held high on the release 1.4 source (no
port shows a lane's clock, and a lane that is off is reset to its seed
before it is used again), and in ``route_17``'s run ``ROOM_OFFSET`` one
lower in the FIFO's room for a cycle without a write (``room_idle``), so
that the write side sees one unit more room in such cycles. No run fills
the FIFO to within one unit of its limit with the link stopped, where a
write or a line start would be taken that the specification's level
refuses; that test is still to be written (a listed miss).

A second top, ``frl_tx_pack_tb``, holds one ``frl_tx`` at ``PACK_WIDTH``
128 or 192 (``FRL_TB_PACK_WIDTH``) and runs ``pack_width``: three lines of
20 pixels at 24 bpp must give 144 video characters with header characters 4
to 15 at 0, and lines of 37 pixels at 30 bpp, 100 at 36 bpp and 1024 at
30 bpp follow, each checked by the sink against the line format, with
``VIDEO_COUNT`` at 0 at the end, then the three trains of ``short_lines``
and the cases of ``reset_room``. ``make eco-bench-pack`` runs it at both
widths in CI. On the source without ``eco/repairs`` it fails at 128; on
release 1.4's source it fails at 128 on all three trains and at 192 on the
train at ``H_ACTIVE`` 64; on release 1.5's source it fails at both widths
on every case of ``reset_room``. Sign-off's
bench check runs only the main top at 256, and its mutants check cannot
build a top that sets ``PACK_WIDTH``, so the mutants and coverage figures
are those of the main top.

``make reset-reach`` runs ``scripts/reset_reach.py`` on the release 1.4
design with ``test_mode`` held at 0. For each reset asserted alone it lists
every place where the asserted reset (a reset port, a net on an asynchronous
pin or the output of a flop that has one) reaches, through gates only, an
output port or the next state of a flop that the reset does not hold
constant, and it fails on any finding or tool error. ``make
reset-reach-bad`` runs it on ``tests/cases/reset_reach_bad.v``, in which a
synchronized reset gates a ready output and a flag that it does not reset,
and must see both findings. Both are in CI.

Unit benches
------------

Each unit has a short bench under ``tests/unit``, run by
``run_video_units.sh`` (wrappers, macro models, packer, video FIFO),
``run_scheduler_island.sh`` (scheduler, island FIFO) and
``run_link_units.sh`` (lanes, clock switch, link registers, training
controller, registers). Each runner fails on a missing tool, a missing pass
line or a time-out, and each includes broken copies that must fail. They are
developer tests and are not part of CI.

The clock gates in the SRAM wrappers are checked by ``sram_clock_gate_tb.v``
in ``run_video_units.sh``. It runs every case on both wrapper sizes, each
beside an ungated macro model that gets the same inputs, and drives the ports
from registers on the port clocks as the FIFOs do. Every read is compared with
the data written and with the ungated model, and read data must hold while
``ren_in`` is low. Every pulse at the macro's ``wclk`` and ``rclk`` pins must
rise and fall with the port clock. After each case the edges at each macro
clock pin are counted against the edges that sample the port's enable high, or
against every port edge while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
   * - back-to-back access
     - every word written in consecutive ``wclk`` cycles, then read in
       consecutive ``rclk`` cycles
   * - gated access
     - 24 cycles of writes and reads at once, with the enables in fixed
       patterns and every other write masked, then every word read back
   * - ungated access
     - the gated access again with ``test_mode`` high, which rises and falls
       while the port clock is high, then reads two idle cycles apart
   * - first enabled cycle
     - one write and one read after six idle cycles, then a four-word burst on
       each port after idle cycles
   * - enable changes while the clock is high
     - on both ports a short enable pulse inside the high phase of a closed
       gate, a rise there that stays, a dip inside the pulse of an open gate
       and a fall there that stays, then a readback
   * - unknown enable
     - ``wen_in`` unknown at one edge spoils every word and ``ren_in`` unknown
       at one edge spoils the read data, as in the ungated model, and the
       accesses after them are correct (Icarus only, since Verilator has two
       states)

The bench was seen to fail on six broken copies of the wrappers and the
gate, which ``run_video_units.sh`` builds in its output folder on every run.
Each must fail with the check below, shown as the script prints it.

.. list-table::
   :header-rows: 1

   * - broken copy
     - first failing check
   * - write gate enable tied high
     - back-to-back access, 67 macro write clock edges for 64 enabled
       ``wclk`` edges
   * - read gate enable tied high
     - back-to-back access, 38 macro read clock edges for 0 enabled ``rclk``
       edges
   * - ``wen_in`` and ``ren_in`` swapped between the gates
     - back-to-back access, word 63 reads unknown data
   * - ``test_mode`` off the SE pins
     - ungated access, 12 macro write clock edges in 47 ``wclk`` edges
   * - macro ``wen_in`` and ``ren_in`` pins tied high
     - ungated access, read data moves with ``ren_in`` low
   * - gate without its latch (clock AND enable)
     - enable changes while the clock is high, macro write clock rises
       0.1 ns after ``wclk``

The broken copies run on Icarus only. Two Verilator behaviours shaped the
benches. A nonblocking assignment that a bench process makes after
``@(posedge clk)`` is applied before the other processes of that edge run, so
a gated macro takes the next cycle's inputs. The edge of a gated clock is
missed when its port clock rises after a ``#0``. The gating bench therefore
drives the ports from registers, and the same-edge collision case of
``regfile_tb.v`` raises both clocks in one step. The benches are zero-delay,
so the setup of the enables to the gates and the early clock arrival at the
macros are left to timing analysis, and an unknown ``test_mode`` is not tried.

Reference model
---------------

The reference model (``model/frl_model.py``) is written from the interface
specification alone, in Python 3 with the standard library only. It produces
what ``frl_tx`` must deliver:

* the video character stream from pixels, with the 24, 30 or 36 bpp cut, the
  line header word and the padding or cutting of DE runs to ``H_ACTIVE``;
* the island character stream from beats, with malformed packets padded or
  cut and the BCH parity bytes inserted;
* each lane's 18-bit characters from those two streams, through slot
  filling, scrambling, RS(255,251) parity, the 16b18b code and framing with
  SR, SRL and SSB every ``SR_PERIOD`` super blocks;
* the training patterns LTP1 to LTP8 and the training controller's response
  to a script of SCDC status words, ``LINK_EN`` changes and time-outs, as a
  sequence of states, rates, patterns and FFE levels.

The slot filler is given the FIFO contents as a function of the ``lclk``
cycle. Unless told otherwise it assumes that every video character and island
packet is in its FIFO at the start. The model also contains a sink (start
characters, RS syndromes on every block, descrambling, stream separation),
which its self-test uses to check the lanes against the streams.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the interface specification leaves a choice, the model takes the
following reading. No fixed case depends on the first. The ``.count`` files
of ``video_long_run``, ``island_short`` and ``island_long`` follow the
second.

* Frame start compares ``vid_vsync`` on consecutive valid cycles, with 0
  taken as the value before reset. The line number counts from 0 after reset
  even without a frame start.
* Pixels cut from a long DE run count in ``LINES_ADJUSTED`` only, not in
  ``PIXELS_DROPPED``. A malformed packet is stored, so it counts in
  ``PACKETS`` as well as in ``PACKETS_MALFORMED``.
* An island packet that has started continues in the next data slot, so it
  may cross the parity and start slots at a block end.
* LTP5 to LTP8 step the scrambler sixteen times per character, as a data
  character does.
* A status nibble of 0 leaves the lane's pattern and FFE level as they are,
  and passing training clears neither. Leaving TRAIN or RUN returns the
  patterns to 0. A rate step, setting ``LINK_EN`` and an aclk reset return
  the FFE levels to 0, and entering DOWN or IDLE keeps them. The model
  differs in three places that no fixed case or self-test check compares:
  it keeps both when ``LINK_EN`` is set at the present rate, it keeps the
  patterns when ``LINK_EN`` is cleared in TRAIN or RUN, and it returns the
  FFE levels to 0 on entering DOWN.

Note that the slot filling order lets video win over a complete island
packet whenever at least ``N`` video characters are available, so a packet
can wait longer than one slot behind a video backlog. The model follows the
order as written.

Fixed cases
~~~~~~~~~~~

The files in ``tests/cases`` named below are generated by
``model/gen_cases.py`` (``make cases``) and committed with it. The data files
carry no comments, so a change is made in the generator and the files are
written again. The pixel and beat data are pseudo-random with fixed seeds, and
blanking cycles carry random data that must be ignored.

.. list-table::
   :header-rows: 1

   * - case
     - contents
     - files
   * - ``video24_width16``
     - 24 bpp, ``H_ACTIVE`` 16, three lines, frame start on the first,
       ``vid_hsync`` high at the first pixel of the second
     - ``.regs``, ``.stim.hex``, ``.video.hex``, ``.count``
   * - ``video30_width37``
     - 30 bpp, ``H_ACTIVE`` 37, frame starts on the first and third lines,
       ``vid_vsync`` high at the first pixel of the third
     - as above
   * - ``video36_width100``
     - 36 bpp, ``H_ACTIVE`` 100, syncs active low (both high at every first
       pixel), frame start from the end of a low ``vid_vsync`` pulse
     - as above
   * - ``video_short_run``
     - 30 bpp, ``H_ACTIVE`` 37, second DE run 20 pixels
     - as above
   * - ``video_long_run``
     - 36 bpp, ``H_ACTIVE`` 16, second DE run 25 pixels
     - as above
   * - ``island_normal``
     - three packets of four beats
     - ``.isl.hex``, ``.islchars.hex``, ``.count``
   * - ``island_short``
     - a normal packet, one with ``isl_last`` on beat 2, a normal packet
     - as above
   * - ``island_long``
     - a normal packet, one of six beats, a normal packet
     - as above
   * - ``idle``
     - one super block on a running link at 4 lanes with no video and no
       island: SR, then four blocks of GAP and parity
     - ``.lane0.hex`` to ``.lane3.hex``
   * - ``ltp5`` to ``ltp8``
     - the first 64 characters of each lane's pattern after it is loaded
     - ``.lane0.hex`` to ``.lane3.hex``

The generator run that wrote the committed files gave 49 files and 48,834
bytes. Two runs give identical files. Icarus ``$readmemh`` reads the island,
stimulus, lane and video files at their full widths.

Self-test
~~~~~~~~~

``python3 model/frl_model.py --self-test`` runs ten checks and exits non-zero
if any fails or crashes. ``--self-test-bad`` runs the same checks with one
input of each corrupted. It exits with 1 when every check fails, as it must,
and with 3 when some check passes a corrupted input.

.. list-table::
   :header-rows: 1

   * - check
     - what it compares
   * - field
     - alpha has order 255 under ``p(x)``
   * - generator
     - ``g(x)`` equals the product of ``x - alpha^j`` for j from 0 to 3
   * - codewords
     - 23 codewords (GAP bytes, zeros, random) have zero syndromes at
       alpha^0 to alpha^3
   * - scrambler
     - every lane seed returns after exactly 65,535 steps, and lane 0's
       character words after 65,535 characters
   * - bch
     - fixed parities of 0x01 (0xD9) and 0x80 (0x83), serial parity against
       division by ``x^8 + x^7 + x^6 + 1``, zero residue over a codeword
   * - packer
     - one 30 bpp pixel against a worked header and characters, and lines at
       each format unpacked back to pixels
   * - slots
     - slot kinds for ten video characters and one packet at 4 lanes
   * - link
     - lanes at 4 and 3 lanes with staggered FIFO contents, decoded by the
       sink back to both streams, with every block's syndromes zero
   * - training
     - an 18-event script against a worked trace through every rate to DOWN
       and a restart
   * - patterns
     - LTP7 on lane 1 and two fixed patterns against worked values

On the committed model, ``--self-test`` passed 10 of 10 checks, and
``--self-test-bad`` failed 10 of 10 and exited with 1.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* FIFO depth and timing. ``PIXELS_DROPPED`` is always 0, and overflow, the
  three resets, flushes, the SRL after a flush and the gap fill on a
  scheduler stop are not modelled.
* The timed steps of a rate change. PARK, RATE and SELECT, ``phy_ready``,
  the clock switch and RESTART are passed through at once, and a time-out is
  an event of the script. There is no fixed training case, because the case
  formats define none.
* Blanking lengths that saturate at 0xFFFF, ``H_ACTIVE`` of 0, ``FORMAT``
  3, lane files at 3 lanes and lane files carrying video or island data have
  no fixed case. The model can produce the last two.
* The self-test checks the model against itself and a few worked values. A
  misreading of the specification that the model and the RTL share is not
  caught by it.

Protocol models
---------------

The rate change and the scheduler's read pipeline are the protocol hazards of
the block, so each has a Murphi model in ``model/murphi``. ``make model``
translates both with rumur (Debian package ``rumur``), compiles the C with
``-O2 -mcx16`` and runs each on four threads for at most five minutes. A model
fails on a violated invariant or assertion, a liveness property, a cover that
is never hit, a time-out or any other error of the verifier.
``make model-bad`` builds eight variants, each by changing one constant at the
top of a model, and passes only if every variant fails with its expected
message. ``make model-large`` runs the read pipeline at the design's 16
macros, close to the five minutes.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``make model``, rate change
     - 2 data characters per block, 4 blocks, 5 lane stages
     - 240,384
     - 1,387,198
     - 5 s
   * - ``make model``, read pipeline
     - 8 macros, ring of 4 words
     - 235,370
     - 1,421,385
     - 11 s
   * - ``make model-large``, read pipeline
     - 16 macros, ring of 8 words
     - 2,411,650
     - 15,351,619
     - 177 s

Every cover of both models was hit in these runs, and ``make model`` took
28 s with the translation and compilation. ``make model-bad`` took 55 s on one
thread per variant, and each of the eight variants failed with its expected
message.

Rate change model
~~~~~~~~~~~~~~~~~

The model holds the messages between the training controller, the link
sequencer, the clock switch, the lclk side, the PHY and the sink. Every
crossing is a variable that the receiving side reads some steps later, and
every action of one side is a rule of its own, so all interleavings are
explored.

* The training state machine (reset by ``aclk_rst_n``) and the link
  sequencer (reset by ``lclk_rst_n`` only) are separate, as in Baraboo-FRL
  units, section Resets. The sequencer holds the rate, the select and the
  request toggle with its word of ``run`` and ``phy_rate``.
* The lclk side loads the word on an lclk edge and toggles the acknowledge.
  The acknowledge, ``phy_ready`` and both switch enables are synchronized
  into aclk.
* The switch enables a side only after the other side has fallen, and lclk
  edges happen only while one side is enabled.
* The lclk side holds the framing (start character, four blocks of two data
  characters and a parity slot), the gap fill of an open block on a stop,
  the read position and five lane stages up to the PHY output register. A
  data slot carries video or GAP at random.
* After every ``phy_rate`` change the PHY owes a fall of ``phy_ready`` and
  marks the clock of the new rate as relocking until ``phy_ready`` rises
  (4x6 to 3x6 marks none). The rise waits until aclk has seen the low, which
  the PHY's 10 ns minimum low time provides.
* The sink takes a framed character only while lclk runs from the clock of
  ``phy_rate`` and the PHY is locked. It accepts a start character only
  between blocks, parity only after a full block, video only in order, and
  after a flush nothing before SRL.
* The environment writes ``LINK_EN``, answers TRAIN with a pass or a lower
  rate, answers RUN with a lower rate or retraining, times out TRAIN and the
  ``phy_ready`` wait, and pulses ``aclk_rst_n`` or asserts and releases
  ``lclk_rst_n`` at any time.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - lclk never runs from a clock that the PHY relocks, outside an lclk
       reset
     - invariant
   * - ``phy_rate`` changes only with lclk away from the clock of the new
       rate and from any relocking clock
     - assertion at every change
   * - the select and ``phy_rate`` change only after the switch reports done
     - assertions
   * - the lanes train or carry data only from the clock of their rate, with
       the PHY locked
     - invariant
   * - the scheduler is stopped and the lanes drained through every rate step
     - invariant
   * - rates are taken in order, or 4x12 on a restart
     - assertion
   * - a ``phy_ready`` fall, an acknowledge or a ``phy_rate`` word that the
       receiving state does not expect
     - assertions
   * - the sink's rules, which keep the read position across stops and aclk
       resets
     - assertions
   * - RUN at 4x12, RUN at 3x3 and DOWN can be reached from every state
     - liveness, which also excludes a deadlock
   * - the gap fill, a time-out at 4x8, the 4x6 to 3x6 step, DOWN past 3x3,
       each reset during a step
     - covers

The model takes the following timing as given and writes it into guards.

* A ``TRAIN_TIMEOUT`` in the ``phy_ready`` wait counts from the acknowledge,
  so it never ends the wait for the low of a PHY that falls within its 20 ns.
  The shortest time-out, 16 aclk cycles (26.9 ns), only just covers those
  20 ns and two aclk cycles of synchronizer.
* The 64 aclk cycles of RESTART (107.7 ns) outlast the switch to ``lclk_lo``
  (8 ``lclk_lo`` cycles, 48 ns at 3x3), the ``phy_rate`` load, the PHY's
  20 ns and the release of the lclk domain.
* The lclk side sees a new request at any later edge, which covers its
  synchronizer.

It leaves out the vclk reset, the island stream, patterns, FFE levels and
``SR_PERIOD``. It has no PHY that keeps ``phy_ready`` high after a change and
no PHY that raises it late for an earlier rate, so no time-out while waiting
for the low is explored. Frequencies and the switch's own synchronizers are
left to the switch script, and a relocking clock is only forbidden, not
simulated.

Readings of the rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification leaves five points open, and the model had to
take a reading of each. Four of them are constants at the top of the model.
Set to the literal text of Baraboo-FRL interface, section Link training and
rate fallback, each gives the counterexample below, and ``make model-bad``
runs it.

* Time-out in the ``phy_ready`` wait (``STEP_WAITS_FOR_READY``). The
  specification steps down after such a time-out and says nothing more. In
  the shortest trace the relock for 4x10 ends just as the time-out does. The
  step to 4x8 changes ``phy_rate`` while aclk still sees the old low, passes
  its wait for the low at once, and then sees the late high of the 4x10 lock,
  which would select ``lclk_hi`` while the PHY is about to relock it. The
  fall for 4x8 arrives after that (assertion: ``phy_ready`` falls while no
  ``phy_rate`` change is awaited). Without that assertion, time-outs at 4x10
  and 4x8 are followed by a step to 4x6 that parks lclk on ``lclk_hi`` while
  the PHY still relocks it. We read it as follows: a rate step parks lclk
  only after it has seen ``phy_ready`` high, and a time-out in that wait ends
  in DOWN. A restart from that DOWN to the rate already in ``phy_rate`` gets
  no pulse and waits for ``phy_ready`` high alone.
* aclk reset during a rate step (``STEP_SURVIVES_ACLK_RESET``). If the whole
  controller returns to idle, a step from 4x12 to 4x10 that has just switched
  off the ``lclk_hi`` side is abandoned, and ``LINK_EN`` set again trains at
  4x12 with no source enabled. We read it as follows: the link sequencer,
  which only ``lclk_rst_n`` resets, finishes the step through the switch's
  report, and the training state machine waits in IDLE. The RTL settles it
  differently, and the interface follows the RTL: the controller returns to
  IDLE with rate, select and relock kept, and the next ``LINK_EN`` resumes at
  the select step, which waits for the switch's report and ``phy_ready``
  before it selects the rate's source, so no training starts without a
  source. The model was not changed to this reading, so that resume path is
  not model-checked; the bench's ``training`` run clears ``LINK_EN`` during a
  step and trains again.
* lclk reset while the PHY relocks ``lclk_lo``
  (``LCLK_RESET_WHILE_LO_STABLE``). After a step into 4x6 the PHY relocks
  ``lclk_lo`` with lclk parked on ``lclk_hi``. ``lclk_rst_n`` moves the select
  to ``lclk_lo`` at the second ``aclk`` edge, and the first edge from the relocking clock loads
  ``phy_rate`` with 4x12. The lclk domain cannot tell which clock is stable
  before ``phy_ready`` rises, so we found no reading inside the block that
  avoids this. The checked model assumes that ``lclk_rst_n`` is not asserted
  while the PHY relocks ``lclk_lo``. This stays open: either the integration
  notes forbid it, or RESTART waits for ``phy_ready`` high before it loads
  ``phy_rate`` and releases the lclk domain.
* End of the stop (``STOP_ACKNOWLEDGED_WHEN_DRAINED``). Baraboo-FRL units,
  section Units and ports, returns ``stopped`` from the scheduler, five
  registers before the PHY output. In the trace the scheduler sends SRL, the
  sink asks for a lower rate, the scheduler stops at the next edge, and the
  controller takes the acknowledge and a ``stopped`` level that never showed
  the start. It parks lclk with SRL in the second lane stage. We read it as
  follows: the lclk side acknowledges a word that clears ``run`` only when
  the scheduler has stopped and its last character has left the PHY output
  register, and the controller takes that acknowledge as the stop.
* ``LINK_EN`` cleared during a rate step. The step runs to its end, and the
  controller then goes to IDLE, as it ignores SCDC words during a rate
  change. The model has no variant for this.

Read pipeline model
~~~~~~~~~~~~~~~~~~~

One rule is one lclk edge, and the write side acts between edges.

* The write side adds one word of 16 characters at a time, at most once per
  lclk cycle, while its view of ``rd_words`` leaves room. Its pointer reaches
  the read side through two lclk flops.
* The registered level is the synchronized write pointer in characters minus
  the characters sent, both as of the previous edge. The slot decision
  subtracts the characters of the three slots that the level does not count
  yet (cycles 0 to 2) and applies the slot filling order: N video
  characters, an island packet, the video characters available with GAP, or
  nothing. Start and parity slots, island packets of two slots and stops come
  at random.
* Each slot reads every slice that its characters lie in, at that macro's
  own address. The macros' read data holds exactly those slices in the next
  cycle, when the characters are selected, and the select checks every
  character against them.
* ``rd_words`` counts words whose last character has been sent, and it
  reaches the write side after a delay. The write side checks every word
  that it replaces.
* The lane count changes between 4 and 3 only while stopped and drained, as
  at a rate step or a restart from DOWN. The read position is kept
  throughout.

A slice is four characters and a word four slices, as in the design. The
model has 8 macros instead of 16 and a ring of 4 words instead of 512, so
each macro has two addresses and slots cross macro, word and ring ends.
Pointers count modulo twice the ring, as the Gray pointers do.

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - no character is read before its word is written, or in the lclk cycle
       of that write
     - assertion at every read
   * - no word with unread characters is written, and none in the cycle after
       its read
     - assertion at every write
   * - ``rd_words`` never counts a word that is not fully read
     - invariant
   * - the read position stays within the written ring
     - invariant
   * - every character is sent once and in order
     - assertion at the select
   * - the read data holds each character's slice at the select, so the
       read-to-lane latency is constant without a stall
     - assertion
   * - the registered level never falls below the committed characters
     - assertion
   * - every written character can still be sent
     - liveness
   * - a partial slot, an island ahead of partial video, two slices at four
       lanes, two words at three lanes, the ring end, three slots in flight, a
       stop with characters in flight, a full ring
     - covers

The model leaves out the island FIFO, line headers and the packer's line
counting, overflow and pad words, the vclk and lclk resets and the flush. It
widens the macros' 250 ps collision window to a whole lclk cycle. It writes at
most one word per lclk cycle, although a 36 bpp line writes 167.1 M words per
second, just above ``lclk`` at 3x3 (166.7 MHz), so two words in one cycle are
not explored.

Counterexamples in the read pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Baraboo-FRL plan, section Data path, says that a slot reads one macro at four
lanes because the level and the read position stay multiples of four
characters there. They do not after three lanes without a flush
(``ONE_SLICE_AT_FOUR_LANES``). In the trace one word is written, a slot at
three lanes sends characters 0 to 2, the link changes to four lanes, and the
next slot reads characters 3 to 6 from slices 0 and 1. A restart from DOWN
keeps the read position in this way. The level then also allows partial
slots at four lanes. The scheduler must read two slices at four lanes as
well, which the per-macro addresses of Baraboo-FRL units already allow.

Broken designs
~~~~~~~~~~~~~~

Three variants break the design on purpose, to show that the checks catch
known faults.

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - failure
   * - ``WAIT_FOR_READY_LOW`` false
     - after the acknowledge the controller waits for ``phy_ready`` high
       only, and selects ``lclk_hi`` on the old high while the PHY relocks
       it for 4x10 (design review finding R10)
     - ``phy_ready`` falls while no ``phy_rate`` change is awaited
   * - ``COMMITTED_STAGES`` 2
     - the decision subtracts only two slots from the level
     - character 16 is read before its word is written
   * - ``RETURN_SENT_WORDS`` false
     - ``rd_words`` counts a word from its first read character
     - ``rd_words`` counts a word that is not fully read

The rate change counterexamples became review findings R20 to R22 and the
read pipeline's four-lane case R23; the bench runs that cover them are named
in the review table. The other read pipeline counterexamples are covered by
the scheduler's assertions and its unit bench, not by the top-level bench.

Own checks
----------

The sign-off command does not measure the clock switch, the state after
reset, the SLVT share, the Gray bus bound and skew, or clock skew and
insertion per tree, so we check these with short scripts of our own. Each
has a make target in ``scripts/own.mk`` and a ``-bad`` target that feeds a
broken input from ``tests/cases`` and must see the check fail with the
expected line. Every script fails on a missing tool, input or report line.
The starting utilization is already measured by the floorplan check (cells
and macros over the core of the floorplan database, taps left out, 53%
within one point), so ``utilization-check`` runs that check rather than a
second script.

.. list-table::
   :header-rows: 1

   * - target
     - what it measures
     - how
   * - ``switch-check``
     - lclk phases and switch time over 1,000 switches each way
     - ``frl_clock_switch`` synthesized alone by Yosys with the kit's
       Liberty, simulated in Icarus with the kit's zero-delay cell models
   * - ``x-check``
     - every output port known after reset, and lclk running
     - four-state Icarus run of ``frl_tx`` (RTL, or ``X_NETLIST``) with our
       own macro models
   * - ``slvt-check``
     - SLVT cells (names ending in ``_SL``) over all logic cells, at most
       35%
     - OpenROAD on a database or a netlist linked to the kit's LEF; taps,
       fill, decap and macros are left out
   * - ``gray-skew-check``
     - for each Gray bus, the longest path from the launching clock pin to
       the first synchronizer stage (841.75 ps) and the bus skew (150 ps)
     - OpenSTA at SS with the full-mode SDC
   * - ``clock-check``
     - insertion (350 ps, 400 ps for lclk behind the switch) and skew
       (80 ps) of every clock tree in each of the three modes
     - OpenSTA at SS with propagated clocks on a database with a tree

Switch runs
~~~~~~~~~~~

The bench drives both sources at 50% duty and changes the select at random
times, one change in four within three lclk_lo cycles of the last, which
often falls during a switch. Each lclk_lo phase is stretched by 1 ps so that
the phase between the sources sweeps through every value during a run. A
switch is done when the status shows only the selected side on and lclk has
had a rising edge from the selected source alone. The run fails on a phase
under 750 ps, a switch not done within 8 nominal lclk_lo cycles, an lclk
edge from the unselected source after the switch, or an unknown lclk. The
switch flops start unknown, as they have no reset.

.. list-table::
   :header-rows: 1

   * - lclk_hi, lclk_lo (ns)
     - switches to hi, to lo
     - changes during a switch
     - shortest high, low phase (ps)
     - longest switch (lclk_lo cycles)
   * - 1.5, 3.0
     - 1005, 1000
     - 315
     - 750, 750
     - 2.70
   * - 1.5, 6.0
     - 1032, 1000
     - 282
     - 750, 750
     - 3.02
   * - 1.8, 3.0
     - 1028, 1000
     - 360
     - 900, 900
     - 2.86
   * - 1.8, 6.0
     - 1022, 1000
     - 320
     - 900, 900
     - 2.43
   * - 2.25, 3.0
     - 1028, 1000
     - 406
     - 1125, 1125
     - 3.09
   * - 2.25, 6.0
     - 1021, 1000
     - 345
     - 1125, 1125
     - 2.53

All six runs passed. The bad case removes the high side's cross gating in
the netlist (``tests/cases/switch_bad.ys``), and every run then fails with
low phases down to 11 ps. Note that these are zero-delay figures, so the
shortest phase equals the source's own half period, and the cells' duty
distortion is left to the pulse-width check of sign-off.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``x-check``
     - RTL
     - pass: 15,067 samples over 1.5 us after a 300 ns settling time, none
       unknown; 333 lclk edges before ``LINK_EN`` and 671 after; ID read
       back
   * - ``x-check``
     - synthesized netlist
     - pass, the same figures
   * - ``slvt-check``
     - synthesized netlist
     - pass: 2,368 of 19,776 cells, 11.97%
   * - ``slvt-check``
     - placed database
     - pass: 1,477 of 20,976 cells, 7.04%
   * - ``gray-skew-check``
     - placed database, parasitics estimated from placement, ideal clocks
     - pass: delay 75.5, 70.8, 68.7 and 69.0 ps and skew 17.3, 11.8, 10.5
       and 10.9 ps for the video write and read pointers and the island
       write and read counts
   * - ``clock-check``
     - placed database
     - fails, because no clock tree exists (a lane clock net drives 2,288
       register clock pins)

The x-check holds all three resets for 16 lclk_lo cycles with every clock
running and releases them together. It then samples every output port each
100 ps: the PHY outputs, ``isl_ready``, the AXI ready, valid and response
outputs, ``irq`` and ``scan_out``. ``s_axi_rdata`` is checked only while
``s_axi_rvalid`` is high, because its value is free otherwise. Halfway, the
bench reads ``ID`` and sets ``LINK_EN``, so the lanes leave their reset
values and send training characters. The bad case
(``tests/cases/x_bad.patch``) removes the reset of ``phy_ffe`` in a copy of
the RTL, and the check fails with ``phy_ffe`` unknown.

The SLVT, Gray and clock bad cases are Tcl edits applied to the design in
memory: every second logic cell swapped for its SLVT twin (53.5%), 2 pF on
one bit of the video write pointer, and 300 fF on the aclk root net. Each
fails with the expected line.

Clock tree estimate
~~~~~~~~~~~~~~~~~~~

The flow does not build a clock tree yet, so ``clock-check`` cannot pass on
any database of the flow. To exercise the script we ran the stock ORFS clock
tree stage (no hooks, no timing repair) on a copy of the placed database in
a scratch folder. Its figures say how far a stock tree is from the targets,
not what our tree will reach. Parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - full: insertion, skew (ps)
     - fallback
     - shift
   * - vclk
     - 1570
     - 468.3, 115.6
     - 468.3, 115.6
     - 593.7, 79.0
   * - aclk
     - 287
     - 233.9, 63.7
     - 233.9, 63.7
     - 361.4, 63.7
   * - lclk
     - 3028
     - 794.1, 111.4
     - 796.3, 111.4
     - 868.2, 119.9
   * - lclk_hi, lclk_lo (switch flops)
     - 2, 2
     - 217.1, 218.7
     - 217.1, 218.7
     - 268.9, 269.3

On this scratch tree the Gray bus skew, which now includes the launch and
capture clock arrivals, is 87.9, 123.0, 71.9 and 142.3 ps, so the island
read count is within 8 ps of its limit.

What was not run or is open:

* ``clock-check`` and ``gray-skew-check`` now run on the routed database
  with the sign-off run's SS parasitics (``make own-signoff``); their
  figures are in the run records. The clock tree estimate above predates our
  own trees.
* In shift, OpenSTA passes no rising edge through a clock gate whose SE is
  held at 1. ``clock-check`` therefore reads a run-time copy of the SEQ views
  in which the ICG's GCLK arc has no condition, and measures the rising edge
  at every sink. Before that change the sinks behind a gate were measured at
  the falling edge less half the period, which put the fall delays of the
  tree into the skew (vclk 84.0 ps under ``scan_clk`` in ``route_02``,
  52.4 ps with the rising edge on the same kind of database).
* In ``shift`` ``clock-check`` also judges the skew over every ``scan_clk``
  sink together, once over the three trees and once with the clock switch's
  own registers, against the same 80 ps. ``make clock-check-shift-bad`` adds
  60 ps to the ``aclk`` entry in memory, which leaves every tree's own skew
  alone, and the check fails on the whole-domain line (108.4 ps on the
  ``route_04`` database).
* ``clock-split``, ``worst-paths`` and ``capture-pairs`` are reports, not
  checks: the sign-off judges the slack and ``clock-check`` the insertion.
  Each fails when it cannot run or cannot account for a path. ``clock-split``
  fails when a stage cannot be classified or the stages do not add up to the
  insertion within 0.5 ps; it was seen to stop on ``route_05``, on an
  ``aclk`` sink whose only launched path is a crossing bound without clock
  latency, and now takes that sink's clock path from a hold check. It has no
  bad case of its own.
* ``make views-check`` reads every hand-off view back, and ``make
  views-check-bad`` shows it rejecting five damaged views: a renamed port in
  the ``full`` SDC, an output delay removed from the ``shift`` SDC (one
  unconstrained endpoint), a reason
  removed from the ``fallback`` SDC, a timing model that does not read, and
  a multicycle path that the export's reason table does not explain.
* The x-check drives ``phy_ready`` high throughout and offers no video,
  island or SCDC traffic, so it covers the state after reset and the start
  of training only.
* The switch bench takes a 1 ps stretch of lclk_lo to sweep the phase, and
  edges of the two sources that fall in the same picosecond are counted as
  neither, so such an edge neither completes nor spoils a switch.
