# BENCH OF THE LATE CHANGE (LOWEST_RATE)
# eco-bench: the patched copy (tb/ and design.json with eco/$(ECO_CHANGE)/bench.patch,
# RTL with rtl.patch) under sign-off's lock, design and bench checks; CI runs this.
# eco-bench-locked: every run of the LOCKED bench (tb/, plusargs of design.json) on the
# PATCHED RTL ($(ECO_SRC)/rtl), built and run as sign-off does (Verilator --binary
# --timing from the project's root, +period_ns of the first clock appended last, last
# line BENCH PASS); fails if any run fails. Needs eco.mk (ECO_SRC, ECO_DESIGN).
ECO_SIGNOFF_CONFIG := signoff/frl_tx_lowest_rate.toml
ECO_LOCKED_OUT     := $(BUILD)/eco/bench_locked

.PHONY: eco-bench eco-bench-locked

eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco_bench

eco-bench-locked: eco-src
	rm -rf $(ECO_LOCKED_OUT)
	python3 eco/bench_locked.py --bench-design design.json --rtl-design $(ECO_DESIGN) \
	  --cells eco/kit_cells.sv --out $(ECO_LOCKED_OUT) --jobs 4
