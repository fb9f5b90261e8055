include = ["signoff/frl_tx.limits.toml", "signoff/frl_tx.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/frl_tx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/frl_tx/base/6_final.odb"
gds = "build/flow/results/asap7/frl_tx/base/6_final.gds"

# The bench copy's PACK_WIDTH top: one dut at 128 or 192 against the line
# format. Coverage and mutants run it; eco-bench-pack runs it in CI.
[[extra_bench]]
top = "frl_tx_pack_tb"
files = ["build/eco/src/tb/frl_tx_pack_tb.sv"]
inc = ["build/eco/src/tb"]
defines = ["FRL_TB_PACK_WIDTH=128"]
plusargs = ["+test=pack_width"]

[[extra_bench]]
top = "frl_tx_pack_tb"
files = ["build/eco/src/tb/frl_tx_pack_tb.sv"]
inc = ["build/eco/src/tb"]
defines = ["FRL_TB_PACK_WIDTH=192"]
plusargs = ["+test=pack_width"]
