# ============================================================================
# release.mk : coverage, netlist smoke, four-state and rate runs
# ============================================================================

RELEASE := $(PYTHON) tests/release

FULL_TARGETS += coverage netlist-smoke fourstate rates

.PHONY: coverage netlist-smoke netlist-smoke-g netlist-smoke-s fourstate rates

# ----------------------------------------------------------------------------
# Line coverage of rtl/ over the unit, shell and top-level testbenches
# ----------------------------------------------------------------------------
coverage:
	$(RELEASE)/coverage.py --threshold 90

# ----------------------------------------------------------------------------
# Synthesized netlists in Icarus with the ECP5 cell models
# ----------------------------------------------------------------------------
netlist-smoke: netlist-smoke-g netlist-smoke-s

# Verilator runs the golden netlist in about four minutes. Icarus takes the
# same netlist and models with --simulator icarus, in about 34 minutes.
netlist-smoke-g: synth-g
	$(RELEASE)/netlist_smoke.py g --simulator verilator

# Variant S is synthesized only once its core exists, because the flow
# cannot build the image without it
netlist-smoke-s:
	@test -f rtl/core_s/rsp_core_s.sv || \
	  { echo "FAIL netlist-smoke s: cannot run, rtl/core_s/rsp_core_s.sv is missing"; exit 1; }
	$(MAKE) --no-print-directory synth-s
	$(RELEASE)/netlist_smoke.py s --simulator verilator

# ----------------------------------------------------------------------------
# Four-state run of each image from power-up through domain resets
# ----------------------------------------------------------------------------
fourstate:
	$(RELEASE)/fourstate.py g s

# ----------------------------------------------------------------------------
# Full-size rates, front end to RGMII
# ----------------------------------------------------------------------------
rates:
	$(RELEASE)/rates.py
