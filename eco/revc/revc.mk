# Revision C: carried pose record flags, taken as a metal-only ECO on revision B's spares

# The design description of revision C names these copies, so the folder is
# fixed rather than under BUILD. Revision B's patches go first.
REVC_SOURCES = build/revc
REVC_RTL = $(addprefix $(REVC_SOURCES)/,$(RTL_FILES_A))
REVC_TB = $(REVC_SOURCES)/tb/slx_model.sv $(REVC_SOURCES)/tb/slx_tb.sv
REVC_DESIGN = eco/revc/design.json

.PHONY: revc-sources revc-synth

revc-sources: $(REVC_RTL) $(REVC_TB)

$(REVC_RTL) &: $(RTL_FILES_A) eco/revb/rtl.patch eco/revc/rtl.patch
	rm -rf $(REVC_SOURCES)/rtl
	mkdir -p $(REVC_SOURCES)
	cp -r rtl $(REVC_SOURCES)/rtl
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/rtl -p1 < eco/revb/rtl.patch
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/rtl -p1 < eco/revc/rtl.patch

$(REVC_TB) &: tb/slx_model.sv tb/slx_tb.sv eco/revb/tb.patch eco/revc/tb.patch
	rm -rf $(REVC_SOURCES)/tb
	mkdir -p $(REVC_SOURCES)
	cp -r tb $(REVC_SOURCES)/tb
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/tb -p1 < eco/revb/tb.patch
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/tb -p1 < eco/revc/tb.patch

# Synthesis of revision C, with the same script and constraints as revision A
REVC_SYNTH_DIR = $(BUILD)/revc/synth

revc-synth: $(REVC_RTL)
	$(MAKE) --no-print-directory DESIGN=$(REVC_DESIGN) SYNTH_DIR=$(REVC_SYNTH_DIR) synth
