# ============================================================================
# murphi.mk : protocol models and their planted bugs
# ============================================================================

MURPHI_DIR     := proofs/murphi
MURPHI_BUILD   := $(BUILD)/proofs/murphi
MURPHI_THREADS ?= 4
MURPHI_LIMIT   ?= 300

# Planted bugs per model, PLANT 0 is the design and must pass
MURPHI_MODELS                    := host_register register_handshake corner_turn
MURPHI_PLANTS_host_register      := 1 2
MURPHI_PLANTS_register_handshake := 1 2
MURPHI_PLANTS_corner_turn        := 1 2 3

MURPHI_RUNS := $(foreach m,$(MURPHI_MODELS),$(m):0 $(addprefix $(m):,$(MURPHI_PLANTS_$(m))))

MODEL_TARGETS += murphi

.PHONY: murphi murphi-clean

# A planted run passes only when the checker prints an error trace, so a
# build failure or a time-out is never taken for a catch.
murphi:
	@command -v rumur >/dev/null || { echo "murphi: rumur not found"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for run in $(MURPHI_RUNS); do \
	  model=$${run%:*}; plant=$${run#*:}; \
	  name=$$model.plant$$plant; \
	  base=$(MURPHI_BUILD)/$$name; \
	  if ! grep -Eq '^  PLANT: +0;' $(MURPHI_DIR)/$$model.m; then \
	    echo "$$name: FAIL (no PLANT constant)"; status=1; continue; \
	  fi; \
	  sed -E "s/^  PLANT: +0;/  PLANT: $$plant;/" $(MURPHI_DIR)/$$model.m > $$base.m; \
	  if ! rumur --threads $(MURPHI_THREADS) $$base.m --output $$base.c > $$base.log 2>&1 || \
	     ! cc -std=c11 -O2 -mcx16 -o $$base $$base.c -lpthread >> $$base.log 2>&1; then \
	    echo "$$name: FAIL (does not build, see $$base.log)"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_LIMIT) $$base > $$base.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $$base.log | tail -1); \
	  error=$$(grep -A2 'error trace for the error' $$base.log | sed -n '3s/^[[:space:]]*//p'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "$$name: FAIL (over $(MURPHI_LIMIT) s)"; status=1; \
	  elif [ $$plant -eq 0 ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $$base.log; then \
	      echo "$$name: pass, $$states states, $$seconds s"; \
	    else \
	      echo "$$name: FAIL ($$error)"; status=1; \
	    fi; \
	  elif [ $$rc -ne 0 ] && [ -n "$$error" ]; then \
	    echo "$$name: caught, $$error"; \
	  else \
	    echo "$$name: FAIL (planted bug not caught, rc $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status

murphi-clean:
	rm -rf $(MURPHI_BUILD)
