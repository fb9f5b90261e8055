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

![routed frl_tx](runs/images/route_02.png)

## Status

The block is not signed off. The first full pass ran from synthesis to GDS
and through `signoff run` in `full`, `fallback` and `shift`: the verdict is
**SIGNOFF OPEN**, 25 checks passed and `rtl`, `slack` and `constrained`
open, each failing item listed in `signoff/pending` with its figure. Figures
below come from the routed run `route_02` (`runs/route_02.rst`, the commit
that adds it; its tree stage is described in `runs/cts_03.rst` and its first
routed run in `runs/route_01.rst`), including the own checks run on its
database.

**RTL freeze**: the RTL is frozen as of commit efcde84, the last commit that
changed `rtl/` or `design.json`; the reports of the first full pass call for
no RTL change yet (the `rtl` check's packer registers in `signoff/pending`
may). Later RTL changes need a reason from a report, a review or a failing
test.

| target | specification | measured |
|---|---|---|
| setup, every mode and corner after routing | met | met; worst +2.1 ps (`full` and `fallback`, SS, a lockup latch path), TNS 0 |
| hold, every mode and corner after routing | met | missed: `full` -195.6 ps SS / -153.3 TT / -132.4 FF; `fallback` -51.0 / -47.7 / -47.0; `shift` -33.9 / -30.9 / -28.7 (hold TNS -0.46 to -1.62 ns) |
| clock skew | 80 ps | own `clock-check`, SS, extracted: `aclk` 33.3 ps, `lclk` 36.6 ps, `vclk` 43.6 ps in `full` and `fallback`; in `shift` 33.3, 52.4 and 84.0 ps (miss) |
| clock insertion | 350 ps; 400 ps `lclk` | `aclk` 194.7 ps, `lclk` 427.6 ps (miss), `vclk` 334.8 ps in `full`; 535.0 to 560.3 ps under `scan_clk` in `shift` (miss) |
| static IR drop | 2.5% per rail | 1.39% VDD, 1.08% VSS (sign-off, bench workload) |
| DRC, LVS | clean | 0 DRC on the 38 windows the deck ran; 0 shorts, 0 opens, 0 unlabelled ports (no LVS deck in the kit: metal traced to pins) |
| routing | no overflow; signals to M7, M8 and M9 power | 0 overflow, 0 detailed route violations; signals up to M7, supply pins on M9 |
| outline | 1.6:1 | die 163.296 by 102.060 um (16,666.0 um2), core 158.976 by 97.740 um (15,538.3 um2) |
| starting utilization | 53% | 53.45% (`make utilization-check`, on the `route_01` build, same placement); 56.7% after routing |
| cells | about 50,000 (estimate) | 19,776 at synthesis, 25,556 placed after routing |
| SLVT share of cells | at most 35% | 6.44% |
| power | no limit | 155.7 mW on the bench workload, 142.9 mW of it the register files' stated figures |
| switch on its synthesized netlist, 1,000+ switches each way | no phase under 750 ps, done within 8 `lclk_lo` cycles | 750 ps, 3.09 cycles (`route_01` build, same synthesized netlist) |
| four-state run after reset | no control output unknown | RTL and synthesized netlist: none; final netlist: `scan_out` unknown (miss) |
| Gray pointer buses | 841.75 ps delay, 150 ps skew | 195.2 ps, 145.5 ps (island read) on the routed database |
| scan shift through all 8 chains | passes | passes on `6_final.odb`; fails on a cut chain as meant |
| bench `lost_pixels`, `lane_bubbles` (4K120 at 4x12) | 0, 0 | 0, 0 |
| mutants caught | 26 of 30, 14 of 20 in control | passed in the sign-off run (2 survivors noted there) |
| coverage | 90% of lines and branches | passed in the sign-off run; 99.7% lines, 99.0% branches at 2a83f5f |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`,
  `doc/constraints.rst`, `doc/floorplan.rst`), review table R1 to R24
  (`doc/design_review.rst`), integration notes.
- Murphi models of the rate change and the read pipeline (`make model`), the
  Python reference model and its fixed cases (`make cases`).
- RTL of every unit at full size with unit benches; the top-level testbench
  with 12 runs, passing, and mutants and coverage in CI. RTL freeze at efcde84.
- Constraints for `full`, `fallback` and `shift`; the flow from synthesis to
  GDS with our own floorplan, macro, pin, power grid, M7 track, scan
  replacement and stitching, clock trunk, group balance and repair hooks; the
  CI floorplan check.
- The first full pass: `make signoff` rebuilds to GDS, runs `signoff run`
  with `--record` and the own checks on the routed database.

Open (each with its figure in `signoff/pending` and `runs/route_02.rst`):

- Hold in every mode: an ECO stage on the routed database is not written
  yet; the tree stage's hold repair stops at its bound.
- Port delays for `scan_in` and `scan_out` in `full` and `fallback`.
- The `rtl` check's 66 packer registers.
- `lclk` insertion (a register file clock pin), `scan_clk` insertion in
  `shift` and `vclk` skew under `scan_clk` (the packer's word gate).
- `scan_out` unknown after reset in the four-state run on the final netlist.
- Hand-off views.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3; `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case check, bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check and the own checks, each check also on its bad case |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make report-modes` | setup WNS per clock in each mode on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | the flow stages, each saving its database under `build/flow`; `final` gives `6_final.odb` and `6_final.gds` |
| `make signoff` | everything stale to GDS, then `signoff run signoff/frl_tx.toml --record` and the own checks on the routed database (`make own-signoff`) |
| `make final-image` | the routed layout picture |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` is the work folder; nothing in it is committed.
