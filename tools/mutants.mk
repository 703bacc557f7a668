# ============================================================================
# mutants.mk
# Equivalence proofs of the surviving mutants
# ============================================================================

MUTANT_PROOFS_OUT := $(BUILD)/mutant_proofs
MUTANT_WALL_S     := 600
MUTANT_THREADS    := 4
MUTANT_PROOF      := $(PYTHON) $(PROJECT)/tools/mutant_proofs.py --wall $(MUTANT_WALL_S) \
                     --threads $(MUTANT_THREADS)

# Each survivor against its original, from reset. Status 0 is a proof, 1 a
# counterexample, and 2 no answer or no run.
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	$(MUTANT_PROOF) --out $(MUTANT_PROOFS_OUT) clear_address upd_hi_q

# The slice's mutant with upd_valid free must end in a counterexample from
# the checker, and the stand-in proof must fail to close on it.
mutant-proofs-bad:
	$(MUTANT_PROOF) --out $(MUTANT_PROOFS_OUT)/bad upd_hi_q_unconstrained; test $$? -eq 1
	$(MUTANT_PROOF) --out $(MUTANT_PROOFS_OUT)/bad_stand_in --stand-in-only upd_hi_q_unconstrained; test $$? -eq 2
