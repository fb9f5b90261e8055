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

![placed frl_tx](runs/images/place_04.png)

## Status

The block is not signed off. The specification, RTL, testbench, reference
and protocol models, constraints for the three modes and the flow through
placement are done; scan stitching, clock trees, routing, GDS and the full
sign-off run are open. Figures below come from commit 9c56d81 (CI run on a
clean clone, 20 min 21 s, run record `runs/place_04.rst`), except where the
row says so.

| target | specification | measured |
|---|---|---|
| `vclk` setup WNS at placement, SS, ideal clocks | no worse than -42 ps | +150.9 ps |
| `lclk` setup WNS at placement, `full` / `fallback` | no worse than -75 ps in `full` | +464.1 / +1149.1 ps |
| `aclk`, `scan_clk` setup WNS at placement | met | +440.5 ps, +4413.5 ps (`shift`) |
| hold WNS at placement, ideal clocks | met after repair | -15.7 ps (repair comes after the tree) |
| starting utilization | 53% | 53.12% |
| outline | 1.6:1 | 163.296 by 102.060 um die, 158.976 by 97.740 um core |
| cells at synthesis, `PACK_WIDTH` 256 | about 50,000 (estimate) | 19,794 |
| SLVT share of cells | at most 35% | 7.04% |
| static IR drop | 2.5% per rail | 3.78% VDD, 2.66% VSS, placement estimate with default activity (open) |
| bench `lost_pixels`, `lane_bubbles` (4K120 at 4x12) | 0, 0 | 0, 0 |
| mid-line fallback 4x12 to 3x6 at 4K30 | no pixel lost | none lost |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 |
| coverage (from RTL freeze) | 90% of lines and branches | 99.7% lines, 99.0% branches (`signoff --only coverage` at commit 2a83f5f; `make bench` in CI now runs it) |
| switch on its synthesized netlist, 1,000+ switches each way | no phase under 750 ps, done within 8 `lclk_lo` cycles | 750 ps, 3.09 cycles (`make switch-check`) |
| four-state run after reset | no control output unknown | none unknown (`make x-check`) |
| Gray pointer buses | 841.75 ps delay, 150 ps skew | 75.5 ps, 17.3 ps at placement before the tree (`make gray-skew-check`) |
| clock skew, insertion | 80 ps; 350 ps (400 ps `lclk`) | first designed trunk, before repair, SS, placement parasitics: `lclk` 313.8 ps skew, 597.4 ps latest arrival; `vclk` 183.3, 357.8; `aclk` 55.8, 211.8 (`runs/cts_02.rst`, misses) |
| setup and hold in every mode after routing | met | not run yet |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`,
  `doc/constraints.rst`, `doc/floorplan.rst`), review table R1 to R24
  (`doc/design_review.rst`), integration notes.
- Murphi models of the rate change and the read pipeline (`make model`), the
  Python reference model and its fixed cases (`make cases`).
- RTL of every unit at full size with unit benches; the top-level testbench
  with 12 runs, passing, and mutants in CI.
- Constraints for `full`, `fallback` and `shift`; the flow through placement
  with our own floorplan, macro, pin, power grid, M7 track and scan
  replacement hooks; the CI floorplan check.

Open:

- Scan stitching runs in the tree stage (`flow/scan_stitch.tcl`, 8 chains);
  the shift simulation has not yet run on a routed database.
- Clock trees: `flow/clock_tree.tcl` builds H-tree trunks for `lclk` and
  `vclk`; its first run (`runs/cts_02.rst`) misses skew and insertion, and
  its gate rule has changed since without a run.
- Hold repair, routing, GDS and `signoff run` in every mode;
  `signoff/pending` will list the misses of that run. `isl_ready` misses
  setup by 139.9 ps after the tree (`runs/cts_02.rst`).
- The static IR drop, over the limit in the placement estimate.
- The Gray bus skew again on the routed database.
- The RTL freeze.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3; `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test and case check, bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check and the own checks, each check also on its bad case |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make report-modes` | setup WNS per clock in each mode on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/flow` |
| `make model` | both Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

`build/` is the work folder; nothing in it is committed.
