# ============================================================================
# Makefile : build, test and full-size run targets
# ============================================================================

BUILD  := build
PYTHON ?= python3
export TMPDIR := /tmp
export TERM   ?= xterm

# Each area adds its own targets to these lists in mk/<area>.mk
LINT_TARGETS  :=
TEST_TARGETS  :=
FULL_TARGETS  :=
MODEL_TARGETS :=

include $(sort $(wildcard mk/*.mk))

# Targets that share build outputs run in one chain, in order
TEST_CHAINS = $(LINT_TARGETS) synth-shell+pack-s+pack-g \
              $(filter-out pack-s pack-g,$(TEST_TARGETS))

.PHONY: test lint full model
lint: $(LINT_TARGETS)
test:
	$(PYTHON) scripts/run_targets.py --known tests/known_failures.txt --jobs 6 $(TEST_CHAINS)
full: $(FULL_TARGETS)
model: $(MODEL_TARGETS)
