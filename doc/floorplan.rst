Floorplan, pins and power grid
==============================

``frl_tx`` is hardened flat with OpenROAD-flow-scripts on ASAP7. Our own hooks
size the outline from the synthesized netlist, place the macros and pins,
build the power grid, keep every third M7 track free for the hub, and swap the
flops for scan flops. The stages run from ``flow/flow.mk`` (``make synth``,
``make floorplan``, ``make place``) on 8 threads, and each stage leaves its
database under ``build/flow``.

Outline
-------

The die is 1.6 times as wide as it is tall, and the core sits 2.16 um inside
it on every side. 2.16 um is 8 rows of 0.27 um and 45 M4 pitches of 0.048 um,
so rows, M4 tracks and the macro grid below share one origin.

The floorplan hook sizes the core for 53% starting utilization, counting the
standard cells and the macros. Every DFFHQN and DFFLQN flop is counted at the
area of its scan twin, because the swap happens in the same stage. With
``A`` the cell and macro area and ``m`` the margin, the die height ``H``
solves

.. math::

   (1.6 H - 2m)(H - 2m) = A / 0.53

The core height is then rounded to whole rows and the core width, from the
aspect ratio, to whole sites. No die size is typed in anywhere.

Macro row
---------

The 16 video macros (``fakeregfile_128x64``, 8.36 by 33.6 um) form one row
across the middle of the core. Macro ``m`` holds bank ``m/4`` and slice
``m%4``, so the row holds four groups from west to east, group ``s`` being
macros ``s``, ``s+4``, ``s+8`` and ``s+12``. Each group takes one 64-bit
slice of the packer word from the north band and returns its read data to the
scheduler's character select in the south band.

The register files have all their pins on one long edge, on M4, with read
data at the south end. Macros stand in facing pairs, MY then R0, so both pin
edges of a pair face the pin channel between them, and pairs stand back to
back. The row starts at the core's west edge and what the core leaves over
widens the pin channels equally.

- Each macro's south edge lies on a row boundary that is also a multiple of
  2.16 um from the die origin, so its M4 pins land on M4 tracks.
- The row is centred in the core height.
- Every macro has a hard placement blockage 1.08 um (4 rows) wider on each
  side, and tap rows are cut by the same amount.
- The pin channels and the back-to-back joints leave row pieces under
  14 um, which would get no legal tap cells. They carry a hard placement
  blockage, and the tap hook drops row pieces under 14 um.

The two island macros (``fakeregfile_64x64``, 8.36 by 28.0 um) form a facing
pair of their own, the one holding packets 0 to 15 to the west. The plan puts
them at the east end of the macro row. That needs a core of at least
169.92 um (150.48 um of macros and nine channels of 2.16 um), and the 53%
outline is that wide only with about 4,460 um2 of cells counted at scan twin
area. The present netlist has about 3,300 um2, so the core is 159.0 um wide.
The hook then stands the island pair on the east end of the video row, just
above group 3 with both halos between them, flush with the core's east edge
and under the island pins. It keeps the plan's row whenever the core is wide
enough.

.. list-table:: Macro row in the run of ``make place`` below
   :header-rows: 1

   * - item
     - value
   * - core
     - 158.976 by 97.740 um
   * - video row south edge
     - 34.56 um
   * - pin channel
     - 3.132 um
   * - island pair south edge
     - 71.28 um
   * - hard blockages
     - 18 halos and 17 channels, joints and slivers

Pins
----

Pins are placed by a hook after the macros, so the video and island pins can
stand over their macros. North and south pins are on M5 and west pins on M4,
spread evenly over their span on the layer's tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east or north to south
     - span
   * - north
     - ``aclk``, ``aclk_rst_n``
     - west end, over the aclk logic
   * - north
     - ``vid_data``, ``vid_valid``, ``vid_de``, ``vid_hsync``,
       ``vid_vsync``, with ``vclk`` and ``vclk_rst_n`` in the middle
     - the four video groups
   * - north
     - ``isl_data``, ``isl_valid``, ``isl_last``, ``isl_ready``
     - the island pair
   * - south
     - ``phy_lane0`` to ``phy_lane3``
     - one quarter of the width each, lane 0 west
   * - south
     - ``phy_rate``, ``phy_lane_en``, ``lclk_hi``, ``scan_clk``,
       ``lclk_rst_n``, ``lclk_lo``, ``phy_ready``, ``phy_ffe``
     - 6 um at the middle, beside the clock switch
   * - west
     - AXI4-Lite
     - beside the north band
   * - west
     - ``scdc_status``, ``scdc_valid``, ``irq``
     - beside the south band, next to the row
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the south end

No west pin stands beside the macro row, whose M4 obstructions would push its
wires up to M5.

``scan_clk`` stands at the south middle beside the link clocks, not with the
other test pins. In ``shift`` every tree is balanced to the ``lclk`` tree
behind the switch, the slowest, so the entry into the switch's test muxes
sets the insertion of all of them. From the west edge that entry took about
95 ps (``route_04``), and beside the switch it is one buffer.

Kept M7 tracks
--------------

Every third M7 track stays free of our metal for the hub's port-to-port
routes. The kept tracks are those of the platform's M7 track grid with index
0, 3, 6 and so on from the die's west edge, at x = 0.016 + 0.192 k um. Each
gets a routing obstruction one wire wide (0.032 um) over the whole die
height. The obstructions apply to supply nets as well.

pdngen drops every stripe that runs beside a die-high obstruction, so the
obstructions are made right after the grid. The same hook first checks that
no supply shape on M7, vias included, comes within M7 spacing of a kept
track, and stops the flow if one does. Signal routing stays on M2 to M7
(``MAX_ROUTING_LAYER`` is M7) and M8 and M9 carry power only. The hub's
top owner must be told the track phase above.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54 per net
   * - M5
     - vertical straps, VDD 1.08 from VSS
     - 0.12
     - 2.16
   * - M6
     - horizontal straps, VDD 2.16 from VSS
     - 0.288
     - 4.32
   * - M7
     - landings on the two free tracks between kept tracks, VSS on the first
     - 0.032
     - 2.304 (36 tracks)
   * - M8
     - horizontal straps, each over an M6 strap of its own net
     - 0.96
     - 8.64
   * - M9
     - vertical straps, the block's supply pins
     - 0.96
     - 8.64

M6 joins M8 through via stacks that land on M7. An M8 strap lies over every
second M6 pair, and wherever an M7 landing crosses both, a V6 array of 3 cuts
and a V7 array of 12 cuts join the three layers. pdngen draws the landings as
stripes over the whole core, and a hook cuts each one back to the width of
the M8 strap above it and removes the vias left without a landing. The run
below kept 1,587 landings.

The sizes follow from the rules and the load:

- M8 and M9 straps of 0.96 um need 0.5 um of spacing on long runs, and a
  strap of 1 um or more would need 1.0 um. With VDD and VSS 2.16 um apart
  the gap is 1.2 um.
- M7's width table starts at 0.032 and 0.16 um. Only 0.032 fits between two
  kept tracks with spacing to both.
- The M6 to M7 and M7 to M8 connections use a cut pitch of 0.34 by 0.08 um
  and M8 to M9 one of 0.114 um, to keep pdngen's V6, V7 and V8 arrays within
  the deck's cut spacing. The deck has not been run on this grid yet.
- The 128x64 register files carry 45 VDD and 45 VSS stripes on M4 across
  their width, the 64x64 files 19 and 20. Every M5 strap that crosses a
  macro joins them through V4.
- The static drop limit is 2.5% of 0.63 V, 15.8 mV per rail, with 3 mW for
  each 128x64 macro and 1.5 mW for each 64x64 macro. We estimated the drop
  on the placed design at the slow corner with the flow's default activity
  for the logic, taking the M9 straps over their whole length as the
  sources. With M5 straps every 4.32 um the worst drop was 5.0% on VDD and
  5.5% on VSS, and with the same placement and M5 every 2.16 um it was 2.8%
  and 3.1%. The placement summary of every run repeats this estimate, and
  the run below gave 3.79% on VDD and 2.62% on VSS, with an average drop
  under 1 mV. The worst nodes lie on the M1 and M2 rails between M5 straps,
  under clusters of XOR and XNOR cells whose default activity gives each
  about 0.1 mW. The figure is an estimate above the limit. Sign-off judges
  the drop with the workload's activity.

The platform gives M8 and M9 no resistance, and the flow's drop analysis stops
(PSM-0021) without one. ``flow/supply_rc.tcl`` sets 8.4e-3 and 8.9e-3 in the
units of the platform's layer table, for the placement summary and before
the final report. We have not checked these values against the kit.

Scan flops
----------

``scan_replace`` crashes on ASAP7, so a floorplan hook rebuilds every DFFHQN
and DFFLQN flop as its SDFH or SDFL twin under the same name. Both have QN
only, so the data path keeps its polarity. SE is tied to ``scan_en`` and SI
stays open until the chains are stitched after global placement. DFFHQx4,
which has no twin, is kept out of synthesis. The 12 asynchronous-reset flops
of the reset synchronizers have no scan twin and stay as they are.

Deleting a flop drops its pins from every timing exception, and OpenSTA then
keeps an exception with no ``-to`` that covers every path from its clock. In
our first full run every crossing bound became a bound on all of its clock's
paths, and no vclk, aclk or lclk path group was left. The hook now saves the
constraints before the swap, removes all path exceptions afterwards, reads
the saved constraints again, and stops unless the constraints written then
are the same as before. Without the removal it stops with FLW-913.

Flow settings
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setting
   * - synthesis
     - ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, empty
       ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ABC's delay target from
       the fastest clock in the design description, ``DFFHQx4`` in
       ``DONT_USE_CELLS`` on make's command line
   * - timing
     - ``CORNERS = slow fast`` with the SS and FF libraries, the register
       files' typical views in both
   * - floorplan
     - outline, pins, scan flops, macro row, tap cells and grid by our hooks
   * - placement
     - timing-driven global placement at a target density of 0.60, resizing,
       detailed placement, and a summary of area, slack per clock and drop
   * - routing
     - M2 to M7 for signals, M4 to M7 for clocks

ORFS copies ``SDC_FILE`` into its results folder, where the flow constraints
would not find the files they source. ``flow/flow.mk`` therefore hands ORFS a
one-line file under ``build/flow`` that sources
``constraints/frl_tx_flow.sdc`` where it stands. ORFS reruns a stage when its
inputs change but does not see most of our hooks, so ``flow/flow.mk``
removes a stage's database when one of its hooks is newer, and the flow
restarts there. A change of synthesis settings needs ``make
flow-clean-synth``.

Floorplan check
---------------

``make check-floorplan`` reads the floorplan and placed databases and
``flow/config.mk`` and fails unless every rule below holds. ``make
check-floorplan-bad`` runs it on the same databases damaged in memory by the
case in ``tests/cases``, and passes only if every rule but the inputs fails
with one FAIL line each, 10 lines in all.

.. list-table::
   :header-rows: 1

   * - rule
     - holds when
   * - utilization
     - cells and macros over the core at the start, taps left out, are within
       1 point of 53%, and the setting is 53
   * - aspect
     - the die is 1.6:1 within 1%
   * - macro row
     - groups, order, orientation, row grid and channels are as above, and the
       island pair stands off the row only when the core is too narrow
   * - keep-outs
     - a hard blockage covers every halo and every channel, and no cell
       stands in one
   * - pin edges
     - every signal port is on its edge, lanes run west to east and the link
       clocks sit between lanes 1 and 2
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M7, no signal pin is above it and the supply
       pins are on M9
   * - kept M7 tracks
     - every third track has a die-high obstruction and no supply shape is
       within spacing of one
   * - scan flops
     - every flop but the reset synchronizers' is a scan flop whose SE comes
       from ``scan_en`` through buffers only
   * - spare cells
     - every unit has its spare groups, complete, tied and clocked as in
       Spare cells below, inside its region, with one line for each unit

Results
-------

The figures below come from the last run of ``make check-floorplan`` on the
full RTL, with the flow constraints. Slack is taken at placement with ideal
clocks over both corners. ``signoff run --early`` on the same placed database
passed its placement (taps), constrained, exceptions and sdc checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 19,776 cells and 18 macros, 2,938 um2 of cells
   * - cells after placement
     - 20,976 cells and 1,105 tap cells, 3,363 um2 of cells
   * - die and core
     - 163.296 by 102.060 um, core 158.976 by 97.740 um
   * - utilization
     - 53.45% at the start, 53.79% after placement
   * - SLVT share of placed cells
     - 6.7%
   * - drop estimate, default activity
     - 3.79% on VDD, 2.62% on VSS

.. list-table:: Worst slack at placement (ps)
   :header-rows: 1

   * - clock
     - setup
     - hold
   * - vclk
     - 150.9
     - -15.4
   * - aclk
     - 440.5
     - 0.4
   * - lclk_hi
     - 472.8
     - 43.2
   * - lclk_lo
     - 1272.3
     - 1525.3
   * - lclk
     - 464.6
     - 12.6
   * - scan_clk
     - 1576.2
     - -15.4
   * - all groups, crossing bounds included
     - 150.9 (TNS 0)
     - -15.4

The floorplan check gave 9 passed and 0 failed on these databases, and 1
passed and 8 failed on the damaged case. It has since gained a supplies rule
(every cell and macro on VDD and VSS, both nets gridded) and a spare cell
rule, so the damaged case must now give 10 FAIL lines.

Clock sources
-------------

Global placement pulls the clock switch and the test muxes toward the logic
on their selects; in the run above it left the switch 55 um west of the
``lclk_hi`` and ``lclk_lo`` pins, so the lclk tree would start far from the
centre of its loads (clock-tree trial ``cts_01``). ``flow/clock_sources.tcl``
runs after global placement and moves each source group whole to just inside
the core edge at its pins: the switch to the middle of the south edge, the
vclk and aclk muxes under their north pins. Detailed placement legalizes
them. The move left the placed timing within a few picoseconds.

Spare cells
-----------

The base carries groups of unused cells, so that a late functional change
can be made in the metal and via layers alone while the base layers stay
frozen. ``flow/spare_cells.tcl`` adds them right after global placement, in
the same session as the clock source move, and the detailed placement
legalizes them with every other cell. Each group holds the mix below and a
tie cell of its own (``TIELOx1``) whose net, ``spare_<unit>_<k>_tie_lo``,
holds every input of the group low, flop D pins included. Every gate output
is open. Gates, tie cells and tie nets are ``dont_touch``, so repair neither
sizes nor removes them.

.. list-table:: One group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a new register, already clocked and on a scan chain
   * - ``NAND2x1``
     - 2
     - gating and decoding
   * - ``NOR2x1``
     - 2
     - gating and decoding
   * - ``INVx1``
     - 2
     - polarity
   * - ``AOI22x1``
     - 1
     - a select or a wider term in one cell
   * - ``OAI22x1``
     - 1
     - the same in the other polarity
   * - ``AO22x1``
     - 2
     - a 2-input multiplexer, with one inverter for the select
   * - ``XOR2x1``
     - 1
     - a compare or parity bit
   * - ``BUFx2``
     - 1
     - a drive for a long new net
   * - ``HB1xp67``
     - 1
     - hold delay on a new short path
   * - ``TIEHIx1``
     - 1
     - a constant 1
   * - ``TIELOx1``
     - 1
     - a constant 0

The flops are LVT (``_L``) and the other cells RVT (``_R``). A group is 17
cells and its tie cell, 2.158 um2.

Groups and regions
~~~~~~~~~~~~~~~~~~

Synthesis is flat, so only the registers keep their unit's name. A register
belongs to the unit whose instance name it starts with, and each
combinational cell to the unit of the register that it reaches through the
fewest cells, found by a walk back from every D pin at once. Each unit gets
``max(1, round(20 n / N))`` groups, where ``n`` is its own cell count and
``N`` that of all eleven units, and ``u_regs`` and ``u_training`` get two
more each, because a change of the register map or of the training sequence
lands there. A unit's cells are sorted west to east and cut into as many
equal runs as it has groups, and each group is placed as a block two rows
high at the median x and median y of its run. The block is about 4.0 um
wide.

.. list-table:: Groups in trial ``t19`` (placed database ``3_place.odb``)
   :header-rows: 1

   * - unit
     - cells
     - groups
     - spare flop clock
     - region (um)
   * - ``u_packer``
     - 3,878
     - 4
     - vclk
     - 13.3 to 137.7, 16.9 to 91.7
   * - ``u_video_fifo``
     - 2,056
     - 2
     - lclk
     - 18.2 to 154.0, 13.4 to 84.7
   * - ``u_island_fifo``
     - 3,505
     - 4
     - lclk
     - 76.2 to 142.8, 68.7 to 99.9
   * - ``u_scheduler``
     - 4,142
     - 4
     - lclk
     - 50.0 to 131.6, 6.6 to 97.9
   * - ``g_lane[0]``
     - 835
     - 1
     - lclk
     - 20.1 to 58.8, 2.2 to 19.3
   * - ``g_lane[1]``
     - 839
     - 1
     - lclk
     - 47.6 to 88.9, 2.2 to 15.8
   * - ``g_lane[2]``
     - 843
     - 1
     - lclk
     - 83.0 to 120.0, 2.2 to 16.3
   * - ``g_lane[3]``
     - 842
     - 1
     - lclk
     - 105.9 to 142.4, 2.2 to 19.3
   * - ``u_link_regs``
     - 164
     - 1
     - lclk
     - 11.6 to 64.0, 5.0 to 28.8
   * - ``u_training``
     - 749
     - 3
     - aclk
     - 2.2 to 28.5, 19.3 to 88.2
   * - ``u_regs``
     - 768
     - 3
     - aclk
     - 2.2 to 20.2, 65.5 to 96.3
   * - total
     - 18,621
     - 25
     -
     -

The cell counts are those that the flow printed for each unit. The regions
are those of the floorplan check below, x and then y. The video and island
FIFOs take lclk because most of their flops are on the read side.

On the same database the 25 groups hold 450 cells and 53.95 um2 by the LEF
sizes of their masters, 0.35% of the 15,538.3 um2 core and 1.6% of the
3,383.8 um2 of standard cells (tap cells left out). The spare flops add 50
clock sinks.

Spare flops
~~~~~~~~~~~

The spare flops are clocked in the base by the root of their unit's clock,
the source that most of the unit's flops reach through buffers, inverters and
clock gates. Their SE is on ``scan_en``, and ``flow/scan_stitch.tcl``
stitches them into that clock's chains like every other flop. A change that
needs a register then connects only D and QN. No clock net, clock tree or
scan chain changes, so the tree stays frozen and the new register is shifted
and captured by scan from the start. The cost is two clock sinks a group.
Their D pins are tied low, so
their outputs are known one clock after any start. The flops are left free of
``dont_touch``, because a ``dont_touch`` pin on ``scan_en`` or on a clock net
stops the repair's buffering and the tree builder.

Check
~~~~~

The spare cells rule of the floorplan check reads the placed database and
prints one line for each unit, with its group count, its region and its clock
source, and a last line with the totals. A unit fails when:

- it has no group, or fewer than three for ``u_regs`` and ``u_training``
- a group lacks its tie cell, or its cells differ from the mix by master
- a cell is unplaced, off the core or outside its unit's region
- an input of a gate, or a flop's D, is off the group's tie net, the tie
  net reaches a cell of another group, or a gate output drives anything
- a flop's SE does not come from ``scan_en`` through buffers, or its clock
  does not come from the source that most of the unit's flops have

The region of a unit is the box that holds the middle 90% of its flops (found
by name) in x and in y, grown by 5 um on every side. The trim keeps the few
flops that stand far from their unit, such as synchronizer stages at the
other end of a crossing, from stretching the box. The margin is the width of
a group (about 4.0 um) and 1 um for the legalizer. On ``t19`` the farthest
spare cell stood between 2 and 3 um outside its unit's trimmed box, in
``u_regs`` group 2. The last line fails on any instance or net named
``spare_`` that belongs to no group.

The damaged case removes every cell and net of ``u_training``'s groups. On
``t19`` we ran both cases with the trial's floorplan and placed databases
outside make: the check gave 22 passed and 0 failed, and 12 passed and 10
failed on the damaged case, the spare cells rule failing only on
``u_training`` with 0 groups. A separate edit in memory, not kept in
``tests/cases``, broke each of the other conditions above once in a
different unit, and each unit it touched failed with the expected reason.

Open points
~~~~~~~~~~~

- The regions of the units that span both bands (``u_packer``,
  ``u_video_fifo``, ``u_scheduler``) cover most of the core, so the rule can
  only catch a group that lands far from its unit there. On ``t19`` groups 1
  and 2 of ``u_scheduler`` stood 14 um from the nearest scheduler flop. They
  stand at the median of runs of the scheduler's cells, most of which are
  combinational, and the check knows a unit only from its flop names, so it
  cannot tell whether the scheduler's logic is near them. We have not looked.
- The check does not recompute the number of groups from the cell counts.
  It only requires the minimum.
- The damaged case in ``tests/cases`` tests only a missing unit. The other
  conditions failed only under the separate edit above.
- The figures above come from a trial, not from a clean run of ``make
  place``.

Clock trees
-----------

``lclk`` and ``vclk`` each get a designed trunk (``flow/clock_tree.tcl``): a
root buffer beside the source, an H-tree of four levels over the sinks'
box, and 16 taps, below which the tree builder makes the local trees; early
tap groups then get delay buffers (``flow/clock_balance.tcl``). The builder
makes the whole ``aclk`` tree. Every cell that carries a clock is SLVT,
because the insertion targets bind: the switch's test muxes, gates and OR,
the ``vclk`` and ``aclk`` test muxes, the trunk and the builder's buffers
(``flow/cts.tcl``).

In ``shift`` one clock reaches every tree, so the insertion of all of them
is set by the slowest, ``lclk`` behind the switch:

- Each test mux takes ``scan_clk`` from a buffer of its own at the pin. The
  switch's pair sits beside it, and the ``vclk`` mux 100 um north and the
  ``aclk`` mux 175 um away are driven by chains of trunk buffers at most
  50 and 40 um apart (one and four buffers between pin and mux). Up to
  ``route_07`` one buffer drove the ``vclk`` mux the whole way; its delay
  came out 70.1 ps in ``route_06`` (routed on M7) and 103.9 ps in
  ``route_05`` (on M5) from the same placement. ``route_08`` had a chain at
  40 um, two buffers between, which came out 103.6 ps (on M5).
- The entries of the faster trees then get delay buffers on their
  ``scan_clk`` inputs until the middle of each tree's arrivals (halfway
  between its earliest and latest register) meets the latest middle, whole
  buffers only, so that none passes it. The spread over the domain is then
  the widest tree's own skew, and a narrow tree ends lower than if the
  latest arrivals met: in ``route_08``, which met at the latest arrivals,
  ``aclk`` (24 ps of skew) ended 358.0 ps after the pin.

- No entry takes a buffer that would carry its tree's latest sink more than
  half a buffer past the latest sink of all three trees before padding. A
  wide tree then stops short of the others' middle: in ``route_12`` ``vclk``,
  45 ps wide on the estimate, stayed 21.8 ps short of ``lclk``'s middle,
  where one more buffer would have put its latest sink at 330.1 ps against
  ``lclk``'s 319.2 ps (SS, placement estimate).

The entry buffers stand only on the ``scan_clk`` inputs of the test muxes,
so they delay no functional tree.

A clock gate whose registers spread over a wide region joins the trunk at a
high node, behind a chain of trunk buffers for the stages it skips, and the
builder then gives it a tree of its own over that region, deeper than a
tap's. The packer's word gate (256 registers along the whole video band)
reached its registers from 243.5 to 282.8 ps at SS in ``route_11``, while
every tap group ended by 271.0 ps, so that one group set ``vclk``'s
insertion. The group balance now first takes chain buffers off such a gate,
last first, until its latest sink comes within half a buffer of the tap
groups' latest, and pads no register group past that ceiling. In
``route_12`` the word gate lost two of its three chain buffers.

The clock switch's two flops and lockup latch on each side took the test
mux outputs ahead of the switch, so under ``scan_clk`` they saw the clock
about 66 ps after its pin and the trees after 266 to 347 ps (``route_06``).
They now stand behind a chain of delay buffers that brings their mean
arrival to the middle of the trees' arrivals; the clock gates stay on the
mux outputs (``flow/clock_balance.tcl``). ``route_07`` first ran this, and
its sign-off failed on the lockup bound of ``full``, which found its latches
by the cell name DLLx1 while repair had resized the ``lclk_lo`` side's
latch to DLLx2. The bound now finds them by the name that
``flow/scan_stitch.tcl`` gives them, ``scan_lockup_*``.

Open points
-----------

- The scan chains are not stitched, so every SI pin is open and the flow
  warns of 4,859 floating pins.
- Pin access and routing in 3.1 um pin channels, with every third M7 track
  kept, have not been tried. Global routing is the next stage.
- Hold at placement is timed with ideal clocks and is not repaired before the
  clock tree.
- The drop estimate is above the 2.5% limit with default activity, and rests
  on typical-only macro views. It has not been run with the workload.
- The bands are not fenced. The packer's write slices, the read slice
  registers and the lanes find their places by global placement alone.

Scan
----

Every scan flop is stitched into one of eight chains, ``scan_in[k]`` to
``scan_out[k]``, by ``flow/scan_stitch.tcl``. ``flow/cts.tcl`` sources it in
the tree stage on the placed flops, before the trunks are built, so that the
lockup latches become sinks of the trees like the flops; the latches and port
cells are legalized with the trunk buffers. SE was tied to ``scan_en`` by the
floorplan hook.

In test mode ``scan_clk`` reaches the flops through five clock trees:

.. list-table::
   :header-rows: 1

   * - tree
     - root
     - scan flops
   * - vclk
     - ``u_vclk_mux``
     - 1,566
   * - aclk
     - ``u_aclk_mux``
     - 283
   * - lclk, lane clock gates included
     - the switch's OR gate
     - 3,006
   * - lclk_hi side of the switch
     - ``u_hi_test_mux``
     - 2
   * - lclk_lo side of the switch
     - ``u_lo_test_mux``
     - 2

The hook names each tree by the functional clock ports that reach its root.
The chains follow these rules:

- A chain stays inside one clock family, vclk with aclk or the three link
  clocks. The flow constraints leave ``scan_en`` free, so a hop between
  unrelated clocks would be timed as a functional path. The chains are shared
  out by flop count, three to vclk and aclk and five to the link clocks, so
  the lengths differ by 15 flops rather than one.
- Each tree is walked from east to west in columns of 4.32 um, up one column
  and down the next, and each chain takes a run of that order. The walk ends
  near the aclk logic and the scan pins, which keeps the hop into aclk and the
  chain ends short.
- Where a chain passes from one tree to another, a lockup latch (``DLLx1``,
  open while its clock is low) on the launching flop's clock net holds the bit
  for half a cycle. The latches are named ``scan_lockup_*`` and listed under
  ``[[allow]]`` in the sign-off configuration.
- The switch's enable flops take the falling edge (``SDFLx1``). Each heads a
  chain, followed by the rising-edge flop of its side and a lockup latch into
  lclk. A falling-edge flop behind a rising-edge flop would take the same bit
  in the same cycle, so it could never be loaded on its own.
- The first stage of every ``frl_sync`` is followed on its chain by its own
  second stage, so it feeds nothing but the next flop and never ends a chain.
  The 12 reset synchronizer flops have no scan twin and stay off the chains.
- SDFH and SDFL have QN only, so every flop inverts and a chain with an odd
  number of flops returns its pattern inverted.
- The RTL ties each ``scan_out`` to a tie cell of its own. The hook removes
  the tie cell and drives the port from an AND2 of the chain's last flop and
  the buffered ``test_mode``, so ``scan_out`` stays low in operation as in
  the RTL. Each ``scan_in`` gets a BUFx2 beside its pin.

The hook prints a chain summary and writes it to ``scan_chains.txt`` in the
flow's reports folder.

Once the trees are built and balanced, ``flow/scan_reorder.tcl`` (sourced by
``flow/post_cts.tcl`` before the hold repair) orders each chain again by
clock arrival, because a flop's ``QN`` drives the next ``SI`` directly and a
hop to a flop whose clock comes later needs hold buffers: in ``route_11``
the scan shift paths held 1,178 hold buffers (``make hold-buffers``).

- The first and the last flop of each run between lockup latches stay, so the
  scan ports, the lockup latches and the chain ends keep their neighbours,
  and the lengths, families and lockups of ``scan_chains.txt`` hold.
- The flops between are put in bands of 4 ps of their late clock arrival at
  SS on the placement estimate, the latest band first, and in nearest
  neighbour order within a band. A hop inside a band sees at most 4 ps of
  skew; a hop to the next band goes to an earlier clock.
- A synchronizer's first stage keeps its own second stage behind it, and a
  run with a falling-edge flop keeps its order.

The hook writes ``scan_order.txt`` beside the chain summary. In ``route_12``
the hops later by more than 4 ps fell from 223 to 15 on the estimate and the
chains' wire from 11,574 to 10,274 um, so the wire column of
``scan_chains.txt`` is that of the location order.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-check`` reads ``SCAN_ODB`` (the placed database unless given)
and writes its netlist with ``write_verilog``. It first traces every chain
back from ``scan_out[k]`` through SI pins, buffers, inverters and lockup
latches, and fails if a chain is open, starts elsewhere than ``scan_in[k]``,
or if a scan flop is on no chain or on two. Icarus then simulates the netlist
with the kit's cell models and our register file models, with ``test_mode``
and ``scan_en`` at 1 and the functional clocks stopped. The kit has RVT
models only, so the script copies them at run time with the module names of
the LVT and SLVT cells. Each chain gets its own LFSR sequence, 512 bits longer
than the longest chain, and each ``scan_out`` must return it after the
chain's shift cycles, inverted where the trace counts an odd number of flops
and inverters. A rising-edge flop adds one shift cycle and a falling-edge
head flop none. A missing database or tool, a netlist or compile error, or a
run without a verdict fails.

``make scan-check-bad`` opens the scan input of the middle flop of chain 3 in
the simulated netlist only, and passes only if the run fails on that chain
alone.

Results
~~~~~~~

The figures below come from a copy of the placed database of the run above,
stitched by the hook outside the flow and legalized with
``detailed_placement`` (largest move 1.0 um), with ``flow/scan.mk`` read
after ``flow/flow.mk``. Wire is the Manhattan sum between neighbours and to
the pins, before buffering.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - shift cycles
     - inverted
     - lockups
     - order
     - wire (um)
   * - 0
     - 616
     - 616
     - no
     - 0
     - vclk 616
     - 2,066
   * - 1
     - 617
     - 617
     - yes
     - 0
     - vclk 617
     - 1,690
   * - 2
     - 616
     - 616
     - no
     - 1
     - vclk 333, aclk 283
     - 1,587
   * - 3
     - 602
     - 601
     - no
     - 1
     - lclk_hi 2, lclk 600
     - 1,710
   * - 4
     - 602
     - 601
     - no
     - 1
     - lclk_lo 2, lclk 600
     - 1,749
   * - 5
     - 602
     - 602
     - no
     - 0
     - lclk 602
     - 1,731
   * - 6
     - 602
     - 602
     - no
     - 0
     - lclk 602
     - 1,525
   * - 7
     - 602
     - 602
     - no
     - 0
     - lclk 602
     - 1,286

``make scan-check`` passed with no wrong bit on any chain, in about two and a
half minutes. ``make scan-check-bad`` saw chain 3 fail with 528 of 528 bits
wrong and the other seven chains pass. With the chain table altered (chain
1 not inverted, chain 5 one cycle longer and chain 6 one shorter), the same
netlist failed exactly those three chains. ``make scan-check`` on the flow's
own placed database, which has no chains yet, failed at the trace of chain 0.

We also timed the stitched copy against the flow constraints at the slow
corner, with placement parasitics and ideal clocks, and without the resizer.

.. list-table::
   :header-rows: 1

   * - figure
     - before stitching
     - after stitching
   * - worst setup slack (ps)
     - 150.9
     - -144.5
   * - worst hold slack (ps)
     - 12.7
     - 12.7
   * - worst scan_clk setup at an SI pin (ps)
     - none
     - 1,627.3
   * - worst scan_clk hold at an SI pin (ps)
     - none
     - 40.6

The setup miss is the hop from vclk into aclk on chain 2, at
``u_training.u_on_hi_sync.first_stage`` behind ``scan_lockup_2_1``. With
``scan_en`` free, OpenSTA times the vclk latch into aclk and borrows across
the latch's open phase. With the trees in the other order the aclk latch
into vclk missed vclk setup by 112.9 ps in the same way. In shift the same hop
has 4.4 ns of slack on ``scan_clk``, and in the full and fallback modes
``scan_en`` is held at 0.

Open points
~~~~~~~~~~~

The hook has run in the tree stage of the flow since ``route_01``
(``flow/cts.tcl``), the lockup latches are listed under ``[[allow]]``, and
sign-off's crossings check passes on the stitched netlist. What stays open:

- The simulation has zero delay and checks shift only. Shift timing rests on
  the shift mode's timing, and capture and fault coverage have not been
  checked.

Hold repair after routing
-------------------------

The tree stage repairs hold in the flow's own session, which holds both
corners and the flow SDC, and stops at its bound of 15% of the instances.
Sign-off then still found hold misses in every mode (``route_02``), so the
routed database gets an ECO stage of its own, ``make eco``, which ``make
final`` runs before fill and GDS:

- ``flow/eco_extract.tcl`` extracts the routed wires with OpenRCX and the
  platform's via resistances, as sign-off does.
- ``flow/eco_repair.tcl`` runs once for each corner and mode, FF before SS
  and ``full``, ``fallback`` and ``shift`` at each. A session holds one corner
  and one mode SDC, because with two corners loaded the generated ``lclk``
  takes the slow corner's latency up to the switch at the fast corner too.
  The ECO's copy of the SEQ views drops the condition on the ICG's GCLK arc,
  so that the lane registers are timed in ``shift`` where ``SE`` is held at 1.
  ``repair_timing -hold`` works with a margin of 20 ps and keeps setup in the
  loaded mode; the routed cells are locked while the new ones are legalized.
  The margin was 12 ps up to ``route_07``. The repair times its new nets on
  the placement estimate, which gives a short net between neighbouring
  cells more capacitance than its routed wire has: ``route_06``'s worst FF
  hold path, ``aclk`` to ``vclk`` through six hold buffers, read 14.4 ps in
  the ECO and 5.7 ps on the routed, extracted database.
  Each session reads the parasitics before the mode SDC, as sign-off does,
  because the port budgets follow the mean clock arrival when the SDC is
  read. Up to ``route_08`` the SDC came first, so the input budgets rested
  on the placement estimate of the clock nets, and ``route_08``'s worst
  ``shift`` hold path at FF, from the input ``scdc_status[2]``, read
  14.3 ps in the ECO and 4.6 ps at sign-off.
- ``flow/eco_route.tcl`` routes the whole design globally again, because the
  nets that the repair sessions made have no guides in the database, then
  removes the wires of the nets on every new or resized cell and on the
  cells within 0.5 um of one, in its row and the rows above and below, and
  routes them in detail with the flow's settings; the routing of every other
  net is kept. A detailed route that stops on a pin without access point
  (DRT-1231) is repeated with that pin's net added, up to three attempts.
  The fillers are placed again at the end.

The result replaces ``5_route.odb``, from which the flow's finish stage
writes ``6_final.odb`` and the GDS. In ``route_05`` the ECO added 525 cells
(319 of them for ``shift`` capture paths at FF, which the flow leaves to
it), routed 2,461 nets again in two attempts, the second after a DRT-1231,
and sign-off found hold met in every mode and corner (worst +5.0 ps at FF,
on a register file input); ``route_03`` records the tries that led to this
routing session.
