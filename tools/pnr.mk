# Layout: laypnr runs OpenROAD-flow-scripts with the settings in flow/

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

PNR_NETLIST ?= $(BUILD)/synth/slx_top.v
PNR_SDC ?= constraints/slx_func.sdc
PNR_FLOW_SDC ?= constraints/slx_flow.sdc
PNR_CONFIG ?= flow/config.mk
PNR_VARIANT ?= base
PNR_WORK ?= $(BUILD)/flow
PNR_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(PNR_VARIANT)
PNR_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(PNR_VARIANT)
PNR_LOGS = $(abspath $(PNR_WORK))/logs/asap7/slx/$(PNR_VARIANT)

# laypnr's own clock-tree options and commands. The flow's tree call only
# keeps the tree that flow/cts.tcl builds, the build adds laypnr's slew aim
# and skew bound, and the balance after the channel drivers are legalized is
# laypnr's sizing command.
PNR_CTS_ARGS = -keep_tree -apply_ndr half
PNR_CTS_BUILD_ARGS = $(strip -max_slew 60 -max_skew 40 $(PNR_CTS_BUILD_ARGS_$(PNR_VARIANT)))
PNR_CTS_BALANCE_TCL = $(abspath tools/cts_balance.tcl)

# The speed grade's tree is built without regard to the data paths. On the
# grade's placement the timing-driven build kept most registers early and
# left the two gated template channels about 20 ps behind, inside the skew
# bound, and sizing could not bring them back (run record Skew 1).
PNR_CTS_BUILD_ARGS_fast = -no_timing

# The netlist and constraints are copied in by the rules below, so the flow is
# told never to remake its own synthesis outputs.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) FLOW_VARIANT=$(PNR_VARIANT) \
    WORK_HOME=$(abspath $(PNR_WORK)) OPENROAD_EXE=$(LAYPNR) \
    "CTS_ARGS=$(PNR_CTS_ARGS)" "SLX_CTS_BUILD_ARGS=$(PNR_CTS_BUILD_ARGS)" \
    SLX_CTS_BALANCE_TCL=$(PNR_CTS_BALANCE_TCL) \
    SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
    SLX_FLOW_SDC_FILE=$(abspath $(PNR_FLOW_SDC)) \
    -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# Runs one of our scripts in the flow's setting: STAGE names the saved database
PNR_RUN = $(PNR_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)_$(notdir $(basename $(1)))

.PHONY: floorplan place cts route final ci-flow pnr-inputs pnr-clean

# Inputs
# A changed netlist or constraint file restarts the flow from its first
# database, and a changed hook from the stage that sources it.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	cp $< $@
	rm -f $(PNR_RESULTS)/1_synth.odb

define pnr-stage
$(PNR_RESULTS)/.$(1).inputs: $(2)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/$(1).odb
	touch $$@
PNR_STAMPS += $(PNR_RESULTS)/.$(1).inputs
endef

$(eval $(call pnr-stage,1_synth,flow/config.mk $(PNR_CONFIG) tools/pnr.mk))
$(eval $(call pnr-stage,2_1_floorplan,flow/scan_replace.tcl flow/scan_rules.tcl))
$(eval $(call pnr-stage,2_2_floorplan_macro,flow/macros.tcl flow/pins.tcl))
$(eval $(call pnr-stage,2_3_floorplan_tapcell,flow/tapcell.tcl))
$(eval $(call pnr-stage,2_4_floorplan_pdn,flow/pdn.tcl flow/channels.tcl))
$(eval $(call pnr-stage,3_1_place_gp_skip_io,flow/regions.tcl flow/channels.tcl flow/scan_stitch.tcl flow/scan_rules.tcl))
$(eval $(call pnr-stage,4_1_cts,flow/cts.tcl flow/post_cts.tcl tools/cts_balance.tcl constraints/slx_flow.sdc constraints/slx_func.sdc $(PNR_FLOW_SDC)))
$(eval $(call pnr-stage,5_2_route,flow/post_route.tcl flow/incremental.tcl))

pnr-inputs: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_STAMPS)

# Stages
floorplan: pnr-inputs
	$(PNR_MAKE) floorplan
	STAGE=2_floorplan STAGE_SDC=2_floorplan.sdc STAGE_TIMING=0 \
	    $(call PNR_RUN,flow/stage_report.tcl,2_floorplan)
	CHECK_DEF=$(PNR_RESULTS)/2_floorplan.def CHECK_STAGE=floorplan FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	    > $(PNR_REPORTS)/2_floorplan_check.rpt 2>&1 || { cat $(PNR_REPORTS)/2_floorplan_check.rpt; exit 1; }
	cat $(PNR_REPORTS)/2_floorplan_check.rpt

# The picture gets a 16-colour copy of about 150 KB for runs/ and the README.
place: pnr-inputs
	$(PNR_MAKE) place
	for stage in 3_3_place_gp 3_place; do \
	    STAGE=$$stage STAGE_SDC=3_place.sdc STAGE_TIMING=1 \
	        $(call PNR_RUN,flow/stage_report.tcl,$${stage}) > /dev/null || exit 1; \
	    echo $${stage}; grep -E '^(Design area|worst slack|tns)' $(PNR_REPORTS)/$${stage}_timing.rpt; \
	done
	CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_STAGE=placed FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	    > $(PNR_REPORTS)/3_place_check.rpt 2>&1 || { cat $(PNR_REPORTS)/3_place_check.rpt; exit 1; }
	cat $(PNR_REPORTS)/3_place_check.rpt
	STAGE=3_place STAGE_SDC=3_place.sdc $(call PNR_RUN,flow/congestion.tcl,3_place) > /dev/null
	PICTURE_DEF=$(PNR_RESULTS)/3_place.def PICTURE_PNG=$(PNR_REPORTS)/3_place.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads 4 flow/picture.tcl \
	    > $(PNR_LOGS)/3_place_picture.log 2>&1
	convert $(PNR_REPORTS)/3_place.png -colors 16 PNG8:$(PNR_REPORTS)/3_place_small.png

# Clock tree, routing and the final database
# Each runs the flow up to its stage, which remakes only the stages whose
# inputs changed, and then reports the slow corner of its last database.
pnr-report = STAGE=$(1) STAGE_SDC=$(2) STAGE_TIMING=1 \
    $(call PNR_RUN,flow/stage_report.tcl,$(1)) > /dev/null && \
    echo $(1) && grep -E '^(Design area|worst slack|tns)' $(PNR_REPORTS)/$(1)_timing.rpt

cts: pnr-inputs
	$(PNR_MAKE) cts
	$(call pnr-report,4_cts,4_cts.sdc)
	cat $(PNR_REPORTS)/4_cts_clocks.rpt

route: pnr-inputs
	$(PNR_MAKE) route
	$(call pnr-report,5_route,5_route.sdc)
	grep -E 'GRT-9038|GRT-9010' $(PNR_LOGS)/5_1_grt.log | tail -n 2
	grep -E 'DRT-0199|violations' $(PNR_LOGS)/5_2_route.log | tail -n 2

# Sign-off and the project checks read the final DEF and GDS under fixed
# names beside the flow's folders. The picture of the routed design gets a
# 16-colour copy for runs/ and the README.
FINAL_DEF = $(PNR_WORK)/final.def
FINAL_GDS = $(PNR_WORK)/final.gds

final: pnr-inputs
	$(PNR_MAKE) finish
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_GDS)
	grep -E '^(finish|report_(worst|tns))|worst slack|^tns' $(PNR_REPORTS)/6_finish.rpt | head -n 8 || true
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PNR_REPORTS)/6_final.png FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -threads 4 flow/picture.tcl \
	    > $(PNR_LOGS)/6_final_picture.log 2>&1
	convert $(PNR_REPORTS)/6_final.png -colors 16 PNG8:$(PNR_REPORTS)/6_final_small.png

# CI runs the flow through global placement and holds that database to the
# constraint, supply and macro checks. The floorplan check follows in ci.mk.
ci-flow: pnr-inputs
	$(PNR_MAKE) $(PNR_RESULTS)/3_3_place_gp.odb
	STAGE=3_3_place_gp STAGE_SDC=2_floorplan.sdc STAGE_TIMING=1 \
	    $(call PNR_RUN,flow/stage_report.tcl,3_3_place_gp) > /dev/null
	grep -E '^(Design area|worst slack|tns)' $(PNR_REPORTS)/3_3_place_gp_timing.rpt
	STAGE=3_3_place_gp STAGE_SDC=2_floorplan.sdc \
	    $(call PNR_RUN,flow/ci_checks.tcl,3_3_place_gp) > /dev/null || { \
	    grep -E '^(Constraint|Unconstrained|Unconnected|Supply|Illegal|Endpoints|Macros|Checks)' \
	        $(PNR_LOGS)/3_3_place_gp_ci_checks.log; exit 1; }
	grep -E '^(Endpoints|Constant|Macros|Checks)' $(PNR_LOGS)/3_3_place_gp_ci_checks.log

pnr-clean:
	rm -rf $(PNR_RESULTS) $(PNR_REPORTS) $(PNR_LOGS) $(abspath $(PNR_WORK))/objects/asap7/slx/$(PNR_VARIANT)
