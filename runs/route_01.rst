route_01: first routed database, GDS and sign-off in every mode
================================================================

The first run from synthesis to GDS, on 8 threads, and the first whole
``signoff run`` on its result. The flow ran with the hooks of commit 6ebe013
and the scan clock step of ``flow/clock_balance.tcl``, committed with this
record; the tree stage is ``cts_03.rst``. The sign-off configuration had the
structure allowances and the split clock switch crossing of this record's
commit. Sign-off verdict: **SIGNOFF OPEN** (not signed off), every failing
item on ``signoff/pending``.

.. image:: images/route_01.png
   :width: 100%

Stage times (``make final``; the tree stage is in ``cts_03.rst``)::

   Log                        Elapsed/s Peak Memory/MB
   4_1_cts                          184           1210
   5_1_grt                          157           1660
   5_2_route                       1686          13413
   5_3_fillcell                      12            797
   6_1_fill                          10            746
   6_report                          76           1713

Global route
------------

No overflow on any layer (``5_1_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1744523        406479           23.30%             0 /  0 /  0

Slack in the flow session after global route (``5_grt_summary.rpt``, both
corners, flow SDC): setup -4.5 ps (``vclk``), hold -162.7 ps (``scan_clk``),
hold TNS -2,640.1 ps. The stock repair after global routing is replaced by
``flow/pre_global_route.tcl`` (slew, capacitance and fanout only): in the
flow's two-corner session a generated ``lclk`` took the slow corner's latency
up to the switch at the fast corner too, and the tree database read -54 ns of
hold TNS with ``lclk`` generated against -13 ns with ``lclk`` as a clock of its
own at the switch output, in a scratch session with both corners. The stock
metrics report after global routing had not ended after 9 minutes and is
skipped (``SKIP_REPORT_METRICS``).

Detailed route
--------------

Clean after 5 optimization passes (``5_2_route.log``)::

   [INFO DRT-0199]   Number of violations = 1561.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 0.

25,536 instances, 235,912.7 um of wire, 286,484 vias, no signal above M7.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/frl_tx.toml --record -j 8``),
figures recorded in ``runs/signoff.csv``::

   SIGNOFF OPEN frl_tx (not signed off): 24 passed; open: rtl, slack, electrical, constrained;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of the same command on the same database, before the
configuration gained the ``[[allow]]`` entries (lockup latches, the two
constant response bits, seven unread address and write data bits) and the
split of the clock switch enable crossing, also failed ``structure`` and
``crossings``; both pass now.

Slack by mode and corner (ns; TNS is the sum of the misses that the check
reports; setup TNS is 0 everywhere):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - hold TNS
     - hold endpoints missing
   * - ``full``
     - SS
     - +0.006
     - -0.199
     - -0.597
     - 15
   * - ``full``
     - TT
     - +0.119
     - -0.156
     - -0.624
     - 20
   * - ``full``
     - FF
     - +0.177
     - -0.135
     - -0.804
     - 48
   * - ``fallback``
     - SS
     - +0.006
     - -0.046
     - -0.397
     - 14
   * - ``fallback``
     - TT
     - +0.119
     - -0.044
     - -0.469
     - 19
   * - ``fallback``
     - FF
     - +0.177
     - -0.044
     - -0.669
     - 47
   * - ``shift``
     - SS
     - +0.744
     - -0.079
     - -1.125
     - 35
   * - ``shift``
     - TT
     - +0.773
     - -0.049
     - -0.786
     - 51
   * - ``shift``
     - FF
     - +0.789
     - -0.042
     - -1.118
     - 87

The setup WNS of ``full`` and ``fallback`` (+6.1 ps at SS) is the scan path
through the lockup latch ``scan_lockup_2_1`` into the ``aclk`` synchronizer
``u_training.u_on_hi_sync``; the flow SDC leaves lockup latch setup out
(``constraints/frl_tx_flow.sdc``), so this margin was not repaired for. The
worst output setup is ``phy_lane_en[2]`` (+64.4 ps, ``full``, SS);
``isl_ready`` has +165.2 ps in ``fallback`` at SS and +246.1 ps in ``full``
at TT.

Hold misses: ``full`` is led by the lockup latch ``scan_lockup_4_1``, clocked
by ``lclk_lo`` because chain 4 passes the clock switch's low side, into
``u_island_fifo.pkt_data[192]/SI``; ``fallback`` by ``aclk`` to ``vclk`` loads
of the packer's configuration (``u_regs.format_field[1]`` to
``u_packer.config_format[1]``); ``shift`` by ``scan_in[7]``, which reaches
``u_video_fifo.rd_slice[338]/SI`` with no buffer. The tree stage's hold
repair stopped at its bound of 15% of instances (3,477 buffers).

Other figures from the run: clock mean arrival at SS in ``full`` ``lclk``
379.8 ps, ``vclk`` 284.3 ps, ``aclk`` 160.7 ps; ``scan_clk`` in ``shift``
456.3 ps. Static IR drop 1.39% on VDD and 1.08% on VSS (limit 2.5%), both
worst at ``u_island_fifo.u_macro_high``. Power 155.7 mW on the bench
workload, of which 142.9 mW are the register files' stated figures. DRC: 0
violations on the 38 windows that the deck ran (of 187; 28,163 markers in 17
rules that stock blocks break too are not judged). LVS: 0 shorts, 0 of 26,547
nets open, 0 of 339 ports without label (the kit has no LVS deck; the GDS's
metal was traced to the cells' pins). Die 163.296 x 102.060 um (16,666.0 um2),
core 158.976 x 97.740 um (15,538.3 um2), standard cell area 3,811.4 um2,
macros 4,962.5 um2, 56.7% utilization after routing.

Open items, ``electrical``: 9 scan ports meet a flop with no buffer between.
``constrained``: ``scan_in`` and ``scan_out`` have no port delays in
``full`` and ``fallback``. ``rtl``: 66 registers of ``u_packer`` differ or have
no partner between the RTL and the netlist (see ``signoff/pending``).

Own checks on the routed database
---------------------------------

Run one at a time with the overrides that ``make own-signoff`` passes
(``6_final.odb``, ``6_final.v`` and the sign-off run's SS parasitics):

* ``switch-check`` (synthesized switch, zero-delay cells): PASS, shortest
  phase 750 ps, longest switch 3.09 ``lclk_lo`` cycles, at least 1,000
  switches each way at six source pairs.
* ``x-check`` on ``6_final.v``: FAIL, ``scan_out`` unknown after reset; each
  chain ends on a datapath flop without reset.
* ``slvt-check``: PASS, 6.44% of 25,536 cells SLVT (limit 35%).
* ``scan-check``: PASS, 8 chains shift; ``scan-check-bad`` fails on chain 3
  as meant.
* ``utilization-check``: PASS, 53.45% at the start (53% within one point).
* ``gray-skew-check``: PASS; skew 65.1 ps (video write), 117.1 ps (video
  read), 61.5 ps (island write), 142.9 ps (island read), limit 150 ps;
  longest delay 194.4 ps against 841.75 ps.
* ``clock-check`` (SS, extracted parasitics): its first run here counted
  5,632 register clock pins on the trees for 4,892 registers. Its walk down a
  tree went through any cell, left the ``vclk`` tree by a data pin and
  reached the lane registers through their gates' enables (traced on the
  database). The walk now passes only buffers, inverters, delay cells and
  clock gates by their clock pin, counts 4,892 of 4,892, and still fails on
  ``clock-check-bad``. Figures after that fix, on the same database:

  .. list-table::
     :header-rows: 1

     * - mode
       - ``aclk`` skew / insertion (ps)
       - ``lclk`` skew / insertion (ps)
       - ``vclk`` skew / insertion (ps)
     * - ``full``
       - 34.0 / 196.3
       - 39.6 / 430.3 (miss, limit 400)
       - 45.3 / 334.3
     * - ``fallback``
       - 34.0 / 196.3
       - 39.6 / 427.7 (miss)
       - 45.3 / 334.3
     * - ``shift`` (each tree under ``scan_clk``)
       - 34.0 / 518.0 (miss)
       - 54.7 / 559.6 (miss)
       - 84.4 / 538.5 (both miss)

  The latest ``lclk`` sink is the clock pin of ``u_video_fifo.g_macro[15]``;
  the latest ``vclk`` sink in ``shift`` is ``u_packer.wr_data[40]``, behind
  the packer's word gate.

Not run: the hand-off views, an ECO stage on the routed database, a second
seed of the DRC windows.
