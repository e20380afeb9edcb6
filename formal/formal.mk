# ------------------------------------------------------------------
# formal.mk   equivalence proofs of surviving mutants
# ------------------------------------------------------------------

# Included by the top Makefile. It stays outside CI, since the sorter
# proof takes about half a minute of ABC time.

.PHONY: prove-mutants

prove-mutants:
	formal/prove_mutants.sh
