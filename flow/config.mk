# Firebrickle-IPE flow settings

export DESIGN_NAME = ipe
export DESIGN_NICKNAME = ipe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PROJECT_DIR

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/ipe_pkg.sv \
  $(filter-out %/ipe_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ipe_func.sdc

# Keep scan_en out of case analysis in the flow, so that its net is buffered for shift
export IPE_SCAN_EN_FREE = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Use BUFx3, since the kit update bans BUFx2
export MIN_BUF_CELL_AND_PORTS = BUFx3_ASAP7_75t_L A Y
export HOLD_BUF_CELL = BUFx3_ASAP7_75t_L
export ABC_DRIVER_CELL = BUFx3_ASAP7_75t_L

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Floorplan
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export GPL_TIMING_DRIVEN = 1
# The routability loop spread the window read multiplexers to the west edge: placed setup at SS
# was -579.9 ps with it and -44.6 ps without it, on the same floorplan (runs r05 and r06)
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
