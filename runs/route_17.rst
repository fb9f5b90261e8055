route_17: release 1.5
=====================

One ``make final`` of commit b90de59 with an empty ``build/flow`` and 8
threads (119 minutes), then ``make signoff`` at the same inputs (sign-off
and the own checks and reports, 21 minutes) and ``make views``. It lays out
release 1.5's source: ``rtl/`` with the patch series ``eco/lowest_rate``,
``eco/repairs`` and ``eco/repairs_1_5``. The flow, constraints and spare
groups are those of ``route_15``.

Against ``route_16`` the FIFO's clearing writes take the packer's word
register, which now returns to zero in the cycle after each write, in place
of 256 AND gates on the FIFO's data registers, and the uncleared read space
is the difference of two pointers below 192 bits. Cells at synthesis fell
from 20,854 to 20,598 and the starting utilization from 54.15% to 53.89%::

   PASS utilization: 53.89% at start, target 53% within 1 point

Setup at global route went from -4.6 to +34.6 ps on ``vclk``, and after
routing the worst ``vclk`` path, still from the FIFO's uncleared read space
to its room, has +73.6 ps. Sign-off of ``signoff/frl_tx.toml``: SIGNOFF
PASS, 28 checks passed; every own check passed and every report ran.

One target of the power and area job is missed: hold at FF reads +8.1 ps in
every mode against +10 ps, on a scan hop from the FIFO's data register to
the packer's word register that the hold ECO did not mend in any of its
three rounds (it reported +8.1 ps before and after each). Sign-off's hold
bar, 0 ps, is met::

   full FF hold vclk 1 8.1 ps  u_video_fifo.g_grouped.write_data[80] -> u_packer.wr_data[64] (SI)

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_15``
     - target
     - ``route_17``
   * - starting utilization
     - within 1 point of 53%
     - 53% within 1 point
     - 53.89%
   * - cells at synthesis
     - 20,329
     - none
     - 20,598
   * - cells after routing
     - 22,901
     - at most 23,500
     - 23,295
   * - setup WNS at SS
     - +70.3 ps
     - met
     - +73.6 ps (``full`` and ``fallback``), +738.8 ps (``shift``)
   * - hold WNS at FF, every mode
     - +11.4 ps
     - at least +10 ps
     - +8.1 ps, missed (TT +16.1, SS +23.5)
   * - hold buffers
     - 782 (272 tree, 510 ECO)
     - at most 1,000
     - 925 (300 tree, 625 ECO)
   * - power, bench workload
     - 69.4 mW
     - at most 80 mW
     - 71.1 mW
   * - IR drop
     - 0.41%
     - 2.5%
     - 0.42% (2.95 mV)
   * - worst clock margin
     - 12.8 ps
     - at least 10 ps
     - 10.9 ps (``scan_clk`` skew 69.1 of 80 ps)
   * - SLVT share
     - 9.42%
     - at most 35%
     - 9.49%

Worst paths (own ``worst-paths`` report)::

   full SS setup vclk       73.6 ps  u_video_fifo.clear_room[5] -> u_video_fifo.wr_room[9]
   full SS setup lclk_hi   151.1 ps  u_link_regs.taken -> phy_rate[0]
   full SS setup aclk       89.1 ps  s_axi_araddr[2] -> u_regs.s_axi_rdata[4]
   full FF hold  aclk       11.7 ps  spare_u_regs_0_sdfhx1_1 -> u_regs.data_word[26]
   full FF hold  lclk       11.6 ps  u_video_fifo.rd_slice[963] -> u_video_fifo.rd_slice[1005]

The hold ECO's gap to sign-off (``make eco-gap``) at FF: first round +9.3
ps against sign-off's +8.1 ps, check rounds +8.1 ps, equal to sign-off. The
round 2 route stopped
once on DRT-1231 (a pin without an access point) and routed clean on the
second attempt, as ``flow/eco_route.tcl`` provides.

Clock figures (own clock check): skew ``vclk`` 53.6, ``aclk`` 27.0, ``lclk``
62.8 ps, ``aclk`` and ``vclk`` as one group 63.2 ps; insertion in ``full``
``vclk`` 268.9, ``aclk`` 232.7, ``lclk`` 311.3 ps, under ``scan_clk`` 326.3,
334.6 and 341.8 ps; ``scan_clk`` skew 69.1 ps over every sink. Gray pointer
buses: worst delay 170.3 ps and worst skew 85.0 ps (island write). Coverage
99.7% of lines and 99.1% of branches; mutants 27 of 30 and 20 of 20. The
survivors are mutants 4 and 26 of ``make bench`` and mutant 11, which
lowers ``ROOM_OFFSET`` by one in the FIFO's room for a cycle without a write
(verification notes). Switch on its synthesized netlist: no phase under
750 ps, at most 3.09 ``lclk_lo`` cycles. Four-state run: no unknown control
output in 15,067 samples. ``make views``: 18 views read back.

Not run in this record: the layout at ``PACK_WIDTH`` 128 or 192, and a
``make signoff`` from a clean clone of the release commit.

.. image:: images/route_17.png
