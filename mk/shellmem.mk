# ============================================================================
# shellmem.mk : lint of the shell memory and Ethernet blocks
# ============================================================================

SHELLMEM_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
SHELLMEM_LINT  := verilator --lint-only -Wall rtl/shell/lint_mem.vlt $(SHELLMEM_CELLS)
SHELLMEM_FIFO   = $(sort $(wildcard rtl/shell/fifo_*.sv))
SHELLMEM_CT     = $(SHELLMEM_FIFO) $(sort $(wildcard rtl/shell/ct_*.sv rtl/shell/sram_*.sv))
SHELLMEM_ETH    = rtl/shell/eth_crc_pkg.sv $(SHELLMEM_FIFO) \
                  $(filter-out rtl/shell/eth_crc_pkg.sv, \
                    $(sort $(wildcard rtl/shell/eth_*.sv rtl/shell/host_*.sv rtl/shell/fmt_*.sv)))

LINT_TARGETS += lint-shellmem

.PHONY: lint-shellmem
lint-shellmem:
	@test -f $(SHELLMEM_CELLS) || { echo "lint-shellmem: $(SHELLMEM_CELLS) missing"; exit 1; }
	$(SHELLMEM_LINT) $(SHELLMEM_CT) --top-module ct_memory
	$(SHELLMEM_LINT) $(SHELLMEM_ETH) --top-module eth_port
