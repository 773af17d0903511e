# Speed grade: a flow variant of its own, from the base's netlist and outline

FAST_VARIANT = fast
FAST_SETTINGS = PNR_VARIANT=$(FAST_VARIANT) PNR_CONFIG=fast/config.mk \
    PNR_SDC=fast/slx_fast_func.sdc PNR_FLOW_SDC=fast/slx_fast_flow.sdc \
    FINAL_DEF=$(PNR_WORK)/fast_final.def FINAL_GDS=$(PNR_WORK)/fast_final.gds
FAST_RESULTS = $(abspath $(PNR_WORK))/results/asap7/slx/$(FAST_VARIANT)
FAST_REPORTS = $(abspath $(PNR_WORK))/reports/asap7/slx/$(FAST_VARIANT)

.PHONY: fast fast-place fast-cts fast-route check-fast

# The grade runs the base's layout targets in a second make, so that the
# flow's results, reports and logs all go to the variant's folders and its
# final copies do not replace the base's. The floorplan target writes the
# floorplan check report that the cell check reads.
fast:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) floorplan final

fast-place fast-cts fast-route:
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $(@:fast-%=%)

# The grade's results are what the fast target made first, so that make -n
# can print the whole plan from an empty build folder
$(addprefix $(FAST_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.gds 6_final.spef): ;

# Project checks on the grade
# The grade has its own placement, scan chains and tree, so every check reads
# the grade's results, and the clock check its constraints.
check-fast: check-fast-design
	$(CHECKS_MAKE) -k checks NETLIST=$(FAST_RESULTS)/6_final.v CHECKS_DIR=$(CHECKS_DIR)/fast \
	    CHECK_RESULTS=$(FAST_RESULTS) CHECK_REPORTS=$(FAST_REPORTS) \
	    CLOCKS_DEF=$(FAST_RESULTS)/6_final.def CLOCKS_SPEF=$(FAST_RESULTS)/6_final.spef \
	    CLOCKS_SDC_PATTERN=fast/slx_fast_%.sdc

# The grade's design description is design.json with clk_core at the
# grade's period, so that its bench runs there, and must stay so.
.PHONY: check-fast-design check-fast-design-case

fast-design = python3 scripts/check_fast_design.py --base design.json --grade $(1) --sdc fast/slx_fast_func.sdc

check-fast-design:
	$(call fast-design,fast/design.json)

check-fast-design-case:
	mkdir -p $(CHECKS_DIR)/fast-case
	@$(call expect-failure,$(call fast-design,tests/cases/fast/stale_bench.json),check-fast-design-case stale_bench,\
	    $(CHECKS_DIR)/fast-case/stale_bench.log,^fast-design: FAIL key bench differs)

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
