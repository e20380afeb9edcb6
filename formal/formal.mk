# ------------------------------------------------------------------
# formal.mk   proofs of surviving mutants
# ------------------------------------------------------------------

# Included by the top Makefile. It stays outside CI, since the back-end
# step of mutants 14 and 101 takes about five minutes of ABC time.

.PHONY: prove-mutants

prove-mutants:
	formal/prove_mutants.sh
