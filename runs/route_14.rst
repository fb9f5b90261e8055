route_14: release 1.4 source, first layout
==========================================

One ``make signoff`` of commit c18a543 with an empty ``build/flow`` and 8
threads, 138 minutes (part of it beside a bench run, CI and a second bench),
status 0. It is the first layout of release 1.4's source: ``rtl/`` with the
patch series ``eco/lowest_rate`` and ``eco/repairs`` (``CTRL.LOWEST_RATE``
and the mends of design review R42 to R48). The flow, constraints and spare
groups are those of ``route_13``. The bench copy of c18a543 lacked the rules
that commits b1b68df and 8443c43 added; ``build/eco/src`` was written again
from those commits before the sign-off step began, so the sign-off run read
the later bench.

Sign-off of ``signoff/frl_tx.toml``: SIGNOFF PASS, 28 checks passed
(``crossings`` now judges 110 crossings with the new reset structure).
Every own check passed and every report ran. One target was missed by
0.3 ps: hold at FF read +9.7 ps in every mode, on one lane input.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_13``
     - target
     - ``route_14``
   * - cells at synthesis
     - 19,805 (release 1.3)
     - about 20,000 planned
     - 20,329
   * - cells after routing
     - 22,339
     - at most 23,500
     - 22,889
   * - cell area
     - 3,645.8 um2
     - none
     - 3,729.4 um2
   * - power, bench workload
     - 68.9 mW
     - at most 80 mW
     - 69.4 mW
   * - hold buffers
     - 720
     - at most 1,000
     - 770 (272 tree, 498 ECO)
   * - setup WNS at SS
     - +112.5 ps
     - not below +40.5 ps
     - +70.3 ps (``full`` and ``fallback``), +726.3 ps (``shift``)
   * - hold WNS at FF
     - +10.9 ps
     - at least +10 ps
     - +9.7 ps in every mode, missed
   * - worst clock margin
     - 9.6 ps
     - at least 10 ps
     - 12.7 ps (``scan_clk`` skew 67.3 of 80 ps)
   * - IR drop
     - 0.41%
     - 2.5%
     - 0.41%
   * - coverage, mutants
     - 99.7% / 99.0%, 27 of 30 and 20 of 20
     - 90%; 85% and 70%
     - 99.7% / 99.1%, 27 of 30 and 20 of 20

Worst paths (own ``worst-paths`` report):

- ``full`` and ``fallback`` setup, SS, ``vclk``:
  ``u_vclk_fifo_reset.second_stage`` to ``u_packer.line_number_next[15]``,
  +70.3 ps. The FIFO flush now reaches the packer's line state from a
  register of ``vclk`` (the synchronizer's second stage), so this is a
  full-cycle path through the packer's next-line logic. Next: ``isl_ready``
  output, +90.4 ps.
- ``shift`` setup, SS, path delay group: ``lclk_rst_n`` to
  ``u_aclk_link_reset.first_stage``, +726.3 ps.
- hold, FF, every mode: ``u_scheduler.lane_char[32]`` to
  ``g_lane[2].u_lane.input_char[0]`` (``lclk``, in ``shift`` ``scan_clk``),
  +9.7 ps. ``aclk`` +12.1 ps, ``vclk`` +11.1 ps.

Clock figures (own clock check): ``vclk`` skew 41.0 ps, ``aclk`` 13.2 ps,
``lclk`` 61.5 ps, ``aclk`` and ``vclk`` as one group 52.0 ps; insertion
``vclk`` 261.6, ``aclk`` 222.8 and ``lclk`` 311.9 ps in ``full``, and under
``scan_clk`` 325.9, 321.9 and 342.1 ps (limits 350, 350 and 400 ps); the
``scan_clk`` skew over every sink 67.3 ps. The tree stage's estimate put the
``vclk`` tree's earliest sink at 266.7 ps against ``lclk``'s latest at
318.5 ps, and no ``vclk`` entry buffer was added.

The hold ECO (``make eco-gap``): its check round read +11.5 ps at FF after
its repair, and sign-off read +9.7 ps on the same database. The path was
above the check margin before the check round, and the routing of the
round's 55 new cells and their neighbours took 1.8 ps from it. Commit
5dfe1c0 adds a third round at the check margin on the check round's routed
and extracted result; ``route_15`` is this database through that round.
