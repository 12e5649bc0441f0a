# ============================================================================
# formal.mk
# Kept mutant proofs and the register clock gate proofs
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

# ----------------------------------------------------------------------------
# Register clock gates
# ----------------------------------------------------------------------------
# Each proof holds a gated unit beside its committed ungated copy, which
# make_ungated.py writes from the last commit before the gates. The reach
# runs show that the reset rules still allow ordinary traffic.
.PHONY: gating-proofs
gating-proofs:
	$(FORMAL_RUN) xbar_gating:prove:pass scoreboard_gating:prove:pass reg_bank_gating:prove:pass \
	              xbar_gating:reach:pass scoreboard_gating:reach:pass reg_bank_gating:reach:pass

# Each bad case drops one term of one gate's enable, or the crossbar's
# reset length, and must end in a counterexample on an output.
.PHONY: gating-proofs-cases
gating-proofs-cases:
	$(FORMAL_RUN) xbar_gating:response_dropped:fail scoreboard_gating:done_dropped:fail \
	              reg_bank_gating:column_dropped:fail xbar_gating:reset_short:fail

# ----------------------------------------------------------------------------
# Unreached scoreboard arm
# ----------------------------------------------------------------------------
# A FILLING column that the refill path drops always belongs to a port with
# a position, so the arm that empties it is never taken. The bad case keeps
# a FILLING column through its port's reset.
.PHONY: unreached-proof
unreached-proof:
	$(FORMAL_RUN) unreached:prove:pass unreached:reach:pass unreached:reset_kept:fail
