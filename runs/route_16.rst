route_16: release 1.5 source, first layout, utilization missed
==============================================================

One ``make final`` of commit 1334e86 with an empty ``build/flow`` and 8
threads (114 minutes), then ``make signoff`` at 40cbabe, which changed only
the bench copy. It is the first layout of release 1.5's source: ``rtl/``
with the patch series ``eco/lowest_rate``, ``eco/repairs`` and
``eco/repairs_1_5``. The flow, constraints and spare groups are those of
``route_15``.

Two runs of earlier versions of the source were stopped after global
route, since ``vclk`` missed there. At 826aee7 the FIFO's clear decision,
its count of cleared space and ``wr_room`` hung off one chain of sums behind
``wr_valid`` (-29.1 ps, 21 cells from ``clear_ahead[6]`` to
``wr_room[0]``). At feec4fe, with the uncleared read space kept as a
register, it was -22.4 ps. Commit 1334e86 sums each count for a cycle with
and without a write, so that the late ``wr_valid`` only selects (-4.6 ps at
global route; ``wr_valid`` launches 40 ps after the FIFO's registers
capture). A ``make signoff`` started after a bench change found the RTL
copies newer than the recorded inputs, because a bench target had rewritten
``build/eco/src`` while ``make final`` ran, and began synthesis again; it was
stopped in the first Yosys step and the recorded dates were set back, so the
synthesis logs of this run are partly overwritten.

Sign-off of ``signoff/frl_tx.toml``: SIGNOFF PASS, 28 checks passed. Every
own check passed but one: the starting utilization was 54.15%, outside the
specification's 53% by more than the check's 1 point::

   FAIL utilization: 54.15% at start, target 53% within 1 point

The clearing logic had added about 57 um2 of cells at synthesis, 22 of them
AND gates that zeroed the FIFO's data registers for clearing writes, and the
die is fixed. Commit b90de59 removes them and trims the counts (``route_17``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_15``
     - target
     - ``route_16``
   * - starting utilization
     - within 1 point of 53%
     - 53% within 1 point
     - 54.15%, missed
   * - cells at synthesis
     - 20,329
     - none
     - 20,854
   * - cells after routing
     - 22,901
     - at most 23,500
     - 23,306
   * - setup WNS at SS
     - +70.3 ps
     - met
     - +24.0 ps (``full`` and ``fallback``), +733.3 ps (``shift``)
   * - hold WNS at FF, every mode
     - +11.4 ps
     - at least +10 ps
     - +11.2 ps
   * - hold buffers
     - 782 (272 tree, 510 ECO)
     - at most 1,000
     - 628 (158 tree, 470 ECO)
   * - power, bench workload
     - 69.4 mW
     - at most 80 mW
     - 71.2 mW
   * - IR drop
     - 0.41%
     - 2.5%
     - 0.42% (2.95 mV)
   * - SLVT share
     - 9.42%
     - at most 35%
     - 10.07%

Worst setup path, SS, ``full`` and ``fallback`` (own ``worst-paths``)::

   full SS setup vclk 1 24.0 ps  u_video_fifo.clear_room[5] -> u_video_fifo.cleared[11]
   full SS setup vclk 2 29.2 ps  u_video_fifo.clear_room[5] -> u_video_fifo.wr_space
   full SS setup lclk_hi 1 164.2 ps  u_link_regs.taken -> phy_rate[2]

Clock figures (own clock check): skew ``vclk`` 35.6, ``aclk`` 17.4,
``lclk`` 59.3 ps, ``aclk`` and ``vclk`` as one group 46.6 ps; insertion in
``full`` ``vclk`` 271.5, ``aclk`` 242.2, ``lclk`` 311.2 ps; ``scan_clk``
skew 59.3 ps over every sink. Gray pointer buses: video write delay 170.9
ps, skew 91.5 ps.

Not run in this record: ``make views`` and ``signoff run --release``; the
database is not released.

.. image:: images/route_16.png
