Runs
====

One row per run that decided something, newest last. The first four ran
on the working tree before the flow was committed, with the RTL of the commit
before it. Timing is at the slow
corner with ideal clocks before the tree, from the flow SDC; area is standard
cell area without macros (4,962.5 um2) and taps; from cts_02 on, each
figure says in brackets where it was read. Each run has its record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth_01
     - flow not yet committed
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 2,848
     - ``synth_01.rst``
   * - floorplan_01
     - flow not yet committed
     - floorplan
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``floorplan_01.rst``
   * - place_01
     - flow not yet committed
     - detailed placement, failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - ``place_01.rst``
   * - place_02
     - flow not yet committed
     - placement
     - none reported
     - not reached
     - not reached
     - not reached
     - not reached
     - 3,376
     - ``place_02.rst``
   * - place_03
     - efcde84
     - placement
     - +150.9 (vclk)
     - 0.0
     - -15.4 (vclk, ideal clocks)
     - not routed
     - not routed
     - 3,363
     - ``place_03.rst``
   * - cts_01
     - working tree, not committed
     - clock tree, repair stopped
     - -1185.5 (PHY outputs, after the tree)
     - -810,473.1
     - -370.3 (lclk_scan)
     - not reached
     - not reached
     - not measured
     - ``cts_01.rst``
   * - place_04
     - 9c56d81
     - placement
     - +150.9 (vclk)
     - 0.0
     - -15.7 (vclk, ideal clocks)
     - not routed
     - not routed
     - 3,363
     - ``place_04.rst``
   * - cts_02
     - f031e29
     - tree, before repair
     - -139.9 (isl_ready, full, one corner)
     - not summed
     - -425.2 (scan_clk, shift, SS)
     - not routed
     - not routed
     - not measured
     - ``cts_02.rst``
   * - cts_03
     - 6ebe013 and the commit of ``route_01``
     - tree and repair
     - +16.5 (flow session, both corners)
     - 0.0
     - -158.7 (``scan_clk``, flow session)
     - not routed
     - not routed
     - not measured
     - ``cts_03.rst``
   * - route_01
     - 6ebe013 and the commit of this row
     - GDS and ``signoff run``: OPEN
     - +6.1 (``full``, SS, sign-off)
     - 0.0
     - -199.4 (``full``, SS, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,811
     - ``route_01.rst``
   * - route_02
     - the commit of this row
     - GDS and ``signoff run``: OPEN
     - +2.1 (``full``, SS, sign-off)
     - 0.0
     - -195.6 (``full``, SS, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,813
     - ``route_02.rst``
   * - route_03
     - 297198c to be9ac3f, ECO routing as in its record
     - GDS, hold ECO and ``signoff run``: FAIL (``electrical``)
     - +9.0 (``full``, SS, sign-off)
     - 0.0
     - +4.5 (FF, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,848
     - ``route_03.rst``
   * - route_04
     - 430f0d5; sign-off with 5dceddb
     - GDS, hold ECO and ``signoff run``: PASS
     - +10.5 (``full``, SS, sign-off)
     - 0.0
     - +8.7 (FF, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,859
     - ``route_04.rst``
   * - route_05
     - 94a2f28, one ``make signoff`` from a clean clone
     - GDS, hold ECO and ``signoff run``: PASS
     - +34.0 (``full``, SS, sign-off)
     - 0.0
     - +5.0 (FF, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,858
     - ``route_05.rst``
   * - route_06
     - da7daa8, one ``make signoff`` from a clean clone
     - GDS, hold ECO and ``signoff run``: PASS
     - +30.9 (``full``, SS, sign-off)
     - 0.0
     - +5.7 (FF, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,852
     - ``route_06.rst``
   * - route_07
     - 66736b5, one ``make signoff`` from a clean clone
     - GDS, hold ECO and ``signoff run``: FAIL (``exceptions``)
     - +30.9 (``full``, SS, sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0 (routing, deck)
     - not read
     - ``route_07.rst``
   * - route_08
     - 49b827c, one ``make signoff`` from a clean clone
     - GDS, hold ECO and ``signoff run``: PASS; own ``clock-check`` FAIL (``aclk`` insertion 358.0 ps in ``shift``)
     - +33.0 (``full``, SS, sign-off)
     - 0.0
     - +4.6 (FF, ``shift``, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,939
     - ``route_08.rst``
   * - route_09
     - 2c8947e, one ``make signoff`` from a clean clone
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS
     - +40.5 (``full``, SS, sign-off)
     - 0.0
     - +11.7 (FF, ``shift``, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,936
     - ``route_09.rst``
   * - trial_10a
     - copy of the working tree after da31d92, tree-stage margin 5 ps, ECO 13 ps
     - GDS, hold ECO and ``signoff run``: FAIL (``goals``: die 16,754.3 um2)
     - +119.1 (``full``, SS, sign-off)
     - 0.0
     - +8.6 (FF, ``shift``, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,696.7
     - ``route_10.rst``
   * - trial_10b
     - trial_10a's routed database, ECO with ``HB*xp67`` free
     - ECO and ``signoff run --only drc,routing,slack``: PASS
     - +90.8 (``full``, SS, sign-off)
     - 0.0
     - +9.8 (FF, ``shift``, sign-off)
     - 0
     - 0 (routing, deck)
     - not read
     - ``route_10.rst``
   * - route_10
     - 29cadb4, one ``make signoff`` from a clean clone
     - GDS, hold ECO, ``signoff run``: PASS; own ``gray-skew-check`` FAIL (video write pointer 174.0 ps)
     - +57.7 (``full``, SS, sign-off)
     - 0.0
     - +11.4 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,697.4
     - ``route_10.rst``
   * - route_11
     - 521394f, one ``make signoff`` from a clean clone
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS
     - +118.0 (``full``, SS, sign-off)
     - 0.0
     - +9.1 (FF, ``shift``, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,678.5
     - ``route_11.rst``
   * - trial_12a
     - ``route_11``'s build copied up to placement; flow of 81e5f17 from the tree stage, ECO of a73dcb0, 6 threads
     - GDS, hold ECO, ``signoff run``: FAIL (``electrical``: slew 336.2 ps at SS on a 64-load net, against 320 ps)
     - +101.2 (``full``, SS, sign-off)
     - 0.0
     - +9.7 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,580.3
     - ``route_12.rst``
   * - route_12
     - 2be68d7, one ``make signoff`` from a clean clone
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS
     - +102.4 (``full``, SS, sign-off)
     - 0.0
     - +10.8 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,584.7
     - ``route_12.rst``
   * - route_13
     - a4e7ab5, one ``make signoff`` from a clean clone (base with spare cells)
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS; ``scan_clk`` skew margin 9.6 ps against 10
     - +112.5 (``full``, SS, sign-off)
     - 0.0
     - +10.9 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,645.8
     - ``route_13.rst``
   * - eco_01
     - 7df600d, metal-only ECO of ``LOWEST_RATE`` on ``route_13``
     - ECO routed and GDS, ``signoff run signoff/frl_tx_lowest_rate.toml``: FAIL (``electrical``, ``equiv``)
     - see record
     - see record
     - see record
     - 0
     - 0 (routing)
     - 3,645.8, no cell added
     - ``eco_01.rst``
   * - route_14
     - c18a543, one ``make signoff`` (release 1.4 source, empty ``build/flow``)
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS; hold at FF +9.7 ps against the 10 ps target
     - +70.3 (``full``, SS, sign-off)
     - 0.0
     - +9.7 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,729.4
     - ``route_14.rst``
   * - route_15
     - 5dfe1c0, ``make signoff`` on ``route_14``'s build (hold ECO round 3)
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS
     - +70.3 (``full``, SS, sign-off)
     - 0.0
     - +11.4 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,730.3
     - ``route_15.rst``
   * - route_16
     - 1334e86 (``make final``, empty ``build/flow``), ``make signoff`` at 40cbabe (release 1.5 source)
     - GDS, hold ECO, ``signoff run``: PASS; own utilization check FAIL (54.15% at start)
     - +24.0 (``full``, SS, sign-off)
     - 0.0
     - +11.2 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,788.8
     - ``route_16.rst``
   * - route_17
     - b90de59 (``make final``, empty ``build/flow``), ``make signoff`` at 8b601e6 (release 1.5 source)
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS; hold at FF +8.1 ps against the 10 ps target
     - +73.6 (``full``, SS, sign-off)
     - 0.0
     - +8.1 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,759.3
     - ``route_17.rst``
   * - route_18
     - f92c1a5 (``make final``, empty ``build/flow``; stopped in the tree stage, FLW-0984), resumed at 522fd50, ``make signoff`` at b9d2699 (release 1.6 source)
     - GDS, hold ECO, ``signoff run``: PASS; every own check PASS; worst clock margin 1.4 ps against the 10 ps target
     - +23.7 (``full``, SS, sign-off)
     - 0.0
     - +10.9 (FF, every mode, sign-off)
     - 0
     - 0 (routing, deck)
     - 3,474.4
     - ``route_18.rst``
