cts_02: designed lclk and vclk trunks, scan chains stitched
============================================================

This run rebuilt the flow from synthesis to the tree on 8 threads with
``make cts FRL_REPAIR_ITERATIONS=0``, so that the tree database before any
repair (``4_1_cts_tree.odb``) could be read. It used ``flow/scan_stitch.tcl``
(8 chains with lockup latches) and ``flow/clock_tree.tcl`` in the version
before its last change in the same commit: that change, which keeps a clock
gate off the taps and lets it stand in for one trunk stage, has not run yet.
Global routing was not started.

The trunks
----------

From the stage log::

   clock_tree: lclk_trunk gate g_lane\[3\].u_lane_gate.u_icg on level 0, 185 sinks, moved to 124.3 8.5 um
   clock_tree: lclk_trunk gate g_lane\[0\].u_lane_gate.u_icg on level 4, 185 sinks, moved to 40.8 8.3 um
   clock_tree: lclk_trunk trunk over 143.7 x 94.5 um from 82.8 4.8 um, 4 levels, 16 taps, 2288 sinks, 0 to 560 a tap, 4 gates
   clock_tree: vclk_trunk trunk over 145.9 x 84.5 um from 80.4 98.0 um, 4 levels, 16 taps, 1333 sinks, 0 to 261 a tap, 1 gates
   cts: 32 macro clock pins joined to the register tree

Clock latency at the slow corner, placement parasitics, flow SDC
(``4_cts_tree.rpt``, rising edges, source latency included):

.. list-table::
   :header-rows: 1

   * - clock
     - min (ps)
     - max (ps)
     - skew (ps)
   * - ``aclk``
     - 156.0
     - 211.8
     - 55.8
   * - ``lclk``
     - 283.6
     - 597.4
     - 313.8
   * - ``vclk``
     - 174.5
     - 357.8
     - 183.3

The latest ``lclk`` register is behind lane 0's gate, which had joined a tap:
the builder buffered that tap twice above the gate and three times below it
(468.6 ps network latency at ``g_lane[0].u_lane.phy_char[4]``). Against the
targets of 80 ps of skew and 400 ps of ``lclk`` insertion this tree misses.
The change to the gate rule described above is the next step.

Timing by mode
--------------

Read with one corner (SS) loaded, propagated clocks and placement parasitics,
by a scratch script on ``4_1_cts_tree.odb`` with each mode SDC:

* ``full``: setup met except ``isl_ready`` (-139.9 ps, output budget on
  ``vclk``) and the enable of ``u_packer.u_word_gate`` (-21.1 ps); PHY
  outputs +62.3 ps, ``lclk`` registers +420.1 ps. Hold -181.1 ps on
  ``aclk`` (``u_training.scdc_word``).
* ``fallback``: the same two setup misses; hold as in ``full``.
* ``shift``: setup met; hold -425.2 ps on ``scan_clk``
  (``u_packer.capture_data``).

The flow session, with both corners loaded, read -1044.2 ps of setup at the
PHY outputs on ``lclk_hi`` for the same database, where one corner alone reads
+62.3 ps. Its setup repair ran 300 rounds without moving that figure and was
stopped. ``flow/post_cts.tcl`` now repairs hold only after the tree; setup
repair is left to a one-corner session.

Correction (found with ``cts_03``): the per-mode figures above were read by
a scratch script that read each mode SDC before it propagated the clocks, so
``at_mean_arrival`` fell back to ``-clock`` without a reference pin and every
port budget counted from the ideal edge. Read again on the same kind of
database with ``::clock_tree_built`` set before the SDC, ``isl_ready`` meets
setup and the input hold misses on ``aclk`` and ``vclk`` shrink to about
-30 ps; see ``cts_03.rst``.

Open: the tree balance (gates, taps of 0 to 560 sinks), hold repair at both
corners, ``isl_ready``, global and detailed routing, GDS and the sign-off run.
