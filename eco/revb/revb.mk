# Revision B: edge mode, taken as a functional ECO on the production database

# The design description of revision B names these copies, so the folder is
# fixed rather than under BUILD.
REVB_SOURCES = build/revb
RTL_FILES_A := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REVB_RTL = $(addprefix $(REVB_SOURCES)/,$(RTL_FILES_A))
REVB_TB = $(REVB_SOURCES)/tb/slx_model.sv $(REVB_SOURCES)/tb/slx_tb.sv
REVB_DESIGN = eco/revb/design.json

.PHONY: revb-sources revb-synth

revb-sources: $(REVB_RTL) $(REVB_TB)

# Copies of the released sources with revision B's patches applied
$(REVB_RTL) &: $(RTL_FILES_A) eco/revb/rtl.patch
	rm -rf $(REVB_SOURCES)/rtl
	mkdir -p $(REVB_SOURCES)
	cp -r rtl $(REVB_SOURCES)/rtl
	patch --quiet --no-backup-if-mismatch -d $(REVB_SOURCES)/rtl -p1 < eco/revb/rtl.patch

$(REVB_TB) &: tb/slx_model.sv tb/slx_tb.sv $(wildcard eco/revb/tb.patch)
	rm -rf $(REVB_SOURCES)/tb
	mkdir -p $(REVB_SOURCES)
	cp -r tb $(REVB_SOURCES)/tb
	if [ -f eco/revb/tb.patch ]; then \
	    patch --quiet --no-backup-if-mismatch -d $(REVB_SOURCES)/tb -p1 < eco/revb/tb.patch; fi

# Synthesis of revision B, with the same script and constraints as revision A
REVB_SYNTH_DIR = $(BUILD)/revb/synth

revb-synth: revb-sources
	$(MAKE) --no-print-directory DESIGN=$(REVB_DESIGN) SYNTH_DIR=$(REVB_SYNTH_DIR) synth
