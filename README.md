# Baraboo-FRL

Baraboo-FRL is the FRL transmit link layer for one output port of an HDMI 2.1
switch hub. It takes one pixel per `vclk` cycle (1188 MHz) and data-island
packets from the hub fabric, buffers them across to the link clock in 18
two-clock register-file macros, and drives four (or three) PHY lanes with
scrambled, Reed-Solomon protected, 16b18b-encoded characters. A training
controller on `aclk` trains the link from the sink's SCDC status and steps the
rate down from 4x12 to 3x3 Gbps on failure, switching the link clock without a
glitch while the video FIFO keeps filling. The block, `frl_tx`, is hardened
flat in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks.

![routed frl_tx](runs/images/route_18.png)

## Status

**Release 1.6** is release 1.5 with the mend of one RTL fault (design
review R51), laid out in one new run, `route_18`. Its source is `rtl/` with
the patch series `eco/lowest_rate`, `eco/repairs`, `eco/repairs_1_5` and
`eco/repairs_1_6` applied in that order (`make eco-src` writes it to
`build/eco/src`). `rtl/` and the locked `tb/` stay release 1.3's; the flow,
`signoff/frl_tx.toml` and the bench copy read the patched source.

- The video FIFO clears each unit once it has been read, in `vclk` cycles
  without a write, and offers only cleared space as room, so the zero words
  that short DE runs owe need no writes. A reset or flush makes the whole
  FIFO room at once: until every row has been written or cleared, the first
  write into a row fills the rest of it with zeros, untouched rows are
  cleared in cycles without a write, and the crossing to `lclk` waits at
  the first row that may still hold old data. Short DE runs lose no line
  while the FIFO has room, however many come in a row, from the first cycle
  after a reset, at every `PACK_WIDTH`.
- The scheduler selects its characters straight from the register files'
  read data and registers only the four it sends, in place of 1024 read
  registers, which made room for the mend in the fixed outline.

Release 1.6 is the commit whose message begins "Release 1.6"; on
`route_18`'s database `signoff run --release` gives **SIGNOFF PASS** (29
checks).

Every figure in this section comes from run `route_18`
(`runs/route_18.rst`): `make final` of f92c1a5 with an empty `build/flow`
and 8 threads (stopped in the tree stage, mended at 522fd50 and resumed
from the placed database), then `make signoff` on the same inputs at
b9d2699: **SIGNOFF PASS** (28 checks) in `full`, `fallback` and `shift`,
every own check passes, and every target below is met but one of the power
and area job: the `scan_clk` skew over every sink is 78.6 of 80 ps, 1.4 ps
inside its limit against the 10 ps margin that the job set.

**Release 1.5** is commit d27c3b7 (`route_17`).

**Release 1.4** is commit 88f5d7d (`route_15`). The metal-only ECO of
`route_13` that first carried `CTRL.LOWEST_RATE` (`eco_01`,
`runs/eco_01.rst`) failed sign-off (`electrical`, `equiv`) and is not
needed by any later layout; its scripts (`eco/metal.mk`,
`eco/map_change.py`, `eco/apply_change.tcl`, `eco/change_timing.tcl`,
`eco/compare_lef.py` and `signoff/frl_tx_lowest_rate.toml`) stay in the
tree outside the build and CI and run at commit 7f84853.

**Release 1.3** is commit 523f859 (`route_12`, flow of 2be68d7); release
1.2 was commit 9ed3e45 (`route_11`), release 1.1 commit 6d7a600
(`route_09`, flow of 2c8947e) and release 1.0 commit 9c035aa (`route_06`).
Each stays buildable from its commit.

**RTL freeze**: the RTL was frozen at efcde84. The changes since, each with
its reason from a report, a review or a failing test: 297198c registers the
packer's character hits once, so that sign-off's `rtl` check can pair every
register; 5a3294c clocks each register file port through its own clock gate,
because the register files' clock pins drew 89.6 of route_09's 156.9 mW;
`eco/lowest_rate/rtl.patch` adds the field (design review R32 to R41);
`eco/repairs/rtl.patch` mends the faults of design review R42 to R48;
`eco/repairs_1_5/rtl.patch` those of R49 and R50; and
`eco/repairs_1_6/rtl.patch` that of R51.

| target | specification | measured (`route_18`) |
|---|---|---|
| setup, every mode and corner after routing | met | met; worst +23.7 ps (SS, `full` and `fallback`), +762.5 ps in `shift`; TNS 0 |
| hold, every mode and corner after routing | met | met; worst +10.9 ps (FF, every mode), +18.3 ps (TT), +29.4 ps (SS) |
| `shift` capture paths between trees | met | timed (`scan_en` free); no miss (`make capture-pairs`) |
| slew, capacitance, port buffers | Liberty and SDC limits | met (sign-off `electrical`, 19 of 19 items) |
| starting utilization | 53% (own check: within 1 point) | 52.70% |
| clock skew per domain and mode | 80 ps | `aclk` 22.4 ps, `lclk` 66.6 ps, `vclk` 31.1 ps; `aclk` and `vclk` as one group 46.9 ps; under `scan_clk` 66.6 ps over the three trees, 78.6 ps over every sink |
| clock insertion | 350 ps; 400 ps `lclk` | `full`: `aclk` 245.5 ps, `lclk` 322.2 ps, `vclk` 269.9 ps; under `scan_clk`: `aclk` 341.3 ps, `lclk` 353.4 ps, `vclk` 330.5 ps |
| static IR drop | 2.5% per rail | 0.42% (2.94 mV), worst rail (sign-off, bench workload) |
| DRC, LVS | clean | 0 DRC on the deck's windows; 0 shorts, 0 opens, 0 unlabelled ports (no LVS deck in the kit: metal traced to pins) |
| routing | no overflow; signals to M7, M8 and M9 power | 0 detailed route violations; signals up to M7, supply pins on M9 |
| die area | at most 16,667 um2, 1.6:1 | 163.296 by 102.060 um = 16,666.0 um2 (fixed since RTL freeze) |
| cells | 23,500 after routing | 21,403 at synthesis, 22,979 after routing (468 spare cells included) |
| hold buffers | at most 1,000 | 652 (110 tree, 542 ECO) |
| power | at most 80 mW | 69.6 mW on the bench workload (57.4 mW of it in the register files) |
| SLVT share of cells | at most 35% | 8.75% |
| switch on its synthesized netlist, 1,000+ switches each way | no phase under 750 ps, done within 8 `lclk_lo` cycles | 750 ps, 3.09 cycles, at six source pairs |
| four-state run after reset | no control output unknown | final netlist: none (15,067 samples) |
| Gray pointer buses | 841.75 ps delay, 150 ps skew | worst 207.4 ps delay and 99.9 ps skew (island write) |
| scan shift through all 8 chains | passes | passes |
| bench `lost_pixels`, `lane_bubbles` (4K120 at 4x12) | 0, 0 | 0, 0 |
| mutants caught | 85%, 70% in control | 28 of 30 (93.3%), 20 of 20 in control (100%) |
| coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches |
| clock figures inside their limits | at least 10 ps | 1.4 ps worst (`scan_clk` skew over every sink, 78.6 of 80 ps), missed |

### Power and area job (releases 1.2 and 1.3)

| figure | `route_09` | target | `route_11` (release 1.2) | `route_12` (release 1.3) |
|---|---|---|---|---|
| power, bench workload | 156.9 mW | at most 80 mW | 68.9 mW | 68.7 mW |
| hold buffers, flow and ECO | 5,043 | at most 1,000 | 2,061 | 738 (one of them the ECO's slew buffer) |
| cells after routing | 27,175 | at most 23,500 | 23,217 | 21,875 |
| setup WNS at SS, every mode | +40.5 ps | not below +40.5 ps | +118.0 ps | +102.4 ps |
| hold WNS at FF, every mode | +11.7 ps | at least +10 ps | +9.1 ps (`shift`) | +10.8 ps |
| skew and insertion, every domain and mode | 7.8 ps worst margin | at least 10 ps margin | 4.6 ps (`vclk` under `scan_clk`) | 11.1 ps (`scan_clk` skew, 68.9 of 80 ps) |

Power by group, hold buffers by cause and the register file clock pins
against their writers, before and after, are in `runs/route_11.rst` and
`runs/route_12.rst`. Release 1.3 met the three targets that release 1.2
missed by hold met through order and clock arrival rather than by buffers:
the scan chains ordered again by clock arrival once the trees exist, the
data input ports' buffers made hold buffers, the packer's word gate taken
off two trunk stages so that `vclk` no longer sets the insertion under
`scan_clk`, and an ECO that repairs at 11 ps and then again at 11.5 ps on
its own extracted result (`doc/plan.rst`, `doc/floorplan.rst`).

## Closed and open

Open:

- The `scan_clk` skew over every sink is 78.6 ps (`route_18`), 1.4 ps
  inside the 80 ps limit against the 10 ps margin that the power and area
  job set, and `aclk`'s insertion under `scan_clk` is 8.7 ps inside its
  limit: the `lclk` balance hangs the scheduler's new select registers
  63.3 ps down a balance branch, the latest sinks under `scan_clk`, while a
  register file's read clock is the earliest. The flow was not run again
  for it.
- `route_17`'s mutant draw let through `ROOM_OFFSET` one lower in the
  FIFO's room for a cycle without a write, which lets a write or a line
  start in one unit nearer the full FIFO. No bench run fills the FIFO to
  that exact limit; a test that does is still to be written.
- The row mark of row 0 inverted (`mark_row == ROW` in the FIFO) passes the
  bench; by reading it has no effect, since the scrub clears row 0 before
  the first write can reach it, but no check proves that.
- The locked bench (`tb/`) fails 7 of its 12 runs on the release 1.6 RTL
  (`make eco-bench-locked`), because the `LOWEST_RATE` field lies in byte 0
  of `CTRL` beside `LINK_EN` (design review R32); the bench copy passes.
- The synchronized resets of `vclk` and `aclk` and the FIFO flush now
  assert at a clock edge through one register stage after an asynchronous
  first stage, so an assertion close to that edge has one cycle to resolve,
  as a release has.
- Widths 128 and 192 are simulated only (bench copy, `make eco-bench-pack`
  and the unit simulations); no layout is made at either.
- The reference model (`model/`) keeps patterns and FFE levels in three
  cases where the RTL clears or keeps them otherwise (verification notes);
  no fixed case reaches them.
- The metal-only ECO of `eco_01` stays failed (`electrical`, `equiv`); it is
  not needed by release 1.6's layout.
- The scan entry balance rests on a placement estimate that reads each tree
  up to 11 ps off after routing (`doc/plan.rst`); the flow does not correct
  it. The narrowest clock margin is the `scan_clk` skew over every sink.
- The register file views are typical only (derated 10%), so every figure
  that rests on them (hold at their inputs, power, IR drop) is an estimate.
- Scan does not test the 36 register file clock gates' enables (R29,
  `doc/integration.rst`).

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`,
  `doc/constraints.rst`, `doc/floorplan.rst`), review table R1 to R51
  (`doc/design_review.rst`; R26 to R31 from a reading of the register file
  clock gating, R32 to R41 from a reading of `LOWEST_RATE`, R42 to R48 from
  a check of the release 1.4 RTL against the specification, R49 and R50
  from the same check of release 1.4's source, R51 from that of release
  1.5's source), integration
  notes for the hub's top owner (`doc/integration.rst`). The specification
  states the reset edges of every ready output and of the state behind it,
  the pass, stop, flush and request latencies, the FIFO capacity by
  `PACK_WIDTH`, and when each count moves.
- Release 1.6's RTL (patch `eco/repairs_1_6`): a short DE run right after
  a reset or flush costs no line, because the whole FIFO is room at once and
  old data is cleared or filled before the crossing passes it (rule
  `reset_room` after a `vclk` and an `lclk` reset, with the macros cleared
  and with old data in them, and `make eco-bench-pack`, which fail on
  release 1.5's source).
- Release 1.5's RTL (patch `eco/repairs_1_5`): short DE runs in a row keep
  every line while the FIFO has room, since the FIFO clears what has been
  read and a hole needs no writes (rule `short_lines` and `make
  eco-bench-pack`, which fail on release 1.4's source); a rate word that an
  `lclk_rst_n` cuts never reaches `phy_rate` (rule `rate_reset`, an
  assertion swept in 0.25 ns steps across the cycles before three rate
  changes, which fails on release 1.4's source in one `lclk` cycle of
  offsets in each sweep).
- Release 1.4's RTL (patches `eco/lowest_rate` and `eco/repairs`):
  `CTRL.LOWEST_RATE`; the PHY controls on the edge of their word's first
  characters; patterns cleared when TRAIN or RUN is left; PARK waiting for
  a relock; one SRL a flush; a short DE run's zero words left as a hole, so
  no line is lost to a short blanking; the same line format at `PACK_WIDTH`
  128, 192 and 256; reset assertion at a clock edge for `vclk`, `aclk` and
  the FIFO flush. Each fault has a rule in the bench copy's run `rules`
  (or `make eco-bench-pack`) that fails on the source without the mends;
  `make reset-reach` finds 26 places where an asserted reset reached state
  it does not reset before the mends and none after, and fails on its bad
  case.
- Spare cells in the base: 26 groups, 468 cells, 56.10 um2 (0.36% of the
  core) in `route_18`, placed after global placement by `flow/spare_cells.tcl`, counted by
  the floorplan check (`doc/floorplan.rst`).
- Murphi models of the rate change and the read pipeline (`make model`), the
  Python reference model and its fixed cases (`make cases`).
- RTL of every unit at full size with unit benches; the top-level testbench
  (locked since release 1.1) with 12 runs, and its copy for the release
  source with 12 runs (run `rules` holds 16 rules), passing, with mutants
  and coverage in CI.
- Constraints for `full`, `fallback` and `shift`; the flow from synthesis to
  GDS with our own floorplan (outline fixed at 163.296 by 102.060 um),
  macro, pin, tie cell, power grid, M7 track, scan replacement and
  stitching, clock trunk, register file gate, `aclk` group, scan entry and
  group balance, scan order, port delay cell and repair hooks; the CI
  floorplan check. Stages rerun only when their inputs' content changes.
- The power and area job, every target met in `route_12`: power from 156.9
  to 68.7 mW, hold buffers from 5,043 to 738, cells from 27,175 to 21,875,
  setup at SS +102.4 ps, hold at FF +10.8 ps in every mode, every clock
  figure at least 11.1 ps inside its limit.
- Hold met by order and clock arrival where it can be: the register files'
  inputs by their clock lead, the scan chains ordered by clock arrival after
  the tree (hops later by more than 4 ps from 223 to 15), the data input
  ports' own buffers as hold buffers (161 of the 173 that have a buffer). The tree stage's repair
  stops on any error but its buffer bound.
- The hold ECO on the routed database (`make eco`, run by `make final`), at
  FF and SS in every mode: a first round at 11 ps, then check rounds at
  11.5 ps on the previous round's routed and extracted result (two since
  `route_15`), and slew, capacitance and fanout repaired at SS in each
  round. Its gap to sign-off is reported by `make eco-gap` for every round. The library's hold buffers stay out of the
  repair (`route_10`).
- `aclk` and `vclk` balanced as one group in `full` and `fallback` (own
  clock check).
- Measurements on the routed database, run by `make signoff`: power by
  group, hold buffers by stage and endpoint class, register file clock pins
  against their writers, the scan entry estimate against the extracted
  trees, and the ECO's hold against sign-off's.
- `make signoff` from a clean clone, with `route_05` to `route_18` as its
  records. `make views` takes the GDS that `make final` wrote and runs no
  flow stage.
- Hand-off views (`make views`): abstract LEF, netlist, SPEF per corner, GDS,
  timing models per mode and corner (one corner and one mode a session), and
  a plain SDC per mode with a reason above every exception, each read back by
  `make views-check`; `make views-latency` lists the clock latency that each
  timing model carries.


## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3; `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case check, the bench copy with coverage and mutants by `signoff`, the reset reach check and its bad case, the flow through placement, `signoff --early` on the placed database, the floorplan check and the own checks, each check also on its bad case, the `PACK_WIDTH` bench at 128 and 192, and the patched model's self-test |
| `make eco-src` | the release source in `build/eco/src`: `rtl/`, `tb/` and `model/` with the patches of `eco/lowest_rate`, `eco/repairs`, `eco/repairs_1_5` and `eco/repairs_1_6`; every target below that reads the RTL makes it first |
| `make eco-bench`, `make eco-bench-pack` | the bench copy's 12 runs (`signoff run --only lock,design,bench`); the `PACK_WIDTH` top at 128 and 192 |
| `make eco-bench-locked` | the locked bench on the release 1.6 RTL (7 of 12 runs fail, design review R32; outside CI) |
| `make reset-reach`, `make reset-reach-bad` | where an asynchronously asserted reset reaches, through gates, an output or a flop it does not reset (`scripts/reset_reach.py`); the second on a bad case that it must reject |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the release source and bench copy |
| `make report-modes` | setup WNS per clock in each mode on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow stages, each saving its database under `build/flow`; `eco` repairs hold on the routed database and routes the new cells; `final` gives `6_final.odb` and `6_final.gds` |
| `make views` | after `make final`: the hand-off views in `build/flow/views` (abstract LEF, netlist, SPEF per corner, GDS, timing models per mode and corner, and a plain SDC per mode), each read back (`make views-check`); it takes the GDS that `make final` wrote |
| `make views-check-bad` | the read-back check on five damaged views, each of which it must reject |
| `make views-latency`, `make views-latency-bad` | the clock latency on each clock pin of each timing model; the second on a model with one arc taken out, which it must reject |
| `make clock-split`, `make worst-paths`, `make capture-pairs` | reports on the routed database (insertion by stage, three worst paths per clock and mode with the worst each way between `aclk` and `vclk`, shift hold by tree pair) |
| `make hold-buffers`, `make power-groups`, `make macro-clocks`, `make scan-estimate`, `make eco-gap` | measurements on the routed database (hold buffers by stage and endpoint class, power by group, register file clock pins against their writers, the scan entry estimate against the extracted trees, the ECO's hold against sign-off's); `make measure-bad` runs each on a bad input, which it must reject |
| `make signoff` | everything stale to GDS, then `signoff run signoff/frl_tx.toml --record`, the own checks and the reports and measurements above on the routed database (`make own-signoff`) |
| `make final-image` | the routed layout picture |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` is the work folder; nothing in it is committed. A release run
starts on an empty one: `git clone`, then `make signoff` and `make views`.
On this machine (15 cores, 8 threads for the flow) `make signoff` took
about 142 minutes for release 1.6 (`route_18`: 120 for `make final` in two
parts, 22 for sign-off and the own checks, beside bench runs for part of
the time), 140 for release 1.5, 138
for release 1.4's first layout and 121 for release 1.3; on another machine
release 1.1 took 2 h 59 min, so the time depends on the machine. `make signoff` ends with an
error while an own check misses, after every check and report has run; the
sign-off figures are in `build/signoff/frl_tx/report.json` and the own
results in `build/own`. `make ci` took 12 minutes (12 min 12 s) at 8023576 on a clean clone.
