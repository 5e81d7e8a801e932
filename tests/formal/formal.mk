# MUTANT PROOFS
# Each solver run may take up to 20 minutes on one thread, so these stay out of CI. Run them from the root of
# the checkout, or with make -f tests/formal/formal.mk.
MUTANT_SECONDS ?= 1200

.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	python3 tests/formal/mutant_check.py part_12 --seconds $(MUTANT_SECONDS)
	python3 tests/formal/mutant_check.py bitmap_29 --seconds $(MUTANT_SECONDS)

# Both are proved by signal correspondence on lemmas proved first (mutant_check.py, PLANS).
# Mutants that do change the outputs must fail the same checks: configuration entries that keep their flag bits
# break the reply lemmas, the tick period decoded at the wrong address breaks mutant 12's correspondence, and
# the condition of mutant 29 stuck in bank 0 breaks its correspondence at bank 0's SRAM pins, because bank 0
# visits follow a bank 3 visit of the row before.
mutant-proofs-fails:
	python3 tests/formal/mutant_check.py part_config_flags --seconds $(MUTANT_SECONDS) --lemmas-only --expect-fail
	python3 tests/formal/mutant_check.py part_tick_address --seconds $(MUTANT_SECONDS) --expect-fail
	python3 tests/formal/mutant_check.py bitmap_29_bank_0 --seconds $(MUTANT_SECONDS) --expect-fail
