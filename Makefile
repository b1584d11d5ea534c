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

.PHONY: test lint full model
lint: $(LINT_TARGETS)
test: lint $(TEST_TARGETS)
full: $(FULL_TARGETS)
model: $(MODEL_TARGETS)
