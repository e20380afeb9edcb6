# ------------------------------------------------------------------
# formal.mk   proofs of surviving mutants
# ------------------------------------------------------------------

# Included by the top Makefile. It stays outside CI, since the back-end
# step of mutants 14 and 101 takes about five minutes of ABC time.

.PHONY: prove-mutants

# The proofs copy and patch rtl/ of their checkout, so they run from
# the patched copy, which links formal/.
prove-mutants: src
	FORMAL_WORK=$(abspath build/formal) $(SRC)/formal/prove_mutants.sh
