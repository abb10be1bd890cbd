export TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = dsp_tile
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/dsp_tile
export FLOW_VARIANT ?= base

# RUN CONTROL
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
export SYNTH_REPEATABLE_BUILD = 1

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns this list instead of appending to it. DFFHQx4 has no
# scan twin, and ICG cells enter only through the clock_gate wrapper.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/dsp_tile.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_FLOW)/dsp_tile.sdc
export TILE_SDC = $(SDC_FILE)
# The SDC sets its period through a variable, which the flow cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The outline is set from the tile's width and height. The notch, bands and
# pins are derived from the die box by the hooks.
export TILE_WIDTH = 100.0
export TILE_HEIGHT = 75.0
export TILE_MARGIN = 1.08
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(shell echo $(TILE_WIDTH) $(TILE_HEIGHT) $(TILE_MARGIN) | awk '{ print $$3, $$3, $$1 - $$3, $$2 - $$3 }')
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/pre_global_place.tcl
# The hook buffers the ports itself and fixes each buffer beside its pin.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TILE_FLOW)/release_bands.tcl

# SCAN
# One chain per scan_in port of the RTL (TILE_CHAINS in dsp_pkg).
export TILE_CHAINS = 4

# CLOCK TREE AND REPAIR
# The stock choice put BUFx24 at every node of the 52 gated trees, which
# drew 3.9 of the tile's 12.9 mW on the workload. BUFx12 roots, BUFx8
# branches and BUFx4 sink buffers on clusters of up to 24 flops within 30 um
# draw 2.1 mW at CTS, for about 20 ps more insertion (runs/power_recovery.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -sink_clustering_buffer BUFx4_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# The routed tile had scan enable pins at 340 ps against the 320 ps slew
# limit (runs/tile_signoff.rst), so repair aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# With the smaller tree the routed tile lost 6 ps against global route on the
# alignment paths, so repair at CTS and global route aims 15 ps above zero.
export SETUP_SLACK_MARGIN = 15
