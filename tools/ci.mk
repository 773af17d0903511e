# Continuous integration: make ci stops at the first step that fails

# Sign-off checks of the first step
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 4

CI_DIR = $(BUILD)/ci
CI_STAGE = 3_3_place_gp
CI_DEF = $(PNR_RESULTS)/$(CI_STAGE).def
CI_NETLIST = $(PNR_RESULTS)/$(CI_STAGE).v
EARLY_DIR = $(BUILD)/signoff/early

.PHONY: ci ci-bench ci-eqcheck ci-early ci-floorplan

# Each step appends its wall time to times.txt.
ci_step = @start=$$(date +%s); echo "== ci: $(1)"; \
    $(MAKE) --no-print-directory $(1) || { echo "== ci: $(1) failed"; exit 1; }; \
    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/times.txt

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(call ci_step,ci-bench)
	$(call ci_step,synth)
	$(call ci_step,ci-flow)
	$(call ci_step,ci-eqcheck)
	$(call ci_step,ci-early)
	$(call ci_step,ci-floorplan)
	@cat $(CI_DIR)/times.txt

ci-bench:
	mkdir -p $(CI_DIR)
	signoff run signoff/slx.toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/bench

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
# it and the hand-off views of both. It then runs every check of sign-off on
# the base, the project's own checks and equivalence on its final netlist,
# the same on the ECO, and the read-back of the views. Every step runs even
# when an earlier one fails, and any failure fails the target. The floorplan
# target comes first for its check report, which the cell check reads for
# the starting utilization.
SIGNOFF_DIR = $(BUILD)/signoff/slx
SIGNOFF_ECO_DIR = $(BUILD)/signoff/slx_eco
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
FINAL_NETLIST = $(PNR_RESULTS)/6_final.v

.PHONY: signoff-run

signoff: floorplan final eco views
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	mkdir -p $(dir $(SIGNOFF_DIR))
	status=0; \
	    signoff run signoff/slx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	    $(MAKE) --no-print-directory -k checks NETLIST=$(FINAL_NETLIST) || status=1; \
	    $(MAKE) --no-print-directory eqcheck NETLIST=$(FINAL_NETLIST) || status=1; \
	    signoff run signoff/slx_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_DIR) || status=1; \
	    $(MAKE) --no-print-directory -k check-eco || status=1; \
	    $(MAKE) --no-print-directory eqcheck NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	    $(MAKE) --no-print-directory check-views || status=1; \
	    exit $$status
