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

$(REVB_TB) &: $(BENCH_TB) eco/revb/tb.patch
	rm -rf $(REVB_SOURCES)/tb
	mkdir -p $(REVB_SOURCES)
	cp -r $(BENCH_SOURCES)/tb $(REVB_SOURCES)/tb
	patch --quiet --no-backup-if-mismatch -d $(REVB_SOURCES)/tb -p1 < eco/revb/tb.patch

# Synthesis of revision B, with the same script and constraints as revision A
REVB_SYNTH_DIR = $(BUILD)/revb/synth

revb-synth: revb-sources
	$(MAKE) --no-print-directory DESIGN=$(REVB_DESIGN) SYNTH_DIR=$(REVB_SYNTH_DIR) synth

# Layout: a flow variant of its own, made from the production ECO's database
REVB_VARIANT = revb
REVB_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(REVB_VARIANT)
REVB_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(REVB_VARIANT)
REVB_LOGS = $(abspath $(PNR_WORK))/logs/asap7/slx/$(REVB_VARIANT)
REVB_START = $(abspath $(PNR_WORK))/results/asap7/slx/$(ECO_VARIANT)
REVB_PATCH = $(BUILD)/revb/patch
REVB_START_DEF = $(BUILD)/revb/start.def
REVB_INPUTS = eco/revb/revb_stage.tcl flow/incremental.tcl $(ECO_SDC) eco/slx_eco_func.sdc eco/slx_eco_shift.sdc \
    constraints/slx_flow.sdc constraints/slx_func.sdc constraints/slx_shift.sdc
REVB_LIBERTY = $(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(SYNTH_LIBS))

.PHONY: revb revb-layout

# The production ECO is made first, in its own make, and revision B then
# runs as its own variant.
revb: revb-synth eco
	$(MAKE) --no-print-directory PNR_VARIANT=$(REVB_VARIANT) revb-layout
	grep -h '^REVB\|^SPARES' $(REVB_LOGS)/6_1_slx_revb_patch.log $(REVB_LOGS)/6_1_slx_revb_spares.log \
	    $(REVB_LOGS)/6_1_slx_revb_repair.log

revb-layout: $(REVB_RESULTS)/6_final.gds $(REVB_RESULTS)/scan_chains.txt $(REVB_START_DEF)

# Sign-off compares revision B's layout with this copy of the ECO's
$(REVB_START_DEF): $(REVB_START)/6_final.def
	mkdir -p $(@D)
	cp $< $@

# The patch: cells, nets and chain places from the two netlists
$(REVB_PATCH)/edits.tcl $(REVB_PATCH)/scan_chains.txt $(REVB_PATCH)/removals.txt &: $(REVB_START)/6_final.v $(REVB_SYNTH_DIR)/slx_top.v \
        $(abspath $(PNR_WORK))/results/asap7/slx/base/scan_chains.txt scripts/eco_patch.py scripts/eco_netlist.py scripts/eco_prove.py
	mkdir -p $(REVB_PATCH)
	python3 scripts/eco_patch.py --routed $(REVB_START)/6_final.v --new $(REVB_SYNTH_DIR)/slx_top.v \
	    --liberty $(REVB_LIBERTY) --chains $(abspath $(PNR_WORK))/results/asap7/slx/base/scan_chains.txt \
	    --prefix revb --edits $(REVB_PATCH)/edits.tcl --chains-out $(REVB_PATCH)/scan_chains.txt \
	    --report $(REVB_PATCH)/report.txt --removals-out $(REVB_PATCH)/removals.txt --work $(REVB_PATCH)/proof

# Spare cell groups: siblings and chain places from the patch's chain list
REVB_SPARES = $(BUILD)/revb/spares

$(REVB_SPARES)/edits.tcl $(REVB_SPARES)/scan_chains.txt $(REVB_SPARES)/report.csv &: $(REVB_START_DEF) \
        $(REVB_PATCH)/scan_chains.txt eco/revb/spares.csv scripts/spare_plan.py
	mkdir -p $(REVB_SPARES)
	python3 scripts/spare_plan.py --def $(REVB_START_DEF) --chains $(REVB_PATCH)/scan_chains.txt \
	    --groups eco/revb/spares.csv --edits $(REVB_SPARES)/edits.tcl \
	    --chains-out $(REVB_SPARES)/scan_chains.txt --report $(REVB_SPARES)/report.csv

# Revision B's stages are made only in its own make. Outside it, its
# results are what the revb target made first.
ifeq ($(PNR_VARIANT),$(REVB_VARIANT))
$(REVB_RESULTS)/scan_chains.txt: $(REVB_SPARES)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(REVB_RESULTS)/6_0_start.odb: $(REVB_START)/6_final.odb $(REVB_START)/6_final.sdc
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS) $(REVB_LOGS)
	cp $(REVB_START)/6_final.sdc $(REVB_RESULTS)/6_0_start.sdc
	cp $< $@

# The patch is placed and routed first, and repaired from its own
# extraction in a second stage.
$(REVB_RESULTS)/6_1_patch.odb: $(REVB_RESULTS)/6_0_start.odb $(REVB_PATCH)/edits.tcl eco/revb/slx_revb_patch.tcl $(REVB_INPUTS)
	rm -f $@
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) SLX_REVB_STAGE_TCL=$(abspath eco/revb/revb_stage.tcl) SLX_REVB_EDITS=$(abspath $(REVB_PATCH)/edits.tcl) \
	    $(call PNR_RUN,eco/revb/slx_revb_patch.tcl,6_1) > /dev/null || { tail -n 30 $(REVB_LOGS)/6_1_slx_revb_patch.log; exit 1; }
	test -f $@

# The spares go in after the patch and before the repair, so that the repair
# also sees their shift paths and clock loads.
$(REVB_RESULTS)/6_1_spares.odb: $(REVB_RESULTS)/6_1_patch.odb $(REVB_SPARES)/edits.tcl eco/revb/slx_revb_spares.tcl $(REVB_INPUTS)
	rm -f $@
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) SLX_REVB_STAGE_TCL=$(abspath eco/revb/revb_stage.tcl) \
	    SLX_REVB_SPARES_EDITS=$(abspath $(REVB_SPARES)/edits.tcl) \
	    $(call PNR_RUN,eco/revb/slx_revb_spares.tcl,6_1) > /dev/null || { tail -n 30 $(REVB_LOGS)/6_1_slx_revb_spares.log; exit 1; }
	test -f $@

$(REVB_RESULTS)/6_1_fill.odb: $(REVB_RESULTS)/6_1_spares.odb eco/revb/slx_revb_repair.tcl $(REVB_INPUTS)
	rm -f $@
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) SLX_REVB_STAGE_TCL=$(abspath eco/revb/revb_stage.tcl) SLX_REVB_PREFIX=revb \
	    $(call PNR_RUN,eco/revb/slx_revb_repair.tcl,6_1) > /dev/null || { tail -n 30 $(REVB_LOGS)/6_1_slx_revb_repair.log; exit 1; }
	test -f $@

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/6_1_fill.odb
	$(PNR_MAKE) do-6_report > /dev/null || { tail -n 30 $(REVB_LOGS)/6_report.log; exit 1; }
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb
	$(PNR_MAKE) do-gds > $(REVB_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(REVB_LOGS)/6_gds.log; exit 1; }
else
$(addprefix $(REVB_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef scan_chains.txt): ;
endif

# Outside its own synthesis, revision B's netlist is what revb-synth made first
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(REVB_SYNTH_DIR)))
$(REVB_SYNTH_DIR)/slx_top.v: ;
endif

# Project checks on revision B
# The budget counts removals, which must all be the patch's own, and the
# scan check reads revision B's chain list.
.PHONY: check-revb check-revb-case

REVB_CHECKS_DIR = $(CHECKS_DIR)/revb

# Patch, spares, ties and repair together stay within 2% of the planned
# 60,600 cells, with 50 changes in hand.
REVB_CHANGE_MAX = 1212
REVB_CHANGE_RESERVE = 50
revb-budget = $(call eco-budget,$(1),$(2)) --removals $(3) --change-max $(REVB_CHANGE_MAX) \
    --reserve $(REVB_CHANGE_RESERVE) --kind 'ties=spare_*_tie' --kind 'spares=spare_*' --kind 'patch=revb_*'
revb-kinds = --kind 'patch=@$(REVB_PATCH)/registers.txt'

$(REVB_PATCH)/registers.txt: $(REVB_PATCH)/edits.tcl
	sed -n 's/^  \(\S*\) after .*/\1/p' $(REVB_PATCH)/report.txt > $@

# Each spare group is packed within 10 um, holds the whole mix, and stays out
# of the pin channels, the placement blockages and the macros' keep-outs.
revb-spares = python3 scripts/check_spares.py --def $(1) --groups $(2) --halo-um $(MACRO_HALO_UM) \
    --lef $(filter-out %asap7_tech_1x_201209.lef,$(ECO_LEFS))
MACRO_HALO_UM := $(shell sed -n "s/^export MACRO_HALO *= *//p" flow/config.mk)

check-revb: check-revb-frozen $(REVB_PATCH)/registers.txt
	$(call revb-budget,$(REVB_START_DEF),$(REVB_RESULTS)/6_final.def,$(REVB_PATCH)/removals.txt) $(revb-kinds)
	$(call revb-spares,$(REVB_RESULTS)/6_final.def,eco/revb/spares.csv)
	$(CHECKS_MAKE) -k checks NETLIST=$(REVB_RESULTS)/6_final.v CHECKS_DIR=$(REVB_CHECKS_DIR) \
	    SCAN_CHAINS=$(REVB_RESULTS)/scan_chains.txt XPROP_ROOT=$(REVB_SOURCES) \
	    CLOCKS_DEF=$(REVB_RESULTS)/6_final.def CLOCKS_SPEF=$(REVB_RESULTS)/6_final.spef \
	    CLOCKS_SDC_PATTERN=eco/slx_eco_%.sdc

check-revb-case:
	mkdir -p $(CHECKS_DIR)/revb-case
	@$(call expect-failure,$(call eco-budget,tests/cases/eco/start.def,tests/cases/eco/unlisted_removal.def) \
	    --removals tests/cases/eco/removals.txt,check-revb-case unlisted_removal,\
	    $(CHECKS_DIR)/revb-case/unlisted_removal.log,^eco: FAIL .*removed outside the patch)
	@$(call expect-failure,$(call eco-budget,tests/cases/eco/start.def,tests/cases/eco/plain_register.def) \
	    --removals tests/cases/eco/removals.txt,check-revb-case plain_register,\
	    $(CHECKS_DIR)/revb-case/plain_register.log,^eco: FAIL .*not a scan flop)
	@$(call expect-failure,$(call revb-budget,tests/cases/eco/start.def,tests/cases/eco/over_budget.def,\
	    tests/cases/eco/removals.txt) --change-limit 100 --change-max 4 --reserve 1,check-revb-case over_budget,\
	    $(CHECKS_DIR)/revb-case/over_budget.log,^eco: FAIL .*in hand)
	@$(call expect-failure,$(call revb-spares,tests/cases/spares/in_channel.def,tests/cases/spares/groups.csv),\
	    check-revb-case spare_in_channel,$(CHECKS_DIR)/revb-case/spare_in_channel.log,^spares: FAIL .*lies in a pin channel)
	@$(call expect-failure,$(call revb-spares,tests/cases/spares/spread.def,tests/cases/spares/groups.csv),\
	    check-revb-case spare_spread,$(CHECKS_DIR)/revb-case/spare_spread.log,^spares: FAIL group a spans)
	$(call revb-spares,tests/cases/spares/good.def,tests/cases/spares/groups.csv)
	@$(call expect-failure,$(CHECKS_MAKE) check-revb-frozen REVB_FROZEN=tests/cases/eco/stale_frozen.toml \
	    REVB_CHECKS_DIR=$(CHECKS_DIR)/revb-case/frozen,check-revb-case stale_frozen,\
	    $(CHECKS_DIR)/revb-case/stale_frozen.log,^revb: FAIL .*differs from the patch)

# The [frozen] table of revision B's configuration names the patch's new
# registers and removed cells. It is generated from the patch, committed,
# and compared with a fresh copy by check-revb-frozen.
REVB_FROZEN = signoff/slx_revb_frozen.toml
revb-frozen-table = python3 scripts/eco_frozen.py --report $(REVB_PATCH)/report.txt \
    --removals $(REVB_PATCH)/removals.txt --spares $(REVB_SPARES)/report.csv --start $(REVB_START_DEF) --out $(1)

.PHONY: revb-frozen check-revb-frozen

revb-frozen: $(REVB_PATCH)/edits.tcl $(REVB_SPARES)/report.csv
	$(call revb-frozen-table,$(REVB_FROZEN))

check-revb-frozen: $(REVB_PATCH)/edits.tcl $(REVB_SPARES)/report.csv
	mkdir -p $(REVB_CHECKS_DIR)
	$(call revb-frozen-table,$(REVB_CHECKS_DIR)/slx_revb_frozen.toml)
	@diff -u $(REVB_FROZEN) $(REVB_CHECKS_DIR)/slx_revb_frozen.toml > $(REVB_CHECKS_DIR)/frozen.diff \
	    && echo "revb: $(REVB_FROZEN) matches the patch" \
	    || { head -n 20 $(REVB_CHECKS_DIR)/frozen.diff; echo "revb: FAIL $(REVB_FROZEN) differs from the patch"; exit 1; }

# Picture of revision B with the added and resized cells marked
.PHONY: revb-picture

revb-picture:
	mkdir -p $(REVB_CHECKS_DIR)
	$(call revb-budget,$(REVB_START_DEF),$(REVB_RESULTS)/6_final.def,$(REVB_PATCH)/removals.txt) \
	    --changes-out $(REVB_CHECKS_DIR)/changes.txt
	sed -i "s/^added spare_/spare spare_/" $(REVB_CHECKS_DIR)/changes.txt
	PICTURE_DEF=$(REVB_RESULTS)/6_final.def PICTURE_CHANGES=$(REVB_CHECKS_DIR)/changes.txt \
	    PICTURE_PNG=$(REVB_REPORTS)/6_final_changes.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -threads 4 flow/picture.tcl \
	    > $(REVB_LOGS)/6_final_picture.log 2>&1 || { tail -n 20 $(REVB_LOGS)/6_final_picture.log; exit 1; }
	grep '^picture' $(REVB_LOGS)/6_final_picture.log
	convert $(REVB_REPORTS)/6_final_changes.png -colors 16 PNG8:$(REVB_REPORTS)/6_final_changes_small.png
