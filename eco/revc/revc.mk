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

$(REVC_TB) &: $(BENCH_TB) eco/revb/tb.patch eco/revc/tb.patch
	rm -rf $(REVC_SOURCES)/tb
	mkdir -p $(REVC_SOURCES)
	cp -r $(BENCH_SOURCES)/tb $(REVC_SOURCES)/tb
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/tb -p1 < eco/revb/tb.patch
	patch --quiet --no-backup-if-mismatch -d $(REVC_SOURCES)/tb -p1 < eco/revc/tb.patch

# Synthesis of revision C, with the same script and constraints as revision A
REVC_SYNTH_DIR = $(BUILD)/revc/synth

# The copies of the bench are made here too, because sign-off's bench and
# gate-level runs read them and no other step of make revc does.
revc-synth: revc-sources
	$(MAKE) --no-print-directory DESIGN=$(REVC_DESIGN) SYNTH_DIR=$(REVC_SYNTH_DIR) synth

# Layout: a flow variant of its own, made from revision B's routed database
# with its spares
REVC_VARIANT = revc
REVC_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(REVC_VARIANT)
REVC_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(REVC_VARIANT)
REVC_LOGS = $(abspath $(PNR_WORK))/logs/asap7/slx/$(REVC_VARIANT)
REVC_START = $(REVB_RESULTS)
REVC_PATCH = $(BUILD)/revc/patch
REVC_START_DEF = $(BUILD)/revc/start.def

# The functional patch, as for revision B, and its mapping onto free spares
$(REVC_PATCH)/edits.tcl $(REVC_PATCH)/removals.txt $(REVC_PATCH)/report.txt &: $(REVC_START)/6_final.v $(REVC_SYNTH_DIR)/slx_top.v \
        $(REVC_START)/scan_chains.txt scripts/eco_patch.py scripts/eco_netlist.py scripts/eco_prove.py
	mkdir -p $(REVC_PATCH)
	python3 scripts/eco_patch.py --routed $(REVC_START)/6_final.v --new $(REVC_SYNTH_DIR)/slx_top.v \
	    --liberty $(REVB_LIBERTY) --chains $(REVC_START)/scan_chains.txt \
	    --prefix revc --edits $(REVC_PATCH)/edits.tcl --chains-out $(REVC_PATCH)/scan_chains.txt \
	    --report $(REVC_PATCH)/report.txt --removals-out $(REVC_PATCH)/removals.txt --work $(REVC_PATCH)/proof

# The mapping onto the spares, and first the list of its inputs
revc-map = python3 scripts/spare_map.py --patch $(REVC_PATCH)/edits.tcl --routed $(REVC_START)/6_final.v \
    --def $(REVC_START)/6_final.def --liberty $(REVB_LIBERTY) --prefix revc --work $(REVC_PATCH)/map \
    --edits $(REVC_PATCH)/metal.tcl --report $(REVC_PATCH)/spares.csv

# Arrivals at the patch's inputs on revision B, for the mapping's late inputs
$(REVC_PATCH)/inputs.txt: $(REVC_PATCH)/edits.tcl $(REVC_START)/6_final.v scripts/spare_map.py
	$(revc-map) --list-inputs $@

.PHONY: revc revc-layout

revc: revc-synth revb
	$(MAKE) --no-print-directory PNR_VARIANT=$(REVC_VARIANT) revc-layout
	grep -h '^REVC\|^REVB' $(REVC_LOGS)/6_1_slx_revc_metal.log

revc-layout: $(REVC_RESULTS)/6_final.gds $(REVC_RESULTS)/scan_chains.txt $(REVC_START_DEF)

# Sign-off compares revision C's layout with this copy of revision B's
$(REVC_START_DEF): $(REVC_START)/6_final.def
	mkdir -p $(@D)
	cp $< $@

# The spares were already in revision B's chains, so the list is the same
$(REVC_RESULTS)/scan_chains.txt: $(REVC_START)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# Revision C's stages are made only in its own make. Outside it, its
# results are what the revc target made first.
ifeq ($(PNR_VARIANT),$(REVC_VARIANT))
$(REVC_RESULTS)/6_0_start.odb: $(REVC_START)/6_final.odb $(REVC_START)/6_final.sdc
	mkdir -p $(REVC_RESULTS) $(REVC_REPORTS) $(REVC_LOGS)
	cp $(REVC_START)/6_final.sdc $(REVC_RESULTS)/6_0_start.sdc
	cp $< $@

$(REVC_PATCH)/arrivals.txt: $(REVC_PATCH)/inputs.txt $(REVC_RESULTS)/6_0_start.odb eco/revc/cone_arrivals.tcl $(REVB_INPUTS)
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) SLX_REVB_STAGE_TCL=$(abspath eco/revb/revb_stage.tcl) \
	    SLX_REVC_CONE_INPUTS=$(abspath $<) SLX_REVC_ARRIVALS=$(abspath $@).tmp \
	    $(call PNR_RUN,eco/revc/cone_arrivals.tcl,6_0) > /dev/null || { tail -n 30 $(REVC_LOGS)/6_0_cone_arrivals.log; exit 1; }
	mv $@.tmp $@

# The cone is mapped by hand (eco/revc/cone_map.v says why), and the
# mapping proves it equal to the patch's cone before it takes any spare.
# REVC_REMAP='$(SPARE_REMAP)' takes the timing-driven mapping instead.
REVC_CONE_MAP = eco/revc/cone_map.v
REVC_REMAP ?= cp $(abspath $(REVC_CONE_MAP)) {out}

$(REVC_PATCH)/metal.tcl $(REVC_PATCH)/spares.csv &: $(REVC_PATCH)/edits.tcl $(REVC_PATCH)/arrivals.txt $(REVC_CONE_MAP) \
        $(REVC_START)/6_final.v $(REVC_START)/6_final.def scripts/spare_map.py scripts/spare_plan.py scripts/eco_netlist.py
	$(revc-map) --arrivals $(REVC_PATCH)/arrivals.txt --remap "$(REVC_REMAP)"

# The patch's wires stay on M5 and below, where two of its nets already run
REVC_LAYERS = M2-M5

$(REVC_RESULTS)/6_1_fill.odb: $(REVC_RESULTS)/6_0_start.odb $(REVC_PATCH)/metal.tcl eco/revc/slx_revc_metal.tcl $(REVB_INPUTS)
	rm -f $@
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) SLX_REVB_STAGE_TCL=$(abspath eco/revb/revb_stage.tcl) \
	    SLX_REVC_EDITS=$(abspath $(REVC_PATCH)/metal.tcl) SLX_REVC_LAYERS=$(REVC_LAYERS) \
	    $(call PNR_RUN,eco/revc/slx_revc_metal.tcl,6_1) > /dev/null || { tail -n 30 $(REVC_LOGS)/6_1_slx_revc_metal.log; exit 1; }
	test -f $@

$(REVC_RESULTS)/6_final.odb: $(REVC_RESULTS)/6_1_fill.odb
	$(PNR_MAKE) do-6_report > /dev/null || { tail -n 30 $(REVC_LOGS)/6_report.log; exit 1; }
	cp $(REVC_RESULTS)/6_1_fill.sdc $(REVC_RESULTS)/6_final.sdc

$(REVC_RESULTS)/6_final.gds: $(REVC_RESULTS)/6_final.odb
	$(PNR_MAKE) do-gds > $(REVC_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(REVC_LOGS)/6_gds.log; exit 1; }
else
$(addprefix $(REVC_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef): ;
endif

# Outside its own synthesis, revision C's netlist is what revc-synth made first
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(REVC_SYNTH_DIR)))
$(REVC_SYNTH_DIR)/slx_top.v: ;
endif

# Project checks on revision C
# The metal check holds the start's cells, fill, pins and supplies, every
# net that the change does not touch, and the masks of the [frozen] table.
.PHONY: check-revc check-revc-case revc-picture

REVC_CHECKS_DIR = $(CHECKS_DIR)/revc
REVC_TECH_LEF = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef
revc-metal = python3 scripts/check_metal.py --start $(1) --final $(2) --lef $(REVC_TECH_LEF)

check-revc:
	mkdir -p $(REVC_CHECKS_DIR)
	$(call revc-metal,$(REVC_START_DEF),$(REVC_RESULTS)/6_final.def) --frozen signoff/slx_revc.toml \
	    --layers-out $(REVC_CHECKS_DIR)/masks.txt
	$(CHECKS_MAKE) -k checks NETLIST=$(REVC_RESULTS)/6_final.v CHECKS_DIR=$(REVC_CHECKS_DIR) \
	    SCAN_CHAINS=$(REVC_RESULTS)/scan_chains.txt XPROP_ROOT=$(REVC_SOURCES) \
	    CLOCKS_DEF=$(REVC_RESULTS)/6_final.def CLOCKS_SPEF=$(REVC_RESULTS)/6_final.spef \
	    CLOCKS_SDC_PATTERN=eco/slx_eco_%.sdc

check-revc-case:
	mkdir -p $(CHECKS_DIR)/revc-case
	@$(call expect-failure,$(call revc-metal,tests/cases/metal/start.def,tests/cases/metal/held_net.def),\
	    check-revc-case held_net,$(CHECKS_DIR)/revc-case/held_net.log,^metal: FAIL .*routed again)
	@$(call expect-failure,$(call revc-metal,tests/cases/metal/start.def,tests/cases/metal/moved_cell.def),\
	    check-revc-case moved_cell,$(CHECKS_DIR)/revc-case/moved_cell.log,^metal: FAIL .*components differ)
	@$(call expect-failure,$(call revc-metal,tests/cases/metal/start.def,tests/cases/metal/good.def) \
	    --frozen tests/cases/metal/frozen.toml,check-revc-case held_mask,\
	    $(CHECKS_DIR)/revc-case/held_mask.log,^metal: FAIL held masks changed)
	$(call revc-metal,tests/cases/metal/start.def,tests/cases/metal/good.def)

# Pictures of revision C with the spares that the change uses marked, and
# the free ones in a second colour: the die, and the pose record's corner
REVC_PICTURE_AREA = 225 75 268 160
revc-picture:
	mkdir -p $(REVC_CHECKS_DIR)
	awk -F, 'NR > 1 { print ($$4 == "free" ? "spare " : "used ") $$1 }' $(REVC_PATCH)/spares.csv \
	    > $(REVC_CHECKS_DIR)/changes.txt
	PICTURE_DEF=$(REVC_RESULTS)/6_final.def PICTURE_CHANGES=$(REVC_CHECKS_DIR)/changes.txt \
	    PICTURE_PNG=$(REVC_REPORTS)/6_final_spares.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -threads 4 flow/picture.tcl \
	    > $(REVC_LOGS)/6_final_picture.log 2>&1 || { tail -n 20 $(REVC_LOGS)/6_final_picture.log; exit 1; }
	grep '^picture' $(REVC_LOGS)/6_final_picture.log
	convert $(REVC_REPORTS)/6_final_spares.png -colors 16 PNG8:$(REVC_REPORTS)/6_final_spares_small.png
	PICTURE_DEF=$(REVC_RESULTS)/6_final.def PICTURE_CHANGES=$(REVC_CHECKS_DIR)/changes.txt \
	    PICTURE_PNG=$(REVC_REPORTS)/6_final_spares_record.png PICTURE_AREA="$(REVC_PICTURE_AREA)" FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -threads 4 flow/picture.tcl \
	    > $(REVC_LOGS)/6_final_picture_record.log 2>&1 || { tail -n 20 $(REVC_LOGS)/6_final_picture_record.log; exit 1; }
	convert $(REVC_REPORTS)/6_final_spares_record.png -resize 800x -colors 16 PNG8:$(REVC_REPORTS)/6_final_spares_record_small.png
