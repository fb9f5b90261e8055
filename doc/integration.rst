Integration notes
=================

``frl_tx`` is the FRL transmit link layer of one HDMI 2.1 output port, and the
hub places it twice, once for each output port. The block is 163.296 by
102.060 um (``route_12``). Video, island packets, ``vclk`` and ``aclk`` enter
on the north edge, the PHY lanes and the link clocks are on the south edge,
and AXI4-Lite,
SCDC, the interrupt and the test ports are on the west edge. The east edge
has no pins. Signal pins are on M4 (west) and M5 (north and south), and the
supply pins are on M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - relation
   * - ``vclk``
     - north, M5
     - 1188 MHz (841.75 ps)
     - hub PLL
   * - ``aclk``
     - north, M5
     - 594 MHz (1683.5 ps)
     - ``vclk`` divided by 2, rising edges aligned at the block's pins
   * - ``lclk_hi``
     - south, M5
     - 666.7 MHz at 4x12, 555.6 MHz at 4x10, 444.4 MHz at 4x8
     - Tx PHY, asynchronous to ``vclk`` and ``aclk``
   * - ``lclk_lo``
     - south, M5
     - 333.3 MHz at 4x6 and 3x6, 166.7 MHz at 3x3
     - Tx PHY, asynchronous to ``vclk`` and ``aclk``
   * - ``scan_clk``
     - west, M4
     - 100 MHz
     - test only

The block declares ``aclk`` as a clock generated from ``vclk`` and times the
paths between them as synchronous, so the two edges must be aligned at the
pins (Design review, R30). The two trees are balanced as one group inside
the block, so an offset of the hub's ``aclk`` at its pin adds to one
direction's hold and takes from the other's setup. The block tolerates an
offset up to the slack of those paths, given under Figures. The fabric's registers on the video, island, AXI4-Lite and SCDC ports
must hang on the same balanced ``vclk`` and ``aclk`` trees as the block's
registers, because those port budgets count from the mean clock arrival at
the block's registers (the arrivals are given under Figures).

``lclk`` is made inside the block by a glitch-free switch between
``lclk_hi`` and ``lclk_lo``. Both PHY clocks must run whenever
``lclk_rst_n`` is high, except the one that the PHY is relocking.

Pins
----

The modes are ``full`` (``lclk`` from ``lclk_hi``, 4x12 to 4x8),
``fallback`` (``lclk`` from ``lclk_lo``, 4x6 to 3x3) and ``shift``
(``scan_clk`` alone, ``test_mode`` high). A budget is the delay outside the
block, maximum over minimum. It counts from the mean clock arrival at the
block's registers, except on the PHY outputs in ``full`` and ``fallback``,
which count from the rising edge at the ``lclk_hi`` or ``lclk_lo`` pin. In
``shift`` every synchronous port has the tester's budget of 3 ns on
``scan_clk``. The drivers are
``BUFx4_ASAP7_75t_R`` on the clock pins and ``BUFx2_ASAP7_75t_R`` on every
other input, and the loads are 5 fF, or 10 fF on the PHY outputs, in every
mode.

Positions are pin centres in um, from the die's west edge on the north and
south edges and from its south edge on the west edge, as placed in the
database of ``route_09`` (the pins have not moved since ``route_06``).
``route_11`` and ``route_12`` have the same outline and pin script; their
pins were not compared one by one.

.. list-table:: North edge, M5, west to east
   :header-rows: 1

   * - ports
     - dir
     - position
     - ``full``
     - ``fallback``
     - ``shift``
     - driver or load
   * - ``aclk``
     - in
     - 3.180
     - clock
     - clock
     - unused
     - BUFx4
   * - ``aclk_rst_n``
     - in
     - 4.140
     - asynchronous
     - asynchronous
     - asynchronous
     - BUFx2
   * - ``vid_data[35:0]``
     - in
     - 6.156 to 142.380
     - ``vclk``, 380 / 0 ps
     - ``vclk``, 380 / 0 ps
     - 3 / 0 ns
     - BUFx2
   * - ``vclk``
     - in
     - 79.788
     - clock
     - clock
     - unused
     - BUFx4
   * - ``vclk_rst_n``
     - in
     - 83.484
     - asynchronous
     - asynchronous
     - asynchronous
     - BUFx2
   * - ``isl_data[63:0]``
     - in
     - 141.756 to 159.756
     - ``vclk``, 380 / 0 ps
     - ``vclk``, 380 / 0 ps
     - 3 / 0 ns
     - BUFx2
   * - ``vid_valid``, ``vid_de``, ``vid_hsync``, ``vid_vsync``
     - in
     - 146.076 to 157.116, among the ``isl_data`` pins
     - ``vclk``, 380 / 0 ps
     - ``vclk``, 380 / 0 ps
     - 3 / 0 ns
     - BUFx2
   * - ``isl_valid``, ``isl_last``
     - in
     - 160.044, 160.332
     - ``vclk``, 380 / 0 ps
     - ``vclk``, 380 / 0 ps
     - 3 / 0 ns
     - BUFx2
   * - ``isl_ready``
     - out
     - 160.620
     - ``vclk``, 380 / 0 ps
     - ``vclk``, 380 / 0 ps
     - 3 / 0 ns
     - 5 fF

.. list-table:: South edge, M5, west to east
   :header-rows: 1

   * - ports
     - dir
     - position
     - ``full``
     - ``fallback``
     - ``shift``
     - driver or load
   * - ``phy_lane0[17:0]``
     - out
     - 4.140 to 39.900
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``phy_lane1[17:0]``
     - out
     - 43.884 to 77.628
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``phy_rate[2:0]``
     - out
     - 78.636 to 79.260
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``phy_lane_en[3:0]``
     - out
     - 79.596 to 80.556
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``phy_ffe[7:0]``
     - out
     - 80.844 (bit 0) and 82.764 to 84.636, on both sides of the five pins
       below
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``lclk_hi``
     - in
     - 81.180
     - clock of ``lclk``
     - clock, switch side closed
     - unused
     - BUFx4
   * - ``scan_clk``
     - in
     - 81.468
     - unused
     - unused
     - clock
     - BUFx4
   * - ``lclk_rst_n``
     - in
     - 81.804
     - asynchronous
     - asynchronous
     - asynchronous
     - BUFx2
   * - ``lclk_lo``
     - in
     - 82.140
     - clock, switch side closed
     - clock of ``lclk``
     - unused
     - BUFx4
   * - ``phy_ready``
     - in
     - 82.428
     - asynchronous
     - asynchronous
     - asynchronous
     - BUFx2
   * - ``phy_lane2[17:0]``
     - out
     - 85.644 to 119.388
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF
   * - ``phy_lane3[17:0]``
     - out
     - 123.372 to 159.132
     - ``lclk_hi``, 750 / 0 ps
     - ``lclk_lo``, 1500 / 0 ps
     - 3 / 0 ns
     - 10 fF

.. list-table:: West edge, M4, north to south
   :header-rows: 1

   * - ports
     - dir
     - position
     - ``full``
     - ``fallback``
     - ``shift``
     - driver or load
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid`` in, ``s_axi_awready`` out
     - in, out
     - 96.252 to 98.892
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2, 5 fF
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid`` in,
       ``s_axi_wready`` out
     - in, out
     - 84.972 to 95.916
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2, 5 fF
   * - ``s_axi_bready`` in, ``s_axi_bresp[1:0]``, ``s_axi_bvalid`` out
     - in, out
     - 83.772 to 84.684
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2, 5 fF
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid`` in, ``s_axi_arready`` out
     - in, out
     - 80.844 to 83.484
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2, 5 fF
   * - ``s_axi_rready`` in, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
       ``s_axi_rvalid`` out
     - in, out
     - 70.140 to 80.508
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2, 5 fF
   * - ``scdc_status[15:0]``, ``scdc_valid``
     - in
     - 23.148 to 32.556
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - BUFx2
   * - ``irq``
     - out
     - 22.572
     - ``aclk``, 670 / 0 ps
     - ``aclk``, 670 / 0 ps
     - 3 / 0 ns
     - 5 fF
   * - ``test_mode``
     - in
     - 18.540
     - held at 0
     - held at 0
     - held at 1
     - BUFx2
   * - ``scan_en``
     - in
     - 17.676
     - held at 0
     - held at 0
     - 3 / 0 ns
     - BUFx2
   * - ``scan_in[7:0]``
     - in
     - 10.428 to 16.764
     - tied to 0
     - tied to 0
     - 3 / 0 ns
     - BUFx2
   * - ``scan_out[7:0]``
     - out
     - 3.180 to 9.516
     - low, no budget
     - low, no budget
     - 3 / 0 ns
     - 5 fF

The PHY outputs must be valid from half an ``lclk`` period after the rising
edge at the ``lclk_hi`` or ``lclk_lo`` pin until that pin's next rising
edge, because the PHY samples them with its own clock. The budget holds at
the block's pins, so the wire from the pins to the PHY and the PHY's own
clock arrival are the top's.

Rules the block relies on
-------------------------

PHY:

* After every change of ``phy_rate``, including 4x6 to 3x6 where no clock
  relocks, ``phy_ready`` falls within 20 ns and stays low for at least
  10 ns, then rises when the clock of the new rate is stable (Design review,
  R17). A PHY that keeps ``phy_ready`` high ends the wait in a time-out, and
  the link goes down.
* Only the clock of the new rate is disturbed while ``phy_ready`` is low,
  and ``phy_ready`` does not fall at other times. The block changes
  ``phy_rate`` only while ``lclk`` runs from the other source.
* A relock must end within the training time-out (``TRAIN_TIMEOUT``, by
  default 1024 units of 16 ``aclk`` cycles, about 27.6 us), or the link goes
  down. The same holds for a relock still in progress when ``LINK_EN``
  restarts the link from 4x12: the controller waits for it before it parks
  ``lclk``, and a time-out of that wait enters DOWN and sets ``LINK_DOWN``
  in ``STATUS`` and ``IRQ_STATUS``. For a fallback without a lost pixel at
  4K30, each rate step has about 3.4 us for the relock and the sink's
  training together
  (Baraboo-FRL plan, section FIFO depth and fallback outage).

Resets:

* At power-up ``vclk_rst_n``, ``aclk_rst_n`` and ``lclk_rst_n`` are held low
  together for at least 16 ``lclk_lo`` cycles, with every clock running.
* ``lclk_rst_n`` must not be asserted while the PHY relocks ``lclk_lo``
  (``phy_ready`` low after a change to a low rate), because the reset moves
  ``lclk`` to ``lclk_lo`` at the second ``aclk`` edge after it and nothing
  inside the block can wait for the relock (Design review, R22).
* Each reset is asynchronous at its pin and is released through a
  two-stage synchronizer in its own domain. Its assertion acts at clock
  edges. ``isl_ready`` falls just after the first ``vclk`` edge after
  ``vclk_rst_n`` or ``lclk_rst_n`` falls, and the AXI4-Lite ready and valid
  outputs and ``irq`` just after the first ``aclk`` edge after
  ``aclk_rst_n`` falls. The logic behind them is reset at the next edge.
  An ``lclk_rst_n`` sets the lanes, ``phy_lane_en`` and ``phy_ffe`` to 0 at
  the first ``lclk`` edge.
* A transfer at that first edge is taken, since the ready output is still
  high there. An island beat taken then is lost in the flush, except that a
  last beat completes its packet. Under an lclk reset alone a first beat
  taken then makes the block discard the rest of that packet. An AXI4-Lite
  write or read taken then is carried out but gets no response, so the
  master must drop the responses it awaits when it asserts ``aclk_rst_n``.
* After power-up each reset can be asserted alone, with the effects below.

Test ports:

* In operation ``test_mode`` and ``scan_en`` are held low and
  ``scan_in[7:0]`` is tied low. ``scan_out[7:0]`` is then held low by its
  ``test_mode`` gate. The ``full`` and ``fallback`` constraints assume these
  levels.
* On the tester ``test_mode`` stays high through every pattern, and
  ``scan_en`` is high for shifting and low for the capture edge.
* Scan leaves the enables of the 36 register file clock gates untested
  (Design review, R29). ``test_mode`` opens every gate through shift and
  capture, and a gate's output reaches only its macro, so a defect that
  holds a gate's enable or latch at 0 stops one macro port in operation and
  no scan pattern observes it. The hub's test plan must cover those faults
  with a functional pattern that writes and reads every register file, or
  count them as untested.

.. list-table:: A reset of one domain alone (Baraboo-FRL interface, section Clocks and resets)
   :header-rows: 1

   * - reset
     - effect
   * - ``vclk_rst_n``
     - The packer, the island intake and the vclk counters return to their
       defaults and both FIFOs are flushed on both sides. ``isl_ready`` is
       low and pixels offered are ignored. The link keeps its rate and
       framing and sends GAP characters until the flush has ended and a
       super block has started with SRL. The registers keep their values.
   * - ``aclk_rst_n``
     - The registers return to their defaults, so ``LINK_EN`` falls, and the
       AXI4-Lite ready outputs and ``irq`` are low. The scheduler completes
       the open block with GAP characters and its parity and stops. The
       controller idles at the current rate, and the rate, the clock select
       and ``phy_rate`` are kept. The video FIFO takes pixels until it is
       full, and then drops and counts them.
   * - ``lclk_rst_n``
     - The scheduler, the lanes and the FIFO read sides return to their
       defaults and both FIFOs are flushed on both sides. ``isl_ready`` is
       low and ``phy_lane_en`` is 0. ``lclk`` moves to ``lclk_lo`` from
       the second ``aclk`` edge, and once the switch reports it there, ``phy_rate`` is loaded with
       4x12 and the lclk domain is released. The controller then waits for
       ``phy_ready`` and selects ``lclk_hi``. Training restarts at 4x12 if
       ``LINK_EN`` is set.

``isl_ready``, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
low while the logic behind them is in reset. They rise at the latest at the
fourth clock edge after the reset input rises, and a transfer can be accepted
in that cycle.

Routing and power
-----------------

The block's signals route on M2 to M7. The abstract blocks M1 to M9 over the
whole block except the kept M7 tracks, so the hub's port-to-port routes can
cross it only on those.

The kept tracks are every third track of the platform's M7 grid, counted
from the first track at the die's west edge. The M7 grid has a pitch of
0.064 um and starts at x = 0.016 um, so the kept tracks lie at
x = 0.016 + 0.192 n um (n = 0 to 850, 851 of 2,552 tracks) over the whole
die height. No metal of the block, supply included, comes within M7 spacing
(0.032 um) of them. The block must be placed so that its M7 grid falls on
the top's M7 grid, which puts the kept tracks on the top's tracks.

M8 and M9 carry the block's supply grid and no signals. M8 has horizontal
straps inside the block. M9 has 19 VDD and 19 VSS vertical straps, 0.96 um
wide and 8.64 um apart on each net, from y = 2.151 to 99.909 um. The first
VSS strap is centred at x = 3.36 um and every VDD strap lies 2.16 um east of
a VSS strap. These M9 straps are the block's VDD and VSS pins, and the top's
grid connects to them.

The static IR drop below the M9 pins, given under Figures, adds to the drop
of the hub's grid at those pins, so the hub's own grid has only the rest of
the hub's budget on each rail.

Release 1.6
-----------

Release 1.6 mends one fault of release 1.5 (design review R51) and changes
no port, no pin and no outline. For the hub's top owner:

* After a ``vclk_rst_n`` or the flush of an ``lclk_rst_n`` the whole video
  FIFO is room from the first ``vclk`` cycle, so a short DE run right after
  the release costs no line. Until the write side has cleared what no write
  has reached, at most 128 ``vclk`` cycles without a write, a hole there
  holds back the characters behind it (interface specification, Video
  stream), so the first lines after a reset can reach the lanes later than
  the FIFO level alone would allow.
* The scheduler selects its characters straight from the register files'
  read data and the FIFO's 1024 read registers are gone, so the register
  file outputs now drive the select logic. The read still takes two
  ``lclk`` cycles to ``lane_char``, and the power on the bench workload fell
  from 71.1 to 69.6 mW.
* Every view comes from the new layout, ``route_18``.

Release 1.5
-----------

Release 1.5 mends two faults of release 1.4 and changes no port, no pin
and no outline. For the hub's top owner:

* ``phy_rate`` is driven through a two-input selection after its
  registers (``taken ? rate_word : shown`` in ``frl_link_regs``), still
  launched by ``lclk`` and inside the same output budget, half an ``lclk``
  period. It can glitch after an ``lclk`` edge at which it keeps its value
  and settles inside that budget, so the PHY must sample it with its clock,
  as the interface specification already requires of every PHY output.
* An ``lclk_rst_n`` that falls before the edge of a rate word's first
  characters leaves ``phy_rate`` at the rate shown before, until it takes
  4x12 once ``lclk`` runs from ``lclk_lo``.
* Every view comes from the new layout, ``route_17``.

Release 1.4
-----------

For the hub's top owner, release 1.4 changes the following against release
1.3. The outline, the ports and the pin placement script are those of
release 1.3; the abstract of release 1.4 was not compared shape by shape
with release 1.3's.

* ``CTRL[6:4]`` ``LOWEST_RATE`` (default 5) stops the rate steps at a floor.
  Every write of ``CTRL`` byte 0 sets it, so firmware must write ``CTRL``
  with the floor it wants, and it tells the releases apart by
  ``CTRL[6:4]`` after an aclk reset (interface specification, Lowest rate).
* The ready outputs fall at the first clock edge after a reset input falls,
  and a transfer at that edge is taken (Rules the block relies on, and the
  interface specification's reset table).
* ``phy_lane_en``, ``phy_ffe`` and ``phy_rate`` change on the edge of the
  first characters of their setting, and the lanes send GAP through a rate
  step.
* ``IRQ_STATUS.LINK_DOWN`` is also set when PARK's wait for a relock times
  out.
* Every view (netlist, SPEF, timing models, GDS, abstract) comes from the
  new layout, ``route_15``.

Figures
-------

Every figure below comes from ``route_18`` (release 1.6), its sign-off run
and ``make views`` on its database, except the rows of clock arrival at the
mean register, which are ``route_15``'s and were not read again since.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - conditions
   * - power
     - 69.6 mW, of which 51.0 mW is the register files' own figure, 6.4 mW
       their pins in the typical view (2.7 mW at ``wclk``, where the FIFO's
       clearing writes add to the data writes), 5.5 mW the clock tree and
       5.0 mW the registers
     - bench workload (4K120 at 30 bpp on 4x12), TT at 0.70 V
   * - static IR drop, worst rail
     - 0.42% (2.94 mV)
     - at that power, fed over the M9 pins
   * - ``vclk`` / ``aclk`` arrival at the register that the SDC takes for
       the mean arrival, from which the port budgets count
     - 227.8 / 204.0 ps
     - SS, ``full`` and ``fallback``
   * - ``scan_clk`` arrival at that register
     - 298.3 ps
     - SS, ``shift``
   * - worst path from ``aclk`` to ``vclk`` / ``vclk`` to ``aclk``, setup
     - +504.4 / +166.9 ps
     - SS, ``full``
   * - worst path from ``aclk`` to ``vclk`` / ``vclk`` to ``aclk``, hold
     - +12.1 / +53.2 ps
     - FF, ``full``
   * - sign-off
     - SIGNOFF PASS in ``full``, ``fallback`` and ``shift``, 29
       checks with ``--release``
     - ``shift`` with ``scan_en`` free, capture timed
   * - own checks
     - every one passes; ``scan_clk`` skew in ``shift`` 78.6 ps over every
       sink, insertion under ``scan_clk`` at most 341.3 ps for ``aclk`` and
       ``vclk`` (350 ps limit) and 353.4 ps for ``lclk`` (400 ps), ``aclk``
       and ``vclk`` 46.9 ps as one group
     - own clock check, SS

An ``aclk`` that reaches its pin later than ``vclk`` by up to the hold
slack from ``vclk`` to ``aclk`` (FF), or earlier by up to that from ``aclk``
to ``vclk``, keeps hold; setup allows the setup slacks the same way at SS.

The first cell behind each data input port (``vid_*``, ``isl_*``,
``s_axi_*``, ``scdc_*``) is one of the library's hold buffers, ``HB1xp67``
to ``HB4xp67`` RVT, for 162 of the 173 ports (``route_15``; not counted
again since), so that the
port budgets' hold is met inside the block; the timing models carry these
ports' pin capacitance and their hold and setup arcs as they stand.

The timing models carry the block's clock latency on each clock pin, as
``min_clock_tree_path`` and ``max_clock_tree_path`` (ps, rising edge;
``make views-latency``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock pin, min / max
   * - ``full``
     - SS / TT / FF
     - ``vclk`` 211.5 / 253.6, 162.3 / 196.6, 135.6 / 166.4; ``aclk``
       188.5 / 218.4, 141.1 / 166.5, 113.7 / 137.1; ``lclk_hi`` 218.2 /
       303.6, 158.7 / 234.7, 123.4 / 198.4
   * - ``fallback``
     - SS / TT / FF
     - ``vclk`` and ``aclk`` as in ``full``; ``lclk_lo`` 216.9 / 302.5,
       157.7 / 234.0, 122.7 / 197.7
   * - ``shift``
     - SS / TT / FF
     - ``scan_clk`` 228.6 / 315.0, 167.1 / 243.8, 131.0 / 206.4

The top's tree must allow for these latencies, and its hold checks into the
block read them from the fast model.

Estimates
---------

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical Liberty view only, which every corner reads. The constraints derate
their cell delays by 10% each way in place of slow and fast views, and take
their setup and hold checks as the typical view gives them. The following
therefore rest on the typical view and are estimates:

* the slack at SS and FF of every path to or from a register file, which
  includes the FIFO write and read paths,
* the register files' power, 57.4 of the 69.6 mW of ``route_18`` (51.0 mW
  of their own from the specification, 6.4 mW at their pins from the
  typical view at 0.70 V),
* the static IR drop, which that power dominates.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/flow/views``. They are generated and not committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``frl_tx.lef``
     - abstract with the 339 pins (337 signal pins on M4 and M5, VDD and VSS
       on M9) and obstructions on every layer that holds metal. On M7 the
       obstruction is cut into strips that end one spacing short of each
       kept track.
   * - ``frl_tx.v``
     - gate netlist without the physical-only cells
   * - ``frl_tx_SS.spef``, ``frl_tx_TT.spef``, ``frl_tx_FF.spef``
     - OpenRCX parasitics. The kit has one set of extraction rules, so the
       three files are the same.
   * - ``frl_tx.gds``
     - routed layout. The register-file cells are empty, because the kit has
       no layout for them.
   * - ``frl_tx_{mode}_{corner}.lib``
     - timing model for each mode (``full``, ``fallback``, ``shift``) at SS,
       TT and FF, nine files
   * - ``frl_tx_{mode}.sdc``
     - constraints of each mode as one plain SDC file, with nothing sourced
       and a written reason for every exception

The models are written without the constraints' driving cells, so the top
counts its own drivers once. ``lclk`` is internal, so in the ``full`` and
``fallback`` models the PHY outputs are related to ``lclk_hi`` and
``lclk_lo``, the pins that they are timed against. In ``shift``
``scan_en`` is left free, so the capture paths under ``scan_clk`` are timed
as well as the shift paths, between the trees of different functional
clocks too.
