SCAN_ODB  ?= $(FINAL_ODB)
SCAN_WORK ?= $(CURDIR)/$(BUILD)/scan
SCAN_CUT_CHAIN := 3

.PHONY: scan-check scan-check-bad

# SCAN SHIFT SIMULATION
# Reads the stitched database as it stands and builds nothing, so a missing database fails.
scan-check:
	scripts/scan_shift_sim.sh $(SCAN_ODB) $(SCAN_WORK)/shift

# The same run with one chain cut in the simulated netlist must fail on that chain alone.
scan-check-bad:
	SCAN_CUT=$(SCAN_CUT_CHAIN) scripts/scan_shift_sim.sh $(SCAN_ODB) $(SCAN_WORK)/shift_bad; \
	  status=$$?; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL scan shift: 1 of 8 chains' $(SCAN_WORK)/shift_bad/simulation.log && \
	  grep -q '^chain $(SCAN_CUT_CHAIN): .* [1-9][0-9]* of [0-9]* bits wrong' $(SCAN_WORK)/shift_bad/simulation.log
