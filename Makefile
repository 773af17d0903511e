# Sedge-SLX slice extractor: build, test and sign-off
BUILD ?= build

.PHONY: all bench synth place signoff ci clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include tools/ci.mk
include scripts/checks.mk
include scripts/docs.mk
include eco/eco.mk
include fast/fast.mk

bench:
	signoff run signoff/slx.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
