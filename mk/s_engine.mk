# ============================================================================
# s_engine.mk : spectral engine lane, vector and ratio testbenches
# ============================================================================

TEST_TARGETS += s-engine

.PHONY: s-engine s-engine-reference
s-engine:
	tests/unit/s_engine/run_engine_tests.sh

# the benches on their own behavioural units and planted faults of those
s-engine-reference:
	tests/unit/s_engine/run_engine_tests.sh --reference
