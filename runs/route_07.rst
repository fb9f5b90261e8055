route_07: clock switch registers behind a delay chain, SIGNOFF FAIL
===================================================================

One ``make signoff`` from a clean clone of commit 66736b5 with an empty
``build/`` and 8 threads. The flow is that of ``route_06`` with one
addition at the tree stage: the clock switch's two flops and lockup latch on
each side leave the test mux outputs for a chain of 11 delay buffers a side,
which brings their mean arrival under ``scan_clk`` to the middle of the
trees' (63.9 ps before, 260.4 to 322.8 ps for the trees, before routing).

Sign-off of this database::

   SIGNOFF FAIL frl_tx (not signed off): 27 passed; failed: exceptions

   fail paths: 2 of 38 exceptions match no path in any mode: set_max_delay at
   constraints/frl_tx_full.sdc:37, set_false_path at constraints/frl_tx_full.sdc:38

Those two lines bound the lockup latch on the parked ``lclk_lo`` side in
``full``, and they find the lockup latches by the cell name ``DLLx1_*``.
Repair had resized ``scan_lockup_4_1`` to DLLx2 in this run (DLLx1 in
``route_06``), so the bound found no latch on ``lclk_lo`` and matched no
path. Every other check passed. The flow went back to that of ``route_06``
(c30d9b3); the next run must find the lockup latches by their place in the
scan chains, not by their size, before the chain comes back.

The own checks (``make own-signoff``, run by hand after the failed sign-off
stopped ``make signoff``) all passed on this database, ``clock-check``
included:

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_06``
     - ``route_07``
   * - insertion under ``scan_clk``, ``aclk`` / ``lclk`` / ``vclk``
     - 344.2 / 347.2 / 315.2 ps
     - 333.7 / 346.2 / 319.9 ps
   * - ``scan_clk`` spread over the three trees (80 ps)
     - 80.8 ps
     - 75.2 ps
   * - ``scan_clk`` spread over every sink (80 ps)
     - 281.3 ps
     - 75.2 ps
   * - switch registers, ``lclk_hi`` / ``lclk_lo`` insertion in ``full``
     - 36.9 / 36.7 ps
     - 285.4 / 290.3 ps
   * - setup WNS SS / hold WNS FF
     - +30.9 / +5.7 ps
     - +30.9 / +5.8 ps
   * - worst Gray bus skew (150 ps)
     - 94.1 ps
     - 96.2 ps

Setup and hold were met in every mode and corner, TNS 0 (``slack`` passed).
No layout picture was kept for this run.
