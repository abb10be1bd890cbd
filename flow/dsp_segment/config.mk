export SEGMENT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(SEGMENT_FLOW)/../..)

export DESIGN_NAME = dsp_segment
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/dsp_segment
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES ?= 8

# MACRO VIEWS
# The tile views are written from the tile's placed or finished database.
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/dsp_tile/views
TILE_LEF := $(TILE_VIEWS)/dsp_tile.lef
ROW_DRIVER_VIEWS := $(PROJECT_ROOT)/views

export ADDITIONAL_LEFS = $(TILE_LEF) \
                         $(ROW_DRIVER_VIEWS)/row_driver.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dsp_tile_ss.lib \
                         $(ROW_DRIVER_VIEWS)/row_driver_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The tile's GDS exists only in views written from the finished tile.
export ADDITIONAL_GDS = $(wildcard $(TILE_VIEWS)/dsp_tile.gds)
export GDS_ALLOW_EMPTY = (fake.*|row_driver)

# CORNERS
# Synthesis maps at the slow corner, and the later stages time the slow and fast corners together.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# DFFHQx4 has no scan twin, and the platform sets this list after the design's.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(TILE_VIEWS)/dsp_tile_ss.lib \
                        $(ROW_DRIVER_VIEWS)/row_driver_ss.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(TILE_VIEWS)/dsp_tile_ff.lib \
                        $(ROW_DRIVER_VIEWS)/row_driver_ff.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The tile, row driver and SRAM are black boxes here. The tile's RTL gives way to a ports-only module written from
# its Liberty view, because the RTL's local parameters would otherwise reach the black-box instances.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/dsp_tile.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))) \
                        $(TILE_VIEWS)/dsp_tile_blackbox.v \
                        $(PROJECT_ROOT)/rtl/row_driver.sv \
                        $(PROJECT_ROOT)/models/fakeregfile_128x64.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SEGMENT_FLOW)/dsp_segment_flow.sdc

# FLOORPLAN
# Channel, margins and strip width are derived in the specification, section "Segment outline". The south margin holds two rows
# for the cascade input buffers and their hold padding, the north margin one row for the output buffers.
export SEGMENT_CHANNEL = 1.992
export SEGMENT_SOUTH_MARGIN = 1.152
export SEGMENT_STRIP = 24.768
export DIE_AREA := $(shell python3 $(SEGMENT_FLOW)/outline.py $(TILE_LEF) --channel $(SEGMENT_CHANNEL) --strip $(SEGMENT_STRIP))
ifeq ($(strip $(DIE_AREA)),)
  $(error cannot size the segment from $(TILE_LEF))
endif
# The rows start one row above the south edge so that the first rail keeps its vias inside the die.
export CORE_AREA = 0 0.27 $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA))
export FOOTPRINT_TCL = $(SEGMENT_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(SEGMENT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SEGMENT_FLOW)/pdn_check.tcl
# Width of the column over the clock trunk in which every other M8 pair is cut
# (pdn_trunk_gap.tcl). The trunk's M7 wires of release 1.1 lay from 4.9 um west to
# 3.0 um east of the column's centre.
export TRUNK_M8_GAP = 10.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
# Repair keeps 10% of slew in hand, because two 135 um nets that passed at global route came out at 329 and 322 ps
# after detailed routing, against the 320 ps limit.
export SLEW_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(SEGMENT_FLOW)/global_place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(SEGMENT_FLOW)/global_place_finish.tcl

# SCAN
# The stitch script reads each tile chain's flop and inversion count from the tile's own stitch report.
export PRE_FLOORPLAN_TCL = $(SEGMENT_FLOW)/scan_swap.tcl
export TILE_SCAN_CHAINS ?= $(TILE_VIEWS)/scan_chains.txt

# CLOCK TREE AND REPAIR
# The trunk and taps are built by clock_tree.tcl, the register trees by the stock builder, and the register delays by
# post_cts.tcl. The tile's mean register latency is read from the tile's clock report (flow/dsp_tile/clock_report.tcl)
# of the stage named in the views' SOURCE.txt.
export TILE_CLOCK_REPORTS ?= $(PROJECT_ROOT)/build/dsp_tile/reports/asap7/dsp_tile/base
export SEGMENT_SDC = $(SDC_FILE)
# Clock wires are routed on M6 and M7, whose resistance is about half that of M5, and the tree is sized for M6.
# On M5 the 628 um from the clk pin to the farthest tile pin took about 50 ps more than the 300 ps budget.
export CLOCK_ROUTING_LAYERS = M6-M7
export CLOCK_WIRE_LAYER = M6
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CLOCK_TREE_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_TRUNK_CELL = INVx13_ASAP7_75t_L
export CLOCK_TILE_TAP_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_REGISTER_TAP_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 90
export CLOCK_TILE_PIN_BUDGET = 300
export CLOCK_TILE_PIN_WINDOW = 10
export CLOCK_REGISTER_WINDOW = 30
export PRE_CTS_TCL = $(SEGMENT_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SEGMENT_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The hold ECO times the routed segment flat, with the tile netlist of the views and the tile's own parasitics.
export TILE_SPEF ?= $(PROJECT_ROOT)/build/dsp_tile/results/asap7/dsp_tile/base/6_final.spef
export POST_DETAIL_ROUTE_TCL = $(SEGMENT_FLOW)/eco_hold.tcl
# After routing, the driver of every net with a pin within 15% of its slew limit at the slow corner on the extracted
# wires goes one size up: with the 10% margin at global route, two strip nets still came out at 336 and 326 ps after
# detailed routing, against 320, and the flow's extraction is not sign-off's.
export SLEW_ECO_MARGIN = 15

# FINISHING
export PRE_FINAL_REPORT_TCL = $(SEGMENT_FLOW)/final_report_setup.tcl
