route_13: base with spare cells
===============================

One ``make signoff`` from a clean clone of commit a4e7ab5 with an empty
``build/`` and 8 threads, 100 minutes, status 0. The flow differs from
``route_12`` only by the spare groups that ``flow/spare_cells.tcl`` places
after global placement (trial ``t19`` checked them through the tree stage
first: the tree stage's repaired hold read -17.4 ps over all groups against
-17.3 ps in ``route_12``, and setup +3.7 against +3.9 ps).

Sign-off of ``signoff/frl_tx.toml``: SIGNOFF PASS, 27 checks passed. Every
own check passed, and every report ran. ``make check-floorplan`` on this
build counts 25 groups, 450 cells and 53.95 um2 (0.35% of the core), every
unit with its groups.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_12``
     - target
     - ``route_13``
   * - power, bench workload
     - 68.7 mW
     - at most 80 mW
     - 68.9 mW
   * - hold buffers
     - 738
     - at most 1,000
     - 720 (322 tree, 398 ECO)
   * - cells after routing
     - 21,875
     - at most 23,500
     - 22,339, spares included
   * - setup WNS at SS
     - +102.4 ps
     - not below +40.5 ps
     - +112.5 ps (``full`` and ``fallback``)
   * - hold WNS at FF
     - +10.8 ps
     - at least +10 ps
     - +10.9 ps in every mode
   * - worst clock margin
     - 11.1 ps
     - at least 10 ps
     - 9.6 ps, missed (``scan_clk`` skew 70.4 of 80 ps)

Worst paths (own ``worst-paths`` report, start to end, slack):

- ``full`` and ``fallback`` setup, SS, ``vclk``: ``isl_valid`` to
  ``u_island_fifo.mid_packet``, +112.5 ps.
- ``shift`` setup, SS, path delay group: ``phy_ready`` to
  ``u_training.u_ready_sync.first_stage``, +710.6 ps.
- hold in every mode, FF (``lclk``, in ``shift`` ``scan_clk``):
  ``u_video_fifo.rd_slice[376]`` to ``u_video_fifo.rd_slice[791]``,
  +10.9 ps.
- Between ``aclk`` and ``vclk`` (``full``): setup +493.2 ps (``aclk`` to
  ``vclk``), hold +14.3 ps (``aclk`` to ``vclk``) and +47.5 ps (``vclk`` to
  ``aclk``).

The ``scan_clk`` skew runs from ``u_packer.wr_data[146]`` (``vclk`` tree,
275.4 ps) to ``u_video_fifo.rd_slice[325]`` (``lclk`` tree, 345.8 ps); in
``route_12`` it was 68.9 ps between the same two trees. The tree stage's
estimate put the ``vclk`` tree's earliest sink 5.5 ps earlier than in
``route_12``, and one more scan entry buffer on ``vclk`` was held back by
0.6 ps by the rule that no entry passes the latest tree. A finer trim of
the ``vclk`` scan entry (3 to 15 ps) would restore the margin; it was not
tried.

The hold ECO's gap (``make eco-gap``): first round +11.0 ps at FF against
sign-off's +10.9 ps, check round +11.5 against +10.9 ps.
