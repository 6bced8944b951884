# ---------------------------------------------------------------------------
# model.mk   Reference model targets and test case generation
# ---------------------------------------------------------------------------

PYTHON      ?= python3
MODEL_DIR   := model
CASES_DIR   := tests/cases

.PHONY: cases model-check

# -B keeps bytecode caches out of the checkout
cases:
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py --out $(CASES_DIR)

model-check:
	$(PYTHON) -B $(MODEL_DIR)/physics_check.py
	$(PYTHON) -B -m pytest -q -p no:cacheprovider $(MODEL_DIR)/test_model.py
