# ============================================================================
# s_engine_top.mk : decision unit and spectral engine top testbenches
# ============================================================================

TEST_TARGETS += s-engine-decision s-engine-top
FULL_TARGETS += s-engine-top-long

.PHONY: s-engine-decision s-engine-top s-engine-top-long s-engine-top-reference
s-engine-decision:
	tests/unit/s_engine_decision/run.sh

s-engine-top:
	tests/unit/s_engine_top/run.sh

s-engine-top-long:
	tests/unit/s_engine_top/run.sh --gates 2048

# the bench on its own behavioural top and planted faults of it
s-engine-top-reference:
	tests/unit/s_engine_top/run.sh --reference
