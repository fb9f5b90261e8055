Baraboo-FRL plan
================

Baraboo-FRL is the FRL transmit link layer of one output port of an HDMI 2.1
switch hub; the hub places two copies. It takes one pixel per ``vclk`` cycle
and data-island packets from the hub fabric, buffers them in two-clock macros,
and drives four (or three) PHY lanes with scrambled, Reed-Solomon protected,
16b18b-encoded characters. A training controller on ``aclk`` trains the link
from the sink's SCDC status and steps the rate down on failure, switching the
link clock without a glitch while the video FIFO keeps filling.

We harden it as one flat level, ``frl_tx``, in ASAP7 with
OpenROAD-flow-scripts and our own hooks. What is seen at the ports and
registers is specified in the interface note, the unit boundaries in the
units note, the constraints in the constraints note and the floorplan in the
floorplan note. This note gives the structure and derives the main sizes and
margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``vclk``
     - port, north
     - 841.75 ps
     - pixel capture, packer, FIFO write sides, island intake
   * - ``aclk``
     - port, north; ``vclk`` divided by 2
     - 1683.5 ps
     - registers, SCDC, training controller, switch select
   * - ``lclk_hi``
     - port, south
     - 1.5 ns (1.8 and 2.25 ns at 4x10 and 4x8)
     - high side of the clock switch
   * - ``lclk_lo``
     - port, south
     - 3.0 ns (6.0 ns at 3x3)
     - low side of the clock switch
   * - ``lclk``
     - switch output; master ``lclk_hi`` in ``full``, ``lclk_lo`` in
       ``fallback``
     - as its master
     - FIFO read sides, scheduler, lanes, PHY outputs
   * - ``scan_clk``
     - port, west
     - 10 ns
     - every register in ``shift``

The sign-off modes are ``full``, ``fallback`` and ``shift`` on one layout and
one clock tree. The rates 4x10 and 4x8 are slower than ``full`` and 3x3 is
slower than ``fallback``, so they need no mode of their own. ``vclk`` and
``aclk`` are timed as one family. ``lclk_hi``, ``lclk_lo`` and ``lclk`` are
asynchronous to both.

The clock switch is made of library cells: for each source a two-flop enable
synchronizer clocked by that source, an ``ICGx1_ASAP7_75t_R``, and an OR of
the two gated clocks. Each side's synchronizer input is the select gated by
both flops of the other side, so one enable rises only after the other has
fallen and stayed low, even when the select changes again mid-switch. Both
enables are synchronized back to ``aclk`` as the switch status. In test mode a
test mux puts ``scan_clk`` on both switch inputs and ``test_mode`` drives both
ICGs' SE pins, so ``lclk`` is ``scan_clk`` without a mux on the switch
output. The switch flops have no reset; they settle within two source cycles
once the select is known.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``frl_packer``
     - vclk
     - pixel capture, 24/30/36 bpp cut, line header, shift into
       ``PACK_WIDTH``-bit words
   * - ``frl_video_fifo``
     - vclk, lclk
     - 16 ``fakeregfile_128x64``, Gray word pointers
   * - ``frl_island_fifo``
     - vclk, lclk
     - island intake, 2 ``fakeregfile_64x64``, Gray packet counts, BCH
       parity on the read side
   * - ``frl_scheduler``
     - lclk
     - framing, per-character typing, per-slot macro reads, character
       select
   * - ``frl_lane`` (4)
     - lclk, gated
     - scrambler, RS parity, 16b18b encoder, training patterns, PHY output
       register
   * - ``frl_link_regs``
     - lclk
     - lclk end of the control handshake, ``phy_rate``, ``phy_ffe``,
       ``phy_lane_en``
   * - ``frl_training``
     - aclk
     - training state machine, link sequencer, switch select
   * - ``frl_regs``
     - aclk
     - AXI4-Lite registers and interrupt

The FIFO word is ``PACK_WIDTH`` bits, planned at 256 and accepted from 128 to
256. The storage is a ring of 8192 characters in 2048 slices of four
characters; slice ``q`` lives in macro ``q mod 16`` at address ``q / 16``. At
256 bits a word is four slices, so the 16 macros form four banks of four
64-bit slices. A 3840-pixel line at 30 bpp is exactly 450 words plus its
header word.

The line on the link is counted in 256-bit units at every width, so the
characters sent do not depend on ``PACK_WIDTH``. At 128 bits a unit is two
FIFO words. A 192-bit word does not divide a unit, so there the write side
counts slices and the level crosses in 16-character units. Below 256 bits a
header, a line's last word and zero words complete their unit with zeros,
so a line takes no more writes than at 256. The read side is independent of
``PACK_WIDTH``, because the scheduler addresses characters.

Zero words that a short DE run still owes when the next line starts are
left as a hole: the FIFO places the new header after them. The write side
clears every unit to zero once it has been read, a row of 16 slices in a
cycle without a write, and offers only cleared space as room, so a hole
needs no writes and any number of holes can be open. The count that crosses
to ``lclk`` climbs one step a ``vclk`` cycle, so its Gray code still moves
one bit at a time. After a reset or flush the macros still hold earlier
data, but the whole FIFO is room at once: the write side marks the rows that
no write has touched since, fills the rest of a row with zeros at its first
write, zeroes untouched rows in cycles without a write, and holds the
crossing before the first row that may still hold old data. A hole there
waits for its zeros, so the characters behind it are late, never lost.
A line start is dropped whole only when the FIFO has no room for the owed
words and the header.

Each slot reads only the slices it needs: at most two adjacent macros, each
with its own address. At four lanes after a flush the read position stays a
multiple of four characters, so a slot reads one macro; after a period at
three lanes without a flush (a restart from DOWN, say) a four-lane slot can
straddle two slices. Every character reaches its PHY
register seven ``lclk`` cycles after the macros sample its read address, so
the nine-cycle bound of the requirements holds with two cycles to spare.

Island packets take four whole macro words each, so no word holds parts of
two packets and a read never meets a write to the same word. The two macros
hold 32 packets, above the 28 required. Only a six-bit Gray packet count
crosses, one bit per whole packet.

Link capacity
-------------

A super block per lane is one start character and four blocks of 251 data
and 4 parity characters, so 1004 of every 1021 characters carry data.

.. list-table::
   :header-rows: 1

   * - rate
     - ``lclk``
     - data characters per second
     - one block
   * - 4x12
     - 666.7 MHz
     - 2.622 G
     - 382 ns
   * - 4x10
     - 555.6 MHz
     - 2.185 G
     - 459 ns
   * - 4x8
     - 444.4 MHz
     - 1.748 G
     - 574 ns
   * - 4x6
     - 333.3 MHz
     - 1.311 G
     - 765 ns
   * - 3x6
     - 333.3 MHz
     - 0.983 G
     - 765 ns
   * - 3x3
     - 166.7 MHz
     - 0.492 G
     - 1530 ns

4K120 at 30 bpp (4400 by 2250 total, 1188 MHz pixel rate) needs 2.23 G
characters per second during active video and 1.95 G over an active line with
its blanking (7216 characters every 3.70 us), so 4x12 carries it with 15%
headroom during active video and the FIFO drains in every horizontal blanking.
4K30 needs 0.557 G during active video and 0.487 G per line, which 3x6
carries.

FIFO depth and fallback outage
------------------------------

The video FIFO stores 8192 characters (131,072 bits) at every
``PACK_WIDTH``. Its write side sees the level two ``vclk`` cycles late and
the packer registers each write once more, so up to four writes are on their
way that the level does not show. Each covers at most a 256-bit unit (a
line's last word at 192 bits up to six slices), so a write is accepted only
while the level seen is at most 8128 characters (508 words at 256 bits, 1016
at 128), or 8112 at 192 (2028 slices of 2048). With the link stopped the FIFO therefore takes more than
8128 characters, 130,048 bits (8112 and 129,792 at 192), before it drops a
pixel. At 4K30 and 30 bpp (one pixel every fourth ``vclk`` cycle, 8.91 Gbps)
that fills in 14.6 us at every width, at 4K120 in 3.6 us.

A fallback loses no pixel as long as the outage, from the stop at the first
step to the first video character at the final rate, is shorter than the
fill time at the current video rate. From 4x12 to 3x6 there are four steps.
Only the first stop has an open block (at most 382 ns). Each step then costs
two control words (about 20 ns each, one clearing the patterns and one
carrying the rate), the 32 ``aclk`` cycles that the controller lets the
first settle (54 ns), ``phy_rate``'s five cycles of the parked clock (at most
30 ns), the switch (at most 8 ``lclk_lo`` cycles, 24 ns), the PHY relock and
the sink's training exchange. At 4K30 that leaves
(14.6 - 0.38 - 4 x 0.15) / 4, about 3.4 us, for each step's relock and
training. The bench's PHY model relocks in 500 ns.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget
     - left inside, after uncertainty
   * - video and island inputs, ``isl_ready``
     - ``vclk``
     - 380 ps from the mean register clock arrival
     - 436 ps
   * - AXI4-Lite, SCDC, ``irq``
     - ``aclk``
     - 670 ps from the mean register clock arrival
     - 963 ps
   * - PHY outputs, ``full``
     - ``lclk``
     - half the period, 750 ps, from the ``lclk_hi`` pin
     - 705 ps, of which up to 400 ps is insertion
   * - PHY outputs, ``fallback``
     - ``lclk``
     - 1500 ps from the ``lclk_lo`` pin
     - 1410 ps

The fabric's registers hang on the same balanced ``vclk`` and ``aclk`` trees,
so fabric budgets count from the mean clock arrival at our registers and
insertion does not enter them. The PHY captures with its own clock at the die
edge, so PHY outputs count from the clock pin and carry the insertion through
the switch. That leaves about 250 ps of margin at 12 Gbps.

We chose the drivers and loads at the ports, since the limits leave them to
the specification. Data inputs are driven by ``BUFx2_ASAP7_75t_R``, a hub
repeater's strength, and clock inputs by ``BUFx4_ASAP7_75t_R``. Outputs to the
fabric (``isl_ready``, ``s_axi_*``, ``irq``, ``scan_out``) carry 5 fF, because
the fabric's registers are adjacent, and PHY outputs carry 10 fF for the route
to the PHY at the die edge. The constraints note lists them by port.

Clock tree budgets
------------------

Skew is at most 80 ps in every domain and mode. Insertion is at most 350 ps
for ``vclk``, ``aclk`` and ``scan_clk``, and 400 ps for ``lclk``, which
passes the test mux, the ICG and the OR of the switch (about 50 ps at SS)
before its tree. One ``lclk`` tree reaches the four lanes, the 18 macro read
clocks and the scheduler in both modes; the switch sits at the middle of the
south edge so the tree starts at the centre of its loads. Every figure keeps
10 ps to its limit after routing.

Each macro port has a clock gate of its own in the SRAM wrapper, so the trees
reach 36 gated macro sinks: 18 write gates on ``vclk`` and 18 read gates on
``lclk``. A gate's enable is the port's own enable pin (``wen_in`` or
``ren_in``) and its SE is ``test_mode``. The write enable is a ``vclk``
register, the read enables are decoded from ``lclk`` registers, and each sets
up to the gate's next rising edge, so the edge that samples the enable high
is the one that reaches the macro. A gated edge and an ungated edge with the
enable low are the same to the macro, since the enable pins stay connected.
In ``shift`` and capture ``test_mode`` opens every gate, as before.

The macros' 50 ps hold on every input is met by clock arrival rather than by
buffers. Each macro gate hangs on the trunk node above the taps, so its
output comes ahead of the registers, and the tree stage pads it to 55 ps
ahead of the domain's latest register at SS on the placement estimate. That
leaves 25 ps of the 80 ps skew limit for the estimate's error: a trial at
65 ps read 73 ps of ``vclk`` and ``lclk`` skew on the estimate, too close to
the limit. Cell delays at
FF are about half those at SS, so the lead at FF is about 25 ps against the
latest register and less against the earliest, while a hold path with no
lead needs about 20 ps more than a register's clock-to-output at FF. Paths
that the lead leaves short are repaired with buffers, and an own report lists
each macro clock pin against the registers that launch into it, at both
corners. The macro inputs lose the lead out of an 841.75 ps cycle at SS, and
a gate enable loses the lead, the gate's own delay and its setup, about
190 ps, which leaves more than 500 ps for the enable's path.

Under ``scan_clk`` the three trees are padded at their entries until the
middles of their registers' arrivals meet, so the macro clocks' lead keeps
them inside the spread of the registers, but no entry takes a buffer that
would carry its tree's latest sink past the latest sink of all three trees
before padding. The insertion under ``scan_clk`` is the tightest clock
figure of the block: ``lclk`` set it in route_09 (342.9 ps of its 350 ps
limit then), and ``vclk`` in route_10 and route_11 (345.4 ps), where one
clock gate, the packer's word gate over 256 registers along the whole video
band, had a tree of its own 12 ps later than every tap group's, and the
entry balance had padded ``vclk`` up to ``lclk``'s middle on top. The gate
now loses chain buffers until its latest sink comes within half a buffer of
the tap groups' latest, and ``vclk``, 45 ps wide on the estimate, takes no
entry buffer (floorplan notes). In route_12 ``vclk`` reached its sinks
318.9 ps after the ``scan_clk`` pin, and the narrowest clock figure became
the ``scan_clk`` skew over every sink, 68.9 of 80 ps, from the word gate's
earliest register to a read slice register of ``lclk``.

The balance reads the trees on the placement estimate, which gives every
clock wire M5's resistance and capacitance. After routing the middles of the
trees differed from it by -4.0, -11.3 and -3.7 ps (``vclk``, ``aclk``,
``lclk``; route_10) and by -7.6, +10.7 and -0.8 ps (trial_10a). The error
follows a few long entry nets, which the router put on M7 (``vclk``, 69 um)
or on M4 to M7 with detours (``aclk``, 213 um for 175 um planned). The flow
does not correct the estimate: routing the clock nets on the layers that it
assumes has not been tried. The 10 ps margin of every clock figure rests on
the lower ``vclk`` insertion instead, and ``make scan-estimate`` sets the
estimate beside the extracted trees in every run.

``aclk`` is ``vclk`` divided by 2 with aligned edges, so the two trees are
balanced as one group and the skew over every ``aclk`` and ``vclk`` sink is
held to 80 ps in ``full`` and ``fallback``. The ``aclk`` tree gets the delay
that brings the middle of its arrivals to 10 ps ahead of the middle of
``vclk``'s register arrivals at SS, in delay buffers between the ``aclk`` pin
and its test mux. Behind the mux ``scan_clk`` would pass them too, on top of
the ``aclk`` entry (175 um, the slowest of the three), and that put ``aclk``
at 349.4 ps under ``scan_clk`` in trial_10a.

Hold repair
-----------

Hold is met first by order and by clock arrival, and what is left is
repaired with BUFx2 twice, in the tree stage on the placement estimate and
in the ECO on the routed database.

* The register files' inputs are met by clock arrival (above).
* The scan chains are ordered again once the trees exist, by clock arrival
  in bands of 4 ps (floorplan notes), so that a flop's ``QN`` mostly
  drives the ``SI`` of a flop whose clock comes no later.
* The port budgets count the minimum input delay from the mean clock
  arrival, so a register that takes a data input port directly needs its
  hold time, the 8 ps of hold uncertainty and the margin from the path. The
  input buffer of each data input port (``vid_*``, ``isl_*``, ``s_axi_*``,
  ``scdc_*``) becomes the smallest of the library's hold buffers
  (``HB1xp67`` to ``HB4xp67``) that brings the port's hold slack at FF to
  16 ps on the estimate while its setup slack at SS stays above 150 ps
  (``flow/port_delay.tcl``). The platform bars these cells from the repair,
  and they stay barred there: in route_10 the ECO's repair put an
  ``HB4xp67`` on 8 of the 11 bits of the video write pointer, which added
  about 85 ps at SS and widened the pointer's skew to 174.0 ps against its
  150 ps bound. The input ports have hundreds of ps of setup at SS and no
  skew bound.
* The tree stage then lifts every path at FF to 5 ps on the estimate.
* The ECO lifts every path, one mode and one corner a session, to 11 ps on
  parasitics extracted from the routed database, routes the new cells,
  extracts the result as sign-off does, and repairs again at 10.5 ps (the
  block's 10 ps at FF and half a ps) on those parasitics. Its first round's
  own reading after the repair and sign-off's had differed by -4.6 to
  +5.9 ps (``make eco-gap``), because the new cells' nets are read on their
  placement estimate until they are routed and the cells beside them are
  routed again; a margin that covered that gap in every mode cost 1,510
  cells in route_11 against 831 at 11 ps on the same database. The check
  round's gap is that of its own few nets.

The run records give the hold buffers by stage and by the endpoint class
that they serve (``make hold-buffers``): 5,043 in route_09, 2,061 in
route_11 and 738 in route_12 (293 in the tree stage, 445 in the ECO).

Area and outline
----------------

The outline is 1.6:1 wide, sized by 53% starting utilization (standard cells
and macros over the core area) at RTL freeze, and fixed from then on at
163.296 by 102.060 um. The macros take 4,962 um2 (16 of 8.36 by 33.6
um and 2 of 8.36 by 28.0 um). A later netlist moves only the starting
utilization, which must stay within one point of 53%: the gated register
files give 53.18%, where sizing by 53% would have grown the die to
16,754 um2. The figures of each run are in the run records.

The wrappers tie the 64 write mask pins of every register file high. The
floorplan's tie repair gives each of them a tie cell of its own, 1,152 cells
at the macros' pin edges, so after macro placement each run of eight
neighbouring tied pins of one macro shares one tie cell (144 in all). The macro row
alone needs about 170 um of width, which a 53% outline provides down to about
31,000 cells.

Resets
------

Each domain has an asynchronous active-low reset, released through a reset
synchronizer. Every other flip-flop has a synchronous reset, because ASAP7's
scan flip-flops have none. The vclk and aclk synchronizers and both sides of
the FIFO flush assert at the first clock edge after the input falls, so a
ready output and the state behind it see the reset at the same edge. The
lclk logic's synchronizer asserts at once, because the lanes and
``phy_lane_en`` must be 0 from the first ``lclk`` edge of the reset. A vclk or lclk reset flushes both FIFOs on both
sides and returns the packer's and the scheduler's line state to a line
start, so each FIFO side's reset synchronizer also takes the other domain's
reset pin. The rate, the clock select and ``phy_rate`` are reset only by
``lclk_rst_n``. An lclk reset parks ``lclk`` on ``lclk_lo`` first; the lclk
domain is released, with ``phy_rate`` at 4x12, only when the switch reports
``lclk`` there, so the PHY never relocks the clock that ``lclk`` runs from.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps whose M9
shapes are the supply pins; M6 joins M8 through via stacks that land on M7
between the tracks kept for the hub. The static drop limit is 2.5% of the
supply on each rail, counting 3 mW for each 128x64 macro and 1.5 mW for each
64x64 macro. Clock gates stop the packer's word register between words, each
lane that is off, and each macro port between its accesses.

The macro views charge 1.345 pJ on every clock edge of either port, enabled
or not. On the bench workload a video macro writes in 2.4% of the ``vclk``
cycles and reads in 4.3% of the ``lclk`` cycles, and an island macro in less
than 0.5%, so gating the ports removes about 97% of the macros' clock energy,
about 84 mW of the 156.9 mW of route_09. The views are typical only, so this
is an estimate.

Risks
-----

* The packer's shifter and its 256-bit macro writes at 1188 MHz under thinned
  M7. The shifter is pipelined and each slice's write register sits above its
  macro group.
* One ``lclk`` tree for four lanes, 18 macro read clocks and the scheduler in
  both modes, within 400 ps through the switch.
* The macros' 50 ps hold requirement at every corner. The macro clocks lead
  their launching registers by at most what the skew limit leaves, which is
  less at FF than at SS, so the fast corner sets how much of the hold is met
  by arrival.
* 36 gated macro sinks whose enables set up to a clock that arrives early.
  The gates are open throughout scan, so no pattern tests their enables.
* Typical-only macro views, derated by 10%: every figure that depends on
  macro timing or power is an estimate.
