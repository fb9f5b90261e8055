place_03: placement at full size, every clock met before the tree
=================================================================

This run is the CI run of commit efcde84 on a clean clone (``bash .ci/run``,
17 min 56 s in all, of which about 14 min is the flow on 8 threads). It is the
trial netlist's deciding run: the RTL, scan flops, clock gates, 5% derates
(10% on the macros) and the specification's uncertainty are all in, and every
setup path is met at the slow corner with estimated parasitics and ideal
clocks.

From ``3_place_summary.rpt`` (flow SDC, both corners loaded)::

   core_area_um2 15538.3
   cells 20976
   cell_area_um2 3362.7
   utilization_pct 53.79
   setup_wns_ps vclk 150.9
   setup_wns_ps aclk 440.5
   setup_wns_ps lclk 464.6
   setup_tns_ps all 0.0
   hold_wns_ps all -15.4
   drop_pct VDD 3.79
   drop_pct VSS 2.62

Each mode's own SDC, one session per mode, slow corner
(``scripts/report_modes.tcl`` on the placed database)::

   MODE full       vclk 150.9  aclk 440.5  lclk_hi 474.2  lclk_lo 1272.3  lclk 464.6  TNS 0.0
   MODE fallback   vclk 150.9  aclk 440.5  lclk_hi 569.2  lclk_lo 1179.2  lclk 1276.0  TNS 0.0
   MODE shift      scan_clk 4505.4  TNS 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - this run
   * - cells at synthesis
     - about 50,000
     - 19,794 (``PACK_WIDTH`` 256)
   * - die, core
     - 1.6:1
     - 163.296 by 102.060 um, core 158.976 by 97.740 um
   * - starting utilization
     - 53%
     - 53.12% at floorplan, 53.79% after placement
   * - ``vclk`` setup WNS at placement
     - no worse than -42 ps
     - +150.9 ps
   * - ``lclk`` setup WNS at placement, ``full``
     - no worse than -75 ps
     - +464.6 ps
   * - SLVT share of cells
     - at most 35%
     - 7.0% (1,477 of 20,976)
   * - static IR drop estimate
     - 2.5% per rail
     - 3.79% VDD, 2.62% VSS (default activity)

The floorplan check passed 9 of 9 rules and failed 8 of 9 on the damaged
case, as it must. ``signoff run --early`` on the placed database passed lock,
placement (taps), constrained (26/26), exceptions (3/3) and sdc (36/36).

.. image:: images/place_03.png
   :width: 600

Open after this run:

* Hold is -15.4 ps on ``vclk`` and ``scan_clk`` with ideal clocks; hold repair
  comes after the tree.
* The IR drop estimate is over the limit on both rails. It uses the flow's
  default activity, which puts about 0.1 mW on each XOR cell, and M8 and M9
  resistances that are not yet checked; the worst nodes are on the M1 and M2
  rails under the XOR clusters of the lanes and the scheduler. The grid and
  the activity of the workload run are the next step.
* Scan chains are not stitched yet, so 4,859 SI pins are open.
* Nothing is routed, so pin access in the 3.1 um pin channels under the
  thinned M7 is untested.
