route_10: gated register files, hold by clock arrival, one own check missed
=========================================================================

One ``make signoff`` from a clean clone of commit 29cadb4 with an empty
``build/`` and 8 threads, 97 minutes from the first stage to the end of the
own checks and reports. ``make signoff`` ended with status 2, because the
own Gray bus check missed. Two trial runs on copies of the working tree
judged the ideas first; they are not clean runs and are recorded below.

Against ``route_09`` (2c8947e) the flow differs in these points:

- each register file port is clocked through its own clock gate in the SRAM
  wrapper (RTL of 5a3294c), and each gate is padded to 55 ps ahead of its
  domain's latest register at SS on the placement estimate, so that the
  files' 50 ps hold is met by clock arrival;
- ``aclk`` is delayed ahead of its test mux to 10 ps ahead of the middle of
  ``vclk``'s register arrivals, and the own clock check holds ``aclk`` and
  ``vclk`` to 80 ps as one group;
- the outline is fixed at route_09's 163.296 by 102.060 um, and eight
  neighbouring tied write mask pins of a register file share one tie cell;
- the tree stage repairs hold to 5 ps (20 ps before), and the ECO to 13 ps
  (15 ps in ``shift``), margins set from the measured gap to sign-off;
- the ECO may use the library's hold buffers ``HB1xp67`` to ``HB4xp67``.

Sign-off of this database::

   SIGNOFF PASS frl_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

``lock`` had nothing to judge in the clone, which has no locked copy beside
it. ``signoff run signoff/frl_tx.toml --release`` on the same database gave
SIGNOFF PASS with 28 checks passed (``record`` as well). Every own check passed but one::

   FIGURE gray_video_write_max_delay_ps 227.1
   FIGURE gray_video_write_skew_ps 174.0
   FAIL gray_skew: video_write skew 174.0 ps over 150 ps

The hold ECO put an ``HB4xp67`` on 8 of the 11 bits of the video write
pointer (for example ``hold6398`` before ``u_write_gray_sync.first_stage[0]``)
in ``shift`` at FF, where those paths run from one ``scan_clk`` edge to the
next and the margin of 15 ps asked for a few ps on each. At SS the cell adds
about 85 ps, which three bits do not get. The same cells took setup at SS
from +119.1 ps (trial_10a) to +57.7 ps. The hold buffers therefore go out of
the released flow (521394f), and ``route_11`` is the run of that commit.

.. image:: images/route_10.png
   :width: 100%

Trials
------

``trial_10a`` ran the whole flow and sign-off on a copy of the working tree
after da31d92, with the tree-stage margin at 5 ps and the ECO margin at
13 ps, the outline still sized by 53% and one tie cell per tied pin. Its
sign-off failed the die area goal (16,754.3 um2 against 16,667 um2, a die
of 163.728 by 102.330 um), which led to the fixed outline. It read:

- power 69.1 mW, setup at SS +119.1 ps, hold at FF +11.1 ps in ``full`` and
  +8.6 ps in ``shift``, 23,821 cells, 1,632 hold buffers (547 in the tree
  stage, 1,085 in the ECO);
- in the tree stage the repair at 5 ps found 545 endpoints and added 547
  buffers; an earlier trial of the tree stage alone at 20 ps, with a lead of
  65 ps and no ``aclk`` delay, found 3,697 and added 2,575;
- ``aclk`` and ``vclk`` together spread 73.6 ps, and ``aclk`` under
  ``scan_clk`` reached 349.4 ps of its 350 ps, because its delay buffers stood
  behind the test mux, where ``scan_clk`` passes them too. They moved ahead
  of the mux (8c0d887).

``trial_10b`` repeated the ECO on trial_10a's routed database with the hold
buffers free: the ECO added 859 cells where it had added 1,085, detailed
routing ended with 0 violations, and sign-off's ``drc``, ``routing`` and
``slack`` passed, with setup at SS +90.8 ps and hold at FF +9.8 ps. The Gray
bus check was not run on it, which is how route_10 met the skew miss.

Measurements against ``route_09``
---------------------------------

Power on the bench workload by group (mW; the instances' figures from
``power/instances.tsv``, plus 51.0 mW that sign-off adds for the register
files, 3.0 mW for each 128x64 and 1.5 mW for each 64x64 file)::

   group                          route_09   route_10
   register files, wclk pins        57.51       1.23
   register files, rclk pins        32.06       1.23
   register files, other pins        2.36       2.36
   clock tree                        6.87       6.10
   registers and latches             5.23       5.27
   clock gates                       0.01       0.04
   hold buffers                      0.33       0.10
   other logic                       1.51       1.52
   sum of instances                105.87      17.85
   sign-off power_mw               156.87      68.85

A video file is now clocked 56.9 million edges a second on each port, 2.4%
of ``vclk``'s edges on ``wclk``, the rate at which the workload writes.

Hold buffers by the endpoint class that they serve (``make hold-buffers``;
a buffer that serves several classes counts in the first of write, read,
``aclk``/``vclk``, shift scan, capture, other)::

   class              route_09   route_10 tree / ECO
   register file data   1,089        74     0 / 74
   register file other     73         0
   aclk and vclk          140        48    30 / 18
   shift scan           3,088     1,079   280 / 799
   shift capture           40        75    33 / 42
   other                  613       539   208 / 331
   total                5,043     1,815   551 / 1,264

The ECO added 807 cells in ``full``, 3 in ``fallback`` and 454 in ``shift``
at FF, none at SS.

Register file clock pins against the registers that launch into them
(``make macro-clocks``, ps)::

   mode corner pin    route_09 pins / launch     route_10 pins / launch    worst hold, without buffers
   full FF     wclk   152 to 171 / 146 to 168    134.3 to 139.2 / 158.2 to 171.9   +14.3, +6.0 (route_09 +12.1, -58.2)
   full SS     wclk                              218.6 to 227.3 / 250.6 to 270.9   +61.0, +48.2
   full FF     rclk                              152.7 to 164.4 / 183.3 to 197.4   +40.8, +40.8

The write clocks now come 19 to 38 ps ahead of their writers at FF, so the
files' hold is met by arrival; the 74 buffers at data inputs lift paths that
were met to the ECO's margin.

Clocks
------

Own clock check (SS, extracted), skew / insertion in ps::

   mode      aclk           lclk           vclk
   full      22.9 / 242.9   66.5 / 311.7   39.0 / 282.2
   fallback  22.9 / 242.9   66.5 / 311.4   39.0 / 282.2
   shift     22.9 / 325.8   66.5 / 341.4   39.0 / 344.8

``aclk`` and ``vclk`` together spread 62.1 ps in ``full`` and
``fallback`` (141.0 ps on route_09's database). Under ``scan_clk`` the three
trees spread 69.8 ps, over every sink too. ``vclk`` under ``scan_clk`` has
5.2 ps to its 350 ps limit: its functional tree grew from 264.5 to 282.2 ps
with the register file gates, and its entry from the ``scan_clk`` pin is
89.6 ps (``make clock-split``)::

   mode   tree  insertion |  entry switch  trunk balance   gate branch   leaf
   full   vclk      282.2 |   27.0    0.0   94.3     0.0   21.7   61.6   77.6
   shift  vclk      344.8 |   89.6    0.0   94.3     0.0   21.7   61.6   77.6
   shift  aclk      325.8 |  214.7    0.0    0.0     0.0    0.0   53.4   57.6
   shift  lclk      341.4 |   59.0   40.3  129.6    24.7    0.0   52.8   35.0

The estimate before routing against the extracted trees under ``scan_clk``
(``make scan-estimate``, middle of each tree's register arrivals, ps)::

   tree   estimate  extracted  difference
   vclk     305.0     301.0      -4.0
   aclk     301.7     290.4     -11.3
   lclk     305.5     301.8      -3.7

On trial_10a's database the same report read -7.6, +10.7 and -0.8 ps. The
estimate gives every clock wire M5's resistance and capacitance, while the
router took the ``vclk`` entry's long net (69 um) almost wholly on M7 and
the ``aclk`` entry's nets on M4 to M7, 213 um in all against 175 um planned.
The error follows the layers and detours of a few long entry nets, so it
changes sign from run to run; the flow does not yet correct it.

Hold ECO against sign-off
-------------------------

``make eco-gap`` (ps)::

   mode      corner  ECO after  sign-off  gap
   full      FF          7.4      11.4    -4.0
   fallback  FF         13.0      11.4    +1.6
   shift     FF         15.0      11.4    +3.6
   full      SS         27.7      26.3    +1.4

In ``full`` the repair reached 12.6 ps before legalisation and read 7.4 ps
after it; ``fallback``, run next on the same paths, lifted them to 13.0 ps.

Figures
-------

Setup WNS at SS +57.7 ps in ``full`` and ``fallback``, +708.1 ps in
``shift``; hold WNS at FF +11.4 ps in every mode, +17.4 ps at TT, +26.3 ps
at SS; TNS 0. 22,971 cells, cell area 3,697.4 um2, 55.9% utilization,
219,437 um of wire, 0 router violations, 0 DRC on the deck's windows. IR
drop 0.41%. Die 16,666.0 um2. Mutants 27 of 30, control 20 of 20; coverage
99.7% of lines, 99.0% of branches. ``make views`` in the same clone wrote and
read back the 18 views in 4 minutes, and took the GDS that sign-off read
(sha256 3292e4b3261e1689 in both).
