route_11: release 1.2, power 68.9 mW, three job targets missed
===============================================================

One ``make signoff`` from a clean clone of commit 521394f with an empty
``build/`` and 8 threads, 86 minutes from the first stage to the end of the
own checks and reports, on a machine of 15 cores. ``make signoff`` ended
with status 0. The flow differs from ``route_10`` (29cadb4) in one point:
the hold ECO repairs with BUFx2 alone, without the library's hold buffers.
Up to the ECO the run repeated ``route_10`` exactly (the same tree-stage
report and the same 551 tree-stage hold buffers). Every figure below comes
from this run.

Sign-off of this database::

   SIGNOFF PASS frl_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

``signoff run signoff/frl_tx.toml --release`` on the same database gave
SIGNOFF PASS with 28 checks passed (``record`` as well). ``lock`` had nothing
to judge in the clone, which has no locked copy beside it. Every own check
passed (``make own-signoff``: switch, four-state, SLVT share, Gray skew,
clock in every mode, scan shift, utilization), and every report and
measurement ran.

.. image:: images/route_11.png
   :width: 100%

Targets of the power and area job
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_09``
     - target
     - ``route_11``
   * - power, bench workload
     - 156.9 mW
     - at most 80 mW
     - 68.9 mW
   * - hold buffers, flow and ECO
     - 5,043
     - at most 1,000
     - 2,061, missed
   * - cells after routing
     - 27,175
     - at most 23,500
     - 23,217
   * - setup WNS at SS, every mode
     - +40.5 ps
     - not below +40.5 ps
     - +118.0 ps
   * - hold WNS at FF, every mode
     - +11.7 ps
     - at least +10 ps
     - +12.0 ps in ``full`` and ``fallback``, +9.1 ps in ``shift``, missed
   * - skew and insertion, every domain and mode
     - 7.8 ps worst margin
     - at least 10 ps margin
     - 4.6 ps (``vclk`` under ``scan_clk``), missed

The three misses stand in ``signoff/pending``. In ``shift`` the ECO read
15.0 ps after its repair and sign-off 9.1 ps, a gap of 5.9 ps where
``route_09`` and trial_10a had given 2.6 and 4.4 ps (``make eco-gap``)::

   ECOGAP fallback FF 13.0 12.0 +1.0
   ECOGAP full FF 7.4 12.0 -4.6
   ECOGAP shift FF 15.0 9.1 +5.9

The worst ``shift`` hold paths start at input ports, whose budgets count
from the ``scan_clk`` arrival at the registers, and the ECO reads its new
nets on the placement estimate until they are routed.

Measurements against ``route_09``
---------------------------------

Power by group (mW; instances from ``power/instances.tsv``, plus 51.0 mW
that sign-off adds for the register files, 3.0 mW for each 128x64 and
1.5 mW for each 64x64 file)::

   group                          route_09   route_11
   register files, wclk pins        57.51       1.23
   register files, rclk pins        32.06       1.23
   register files, other pins        2.36       2.36
   clock tree                        6.87       6.10
   registers and latches             5.23       5.26
   clock gates                       0.01       0.04
   hold buffers                      0.33       0.13
   other logic                       1.51       1.52
   sum of instances                105.87      17.89
   sign-off power_mw               156.87      68.89

Hold buffers by the endpoint class that they serve (``make hold-buffers``)::

   class              route_09   route_11 tree / ECO
   register file data   1,089        76     0 / 76
   register file other     73         0
   aclk and vclk          140        50    30 / 20
   shift scan           3,088     1,178   280 / 898
   shift capture           40        89    33 / 56
   other                  613       668   208 / 460
   total                5,043     2,061   551 / 1,510

The ECO added 958 cells in ``full``, 10 in ``fallback`` and 542 in
``shift`` at FF, none at SS, where route_10's hold buffers had needed 1,264.

Register file clock pins against the registers that launch into them
(``make macro-clocks``, ps; worst hold at the inputs, then without the
ECO's buffers)::

   mode corner pin    pins / launching registers          worst hold
   full FF     wclk   134.3 to 139.2 / 158.2 to 172.0     +14.2, +0.7
   full SS     wclk   218.5 to 227.5 / 250.7 to 271.0     +60.5, +38.9
   full FF     rclk   152.7 to 164.4 / 183.3 to 197.5     +40.7, +40.7

In route_09 the write clock pins came at 152 to 171 ps against writers at
146 to 168 ps at FF, and the worst input held +12.1 ps with its buffers and
-58.2 ps without. The write clocks now lead their writers by 19 to 38 ps.

Clocks
------

Own clock check (SS, extracted), skew / insertion in ps::

   mode      aclk           lclk           vclk
   full      23.2 / 243.3   66.8 / 311.9   39.2 / 282.8
   fallback  23.2 / 243.3   66.8 / 311.6   39.2 / 282.8
   shift     23.2 / 326.2   66.8 / 341.7   39.2 / 345.4

``aclk`` and ``vclk`` together spread 62.6 ps. Under ``scan_clk`` the trees
spread 70.5 ps, over every sink too. The worst path each way between
``aclk`` and ``vclk`` in ``full`` (``make worst-paths``)::

   full SS setup from aclk to vclk: worst slack 520.3 ps
   full SS setup from vclk to aclk: worst slack 161.6 ps
   full FF hold from aclk to vclk: worst slack 12.0 ps
   full FF hold from vclk to aclk: worst slack 48.2 ps

The scan entry estimate against the extracted trees (``make
scan-estimate``, middle of the register arrivals, ps)::

   tree   estimate  extracted  difference
   vclk     305.0     301.0      -4.0
   aclk     301.7     290.5     -11.2
   lclk     305.5     301.8      -3.7

Figures
-------

Setup WNS at SS +118.0 ps in ``full`` and ``fallback``, +707.8 ps in
``shift``; hold WNS at FF +12.0 / +12.0 / +9.1 ps, at TT +18.2 ps, at SS
+27.3 ps; TNS 0. Worst slew 314.6 ps at SS against 320 ps. 19,805 cells at
synthesis, 23,217 after routing, cell area 3,678.5 um2, 55.8% utilization,
219,581 um of wire, 0 router violations, 0 DRC on the deck's windows. IR
drop 0.41% (2.86 mV). Die 16,666.0 um2. Gray buses: worst delay 172.4 ps
(video read), worst skew 99.4 ps (video read). Mutants 27 of 30, control 20
of 20; coverage 99.7% of lines, 99.0% of branches.

Views
-----

``make views`` in the same clone took 5 minutes, and read the GDS that
sign-off had read::

   views: GDS sha256 44c753a7a75465cf, copied from make final's 6_final.gds
   RESULT views PASS: 18 views in build/flow/views read back

Sign-off's ``report.json`` gives the same hash for ``6_final.gds``.
