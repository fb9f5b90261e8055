cts_01: first clock tree from the placed database
=================================================

This trial built the clock tree on a copy of the placed database of
``place_03`` in a work folder of its own (``WORK_HOME=build/route``), with the
hooks ``flow/cts.tcl`` and ``flow/post_cts.tcl``, BUFx12 (LVT) clock buffers,
M5 wire values for the clock nets and the register files' clock pins hung on
the register tree after the tree was built. It ran three times on 8 threads.
None reached a tree database, so global routing was not started.

Run A: clock sources where placement left them
----------------------------------------------

The tree built in 17 s, but the figures after the flow SDC was read again
were far off::

   tree setup_wns_ps lclk_hi -1322.8
   tree setup_wns_ps vclk -477.2
   tree setup_tns_ps all -962639.8
   tree hold_wns_ps all -468.9

The worst endpoints are the PHY outputs (``phy_ffe[0]``), which are timed
against the edge at the ``lclk_hi`` pin, so every picosecond of lclk insertion
comes off their budget. The cause is the placement of the clock sources.
Global placement put the clock switch at x = 26 um, y = 26 um, 55 um west of
the ``lclk_hi`` and ``lclk_lo`` pins at x = 81 um, and the vclk test mux 52 um
west of the vclk pin. The link clocks ran that far unbuffered into x1 cells,
and the lclk tree started at the west end of the south band instead of at
the centre of its loads. We stopped the repair after it had not moved the
worst slack.

Fix: ``flow/cts.tcl`` now finds the cells behind each clock port, moves each
group whole to 2 um inside the core edge at its pins, and legalizes them
before the tree is built::

   cts: 15 cells of u_clock_switch moved by 55.2, -21.9 um
   cts: 2 cells of u_vclk_mux moved by 52.4, 3.4 um
   cts: 2 cells of u_aclk_mux moved by -0.8, 3.5 um

This belongs in the placement stage and is done at the tree only for this
trial.

Runs B and C: sources at their pins
-----------------------------------

The tree report of run B, one corner at a time (``4_cts_tree.rpt``)::

   CORNER slow
   Clock lclk   434.84  910.07 latency   475.23 skew
                317.36 network latency u_video_fifo.u_write_gray_sync.second_stage[2]$_DFF_P_/CLK
                623.35 network latency u_video_fifo.g_macro[0].u_sram.u_regfile/rclk
   Clock vclk   258.71  358.94 latency   100.23 skew
   Clock aclk   145.75  195.65 latency    49.89 skew

The register tree of lclk has 2,443 sinks, 200 leaf buffers and a depth of 4
to 5 buffers, and the builder reports an average sink wire length of 122.7 um
for it (100.6 um for vclk). The latest lclk sink is a register file read
clock, so hanging the macros on the nearest leaf did not bring them in line
with the registers. The tree builder also puts the four lane clock gates and
the packer's word gate on a separate tree of their own, as it does with macros
(``CTS-0011 ... for macros has 4 sinks``), and balances them afterwards with
delay buffers.

Timing repair started from 3,065 failing endpoints and held the worst slack
at -1107.8 ps (``phy_ffe[6]``) for 690 iterations. Run C, with the repair
bounded by ``-max_iterations 300``, showed the same stall and passed that
count, so the bound does not stop it. Both runs were stopped, and no
``4_cts.odb`` was written.

.. list-table:: Slow and fast corners together, after the tree, before repair (ps)
   :header-rows: 1

   * - figure
     - run A
     - runs B and C
   * - setup WNS, PHY outputs (``lclk_hi``)
     - -1322.8
     - -1185.5
   * - setup WNS ``vclk``
     - -477.2
     - -462.7
   * - setup WNS ``aclk``
     - -765.9
     - -637.0
   * - setup WNS ``lclk``
     - -755.9
     - -680.5
   * - setup TNS
     - -962,639.8
     - -810,473.1
   * - hold WNS ``vclk``
     - -113.7
     - -117.7
   * - hold WNS ``lclk``
     - -49.1
     - -44.8
   * - hold WNS, all (``lclk_scan``)
     - -468.9
     - -370.3
   * - hold TNS
     - -675,249.7
     - -610,000.9
   * - lclk insertion, slow corner
     - 1074 (both corners mixed)
     - 910
   * - lclk skew, slow corner
     - not split by corner
     - 475
   * - vclk skew, slow corner
     - not split by corner
     - 100

The specification's targets are 80 ps of skew per domain and 350 ps of
insertion (400 ps for lclk through the switch), so only aclk is inside them.

Failed or unchecked
-------------------

* No tree database was written, so global routing, congestion at the 3.1 um
  pin channels under the kept M7 tracks, and detailed routing were not run.
  There is no picture of this run.
* Timing repair after the tree does not converge, and
  ``FRL_REPAIR_ITERATIONS`` does not bound it.
* The source latency in the per-corner report was the same at both corners
  (117.5 to 286.7 ps for lclk), so that line may still mix corners. It was not
  checked further.
* ``SKIP_REPORT_METRICS=1`` was given on make's command line for runs B and C,
  so the stock tree report is from run A only.
* Each macro clock pin joined the leaf whose driver stood nearest, up to 34 um
  away (read clock of ``g_macro[8]``), and six read clocks in run A landed on
  a net above the leaf level. The latency at each macro pin against the
  registers beside it was not reported.
* The tree was not tried with the stock macro tree, with other buffer sizes
  or with a clustering setting of our own.
