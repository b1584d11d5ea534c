# ============================================================================
# verif.mk : unit and top-level testbenches
# ============================================================================

VERIF_RUN := $(PYTHON) tests/run_verif.py

TEST_TARGETS += verif-unit verif-top
FULL_TARGETS += verif-full

.PHONY: verif-unit verif-top verif-full verif-fourstate
verif-unit:
	$(VERIF_RUN) unit

verif-top:
	$(VERIF_RUN) top

verif-full:
	$(VERIF_RUN) full

# Icarus, four-state: no unknown output after reset
verif-fourstate:
	$(VERIF_RUN) fourstate

FULL_TARGETS += verif-fourstate
