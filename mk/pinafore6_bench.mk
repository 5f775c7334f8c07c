# six-bin cases, from the derivative's patched case generator
P6_CASES := tests/cases/six_bins

.PHONY: $(P6)-cases $(P6)-model

# the committed folder is written again in full, so a case that the generator drops does not linger
$(P6)-cases: $(P6_SUM)
	rm -rf $(P6_DIR)/cases.new
	python3 $(P6_SRC)/model/make_cases.py --out $(P6_DIR)/cases.new
	cp $(P6_CASES)/README.rst $(P6_DIR)/cases.new/
	rm -rf $(P6_CASES)
	mv $(P6_DIR)/cases.new $(P6_CASES)

# the patched model checks, which read the committed cases back through the copy that make pinafore6-src
# refreshes
$(P6)-model: $(P6_SUM)
	python3 $(P6_SRC)/model/test_model.py
