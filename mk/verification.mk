PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: cases bench bench-ci

# The cases are committed, so this runs only after a change to the model or the generator.
cases:
	$(PYTHON) tests/test_model.py
	$(PYTHON) tests/gen_cases.py

bench:
	$(SIGNOFF) run signoff/depth_cal.toml --only lock,design,bench --out build/verification/so -j 4

# CI: the function checks with coverage and mutants
bench-ci:
	$(SIGNOFF) run signoff/depth_cal.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8
