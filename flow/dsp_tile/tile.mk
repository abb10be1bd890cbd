# Tile stages after placement, reports and views. Included by the top
# Makefile, or run from the project root as make -f flow/dsp_tile/tile.mk TARGET.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TMPDIR ?= /tmp
export TMPDIR

TILE_CONFIG ?= $(CURDIR)/flow/dsp_tile/config.mk
TILE_RESULTS ?= build/dsp_tile/results/asap7/dsp_tile/base
TILE_REPORTS ?= build/dsp_tile/reports/asap7/dsp_tile/base
TILE_VIEWS ?= $(CURDIR)/build/dsp_tile/views
TILE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG)
TILE_CORNERS := ss tt ff

# Stage reported by tile-report and tile-clock, and source of tile-views.
TILE_STAGE ?= 6_final

.PHONY: tile-cts tile-grt tile-route tile-final tile-report tile-clock tile-port-cells tile-spares tile-views tile-views-check tile-views-flat

# STAGES
tile-cts:
	$(TILE_ORFS) cts

tile-grt:
	$(TILE_ORFS) grt

tile-route:
	$(TILE_ORFS) route

tile-final:
	$(TILE_ORFS) finish

# REPORTS
tile-report:
	TILE_STAGE=$(TILE_STAGE) $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dsp_tile/report.tcl RUN_LOG_NAME_STEM=report_$(TILE_STAGE)

tile-clock:
	set -e; for corner in $(TILE_CORNERS); do \
		TILE_STAGE=$(TILE_STAGE) TILE_CORNER=$$corner $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dsp_tile/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(TILE_STAGE)_$$corner; \
	done

# Fails when a port cell of the reported stage stands farther from its pin
# than the limit in port_cells.tcl, since the views lump that wire into the
# pin's capacitance.
tile-port-cells:
	TILE_FLOW=$(CURDIR)/flow/dsp_tile TILE_PORT_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb openroad -no_init -no_splash -exit flow/dsp_tile/check_port_cells.tcl

# Fails unless every spare group of the stage is complete, fixed and unused,
# and every control register lies within reach of a group (spare_plan.tcl).
tile-spares:
	SPARE_LEVEL=dsp_tile SPARE_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb PROJECT_ROOT=$(CURDIR) openroad -no_init -no_splash -exit flow/common/check_spares.tcl

# VIEWS
# Each corner's Liberty comes from a session of its own. The views are written
# again only when the source database's or the writer's content has changed.
TILE_VIEW_SOURCE = $(TILE_STAGE) $(shell sha256sum $(TILE_RESULTS)/$(TILE_STAGE).odb 2>/dev/null | cut -d' ' -f1) $(shell cat flow/dsp_tile/write_views.tcl flow/dsp_tile/corner_session.tcl | sha256sum | cut -c1-16)

tile-views:
	@if [ -f $(TILE_VIEWS)/SOURCE.txt ] && [ "$$(cat $(TILE_VIEWS)/SOURCE.txt)" = "$(TILE_VIEW_SOURCE)" ]; then \
		echo "tile views are up to date with $(TILE_STAGE)"; \
	else \
		set -e; rm -rf $(TILE_VIEWS); \
		for corner in $(TILE_CORNERS); do \
			TILE_STAGE=$(TILE_STAGE) TILE_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dsp_tile/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner; \
		done; \
		if [ -f $(TILE_RESULTS)/$(TILE_STAGE).gds ]; then cp $(TILE_RESULTS)/$(TILE_STAGE).gds $(TILE_VIEWS)/dsp_tile.gds; fi; \
		cp $(TILE_REPORTS)/scan_chains.txt $(TILE_VIEWS)/scan_chains.txt; \
		echo "$(TILE_VIEW_SOURCE)" > $(TILE_VIEWS)/SOURCE.txt; \
	fi
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/dsp_tile/tile.mk tile-views-check

tile-views-check:
	python3 flow/dsp_tile/check_views.py --views $(TILE_VIEWS) --stage $(TILE_STAGE)

# Compares the views with flat timing of the routed segment at each tile's pins.
tile-views-flat:
	python3 scripts/check_tile_views_flat.py --views $(TILE_VIEWS) --out $(CURDIR)/build/check_tile_views_flat
