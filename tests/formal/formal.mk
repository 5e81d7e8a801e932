# MUTANT PROOFS
# Each proof may take up to 20 minutes on one thread, so these stay out of CI. Run them from the root of the
# checkout, or with make -f tests/formal/formal.mk.
MUTANT_SECONDS ?= 1200

.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	python3 tests/formal/mutant_check.py part_12 --seconds $(MUTANT_SECONDS)
	python3 tests/formal/mutant_check.py bitmap_29 --seconds $(MUTANT_SECONDS)

# Mutants on the same lines that do change the outputs, so the same miters must find their traces.
mutant-proofs-fails:
	python3 tests/formal/mutant_check.py part_12_stuck_zero --seconds $(MUTANT_SECONDS) --expect-fail
	python3 tests/formal/mutant_check.py bitmap_29_bank_0 --seconds $(MUTANT_SECONDS) --expect-fail
