include = ["signoff/frl_tx.limits.toml", "signoff/frl_tx.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# The patched copy's netlist, and the base's routed database after the
# metal-only ECO (eco/eco.mk).
[files]
synth = "build/eco/flow/results/asap7/frl_tx/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/frl_tx/lowest_rate/6_final.odb"
gds = "build/eco/flow/results/asap7/frl_tx/lowest_rate/6_final.gds"

[frozen]
start = "build/flow/results/asap7/frl_tx/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change is made on spare cells of the base in metal and via layers only; the spare flops are clocked and stitched in the base, so no clock connection changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
