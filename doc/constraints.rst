Baraboo-FRL constraints
=======================

``frl_tx`` is timed in three sign-off modes on one layout: ``full`` with
``lclk`` from ``lclk_hi``, ``fallback`` with ``lclk`` from ``lclk_lo``, and
``shift`` with ``scan_clk`` alone. Each mode has its own SDC in
``constraints/``, and each SDC is a short list of ``source`` commands for the
common parts, which sit in one file per clock or interface next to it. The
flow reads a fourth SDC, ``frl_tx_flow.sdc``. Units are ps and fF, as in the
ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``clocks.tcl``
     - ``vclk``, ``aclk``, ``lclk_hi``, ``lclk_lo``, ``lclk`` and the clock
       switch
   * - ``test.tcl``
     - ``scan_clk`` and the scan ports
   * - ``derates.tcl``
     - on-chip variation and the typical-only macros
   * - ``drive.tcl``
     - drivers and loads of every port
   * - ``fabric.tcl``
     - video and island ports
   * - ``axi_scdc.tcl``
     - AXI4-Lite, SCDC and ``irq``
   * - ``phy.tcl``
     - PHY outputs
   * - ``asynchronous_inputs.tcl``
     - the three resets and ``phy_ready``
   * - ``crossings.tcl``
     - bounds on every path between unrelated clocks

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ps)
     - setup / hold uncertainty (ps)
     - modes
   * - ``vclk``
     - port ``vclk``
     - 841.75
     - 25.25 / 8
     - full, fallback
   * - ``aclk``
     - port ``aclk``, ``vclk`` divided by 2
     - 1683.5
     - 50.5 / 8
     - full, fallback
   * - ``lclk_hi``
     - port ``lclk_hi``
     - 1500
     - 45 / 8
     - full, fallback
   * - ``lclk_lo``
     - port ``lclk_lo``
     - 3000
     - 90 / 8
     - full, fallback
   * - ``lclk``
     - switch output, master ``lclk_hi`` or ``lclk_lo``
     - 1500 or 3000
     - 45 or 90 / 8
     - full, fallback
   * - ``scan_clk``
     - port ``scan_clk``
     - 10000
     - 300 / 8
     - shift

Setup uncertainty is 3% of each period and hold uncertainty 8 ps, the
specification's figures. ``aclk`` is a generated clock on its own port, so
paths between ``vclk`` and ``aclk`` are timed as synchronous. The divider is in
the hub, so OpenSTA warns that no path from ``vclk`` reaches the ``aclk`` port
(STA-1062). We expect this warning in every functional mode.

``lclk`` is a ``-combinational`` generated clock on the output of the switch's
OR cell. The SDC finds that cell by query as the one cell that both ICG
outputs inside ``u_clock_switch`` drive, and stops with an error if the switch
has any other shape. OpenSTA carries no other clock past the pin of a
generated clock, so ``lclk`` alone reaches the lclk registers. We checked this
by the endpoints that each clock captures: ``lclk_hi`` and ``lclk_lo`` reach
only the switch flops (and, as reference clocks, the PHY outputs).

In each mode the switch keeps the other source's ICG closed, so that ICG's
``ENA`` is held at 0 by case analysis. The used side's ``ENA`` is never held at
1, because OpenSTA passes no rising edge through an ICG whose ``ENA`` or
``SE`` is held at 1.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - port budgets
   * - ``full``
     - ``test_mode`` = ``scan_en`` = 0, ``u_clock_switch.u_lo_gate/ENA`` = 0
     - all but ``scan_clk``, ``lclk`` from ``lclk_hi``
     - fabric, AXI4-Lite and SCDC, PHY, asynchronous inputs
   * - ``fallback``
     - ``test_mode`` = ``scan_en`` = 0, ``u_clock_switch.u_hi_gate/ENA`` = 0
     - all but ``scan_clk``, ``lclk`` from ``lclk_lo``
     - as ``full``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` free
     - ``scan_clk`` only
     - tester budget on every port, asynchronous inputs
   * - flow
     - ``u_clock_switch.u_lo_gate/ENA`` = 0
     - as ``full``, plus ``scan_clk`` and, once the tree is built,
       ``lclk_scan``
     - as ``full``, plus the scan ports

``full`` covers 4x12, 4x10 and 4x8, since the two lower rates only slow
``lclk_hi``. ``fallback`` covers 4x6, 3x6 and 3x3 in the same way. In
``shift`` the functional clock ports, ``scan_clk`` excepted, are not clocks.

``shift`` covers the whole tester cycle, not only the shift. ``scan_en`` is
high while a pattern shifts and low for the capture edge, so it is left
free, and ``scan_clk`` times both the scan paths into the ``SI`` pins and
the capture paths through the functional logic. In a capture one
``scan_clk`` edge clocks every register through the trees of all the
functional clocks, so paths between two trees (an ``aclk`` control register
into the first stage of an ``lclk`` synchronizer, a Gray pointer bit into
its first stage) are timed for setup and hold on ``scan_clk`` with the
arrivals of both trees. Crossings get no bound in ``shift``: they are
ordinary paths of the one clock there.

The flow SDC is ``full`` with ``test_mode`` and ``scan_en`` left free, so
that placement, the tree and repair see the shift paths next to the
functional ones and repair hold on both. ``scan_clk`` and the functional
clocks reach the same registers through the test muxes, so the two groups are
declared logically exclusive there. Because OpenSTA stops ``scan_clk`` at
``lclk``'s pin, the flow SDC adds ``lclk_scan`` (``scan_clk`` through the
switch) on the same pin when it is read again after the tree is built. Before
the tree it must not exist, because two generated clocks on one pin stop the
tree builder (CTS-0114). Signoff never reads the flow SDC.

``lclk_scan`` starts at the switch output without the delay from the
``scan_clk`` pin through the test muxes and the switch, so hold between
``lclk_scan`` and ``scan_clk`` is off by that delay in the flow. Those paths
get no hold repair in the flow (a hold false path between the two clocks in
the flow SDC only). The ECO stage repairs them on the ``shift`` SDC, where
``scan_clk`` passes the switch with its real arrival.

The flow SDC also bounds every bit of the four Gray buses to a data delay of
60 ps or more at FF and 150 ps or less at SS, in place of the crossing bound
and the missing hold check. Every bit then leaves placement and repair with
about the same delay, which keeps the bus skew down and covers the hold of
the same paths in a shift capture without a buffer on one bit alone. The
mode SDCs keep the crossing bound of one ``vclk`` period.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - counted from
     - input max / min (ps)
     - output max / min (ps)
   * - ``vid_*``, ``isl_*``
     - ``vclk``
     - mean arrival at the registers
     - 380 / 0
     - 380 / 0
   * - ``s_axi_*``, ``scdc_*``, ``irq``
     - ``aclk``
     - mean arrival at the registers
     - 670 / 0
     - 670 / 0
   * - ``phy_lane0`` to ``phy_lane3``, ``phy_lane_en``, ``phy_ffe``,
       ``phy_rate``
     - ``lclk_hi`` (full), ``lclk_lo`` (fallback)
     - edge at the source pin
     -
     - 750 (full), 1500 (fallback) / 0
   * - ``vclk_rst_n``, ``aclk_rst_n``, ``lclk_rst_n``, ``phy_ready``
     - asynchronous
     - bound of 841.75, no hold
     -
     -
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - ``scan_clk`` (shift and flow)
     - mean arrival at the registers
     - 3000 / 0
     - 3000 / 0
   * - every other port in ``shift``
     - ``scan_clk``
     - mean arrival at the registers
     - 3000 / 0
     - 3000 / 0

The fabric, AXI4-Lite and SCDC budgets use ``at_mean_arrival`` from the
signoff script, after the clocks, the case analysis, the derates and every
``set_load``. Before the tree that gives ``-clock`` alone, and after it a
``-reference_pin`` at the register nearest the mean arrival. With 380 ps
outside, a vclk input path keeps 841.75 - 380 - 25.25 = 436.5 ps for the
register's setup and the wire, and an AXI4-Lite path keeps
1683.5 - 670 - 50.5 = 963 ps.

The PHY outputs must be valid half a period after the edge at the
``lclk_hi`` or ``lclk_lo`` pin (Baraboo-FRL interface, section PHY). They are
timed against that source clock itself and not against ``lclk``. An output
delay on ``lclk`` would put the capture edge at the switch output, because
OpenSTA counts the switch as the generated clock's source latency, and so it
would credit the switch's own delay to the path. Against the pin, the 750 ps
at 4x12 hold the whole insertion through the switch (up to the
specification's 400 ps) plus clock to output and the port wire.

The interface note gives no timing for the test ports, so we chose a tester
budget of 3 ns on each side of the 10 ns ``scan_clk`` period, which leaves
4 ns inside the block. In ``shift`` the functional ports get the same budget
rather than none, because every register then runs on ``scan_clk``.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - load (fF)
   * - clock ports
     - ``BUFx4_ASAP7_75t_R``
     -
   * - video and island
     - ``BUFx2_ASAP7_75t_R``
     - 5
   * - AXI4-Lite, SCDC and ``irq``
     - ``BUFx2_ASAP7_75t_R``
     - 5
   * - PHY
     - ``BUFx2_ASAP7_75t_R``
     - 10
   * - resets
     - ``BUFx2_ASAP7_75t_R``
     -
   * - test
     - ``BUFx2_ASAP7_75t_R``
     - 5

The fabric and the register master are neighbours in the hub, so 5 fF stands
for one input pin and some 20 um of wire. The PHY outputs run to the die
edge, so they get 10 fF. The drivers are small on purpose, so that the
input slew is no better than a hub repeater gives. The same drivers and loads
stand under ``[[timing.port]]`` in the signoff configuration. Input-only
groups have no load.

Derates
-------

Every cell and net delay is derated by 5%, early and late. The
``fakeregfile`` macros have only a typical view, which every corner reads, so
their cell delays are derated by 10% instead (``set_timing_derate
-cell_delay`` on ``*/fakeregfile_*``). Only their delays are derated. Their
setup and hold constraints are taken as the typical view gives them.

Exceptions
----------

Every exception has its reason in a comment right above it in the Tcl. The
bound on crossings and asynchronous inputs is one ``vclk`` period, 841.75 ps,
the specification's longest ``set_max_delay``. OpenSTA has no
``-datapath_only``, so each bound is a ``set_max_delay -ignore_clock_latency``
and comes with a ``set_false_path -hold`` on exactly the same paths. Every
bound starts at the launching clock and ends at pins found by query: the
first stage of a ``frl_sync`` instance (``first_stage*/D``) or a register of
the held control word. The SDC stops with an error if a query finds nothing,
so a renamed synchronizer cannot leave a path unbounded or widen a bound.
There is no false path, multicycle path or clock group between related
clocks, apart from the hold cut on the asynchronous inputs below.

.. list-table::
   :header-rows: 1

   * - exception
     - from
     - to
     - modes
     - reason
   * - case analysis 0
     - ``test_mode``, ``scan_en``
     -
     - full, fallback
     - held low by the hub in operation
   * - case analysis 0
     - ``scan_in[7:0]``
     -
     - full, fallback
     - tied low by the hub in operation; ``scan_out`` is then held low by its
       ``test_mode`` gate, so the scan ports need no budget
   * - case analysis 1
     - ``test_mode``
     -
     - shift
     - held high by the tester through every pattern
   * - case analysis 0
     - ``ENA`` of the parked ICG in ``u_clock_switch``
     -
     - full, fallback, flow
     - the switch keeps that side closed in the mode
   * - generated clock ``lclk``
     - switch OR output
     -
     - full, fallback, flow
     - the link clock as the mode's source
   * - generated clock ``lclk_scan``
     - switch OR output
     -
     - flow, after the tree
     - hold repair on scan paths through the switch
   * - logically exclusive groups
     - ``scan_clk``, ``lclk_scan``
     - functional clocks
     - flow
     - ``test_mode`` selects one group at a time
   * - bound and hold cut
     - ``vclk``
     - ``u_video_fifo.u_write_gray_sync``
     - full, fallback, flow
     - Gray write pointer
   * - bound and hold cut
     - ``lclk``
     - ``u_video_fifo.u_read_gray_sync``
     - full, fallback, flow
     - Gray read pointer
   * - bound and hold cut
     - ``vclk``
     - ``u_island_fifo.u_write_sync``
     - full, fallback, flow
     - Gray write packet count, one bit per packet
   * - bound and hold cut
     - ``lclk``
     - ``u_island_fifo.u_read_sync``
     - full, fallback, flow
     - Gray read packet count, one bit per packet
   * - bound and hold cut
     - ``aclk``
     - ``u_link_regs.u_request_sync``
     - full, fallback, flow
     - request toggle
   * - bound and hold cut
     - ``aclk``
     - ``u_link_regs`` registers ``run``, ``lanes4``, ``phy_lane_en``,
       ``phy_ffe``, ``pattern``, ``sr_period``, ``phy_rate``
     - full, fallback, flow
     - control word, held until the acknowledge
   * - bound and hold cut
     - ``lclk``
     - ``u_training.u_ack_sync``
     - full, fallback, flow
     - acknowledge toggle
   * - bound and hold cut
     - ``lclk``
     - ``u_training.u_stopped_sync``
     - full, fallback, flow
     - scheduler stopped, a level
   * - bound and hold cut
     - ``aclk``, ``lclk_lo``
     - ``u_clock_switch.u_hi_sync``
     - full, fallback, flow
     - select gated by the low side's flops
   * - bound and hold cut
     - ``aclk``, ``lclk_hi``
     - ``u_clock_switch.u_lo_sync``
     - full, fallback, flow
     - select gated by the high side's flops
   * - bound and hold cut
     - ``lclk_hi``
     - ``u_training.u_on_hi_sync``
     - full, fallback, flow
     - switch status
   * - bound and hold cut
     - ``lclk_lo``
     - ``u_training.u_on_lo_sync``
     - full, fallback, flow
     - switch status
   * - bound and hold cut
     - ``lclk_lo``
     - ``u_on_lo_sync``
     - full, flow
     - lclk reset release waits for ``lclk_lo``; in ``fallback`` this path
       is synchronous and timed normally
   * - bound and hold cut
     - ``lclk_lo``, the parked link source
     - ``lclk`` registers that the lockup latches' outputs reach
     - full
     - the lockup latch on ``lclk_lo`` feeds a scan input of an ``lclk``
       register, which no register takes while ``scan_en`` is 0; in
       ``fallback`` the timer finds no path from ``lclk_hi`` through its
       lockup latch, so no bound is set there
   * - bound and hold cut
     - ``vclk_rst_n``, ``aclk_rst_n``, ``lclk_rst_n``
     - everything they reach
     - all
     - asynchronous resets into reset synchronizers
   * - bound and hold cut
     - ``phy_ready``
     - everything it reaches
     - all
     - asynchronous status into ``u_training.u_ready_sync``

The bound is far shorter than the time that each receiver leaves. The
control word and its request toggle leave ``aclk`` at the same edge, and
``u_link_regs`` loads the word only after the toggle has passed both
synchronizer stages, at least two ``lclk`` periods (3 ns at 4x12) later. The
Gray buses change one bit per step, so a capture in mid-change reads the old
or the new value. Their bus skew (150 ps) is a separate script's figure.

OpenSTA times no path from an input without an input delay, so each
asynchronous input has an input delay of 0 on a stand-in clock, and the bound
replaces every check on its paths. A reset starts on its own domain's clock
and ``phy_ready`` on ``lclk``. In ``shift`` all four start on ``scan_clk``.
The stand-in makes the hold cut on a reset formally a cut inside one clock
(``vclk_rst_n`` into ``u_vclk_reset``, for example). It is safe by the
synchronizer's structure: both stages are cleared together, and when the
clear releases the second stage's D is still the first stage's 0, so a
recovery or removal miss can disturb only the first stage, which the second
stage then samples a cycle later. This argument is ours and is not backed by
a proof run or a bench assertion.

Signoff configuration
---------------------

We appended to the signoff configuration, after the existing entries:

* ``[[timing.port]]`` entries with the drivers and loads above, an
  ``output_ns`` of [0, 0.67] for ``irq`` in ``full`` and ``fallback``, and
  the tester budget of [0, 3.0] ns for every synchronous port in ``shift``.
  ``against`` is not set in them, because an unlocked file may not move the
  locked budgets, so the tester budget also counts from the mean arrival.
* ``[[crossing]]`` entries: the resets (scheme ``reset``, one entry for the
  functional modes and one for ``shift``), ``phy_ready``, the Gray pointers
  and counts and the handshake toggles (``synchroniser``), the held control
  word (``qualified``), the switch status (``synchroniser``) and the switch's
  cross-gated first flops (``other``).

Checks run
----------

We ran the checks on two netlists of the RTL of the last landing. The first
is our own Yosys run (17,491 cells, RVT cells only, macros as Liberty black
boxes, registers named after the RTL as the flow's synthesis names them). The
second is the flow's own synthesis result (19,767 instances, LVT, RVT and
SLVT). Neither has scan chains. Both gave the figures below, which come from
an audit script of ours in OpenSTA on the SS Liberty with the SDC as
committed. The script is scratch work and is not kept in the repository. For
``shift`` it reads the ICG timing arcs without their ``when`` conditions (see
Open points). Slack before layout
means nothing here and is not reported.

.. list-table::
   :header-rows: 1

   * - check
     - full
     - fallback
     - shift
     - flow
   * - SDC read without error
     - yes
     - yes
     - yes
     - yes
   * - check_setup warnings beyond those listed below
     - 0
     - 0
     - 0
     - 0
   * - endpoints between unrelated clocks
     - 90
     - 89
     - 0
     - 90
   * - of them without a bound, or with a hold check
     - 0
     - 0
     - 0
     - 0
   * - endpoints of the asynchronous inputs (resets, ``phy_ready``)
     - 16, 1
     - 16, 1
     - 16, 1
     - 16, 1

``signoff run --early`` on each netlist passed ``lock``, ``sdc`` (36 of 36
items), ``constrained`` (26 of 26) and ``exceptions`` (3 of 3: 34
exceptions, each with a reason and matching paths, no blanket, 400 excepted
endpoints), with the verdict SIGNOFF PARTIAL. It timed 22,365 endpoints on
the first netlist and 19,296 on the second. The same run on the flow's
floorplan database (21,058 cells, scan flops swapped in, chains not yet
stitched) gave the same verdict with 19,347 timed endpoints, and its tap
check passed. The flow SDC was read in OpenROAD before and after setting
``clock_tree_built``, and after the second read ``lclk_scan`` captured 3,159
hold endpoints on the first netlist.

The warnings that remain in OpenSTA's ``check_setup`` are expected. In
``full`` and ``fallback``, ``scan_clk`` and ``scan_in`` have no input delay,
because ``test_mode`` and ``scan_en`` are 0 and neither reaches a timed
endpoint. In ``shift`` the same holds for ``vclk``, ``aclk``, ``lclk_hi`` and
``lclk_lo``. The flow SDC has registers with two clocks, one functional and
``scan_clk``.

The SDC's own queries were seen to fail on bad netlists: with the video
FIFO's first stages renamed, reading stops at the missing synchronizer, and
with a buffer between an ICG and the switch's OR, reading stops at the clock
switch. The audit was seen to fail when the bound on the video write
pointer was removed, on each of its 11 first stages.

Open points
-----------

* In ``shift`` OpenSTA alone leaves every register behind an ICG untimed,
  since ``SE`` is held at 1 there. Signoff times them. For our own audit of
  ``shift`` we read the ICG timing arcs without their ``when`` conditions.
* ``crossings`` reads the final netlist, so the ``[[crossing]]`` entries are
  not judged before layout. The switch entry is of scheme ``other`` and is
  printed as not verified. The switch's first flops each take three foreign
  signals, and the second stage is a falling-edge flop, which leaves the
  first stage half a source period to settle.
* Once the scan chains are stitched, ``scan_out`` carries the last register
  of each chain in ``full`` and ``fallback`` and has no output delay there.
  Either the chain ends are gated by ``test_mode``, or those modes need a
  bound or false path on ``scan_out`` with its reason. Today such an
  exception would match no path.
* The instance names in the queries (``first_stage``, the control word
  registers, ``u_clock_switch``) must survive the flow's synthesis and scan
  insertion. A rename makes reading stop with an error rather than drop a
  bound.
* The hold cut on the resets rests on the argument above, not on a proof run
  or a bench assertion.
* The flow's later stages read the SDC that ``write_sdc`` expanded at the
  floorplan. The mean-arrival reference pins and ``lclk_scan`` appear only
  when the flow sources ``frl_tx_flow.sdc`` again after the tree with
  ``clock_tree_built`` set.
