# ============================================================================
# formal.mk
# Kept proofs of the two surviving mutants
# ============================================================================

FORMAL_DIR      ?= $(BUILD_DIR)/formal
FORMAL_TIMEOUT  ?= 1200
FORMAL_PARALLEL ?= 2
FORMAL_RUN       = python3 $(PROJECT_ROOT)/tests/formal/run_proof.py --dir $(FORMAL_DIR) \
                   --timeout $(FORMAL_TIMEOUT) --parallel $(FORMAL_PARALLEL)

# A proof takes two processes, so two runs at a time keep to four threads.
# Each reach run shows that the proof's rules still allow ordinary traffic.
.PHONY: mutant-proofs
mutant-proofs:
	$(FORMAL_RUN) credit:prove:pass strip:prove:pass credit:reach:pass strip:reach:pass

# Each bad case must end in a counterexample on an assertion of the claim.
.PHONY: mutant-proofs-cases
mutant-proofs-cases:
	$(FORMAL_RUN) credit:length_dropped:fail strip:crossbar_dropped:fail strip:reset_kept:fail
