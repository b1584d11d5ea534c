# ============================================================================
# rtl_s.mk : core S lint, arithmetic tests, self-checks, out-of-context runs
# ============================================================================

RTL_S         := $(BUILD)/rtl-s
S_DEVICE_ARGS := --85k --package CABGA554 --speed 8
# the lane's rotation reuses the front end's sine and cosine generator
S_COMMON_RTL  := rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv rtl/front_end/rsp_mult.sv \
                 rtl/front_end/rsp_sincos.sv
CORE_S_RTL   = $(sort $(wildcard rtl/core_s/*.sv))
# device primitives as blackboxes for the yosys read
S_PRIMITIVES := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CORE_S_TOPS := rsp_s_fft64 rsp_s_exp2 rsp_s_sqrt rsp_s_input rsp_s_refit rsp_s_moments \
               rsp_s_output
S_SELFCHECK := tests/unit/s_selfcheck

# sources of each self-check, so that one unit under construction does not
# stop the checks of the others
S_FFT_RTL       := rtl/core_s/rsp_s_fft64.sv rtl/core_s/rsp_s_fft_stage.sv rtl/core_s/rsp_s_fft_twiddle.sv
S_PRIMITIVE_RTL := rtl/core_s/rsp_s_exp2.sv rtl/core_s/rsp_s_sqrt.sv rtl/core_s/rsp_s_top_bit.sv
# the refit engine and moments unit share these three
S_CHAIN_RTL     := rtl/core_s/rsp_s_turn_cordic.sv rtl/core_s/rsp_s_chain_log2.sv \
                   rtl/core_s/rsp_s_limb_multiply.sv

LINT_TARGETS += lint-s
TEST_TARGETS += arith-test s-selfcheck s-band
FULL_TARGETS += ooc-s

# ----------------------------------------------------------------------------
# Lint: Verilator per top, then one yosys read of the whole core
# ----------------------------------------------------------------------------
.PHONY: lint-s
lint-s:
	@for top in $(CORE_S_TOPS); do \
	  echo "verilator lint $$top"; \
	  verilator --lint-only -Wall rtl/front_end/lint.vlt rtl/core_s/lint.vlt -Irtl/common $(S_COMMON_RTL) \
	    $(CORE_S_RTL) \
	    --top-module $$top || exit 1; \
	done
	@mkdir -p $(RTL_S)
	@for top in $(CORE_S_TOPS); do \
	  echo "yosys read $$top"; \
	  yosys -q -l $(RTL_S)/read-$$top.log \
	    -p "read_slang --empty-blackboxes -v $(S_PRIMITIVES) --top $$top $(S_COMMON_RTL) $(CORE_S_RTL); hierarchy -check -top $$top" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Arithmetic model tests and table check
# ----------------------------------------------------------------------------
.PHONY: arith-test
arith-test:
	$(PYTHON) scripts/gen_s_tables.py --check
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests/test_arith.py

# ----------------------------------------------------------------------------
# RTL self-checks against model vectors (Icarus)
# ----------------------------------------------------------------------------
.PHONY: s-selfcheck
s-selfcheck:
	@mkdir -p $(RTL_S)/sim
	$(PYTHON) $(S_SELFCHECK)/gen_vectors.py $(RTL_S)/vectors
	$(PYTHON) $(S_SELFCHECK)/gen_refit_vectors.py $(RTL_S)/vectors
	$(PYTHON) $(S_SELFCHECK)/gen_moments_vectors.py $(RTL_S)/vectors
	iverilog -g2012 -o $(RTL_S)/sim/tb_fft64 $(S_SELFCHECK)/tb_s_fft64.sv $(S_FFT_RTL)
	iverilog -g2012 -o $(RTL_S)/sim/tb_primitives $(S_SELFCHECK)/tb_s_primitives.sv $(S_PRIMITIVE_RTL)
	iverilog -g2012 -o $(RTL_S)/sim/tb_input $(S_SELFCHECK)/tb_s_input.sv rtl/core_s/rsp_s_input.sv
	iverilog -g2012 -o $(RTL_S)/sim/tb_refit $(S_SELFCHECK)/tb_s_refit.sv rtl/core_s/rsp_s_refit.sv \
	  $(S_CHAIN_RTL) $(S_PRIMITIVE_RTL)
	iverilog -g2012 -o $(RTL_S)/sim/tb_moments $(S_SELFCHECK)/tb_s_moments.sv rtl/core_s/rsp_s_moments.sv \
	  $(S_CHAIN_RTL) $(S_PRIMITIVE_RTL)
	iverilog -g2012 -o $(RTL_S)/sim/tb_output $(S_SELFCHECK)/tb_s_output.sv rtl/core_s/rsp_s_output.sv
	vvp -n $(RTL_S)/sim/tb_fft64 +vectors=$(RTL_S)/vectors | tee $(RTL_S)/sim/fft.log
	grep -q '^PASS fft64' $(RTL_S)/sim/fft.log
	vvp -n $(RTL_S)/sim/tb_primitives +vectors=$(RTL_S)/vectors | tee $(RTL_S)/sim/primitives.log
	grep -q '^PASS primitives' $(RTL_S)/sim/primitives.log
	vvp -n $(RTL_S)/sim/tb_input +ppm=999000 +gates=200 +dwells=3 | tee $(RTL_S)/sim/input-slow.log
	grep -q '^PASS intake' $(RTL_S)/sim/input-slow.log
	vvp -n $(RTL_S)/sim/tb_input +ppm=950000 +gates=200 +dwells=3 +expect_stall | tee $(RTL_S)/sim/input-stall.log
	grep -q '^PASS intake' $(RTL_S)/sim/input-stall.log
	vvp -n $(RTL_S)/sim/tb_refit +vectors=$(RTL_S)/vectors | tee $(RTL_S)/sim/refit.log
	grep -q '^PASS refit' $(RTL_S)/sim/refit.log
	vvp -n $(RTL_S)/sim/tb_moments +vectors=$(RTL_S)/vectors | tee $(RTL_S)/sim/moments.log
	grep -q '^PASS moments' $(RTL_S)/sim/moments.log
	vvp -n $(RTL_S)/sim/tb_output | tee $(RTL_S)/sim/output.log
	grep -q '^PASS output' $(RTL_S)/sim/output.log

# ----------------------------------------------------------------------------
# Band decision against model vectors (Icarus)
# ----------------------------------------------------------------------------
.PHONY: s-band
s-band:
	tests/unit/s_spectral/run_tests.sh

# ----------------------------------------------------------------------------
# Out-of-context runs, a third above the 90 MHz back-end clock
# ----------------------------------------------------------------------------
OOC_S_TARGET := 120
OOC_S_UNITS  := fft64 exp2 refit spectral moments

define ooc_s_rules
.PHONY: ooc-s-$(1)
ooc-s-$(1):
	@mkdir -p $(RTL_S)/ooc/$(1)
	env OOC_TOP=rsp_s_$(1) OOC_SOURCES="$(S_COMMON_RTL) $(CORE_S_RTL)" OOC_PRIMITIVES=$(S_PRIMITIVES) \
	  OOC_NETLIST=$(RTL_S)/ooc/$(1)/netlist.json OOC_STAT=$(RTL_S)/ooc/$(1)/stat.txt \
	  yosys -q -l $(RTL_S)/ooc/$(1)/synth.log -c scripts/ooc_s/synth_ooc.tcl
	nextpnr-ecp5 $(S_DEVICE_ARGS) --out-of-context --placer static --freq $(OOC_S_TARGET) \
	  --json $(RTL_S)/ooc/$(1)/netlist.json --report $(RTL_S)/ooc/$(1)/report.json \
	  -q -l $(RTL_S)/ooc/$(1)/pnr.log
	$(PYTHON) scripts/ooc_s/ooc_check.py $(1) $(RTL_S)/ooc/$(1)/pnr.log --target $(OOC_S_TARGET)
endef

$(foreach unit,$(OOC_S_UNITS),$(eval $(call ooc_s_rules,$(unit))))

.PHONY: ooc-s
ooc-s: $(addprefix ooc-s-,$(OOC_S_UNITS))
