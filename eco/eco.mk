# Production-stepping ECO: a flow variant of its own, made from the routed base

ECO_VARIANT = eco
ECO_BASE = $(abspath $(PNR_WORK))/results/asap7/slx/base
ECO_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(ECO_VARIANT)
ECO_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(ECO_VARIANT)
ECO_LOGS = $(abspath $(PNR_WORK))/logs/asap7/slx/$(ECO_VARIANT)
ECO_DIR = $(BUILD)/eco
ECO_START_DEF = $(ECO_DIR)/start.def
ECO_SDC = eco/slx_eco_flow.sdc
ECO_INPUTS = eco/slx_eco.tcl flow/incremental.tcl $(ECO_SDC) eco/slx_eco_func.sdc eco/slx_eco_shift.sdc \
    constraints/slx_flow.sdc constraints/slx_func.sdc constraints/slx_shift.sdc

.PHONY: eco eco-layout check-eco check-eco-case

# The base's flow runs first and remakes only what its inputs changed. The
# ECO then runs as its own variant in a second make, so that the flow's
# results, reports and logs all go to the variant's folders.
eco: pnr-inputs
	$(PNR_MAKE) finish
	$(MAKE) --no-print-directory PNR_VARIANT=$(ECO_VARIANT) eco-layout
	grep '^ECO' $(ECO_LOGS)/6_1_slx_eco.log

eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_START_DEF)

# Sign-off compares the ECO's layout with this copy of the base's
$(ECO_START_DEF): $(ECO_BASE)/6_final.def
	mkdir -p $(@D)
	cp $< $@

# The ECO's stages are made only in its own make. Outside it, and for the
# base's results in any make, the files are what the eco target made first,
# so that make -n can print the whole plan from an empty build folder.
ifeq ($(PNR_VARIANT),$(ECO_VARIANT))
# The routed base, copied in
$(ECO_RESULTS)/6_0_start.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $< $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb $(ECO_INPUTS)
	rm -f $@
	SLX_ECO_SDC_FILE=$(abspath $(ECO_SDC)) $(call PNR_RUN,eco/slx_eco.tcl,6_1) > /dev/null || { \
	    tail -n 30 $(ECO_LOGS)/6_1_slx_eco.log; exit 1; }
	test -f $@

# The flow's own final report and GDS merge on the ECO's database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(PNR_MAKE) do-6_report > /dev/null || { tail -n 30 $(ECO_LOGS)/6_report.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(PNR_MAKE) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_gds.log; exit 1; }
else
$(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef): ;
endif

$(addprefix $(ECO_BASE)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef scan_chains.txt): ;

# Project checks on the ECO
# The budget script counts cells added and resized against the base, and
# hold-buffer area against cell area. The other project checks then run on
# the ECO's netlist, layout and constraints.
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS = $(foreach flavor,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(ECO_LEF_DIR)/fakeram_256x64.lef $(ECO_LEF_DIR)/fakeram7_128x64.lef
ECO_CHANGE_LIMIT_PCT ?= 2
HOLD_AREA_LIMIT_PCT ?= 10

eco-budget = python3 scripts/check_eco.py --start $(1) --final $(2) --lef $(ECO_LEFS) \
    --change-limit $(ECO_CHANGE_LIMIT_PCT) --hold-limit $(HOLD_AREA_LIMIT_PCT)

check-eco:
	$(call eco-budget,$(ECO_START_DEF),$(ECO_RESULTS)/6_final.def)
	$(CHECKS_MAKE) -k checks NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_DIR=$(CHECKS_DIR)/eco \
	    CLOCKS_DEF=$(ECO_RESULTS)/6_final.def CLOCKS_SPEF=$(ECO_RESULTS)/6_final.spef \
	    CLOCKS_SDC_PATTERN=eco/slx_eco_%.sdc

check-eco-case:
	mkdir -p $(CHECKS_DIR)/eco-case
	@$(call expect-failure,$(call eco-budget,tests/cases/eco/start.def,tests/cases/eco/too_many.def),check-eco-case too_many,\
	    $(CHECKS_DIR)/eco-case/too_many.log,^eco: FAIL .*added or resized)
