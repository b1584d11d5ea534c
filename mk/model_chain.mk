# ============================================================================
# model_chain.mk : whole-chain model cases for the top-level testbench
# ============================================================================

MODEL_CHAIN_BUILD := $(BUILD)/model-chain

.PHONY: top-vectors top-vectors-check top-vectors-full

TEST_TARGETS += top-vectors-check

top-vectors:
	$(PYTHON) scripts/gen_top_vectors.py

# Fails when the committed short case no longer matches the model
top-vectors-check:
	$(PYTHON) scripts/gen_top_vectors.py --check

# Full-size dwell pair, about 250 MB of text, never committed
top-vectors-full:
	$(PYTHON) scripts/gen_top_vectors.py --full --out $(MODEL_CHAIN_BUILD)/top

FULL_TARGETS += top-vectors-full
