route_05: clean sign-off run, SLVT clock cells, scan_clk beside the switch
==========================================================================

One ``make signoff`` from a clean clone of commit 94a2f28, with an empty
``build/`` and 8 threads throughout: synthesis, floorplan, placement, the
tree, global and detailed routing, the hold ECO, fill and GDS, then ``signoff
run signoff/frl_tx.toml --record`` in ``full``, ``fallback`` and ``shift``,
then the own checks and reports. Every figure below comes from that run.

Sign-off of this database::

   SIGNOFF PASS frl_tx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

``signoff run --release`` on the same database gave SIGNOFF PASS with 29
checks passed (``record`` as well). The own ``clock-check`` misses in
``shift`` (below), so the block is not signed off.

.. image:: images/route_05.png
   :width: 100%

Causes and fixes
----------------

``route_04`` met every sign-off check, but ``scan_clk`` reached the trees in
``shift`` 484 to 493 ps after its pin, ``lclk`` had 1.7 ps of insertion to
spare in ``full``, and the Gray bus skew was 142.4 ps against 150 ps. The
``shift`` SDC also held ``scan_en`` at 1, so no capture path was timed.

Insertion by stage on ``route_04`` (``make clock-split``, SS, extracted)::

   mode   tree sink    insertion |  entry switch  trunk balance   gate branch   leaf
   full   lclk latest      398.3 |   47.2   65.8  156.2    25.5    0.0   61.6   42.0
   full   vclk latest      338.4 |   41.7    0.0  118.1     0.0   26.5   77.6   74.6
   shift  aclk latest      484.2 |  363.6    0.0    0.0     0.0    0.0   72.0   48.6
   shift  lclk latest      492.7 |  141.6   65.8  156.2    25.5    0.0   61.6   42.0
   shift  vclk latest      487.6 |  190.9    0.0  118.1     0.0   26.5   77.6   74.6

The entry under ``scan_clk`` took 141.6 ps to the switch's test muxes
against 47.2 ps from ``lclk_hi``: the builder had made one tree over all four
test mux inputs and balanced it to the farthest, the ``aclk`` mux in the
north-west corner, and every other tree was then padded to ``lclk``. We made
three changes at the tree stage:

* Every cell that carries a clock is SLVT: the switch's test muxes, gates
  and OR, the ``vclk`` and ``aclk`` test muxes, the trunk and the builder's
  buffers (7 clock gates, 5 mux and OR cells, every tree buffer).
* ``scan_clk`` moves to the south middle between ``lclk_hi`` and
  ``lclk_rst_n``. Each test mux takes it from a buffer of its own at the pin:
  the switch's two share one, the ``vclk`` mux gets one that drives the
  100 um north, and the ``aclk`` mux a chain of four trunk buffers.
* The scan entries are balanced on each tree's latest arrival rather than
  its mean. The spread over the whole domain is the same, and every tree
  ends at the slowest tree's insertion.

The Gray bus skew came from hold buffers. In the flow, ``lclk_scan`` starts
at the switch output without the scan entry and the switch, so every hold
check between an ``lclk`` register and a ``vclk`` or ``aclk`` register under
the scan clocks was about 200 ps too tight, and the repair after the tree put
two to four buffers on each read pointer bit (bit 1 read 211.3 ps, bit 3
134.4 ps). The flow no longer repairs hold between ``lclk_scan`` and
``scan_clk``; the ECO repairs those paths on the ``shift`` SDC, which times
them with the real arrivals. Every Gray bit gets a data delay of at least
60 ps at FF and at most 150 ps at SS in the flow SDC, so the bits leave the
repair matched.

Capture paths on ``route_04``
-----------------------------

With ``scan_en`` free, the ``shift`` SDC was first run on the ``route_04``
database as it stood (``signoff run --only parasitics,slack,sdc,constrained,
exceptions,clocks``). Slack failed on 2 endpoints at SS, both from
``scan_en`` to the ``SE`` pin of an ``lclk`` register (-0.21 ps, -0.38 ps in
all); ``sdc``, ``constrained``, ``clocks`` and ``exceptions`` passed. Hold
paths within 100 ps by tree pair (``scripts/capture_pairs.tcl``), worst
slack in ps:

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - pin
     - endpoints SS / FF
     - worst SS
     - worst FF
   * - ``lclk``
     - ``vclk``
     - D (Gray read pointer)
     - 9 / 17
     - +59.9
     - +17.0
   * - ``vclk``
     - ``lclk``
     - D (Gray write pointer)
     - 17 / 17
     - +42.4
     - +15.9
   * - ``aclk``
     - ``lclk``
     - D
     - 34 / 38
     - +42.1
     - +12.9
   * - ``lclk``
     - ``aclk``
     - D
     - 2 / 2
     - +74.8
     - +28.1
   * - ``vclk``
     - ``aclk``
     - D
     - 15 / 7
     - +25.5
     - +15.4
   * - port
     - ``lclk``
     - SE (``scan_en``)
     - 29 / 87
     - -0.2
     - +1.2

No capture path between two trees missed: the flow's over-repair of the
``lclk_scan`` paths had already covered them.

Flow
----

The tree stage made 6 scan entry delay buffers and the same 3,477 bounded
hold buffers as before (the register files' 50 ps hold on every write
input). Global route 0 overflow, detailed route 0 violations in 28 minutes.
The ECO added 525 cells: 204 in ``full`` at FF, 2 in ``fallback``, 319 in
``shift`` at FF for the capture paths that the flow now leaves to it, none at
SS::

   eco full FF before: setup WNS 187.7 ps, hold WNS -45.7 ps, hold TNS -729.4 ps, 43 hold endpoints miss
   eco shift FF before: setup WNS 777.0 ps, hold WNS -30.0 ps, hold TNS -1825.0 ps, 99 hold endpoints miss
   eco shift FF after: setup WNS 777.0 ps, hold WNS 12.1 ps, hold TNS 0.0 ps, 0 hold endpoints miss

Its routing of 2,461 nets stopped once on DRT-1231 (no access point on
``u_training.ctrl_sr_period[6]/D``); the second attempt, with that net's
wires destroyed too, ended with 0 violations.

Sign-off figures
----------------

Setup and hold WNS (ps), TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``full``
     - +34.0 / +136.0 / +188.2
     - +33.8 / +21.2 / +5.0
   * - ``fallback``
     - +34.0 / +136.0 / +188.2
     - +33.8 / +21.2 / +5.0
   * - ``shift``
     - +715.9 / +756.8 / +777.0
     - +33.8 / +21.2 / +5.0

``shift`` now times capture as well as shift. Its hold paths by tree pair
(``make capture-pairs``) have no miss; the closest between two trees are
``vclk`` into ``lclk`` (Gray write pointer, +13.4 ps at FF), ``lclk`` into
``vclk`` (island read count, +15.0 ps), ``vclk`` into ``aclk`` (+15.0 ps),
``lclk`` into ``aclk`` (+16.0 ps) and ``aclk`` into ``lclk`` (+25.6 ps).

The worst hold at FF, +5.0 ps, is on a register file write data pin
(``g_macro[12]`` ``wdata_in[6]``), on top of the file's own 50 ps hold
requirement. The ECO repaired to 12 ps on its own extraction; sign-off's
reads 7 ps less. Those views are typical only, so this margin is an
estimate.

Worst paths per clock (``make worst-paths``, setup at SS, hold at FF), the
first of the three given for each::

   mode  check group   slack  start -> end                                            main contributor
   full  setup aclk     34.0  scan_lockup_2_1 -> u_training.ctrl_lane_en[2] (SI)      lockup latch 116.9 ps
   full  setup vclk    160.8  u_vclk_fifo_reset.second_stage -> u_packer.pixels_left[8]  AND3x1 107.9 ps
   full  setup lclk_hi 130.4  u_link_regs.phy_rate[2] -> phy_rate[2]                  flop 129.9 ps
   full  setup lclk    488.5  u_scheduler.framing -> u_scheduler.packet_rest[187]     BUFx3 100.6 ps
   full  hold  vclk      5.0  write_data[6] -> g_macro[12] wdata_in[6]                flop 29.0 ps
   full  hold  lclk     11.9  u_scheduler.select_island[47] -> read_island[14] (SI)   flop 28.2 ps
   full  hold  aclk     13.5  u_regs.irq_enable[4] -> u_regs.irq_status[3]            flop 35.1 ps

The worst setup path is still the lockup latch between the ``vclk`` and
``aclk`` parts of chain 2 into the ``SI`` pin of an ``aclk`` register, which
``full`` and ``fallback`` time as an ordinary ``vclk`` to ``aclk`` path; the
worst register to register setup is +160.8 ps (``vclk``).

``electrical`` passes: worst slew 289.4 ps at SS (limit 320 ps), worst
capacitance 14.4 fF. IR drop 1.39% VDD (9.76 mV), 1.08% VSS, at the register
file of the island pair. DRC 0 on the deck's windows (27,777 markers in the
rules that stock blocks break too, not judged). LVS 0 shorts, 0 opens of
27,126 nets, 0 of 339 ports unlabelled. 26,111 cells, standard cell area
3,858.1 um2, 57.0% utilization, 232,601 um of wire, 285,220 vias. Power
156.8 mW (142.9 mW of it in the register files' typical views). Die
163.296 x 102.060 um = 16,666.0 um2 against the goal of 16,667 um2.

Own checks
----------

On this database with the sign-off run's SS parasitics (``make
own-signoff``):

- ``switch-check``, ``x-check``, ``scan-check`` (8 chains),
  ``utilization-check`` (53.46%): PASS.
- ``slvt-check``: PASS, 2,258 of 26,111 cells, 8.65% (6.09% before the clock
  cells went SLVT).
- ``gray-skew-check``: PASS. Skew / delay in ps: video write 80.9 / 133.4,
  video read 88.4 / 166.7, island write 66.3 / 138.0, island read 69.3 /
  138.2.
- ``clock-check``: MISS in ``shift``. Skew / insertion in ps:

  .. list-table::
     :header-rows: 1

     * - mode
       - ``aclk``
       - ``lclk``
       - ``vclk``
     * - ``full``
       - 26.7 / 149.8
       - 39.1 / 319.1
       - 45.4 / 268.4
     * - ``fallback``
       - 26.7 / 149.8
       - 39.1 / 319.5
       - 45.4 / 268.4
     * - ``shift`` (under ``scan_clk``)
       - 26.7 / 363.5 (miss, 350)
       - 39.1 / 348.8
       - 45.4 / 345.2

  Over the three trees together ``scan_clk`` spreads 63.7 ps (299.8 to
  363.5 ps), within 80 ps. Over every ``scan_clk`` sink, the six registers
  of the clock switch included, it spreads 297.6 ps: those registers sit
  ahead of the switch on the test muxes' outputs and see ``scan_clk`` 66 ps
  after its pin, while every tree sees it after its full depth (miss).

The ``aclk`` entry ended one delay buffer late. The balance rounded to the
nearest buffer, and the last one overshot the ``lclk`` target by 7 ps
before routing and by 15 ps after. It now stops at the last whole buffer
below the target (b1e0504).

Insertion by stage (``make clock-split``, latest sink, ps)::

   mode   tree insertion |  entry switch  trunk balance   gate branch   leaf
   full   lclk     319.1 |   34.7   42.1  127.9    26.1    0.0   51.8   36.5
   full   vclk     268.4 |   27.1    0.0   98.5     0.0   17.0   60.0   65.8
   full   aclk     149.8 |   35.3    0.0    0.0     0.0    0.0   54.0   60.5
   shift  lclk     348.8 |   64.3   42.1  127.9    26.1    0.0   51.8   36.5
   shift  vclk     345.2 |  103.9    0.0   98.5     0.0   17.0   60.0   65.8
   shift  aclk     363.5 |  249.0    0.0    0.0     0.0    0.0   54.0   60.5

The ``full`` and ``fallback`` rows were taken with the script of da7daa8,
because the one of this run's commit stopped on the ``aclk`` sink that
launches only a crossing bound (no clock path above it); the ``shift`` rows
come from the run itself. No functional tree is delayed by the scan balance:
its buffers stand only on the ``scan_clk`` inputs of the test muxes.

Against ``route_04``
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_04``
     - ``route_05``
   * - ``lclk`` insertion, ``full`` (limit 400 ps)
     - 398.3 ps
     - 319.1 ps
   * - ``vclk`` / ``aclk`` insertion, ``full``
     - 338.4 / 176.7 ps
     - 268.4 / 149.8 ps
   * - insertion under ``scan_clk``, ``aclk`` / ``lclk`` / ``vclk``
     - 484.2 / 492.7 / 487.6 ps
     - 363.5 / 348.8 / 345.2 ps
   * - ``scan_clk`` spread over the three trees
     - 53.9 ps
     - 63.7 ps
   * - worst Gray bus skew (limit 150 ps)
     - 142.4 ps
     - 88.4 ps
   * - setup WNS, SS
     - +10.5 ps
     - +34.0 ps
   * - hold WNS, FF
     - +8.7 ps
     - +5.0 ps
   * - ``shift`` capture paths timed
     - no
     - yes, no miss
   * - ECO cells
     - 466
     - 525
   * - SLVT share
     - 6.09%
     - 8.65%
   * - power, bench workload
     - 155.7 mW
     - 156.8 mW
   * - build
     - hand-finished, sign-off SDCs of a later commit
     - one ``make signoff`` from a clean clone of 94a2f28

Views
-----

``make views`` in the same clone, on this database, wrote the 18 views and
read each back::

   views: frl_tx_full.sdc, 1144 lines, 34 exceptions, 2258 object references, 5 clocks, 0 unconstrained endpoints
   views: frl_tx_fallback.sdc, 1134 lines, 32 exceptions, 2250 object references, 5 clocks, 0 unconstrained endpoints
   views: frl_tx_shift.sdc, 1057 lines, 3 exceptions, 2328 object references, 1 clocks, 0 unconstrained endpoints
   RESULT views PASS: 18 views in /work/release/build/flow/views read back

Each exported SDC gives the same setup and hold WNS as its mode SDC at SS
(``full`` +33.98 / +33.80 ps, ``shift`` +715.91 / +33.80 ps). ``make
views-check-bad`` then saw the check reject each of its five damaged views.
Sizes: GDS 41.6 MB, abstract 89 kB, netlist 3.3 MB, SPEF 43.8 MB a corner,
SDC 150 to 157 kB a mode, timing models 249 to 263 kB each.

Not run on this database: flat timing with a top level, which does not
exist yet. Sign-off's ``gatesim`` ran the 12 bench runs on the synthesized
and on the final netlist, and passed.

