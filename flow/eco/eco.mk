# METAL-ONLY ECO
ECO_FLOW := $(CURDIR)/flow/eco
ECO_ORFS ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
ECO_NAME ?= eco
ECO_THREADS ?= 4
ECO_BASE_DIR ?= $(CURDIR)/build/eco_base
ECO_TILE_CONFIG ?= $(CURDIR)/flow/dsp_tile/config.mk
ECO_SEGMENT_CONFIG ?= $(CURDIR)/flow/dsp_segment/config.mk

.PHONY: tile-eco segment-eco eco-refusals

tile-eco: ECO_LIST ?= flow/dsp_tile/eco_rehearsal.txt
segment-eco: ECO_LIST ?= flow/dsp_segment/eco_rehearsal.txt

# Router passes after the first, and the routing layers of the touched nets.
# Passes 0 to 2 route only nets without wires (route_held.py), so the stage
# stops after pass 2.
ECO_ROUTE_END_ITERATION ?= 2
ECO_BOTTOM_LAYER ?= M2
tile-eco: ECO_TOP_LAYER ?= M4
segment-eco: ECO_TOP_LAYER ?= M4

# The start is ECO_START, or the level's database built from ECO_BASE_COMMIT
# in a clone of its own, or else the level's database in this build. The
# result is the variant ECO_NAME, finished by the flow's report and GDS steps.
# A segment built from ECO_BASE_COMMIT takes the tile views of that clone,
# which size its outline and give its report and GDS the tile it was built on.
# $(1) level, $(2) its config.mk
define eco_stage
	@set -e; \
	if ! [[ "$(ECO_NAME)" =~ ^[A-Za-z0-9_]+$$ ]] || [ "$(ECO_NAME)" = base ]; then \
		echo "ECO_NAME must name a new variant (letters, digits, underscores), not '$(ECO_NAME)'"; exit 1; \
	fi; \
	if [ -n "$(ECO_BASE_COMMIT)" ]; then \
		[ -z "$(ECO_START)" ] || { echo "set ECO_START or ECO_BASE_COMMIT, not both"; exit 1; }; \
		start=$$(bash scripts/eco_base.sh $(1) $(ECO_BASE_COMMIT) $(ECO_BASE_DIR)); \
		export TILE_VIEWS=$${start%/build/$(1)/*}/build/dsp_tile/views; \
	else \
		start=$(abspath $(or $(ECO_START),build/$(1)/results/asap7/$(1)/base/6_final.odb)); \
	fi; \
	[ -f "$$start" ] || { echo "no start database $$start"; exit 1; }; \
	[ -f "$(ECO_LIST)" ] || { echo "no ECO list $(ECO_LIST)"; exit 1; }; \
	for kind in results logs reports objects; do rm -rf build/$(1)/$$kind/asap7/$(1)/$(ECO_NAME); done; \
	echo "$(1) ECO $(ECO_NAME): $$start with $(ECO_LIST)"; \
	ECO_START=$$start ECO_LIST=$(abspath $(ECO_LIST)) ECO_OUT=$(CURDIR)/build/$(1)/results/asap7/$(1)/$(ECO_NAME) \
	ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) \
	ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
		$(ECO_ORFS) DESIGN_CONFIG=$(2) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(ECO_THREADS) \
		run RUN_SCRIPT=$(ECO_FLOW)/metal_eco.tcl RUN_LOG_NAME_STEM=5_3_metal_eco; \
	$(ECO_ORFS) DESIGN_CONFIG=$(2) FLOW_VARIANT=$(ECO_NAME) NUM_CORES=$(ECO_THREADS) do-6_report do-gds; \
	cp build/$(1)/results/asap7/$(1)/$(ECO_NAME)/6_1_fill.sdc build/$(1)/results/asap7/$(1)/$(ECO_NAME)/6_final.sdc; \
	echo "$$start" > build/$(1)/results/asap7/$(1)/$(ECO_NAME)/eco_start.txt
endef

tile-eco:
	$(call eco_stage,dsp_tile,$(ECO_TILE_CONFIG))

segment-eco:
	$(call eco_stage,dsp_segment,$(ECO_SEGMENT_CONFIG))

# REFUSALS
# Each list under flow/eco/tests names the refusal it must draw in a line
# '# refused: TEXT'. It passes when the stage exits non-zero with exactly one
# refusal, which holds TEXT, and writes nothing.
ECO_REFUSALS ?= $(sort $(wildcard flow/eco/tests/*.txt))
ECO_REFUSAL_START ?= build/dsp_tile/results/asap7/dsp_tile/base/6_final.odb
ECO_REFUSAL_WORK ?= $(CURDIR)/build/eco_refusals

eco-refusals:
	@[ -n "$(strip $(ECO_REFUSALS))" ] || { echo "eco-refusals: no lists"; exit 1; }
	@[ -f "$(ECO_REFUSAL_START)" ] || { echo "eco-refusals: no start database $(ECO_REFUSAL_START)"; exit 1; }
	@failed=0; \
	for list in $(ECO_REFUSALS); do \
		name=$$(basename $$list .txt); \
		expected=$$(sed -n 's/^# refused: *//p' $$list); \
		out=$(ECO_REFUSAL_WORK)/$$name; \
		log=$(ECO_REFUSAL_WORK)/$$name.log; \
		rm -rf $$out $$log; mkdir -p $(ECO_REFUSAL_WORK); \
		if [ -z "$$expected" ]; then echo "FAIL $$name: the list names no expected refusal"; failed=1; continue; fi; \
		ECO_START=$(abspath $(ECO_REFUSAL_START)) ECO_LIST=$(abspath $$list) ECO_OUT=$$out ECO_THREADS=1 \
			$(ECO_ORFS) DESIGN_CONFIG=$(ECO_TILE_CONFIG) FLOW_VARIANT=eco_refusals NUM_CORES=1 \
			run RUN_SCRIPT=$(ECO_FLOW)/metal_eco.tcl RUN_LOG_NAME_STEM=refusal_$$name > $$log 2>&1; \
		code=$$?; \
		refusals=$$(grep -c '^Metal ECO refused:' $$log); \
		if [ $$code -eq 0 ]; then echo "FAIL $$name: the stage accepted the list ($$log)"; failed=1; \
		elif [ -e $$out ]; then echo "FAIL $$name: the stage wrote $$out"; failed=1; \
		elif [ "$$refusals" -ne 1 ]; then echo "FAIL $$name: $$refusals refusals, not exactly one ($$log)"; failed=1; \
		elif ! grep '^Metal ECO refused:' $$log | grep -qF -- "$$expected"; then \
			echo "FAIL $$name: the refusal is not '$$expected' ($$log)"; grep '^Metal ECO refused:' $$log; failed=1; \
		else echo "pass $$name: $$(grep '^Metal ECO refused:' $$log)"; fi; \
	done; \
	[ $$failed -eq 0 ]
