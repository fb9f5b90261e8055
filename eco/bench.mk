# BENCH OF RELEASE 1.4
# eco-bench: the bench copy (tb/ and design.json with the bench patches of
# eco/source.mk's series) on the patched RTL, under sign-off's lock, design and
# bench checks; CI runs this. 'make bench' adds coverage and mutants.
# eco-bench-locked: every run of the LOCKED bench (tb/, plusargs of design.json) on the
# PATCHED RTL ($(ECO_SRC)/rtl), built and run as sign-off does (Verilator --binary
# --timing from the project's root, +period_ns of the first clock appended last, last
# line BENCH PASS); fails if any run fails.
ECO_LOCKED_OUT := $(BUILD)/eco/bench_locked

.PHONY: eco-bench eco-bench-locked

eco-bench: eco-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco_bench
eco-bench-locked: eco-src
	rm -rf $(ECO_LOCKED_OUT)
	python3 eco/bench_locked.py --bench-design design.json --rtl-design $(ECO_DESIGN) \
	  --cells eco/kit_cells.sv --out $(ECO_LOCKED_OUT) --jobs 4

# PACK_WIDTH BENCH
# The bench copy's second top holds one dut at PACK_WIDTH 128 or 192 and
# checks its link characters against the line format. Sign-off's bench check
# runs only the main top at the default width, so this target runs the other
# two (CI).
ECO_PACK_WIDTHS := 128 192

.PHONY: eco-bench-pack

eco-bench-pack: eco-src
	for width in $(ECO_PACK_WIDTHS); do \
	  python3 eco/bench_locked.py --bench-design $(ECO_DESIGN) --rtl-design $(ECO_DESIGN) \
	    --cells eco/kit_cells.sv --top frl_tx_pack_tb --files $(ECO_SRC)/tb/frl_tx_pack_tb.sv \
	    --define FRL_TB_PACK_WIDTH=$$width --plusargs +test=pack_width \
	    --label eco-bench-pack-$$width --out $(BUILD)/eco/bench_pack_$$width --jobs 4 || exit 1; \
	done
