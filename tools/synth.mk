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
# Each database has its own run folder: the final netlists of the variants all
# have one file name.
EQ_NAME ?= $(basename $(notdir $(NETLIST)))
EQ_RUN := $(BUILD)/eq/$(EQ_NAME)
# A spare table (CSV) whose rows 'register NAME' put a register on a spare
# flop: the checker then reads a copy of the netlist in which each such spare
# has its register's name (tools/eq/rename_registers.py).
EQ_RENAME ?=

empty :=
comma := ,
EQ_LIBERTY := $(subst $(empty) $(empty),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

eqcheck: $(NETLIST) $(SYNTH_NETLIST) $(EQ_RENAME)
	rm -rf $(EQ_RUN)
	mkdir -p $(EQ_RUN)/in
	@echo "gatesyn ref, log in $(EQ_RUN)/ref.log"
	@gatesyn ref --top slx_top $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(addprefix -I ,$(RTL_INC)) $(RTL_FILES) \
	    > $(EQ_RUN)/ref.log 2>&1 || { tail -n 30 $(EQ_RUN)/ref.log; exit 1; }
	python3 tools/eq/drop_ports.py $(NETLIST) $(EQ_RUN)/in/net.v --top slx_top --port scan_out
	$(if $(EQ_RENAME),python3 tools/eq/rename_registers.py $(EQ_RUN)/in/net.v $(EQ_RUN)/in/named.v \
	    --table $(EQ_RENAME) --record $(EQ_RUN)/renamed.csv && mv $(EQ_RUN)/in/named.v $(EQ_RUN)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQ_RUN)/in/stages
	@golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_RUN)/in/ref.findings; then golden_x=dont_care; fi; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@LIBERTY_FILES@|$(EQ_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    tools/eq/slx_top.yaml > $(EQ_RUN)/job.yaml
	@echo "eqcheck --config $(EQ_RUN)/job.yaml"
	@cd $$(realpath $(EQ_RUN)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep Verdict eqcheck.out || tail -n 20 eqcheck.out; exit $$status; }

# Revision B's final netlist against revision B's RTL, with its own synthesis
# stages as hints
.PHONY: revb-equivalence

revb-equivalence:
	$(MAKE) --no-print-directory DESIGN=$(REVB_DESIGN) SYNTH_DIR=$(REVB_SYNTH_DIR) \
	    NETLIST=$(REVB_RESULTS)/6_final.v EQ_NAME=revb eqcheck

# Revision C's final netlist against revision C's RTL, with its own synthesis
# stages as hints. The four carried flags sit on spare flops, whose names the
# checker cannot pair with the RTL's registers: from any power-up state (mode
# replace) it found no relation between them, and from both resets (mode
# reset) it ran out of time. It therefore reads a copy of the netlist in which
# those four spares bear the names of their registers, from revision C's spare
# table; the copy differs from the netlist in those four instance names alone,
# which the renaming script checks line by line.
.PHONY: revc-equivalence eq-rename-case

revc-equivalence:
	$(MAKE) --no-print-directory DESIGN=$(REVC_DESIGN) SYNTH_DIR=$(REVC_SYNTH_DIR) \
	    NETLIST=$(REVC_RESULTS)/6_final.v EQ_NAME=revc EQ_RENAME=$(REVC_PATCH)/spares.csv eqcheck

# The renaming on planted tables: the good one renames one spare, and each bad
# one must stop the script with its own message.
EQ_RENAME_CASES = tests/cases/eq
eq-rename-case:
	mkdir -p $(BUILD)/eq/rename-case
	python3 tools/eq/rename_registers.py $(EQ_RENAME_CASES)/netlist.v $(BUILD)/eq/rename-case/good.v \
	    --table $(EQ_RENAME_CASES)/good.csv --record $(BUILD)/eq/rename-case/good.csv
	@$(call expect-failure,python3 tools/eq/rename_registers.py $(EQ_RENAME_CASES)/netlist.v $(BUILD)/eq/rename-case/bad.v \
	    --table $(EQ_RENAME_CASES)/taken_name.csv --record $(BUILD)/eq/rename-case/bad.csv,eq-rename-case taken_name,\
	    $(BUILD)/eq/rename-case/taken_name.log,is already a word)
	@$(call expect-failure,python3 tools/eq/rename_registers.py $(EQ_RENAME_CASES)/netlist.v $(BUILD)/eq/rename-case/bad.v \
	    --table $(EQ_RENAME_CASES)/not_a_flop.csv --record $(BUILD)/eq/rename-case/bad.csv,eq-rename-case not_a_flop,\
	    $(BUILD)/eq/rename-case/not_a_flop.log,which is no flip-flop)
	@$(call expect-failure,python3 tools/eq/rename_registers.py $(EQ_RENAME_CASES)/netlist.v $(BUILD)/eq/rename-case/bad.v \
	    --table $(EQ_RENAME_CASES)/missing_spare.csv --record $(BUILD)/eq/rename-case/bad.csv,eq-rename-case missing_spare,\
	    $(BUILD)/eq/rename-case/missing_spare.log,is declared 0 times)
	@$(call expect-failure,python3 tools/eq/rename_registers.py $(EQ_RENAME_CASES)/netlist.v $(BUILD)/eq/rename-case/bad.v \
	    --table $(EQ_RENAME_CASES)/wrong_cell.csv --record $(BUILD)/eq/rename-case/bad.csv,eq-rename-case wrong_cell,\
	    $(BUILD)/eq/rename-case/wrong_cell.log,and the table says)

# Timing-driven mapping of a metal-only patch's cone onto the free spares'
# cells, with the cone's inputs and endpoints as port delays. Revision C's
# layouts up to 19b067f were mapped with it, and make revc
# REVC_REMAP='$(SPARE_REMAP)' takes it again in place of the hand mapping.
SPARE_REMAP = gatesyn --top cone --lib {lib} --sdc {sdc} -o {out} {src}
