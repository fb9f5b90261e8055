Baraboo-FRL units
=================

This note fixes the boundaries between the units of ``frl_tx``, so that each
can be built and tested on its own. Port behaviour seen outside the block is
in the interface note.

Conventions
-----------

* One module per file in ``rtl/``, file named after the module.
* Each domain's logic uses a synchronized active-low reset ``rst_n`` (or a
  named variant) from ``frl_reset_sync``, applied synchronously:
  ``always @(posedge clk) if (!rst_n) ... else ...``. Only
  ``frl_reset_sync`` has asynchronous reset flip-flops. The clock switch
  flops have no reset.
* Crossings use ``frl_sync`` (two flops, no reset) on single bits or Gray
  buses, and a request/acknowledge toggle handshake for held words.
* Clocks inside the block: ``vclk_int``, ``aclk_int``, ``lclk`` (switch
  output). ``vclk_int`` and ``aclk_int`` come from ``frl_clock_mux``, which
  selects ``scan_clk`` when ``test_mode`` is 1. The switch has its own test
  muxes on both inputs.

Resets
------

.. list-table::
   :header-rows: 1

   * - name
     - clock
     - asserted by
     - resets
   * - ``v_rst_n``
     - vclk
     - ``vclk_rst_n``
     - vclk counters, island intake mid-packet flag
   * - ``vf_rst_n``
     - vclk
     - ``vclk_rst_n`` or ``lclk_rst_n``
     - packer line state, video FIFO write side, island intake and write
       side
   * - ``a_rst_n``
     - aclk
     - ``aclk_rst_n``
     - ``frl_regs``, training state machine, patterns, FFE requests
   * - ``al_rst_n``
     - aclk
     - ``lclk_rst_n``
     - link sequencer in ``frl_training``: rate, clock select, RESTART
   * - ``l_rst_n``
     - lclk
     - ``lclk_rst_n``; release also waits for ``on_lo_l`` (lclk on
       ``lclk_lo``)
     - framing, lanes, ``frl_link_regs``
   * - ``lf_rst_n``
     - lclk
     - ``lclk_rst_n`` or ``vclk_rst_n``; release also waits for ``l_rst_n``
     - scheduler read position and island read state, FIFO read sides

Every synchronizer but ``l_rst_n``'s is built with ``ASSERT_AT_EDGE``, so
its output falls at the first clock edge after the input and the logic takes
the reset at the second. A ready output gated by the synchronizer output
(``isl_ready``, the AXI readies) then falls at the edge before the state
behind it is reset, never between edges. ``l_rst_n`` asserts at once, so the
lanes, ``phy_lane_en`` and ``phy_ffe`` are 0 from the first ``lclk`` edge.

``phy_rate`` in ``frl_link_regs`` is ``taken ? rate_word : shown``.
``taken`` is the one register that sees ``l_rst_n`` at the edge where a
word's first characters show, so a word that the reset cuts never reaches
``phy_rate``, and an assertion between edges cannot split its bits between
the held rate and a new one. ``shown`` takes the rate at the next edge. It
is loaded with 0 (4x12) in a cycle with ``rate_rst_n`` (``l_rst_n`` through
a register) low and ``on_lo_l`` high, and holds otherwise while in reset.

Units and ports
---------------

``frl_reset_sync #(ASSERT_AT_EDGE)`` (clk, arst_n, hold, test_mode →
rst_n). Two flip-flops. The first stage has an asynchronous clear and its D
is ``~hold | rst_n``, so a held release waits but a released reset never
re-asserts through ``hold``. The second stage is cleared at once as well when
``ASSERT_AT_EDGE`` is 0; when it is 1 the second stage only samples the
first, so the output falls at the next clock edge, and a reset shorter than
a cycle lasts one cycle. In test mode the output is forced to 1.

``frl_sync #(WIDTH)`` (clk, d → q). Two plain flip-flops per bit.

``frl_clock_gate`` (clk, enable, test_mode → gclk). ``ICGx1_ASAP7_75t_R``
with ``SE = test_mode``.

``frl_clock_mux`` (clk, scan_clk, test_mode → clk_out). A library AO22 cell
with an inverter for the select; ``test_mode`` is static.

``frl_clock_switch`` (clk_hi, clk_lo, scan_clk, test_mode, sel_hi → clk,
on_hi, on_lo). ``on_hi`` and ``on_lo`` are the sides' enable flops, in their
own source domains.

``frl_sram_128x64`` and ``frl_sram_64x64`` wrap ``fakeregfile_128x64`` and
``fakeregfile_64x64`` with the LEF's pins: ``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in`` (1 writes the bit), ``rclk``,
``ren_in``, ``raddr_in``, ``rdata_out``. The read is synchronous:
``rdata_out`` shows the word at ``raddr_in`` 218 ps after a rising ``rclk``
with ``ren_in`` high and holds while ``ren_in`` is low. The project's own
models (``models/``) give unknown read data when a read and a write to the
same word fall within 250 ps of each other.

``frl_packer`` (vclk). Inputs: ``vid_*``, ``cfg_h_active[12:0]``,
``cfg_fmt[1:0]`` (aclk registers, synchronous), ``wr_space`` and
``wr_room[11:0]`` from the FIFO, ``count_clear``. Outputs: ``wr_valid``,
``wr_data[PACK_WIDTH-1:0]`` (one write per cycle at most), ``wr_size[4:0]``
(words the write covers, slices at 192 bits), ``wr_open`` with
``wr_owed[11:0]`` (a line start, and the zero words still owed before it),
``pixels_dropped[15:0]``, ``lines_adjusted[15:0]``, ``drop_event`` (held
for two vclk cycles). Word register clock gated between words.

A line is counted in 256-bit units at every width. Below 256 bits a header,
a line's last word and zero words are written through to the end of their
unit. Zero words still owed at a line start become a hole, which needs no
writes because the FIFO's room is cleared space. A line start is dropped
whole only when ``wr_room`` is smaller than the owed words and the header.

``frl_video_fifo #(PACK_WIDTH)`` (vclk, lclk). Storage is a ring of 8192
characters in 2048 slices of four characters. Slice ``q`` is in macro
``q mod 16`` at address ``q / 16``; word ``w`` is slices ``w*S`` to
``w*S + S - 1``, ``S = PACK_WIDTH / 64``. At 192 bits the write pointers
count slices, elsewhere words. Write side: ``wr_valid``, ``wr_data``,
``wr_size``, ``wr_open``, ``wr_owed``, ``wr_space`` (room for one more
write, counting writes in flight) and ``wr_room`` (how much more). Each unit
is cleared to zero at ``clear_count`` once the read pointer has passed it,
up to a row of 16 slices in a cycle without a packer write, and only the
cleared space ahead of ``write_count`` (``cleared``) is room. A line start
moves ``write_count`` past the owed words, which are already zero. A reset
takes the whole FIFO as cleared, and for the first pass after it the write
side marks what may still hold old data. Below 192 bits ``untouched`` holds
one bit a row, and the first write into an untouched row writes all 16
macros, the units that it does not carry with zero through the data gate
(``macro_keep``). At 192 bits a write can leave part of a unit to the next
write, so ``unwritten`` holds one bit a unit (512). The scrub pointer
``scrub_row`` walks the 128 rows once, passes a row without marks in a cycle
and zeroes the marked part of a row in a cycle without a packer write or a
clearing of read space. ``cross_count`` stops before the first unit that may
hold old data (``cross_limit``).
``wr_space`` holds while the level is at most 508 words at 256 bits, 1016 at
128 (8128 characters) or 2028 slices at 192 (8112 characters). The count
that crosses (``cross_count``) follows ``write_count`` one step a cycle, so
the Gray code moves one bit at a time. At 128 bits a two-word write puts the
zero second word through its own data register. Read side: ``rd_en[15:0]``, ``rd_addr[111:0]`` (seven bits per
macro), ``rd_slice[1023:0]`` (the macros' read data, valid in the cycle
after the read), ``rd_words[10:0]`` (words fully sent, binary, from the
scheduler), ``wr_words[10:0]`` (words written, binary, synchronized to
lclk). Pointers cross in Gray code through ``frl_sync``.

``frl_island_fifo`` (vclk, lclk). Intake on ``isl_*``; two macros; packet
``p mod 32`` in words ``4(p mod 32)`` to ``4(p mod 32) + 3`` (macro
``(p mod 32) / 16``). A six-bit Gray packet count crosses each way. Read side
output buffer: ``pkt_valid``, ``pkt_data[287:0]`` (18 characters with BCH
parity, character ``i`` on bits ``16i+15:16i``), ``pkt_take`` (the scheduler
takes the packet in this cycle; the next one may appear from the following
cycle). Outputs to the registers: ``packets[15:0]``, ``malformed[15:0]``,
``error_event`` (two vclk cycles); input ``count_clear``.

``frl_scheduler`` (lclk). Inputs: ``run``, ``lanes4`` (1 for four lanes),
``sr_period[7:0]``, ``wr_words``, ``rd_slice``, ``pkt_valid``,
``pkt_data``. Outputs: ``rd_en``, ``rd_addr``, ``rd_words``, ``pkt_take``,
``stopped``, and for each lane ``lane_char[15:0]`` and ``lane_kind[2:0]``,
registered at the end of pipeline cycle 2. Kinds: 0 IDLE, 1 SR, 2 SRL, 3
SSB, 4 VIDEO, 5 ISLAND, 6 GAP, 7 PARITY. The read position and level count
characters. The level crosses in 16-character units, at 128 bits in
8-character words. A flush (``lf_rst_n``) resets the read position and island
state and keeps ``srl_pending`` set from its first cycle; it does not reset
framing. The first start slot after that cycle, during or after the flush,
sends SRL and clears ``srl_pending``, and ``flush_served`` keeps it clear for
the rest of that flush, so a flush gives one SRL.

``frl_lane #(LANE)`` (lclk, gated). Inputs: ``lane_char``, ``lane_kind``,
``pattern[3:0]``. Output: ``phy_char[17:0]``, registered (pipeline cycle 7).
Cycles 3 to 7: input register, scramble, RS, encode, output register. Kind
IDLE sends the lane's training pattern (GAP for pattern 0).

``frl_link_regs`` (lclk). The lclk end of the control handshake. Loads, on
each request toggle from ``frl_training``, the word ``{run, lanes4,
lane_en[3:0], pattern[15:0], ffe[7:0], phy_rate[2:0], sr_period[7:0]}`` and
returns the acknowledge toggle. Drives ``phy_rate``, ``phy_ffe``,
``phy_lane_en`` and the lane enables (clock gates), and returns
``stopped`` from the scheduler. The PHY controls are loaded first into
``_next`` registers and reach the outputs through a five-stage shift
(``apply``), so they change at the edge at which the lanes show the word's
first character. A new word is held back until the previous one has passed
four stages, at least two edges after ``ctrl_req`` toggles.

``frl_training`` (aclk). SCDC intake, training state machine and link
sequencer, the request/acknowledge source, ``sel_hi`` for the switch,
``phy_ready``, ``on_hi`` and ``on_lo`` synchronizers, status to the
registers. Leaving TRAIN or RUN clears the patterns in the same cycle
(``clear_pattern``); the FFE levels clear with the rate taken in PARK.
PARK changes the select or takes the rate only when halted, with the switch
done, no relock open and ``phy_ready`` high. While it waits for a relock the
timer runs, and a time-out enters DOWN. A time-out in RATE, SELECT or PARK
with a relock open marks the relock's fall as seen, so the next wait needs
only ``phy_ready`` high.

``frl_regs`` (aclk). AXI4-Lite slave, the register table of the interface
note, ``irq``. Reads the vclk counters directly (``aclk`` is ``vclk``
divided by 2 and timed with it).

``frl_tx``. The top: ports, clock muxes, switch, reset synchronizers, units.
Scan ports are declared; ``scan_out`` is tied to 0 until chains are
stitched.

Pipeline from FIFO read to PHY port
-----------------------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - register at the end of the cycle
   * - 0
     - scheduler
     - slot decision; macros sample ``rd_en`` and ``rd_addr``
   * - 1
     - scheduler
     - the four characters selected from the macros' read data (macro clock
       to data 218 ps)
   * - 2
     - scheduler
     - ``lane_char`` and ``lane_kind`` by character kind
   * - 3
     - lane
     - input register
   * - 4
     - lane
     - scrambled character
   * - 5
     - lane
     - RS parity update and parity insertion
   * - 6
     - lane
     - 18-bit character
   * - 7
     - lane
     - ``phy_laneN``
