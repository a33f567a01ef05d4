# Equivalence proofs of the mutants that the bench leaves, and the mutant
# that the proof must tell apart from the RTL

MUTANT_PROOF_DIR := $(BUILD_ROOT)/mutant_proof

# The partition-level proofs take up to half an hour each and have so far
# ended without an answer, which fails the target, so they stand apart.
.PHONY: mutant-proof mutant-proof-partition
mutant-proof:
	scripts/mutant_proof/prove $(MUTANT_PROOF_DIR)

mutant-proof-partition:
	scripts/mutant_proof/prove $(MUTANT_PROOF_DIR) --partition
