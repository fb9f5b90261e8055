place_04: clock sources at their pins, CI run of 9c56d81
========================================================

This is the CI run of commit 9c56d81 on a clean clone (``bash .ci/run``,
20 min 21 s, exit 0). Against place_03 it adds two things: the placement
hook ``flow/clock_sources.tcl``, which moves the clock switch and the vclk
and aclk test muxes to their pins after global placement, and the supplies
rule of the floorplan check with the global connection after placement.

From the global placement log::

   Clock sources: 15 cells of u_clock_switch moved by 55.1, -21.9 um
   Clock sources: 2 cells of u_vclk_mux moved by 52.3, 3.2 um
   Clock sources: 2 cells of u_aclk_mux moved by -0.9, 3.4 um

Each mode's own SDC, one session per mode, slow corner, estimated
parasitics, ideal clocks (``make report-modes``)::

   MODE full       vclk 150.9  aclk 440.5  lclk_hi 431.3  lclk_lo 1272.2  lclk 464.1   TNS 0.0
   MODE fallback   vclk 150.9  aclk 440.5  lclk_hi 568.0  lclk_lo 1136.3  lclk 1149.1  TNS 0.0
   MODE shift      scan_clk 4413.5  TNS 0.0

.. list-table:: place_03 against place_04 (ps unless stated)
   :header-rows: 1

   * - figure
     - place_03 (efcde84)
     - place_04 (9c56d81)
   * - switch distance from the ``lclk`` pins
     - 55 um
     - at the pins
   * - ``vclk`` setup WNS
     - +150.9
     - +150.9
   * - ``lclk`` setup WNS, ``full`` / ``fallback``
     - +464.6 / +1276.0
     - +464.1 / +1149.1
   * - ``lclk_hi`` setup WNS (PHY outputs and switch), ``full``
     - +474.2
     - +431.3
   * - hold WNS, ideal clocks
     - -15.4
     - -15.7
   * - supplies rule
     - not checked (1,492 repair buffers were open)
     - 22,099 instances on VDD and VSS
   * - IR drop estimate, VDD / VSS
     - 3.79% / 2.62%
     - 3.78% / 2.66%

The other figures are unchanged: 19,794 cells at synthesis, 20,976 after
placement, starting utilization 53.12% (53.45% counting taps in the check),
SLVT 7.04%, Gray buses at most 75.5 ps of delay and 17.3 ps of skew. The
floorplan check passed 10 of 10 rules and failed 9 of 10 on the damaged
case; each own check failed on its bad case.

.. image:: images/place_04.png
   :width: 600

Not run: the clock tree, routing and sign-off (cts_01 is the first tree
trial, on place_03). The IR drop estimate is still over the limit.
