# Rename slice: layout settings

export DESIGN_NAME = ren_slice
export DESIGN_NICKNAME = ren_slice
export PLATFORM = asap7
REPO := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD := $(REPO)/build/ren_slice
include $(REPO)/build/tech/tech.mk

# Netlist and constraints
SLICE_NETLIST ?= $(LEVEL_BUILD)/synth/ren_slice.v
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export VERILOG_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(REPO)/constraints/ren_slice.func.sdc

# Libraries: LVT and SLVT cells, the checkpoint macro's only view at both corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS)
export FAST_LIB_FILES = $(TECH_LIBS_FF) $(TECH_MACRO_LIBS)
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TECH_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC_ren_slice)
export STAGE_MARGINS_TCL = $(TECH_STAGE_MARGINS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan: outline and placement of macros and pins from the floorplan script
-include $(LEVEL_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(REPO)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(REPO)/flow/ren_slice/pdn.tcl

# Routing layers: M1 and M2 rails, signals up to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scripts/scan_stitch.tcl
# The register array's fields start at their centres in the first placement (make array-guide)
export ARRAY_GUIDE = $(REPO)/flow/ren_slice/array_guide.tcl
export SCAN_CHAIN_CLOCKS = clk clk
export POST_RESIZE_TCL = $(REPO)/flow/scripts/place_repair.tcl
export OUTPUT_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# Clock tree: macro clocks hung on the register tree, timing repaired after the constraints are read again
export PRE_CTS_TCL = $(REPO)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(REPO)/flow/scripts/cts_post.tcl
export LEVEL_SDC = $(REPO)/constraints/ren_slice.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Global routing: the flow's repair, to the stage margin
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/grt_pre.tcl

# Final report: each corner read from the extracted parasitics
export POST_FINAL_REPORT_TCL = $(REPO)/flow/scripts/final_corners.tcl
