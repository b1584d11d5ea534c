# ============================================================================
# s_engine_top.mk : decision unit and spectral engine top testbenches
# ============================================================================

.PHONY: s-engine-decision
s-engine-decision:
	tests/unit/s_engine_decision/run.sh
