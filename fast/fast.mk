# Speed grade: a flow variant of its own, from the base's netlist and outline

FAST_VARIANT = fast
FAST_SETTINGS = PNR_VARIANT=$(FAST_VARIANT) PNR_CONFIG=fast/config.mk \
    PNR_SDC=fast/slx_fast_func.sdc PNR_FLOW_SDC=fast/slx_fast_flow.sdc
FAST_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(FAST_VARIANT)
FAST_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(FAST_VARIANT)
FAST_LOGS = $(abspath $(PNR_WORK))/logs/asap7/slx/$(FAST_VARIANT)

.PHONY: fast fast-layout fast-place fast-route check-fast

# The grade runs in a second make, so that the flow's results, reports and
# logs all go to the variant's folders. The floorplan target writes the
# floorplan check report that the cell check reads.
fast:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) floorplan fast-layout

fast-place fast-route:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $(@:fast-%=%)

fast-layout: pnr-inputs
	$(PNR_MAKE) finish
	$(call pnr-report,6_final,6_final.sdc)
	PICTURE_DEF=$(PNR_RESULTS)/6_final.def PICTURE_PNG=$(PNR_REPORTS)/6_final.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads 4 flow/picture.tcl \
	    > $(PNR_LOGS)/6_final_picture.log 2>&1
	convert $(PNR_REPORTS)/6_final.png -colors 16 PNG8:$(PNR_REPORTS)/6_final_small.png

# Project checks on the grade
# The grade has its own placement, scan chains and tree, so every check reads
# the grade's results, and the clock check its constraints.
check-fast:
	$(CHECKS_MAKE) -k checks NETLIST=$(FAST_RESULTS)/6_final.v CHECKS_DIR=$(CHECKS_DIR)/fast \
	    CHECK_RESULTS=$(FAST_RESULTS) CHECK_REPORTS=$(FAST_REPORTS) \
	    CLOCKS_DEF=$(FAST_RESULTS)/6_final.def CLOCKS_SPEF=$(FAST_RESULTS)/6_final.spef \
	    CLOCKS_SDC_PATTERN=fast/slx_fast_%.sdc

# Setup slack by path class
# make path-classes CLASSES_VARIANT=base times the released base under the
# grade's constraints, and CLASSES_VARIANT=fast the grade itself.
CLASSES_VARIANT ?= fast
CLASSES_SDC ?= fast/slx_fast_func.sdc
CLASSES_CORNER ?= ss
CLASSES_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(CLASSES_VARIANT)
CLASSES_REPORT = $(BUILD)/fast/classes/$(CLASSES_VARIANT)_$(CLASSES_CORNER).csv

.PHONY: path-classes

path-classes:
	mkdir -p $(dir $(CLASSES_REPORT))
	VIEWS_CORNER=$(CLASSES_CORNER) VIEWS_DEF=$(CLASSES_RESULTS)/6_final.def VIEWS_SPEF=$(CLASSES_RESULTS)/6_final.spef \
	    CLASSES_SDC=$(CLASSES_SDC) CLASSES_REPORT=$(CLASSES_REPORT) CLASSES_SLACK_BOUND=150 FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/path_classes.tcl > $(CLASSES_REPORT:.csv=.log) 2>&1 || { \
	    tail -n 20 $(CLASSES_REPORT:.csv=.log); exit 1; }
	cat $(CLASSES_REPORT)

# Static IR drop with the macros at the grade's clock
# The specification counts 6 mW a 256x64 macro and 3 mW a 128x64 macro at
# 1.0 GHz, and the grade's sign-off takes those figures. This run scales them
# to 1.1 GHz, 6.6 and 3.3 mW, which bounds the grade's 1.09 GHz, in a copy of
# the configuration under build/, and runs only the power and IR checks.
FAST_IR_DIR = $(BUILD)/fast/ir

.PHONY: fast-ir-macros

fast-ir-macros:
	rm -rf $(FAST_IR_DIR)
	mkdir -p $(FAST_IR_DIR)
	sed -E -e 's/^(macro_mw\.fakeram_256x64 = )6\.0$$/\16.6/' -e 's/^(macro_mw\.fakeram7_128x64 = )3\.0$$/\13.3/' \
	    signoff/slx.limits.toml > $(FAST_IR_DIR)/slx_macros.limits.toml
	[ $$(grep -cE '^macro_mw\.(fakeram_256x64 = 6\.6|fakeram7_128x64 = 3\.3)$$' $(FAST_IR_DIR)/slx_macros.limits.toml) -eq 2 ] || { \
	    echo "fast-ir-macros: the macro power lines were not found"; exit 1; }
	sed 's|"signoff/slx.limits.toml"|"$(FAST_IR_DIR)/slx_macros.limits.toml"|' signoff/slx_fast.toml \
	    > $(FAST_IR_DIR)/slx_fast_macros.toml
	signoff run $(FAST_IR_DIR)/slx_fast_macros.toml -j $(SIGNOFF_JOBS) --only power,ir --out $(FAST_IR_DIR)/run
