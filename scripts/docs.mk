# Generated documents: the pin order table of the routed layout

BUILD ?= build

PIN_ORDER_DEF ?= $(BUILD)/flow/final.def
PIN_ORDER_DOC := doc/pin_order.rst
DOCS_RUN ?= $(BUILD)/docs

.PHONY: pin-order check-pin-order check-pin-order-case

pin-order:
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --out $(PIN_ORDER_DOC)

check-pin-order:
	mkdir -p $(DOCS_RUN)
	python3 scripts/pin_order.py $(PIN_ORDER_DEF) --out $(DOCS_RUN)/pin_order.rst
	@if diff -u $(PIN_ORDER_DOC) $(DOCS_RUN)/pin_order.rst > $(DOCS_RUN)/pin_order.diff; then \
	    echo "pin_order: $(PIN_ORDER_DOC) matches $(PIN_ORDER_DEF)"; \
	else \
	    head -n 40 $(DOCS_RUN)/pin_order.diff; \
	    echo "pin_order: FAIL $(PIN_ORDER_DOC) differs from $(PIN_ORDER_DEF), run make pin-order"; \
	    exit 1; \
	fi

# Bad inputs
# Each bad DEF gives on its first line the message that the generator must
# fail with, so that a failure for another reason is not taken for it.
PIN_ORDER_CASES := $(wildcard tests/cases/pin_order/*.def)

check-pin-order-case:
	mkdir -p $(DOCS_RUN)/cases
	@[ -n "$(PIN_ORDER_CASES)" ] || { echo "check-pin-order-case: no bad DEF in tests/cases/pin_order"; exit 1; }
	@for case in $(PIN_ORDER_CASES); do \
	    name=$$(basename $$case .def); \
	    log=$(DOCS_RUN)/cases/$$name.log; \
	    pattern=$$(sed -n '1s/^# expect: //p' $$case); \
	    [ -n "$$pattern" ] || { echo "check-pin-order-case $$name: no '# expect:' line"; exit 1; }; \
	    python3 scripts/pin_order.py $$case --out $(DOCS_RUN)/cases/$$name.rst > $$log 2>&1; status=$$?; \
	    cat $$log; \
	    if [ $$status -eq 0 ]; then echo "check-pin-order-case $$name: PASSED A BAD INPUT"; exit 1; \
	    elif ! grep -q "^pin_order: FAIL .*$$pattern" $$log; then \
	        echo "check-pin-order-case $$name: failed, but not on the planted fault"; exit 1; \
	    else echo "check-pin-order-case $$name: failed as it must"; fi; \
	done
