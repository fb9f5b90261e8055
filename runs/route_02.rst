route_02: scan port buffers
===========================

The flow of ``route_01`` with one change, a BUFx2 at each of the 16 scan
ports (``flow/scan_stitch.tcl``, committed with this record): the chains are
stitched in the tree stage, after the flow buffered the ports, so the scan
ports met flops directly and ``electrical`` failed on them. The flow restarted
at the tree stage (synthesis and placement as in ``route_01``), on 8 threads.
Sign-off verdict: **SIGNOFF OPEN**, 25 checks passed, open ``rtl``,
``slack`` and ``constrained``, every failing item on ``signoff/pending``.

.. image:: images/route_02.png
   :width: 100%

Flow: hold repair again stopped at its bound (3,479 buffers); global route 0
overflow (23.19% usage); detailed route 0 violations after 26 minutes;
25,556 instances, 234,948.1 um of wire, 285,532 vias. Stage times in
seconds: tree 207, global route 131, detailed route 1,572, fill and report 96.

Sign-off (``make signoff-run``, figures recorded in ``runs/signoff.csv``)::

   SIGNOFF OPEN frl_tx (not signed off): 25 passed; open: rtl, slack, constrained;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` now passes. A first sign-off run on this database still
carried the pending row for the port buffers and failed on it (nothing failed
under the row); the row was removed and the run above repeated.

Slack by mode and corner (ns; setup TNS is 0 everywhere):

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
     - +0.002
     - -0.196
     - -0.651
     - 15
   * - ``full``
     - TT
     - +0.116
     - -0.153
     - -0.664
     - 18
   * - ``full``
     - FF
     - +0.174
     - -0.132
     - -0.810
     - 44
   * - ``fallback``
     - SS
     - +0.002
     - -0.051
     - -0.456
     - 14
   * - ``fallback``
     - TT
     - +0.116
     - -0.048
     - -0.510
     - 17
   * - ``fallback``
     - FF
     - +0.174
     - -0.047
     - -0.678
     - 43
   * - ``shift``
     - SS
     - +0.744
     - -0.034
     - -0.859
     - 51
   * - ``shift``
     - TT
     - +0.772
     - -0.031
     - -1.154
     - 86
   * - ``shift``
     - FF
     - +0.789
     - -0.029
     - -1.618
     - 159

Against ``route_01``: the worst ``shift`` hold at SS went from -78.7 ps to
-33.9 ps, but more endpoints miss (51 to 159 against 35 to 87; at TT and FF
the worst are now the SCDC inputs into ``u_training.scdc_word``). ``full`` and
``fallback`` are within 5 ps of ``route_01``; the setup WNS (+2.1 ps at SS) is
the same lockup latch path, whose setup the flow does not repair.

IR drop 1.39% VDD, 1.08% VSS. DRC 0 on the deck's windows (28,494 markers in
the rules that stock blocks break too, not judged). LVS 0 shorts, 0 of 26,567
nets open, 0 of 339 ports unlabelled. Die and core as in ``route_01``;
standard cell area 3,812.6 um2; 56.7% utilization. Power 155.7 mW.

Own checks on this database (``6_final.odb``, ``6_final.v``, the sign-off
run's SS parasitics):

* ``x-check``: FAIL, ``scan_out`` unknown after reset, as in ``route_01``.
* ``slvt-check``: PASS, 6.44%. ``scan-check``: PASS, 8 chains;
  ``scan-check-bad`` fails on chain 3 as meant.
* ``gray-skew-check``: PASS, worst skew 145.5 ps (island read, limit 150 ps),
  worst delay 195.2 ps.
* ``clock-check``: FAIL. Skew / insertion in ps:

  .. list-table::
     :header-rows: 1

     * - mode
       - ``aclk``
       - ``lclk``
       - ``vclk``
     * - ``full``
       - 33.3 / 194.7
       - 36.6 / 427.6 (miss)
       - 43.6 / 334.8
     * - ``fallback``
       - 33.3 / 194.7
       - 36.6 / 425.2 (miss)
       - 43.6 / 334.8
     * - ``shift`` (under ``scan_clk``)
       - 33.3 / 535.0 (miss)
       - 52.4 / 557.6 (miss)
       - 84.0 / 560.3 (both miss)

``switch-check`` and ``utilization-check`` read inputs that this change does
not touch (the synthesized switch, the floorplan and placed databases) and
were not run again; their ``route_01`` figures stand.
