route_18: release 1.6
=====================

One ``make final`` of commit f92c1a5 with an empty ``build/flow`` and 8
threads, then ``make signoff`` at b9d2699 (sign-off and the own checks and
reports, 22 minutes) and ``make views``. It lays out release 1.6's source:
``rtl/`` with the patch series ``eco/lowest_rate``, ``eco/repairs``,
``eco/repairs_1_5`` and ``eco/repairs_1_6``. The constraints and spare
groups are those of ``route_17``; the flow differs only in the scan order
mend below.

The first attempt stopped in the tree stage after 7 minutes::

   [ERROR FLW-0984] Scan order: synchronizer first stage u_link_regs.u_request_sync.first_stage$_DFF_P_ has no flop behind it.

The new netlist put that synchronizer pair at the end of a run between
lockup latches: the first stage just before the run's last flop, which is
its own second stage and does not move. ``flow/scan_reorder.tcl`` looked for
the second stage only among the flops that move. It now keeps a first stage
there last among them, and keeps the flop after a run's first flop when that
is a first stage (522fd50). The flow resumed from the placed database and
took 113 minutes to GDS.

The mend of design review R51 adds 128 row marks, a scrub pointer and 1,024
gates at the register files' data pins, and the scheduler no longer
registers the 1,024 read bits, only the four characters it selects. At
synthesis the block has 4,017 flops against 4,921 and, at scan-twin size,
3,219.8 um2 of cells against 3,403.7::

   Floorplan: cells 3219.8 um2 (4017 flops at scan twin area), macros 4962.5 um2
   PASS utilization: 52.70% at start, target 53% within 1 point

Setup at global route was -16.4 ps on ``vclk`` (TNS -66.7 ps), on the
FIFO's reset, whose fanout had grown by the marks: the placement repair
strung five buffers from ``u_vclk_fifo_reset.second_stage`` to the FIFO's
registers. After routing the worst ``vclk`` path is the crossing limit, from
``scrub_row`` to ``cross_count``, at +23.7 ps. Sign-off of
``signoff/frl_tx.toml``: SIGNOFF PASS, 28 checks passed; every own check
passed and every report ran.

One target of the power and area job is missed: every clock figure at least
10 ps inside its limit. The ``scan_clk`` skew over every sink in ``shift``
reads 78.6 of 80 ps (1.4 ps margin), from a register file's ``rclk`` at
286.8 ps to ``u_scheduler.read_first_macro[0]`` at 353.4 ps, which the
``lclk`` balance hangs 63.3 ps down a balance branch; ``aclk``'s insertion
under ``scan_clk`` is 341.3 of 350 ps (8.7 ps). Both are inside the
specification's limits::

   PASS clock: scan_clk skew 78.6 ps within 80 ps over every sink
   SPLIT shift    lclk latest     353.4 |    59.5    40.5   148.9    63.3     0.0    20.5    20.7 |     353.4 | u_scheduler.read_first_macro[0]$_DFF_P_/CLK

Hold at FF is +10.9 ps in every mode, which meets the job's +10 ps again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_17``
     - target
     - ``route_18``
   * - starting utilization
     - 53.89%
     - 53% within 1 point
     - 52.70%
   * - cells at synthesis
     - 20,598
     - none
     - 21,403
   * - cells after routing
     - 23,295
     - at most 23,500
     - 22,979
   * - setup WNS at SS
     - +73.6 ps
     - met
     - +23.7 ps (``full`` and ``fallback``), +762.5 ps (``shift``)
   * - hold WNS at FF, every mode
     - +8.1 ps
     - at least +10 ps
     - +10.9 ps (TT +18.3, SS +29.4)
   * - hold buffers
     - 925 (300 tree, 625 ECO)
     - at most 1,000
     - 652 (110 tree, 542 ECO)
   * - power, bench workload
     - 71.1 mW
     - at most 80 mW
     - 69.6 mW
   * - IR drop
     - 0.42%
     - 2.5%
     - 0.42% (2.94 mV)
   * - worst clock margin
     - 10.9 ps
     - at least 10 ps
     - 1.4 ps, missed (``scan_clk`` skew 78.6 of 80 ps)
   * - SLVT share
     - 9.49%
     - at most 35%
     - 8.75%

Worst paths (own ``worst-paths`` report)::

   full SS setup vclk       23.7 ps  u_video_fifo.scrub_row[0] -> u_video_fifo.cross_count[1]
   full SS setup lclk_hi   152.9 ps  u_link_regs.taken -> phy_rate[0]
   full SS setup aclk      166.9 ps  scan_lockup_3_1 -> u_training.u_ready_sync.first_stage (SI)
   full FF hold  lclk       10.9 ps  g_lane[2].u_lane.input_char[13] -> u_scheduler.lane_char[46] (SI)
   full FF hold  aclk       11.8 ps  u_training.u_ack_sync.first_stage -> u_training.u_ack_sync.second_stage
   full FF hold  vclk       11.5 ps  u_island_fifo.write_data[12] -> u_island_fifo.write_data[4]

Between ``aclk`` and ``vclk`` at SS the worst setup is +504.4 ps from
``aclk`` and +166.9 ps from ``vclk``; at FF the worst hold is +12.1 ps from
``aclk`` and +53.2 ps from ``vclk``. The hold ECO's gap to sign-off (``make
eco-gap``) at FF: first round +10.2 ps against sign-off's +10.9 ps, check
rounds +11.5 ps.

Clock figures (own clock check): skew ``vclk`` 31.1, ``aclk`` 22.4, ``lclk``
66.6 ps, ``aclk`` and ``vclk`` as one group 46.9 ps; insertion in ``full``
``vclk`` 269.9, ``aclk`` 245.5, ``lclk`` 322.2 ps, under ``scan_clk`` 330.5,
341.3 and 353.4 ps. Gray pointer buses: worst delay 207.4 ps and worst skew
99.9 ps (island write). Power by group: register files 51.0 mW of their own
and 6.4 mW at their pins, clock tree 5.5 mW (6.4 in ``route_17``),
registers 5.0 mW (5.5). Coverage 99.7% of lines and 99.1% of branches;
mutants 28 of 30 and 20 of 20, the survivors being the write gate's clock
of one macro and bit 1 of ``line_words`` (verification notes). Switch on
its synthesized netlist: no phase under 750 ps, at most 3.09 ``lclk_lo``
cycles. Four-state run: no unknown control output in 15,067 samples.
``make views``: 18 views read back.

Not run in this record: the layout at ``PACK_WIDTH`` 128 or 192, and a
``make signoff`` from a clean clone of the release commit.

.. image:: images/route_18.png
