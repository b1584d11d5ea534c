# ============================================================================
# verif.mk : unit and top-level testbenches
# ============================================================================

VERIF_RUN := $(PYTHON) tests/run_verif.py
KNOWN     := tests/known_failures.txt

TEST_TARGETS += verif-unit verif-top
FULL_TARGETS += verif-full

.PHONY: verif-unit verif-top verif-full verif-fourstate
verif-unit:
	$(VERIF_RUN) unit --known $(KNOWN)

verif-top:
	$(VERIF_RUN) top --known $(KNOWN)

verif-full:
	$(VERIF_RUN) full

# Icarus, four-state: no unknown output after reset
verif-fourstate:
	$(VERIF_RUN) fourstate

FULL_TARGETS += verif-fourstate
