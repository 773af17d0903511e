# Project checks beside sign-off: scan shift, unknowns after reset, clock tree and cell mix

include tools/sim.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys

CHECKS_DIR := $(BUILD)/checks
CHECK_RESULTS ?= $(BUILD)/flow/results/asap7/slx/base
CHECK_REPORTS ?= $(BUILD)/flow/reports/asap7/slx/base
SCAN_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt

# The netlist is the placed one unless NETLIST is given on the command line.
# Synthesis sets its own default for NETLIST, so only an explicit value counts.
CHECK_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(CHECK_RESULTS)/3_place.v)

MACRO_MODELS := $(wildcard models/*.sv)
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: checks check-cases check-scan check-scan-case check-xprop check-xprop-case \
        check-clocks check-clocks-case check-cells check-cells-case check-views check-views-case shift-paths \
        path-classes clock-branches

checks: check-scan check-xprop check-clocks check-cells

check-cases: check-scan-case check-xprop-case check-clocks-case check-cells-case check-views-case check-eco-case check-revb-case \
    check-revc-case check-mutant-proofs-case eq-rename-case check-fast-design-case

# $(call expect-failure,COMMAND,NAME,LOG,PATTERN)
# Runs a check on a bad input, which must fail with a line of the log that
# matches PATTERN, so that a failure for another reason is not taken for it.
expect-failure = $(1) > $(3) 2>&1; status=$$?; \
    grep -E '^(scan|xprop|clocks|cells|views|mutants):' $(3) || tail -n 20 $(3); \
    if [ $$status -eq 0 ]; then echo "$(2): PASSED A BAD INPUT"; exit 1; \
    elif ! grep -Eq '$(4)' $(3); then echo "$(2): failed, but not on the planted fault"; exit 1; \
    else echo "$(2): failed as it must"; fi

# Sub-makes read the same top file, which includes this one
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Scan shift
# Cell models come from the slow Liberty of every threshold flavor, because
# the kit's Verilog models hold tables that Verilator cannot read.
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
SCAN_RUN ?= $(CHECKS_DIR)/scan

$(CELL_MODELS):
	mkdir -p $(@D)
	@echo "yosys, cell models from Liberty into $@"
	@$(YOSYS) -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > $(@D)/models.log 2>&1 || { cat $(@D)/models.log; rm -f $@; exit 1; }

check-scan: $(CELL_MODELS)
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
	python3 scripts/scan_prepare.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --out $(SCAN_RUN)
	@echo "verilator, log in $(SCAN_RUN)/build.log"
	@$(VERILATOR) --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	    --top-module slx_scan_tb --Mdir $(SCAN_RUN)/obj -o scan_sim \
	    $(CELL_MODELS) $(SCAN_RUN)/extra_cells.v $(MACRO_MODELS) $(CHECK_NETLIST) scripts/slx_scan_tb.sv \
	    > $(SCAN_RUN)/build.log 2>&1 || { tail -n 20 $(SCAN_RUN)/build.log; exit 1; }
	@timeout 600 $(SCAN_RUN)/obj/scan_sim +expect=$(SCAN_RUN)/scan_expect.txt \
	    +verilator+rand+reset+2 +verilator+seed+1 > $(SCAN_RUN)/scan.log 2>&1; status=$$?; \
	    grep '^scan:' $(SCAN_RUN)/scan.log || tail -n 20 $(SCAN_RUN)/scan.log; \
	    [ $$status -eq 0 ] && grep -q '^scan: all 16 chains passed' $(SCAN_RUN)/scan.log

SCAN_CASES := $(wildcard tests/cases/scan/*.txt)

check-scan-case: $(CELL_MODELS)
	@for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .txt); \
	    mkdir -p $(CHECKS_DIR)/scan-$$name; \
	    python3 tests/cases/scan/break_chain.py --case $$case --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	        --out $(CHECKS_DIR)/scan-$$name/netlist.v || exit 1; \
	    $(call expect-failure,$(CHECKS_MAKE) check-scan NETLIST=$(CHECKS_DIR)/scan-$$name/netlist.v \
	        SCAN_RUN=$(CHECKS_DIR)/scan-$$name/run,check-scan-case $$name,$(CHECKS_DIR)/scan-$$name/make.log,^scan: FAIL chain); \
	 done

# Unknowns after reset
# The RTL runs with the kit's model of the clock gate cell, from an unknown
# start. XPROP_ROOT points at a copy of the project for a patched RTL.
XPROP_ROOT ?= .
XPROP_RUN ?= $(CHECKS_DIR)/xprop
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-xprop:
	rm -rf $(XPROP_RUN)
	mkdir -p $(XPROP_RUN)
	@for file in $(KIT_SEQ_MODEL) $(addprefix $(XPROP_ROOT)/,$(CHECK_RTL)) $(MACRO_MODELS) scripts/slx_xprop_tb.sv; do \
	    [ -r $$file ] || { echo "xprop: FAIL cannot read $$file"; exit 1; }; echo $$file; \
	done > $(XPROP_RUN)/files.f
	@$(call four-state-sim,$(XPROP_RUN)/files.f,slx_xprop_tb,$(XPROP_RUN)/xprop.log); status=$$?; \
	    grep '^xprop:' $(XPROP_RUN)/xprop.log || tail -n 20 $(XPROP_RUN)/xprop.log; \
	    [ $$status -eq 0 ] && grep -q '^xprop: passed' $(XPROP_RUN)/xprop.log

XPROP_CASES := $(wildcard tests/cases/xprop/*.patch)

check-xprop-case:
	@for case in $(XPROP_CASES); do \
	    name=$$(basename $$case .patch); \
	    copy=$(CHECKS_DIR)/xprop-$$name; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	    patch -s -p1 -d $$copy < $$case || exit 1; \
	    $(call expect-failure,$(CHECKS_MAKE) check-xprop XPROP_ROOT=$$copy XPROP_RUN=$$copy/run,check-xprop-case $$name,\
	        $$copy/make.log,^xprop: FAIL); \
	 done

# Clock tree
# Each mode at each corner is a session of its own, four at a time on one
# thread each. Without SPEF the check fails, unless CLOCKS_ESTIMATE=1 asks for
# placement estimates to debug it.
CLOCKS_DEF ?= $(BUILD)/flow/final.def
CLOCKS_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CLOCKS_ESTIMATE ?= 0
CLOCKS_RUN ?= $(CHECKS_DIR)/clocks
CLOCK_SLEW_LIMIT_PS ?= 80
CLOCK_LATENCY_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 80
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
CLOCKS_SDC_PATTERN ?= constraints/slx_%.sdc

clocks-env = FLOW_HOME=$(FLOW_HOME) CLOCKS_DEF=$(1) CLOCKS_SPEF=$(2) CLOCKS_ESTIMATE=$(3) \
    CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) \
    CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS)

check-clocks:
	rm -rf $(CLOCKS_RUN)
	mkdir -p $(CLOCKS_RUN)
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(call clocks-env,$(CLOCKS_DEF),$(if $(filter 1,$(CLOCKS_ESTIMATE)),,$(CLOCKS_SPEF)),$(CLOCKS_ESTIMATE)) \
	    CLOCKS_SDC=$(subst %,$$mode,$(CLOCKS_SDC_PATTERN)) CLOCKS_MODE=$$mode CLOCKS_CORNER=$$corner \
	    timeout 900 $(OPENROAD) -no_splash -exit -threads 1 scripts/check_clocks.tcl \
	        > $(CLOCKS_RUN)/$$mode-$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; done; \
	status=0; for session in $$sessions; do wait $$session || status=1; done; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    grep '^clocks:' $(CLOCKS_RUN)/$$mode-$$corner.log || tail -n 20 $(CLOCKS_RUN)/$$mode-$$corner.log; \
	    grep -q '^clocks: .*: passed$$' $(CLOCKS_RUN)/$$mode-$$corner.log || status=1; \
	done; done; \
	exit $$status

check-clocks-case:
	mkdir -p $(CHECKS_DIR)/clocks-case
	python3 tests/cases/clocks/long_tree.py $(CHECKS_DIR)/clocks-case/long_tree.def
	@$(call expect-failure,$(CHECKS_MAKE) check-clocks CLOCK_MODES=case CLOCK_CORNERS=slow \
	    CLOCKS_DEF=$(CHECKS_DIR)/clocks-case/long_tree.def CLOCKS_SDC_PATTERN=tests/cases/clocks/long_tree.sdc \
	    CLOCKS_ESTIMATE=1 CLOCKS_RUN=$(CHECKS_DIR)/clocks-case/run,check-clocks-case long_tree,\
	    $(CHECKS_DIR)/clocks-case/make.log,^clocks: FAIL .*insertion delay)

# Shift paths
# A report without a limit, for the run records: the worst setup and hold
# paths of each path group in shift mode, at one corner of the final layout.
SHIFT_DEF ?= $(CHECK_RESULTS)/6_final.def
SHIFT_SPEF ?= $(CHECK_RESULTS)/6_final.spef
SHIFT_CORNER ?= ss
SHIFT_RUN ?= $(CHECKS_DIR)/shift

shift-paths:
	mkdir -p $(SHIFT_RUN)
	@FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$(SHIFT_CORNER) VIEWS_DEF=$(SHIFT_DEF) VIEWS_SPEF=$(SHIFT_SPEF) \
	    SHIFT_SDC=constraints/slx_shift.sdc SHIFT_REPORT=$(SHIFT_RUN)/paths_$(SHIFT_CORNER).rpt \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/shift_paths.tcl > $(SHIFT_RUN)/paths_$(SHIFT_CORNER).log 2>&1 \
	    || { tail -n 20 $(SHIFT_RUN)/paths_$(SHIFT_CORNER).log; exit 1; }
	@grep -E '^(shift:|worst slack)' $(SHIFT_RUN)/paths_$(SHIFT_CORNER).log

# Setup slack by path class
# Also a report for the run records, at one corner of a routed variant under
# the given constraints. CLASSES_VARIANT=base with the grade's constraints
# times the released base at the grade's period.
CLASSES_VARIANT ?= fast
CLASSES_SDC ?= fast/slx_fast_func.sdc
CLASSES_CORNER ?= ss
CLASSES_PORTS ?= pose_ready
CLASSES_RESULTS = $(BUILD)/flow/results/asap7/slx/$(CLASSES_VARIANT)
CLASSES_REPORT = $(CHECKS_DIR)/classes/$(CLASSES_VARIANT)_$(CLASSES_CORNER).csv

path-classes:
	mkdir -p $(dir $(CLASSES_REPORT))
	@FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$(CLASSES_CORNER) VIEWS_DEF=$(CLASSES_RESULTS)/6_final.def \
	    VIEWS_SPEF=$(CLASSES_RESULTS)/6_final.spef CLASSES_SDC=$(CLASSES_SDC) CLASSES_REPORT=$(CLASSES_REPORT) \
	    CLASSES_PORTS="$(CLASSES_PORTS)" CLASSES_SLACK_BOUND=150 $(OPENROAD) -no_splash -exit -threads 4 scripts/path_classes.tcl \
	    > $(CLASSES_REPORT:.csv=.log) 2>&1 || { tail -n 20 $(CLASSES_REPORT:.csv=.log); exit 1; }
	@cat $(CLASSES_REPORT)

# Clock arrival by branch
# A report for the run records: clk_core's insertion at SS by clock gate and
# pin-channel column, with the earliest and latest sinks and the tree cells
# above them. Without BRANCHES_SPEF a stage before routing is estimated from
# placement. BRANCHES_STAGE=4_cts reads the DEF that the stage report writes.
BRANCHES_VARIANT ?= base
BRANCHES_STAGE ?= 6_final
BRANCHES_SDC ?= $(VIEWS_SDC_$(BRANCHES_VARIANT)_func)
BRANCHES_RESULTS = $(BUILD)/flow/results/asap7/slx/$(BRANCHES_VARIANT)
BRANCHES_SPEF ?= $(if $(filter 6_final,$(BRANCHES_STAGE)),$(BRANCHES_RESULTS)/6_final.spef)
BRANCHES_REPORT = $(CHECKS_DIR)/branches/$(BRANCHES_VARIANT)_$(BRANCHES_STAGE).txt

clock-branches:
	mkdir -p $(dir $(BRANCHES_REPORT))
	@FLOW_HOME=$(FLOW_HOME) BRANCHES_DEF=$(BRANCHES_RESULTS)/$(BRANCHES_STAGE).def BRANCHES_SPEF=$(BRANCHES_SPEF) \
	    BRANCHES_SDC=$(BRANCHES_SDC) $(OPENROAD) -no_splash -exit -threads 4 scripts/clock_branches.tcl \
	    > $(BRANCHES_REPORT) 2>&1 || { tail -n 20 $(BRANCHES_REPORT); exit 1; }
	@sed -n '/^branches: clk/,$$p' $(BRANCHES_REPORT)

# Cell mix and utilization
# The utilization is the figure that the floorplan check already judges at
# the floorplan stage, so its verdict is taken from that report.
SLVT_LIMIT_PCT ?= 35
FLOORPLAN_CHECK ?= $(CHECK_REPORTS)/2_floorplan_check.rpt

check-cells:
	python3 scripts/check_cells.py --netlist $(CHECK_NETLIST) --slvt-limit $(SLVT_LIMIT_PCT) \
	    --floorplan-report $(FLOORPLAN_CHECK)

check-cells-case:
	mkdir -p $(CHECKS_DIR)/cells-case
	@$(call expect-failure,python3 scripts/check_cells.py --netlist tests/cases/cells/slvt_heavy.v \
	    --slvt-limit $(SLVT_LIMIT_PCT),check-cells-case slvt_heavy,$(CHECKS_DIR)/cells-case/slvt_heavy.log,^cells: FAIL SLVT)
	@$(call expect-failure,python3 scripts/check_cells.py --floorplan-report tests/cases/cells/floorplan_off.rpt,check-cells-case floorplan_off,\
	    $(CHECKS_DIR)/cells-case/floorplan_off.log,^cells: FAIL floorplan utilization)

# Hand-off views
# The LEF and every Liberty are read against the netlist's ports, and the
# GDS's outline against the LEF. In each mode at each corner the model, in a
# wrapper, and the block, as netlist and SPEF, are then timed in openroad
# under the stand-alone constraints, and so is the block under the variant's
# own constraints, and their port slacks are compared. The model fails where
# its slack is larger than the block's by more than VIEWS_MODEL_OPTIMISM_PS,
# in either check, and where it is smaller by more than
# VIEWS_MODEL_PESSIMISM_PS.
# Each session is a file target, so that the sub-make runs three at a time.
VIEWS_VARIANTS ?= base eco fast
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES ?= func shift
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_RUN ?= $(CHECKS_DIR)/views
VIEWS_CHECK_JOBS ?= 3
VIEWS_MODEL_OPTIMISM_PS ?= 0
VIEWS_MODEL_PESSIMISM_PS ?= 20
# sign-off's helper and the view's writer may pick different reference
# registers, about 1 ps apart in arrival
VIEWS_SDC_TOLERANCE_PS ?= 2

# $(VIEWS_CHECK_RUN)/VARIANT/ROLE_MODE_CORNER.tsv
views-part = $(word $(1),$(subst _, ,$(notdir $(2))))
$(VIEWS_CHECK_RUN)/%.tsv:
	mkdir -p $(@D)
	@variant=$(patsubst %/,%,$(dir $*)); role=$(call views-part,1,$*); mode=$(call views-part,2,$*); \
	corner=$(call views-part,3,$*); views=$(VIEWS_DIR)/$$variant; \
	if [ $$role = model ]; then \
	    design="VIEWS_NETLIST=$(@D)/wrapper.v VIEWS_TOP=slx_view VIEWS_LEFS=$$views/slx_top.lef \
	        VIEWS_LIBS=$$views/slx_top_$${mode}_$$corner.lib"; \
	else \
	    design="VIEWS_NETLIST=$$views/slx_top.v VIEWS_TOP=slx_top VIEWS_SPEF=$$views/slx_top_$$corner.spef"; \
	fi; \
	if [ $$role = source ]; then sdc=$(VIEWS_SDC_$(patsubst %/,%,$(dir $*))_$(call views-part,2,$*)); \
	else sdc=$$views/slx_$${mode}_$$corner.sdc; fi; \
	constants=$$(sed -n 's/^set_case_analysis [01] \[get_ports \([^]]*\)\]$$/\1/p' $$views/slx_$${mode}_$$corner.sdc); \
	env FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$$corner $$design VIEWS_CHECK_ROLE=$$role VIEWS_CHECK_MODE=$$mode \
	    VIEWS_CHECK_SDC=$$sdc VIEWS_CHECK_CONSTANTS="$$constants" \
	    VIEWS_CHECK_OUT=$@ timeout 900 $(OPENROAD) -no_splash -exit -threads 1 scripts/check_views.tcl \
	    > $(@:.tsv=.log) 2>&1; status=$$?; \
	grep '^views:' $(@:.tsv=.log) || tail -n 20 $(@:.tsv=.log); \
	[ $$status -eq 0 ] && [ -s $@ ] || { rm -f $@; exit 1; }

views-sessions = $(foreach variant,$(VIEWS_VARIANTS),$(foreach corner,$(VIEWS_CORNERS),\
    $(foreach mode,$(VIEWS_MODES),$(foreach role,model block source,\
        $(VIEWS_CHECK_RUN)/$(variant)/$(role)_$(mode)_$(corner).tsv))))

# A metal-only revision keeps the abstract of the database it was taken on
VIEWS_SAME_LEF ?= revb:revc

check-views:
	rm -rf $(VIEWS_CHECK_RUN)
	@status=0; for variant in $(VIEWS_VARIANTS); do \
	    views=$(VIEWS_DIR)/$$variant; run=$(VIEWS_CHECK_RUN)/$$variant; mkdir -p $$run; \
	    python3 scripts/check_views.py pins --netlist $$views/slx_top.v --lef $$views/slx_top.lef --gds $$views/slx_top.gds \
	        --liberty $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$$views/slx_top_$(mode)_%.lib)) || status=1; \
	    for sdc in $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$$views/slx_$(mode)_%.sdc)); do \
	        if [ ! -s $$sdc ]; then echo "views: FAIL no $$sdc"; status=1; \
	        elif grep -nE '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival' $$sdc; then \
	            echo "views: FAIL $$sdc needs a file or helper from outside"; status=1; fi; \
	    done; \
	    python3 scripts/check_views.py wrapper --netlist $$views/slx_top.v --out $$run/wrapper.v || status=1; \
	done; \
	$(CHECKS_MAKE) -j $(VIEWS_CHECK_JOBS) $(views-sessions) || status=1; \
	for variant in $(VIEWS_VARIANTS); do for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    run=$(VIEWS_CHECK_RUN)/$$variant; \
	    python3 scripts/check_views.py slacks --label "$$variant $$mode $$corner, model against block" \
	        --reference $$run/block_$${mode}_$$corner.tsv --other $$run/model_$${mode}_$$corner.tsv \
	        --above $(VIEWS_MODEL_OPTIMISM_PS) --below $(VIEWS_MODEL_PESSIMISM_PS) \
	        --groups $$run/groups_model_$${mode}_$$corner.tsv || status=1; \
	    python3 scripts/check_views.py slacks --label "$$variant $$mode $$corner, view SDC against own" \
	        --reference $$run/source_$${mode}_$$corner.tsv --other $$run/block_$${mode}_$$corner.tsv \
	        --above $(VIEWS_SDC_TOLERANCE_PS) --below $(VIEWS_SDC_TOLERANCE_PS) || status=1; \
	done; done; done; \
	for pair in $(VIEWS_SAME_LEF); do \
	    first=$(VIEWS_DIR)/$${pair%%:*}/slx_top.lef; second=$(VIEWS_DIR)/$${pair##*:}/slx_top.lef; \
	    if cmp -s $$first $$second; then echo "views: $${pair##*:} has the abstract of $${pair%%:*}"; \
	    else diff $$first $$second | head -n 10; echo "views: FAIL $$second differs from $$first"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "views: $(VIEWS_VARIANTS) passed"; else echo "views: FAIL"; fi; \
	exit $$status

check-views-case:
	mkdir -p $(CHECKS_DIR)/views-case
	@$(call expect-failure,python3 scripts/check_views.py pins --netlist tests/cases/views/narrow_bus.v \
	    --lef tests/cases/views/narrow_bus.lef --liberty tests/cases/views/narrow_bus.lib,\
	    check-views-case narrow_bus,$(CHECKS_DIR)/views-case/narrow_bus.log,^views: FAIL .*port data is input of width 3)
	@$(call expect-failure,python3 scripts/check_views.py slacks --label late_output \
	    --above $(VIEWS_MODEL_OPTIMISM_PS) --below $(VIEWS_MODEL_PESSIMISM_PS) \
	    --reference tests/cases/views/late_output_block.tsv --other tests/cases/views/late_output_model.tsv,\
	    check-views-case late_output,$(CHECKS_DIR)/views-case/late_output.log,^views: FAIL .*slack at ready)
	@$(call expect-failure,python3 scripts/check_views.py slacks --label optimistic_hold \
	    --above $(VIEWS_MODEL_OPTIMISM_PS) --below $(VIEWS_MODEL_PESSIMISM_PS) \
	    --reference tests/cases/views/optimistic_hold_block.tsv --other tests/cases/views/optimistic_hold_model.tsv,\
	    check-views-case optimistic_hold,$(CHECKS_DIR)/views-case/optimistic_hold.log,^views: FAIL .*hold slack at s_axis_tdata\[51\] .*optimistic)
	@$(call expect-failure,python3 scripts/check_views.py slacks --label pessimistic_reset \
	    --above $(VIEWS_MODEL_OPTIMISM_PS) --below $(VIEWS_MODEL_PESSIMISM_PS) \
	    --reference tests/cases/views/pessimistic_reset_block.tsv --other tests/cases/views/pessimistic_reset_model.tsv,\
	    check-views-case pessimistic_reset,$(CHECKS_DIR)/views-case/pessimistic_reset.log,^views: FAIL .*setup slack at rst_core_n .*pessimistic)
