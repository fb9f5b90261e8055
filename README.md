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

![routed frl_tx](runs/images/route_06.png)

## Status

**Release 1.0** is commit 9c035aa: the flow, constraints and scripts of
`route_06` (commit da7daa8, unchanged since) with its run records and notes.

The block is **not signed off**: `signoff run` gives **SIGNOFF PASS** (28
checks, and 29 with `--release`), but the own `clock-check` misses the
`scan_clk` skew in `shift`, as `signoff/pending` lists.

Every figure below comes from run `route_06` (`runs/route_06.rst`): one
`make signoff` from a clean clone of commit da7daa8 with an empty `build/`
and 8 threads, through the hold ECO, GDS, `signoff run signoff/frl_tx.toml
--record` in `full`, `fallback` and `shift`, and the own checks and reports.
The hand-off views were built from its database with `make views`.

**RTL freeze**: the RTL was frozen at efcde84. One change followed, with its
reason from a report: 297198c registers the packer's character hits once, so
that sign-off's `rtl` check can pair every register. Later RTL changes need a
reason from a report, a review or a failing test.

| target | specification | measured (`route_06`) |
|---|---|---|
| setup, every mode and corner after routing | met | met; worst +30.9 ps (SS, `full` and `fallback`, the lockup latch between the `vclk` and `aclk` parts of chain 2 into an `SI` pin), worst register to register +159.0 ps (`vclk`); TNS 0 |
| hold, every mode and corner after routing | met | met; worst +5.7 ps (FF), +19.1 ps (TT), +33.0 ps (SS); register file inputs +10.2 ps at FF above their 50 ps requirement; TNS 0 |
| `shift` capture paths between trees | met | timed (`scan_en` free); no miss, closest +12.8 ps (FF) |
| slew, capacitance, port buffers | Liberty and SDC limits | met; worst slew 294.2 ps at SS against 320 ps |
| clock skew per domain and mode | 80 ps | `aclk` 24.1 ps, `lclk` 34.6 ps, `vclk` 48.8 ps; under `scan_clk` 80.8 ps over the three trees (miss by 0.8 ps) and 281.3 ps over every sink with the clock switch's six registers (miss) |
| clock insertion | 350 ps; 400 ps `lclk` | `full`: `aclk` 147.2 ps, `lclk` 317.6 ps, `vclk` 272.2 ps (`fallback` alike); under `scan_clk`: `aclk` 344.2 ps, `lclk` 347.2 ps, `vclk` 315.2 ps |
| static IR drop | 2.5% per rail | 1.39% VDD, 1.08% VSS (sign-off, bench workload) |
| DRC, LVS | clean | 0 DRC on the deck's windows; 0 shorts, 0 opens, 0 unlabelled ports (no LVS deck in the kit: metal traced to pins) |
| routing | no overflow; signals to M7, M8 and M9 power | 0 overflow, 0 detailed route violations; signals up to M7, supply pins on M9 |
| die area | at most 16,667 um2, 1.6:1 | 163.296 by 102.060 um = 16,666.0 um2; core 158.976 by 97.740 um |
| starting utilization | 53% | 53.46%; 56.9% after routing |
| cells | 40,000 planned | 19,790 at synthesis, 26,026 placed after routing |
| SLVT share of cells | at most 35% | 8.68% |
| power | no limit | 156.8 mW on the bench workload (142.9 mW in the register files' typical views) |
| switch on its synthesized netlist, 1,000+ switches each way | no phase under 750 ps, done within 8 `lclk_lo` cycles | 750 ps, 3.09 cycles, at six source pairs |
| four-state run after reset | no control output unknown | RTL, synthesized and final netlist: none |
| Gray pointer buses | 841.75 ps delay, 150 ps skew | worst 203.1 ps delay (island write), 94.1 ps skew (video read) |
| scan shift through all 8 chains | passes | passes; fails on a cut chain as meant |
| bench `lost_pixels`, `lane_bubbles` (4K120 at 4x12) | 0, 0 | 0, 0 |
| mutants caught | 85%, 70% in control | 28 of 30 (93.3%), 20 of 20 in control (100%) |
| coverage | 90% of lines and branches | 99.7% of lines (1,071 of 1,074), 99.0% of branches (577 of 583) |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`,
  `doc/constraints.rst`, `doc/floorplan.rst`), review table R1 to R25
  (`doc/design_review.rst`), integration notes for the hub's top owner
  (`doc/integration.rst`).
- Murphi models of the rate change and the read pipeline (`make model`), the
  Python reference model and its fixed cases (`make cases`).
- RTL of every unit at full size with unit benches; the top-level testbench
  with 12 runs, passing, and mutants and coverage in CI. RTL freeze.
- Constraints for `full`, `fallback` and `shift`; `shift` times shift and
  capture on `scan_clk`. The flow from synthesis to GDS with our own
  floorplan, macro, pin, power grid, M7 track, scan replacement and stitching,
  clock trunk, scan entry and group balance and repair hooks; the CI
  floorplan check. Stages rerun only when their inputs' content changes.
- The hold ECO stage on the routed database (`make eco`, run by `make
  final`), at FF and SS in every mode.
- `make signoff` from a clean clone: GDS, `signoff run --record` and the own
  checks and reports, with `route_05`, `route_06` and `route_07` as its
  records.
- `scan_clk` insertion in `shift` within 350 and 400 ps for every tree
  (`route_06`), after three attempts: the switch cell sizes (`route_04`),
  SLVT clock cells with `scan_clk` beside the switch (`route_05`), and the
  entry balance in whole buffers (`route_06`).
- Hand-off views (`make views`): abstract LEF, netlist, SPEF per corner, GDS,
  timing models per mode and corner, and a plain SDC per mode with a reason
  above every exception, each read back by `make views-check`.

Open (each with its figure in `signoff/pending` and the run records):

- `scan_clk` skew over the three trees in `shift`, 80.8 ps against 80 ps
  (`route_06`; 63.7 ps in `route_05`). The `vclk` entry is one buffer
  driving 100 um of wire, and its delay varied by 33 ps between two routings
  of the same placement, which the balance before routing cannot see.
- `scan_clk` skew over every sink in `shift`, 281.3 ps against 80 ps: the
  clock switch's six registers (two flops and a lockup latch on each side)
  hang on the test muxes' outputs ahead of the switch and see `scan_clk`
  about 66 ps after its pin, while the trees see it after 266 to 347 ps.
  `route_07` moved them behind a chain of delay buffers and reached 75.2 ps
  over every sink, but failed sign-off: the lockup bound of `full` finds its
  latch by the cell name `DLLx1_*`, repair had resized that latch, and the
  bound matched no path. The chain was taken back (c30d9b3); finding the
  lockup latches by their place in the chains comes first.
- The lockup bound's cell-name filter is itself a weakness: a repair that
  resizes a lockup latch drops it from the bound, as `route_07` showed.
- Hold at FF has 5.7 ps to spare (`route_06`, an `aclk` to `vclk` path;
  +8.7 ps in `route_04`); the ECO repairs to 12 ps on its own extraction and
  sign-off's reads about 6 ps less. Not yet addressed.
- The register file views are typical only (derated 10%), so every figure
  that rests on them (hold at their inputs, power, IR drop) is an estimate.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3; `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case check, bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check and the own checks, each check also on its bad case |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make report-modes` | setup WNS per clock in each mode on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow stages, each saving its database under `build/flow`; `eco` repairs hold on the routed database and routes the new cells; `final` gives `6_final.odb` and `6_final.gds` |
| `make views` | the hand-off views in `build/flow/views`: abstract LEF, netlist, SPEF per corner, GDS, timing models per mode and corner, and a plain SDC per mode; each is read back (`make views-check`) |
| `make views-check-bad` | the read-back check on five damaged views, each of which it must reject |
| `make clock-split`, `make worst-paths`, `make capture-pairs` | reports on the routed database (insertion by stage, three worst paths per clock and mode, shift hold by tree pair); `make signoff` runs them after the own checks |
| `make signoff` | everything stale to GDS, then `signoff run signoff/frl_tx.toml --record` and the own checks on the routed database (`make own-signoff`) |
| `make final-image` | the routed layout picture |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` is the work folder; nothing in it is committed. A release run
starts on an empty one: `git clone`, then `make signoff` and `make views`,
about 1 hour 45 minutes on 8 threads. `make signoff` ends with an error
while an own check misses (today `clock-check`, as `signoff/pending` lists),
after every check and report has run; the sign-off figures are in
`build/signoff/frl_tx/report.json` and the own results in `build/own`.
`make ci` takes about 12 minutes.
