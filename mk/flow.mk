# ============================================================================
# flow.mk : synthesis, placement, routing and bitstreams
# ============================================================================

FLOW        := $(BUILD)/flow
DEVICE_ARGS := --85k --package CABGA554 --speed 8
SEED        ?= 1
SEEDS       ?= 1 2 3 4
LPF         := constraints/rsp.lpf
TABLES       = $(wildcard rtl/tables/*.hex)

COMMON_SOURCES = $(sort $(wildcard rtl/common/*.sv))
SHELL_SOURCES  = $(COMMON_SOURCES) $(sort $(wildcard rtl/shell/*.sv))
FE_SOURCES     = $(sort $(wildcard rtl/front_end/*.sv))
CORE_S_SOURCES = $(sort $(wildcard rtl/core_s/*.sv))
IMAGE_s_SOURCES = $(SHELL_SOURCES) $(FE_SOURCES) $(CORE_S_SOURCES) rtl/top/rsp_top_s.sv
IMAGE_g_SOURCES = $(SHELL_SOURCES) rtl/top/rsp_top_g.sv

STAGE = $(PYTHON) scripts/stage.py

# ----------------------------------------------------------------------------
# Shell netlist, synthesized once for every image
# ----------------------------------------------------------------------------
.PHONY: synth-shell
synth-shell:
	@mkdir -p $(FLOW)
	$(STAGE) $(FLOW)/shell.stamp --inputs $(SHELL_SOURCES) $(TABLES) flow/synth_shell.tcl \
	  --outputs $(FLOW)/shell.json -- \
	  env SHELL_SOURCES="$(SHELL_SOURCES)" SHELL_NETLIST=$(FLOW)/shell.json \
	  sh -c 'yosys -q -l $(FLOW)/shell.log -c flow/synth_shell.tcl'

# ----------------------------------------------------------------------------
# Images: s (variant S), g (golden)
# ----------------------------------------------------------------------------
define image_rules
.PHONY: synth-$(1) pack-$(1) pnr-$(1) bit-$(1)

synth-$(1): synth-shell
	@mkdir -p $(FLOW)/$(1)
	$$(STAGE) $(FLOW)/$(1)/synth.stamp --inputs $$(IMAGE_$(1)_SOURCES) $$(TABLES) \
	  flow/synth_image.tcl $(FLOW)/shell.json --outputs $(FLOW)/$(1)/$(2).json -- \
	  env IMAGE_TOP=$(2) IMAGE_SOURCES="$$(IMAGE_$(1)_SOURCES)" \
	  SHELL_NETLIST=$(FLOW)/shell.json IMAGE_NETLIST=$(FLOW)/$(1)/$(2).json \
	  sh -c 'yosys -q -l $(FLOW)/$(1)/synth.log -c flow/synth_image.tcl'

pack-$(1): synth-$(1)
	$$(STAGE) $(FLOW)/$(1)/pack.stamp --inputs $(FLOW)/$(1)/$(2).json $(LPF) \
	  --outputs $(FLOW)/$(1)/pack.log -- \
	  nextpnr-ecp5 $(DEVICE_ARGS) --json $(FLOW)/$(1)/$(2).json --lpf $(LPF) \
	  --pack-only -q -l $(FLOW)/$(1)/pack.log
	$(PYTHON) scripts/flow_report.py pack $(FLOW)/$(1)/pack.log

pnr-$(1): synth-$(1) $$(LOCK_TARGET_$(1))
	@mkdir -p $(FLOW)/$(1)/seed$(SEED)
	$$(STAGE) $(FLOW)/$(1)/seed$(SEED)/pnr.stamp \
	  --inputs $(FLOW)/$(1)/$(2).json $(LPF) flow/preplace.py $$(LOCK_$(1)) \
	  --outputs $(FLOW)/$(1)/seed$(SEED)/routed.json -- \
	  env RSP_SHELL_PLACEMENT=$$(LOCK_$(1)) RSP_REGIONS=$$(REGIONS_$(1)) \
	  sh -c 'nextpnr-ecp5 $(DEVICE_ARGS) --json $(FLOW)/$(1)/$(2).json --lpf $(LPF) \
	  $$(PLACER_$(1)) --seed $(SEED) --report $(FLOW)/$(1)/seed$(SEED)/report.json \
	  --write $(FLOW)/$(1)/seed$(SEED)/routed.json \
	  --textcfg $(FLOW)/$(1)/seed$(SEED)/$(2).config \
	  -q -l $(FLOW)/$(1)/seed$(SEED)/pnr.log; test -s $(FLOW)/$(1)/seed$(SEED)/routed.json'
	$(PYTHON) scripts/flow_report.py pnr $(FLOW)/$(1)/seed$(SEED)/report.json \
	  $(FLOW)/$(1)/seed$(SEED)/pnr.log

bit-$(1): pnr-$(1)
	ecppack --compress $(FLOW)/$(1)/seed$(SEED)/$(2).config $(FLOW)/$(1)/seed$(SEED)/$(2).bit
endef

# The golden image, which holds the shell alone, is the reference run that
# places the shell near its I/O banks once; every variant image locks each
# shell cell to that placement and places its core around it. The static
# placer rejects partly locked designs, so locked images use the heap
# placer, and the reference uses it too. router2 converged on the golden
# image where the default router had not after 30 minutes.
PLACER_g  := --placer heap --router router2 --pre-place flow/preplace.py
PLACER_s  := --placer heap --router router2 --pre-place flow/preplace.py

# The reference is placed inside the shell regions, which keep the shell off
# the DSP rows that the variant cores need. With them the heap placer takes
# about 28 minutes instead of half a minute.
REGIONS_g := 1
REGIONS_s := 0

# ----------------------------------------------------------------------------
# Shell lock, taken once from the reference seed of the golden image
# ----------------------------------------------------------------------------
# Every variant seed is locked to this one file. The golden run is made by a
# separate make at REFERENCE_SEED, whatever SEED the caller gives, and the
# variant runs see the lock by content through their stage inputs.
REFERENCE_SEED   := 1
REFERENCE_ROUTED := $(FLOW)/g/seed$(REFERENCE_SEED)/routed.json
SHELL_LOCK       := $(FLOW)/shell_lock/seed$(REFERENCE_SEED).json
LOCK_s           := $(SHELL_LOCK)
LOCK_TARGET_s    := shell-lock

$(eval $(call image_rules,s,rsp_top_s))
$(eval $(call image_rules,g,rsp_top_g))

.PHONY: shell-lock
shell-lock: synth-shell
	$(MAKE) --no-print-directory pnr-g SEED=$(REFERENCE_SEED)
	@mkdir -p $(dir $(SHELL_LOCK))
	$(STAGE) $(FLOW)/shell_lock/seed$(REFERENCE_SEED).stamp \
	  --inputs $(REFERENCE_ROUTED) scripts/shell_placement.py --outputs $(SHELL_LOCK) -- \
	  $(PYTHON) scripts/shell_placement.py extract $(REFERENCE_ROUTED) $(SHELL_LOCK)

# Every locked image against the one reference, the reference run included
.PHONY: shell-compare
shell-compare: shell-lock pnr-seeds-run
	$(PYTHON) scripts/shell_placement.py compare $(SHELL_LOCK) $(REFERENCE_ROUTED) \
	  $(foreach seed,$(SEEDS),$(FLOW)/s/seed$(seed)/routed.json)

TEST_TARGETS += pack-s pack-g

# ----------------------------------------------------------------------------
# Netlists of both images against those of another commit
# ----------------------------------------------------------------------------
# For a change that must leave synthesis alone: the commit REF is exported
# and synthesized in its own folder, and each netlist is compared with the
# present one apart from source lines.
REF           ?=
REF_FLOW       = $(BUILD)/netlist-ref/$(REF)

.PHONY: netlist-same
netlist-same:
	@test -n "$(REF)" || { echo "FAIL netlist-same: no REF commit given"; exit 1; }
	$(MAKE) --no-print-directory synth-s synth-g
	rm -rf $(REF_FLOW) && mkdir -p $(REF_FLOW)/build
	git archive $(REF) | tar -x -C $(REF_FLOW)
	$(MAKE) --no-print-directory -C $(REF_FLOW) synth-s synth-g
	$(PYTHON) scripts/netlist_compare.py $(REF_FLOW)/build/flow/s/rsp_top_s.json $(FLOW)/s/rsp_top_s.json
	$(PYTHON) scripts/netlist_compare.py $(REF_FLOW)/build/flow/g/rsp_top_g.json $(FLOW)/g/rsp_top_g.json

# ----------------------------------------------------------------------------
# Clock crossings of a routed image against the crossing lists
# ----------------------------------------------------------------------------
CROSSING_LISTS := doc/spec/clocks_resets.rst doc/spec/shell_mem_eth.rst

.PHONY: crossings-s crossings-g
crossings-s crossings-g: crossings-%: pnr-%
	$(PYTHON) scripts/check_crossings.py $(FLOW)/$*/seed$(SEED)/routed.json \
	  $(FLOW)/$*/seed$(SEED)/pnr.log $(CROSSING_LISTS)

# ----------------------------------------------------------------------------
# Release runs: committed seed 1 and three others side by side
# ----------------------------------------------------------------------------
.PHONY: pnr-seeds pnr-seeds-run
pnr-seeds: pnr-seeds-run
	$(PYTHON) scripts/seed_summary.py $(FLOW)/s $(SEEDS)

# The lock is made once before the seeds start, and the seeds read it
# without making the golden image again
pnr-seeds-run: synth-s shell-lock
	@for s in $(SEEDS); do \
	  ( $(MAKE) --no-print-directory pnr-s SEED=$$s LOCK_TARGET_s= > $(FLOW)/s/seed$$s.out 2>&1; \
	    echo $$? > $(FLOW)/s/seed$$s.rc ) & \
	done; wait

FULL_TARGETS += pnr-seeds bit-s bit-g shell-compare crossings-s

# ----------------------------------------------------------------------------
# Configuration flash: variant S, golden fallback, slot for variant M
# ----------------------------------------------------------------------------
# The pin plan names no flash part, so 128 Mbit is assumed. It is the most
# that the 8-bit BOOTADDR in 64 KiB steps can reach.
FLASH_MBIT       := 128
BOOT             := $(FLOW)/boot
BOOT_IMAGE       := $(PYTHON) scripts/boot_image.py
REFERENCE_CONFIG := $(FLOW)/g/seed$(REFERENCE_SEED)/rsp_top_g.config

# Every image is packed to reload the primary slot on PROGRAMN
.PHONY: boot-image boot-image-flowtest
boot-image: pnr-s shell-lock
	@mkdir -p $(BOOT)
	ecppack --compress --bootaddr 0x000000 $(FLOW)/s/seed$(SEED)/rsp_top_s.config $(BOOT)/rsp_top_s.bit
	ecppack --compress --bootaddr 0x000000 $(REFERENCE_CONFIG) $(BOOT)/rsp_top_g.bit
	$(BOOT_IMAGE) build --flash-mbit $(FLASH_MBIT) --primary $(BOOT)/rsp_top_s.bit \
	  --golden $(BOOT)/rsp_top_g.bit $(BOOT)/flash.bin
	$(BOOT_IMAGE) check --flash-mbit $(FLASH_MBIT) --primary $(BOOT)/rsp_top_s.bit \
	  --golden $(BOOT)/rsp_top_g.bit $(BOOT)/flash.bin

# Flow test only: the golden image stands in as the primary
boot-image-flowtest: shell-lock
	@mkdir -p $(BOOT)
	ecppack --compress --bootaddr 0x000000 $(REFERENCE_CONFIG) $(BOOT)/rsp_top_g.bit
	$(BOOT_IMAGE) build --flash-mbit $(FLASH_MBIT) --primary $(BOOT)/rsp_top_g.bit \
	  --golden $(BOOT)/rsp_top_g.bit $(BOOT)/flash_flowtest.bin
	$(BOOT_IMAGE) check --flash-mbit $(FLASH_MBIT) --primary $(BOOT)/rsp_top_g.bit \
	  --golden $(BOOT)/rsp_top_g.bit $(BOOT)/flash_flowtest.bin

FULL_TARGETS += boot-image
