# ============================================================================
# faults.mk : planted faults, each must be caught by its check
# ============================================================================

FAULTS_WORK ?= $(BUILD)/proofs/faults
FAULTS_JOBS ?= 2

TEST_TARGETS += faults

.PHONY: faults faults-show
faults:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/faults
	$(PYTHON) scripts/faults.py run --work $(FAULTS_WORK) --jobs $(FAULTS_JOBS)

faults-show:
	$(PYTHON) scripts/faults.py show
