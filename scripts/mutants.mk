# Proofs for mutants that the bench cannot catch

# Each case in tests/cases/mutants is a mutant of revision B's RTL, drawn by
# sign-off: a patch for a miter of its unit, or the mutated logic beside
# the unit's own. A proof passes only when it is decided, so an undecided one
# fails. Mutant 18's hold case assumes the lane stages that m18_lanes.sv
# proves on the tracker alone, so it stands only with that case. The patches
# of mutants 9, 19, 25 and 94 describe what their SystemVerilog cases rebuild.
#
# Mutants 98 and 103 are listed misses, so this target fails while they stay
# survivors. Both change outputs of slx_map (see their patches). Mutant 98
# moves map_issue, and with it a group's bank reads and its queue word, by a
# cycle while every slot is reserved. Mutant 103 changes map_bank_en and
# map_bank_addr of a group that waits with the first-group flag changed.
MUTANT_PROOFS ?= m9_register.sv m18_lanes.sv m18_gate.sv m19_register.sv m25_pixel.sv m94_index.sv \
    m98.patch m103.patch
MUTANT_RTL = $(REVB_SOURCES)/rtl
MUTANT_RUN ?= $(CHECKS_DIR)/mutants
mutant-proof = python3 scripts/mutant_proof.py --rtl $(MUTANT_RTL) --case tests/cases/mutants/$(1) \
    --work $(MUTANT_RUN)$(3) $(2)

.PHONY: check-mutant-proofs check-mutant-proofs-case

check-mutant-proofs: $(REVB_RTL)
	@status=0; for case in $(MUTANT_PROOFS); do \
	    $(call mutant-proof,$$case) || status=1; \
	done; exit $$status

# The bench catches the mapper issuing groups too early, and mutant 19's
# register loaded inverted. Mutant 25's selection moved to row 126 changes a
# pixel with weight on its bottom row, and mutant 18's gate taken as closed
# during reset misses the reset's edges, which clear the tracker. All four
# proofs must fail.
check-mutant-proofs-case: $(REVB_RTL)
	@mkdir -p $(MUTANT_RUN)
	@$(call expect-failure,$(call mutant-proof,issue_early.patch),check-mutant-proofs-case issue_early,\
	    $(MUTANT_RUN)/issue_early.log,^mutants: FAIL issue_early: an output of slx_map differs)
	@$(call expect-failure,$(call mutant-proof,m19_register.sv,--set LOAD_INVERTED=1,/inverted),check-mutant-proofs-case m19_inverted,\
	    $(MUTANT_RUN)/m19_inverted.log,^mutants: FAIL m19_register: an assertion fails)
	@$(call expect-failure,$(call mutant-proof,m25_pixel.sv,--set MUTATED_ROW=126,/row126),check-mutant-proofs-case m25_row126,\
	    $(MUTANT_RUN)/m25_row126.log,^mutants: FAIL m25_pixel: an assertion fails)
	@$(call expect-failure,$(call mutant-proof,m18_gate.sv,--set GATE_WITHOUT_RESET=1,/without_reset),check-mutant-proofs-case m18_without_reset,\
	    $(MUTANT_RUN)/m18_without_reset.log,^mutants: FAIL m18_gate: an assertion fails .gate_closed:)
