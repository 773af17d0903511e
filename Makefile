# Sedge-SLX slice extractor: build, test and sign-off
BUILD ?= build

.PHONY: all bench synth place signoff ci clean

all: place

# Mode constraints of each variant, for its hand-off views and their check.
# The variants' files source the base's, so those are listed as well.
VIEWS_SDC_base_func ?= constraints/slx_func.sdc
VIEWS_SDC_base_shift ?= constraints/slx_shift.sdc
VIEWS_SDC_eco_func ?= eco/slx_eco_func.sdc
VIEWS_SDC_eco_shift ?= eco/slx_eco_shift.sdc
VIEWS_SDC_fast_func ?= fast/slx_fast_func.sdc
VIEWS_SDC_fast_shift ?= fast/slx_fast_shift.sdc
VIEWS_SDC_revb_func ?= eco/slx_eco_func.sdc
VIEWS_SDC_revb_shift ?= eco/slx_eco_shift.sdc
VIEWS_SDC_revc_func ?= eco/slx_eco_func.sdc
VIEWS_SDC_revc_shift ?= eco/slx_eco_shift.sdc
VIEWS_SDC_SOURCES ?= constraints/slx_func.sdc constraints/slx_shift.sdc
# Margin of every model arc against the block, towards the pessimistic side
VIEWS_MARGIN_PS ?= 5

# Bench copies
# The locked bench and model with the own fraction's patch. The design
# description names these copies, so the folder is fixed rather than under
# BUILD. Revisions B and C patch copies of them in turn.
BENCH_SOURCES = build/bench
BENCH_TB = $(BENCH_SOURCES)/tb/slx_model.sv $(BENCH_SOURCES)/tb/slx_tb.sv

.PHONY: bench-sources

bench-sources: $(BENCH_TB)

$(BENCH_TB) &: tb/slx_model.sv tb/slx_tb.sv verif/tb.patch
	rm -rf $(BENCH_SOURCES)/tb
	mkdir -p $(BENCH_SOURCES)
	cp -r tb $(BENCH_SOURCES)/tb
	patch --quiet --no-backup-if-mismatch -d $(BENCH_SOURCES)/tb -p1 < verif/tb.patch

include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include tools/ci.mk
include scripts/checks.mk
include scripts/docs.mk
include eco/eco.mk
include fast/fast.mk
include eco/revb/revb.mk
include eco/revc/revc.mk
include scripts/mutants.mk

bench: bench-sources
	signoff run signoff/slx.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
