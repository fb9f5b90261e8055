# RELEASE SOURCE
# rtl/, tb/ and model/ stay those of release 1.3, and tb/ is locked. The
# release's source is a copy under $(BUILD)/eco/src with the patch series
# applied in order: eco/lowest_rate (CTRL.LOWEST_RATE), eco/repairs (mends of
# the RTL faults found on release 1.4's first source) and eco/repairs_1_5
# (mends of the faults left in release 1.4), each with its bench runs. The copy's own
# design.json names the copied files from the project's root; the flow, the
# sign-off configuration and the bench read the copy.
ECO_SERIES  := lowest_rate repairs repairs_1_5 repairs_1_6
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(foreach series,$(ECO_SERIES),$(sort $(wildcard eco/$(series)/*.patch)))
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL      = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.v tb/* model/*.py model/murphi/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/copy_design.py --root $(ECO_SRC) $(ECO_SRC)/design.json
