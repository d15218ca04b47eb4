# Rename unit top level: layout settings

export DESIGN_NAME = ren_top
export DESIGN_NICKNAME = ren_top
export PLATFORM = asap7
REPO := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_BUILD := $(REPO)/build/ren_top
SLICE_ABSTRACT := $(REPO)/build/ren_slice/abstract
include $(REPO)/build/tech/tech.mk

# Netlist and constraints
TOP_NETLIST ?= $(LEVEL_BUILD)/synth/ren_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(REPO)/constraints/ren_top.func.sdc

# Libraries: LVT and SLVT cells, the routed slice's views at each corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_slow.lib
export FAST_LIB_FILES = $(TECH_LIBS_FF) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_fast.lib
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS) $(SLICE_ABSTRACT)/ren_slice.lef
export ADDITIONAL_LIBS = $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_slow.lib
export LAYER_PARASITICS_FILE = $(TECH_LAYER_RC_ren_top)
export STAGE_MARGINS_TCL = $(TECH_STAGE_MARGINS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan: outline, slices and pins from the floorplan script
-include $(LEVEL_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(LEVEL_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(REPO)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(REPO)/flow/ren_top/pdn.tcl
export POST_TAPCELL_TCL = $(LEVEL_BUILD)/floorplan/channels.tcl

# Routing layers: signals up to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(REPO)/flow/ren_top/fastroute.tcl
# Read again before the global route, whose north strip needs the drawn die
export LEVEL_ROUTING_TCL = $(REPO)/flow/ren_top/fastroute.tcl

# Placement; chain 7 is the register port's, the others run on core_clk and take in the slices' chains
# The column's logic is spread further than the slice's, because the global router found M2 and M4
# full next to the column.
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk
export SCAN_SEGMENTS = ren_slice $(SLICE_ABSTRACT)/scan_chains.rpt
export POST_RESIZE_TCL = $(REPO)/flow/scripts/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: the slices' clock pins are sinks that carry their own latency from the views
export PRE_CTS_TCL = $(REPO)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(REPO)/flow/scripts/cts_post.tcl
export LEVEL_SDC = $(REPO)/constraints/ren_top.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The hold margin covers what the routed wires take back, since at 8 ps the routed top missed hold by 4.6 ps at FF.
export HOLD_SLACK_MARGIN = 20
export TEST_PORTS = scan_en scan_mode

# Global routing: setup repair only, to the stage margin
# The flow's design repair after global routing buffers the trunk over the slices, where the top has
# no rows, and the buffers legalized into the column and the band doubled the wire and overflowed
# the route, so the flow's repair is skipped and grt_repair.tcl repairs setup alone.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(REPO)/flow/scripts/grt_repair.tcl

# GDS: the routed slice streamed in
export ADDITIONAL_GDS = $(SLICE_ABSTRACT)/ren_slice.gds

# Final report: each corner read from the extracted parasitics
export POST_FINAL_REPORT_TCL = $(REPO)/flow/scripts/final_corners.tcl
