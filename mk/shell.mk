# ============================================================================
# shell.mk : shell lint, pin plan and shell unit tests
# ============================================================================

SHELL_BUILD := $(BUILD)/shell
ECP5_CELLS  := /usr/local/share/yosys/ecp5/cells_bb.v
SHELL_LINT  := verilator --lint-only -Wall rtl/shell/lint.vlt rtl/shell/lint_mem.vlt $(ECP5_CELLS)

# Sources are the files git tracks, so work in progress of another area in
# the same tree is not read. Outside a git checkout every file is read.
tracked = $(or $(shell git ls-files '$(1)' 2>/dev/null),$(wildcard $(1)))

SHELL_SV     = $(call tracked,rtl/shell/*.sv)
FRONT_END_SV = $(call tracked,rtl/front_end/*.sv)
CORE_S_SV    = $(call tracked,rtl/core_s/*.sv)

# Units written elsewhere that the tops instantiate. A unit whose module is
# not in the tree yet is tied off at its boundary and named by the lint.
unit_missing = $(if $(shell grep -ls '^module $(1)\b' $(2) /dev/null),,+define+RSP_MISSING_$(3))
SHELL_MISSING = $(call unit_missing,eth_port,$(SHELL_SV),ETH_PORT) \
                $(call unit_missing,rsp_front_end,$(FRONT_END_SV),FRONT_END) \
                $(call unit_missing,rsp_core_s,$(CORE_S_SV),CORE_S)

SHELL_FRONT_END = $(if $(filter %FRONT_END,$(SHELL_MISSING)),,$(wildcard rtl/front_end/*.vlt) $(FRONT_END_SV))
SHELL_CORE_S    = $(if $(filter %CORE_S,$(SHELL_MISSING)),,$(wildcard rtl/core_s/*.vlt) $(CORE_S_SV))

LINT_TARGETS += lint-shell
TEST_TARGETS += pins-check shell-units

.PHONY: lint-shell pins-check shell-units
# The rest of an image is still linted around a missing unit, and the
# target then fails, because an image without the unit cannot be built.
lint-shell:
	$(SHELL_LINT) $(SHELL_MISSING) rtl/common/rsp_pkg.sv $(SHELL_SV) rtl/top/rsp_top_g.sv \
	  --top-module rsp_top_g
	$(SHELL_LINT) $(SHELL_MISSING) rtl/common/*.sv $(SHELL_SV) \
	  $(SHELL_FRONT_END) $(SHELL_CORE_S) rtl/top/rsp_top_s.sv \
	  --top-module rsp_top_s
	@test -z "$(strip $(SHELL_MISSING))" || \
	  { echo "FAIL lint-shell: units missing from the images: $(strip $(SHELL_MISSING))"; exit 1; }

pins-check:
	$(PYTHON) scripts/gen_lpf.py --check
	$(PYTHON) -m pytest -q tests/unit/pins

shell-units:
	@mkdir -p $(SHELL_BUILD)
	$(PYTHON) tests/unit/shell/run_shell_units.py --build $(SHELL_BUILD)

# ----------------------------------------------------------------------------
# Capture and register bridge timed alone, a third above 100 MHz
# ----------------------------------------------------------------------------
FULL_TARGETS += shell-ooc

SHELL_OOC_UNITS := capture_channel regbus_bridge

.PHONY: shell-ooc
shell-ooc:
	@mkdir -p $(SHELL_BUILD)/ooc
	for unit in $(SHELL_OOC_UNITS); do \
	  yosys -q -l $(SHELL_BUILD)/ooc/synth_$$unit.log -p "read_slang -D SYNTHESIS --top $$unit \
	    rtl/shell/shell_sync.sv rtl/shell/shell_reset_sync.sv rtl/shell/$$unit.sv; \
	    synth_ecp5 -top $$unit -nowidelut; write_json $(SHELL_BUILD)/ooc/$$unit.json" || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
	    --json $(SHELL_BUILD)/ooc/$$unit.json --log $(SHELL_BUILD)/ooc/pnr_$$unit.log || exit 1; \
	done
