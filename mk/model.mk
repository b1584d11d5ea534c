# ============================================================================
# model.mk : bit-exact model tests and front-end tables
# ============================================================================

MODEL_FE_BUILD := $(BUILD)/model-fe

.PHONY: model-test fe-tables-check fe-vectors fe-vectors-full

TEST_TARGETS += model-test

model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests
	$(PYTHON) scripts/gen_fe_vectors.py --check

# Rewrites nothing. Slow (about a minute) because of the low-pass search.
fe-tables-check:
	$(PYTHON) scripts/gen_tables.py --check

fe-vectors:
	$(PYTHON) scripts/gen_fe_vectors.py

fe-vectors-full:
	$(PYTHON) scripts/gen_fe_vectors.py --full --out $(MODEL_FE_BUILD)/vectors

FULL_TARGETS += fe-tables-check fe-vectors-full
