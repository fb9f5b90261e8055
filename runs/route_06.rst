route_06: clean sign-off run with the scan entry balance in whole buffers
========================================================================

One ``make signoff`` from a clean clone of commit da7daa8 with an empty
``build/`` and 8 threads, as in ``route_05``. The flow differs from
``route_05`` only in the scan entry balance, which now stops at the last
whole delay buffer below its target (b1e0504), and the run used the
``clock-split`` report that takes an ``aclk`` sink's clock path from a hold
check (da7daa8). Every figure below comes from this run.

Sign-off of this database::

   SIGNOFF PASS frl_tx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``signoff run --release`` on the same database gave SIGNOFF PASS with 29
checks passed (``record`` as well). The own ``clock-check`` misses in ``shift`` (below), so the block
is not signed off.

.. image:: images/route_06.png
   :width: 100%

Flow
----

The tree stage put 4 delay buffers on the ``aclk`` entry, one fewer than in
``route_05``; before routing the latest arrivals under ``scan_clk`` were
``vclk`` 318.1, ``aclk`` 312.7 and ``lclk`` 322.8 ps. Global route 0
overflow, detailed route 0 violations in 33 minutes (another run shared the
machine). The ECO added 442 cells (208 in ``full`` at FF, 2 in ``fallback``,
232 in ``shift`` at FF) and routed 2,296 nets again at the first attempt::

   eco full FF before: setup WNS 185.6 ps, hold WNS -45.8 ps, hold TNS -742.3 ps, 44 hold endpoints miss
   eco shift FF before: setup WNS 776.6 ps, hold WNS -28.6 ps, hold TNS -1353.2 ps, 90 hold endpoints miss
   eco shift FF after: setup WNS 776.6 ps, hold WNS 12.3 ps, hold TNS 0.0 ps, 0 hold endpoints miss

Sign-off figures
----------------

Setup and hold WNS (ps), TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``full``
     - +30.9 / +133.6 / +185.8
     - +33.8 / +21.1 / +5.7
   * - ``fallback``
     - +30.9 / +133.6 / +185.8
     - +33.8 / +21.1 / +5.7
   * - ``shift``
     - +714.8 / +756.2 / +776.6
     - +33.0 / +19.1 / +6.1

The worst setup is the lockup latch ``scan_lockup_2_1`` into the ``SI`` pin
of ``u_training.ctrl_lane_en[2]``, an ordinary ``vclk`` to ``aclk`` path in
``full`` and ``fallback`` (latch 117.4 ps);
the worst register to register setup is +159.0 ps (``vclk``, through an
AND3x1 of 109.8 ps). The worst hold at FF is +5.7 ps, from
``u_regs.h_active_field[12]`` (``aclk``) into ``u_packer.config_h_active[12]``
(``vclk``). The worst on a register file input is +10.2 ps at FF
(``g_macro[12]`` ``wdata_in[4]``) above the file's own 50 ps hold
requirement, from a typical-only view and so an estimate.

``shift`` capture paths have no miss. Between trees at FF the closest are
``vclk`` into ``lclk`` (Gray write pointer, +12.8 ps), ``lclk`` into
``aclk`` (+14.8 ps), ``aclk`` into ``lclk`` (+15.8 ps), ``vclk`` into
``aclk`` (+16.0 ps) and ``lclk`` into ``vclk`` (+19.6 ps).

``electrical`` passes: worst slew 294.2 ps at SS (limit 320 ps). IR drop
1.39% VDD (9.76 mV), 1.08% VSS. DRC 0 on the deck's windows (27,690 markers
in the rules that stock blocks break too, not judged). LVS 0 shorts, 0
opens of 27,041 nets, 0 of 339 ports unlabelled. 26,026 cells, standard cell
area 3,851.9 um2, 56.9% utilization, 232,489 um of wire. Power 156.8 mW.
Die 16,666.0 um2 against the goal of 16,667 um2.

Own checks
----------

- ``switch-check``, ``x-check``, ``scan-check`` (8 chains),
  ``utilization-check`` (53.46%): PASS.
- ``slvt-check``: PASS, 8.68%.
- ``gray-skew-check``: PASS. Skew / delay in ps: video write 93.8 / 190.9,
  video read 94.1 / 107.7, island write 80.2 / 203.1, island read 61.8 /
  108.7. The write pointers' delays rose above the flow's 150 ps because the
  ECO put hold buffers on some bits for the ``shift`` capture paths, which
  the flow no longer repairs.
- ``clock-check``: MISS in ``shift``. Skew / insertion in ps:

  .. list-table::
     :header-rows: 1

     * - mode
       - ``aclk``
       - ``lclk``
       - ``vclk``
     * - ``full``
       - 24.1 / 147.2
       - 34.6 / 317.6
       - 48.8 / 272.2
     * - ``fallback``
       - 24.1 / 147.2
       - 34.6 / 317.8
       - 48.8 / 272.2
     * - ``shift`` (under ``scan_clk``)
       - 24.1 / 344.2
       - 34.6 / 347.2
       - 48.8 / 315.2

  Every insertion is now within its limit. Over the three trees together
  ``scan_clk`` spreads 80.8 ps, 0.8 ps over 80 ps, and over every sink, the
  clock switch's registers included, 281.3 ps.

Insertion by stage (``make clock-split``, latest sink, ps)::

   mode   tree insertion |  entry switch  trunk balance   gate branch   leaf
   full   lclk     317.6 |   34.6   42.4  129.1    26.3    0.0   51.6   33.8
   full   vclk     272.2 |   27.1    0.0   98.5     0.0   17.0   59.7   70.0
   full   aclk     147.2 |   35.0    0.0    0.0     0.0    0.0   54.1   58.0
   shift  lclk     347.2 |   64.2   42.4  129.1    26.3    0.0   51.6   33.8
   shift  vclk     315.2 |   70.1    0.0   98.5     0.0   17.0   59.7   70.0
   shift  aclk     344.2 |  232.1    0.0    0.0     0.0    0.0   54.1   58.0

The ``vclk`` entry under ``scan_clk``, one buffer driving 100 um of wire,
took 70.1 ps here against 103.9 ps in ``route_05`` on the same placement:
its delay rests on how that wire is routed, which the estimate before
routing cannot see. Here it came out 32 ps short of the ``lclk`` tree, so
the ``vclk`` tree's earliest sinks (266.4 ps) widen the spread over the
domain to 80.8 ps.

Against ``route_05``
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_05``
     - ``route_06``
   * - insertion under ``scan_clk``, ``aclk`` / ``lclk`` / ``vclk`` (limit 350 / 400 / 350 ps)
     - 363.5 / 348.8 / 345.2 ps
     - 344.2 / 347.2 / 315.2 ps
   * - ``scan_clk`` spread over the three trees (80 ps)
     - 63.7 ps
     - 80.8 ps
   * - ``scan_clk`` spread over every sink (80 ps)
     - 297.6 ps
     - 281.3 ps
   * - ``lclk`` insertion, ``full``
     - 319.1 ps
     - 317.6 ps
   * - worst Gray bus skew (150 ps)
     - 88.4 ps
     - 94.1 ps
   * - setup WNS, SS / hold WNS, FF
     - +34.0 / +5.0 ps
     - +30.9 / +5.7 ps
   * - ECO cells
     - 525
     - 442

Views
-----

``make views`` in the same clone, on this database, wrote the 18 views and
read each back::

   views: frl_tx_full.sdc, 1144 lines, 34 exceptions, 2258 object references, 5 clocks, 0 unconstrained endpoints
   views: frl_tx_fallback.sdc, 1134 lines, 32 exceptions, 2250 object references, 5 clocks, 0 unconstrained endpoints
   views: frl_tx_shift.sdc, 1057 lines, 3 exceptions, 2328 object references, 1 clocks, 0 unconstrained endpoints
   RESULT views PASS: 18 views in /work/release2/build/flow/views read back

Each exported SDC gives the same WNS as its mode SDC at SS (``full`` setup
+30.85 ps, hold +33.79 ps). Sizes: GDS 41.6 MB, abstract 89 kB, netlist
3.3 MB, SPEF 43.8 MB a corner, SDC 149 to 156 kB a mode, timing models 249
to 263 kB each.

