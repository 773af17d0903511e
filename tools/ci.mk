# Continuous integration: each lane of make ci stops at its first step that fails

# Sign-off checks of the first step
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

CI_DIR = $(BUILD)/ci
CI_STAGE = 3_3_place_gp
CI_DEF = $(PNR_RESULTS)/$(CI_STAGE).def
CI_NETLIST = $(PNR_RESULTS)/$(CI_STAGE).v
EARLY_DIR = $(BUILD)/signoff/early

.PHONY: ci ci-bench ci-bench-revb ci-bench-revc ci-eqcheck ci-early ci-floorplan

# Each step appends its wall time to times.txt.
ci_step = @start=$$(date +%s); echo "== ci: $(1)"; \
    $(MAKE) --no-print-directory $(1) || { echo "== ci: $(1) failed"; exit 1; }; \
    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt

# The benches and the flow run side by side, as two lanes of four and eight
# threads: the flow's lane takes under a third of the benches' time. The
# bench copies are made first, because the early run reads the model's copy.
# The flow's lane writes its log to flow.log, which follows the benches' own.
CI_FLOW_JOBS ?= 4

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory bench-sources revb-sources revc-sources
	@status=0; \
	    $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_FLOW_JOBS) ci-flow-lane > $(CI_DIR)/flow.log 2>&1 & flow=$$!; \
	    $(MAKE) --no-print-directory ci-bench-lane || status=1; \
	    wait $$flow || status=1; \
	    echo "== ci: flow lane, from $(CI_DIR)/flow.log"; cat $(CI_DIR)/flow.log; \
	    cat $(CI_DIR)/times.txt; exit $$status

.PHONY: ci-bench-lane ci-flow-lane

ci-bench-lane:
	$(call ci_step,ci-bench)
	$(call ci_step,ci-bench-revb)
	$(call ci_step,ci-bench-revc)

ci-flow-lane:
	$(call ci_step,synth)
	$(call ci_step,ci-flow)
	$(call ci_step,ci-eqcheck)
	$(call ci_step,ci-early)
	$(call ci_step,ci-floorplan)

ci-bench: bench-sources
	mkdir -p $(CI_DIR)
	signoff run signoff/slx.toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/bench

# Revision B's bench runs on its patched copies of the RTL, model and bench
ci-bench-revb: revb-sources
	mkdir -p $(CI_DIR)
	signoff run signoff/slx_revb.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_DIR)/bench-revb

# Revision C's bench runs on its copies, patched after revision B's
ci-bench-revc: revc-sources
	mkdir -p $(CI_DIR)
	signoff run signoff/slx_revc.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CI_DIR)/bench-revc

ci-eqcheck:
	$(MAKE) --no-print-directory eqcheck NETLIST=$(CI_NETLIST)

# The early run must end PARTIAL, which is its best verdict.
ci-early:
	mkdir -p $(CI_DIR) $(dir $(EARLY_DIR))
	signoff run signoff/slx.toml -j $(SIGNOFF_JOBS) --early $(CI_DEF) --out $(EARLY_DIR) \
	    > $(CI_DIR)/early.out 2>&1; status=$$?; \
	    tail -n 40 $(CI_DIR)/early.out; \
	    [ $$status -eq 0 ] && tail -n 1 $(CI_DIR)/early.out | grep -q '^SIGNOFF PARTIAL'

ci-floorplan:
	mkdir -p $(PNR_REPORTS)
	CHECK_DEF=$(CI_DEF) CHECK_STAGE=global FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_splash -exit -threads 4 scripts/check_floorplan.tcl \
	    > $(PNR_REPORTS)/$(CI_STAGE)_check.rpt 2>&1 || { cat $(PNR_REPORTS)/$(CI_STAGE)_check.rpt; exit 1; }
	cat $(PNR_REPORTS)/$(CI_STAGE)_check.rpt

# Sign-off
# make signoff builds the base from synthesis to GDS, the production ECO on
# it, revision B on the ECO, revision C on revision B, the speed grade beside
# the base, and the hand-off views of all five.
# On each database it then runs every check of sign-off, the project's own
# checks, equivalence on its final netlist and the pin order check, and last
# the read-back of the views. Every step runs even when an earlier one fails,
# and any failure fails the target. The floorplan target comes first for its
# check report, which the cell check reads for the starting utilization.
#
# The recipe calls make through SIGNOFF_MAKE and never names $(MAKE) itself,
# so that make -n prints it and does not start a run.
SIGNOFF_DIR = $(BUILD)/signoff/slx
SIGNOFF_ECO_DIR = $(BUILD)/signoff/slx_eco
SIGNOFF_FAST_DIR = $(BUILD)/signoff/slx_fast
SIGNOFF_REVB_DIR = $(BUILD)/signoff/slx_revb
SIGNOFF_REVC_DIR = $(BUILD)/signoff/slx_revc
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(CHECKS_MAKE)
FINAL_NETLIST = $(PNR_RESULTS)/6_final.v

# $(call signoff-database,CONFIG,OUT,CHECK_TARGET,EQCHECK_TARGET,DEF,NAME)
signoff-database = \
    signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(2) || status=1; \
    $(SIGNOFF_MAKE) -k $(3) || status=1; \
    $(SIGNOFF_MAKE) $(4) || status=1; \
    $(SIGNOFF_MAKE) check-pin-order PIN_ORDER_DEF=$(5) DOCS_RUN=$(BUILD)/docs/$(6) || status=1

signoff: bench-sources floorplan final eco revb revc fast views
	mkdir -p $(dir $(SIGNOFF_DIR))
	status=0; \
	    $(call signoff-database,signoff/slx.toml,$(SIGNOFF_DIR),checks NETLIST=$(FINAL_NETLIST),eqcheck NETLIST=$(FINAL_NETLIST),$(FINAL_DEF),base); \
	    $(call signoff-database,signoff/slx_eco.toml,$(SIGNOFF_ECO_DIR),check-eco,eqcheck NETLIST=$(ECO_RESULTS)/6_final.v,$(ECO_RESULTS)/6_final.def,eco); \
	    $(call signoff-database,signoff/slx_revb.toml,$(SIGNOFF_REVB_DIR),check-revb,revb-equivalence,$(REVB_RESULTS)/6_final.def,revb); \
	    $(call signoff-database,signoff/slx_revc.toml,$(SIGNOFF_REVC_DIR),check-revc,revc-equivalence,$(REVC_RESULTS)/6_final.def,revc); \
	    $(call signoff-database,signoff/slx_fast.toml,$(SIGNOFF_FAST_DIR),check-fast,eqcheck NETLIST=$(FAST_RESULTS)/6_final.v,$(FAST_RESULTS)/6_final.def,fast); \
	    $(SIGNOFF_MAKE) check-views || status=1; \
	    exit $$status
