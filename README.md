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

![routed frl_tx](runs/images/route_12.png)

## Status

**Release 1.4 is not made yet.** The main branch carries the work towards
it: spare cells in the base and a late change, `CTRL.LOWEST_RATE`, made as a
metal-only ECO on them (`eco/`, `make eco-*`). The latest release is 1.3,
commit 523f859; it stays buildable from that commit, and the figures in this
section and in the targets table below are still release 1.3's.

State of the work (runs `route_13` and `eco_01`, records in `runs/`):

- Base with 25 spare groups (450 cells, 53.95 um2, 0.35% of the core),
  `route_13`, one `make signoff` from a clean clone of commit a4e7ab5 with an
  empty `build/` and 8 threads (100 min): **SIGNOFF PASS** (27 checks) in
  `full`, `fallback` and `shift`, every own check passes. Power 68.9 mW, 720
  hold buffers, 22,339 cells after routing, setup +112.5 ps at SS, hold
  +10.9 ps at FF in every mode. One target of release 1.3 is missed by
  0.4 ps: the `scan_clk` skew over every sink is 70.4 ps, 9.6 ps inside its
  80 ps limit against the 10 ps margin asked for.
- ECO of the change on `route_13` (`eco_01`, commit 7df600d): 51 gates and
  3 flops on spare cells, 113 nets rerouted, no cell added, removed or
  moved, 0 routing violations. `signoff run signoff/frl_tx_lowest_rate.toml`
  gives **SIGNOFF FAIL**: `frozen`, `rtl`, `bench`, `gatesim`, `mutants`
  and timing pass, `electrical` fails (8 spare gate inputs over the 320 ps
  slew limit at SS, worst 355.7 ps, on long ECO nets to distant spares, and
  3 `s_axi_araddr` inputs that reach a spare gate without the port's
  buffer), and `equiv` ends with 31 island FIFO registers undecided against
  the separately synthesized patched netlist.
- The frozen bench fails 7 of its 12 runs on the patched RTL, because the
  requested field lies in byte 0 of `CTRL` beside `LINK_EN` (Design review,
  R32); the bench copy passes all 12 of its runs.

**Release 1.3** is commit 523f859. Its flow,
constraints and scripts are those of commit 2be68d7, which made run
`route_12`: `signoff run` gives **SIGNOFF PASS** (27 checks) in `full`,
`fallback` and `shift`, and with `--release` **SIGNOFF PASS** (28 checks).
Every own check passes, and every target of the power and area job is met:
68.7 mW, 738 hold buffers (737 from the tree stage and the ECO, one slew
buffer of the ECO), 21,875 cells, setup +102.4 ps at SS, hold
+10.8 ps at FF in every mode, and at least 11.1 ps to the limit of every
clock figure. Since 2be68d7 only documents, records and the timing models' latency
report (`make views-latency`: `flow/views.mk`, `scripts/model_latency.py`)
have changed.

Release 1.2 was commit 9ed3e45 (`route_11`), release 1.1 commit 6d7a600
(`route_09`, flow of 2c8947e) and release 1.0 commit 9c035aa (`route_06`);
each stays buildable from its commit.

Every figure below comes from run `route_12` (`runs/route_12.rst`): one
`make signoff` from a clean clone of commit 2be68d7 with an empty `build/`
and 8 threads, through the hold ECO, GDS, `signoff run signoff/frl_tx.toml
--record` in `full`, `fallback` and `shift`, and the own checks and reports.
It took 121 minutes on this machine (15 cores), part of it beside a
second run of the flow; release 1.1 took 2 h 59 min on another machine, so
the run time depends on the machine.

**RTL freeze**: the RTL was frozen at efcde84. Two changes followed, each
with its reason from a report: 297198c registers the packer's character
hits once, so that sign-off's `rtl` check can pair every register, and
5a3294c clocks each register file port through its own clock gate, because
the register files' clock pins drew 89.6 of route_09's 156.9 mW.
Later RTL changes need a reason from a report, a review or a failing test.

| target | specification | measured (`route_12`) |
|---|---|---|
| setup, every mode and corner after routing | met | met; worst +102.4 ps (SS, `full`), +121.6 ps (SS, `fallback`), +705.6 ps in `shift`; TNS 0 |
| hold, every mode and corner after routing | met | met; worst +10.8 ps (FF, every mode), +14.6 ps (TT), +21.7 ps (SS); TNS 0 |
| `shift` capture paths between trees | met | timed (`scan_en` free); no miss (`make capture-pairs`) |
| slew, capacitance, port buffers | Liberty and SDC limits | met; worst slew 301.6 ps at SS against 320 ps |
| clock skew per domain and mode | 80 ps | `aclk` 24.7 ps, `lclk` 67.0 ps, `vclk` 43.8 ps; `aclk` and `vclk` as one group 55.5 ps; under `scan_clk` 68.9 ps over the three trees and over every sink |
| clock insertion | 350 ps; 400 ps `lclk` | `full`: `aclk` 228.7 ps, `lclk` 315.1 ps, `vclk` 259.5 ps (`fallback` alike, `lclk` 313.9 ps); under `scan_clk`: `aclk` 335.3 ps, `lclk` 344.0 ps, `vclk` 318.9 ps |
| static IR drop | 2.5% per rail | 0.41% (2.86 mV), worst rail (sign-off, bench workload) |
| DRC, LVS | clean | 0 DRC on the deck's windows; 0 shorts, 0 opens, 0 unlabelled ports (no LVS deck in the kit: metal traced to pins) |
| routing | no overflow; signals to M7, M8 and M9 power | 0 overflow, 0 detailed route violations; signals up to M7, supply pins on M9 |
| die area | at most 16,667 um2, 1.6:1 | 163.296 by 102.060 um = 16,666.0 um2 (fixed since RTL freeze); core 158.976 by 97.740 um |
| starting utilization | 53% | 53.23%; 55.0% after routing (cell and macro area over the core area) |
| cells | 40,000 planned | 19,805 at synthesis, 21,875 placed after routing |
| SLVT share of cells | at most 35% | 9.34% |
| power | no limit | 68.7 mW on the bench workload (55.8 mW of it in the register files: 51.0 mW of their own and 4.8 mW at their pins in the typical views) |
| switch on its synthesized netlist, 1,000+ switches each way | no phase under 750 ps, done within 8 `lclk_lo` cycles | 750 ps, 3.09 cycles, at six source pairs |
| four-state run after reset | no control output unknown | RTL, synthesized and final netlist: none |
| Gray pointer buses | 841.75 ps delay, 150 ps skew | worst 177.1 ps delay (island write), 82.3 ps skew (island read) |
| scan shift through all 8 chains | passes | passes; fails on a cut chain as meant |
| bench `lost_pixels`, `lane_bubbles` (4K120 at 4x12) | 0, 0 | 0, 0 |
| mutants caught | 85%, 70% in control | 27 of 30 (90.0%), 20 of 20 in control (100%); survivors 4 and 9 caught by unit bench copies (`doc/verification.rst`) |
| coverage | 90% of lines and branches | 99.7% of lines (1,071 of 1,074), 99.0% of branches (577 of 583) |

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

Open for release 1.4 (late change on spare cells):

- ECO `electrical`: the map takes the nearest free spare of each kind, and
  with two NAND2 and two NOR2 a group the groups beside `u_regs` and
  `u_training` ran out, so 22 gates went to groups up to 75 um away. The fix
  is a spare drive on long nets, or more 2-input gates per group beside the
  register block and the controller. The input bindings of
  `eco/lowest_rate/change.v` must take the net behind each port's buffer.
- ECO `equiv`: 31 registers of `u_island_fifo.pkt_data` stay undecided; an
  own ABC run with 2,000,000 conflicts did not decide them in 15 minutes
  either. Sign-off's `rtl` check rests the same points on random runs, in
  the base as well. Not yet answered.
- The frozen bench on the patched RTL (`make eco-bench-locked`): 7 of 12
  runs fail, by the register change itself (R32). A listed miss.
- Base: `scan_clk` skew over every sink 70.4 ps, 0.4 ps short of the 10 ps
  margin (the trees carry 50 more sinks, the spare flops).
- `make eco-own` on the ECO database: the switch, four-state, SLVT, Gray
  skew and clock checks in every mode, the scan shift through all 8 chains
  (the three new registers are spare flops already on them) and the worst
  paths pass; `eco-timing` stops on an error of its own script
  (`eco/change_timing.tcl` asks a path end for a method it lacks), so the
  ECO's own timing reading and its gap to sign-off were not made. Not yet
  run: the views of the ECO database (`make eco-views`, which compares the
  abstract with the base's) and the layout picture of the region.
  Integration notes not yet updated for the change.
- Records of `route_13` and `eco_01` are short (see `runs/`).


Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`,
  `doc/constraints.rst`, `doc/floorplan.rst`), review table R1 to R31
  (`doc/design_review.rst`; R26 to R31 from a reading of the register file
  clock gating), integration notes for the hub's top owner
  (`doc/integration.rst`).
- Murphi models of the rate change and the read pipeline (`make model`), the
  Python reference model and its fixed cases (`make cases`).
- RTL of every unit at full size with unit benches; the top-level testbench
  (locked since release 1.1) with 12 runs, passing, and mutants and coverage
  in CI. RTL freeze, with the register file clock gates as its second change.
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
  FF and SS in every mode: a first round at 11 ps, then a check round at
  11.5 ps on the first round's extracted result, and slew, capacitance and
  fanout repaired at SS in each round. Its gap to sign-off is reported by
  `make eco-gap` for both rounds. The library's hold buffers stay out of the
  repair (`route_10`).
- `aclk` and `vclk` balanced as one group, 55.5 ps over every sink of both
  in `full` and `fallback` (own clock check).
- Measurements on the routed database, run by `make signoff`: power by
  group, hold buffers by stage and endpoint class, register file clock pins
  against their writers, the scan entry estimate against the extracted
  trees, and the ECO's hold against sign-off's.
- `make signoff` from a clean clone, with `route_05` to `route_12` as its
  records. `make views` takes the GDS that `make final` wrote and runs no
  flow stage.
- Hand-off views (`make views`): abstract LEF, netlist, SPEF per corner, GDS,
  timing models per mode and corner (one corner and one mode a session), and
  a plain SDC per mode with a reason above every exception, each read back by
  `make views-check`; `make views-latency` lists the clock latency that each
  timing model carries.

Open:

- The scan entry balance rests on a placement estimate that reads each tree
  up to 11 ps off after routing (the means of `vclk`, `aclk` and `lclk`
  by -7.0, -3.2 and -2.2 ps in `route_12`); the cause is
  traced to the layers and detours of the long entry nets
  (`doc/plan.rst`), and the flow does not correct it. The 10 ps margin of
  every clock figure now rests on `vclk`'s lower insertion under
  `scan_clk`; the narrowest is the `scan_clk` skew over every sink, 11.1 ps.
- The ECO's first round reads its own result several ps off once it is
  routed (in `route_12` +9.1 ps in `full` at FF after its repair, +2.2 ps
  once routed and extracted), and the check round makes up for it; the cause (the
  new nets' placement estimate and the rerouting of their neighbours) is
  not removed.
- The register file views are typical only (derated 10%), so every figure
  that rests on them (hold at their inputs, power, IR drop) is an estimate.
- Scan does not test the 36 register file clock gates' enables (R29,
  `doc/integration.rst`).

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3; `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case check, bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check and the own checks, each check also on its bad case, and for the late change the patched copy's bench (`make eco-bench`) and model self-test |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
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
On this machine (15 cores, 8 threads for the flow) that took 121
and 6 minutes for release 1.3, with a second run of the flow beside it for
part of the time, and 86 and 5 minutes for release 1.2 alone; on another
machine release 1.1 took 2 h 59 min, so the time depends on the machine. `make signoff` ends with an
error while an own check misses, after every check and report has run; the
sign-off figures are in `build/signoff/frl_tx/report.json` and the own
results in `build/own`. `make ci` takes about 15 minutes.
