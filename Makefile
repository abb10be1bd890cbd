# Build, test and sign-off targets of the DSP segment
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
PYTHON ?= python3
JOBS ?= 4

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
TILE_CONFIG := $(CURDIR)/flow/dsp_tile/config.mk
TILE_RESULTS := build/dsp_tile/results/asap7/dsp_tile/base
SEGMENT_CONFIG := $(CURDIR)/flow/dsp_segment/config.mk
SEGMENT_RESULTS := build/dsp_segment/results/asap7/dsp_segment/base
OPENROAD_PYTHON := openroad -python -exit -no_splash

comma := ,
space := $() $()
TILE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/dsp_tile.json'))['files']))")
TILE_STAGES := 1=$(subst $(space),$(comma),$(TILE_RTL)),designs/dsp_tile.json,flow/dsp_tile/config.mk,flow/dsp_tile/dsp_tile.sdc \
               2=flow/dsp_tile/scan_swap.tcl,flow/dsp_tile/floorplan.tcl,flow/dsp_tile/pins.tcl,flow/dsp_tile/pdn.tcl,flow/dsp_tile/tile_geometry.tcl \
               3=flow/dsp_tile/release_bands.tcl,flow/dsp_tile/cascade_flops.tcl,flow/dsp_tile/cascade_rows.tcl,flow/dsp_tile/pre_global_place.tcl,flow/dsp_tile/port_cells.tcl,flow/dsp_tile/scan_stitch.tcl,flow/dsp_tile/post_global_place.tcl,flow/dsp_tile/spare_plan.tcl,flow/common/spare_cells.tcl \
               4=flow/dsp_tile/pre_cts.tcl,flow/dsp_tile/post_cts.tcl,flow/dsp_tile/clock_trim.tcl

.PHONY: ci model-test cases-check bench mutants coverage tile-guard tile-synth tile-gp tile-place tile-early floorplan-check segment-tile-views segment-synth segment-early

# MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_handoff_sdc.py tests/test_release_tags.py tests/test_cell_classes.py tests/test_record_paths.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

# TESTBENCH
# The testbench in tb/ stays as it was frozen. The tests of later releases are
# patches, applied in release order to a copy in build/bench, which the
# sign-off configurations read.
BENCH_PATCHES := eco/subtract/tb.patch changes/release_1_5/tb.patch

.PHONY: bench-sources

bench-sources:
	$(PYTHON) scripts/bench_sources.py $(addprefix --patch ,$(BENCH_PATCHES)) --out build/bench

bench: bench-sources
	signoff run signoff/dsp_segment.toml --only lock,design,bench -j $(JOBS) --out build/signoff_only/bench

mutants: bench-sources
	signoff run signoff/dsp_segment.toml --only mutants -j $(JOBS) --out build/signoff_only/mutants

coverage: bench-sources
	signoff run signoff/dsp_segment.toml --only coverage -j $(JOBS) --out build/signoff_only/coverage

# TILE FLOW
tile-guard:
	$(PYTHON) scripts/stage_guard.py build/dsp_tile dsp_tile $(TILE_STAGES)

tile-synth: tile-guard
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) synth

tile-gp: tile-guard
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) $(CURDIR)/$(TILE_RESULTS)/3_3_place_gp.odb

tile-place: tile-guard
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) place

tile-early: tile-gp bench-sources
	signoff run signoff/dsp_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff_only/tile_early

floorplan-check: tile-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level tile --stage placed --odb $(TILE_RESULTS)/3_place.odb --config flow/dsp_tile/config.mk --scan-pending

# RELEASES
# A clone holds no tags, so they are made again from the committed table.
.PHONY: release-tags
release-tags:
	$(PYTHON) scripts/release_tags.py

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Rebuilds both levels to GDS, then runs the sign-off command and the
# project's own scripts. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# SEGMENT FLOW
# The segment reads the tile's views from build/dsp_tile/views. CI writes them
# from the placed tile, the full build from the finished one.
TILE_VIEW_STAGE ?= 3_place

segment-tile-views: tile-place
	$(MAKE) --no-print-directory -f flow/dsp_tile/tile.mk tile-views TILE_STAGE=$(TILE_VIEW_STAGE)

SEGMENT_RTL := $(filter-out rtl/dsp_tile.sv,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SEGMENT_FILES = $(subst $(space),$(comma),$(strip $(wildcard $(1))))
SEGMENT_STAGES = 1=$(call SEGMENT_FILES,$(SEGMENT_RTL) rtl/row_driver.sv models/fakeregfile_128x64.sv flow/dsp_segment/config.mk flow/dsp_segment/*.sdc build/dsp_tile/views/dsp_tile*.lib build/dsp_tile/views/dsp_tile_blackbox.v build/dsp_tile/views/dsp_tile.lef views/row_driver*) \
                 2=$(call SEGMENT_FILES,flow/dsp_segment/outline.py flow/dsp_segment/scan_swap.tcl flow/dsp_segment/floorplan.tcl flow/dsp_segment/pdn.tcl flow/dsp_segment/pdn_check.tcl flow/dsp_segment/pdn_trunk_gap.tcl) \
                 3=$(call SEGMENT_FILES,flow/dsp_segment/global_place_setup.tcl flow/dsp_segment/global_place_finish.tcl flow/dsp_segment/scan_stitch.tcl flow/dsp_segment/spare_plan.tcl flow/common/spare_cells.tcl build/dsp_tile/views/scan_chains.txt) \
                 4=$(call SEGMENT_FILES,flow/dsp_segment/clock_*.tcl flow/dsp_segment/post_cts.tcl) \
                 5=$(call SEGMENT_FILES,flow/dsp_segment/eco_hold*.tcl scripts/flat_timing.py scripts/flat_timing.tcl) \
                 6=$(call SEGMENT_FILES,flow/dsp_segment/final_report_setup.tcl $(wildcard build/dsp_tile/views/dsp_tile.gds))

.PHONY: segment-guard segment-place segment-final segment-spares

segment-guard: segment-tile-views
	$(PYTHON) scripts/stage_guard.py build/dsp_segment dsp_segment $(SEGMENT_STAGES)

segment-synth: segment-guard
	$(ORFS) DESIGN_CONFIG=$(SEGMENT_CONFIG) synth

segment-place: segment-guard
	$(ORFS) DESIGN_CONFIG=$(SEGMENT_CONFIG) place

segment-final: segment-guard
	$(ORFS) DESIGN_CONFIG=$(SEGMENT_CONFIG) finish

segment-spares:
	SPARE_LEVEL=dsp_segment SPARE_DB=$(SEGMENT_RESULTS)/6_final.odb PROJECT_ROOT=$(CURDIR) openroad -no_init -no_splash -exit flow/common/check_spares.tcl

# HAND-OFF VIEWS
# The Liberty models come from one flat OpenSTA session per corner, run side by
# side, and the other views from one OpenROAD session after them, which writes
# SOURCE.txt last to mark a complete set. SOURCE.txt names the database and a
# hash of the writer's scripts and SDCs, so that a change to any of them
# writes the views again.
SEGMENT_VIEWS ?= $(CURDIR)/build/dsp_segment/views
SEGMENT_VIEW_WORK ?= $(CURDIR)/build/dsp_segment/views_work
SEGMENT_VIEW_STAGE ?= 6_final
SEGMENT_VIEW_SOURCE = $(SEGMENT_VIEW_STAGE) $(shell sha256sum $(SEGMENT_RESULTS)/$(SEGMENT_VIEW_STAGE).odb 2>/dev/null | cut -d' ' -f1) $(shell cat flow/dsp_segment/write_views.tcl flow/dsp_segment/model_drivers.tcl flow/dsp_segment/dsp_segment_func.sdc flow/dsp_segment/dsp_segment.sdc | sha256sum | cut -c1-16)
SEGMENT_STACK_OUT ?= build/stack_check
SEGMENT_VIEWS_FLAT_OUT ?= build/check_views_flat

.PHONY: segment-views segment-stack segment-views-flat

segment-views:
	@if [ -f $(SEGMENT_VIEWS)/SOURCE.txt ] && [ "$$(cat $(SEGMENT_VIEWS)/SOURCE.txt)" = "$(SEGMENT_VIEW_SOURCE)" ]; then \
		echo "segment views are up to date with $(SEGMENT_VIEW_STAGE)"; \
	else \
		set -e; rm -rf $(SEGMENT_VIEWS); mkdir -p $(SEGMENT_VIEWS) $(SEGMENT_VIEW_WORK); \
		for corner in ss tt ff; do \
			SEGMENT_STAGE=$(SEGMENT_VIEW_STAGE) SEGMENT_CORNER=$$corner SEGMENT_VIEWS=$(SEGMENT_VIEWS) SEGMENT_RESULTS=$(CURDIR)/$(SEGMENT_RESULTS) \
			SEGMENT_TILE_RESULTS=$(CURDIR)/$(TILE_RESULTS) SEGMENT_VIEW_WORK=$(SEGMENT_VIEW_WORK) \
				sta -no_init -no_splash -threads 1 -exit flow/dsp_segment/write_views.tcl > $(SEGMENT_VIEW_WORK)/views_$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || failed=1; done; \
		for corner in ss tt ff; do \
			grep -q '^SESSION END' $(SEGMENT_VIEW_WORK)/views_$$corner.log || { echo "the $$corner model session failed, see $(SEGMENT_VIEW_WORK)/views_$$corner.log"; failed=1; }; \
		done; \
		[ -z "$$failed" ]; \
		SEGMENT_STAGE=$(SEGMENT_VIEW_STAGE) SEGMENT_VIEWS=$(SEGMENT_VIEWS) SEGMENT_RESULTS=$(CURDIR)/$(SEGMENT_RESULTS) \
			$(ORFS) DESIGN_CONFIG=$(SEGMENT_CONFIG) run RUN_SCRIPT=$(CURDIR)/flow/dsp_segment/write_views.tcl RUN_LOG_NAME_STEM=views; \
		[ -f $(SEGMENT_VIEWS)/SOURCE.txt ]; \
		echo "$(SEGMENT_VIEW_SOURCE)" > $(SEGMENT_VIEWS)/SOURCE.txt; \
	fi

segment-stack: segment-views
	$(PYTHON) scripts/stack_check.py --views $(SEGMENT_VIEWS) --out $(SEGMENT_STACK_OUT)

segment-views-flat: segment-views
	$(PYTHON) scripts/check_views_flat.py --views $(SEGMENT_VIEWS) --jobs $(JOBS) --out $(SEGMENT_VIEWS_FLAT_OUT) \
		--segment-netlist $(SEGMENT_RESULTS)/6_final.v --segment-spef $(SEGMENT_RESULTS)/6_final.spef \
		--tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef

segment-early: segment-synth bench-sources
	signoff run signoff/dsp_segment.toml --early $(SEGMENT_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff_only/segment_early

# HAND-OFF
# Besides the checksums, the manifest says whether the database was built from
# this checkout's flow inputs, stage by stage. The mode SDCs are resolved at
# each corner from the database and SPEFs of the segment's finished sign-off,
# and go into the folder only once they time every port as the project's SDCs
# do.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_SDC ?= $(CURDIR)/build/dsp_segment/handoff_sdc
HANDOFF_COMPARE ?= $(CURDIR)/build/dsp_segment/handoff_compare

.PHONY: handoff handoff-compare

handoff: segment-views
	$(PYTHON) scripts/handoff_sdc.py write --build build --out $(HANDOFF_SDC)
	$(PYTHON) scripts/handoff_sdc.py compare --build build --handoff $(HANDOFF_SDC) --work $(HANDOFF_COMPARE)
	$(PYTHON) scripts/handoff.py --results $(SEGMENT_RESULTS) --stage 6_final --views $(SEGMENT_VIEWS) --sdc $(HANDOFF_SDC) \
		--out $(HANDOFF) --stage-record build/dsp_segment/stage_inputs.json $(SEGMENT_STAGES)

# The hand-off SDCs of another build folder against its own database, for
# example HANDOFF_BUILD=../release_build HANDOFF=/tmp/handoff.
HANDOFF_BUILD ?= build

handoff-compare:
	$(PYTHON) scripts/handoff_sdc.py compare --build $(HANDOFF_BUILD) --handoff $(HANDOFF) --work $(HANDOFF_COMPARE)

# METAL-ONLY ECO
include flow/eco/eco.mk
