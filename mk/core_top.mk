# ============================================================================
# core_top.mk : variant S core lint, whole-core test, out-of-context runs
# ============================================================================

CORE_TOP       := $(BUILD)/core-top
CORE_TOP_RTL    = rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv rtl/front_end/rsp_sincos.sv \
                  rtl/front_end/rsp_mult.sv $(sort $(wildcard rtl/core_s/*.sv))
CORE_TOP_CELLS := $(dir $(shell which yosys))../share/yosys/ecp5/cells_bb.v

LINT_TARGETS += lint-core-s
TEST_TARGETS += core-s-unit
FULL_TARGETS += ooc-core-s

.PHONY: lint-core-s core-s-unit synth-core-s ooc-core-s
lint-core-s:
	verilator --lint-only -Wall rtl/front_end/lint.vlt rtl/core_s/lint.vlt -Irtl/common $(CORE_TOP_RTL) \
	  --top-module rsp_core_s

core-s-unit:
	tests/unit/core_s/run_core.sh
	tests/unit/core_s/run_checks.sh

# ----------------------------------------------------------------------------
# Out-of-context synthesis per submodule and placement at 120 MHz
# ----------------------------------------------------------------------------
synth-core-s:
	@mkdir -p $(CORE_TOP)/ooc
	yosys -q -l $(CORE_TOP)/ooc/synth.log \
	  -p "read_slang -D SYNTHESIS --keep-hierarchy --empty-blackboxes -v $(CORE_TOP_CELLS) \
	        --top rsp_core_s $(CORE_TOP_RTL); \
	      hierarchy -check -top rsp_core_s; \
	      synth_ecp5 -top rsp_core_s -nowidelut -noflatten; \
	      tee -q -o $(CORE_TOP)/ooc/stat.txt stat; \
	      flatten; \
	      write_json $(CORE_TOP)/ooc/netlist.json"
	$(PYTHON) tests/unit/core_s/stat_table.py $(CORE_TOP)/ooc/stat.txt

ooc-core-s: synth-core-s
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
	  --json $(CORE_TOP)/ooc/netlist.json --report $(CORE_TOP)/ooc/report.json \
	  -q -l $(CORE_TOP)/ooc/pnr.log
	grep -q "Max frequency for clock" $(CORE_TOP)/ooc/pnr.log
	! grep -q "FAIL at 120" $(CORE_TOP)/ooc/pnr.log
