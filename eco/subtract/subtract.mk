# CASCADE SUBTRACT, RELEASE 1.4
# A functional change as metal only, on release 1.3.1's databases. Its RTL,
# model and testbench are patches in eco/subtract, applied to a copy in
# build/subtract, and the copy is synthesised for the equivalence check. Each
# level's change stops unless its start is the released database, by the
# checksums and tool versions in doc/release_databases.csv.
SUBTRACT_DIR ?= build/subtract
SUBTRACT_BASE ?= 1.3.1
SUBTRACT_TILE_VIEWS ?= $(CURDIR)/build/dsp_tile/views_subtract
subtract_files = $$($(PYTHON) -c "import json; print(' '.join('$(CURDIR)/' + f for f in json.load(open('$(SUBTRACT_DIR)/$(1).json'))['files'] if not f.endswith('/dsp_tile.sv') or '$(1)' == 'dsp_tile'))")

.PHONY: subtract-sources subtract-bench tile-subtract-synth segment-subtract-synth tile-subtract tile-subtract-views \
	tile-subtract-spares segment-subtract segment-subtract-spares

subtract-sources:
	$(PYTHON) scripts/eco_sources.py --change eco/subtract --out $(SUBTRACT_DIR)

subtract-bench: subtract-sources
	$(PYTHON) -m pytest -q -p no:cacheprovider $(SUBTRACT_DIR)/src/tests/test_model.py
	signoff run signoff/dsp_segment_subtract.toml --only lock,design,bench -j $(JOBS) --out build/signoff_only/subtract_bench

tile-subtract-synth: subtract-sources
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_TILE_CONFIG) FLOW_VARIANT=subtract_synth VERILOG_FILES="$(call subtract_files,dsp_tile)" synth

segment-subtract-synth: subtract-sources
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_SEGMENT_CONFIG) FLOW_VARIANT=subtract_synth TILE_VIEWS=$(SUBTRACT_TILE_VIEWS) \
		VERILOG_FILES="$(call subtract_files,dsp_segment) $(SUBTRACT_TILE_VIEWS)/dsp_tile_blackbox.v $(CURDIR)/rtl/row_driver.sv $(CURDIR)/models/fakeregfile_128x64.sv" synth

tile-subtract: ECO_NAME = subtract
tile-subtract: ECO_LIST = flow/dsp_tile/eco_subtract.txt
tile-subtract: ECO_TOP_LAYER = M4
tile-subtract:
	$(PYTHON) scripts/release_base.py check --release $(SUBTRACT_BASE) --level dsp_tile --odb build/dsp_tile/results/asap7/dsp_tile/base/6_final.odb
	$(call eco_stage,dsp_tile,$(ECO_TILE_CONFIG))

tile-subtract-views:
	$(MAKE) --no-print-directory -f flow/dsp_tile/tile.mk tile-views TILE_STAGE=6_final FLOW_VARIANT=subtract \
		TILE_RESULTS=build/dsp_tile/results/asap7/dsp_tile/subtract TILE_VIEWS=$(SUBTRACT_TILE_VIEWS)

tile-subtract-spares:
	SPARE_LEVEL=dsp_tile SPARE_RELEASE=1.4 SPARE_DB=build/dsp_tile/results/asap7/dsp_tile/subtract/6_final.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit flow/common/check_spares.tcl

# The segment's change reads the changed tile's views, whose GDS goes into
# its own.
segment-subtract: ECO_NAME = subtract
segment-subtract: ECO_LIST = flow/dsp_segment/eco_subtract.txt
segment-subtract: ECO_TOP_LAYER = M4
segment-subtract: export TILE_VIEWS = $(SUBTRACT_TILE_VIEWS)
segment-subtract:
	$(PYTHON) scripts/release_base.py check --release $(SUBTRACT_BASE) --level dsp_segment --odb build/dsp_segment/results/asap7/dsp_segment/base/6_final.odb
	$(call eco_stage,dsp_segment,$(ECO_SEGMENT_CONFIG))

segment-subtract-spares:
	SPARE_LEVEL=dsp_segment SPARE_RELEASE=1.4 SPARE_DB=build/dsp_segment/results/asap7/dsp_segment/subtract/6_final.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit flow/common/check_spares.tcl
