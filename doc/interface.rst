Baraboo-FRL interface
=====================

``frl_tx`` is the FRL transmit link layer of one HDMI 2.1 output port. It takes
pixels and data-island packets from the hub fabric on ``vclk``, is configured
over AXI4-Lite on ``aclk``, reads the sink's training status from an SCDC
status stream, and drives four (or three) PHY lanes with one 18-bit character
per lane per ``lclk`` cycle. This note gives everything that is seen at the
ports and registers. Sizes and budgets are derived in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - use
   * - ``vclk``
     - 1188 MHz
     - video and island ports, packer, FIFO write sides
   * - ``aclk``
     - 594 MHz, ``vclk`` divided by 2, rising edges aligned
     - AXI4-Lite, SCDC, ``irq``, training controller
   * - ``lclk_hi``
     - 666.7 MHz at 4x12, 555.6 MHz at 4x10, 444.4 MHz at 4x8
     - link clock for the three high rates
   * - ``lclk_lo``
     - 333.3 MHz at 4x6 and 3x6, 166.7 MHz at 3x3
     - link clock for the three low rates
   * - ``scan_clk``
     - 100 MHz
     - every register while ``test_mode`` is 1

``lclk`` is made inside the block by a glitch-free switch between ``lclk_hi``
and ``lclk_lo``. Both PHY clocks must run whenever ``lclk_rst_n`` is released,
except that the PHY may disturb the one it is relocking.

Each domain has an active-low asynchronous reset: ``vclk_rst_n``,
``aclk_rst_n`` and ``lclk_rst_n``. Release is synchronized to the domain's
clock (two cycles). At power-up all three resets must be held low together
for at least 16 cycles of ``lclk_lo``, with every clock running.

Assertion acts at clock edges. V1, A1 and L1 are the first ``vclk``,
``aclk`` and ``lclk`` edges after a reset input falls (an input that falls
within setup time of an edge may take the next one), and V2, A2 and L2 the
edges after them.

.. list-table::
   :header-rows: 1

   * - reset
     - ready outputs low
     - state reset
   * - ``vclk_rst_n``
     - ``isl_ready`` from just after V1
     - packer, island intake, vclk counters and FIFO write sides at V2;
       FIFO read sides at L2
   * - ``aclk_rst_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` from just after A1
     - registers, AXI state and training controller at A2
   * - ``lclk_rst_n``
     - ``isl_ready`` from just after V1
     - lanes, scheduler, link registers, ``phy_lane_en`` and ``phy_ffe`` at
       L1, so every lane drives 0 from L1; FIFO write sides and packer line
       state at V2; clock select, rate and controller state at A2;
       ``phy_rate`` keeps the rate it shows before L1 (a word whose first
       characters would show at L1 or later never reaches it) and takes
       4x12 once ``lclk`` runs from ``lclk_lo``

A transfer at V1 or A1 is taken, because the ready output is still high
there, and it is handled as in operation before the reset acts. An island
beat taken at V1 is lost in the flush, except that a last beat completes its
packet, which counts in ``PACKETS``. Under an lclk reset alone a first beat
taken at V1 sets the mid-packet flag, so the rest of that packet is
discarded. An AXI write or read taken at A1 is carried out and gets no
response. From V2 and A2 the ready outputs are low.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``vclk_rst_n``
     - Packer, island intake and the vclk counters return to their defaults.
       Both FIFOs are flushed on both sides. ``isl_ready`` is low. Pixels
       offered during the reset are ignored. The link keeps its rate and
       framing. From L2 the scheduler sends GAP characters in every data
       slot until the flush has ended and an SRL start character has been
       sent since L2 (see Framing), so the sink resynchronizes to the next
       line header. The last video or island character from before the
       flush leaves within 12 ``lclk`` cycles of the assertion. Registers
       keep their values.
   * - ``aclk_rst_n``
     - Registers return to their defaults, so ``LINK_EN`` falls. The AXI
       ready outputs and ``irq`` are low. The scheduler fills the open block
       with gap characters and its parity, then stops. The training
       controller returns to idle at the current rate. The rate, the clock
       select and ``phy_rate`` are kept. The video FIFO keeps taking pixels
       until it is full, after which pixels are dropped and counted.
   * - ``lclk_rst_n``
     - The scheduler, lanes and FIFO read sides return to their defaults and
       both FIFOs are flushed on both sides (``isl_ready`` low).
       ``PIXELS_DROPPED`` counts the active pixels sampled from V1 until the
       next line start. The pixels that the line cut by the flush had before
       V1 are not counted, and that line does not count in
       ``LINES_ADJUSTED``. ``phy_lane_en`` and ``phy_ffe`` are 0. The clock
       select moves to ``lclk_lo`` at A2, and only when the switch reports
       ``lclk`` running from ``lclk_lo`` is ``phy_rate`` loaded with 4x12 and
       the lclk domain released. The controller then waits for
       ``phy_ready`` and selects ``lclk_hi``. RESTART ends in IDLE, and with
       ``LINK_EN`` set the controller goes on through SELECT to TRAIN at
       4x12.

No port accepts a transfer while the logic behind it is in reset:
``isl_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
low. They rise at the latest at the fourth clock edge after the reset input
rises (two synchronizer stages and the registered ready), and a transfer can
be accepted in that cycle.

Ports
-----

Video (north, ``vclk``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``vid_data[35:0]``
     - in
     - one pixel, three 12-bit components ``{c2, c1, c0}``
   * - ``vid_valid``
     - in
     - a pixel is offered in this cycle; there is no ready
   * - ``vid_de``
     - in
     - data enable, qualified by ``vid_valid``
   * - ``vid_hsync``, ``vid_vsync``
     - in
     - sync levels, qualified by ``vid_valid``

A cycle with ``vid_valid`` high and ``vid_de`` high is an active pixel. A line
starts with the first active pixel after a valid cycle with ``vid_de`` low.
After a vclk reset or a flush the packer waits for such a cycle, and active
pixels before it are dropped and counted in ``PIXELS_DROPPED``. A valid cycle
with ``vid_de`` low during a flush by an lclk reset counts, so the first active pixel after the
flush that follows such a cycle starts a line (blanking 0xFFFF in its
header). The packer takes the top ``bpp/3`` bits of each component, so a
pixel ``P`` has 24, 30 or 36 bits, ``P = {c2_top, c1_top, c0_top}``. Cycles
with ``vid_valid`` low are ignored.

Each line in the FIFO has exactly ``H_ACTIVE`` pixels. A DE run that is
shorter is padded with zero pixels, and one that is longer is cut; each such
line increments ``LINES_ADJUSTED``. A short run counts at the valid cycle
with ``vid_de`` low that ends it, and a long run at its first pixel past
``H_ACTIVE``. The zero pixels need not be written before the next line
starts, so short runs lose no line while the FIFO has room, however many
come in a row and whatever the blanking after them. Pixels
cut from a long run are not counted in ``PIXELS_DROPPED``, which counts only
pixels lost to a full FIFO, to a line dropped whole (see Video stream), to a
flush or to the wait for a line start after a reset. ``H_ACTIVE`` and ``FORMAT`` are
sampled at the first active pixel of each line.

Island packets (north, ``vclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``isl_data[63:0]``
     - in
     - one beat, byte ``i`` of the beat on bits ``8i+7:8i``
   * - ``isl_valid``
     - in
     - a beat is offered
   * - ``isl_last``
     - in
     - last beat of a packet
   * - ``isl_ready``
     - out
     - a beat is accepted in a cycle with ``isl_valid`` and ``isl_ready``
       high; registered

A packet is four beats, 32 bytes, with ``isl_last`` on the fourth. Bytes 0 to
2 are the header bytes HB0 to HB2, bytes 3 to 30 are the four subpackets of
seven bytes (subpacket ``k`` in bytes ``3+7k`` to ``9+7k``) and byte 31 is
ignored. The fabric sends no BCH parity.

* A packet whose ``isl_last`` comes early is padded with zero beats to four
  beats and counted as malformed.
* A packet with no ``isl_last`` on its fourth beat is cut to four beats. The
  following beats, up to and including the one with ``isl_last``, are
  accepted and discarded, and the packet is counted as malformed. It counts
  in ``PACKETS``, ``PACKETS_MALFORMED`` and ``IRQ_STATUS.ISLAND_ERROR`` at
  its fourth beat.
* ``isl_ready`` is high only when the island FIFO has room for a whole
  packet, or while a packet already started is being received or discarded.
  It is low during a vclk or lclk reset and for up to four cycles after the
  last beat of a short packet while padding words are written.
* If an lclk reset flushes the FIFO while a packet is half received, the
  intake keeps a mid-packet flag that the flush does not clear. After the
  flush it accepts and discards beats through the next ``isl_last``, so the
  rest of the interrupted packet never becomes a packet. This is not counted
  as malformed. A vclk reset clears the flag.

The island FIFO holds 32 packets in its macros and up to two more in the read
side's assembly and output registers, so up to 34 packets are accepted while
the link is stopped. While the link runs, a packet leaves the 34 when the
scheduler takes it. Packets leave in the order they arrived.

AXI4-Lite (west, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
``s_axi_rready``. There are no protection inputs.

* One write and one read are handled at a time. ``s_axi_awready`` and
  ``s_axi_wready`` are high together while no write is in progress. An
  address or data beat that arrives alone is accepted and held, and its ready
  stays low until the other beat arrives. The register is written at the edge
  that completes the pair, and ``s_axi_bvalid`` rises in the next cycle; no
  further beat is accepted until the response is taken.
* ``s_axi_arready`` is high while no read response is pending. ``s_axi_rdata``
  is registered and ``s_axi_rvalid`` rises in the cycle after the address is
  accepted.
* Address bits 1:0 are ignored. ``s_axi_wstrb`` selects the bytes written.
* The response is OKAY (0) for the addresses in the register table and
  SLVERR (2) elsewhere. Reads of other addresses return 0, and writes to
  them change nothing.
* A read and a write to the same register accepted in the same cycle: the
  read returns the value from before the write.
* A write of 1 to an ``IRQ_STATUS`` bit in the same cycle as its event: the
  event wins and the bit stays set.
* A counter clear in the same cycle as a count: the clear wins.

SCDC (west, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~

``scdc_status[15:0]`` with ``scdc_valid``: one status word in each cycle with
``scdc_valid`` high. The word is ``{ln3, ln2, ln1, ln0}``, four bits per lane.

.. list-table::
   :header-rows: 1

   * - nibble
     - meaning
   * - 0
     - the lane passes
   * - 1 to 8
     - send link training pattern LTP1 to LTP8 on this lane
   * - 9 to 0xD
     - reserved, taken as 0
   * - 0xE
     - raise this lane's FFE level by one
   * - 0xF
     - move to the next lower rate

The nibble of lane 3 is ignored at 3 lanes. Status words are acted on only in
the states TRAIN and RUN of the training controller; words that arrive during
a rate change or while idle are ignored.

Interrupt and test (west)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``irq``
     - out
     - ``aclk``, registered, high while ``IRQ_STATUS & IRQ_ENABLE`` is not 0
   * - ``scan_clk``
     - in
     - scan clock, 100 MHz; its pin is on the south edge beside ``lclk_hi``
   * - ``test_mode``
     - in
     - 1 puts ``scan_clk`` on every clock and opens every clock gate and
       reset synchronizer; 0 in operation
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains; ``scan_out`` is 0 before scan insertion

PHY (south)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lclk_hi``, ``lclk_lo``
     - in
     - PHY clocks
   * - ``lclk_rst_n``
     - in
     - link reset
   * - ``phy_lane0[17:0]`` to ``phy_lane3[17:0]``
     - out
     - one character per lane per ``lclk`` cycle; bit 0 is sent first
   * - ``phy_lane_en[3:0]``
     - out
     - lanes in use; a lane that is off drives 0
   * - ``phy_ffe[7:0]``
     - out
     - FFE level 0 to 3 of lane ``k`` on bits ``2k+1:2k``
   * - ``phy_rate[2:0]``
     - out
     - rate code, table below
   * - ``phy_ready``
     - in
     - asynchronous; the clock of ``phy_rate`` is stable

Every PHY output is launched by ``lclk`` and valid from half an ``lclk``
period after the rising edge at the ``lclk_hi`` or ``lclk_lo`` pin, so the PHY
samples it with its own clock.

``phy_lane_en``, ``phy_ffe`` and ``phy_rate`` change at the ``lclk`` edge at
which the lanes show the first character sent under the new setting, and at
most once in five ``lclk`` cycles. A lane sends GAP or its pattern from the
first edge at which ``phy_lane_en`` shows it on, and 0 from the first edge
at which it shows it off.

.. list-table::
   :header-rows: 1

   * - ``phy_rate``
     - rate
     - lanes
     - clock
   * - 0
     - 4x12 Gbps
     - 4
     - ``lclk_hi`` 666.7 MHz
   * - 1
     - 4x10 Gbps
     - 4
     - ``lclk_hi`` 555.6 MHz
   * - 2
     - 4x8 Gbps
     - 4
     - ``lclk_hi`` 444.4 MHz
   * - 3
     - 4x6 Gbps
     - 4
     - ``lclk_lo`` 333.3 MHz
   * - 4
     - 3x6 Gbps
     - 3
     - ``lclk_lo`` 333.3 MHz
   * - 5
     - 3x3 Gbps
     - 3
     - ``lclk_lo`` 166.7 MHz

The PHY must behave as follows, and the bench's PHY model does:

* After every change of ``phy_rate``, including one that relocks no clock
  (4x6 to 3x6), ``phy_ready`` falls within 20 ns and stays low for at least
  10 ns. It rises when the clock of the new rate is stable.
* Only the clock of the new rate may be disturbed while ``phy_ready`` is
  low. ``phy_rate`` changes only while ``lclk`` runs from the other source.
* ``phy_ready`` does not fall at other times.

Registers
---------

All registers are 32 bits on ``aclk`` and reset by ``aclk_rst_n`` unless the
table says otherwise. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x46524C31
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``LINK_EN``, default 0; [6:4] ``LOWEST_RATE``, the lowest rate
       that a step may reach, coded as ``STATUS.RATE`` (default 5, 3x3; 6
       and 7 read back as written and act as 5). ``LOWEST_RATE`` is present
       from release 1.4 on; release 1.3 reads 0 there and ignores the bits
   * - 0x08
     - ``VIDEO``
     - RW
     - [12:0] ``H_ACTIVE`` (1 to 8191, default 3840; 0 is taken as 1),
       [17:16] ``FORMAT`` (0: 24 bpp, 1: 30 bpp, 2: 36 bpp, 3: taken as 2;
       default 1)
   * - 0x0C
     - ``LINK``
     - RW
     - [7:0] ``SR_PERIOD``, super blocks from one SR to the next (0 is taken
       as 1, default 16; a value written while the link runs takes effect
       from the next SR); [31:16] ``TRAIN_TIMEOUT`` in units of 16 aclk
       cycles (0 is taken as 65536, default 1024, about 27.6 us)
   * - 0x10
     - ``STATUS``
     - RO
     - [2:0] ``RATE``; [3] ``LINK_UP``; [4] ``TRAINING``, set in PARK, RATE,
       SELECT and TRAIN; [5] ``LINK_DOWN``; [6] ``ON_HI``, [7] ``ON_LO``, the switch reports ``lclk`` from that
       source; [8] ``PHY_READY``; [11:9] controller state, table below
   * - 0x14
     - ``LANES``
     - RO
     - [15:0] pattern of lane ``k`` on [4k+3:4k] (0 for none); [23:16] FFE
       level of lane ``k`` on [2k+17:2k+16]; [27:24] lanes in use
   * - 0x18
     - ``IRQ_STATUS``
     - W1C
     - [0] ``LINK_DOWN``; [1] ``RATE_STEP``, a lower rate was taken; [2]
       ``LINK_UP``, training passed; [3] ``VIDEO_DROP``, a pixel was dropped;
       [4] ``ISLAND_ERROR``, a malformed packet was received
   * - 0x1C
     - ``IRQ_ENABLE``
     - RW
     - the bits of ``IRQ_STATUS``, default 0
   * - 0x20
     - ``VIDEO_COUNT``
     - RO, any write clears, whatever ``s_axi_wstrb``
     - [15:0] ``PIXELS_DROPPED``, [31:16] ``LINES_ADJUSTED``; saturating,
       reset by ``vclk_rst_n``
   * - 0x24
     - ``ISLAND_COUNT``
     - RO, any write clears [31:16], whatever ``s_axi_wstrb``
     - [15:0] ``PACKETS``, packets stored, wrapping; [31:16]
       ``PACKETS_MALFORMED``, saturating; reset by ``vclk_rst_n``. Malformed
       packets are stored and count in both

The ``VIDEO`` and ``LINK`` fields read back as written, reserved values
included (``H_ACTIVE`` 0, ``FORMAT`` 3, ``SR_PERIOD`` 0, ``TRAIN_TIMEOUT`` 0).
The line header shows the value taken.

``RATE``, ``STATUS.LINK_DOWN``, the clock select and ``phy_rate`` are reset
by ``lclk_rst_n`` only, so ``LINK_EN`` after DOWN restarts from 4x12 across an
aclk reset as well.

Controller states, as read in ``STATUS[11:9]``: 0 IDLE, 1 PARK, 2 RATE, 3
SELECT, 4 TRAIN, 5 RUN, 6 DOWN, 7 RESTART (the sequence after an lclk reset).

Link training and rate fallback
-------------------------------

Setting ``LINK_EN`` starts training at the current rate (4x12 after an lclk
reset) and, like an aclk reset, sets every pattern and FFE level to 0. In
TRAIN every active lane sends its training pattern, initially none (gap
characters), and every status word from the sink is applied lane by lane: a
nibble 1 to 8 sets the lane's pattern, 0xE raises its FFE level (at level 3
it counts as 0xF), and 0xF on any active lane steps the rate down. A pattern
or FFE level reaches the PHY outputs within 300 ns of its status word, or of
the end of the open block if that is later.

Training passes on the first status word in which every active lane reads 0.
The pass takes effect once the scheduler has stopped and the last change sent
to the lclk side (lane enables, patterns, FFE levels, rate or ``SR_PERIOD``)
has settled, 32 ``aclk`` cycles after the lclk side has acknowledged it. A
request word before then cancels the pass. The controller then enters RUN
and the scheduler starts framing. The time-out keeps running while a pass
waits. After ``LINK_EN`` from IDLE at the present rate, with ``lclk`` already
on the rate's source, the wait is about 36 ``aclk`` cycles from the entry to
TRAIN, and after a request in RUN it is no shorter, so there a
``TRAIN_TIMEOUT`` of 1 or 2 units (16 or 32 cycles) steps the rate before any
pass can act. In RUN any nonzero nibble stops the scheduler. A 0xF then steps the rate down, and any other request returns to
TRAIN at the same rate with the request applied. A ``TRAIN_TIMEOUT`` without
a pass also steps the rate down.

A rate step from rate ``r`` to ``r+1``:

#. The scheduler is stopped. The characters decided before it sees the stop,
   and the rest of an island packet already started, are sent first, the
   last of them within 24 ``lclk`` cycles of the controller's decision. The
   scheduler then fills the rest of the open character block with gap
   characters, sends the block's parity and reports stopped once the last
   parity character has left the PHY output registers. The rest of a packet
   that reaches the block's parity is sent in the first data slots after the
   link starts again. The video read position is kept, in characters.
#. Once no relock is in progress (``phy_ready`` is high and has been seen
   low since the last change of ``phy_rate``), ``lclk`` is parked on the
   source that rate ``r+1`` does not use, so the PHY never relocks the clock
   that ``lclk`` runs from. If ``lclk`` already runs from it, nothing
   changes. A restart from 4x12 passes the same wait.
#. ``phy_rate`` is set to ``r+1`` through the aclk to lclk handshake. After the
   acknowledge the controller waits for ``phy_ready`` low and then high. A
   restart from DOWN that finds the link at 4x12 already leaves ``phy_rate``
   as it is and waits for ``phy_ready`` high only.
#. The controller selects the source of rate ``r+1``, waits for the switch to
   report it, and trains at rate ``r+1``.

Patterns return to 0 when the controller leaves TRAIN or RUN, so the lanes
send GAP through the step, from before ``phy_rate`` changes. FFE levels
return to 0 with the new rate, so ``phy_ffe`` and ``phy_rate`` change at the
same ``lclk`` edge.

Past 3x3 the controller enters DOWN and ``IRQ_STATUS.LINK_DOWN`` is set. The
scheduler stops as in step 1, and the lanes turn off once it has. Clearing and setting ``LINK_EN`` again
restarts from 4x12 through the same step sequence. Clearing ``LINK_EN`` stops
the scheduler as in step 1 and returns to IDLE at the current rate; the lanes
turn off once the scheduler has stopped. Clearing ``LINK_EN`` or an aclk reset
during a step returns the controller to IDLE as well. The rate, the select and
a relock in progress are kept, and the next ``LINK_EN`` resumes at the select
step, which waits for ``phy_ready`` before it selects the rate's source.

Lowest rate. From release 1.4 on, a step is taken only
while ``RATE`` < ``LOWEST_RATE`` (6 and 7 taken as 5), whatever its cause (a
0xF nibble in TRAIN or RUN, or a ``TRAIN_TIMEOUT`` in TRAIN). Otherwise the
controller enters DOWN and sets ``IRQ_STATUS.LINK_DOWN`` exactly as it does
past 3x3, ``RATE`` stays, and ``IRQ_STATUS.RATE_STEP`` is not set. With the
default of 5 the block behaves as before.

Setting ``LINK_EN`` while ``RATE`` > ``LOWEST_RATE`` (the link is slower than
the lowest rate allowed) restarts from 4x12 through the step sequence, as
after DOWN. ``STATUS.LINK_DOWN`` then reads 1 until 4x12 is taken in PARK,
and no interrupt is raised. Otherwise ``LINK_EN`` resumes at the present
rate as before.

The controller compares ``RATE`` with ``LOWEST_RATE`` only when it decides a
step and when ``LINK_EN`` starts the link from IDLE. A status word sampled
with ``scdc_valid`` at one aclk edge is acted on at the next edge (a pass can
wait longer, as above), with the field's value before that edge, so a
``CTRL`` write that completes at the sampling edge counts and one that
completes an edge later does not. The
other rules follow from this:

- A step that has been decided runs on to ``r+1`` and trains there, whatever
  ``LOWEST_RATE`` is written meanwhile. The exception is PARK: clearing
  ``LINK_EN`` or an aclk reset before the rate is taken returns to IDLE at
  ``r``, as before.
- A value written while the link runs does not stop it. The next step cause
  enters DOWN if ``RATE`` is not below the new value, and the next
  ``LINK_EN`` restarts from 4x12 if the link is slower than it.
- ``LOWEST_RATE`` is reset by ``aclk_rst_n`` only. An lclk reset and RESTART
  keep it. A write is accepted from the first aclk cycle after the
  synchronized aclk reset is released, as for every register.
- A time-out while waiting for ``phy_ready`` enters DOWN whatever
  ``LOWEST_RATE`` is, as before.

Every ``CTRL`` write with byte 0 enabled sets ``LOWEST_RATE`` together with
``LINK_EN``. Firmware written for release 1.3 that writes ``CTRL`` = 1
therefore sets the lowest rate to 4x12 and turns fallback off on release
1.4. The firmware tells the two releases apart by ``CTRL[6:4]``, which
reads 5 after an aclk reset from release 1.4 on and 0 on release 1.3.

The hub's firmware clears ``LINK_EN``, writes ``CTRL`` with ``LINK_EN`` 0 and
the lowest rate that carries the video format it is about to send, and then
writes it again with ``LINK_EN`` 1. A rate slower than that fills the video
FIFO and drops pixels (``VIDEO_DROP``). ``IRQ_STATUS.LINK_DOWN`` with state
DOWN and ``RATE`` at the lowest rate (6 and 7 as 5) means that training failed
there or that the PHY did not relock on the step to it. The firmware treats
the format as out of reach of the port only when one restart from 4x12 ends
the same way.

The time-out counter restarts at every entry to TRAIN, to each wait for
``phy_ready`` (the relock wait of step 2 included) and to RESTART (counting
from the entry, the fixed wait included). A time-out in TRAIN steps the rate
down. A time-out while waiting for ``phy_ready`` (in a step, a restart or
RESTART) means the PHY did not relock. The controller then enters DOWN and
sets ``STATUS.LINK_DOWN`` and ``IRQ_STATUS.LINK_DOWN``, rather than step
again, because a further step could park ``lclk`` on the clock that is still
relocking. So every park starts with ``phy_ready`` high and the previous
relock finished. After such a time-out the next wait needs only
``phy_ready`` high, so a PHY that never dropped ``phy_ready`` does not hold
the next park.

After an lclk reset the controller runs RESTART, which belongs to the
sequencer, so an aclk reset during it leaves the controller in RESTART: ``lclk`` is on ``lclk_lo`` and
``phy_rate`` is 4x12. It waits 64 aclk cycles, then for ``phy_ready`` high,
then selects ``lclk_hi`` and waits for the switch. A PHY whose rate did not
change keeps ``phy_ready`` high, so the fixed wait stands in for the falling
edge here. ``lclk_rst_n`` must not be asserted while the PHY relocks
``lclk_lo`` (``phy_ready`` low after a change to a low rate), because the
reset moves ``lclk`` to ``lclk_lo`` from A2 and nothing inside the block can
wait for the relock.

The clock switch changes ``lclk`` without a phase shorter than 750 ps and
completes within 8 ``lclk_lo`` cycles. If the select changed again during a
switch, ``lclk`` ends on the latest select, still without a short phase.

Characters
----------

Each lane sends one 18-bit character ``{t[1:0], p[15:0]}`` per ``lclk`` cycle
(``t`` in bits 17:16).

.. list-table::
   :header-rows: 1

   * - ``t``
     - character
     - ``p``
   * - 01
     - video
     - video character XOR the lane's scrambler word
   * - 10
     - island
     - island character XOR the lane's scrambler word
   * - 11
     - parity
     - ``{hi codeword parity symbol, lo codeword parity symbol}``
   * - 00
     - control
     - SR 0xE4B1, SRL 0x1B4E, SSB 0x8D72, GAP 0x728D

Framing. A super block is one start character and four character blocks of
255 characters: 251 data characters (video, island or GAP) and four parity
characters. Every active lane has the same framing, so a slot (one ``lclk``
cycle across the active lanes) holds only start characters, only parity
characters or only data characters. The start character is SR every
``SR_PERIOD`` super blocks and SSB otherwise. SRL is an SR that also tells the
sink that the video and island streams restart: the next video character is
the first of a line header and the next island character the first of a
packet. SRL is sent at the first super block after an lclk reset, and at the first
super block whose start slot comes after L2 of a flush (see Clocks and
resets), whether the flush still lasts or not. A flush gives exactly one
SRL. After a rate step the first super block starts with SR and the streams
continue.

Scrambler. Each lane has a 16-bit register ``s``, set to ``0xFFFF - k`` for
lane ``k`` by every SR or SRL. For every data character (video, island or
GAP) the lane uses ``w = s`` and then steps ``s`` sixteen times by
``s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]}``. Start and parity characters do
not step it. GAP characters are not scrambled.

Reed-Solomon. The high bytes ``p[15:8]`` and the low bytes ``p[7:0]`` of a
block's 251 data characters, as sent, form two RS(255,251) codewords over
GF(2^8) with ``p(x) = x^8 + x^4 + x^3 + x^2 + 1`` and
``g(x) = x^4 + 15x^3 + 54x^2 + 120x + 64``. The first character is the
highest-order message symbol. The parity is the remainder of
``m(x) x^4`` modulo ``g(x)``, sent highest order first in the four parity
characters.

Slot filling. A data slot at ``N`` active lanes carries ``N`` characters, lane
0 first. It holds characters of one stream only, video or island, followed by
GAP characters on the remaining lanes when that stream has fewer than ``N``
characters available; a slot of only GAP characters is sent when nothing is
available. The stream that fills a slot is chosen in this order:

#. the rest of an island packet already started;
#. video, if at least ``N`` video characters are available;
#. a new island packet, if one is complete in the island FIFO;
#. the video characters available, if any.

So the last characters of a line or of a lone packet never wait for more
data: with nothing else pending they leave in the next slot. A packet's 18
characters are sent in consecutive data slots; start and parity slots may
fall between them. A complete packet waits while at least ``N`` video
characters are available, which the link's headroom over the video rate
bounds to the rest of the active line.

Video stream. At every ``PACK_WIDTH`` a line is a header word and
``ceil(H_ACTIVE * bpp / 256)`` pixel words of 16 characters. Pixel ``n`` of the line occupies bits
``n*bpp`` to ``n*bpp + bpp - 1`` of the line's pixel bit stream, and pixel
character ``j`` is bits ``16j + 15`` to ``16j`` of that stream. The last word
is padded with zero bits. The header word's characters are:

.. list-table::
   :header-rows: 1

   * - character
     - contents
   * - 0
     - [12:0] ``H_ACTIVE`` of this line
   * - 1
     - valid cycles with ``vid_de`` low since the previous line's last active
       pixel, saturating at 0xFFFF (0xFFFF for the first line after reset or
       flush)
   * - 2
     - [0] ``vid_hsync`` and [1] ``vid_vsync`` at the first active pixel, [2]
       frame start (``vid_vsync`` rose during the preceding blanking, taking
       it as 0 before the first valid cycle after a reset or flush), [5:4] the format
       used (``FORMAT`` 3 shows as 2)
   * - 3
     - line number in the frame, 0 at a frame start, wrapping at 16 bits;
       lines before the first frame start after a reset or flush count
       from 0
   * - 4 to 15
     - 0

The video FIFO stores 8192 characters: 512 words at ``PACK_WIDTH`` 256,
1024 words at 128 and 2048 slices of four characters at 192. A write is
accepted while the level that the write side sees is at most 8128
characters (508 words at 256, 1016 at 128), or 8112 at 192 (2028 slices).
The write side clears each unit to zero once it has been read, up to 64
characters in every ``vclk`` cycle without a write, and counts only cleared
space as room. The level it sees therefore still counts characters read in
the last few ``lclk`` cycles until their space is cleared, and it leaves out
the write of the preceding ``vclk`` cycle. With the link stopped the FIFO
drops no pixel before it holds more than 8128 characters (8112 at 192), and
it holds at most 8192.

A reset or flush makes the whole FIFO room from the first ``vclk`` cycle
after the release, although the macros still hold earlier data. Until every
unit has been written or cleared once after the release, the write side
clears, in order from the first row of 64 characters, what no write has
reached, a row in a ``vclk`` cycle without a write or a clearing of read
space, and the level that the read side sees stops before the first unit
that may still hold earlier data. That pass needs at most 128 such cycles. A
hole in space that is not cleared yet therefore holds back the characters
behind it until it is cleared, and never costs a line.

A line cut short by a full FIFO is completed with zero words after the last
word written, so a pixel that straddles the cut keeps the bits already
written. The dropped pixels are counted in ``PIXELS_DROPPED``. Zero words
still owed when the next line starts need no writes: the next header is
placed after them, in space that is cleared before the read side sees it. A
line is dropped whole only when its first pixel finds no room for its header
and the zero words still owed before it. Its pixels count in ``PIXELS_DROPPED`` and set
``IRQ_STATUS.VIDEO_DROP``, and the line does not count in
``LINES_ADJUSTED``.

Island stream. Each packet is 36 bytes, 18 characters, character ``i`` being
``{byte 2i+1, byte 2i}``. Bytes 0 to 2 are HB0 to HB2 and byte 3 is their BCH
parity. Subpacket ``k`` is bytes ``4+8k`` to ``10+8k`` and its BCH parity is
byte ``11+8k``. Parity is computed bit serially, each byte from bit 0, with
``r = 0`` and for each bit ``b``: ``f = b ^ r[0]``, ``r = r >> 1``, and if
``f`` then ``r = r ^ 0x83``. The parity byte is ``r``.

Training patterns. In TRAIN every active lane sends its pattern, 18 bits per
cycle: none sends GAP characters (``{00, 0x728D}``), LTP1 0x3FFFF, LTP2
0x00000, LTP3 0x2AAAA, LTP4 0x3FE00, and LTP5 to LTP8 the video character code
``{01, w ^ C}`` with ``C`` 0x0000, 0xFFFF, 0x5555 and 0xAAAA, where ``w`` is
the lane's scrambler word, stepped sixteen times every cycle from the lane's
seed, which is loaded whenever the pattern changes. Patterns and FFE levels
stay as set when training passes. Outside TRAIN and RUN every pattern is 0.
FFE levels are kept until the next rate is taken or ``LINK_EN`` is set
again, in DOWN and IDLE as well. While the scheduler is stopped and lanes are
in use, each lane sends its pattern. Lanes are in use (``LANES[27:24]``)
from the ``aclk`` edge at which ``LINK_EN`` takes the controller out of IDLE
until it has returned to IDLE or entered DOWN and the scheduler has stopped,
and ``phy_lane_en`` follows through the control handshake (see the PHY ports).
Otherwise, and always in RESTART, ``phy_lane_en`` is 0.
