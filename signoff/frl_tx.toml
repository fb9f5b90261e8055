include = ["signoff/frl_tx.limits.toml", "signoff/frl_tx.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/frl_tx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/frl_tx/base/6_final.odb"
gds = "build/flow/results/asap7/frl_tx/base/6_final.gds"

