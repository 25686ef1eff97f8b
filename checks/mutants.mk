# Mutant equivalence proofs
# check-mutants-broken runs the same set-ups on mutants that do change an
# output, and passes only if ABC finds every one of them.
MUTANTS_OUT := $(CHECKS_OUT)/mutants
MUTANT_TIMEOUT ?= 300
PROVE_MUTANT := $(PYTHON_EXE) checks/mutants/prove.py --timeout $(MUTANT_TIMEOUT)

MUTANT_PROOFS := mutant-unkept-score mutant-seen-low mutant-abandoned
MUTANT_CONTROLS := mutant-unkept-score-broken mutant-seen-low-broken mutant-seen-low-free-clocks \
	mutant-abandoned-broken

.PHONY: check-mutants check-mutants-broken $(MUTANT_PROOFS) $(MUTANT_CONTROLS)

check-mutants: $(MUTANT_PROOFS)

check-mutants-broken: $(MUTANT_CONTROLS)

# Proofs
mutant-unkept-score:
	$(PROVE_MUTANT) --item unkept_score --setup score --mutation unkept_score_bit9 \
		--work $(MUTANTS_OUT)/unkept_score

mutant-seen-low:
	$(PROVE_MUTANT) --item seen_low --setup handshake --mutation seen_low_stuck_1 \
		--assume CORE_EDGE_PER_FABRIC_PERIOD --work $(MUTANTS_OUT)/seen_low

mutant-abandoned:
	$(PROVE_MUTANT) --item abandoned --setup handshake --mutation abandoned_stuck_0 \
		--work $(MUTANTS_OUT)/abandoned

# Negative tests
mutant-unkept-score-broken:
	@mkdir -p $(MUTANTS_OUT)
	$(call expect_failure,$(PROVE_MUTANT) --item unkept_score_bit15 --setup score --mutation unkept_score_bit15 \
		--work $(MUTANTS_OUT)/unkept_score_bit15,$(MUTANTS_OUT)/unkept_score_bit15.log,mutants/unkept_score_bit15)

mutant-seen-low-broken:
	@mkdir -p $(MUTANTS_OUT)
	$(call expect_failure,$(PROVE_MUTANT) --item seen_low_stuck_0 --setup handshake --mutation seen_low_stuck_0 \
		--assume CORE_EDGE_PER_FABRIC_PERIOD --work $(MUTANTS_OUT)/seen_low_stuck_0,\
		$(MUTANTS_OUT)/seen_low_stuck_0.log,mutants/seen_low_stuck_0)

mutant-seen-low-free-clocks:
	@mkdir -p $(MUTANTS_OUT)
	$(call expect_failure,$(PROVE_MUTANT) --item seen_low_free_clocks --setup handshake --mutation seen_low_stuck_1 \
		--work $(MUTANTS_OUT)/seen_low_free_clocks,$(MUTANTS_OUT)/seen_low_free_clocks.log,mutants/seen_low_free_clocks)

mutant-abandoned-broken:
	@mkdir -p $(MUTANTS_OUT)
	$(call expect_failure,$(PROVE_MUTANT) --item abandoned_inverted --setup handshake --mutation abandoned_inverted \
		--work $(MUTANTS_OUT)/abandoned_inverted,$(MUTANTS_OUT)/abandoned_inverted.log,mutants/abandoned_inverted)
