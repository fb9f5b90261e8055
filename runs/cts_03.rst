cts_03: balanced tap and gate groups, scan clock entries, repair after the tree
==============================================================================

The tree stage of the routed run ``route_01``, on 8 threads, with the hooks
of commit 6ebe013 and ``flow/clock_balance.tcl`` with its scan clock step
(committed with ``route_01``). Synthesis, floorplan and placement were
rebuilt from scratch in the same session and are unchanged since
``place_04`` (53.12% starting utilization, 22,035 cells after placement).

What changed since ``cts_02``
-----------------------------

* Group balance (``flow/clock_balance.tcl``): every tap of the ``lclk`` and
  ``vclk`` trunks and every clock gate fed from them heads a group. Groups
  whose middle arrival is early get BUFx2 delay buffers in front of their head
  until they meet the latest group's middle, fixed before the first buffer
  goes in (a moving target ratcheted every group upward in a trial).
* Register file clock pins get a copy of the nearest leaf driver beside them,
  fed from that driver's input net. On a shared leaf net they had loaded it
  with up to 60 fF and made their group spread 91 ps.
* Scan clock entries: in shift, ``scan_clk`` is one clock over all three
  domains. ``flow/scan_clock_means.tcl`` reads the mean ``scan_clk`` arrival of
  each domain at the slow corner with the shift mode SDC, in a session of its
  own, and the early domains' test mux inputs get delay buffers.
* The timer is cleared before the flow SDC is read again after the tree. The
  SDC that placement wrote had stayed in force beside it: on the same
  database, setup read -901.6 ps with both and -245.0 ps with ours alone.
* In the flow SDC after the tree, ``lclk`` and ``lclk_scan`` are clocks of
  their own at the switch output (see ``route_01.rst`` for the reason).
* Setup repair, then hold repair bounded at 15% of the instances.

Balance
-------

From the stage log (the session's late arrival at the slow corner; for
``vclk`` the session reports the arrival through the test mux under
``scan_clk``, which shifts every group alike)::

   clock_balance: lclk_trunk round 0, 19 groups, arrivals 220.9 to 294.2 ps, target middle 286.4 ps
   clock_balance: lclk_trunk round 3, 19 groups, arrivals 276.2 to 300.5 ps, target middle 286.4 ps
   clock_balance: vclk_trunk round 0, 13 groups, arrivals 3877.2 to 4011.5 ps, target middle 3997.9 ps
   clock_balance: vclk_trunk round 5, 13 groups, arrivals 3987.9 to 4034.8 ps, target middle 3997.9 ps
   clock_balance: 54 delay buffers
   clock_balance: scan_clk round 0, mean arrivals vclk 424.1, aclk 274.1, lclk 480.4 ps
   clock_balance: scan_clk round 2, mean arrivals vclk 474.8, aclk 482.5, lclk 480.4 ps
   clock_balance: scan_clk 15 delay buffers

Tree before repair (``4_cts_tree.rpt``: flow SDC, placement parasitics,
rising edges, one corner at a time; ``lclk`` counts from the switch output,
so about 50 ps of the switch at the slow corner come on top of its latency):

.. list-table::
   :header-rows: 1

   * - clock
     - slow min-max (ps)
     - slow skew (ps)
     - fast min-max (ps)
     - fast skew (ps)
   * - ``aclk``
     - 155.6-211.3
     - 55.9
     - 83.4-121.6
     - 38.3
   * - ``lclk``
     - 236.7-303.8
     - 67.2
     - 134.6-182.9
     - 48.4
   * - ``vclk``
     - 247.7-341.0
     - 93.4
     - 145.3-204.8
     - 59.6

``vclk`` misses 80 ps: its latest sinks hang behind the packer's word gate,
whose 256 registers spread over the die, and one leaf of the builder's tree
below the gate ends a long wire (102.6 ps in one stage). The group balance
aligns the gate's middle arrival, not its spread. Splitting the gate by
region is the next step for it.

Repair
------

Setup repair resized 2 instances for the one violating endpoint, the enable
of ``u_packer.u_word_gate`` (an INVx1 with 18 loads and a 316 ps slew, -62.5 ps
at the slow corner alone before repair). Hold repair found 4,494 endpoints and
stopped at the bound after 3,477 buffers (RSZ-0060).

Flow session after repair (``4_cts_summary.rpt``): setup +16.5 ps (``vclk``),
hold -158.7 ps (``scan_clk``), hold TNS -2,666.8 ps. The flow SDC gives
``lclk_scan`` no latency before the switch output, so its ``scan_clk`` hold
figures across domains are not those of the shift mode.

Mode timing read on this database (placement parasitics, one corner loaded,
each mode SDC read with ``::clock_tree_built`` set, by a scratch script
outside the repository):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - ``full``
     - slow
     - +13.3
     - -184.1
     - -661.8
   * - ``full``
     - fast
     - +196.0
     - -132.2
     - -2,533.7
   * - ``shift``
     - slow
     - +716.6
     - -19.3
     - -426.4
   * - ``shift``
     - fast
     - +776.9
     - -24.4
     - -481.4

The same reading without the scan clock step gave shift hold -95.0 ps
(TNS -3,106.7 ps) at the slow corner: ``scan_clk`` reached the ``aclk``
registers 200 ps before the ``vclk`` registers.

The worst ``full`` hold endpoints: the scan input of
``u_island_fifo.pkt_data[192]`` from the lockup latch ``scan_lockup_4_1``,
which is clocked by ``lclk_lo`` (the clock switch's low side precedes it on
chain 4), so ``full`` times an ``lclk_lo`` to ``lclk`` hold check on a path
that carries data only in shift (-184.1 ps slow, -132.2 ps fast); ``aclk`` to
``vclk`` loads of the packer's configuration (``u_regs`` fields into
``u_packer.config_*``, -42.1 ps fast); the SCDC inputs (-6.7 ps fast).

Correction to ``cts_02``: its per-mode figures were read with the SDC read
before the clocks were propagated, so every port budget counted from the
ideal edge; ``isl_ready`` in fact met setup there.
