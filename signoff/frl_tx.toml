include = "signoff/frl_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/frl_tx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/frl_tx/base/6_final.odb"
gds = "build/flow/results/asap7/frl_tx/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "full"
sdc = ["constraints/frl_tx_full.sdc"]

[[mode]]
name = "fallback"
sdc = ["constraints/frl_tx_fallback.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_tx_shift.sdc"]
