route_15: release 1.4, hold ECO's third round
=============================================

``make signoff`` at commit 5dfe1c0 on the build of ``route_14``, 8
threads, 44 minutes, status 0. The stages up to the hold ECO's check round
were unchanged and were not run again (their inputs' content was the same);
the new third round ran on ``5_4_eco.odb``, then the finish stage, the GDS,
``signoff run signoff/frl_tx.toml --record`` and the own checks and
reports. A clean clone of 5dfe1c0 runs the same stages in one pass.

The third round read hold +9.7 ps at FF in ``full`` on the routed and
extracted check round, as sign-off had, and resized or added 12 cells
(``eco full FF: 12 cells added or resized``, +11.5 ps after); the other five
steps changed nothing. The 12 cells were routed with 0 violations in one
attempt.

Sign-off: SIGNOFF PASS, 28 checks passed. Every own check passed and every
report ran.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_14``
     - target
     - ``route_15``
   * - hold WNS at FF, every mode
     - +9.7 ps
     - at least +10 ps
     - +11.4 ps
   * - setup WNS at SS
     - +70.3 ps
     - not below +40.5 ps
     - +70.3 ps (``full`` and ``fallback``), +726.3 ps (``shift``)
   * - hold buffers
     - 770
     - at most 1,000
     - 782 (272 tree, 510 ECO)
   * - cells after routing
     - 22,889
     - at most 23,500
     - 22,901
   * - power, bench workload
     - 69.4 mW
     - at most 80 mW
     - 69.4 mW
   * - worst clock margin
     - 12.7 ps
     - at least 10 ps
     - 12.8 ps (``scan_clk`` skew 67.2 of 80 ps)

Worst paths (own ``worst-paths`` report):

- ``full`` and ``fallback`` setup, SS, ``vclk``:
  ``u_vclk_fifo_reset.second_stage`` to ``u_packer.line_number_next[15]``,
  +70.3 ps.
- ``shift`` setup, SS, path delay group: ``lclk_rst_n`` to
  ``u_aclk_link_reset.first_stage``, +726.3 ps.
- hold, FF, ``full`` and ``fallback``: ``vclk``
  ``u_packer.accumulator[183]`` to ``u_packer.wr_data[183]``, +11.4 ps;
  ``lclk`` ``spare_u_scheduler_2_sdfhx1_1`` to
  ``u_video_fifo.rd_slice[432]`` (a scan hop), +11.6 ps; ``aclk``
  ``u_training.ctrl_ffe[5]`` to ``u_training.ctrl_pattern[0]``, +12.1 ps.
- hold, FF, ``shift`` (``scan_clk``): ``u_packer.accumulator[183]`` to
  ``u_packer.wr_data[183]``, +11.4 ps.

The ECO's gap (``make eco-gap``) at FF: first round +9.3 to +11.0 ps, check
rounds +11.5 ps, sign-off +11.4 ps in every mode.

Clock figures (own clock check): skew ``vclk`` 41.2, ``aclk`` 13.2,
``lclk`` 61.6 ps, ``aclk`` and ``vclk`` as one group 52.2 ps; insertion in
``full`` ``vclk`` 261.8, ``aclk`` 222.8, ``lclk`` 311.9 ps, under
``scan_clk`` 326.1, 321.9 and 342.1 ps; ``scan_clk`` skew 67.2 ps over
every sink. Gray pointer buses: worst delay 171.9 ps (island write), worst
skew 91.5 ps (video read). SLVT 9.42% of cells. IR drop 0.41% (2.87 mV).
Coverage 99.7% of lines and 99.1% of branches by the bench copy; mutants
27 of 30 and 20 of 20.

Not run in this record: the layout at ``PACK_WIDTH`` 128 or 192, and a
whole ``make signoff`` from a clean clone of 5dfe1c0.

.. image:: images/route_15.png
