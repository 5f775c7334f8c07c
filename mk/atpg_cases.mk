ATPG_ENGINE := $(ATPG)
ATPG_CASES := $(BUILD)/atpg-cases
ATPG_CASE_CHECK := python3 tests/atpg/cases.py --engine $(ATPG_ENGINE) --threads 2

.PHONY: patterns-cases patterns-cases-ci patterns-cases-refuses

# every known-answer case through the generator, compared fault by fault with the exhaustive reference
patterns-cases: $(ATPG_ENGINE)
	$(ATPG_CASE_CHECK) --out $(ATPG_CASES)

# the cases that CI runs: all of them
patterns-cases-ci: $(ATPG_ENGINE)
	$(ATPG_CASE_CHECK) --out $(ATPG_CASES) reconvergent tied chain clock_stop

# a detected fault listed as undetected, and a gate changed after the patterns were made, must both be
# refused; in clock_stop also a fault of the chain test listed as undetected, and the reverse
patterns-cases-refuses: $(ATPG_ENGINE)
	$(ATPG_CASE_CHECK) --out $(ATPG_CASES) --refuse reconvergent --refuse clock_stop
