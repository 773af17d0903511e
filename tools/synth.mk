# Synthesis (gatesyn) and equivalence (eqcheck)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The design description gives the sources. Revision B has its own, which
# names patched copies in the build folder.
DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"] or []))')

# Slow corner, every threshold flavor. RVT comes first because the first library
# sets the units, and the macros come last because their views are in ns and pF.
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(ASAP7_LIB)/fakeram_256x64.lib \
              $(ASAP7_LIB)/fakeram7_128x64.lib

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/slx_top.v
SYNTH_SDC := constraints/slx_func.sdc

.PHONY: eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	    tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) "$(RTL_INC)" $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-2]\]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/synth_mix.txt

# Equivalence of any netlist of the flow with the RTL. The checker refuses paths
# through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/ below it. The scan outputs are taken off both
# designs, and scan_en is held at 0 by the job. Where the reference's findings
# name an x, the job lets that x take any value in the netlist, as sign-off's
# own comparison with the RTL does, and the findings are printed each time.
NETLIST ?= $(SYNTH_NETLIST)
EQ_RUN := $(BUILD)/eq/$(basename $(notdir $(NETLIST)))

empty :=
comma := ,
EQ_LIBERTY := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

# The job's mode: replace lets the netlist power up in any state that the RTL
# could; reset starts both from EQ_RESET's reset.
EQ_MODE ?= replace
EQ_RESET ?=

eqcheck: $(NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	@echo "gatesyn ref, log in $(EQ_RUN)/ref.log"
	@gatesyn ref --top slx_top $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(addprefix -I ,$(RTL_INC)) $(RTL_FILES) \
	    > $(EQ_RUN)/ref.log 2>&1 || { tail -n 30 $(EQ_RUN)/ref.log; exit 1; }
	python3 tools/eq/drop_ports.py $(NETLIST) $(EQ_RUN)/in/net.v --top slx_top --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_RUN)/in/stages
	@golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_RUN)/in/ref.findings; then golden_x=dont_care; fi; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@LIBERTY_FILES@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@MODE@|$(EQ_MODE)|" \
	    -e "s|@RESET@|$(EQ_RESET)|" tools/eq/slx_top.yaml > $(EQ_RUN)/job.yaml
	@echo "eqcheck --config $(EQ_RUN)/job.yaml"
	@cd $$(realpath $(EQ_RUN)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep Verdict eqcheck.out || tail -n 20 eqcheck.out; exit $$status; }

# Revision B's final netlist against revision B's RTL, with its own synthesis
# stages as hints
.PHONY: revb-equivalence

revb-equivalence:
	$(MAKE) --no-print-directory DESIGN=$(REVB_DESIGN) SYNTH_DIR=$(REVB_SYNTH_DIR) \
	    NETLIST=$(REVB_RESULTS)/6_final.v eqcheck

# Revision C's final netlist against revision C's RTL, with its own synthesis
# stages as hints
.PHONY: revc-equivalence

# The four carried flags sit on spare flops, whose names the checker cannot
# pair with the RTL's. From any power-up state (mode replace) it found no
# relation between the registers within a minute. From both resets it proved
# the netlist equal once, in 65 s. A later run of this same job ended
# INCONCLUSIVE after 2,351 s (523 points on registers without partner), and
# another was stopped after 1,500 s without a verdict, so the result is open.
revc-equivalence:
	$(MAKE) --no-print-directory DESIGN=$(REVC_DESIGN) SYNTH_DIR=$(REVC_SYNTH_DIR) \
	    NETLIST=$(REVC_RESULTS)/6_final.v EQ_MODE=reset \
	    EQ_RESET="reset: {rst_core_n: 0, rst_disp_n: 0}\nreset_cycles: 4" eqcheck

# Timing-driven mapping of a metal-only patch's cone onto the free spares'
# cells, with the cone's inputs and endpoints as port delays
SPARE_REMAP = gatesyn --top cone --lib {lib} --sdc {sdc} -o {out} {src}
