# Layout of both levels: floorplan, power grid, scan, placement, clock tree, routing and GDS
#
# Included from the top Makefile, which runs from the repository root and includes tools/tools.mk
# for the router's command (PNR_RUN) and the variables that point the layout flow at it (PNR_FLOW_VARS).

FLOW_ROOT := $(abspath .)
FLOW_BUILD := $(FLOW_ROOT)/build
FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
-include build/tech/tech.mk

# Scan flops stay sizable; the kit's list bars them only because its flow has no scan
FLOW_DONT_USE = $(filter-out SDF*,$(TECH_DONT_USE))

flow_results = $(FLOW_BUILD)/$(1)/pnr/results/asap7/$(1)/$(or $(2),base)
flow_reports = $(FLOW_BUILD)/$(1)/pnr/reports/asap7/$(1)/$(or $(2),base)
# The layout flow is told that its synthesis outputs are current, so that it never resynthesizes;
# a new netlist, SDC or floorplan removes the first database instead, and the flow rebuilds from there.
# The flow runs one step at a time (-j 1), its threads set by NUM_CORES: under make -j its steps that
# write two results (the floorplan's database and SDC) would be started twice.
flow_make = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/pnr \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS) \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# A change to a hook script reruns the level from its first database
FLOW_HOOKS := flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl build/tech/layer_rc_ren_slice.tcl \
  build/tech/layer_rc_ren_top.tcl build/tech/stage_margins.tcl flow/ren_slice/array_guide.tcl flow/ren_top/fastroute.tcl

$(FLOW_BUILD)/%/pnr/hooks.stamp: $(FLOW_HOOKS)
	mkdir -p $(call flow_results,$*)
	rm -f $(call flow_results,$*)/1_synth.odb
	touch $@

SLICE_NETLIST ?= build/ren_slice/synth/ren_slice.v
TOP_NETLIST ?= build/ren_top/synth/ren_top.v
SLICE_RESULTS := $(call flow_results,ren_slice)
TOP_RESULTS := $(call flow_results,ren_top)
SLICE_ABSTRACT := $(FLOW_BUILD)/ren_slice/abstract
FLOORPLAN_SCRIPTS := flow/scripts/layout_data.py rtl/ren_pkg.sv

.PHONY: slice-floorplan slice-place slice-route slice-abstract top-floorplan top-place top-route route pictures route-pictures check-floorplan

# A floorplan folder written anew restarts its level only where the files that the layout flow reads
# changed, so that an edit that leaves a level's floorplan as it was rebuilds nothing there; the
# plan's summary is taken over either way
# $(1) floorplan folder (written to $(1).new), $(2) the level's results folder
define flow_take_if_changed
	if cmp -s $(1).new/floorplan.tcl $(1)/floorplan.tcl && cmp -s $(1).new/outline.mk $(1)/outline.mk; then \
	  cp $(1).new/plan.json $(1)/plan.json; rm -rf $(1).new; echo "floorplan: $(1) unchanged"; \
	else \
	  rm -rf $(1) && mv $(1).new $(1) && rm -f $(2)/1_synth.odb; echo "floorplan: $(1) changed"; \
	fi
endef

# Slice floorplan
# The slice's area pins sit under the top's M6 tracks and between its straps, so the top's
# floorplan script and grid are inputs too.
$(FLOW_BUILD)/ren_slice/floorplan/floorplan.tcl: flow/scripts/floorplan_slice.py flow/ren_slice/pdn.tcl $(FLOORPLAN_SCRIPTS) $(SLICE_NETLIST) \
  flow/scripts/floorplan_top.py flow/ren_top/pdn.tcl $(TOP_NETLIST)
	rm -rf $(@D).new
	$(FLOW_PYTHON) flow/scripts/floorplan_slice.py --netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --package rtl/ren_pkg.sv --pdn flow/ren_slice/pdn.tcl --top-pdn flow/ren_top/pdn.tcl --out $(@D).new \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)
	$(call flow_take_if_changed,$(@D),$(SLICE_RESULTS))

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

$(SLICE_RESULTS)/1_2_yosys.sdc: constraints/ren_slice.func.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

slice-floorplan: $(FLOW_BUILD)/ren_slice/floorplan/floorplan.tcl $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(FLOW_BUILD)/ren_slice/pnr/hooks.stamp
	$(call flow_make,ren_slice) floorplan SLICE_NETLIST=$(abspath $(SLICE_NETLIST))

# Placement timing at SS, worst paths and the DEF of a placed level
# $(1) level, $(2) Liberty files at SS
define flow_report
	mkdir -p $(FLOW_BUILD)/$(1)/place
	rm -f $(FLOW_BUILD)/$(1)/place/$(1).paths.json
	FLOW_DB=$(call flow_results,$(1))/3_place.odb FLOW_SDC=constraints/$(1).func.sdc FLOW_LIBS="$(2)" \
	  FLOW_LAYER_RC=$(TECH_LAYER_RC_$(1)) FLOW_OUT=$(FLOW_BUILD)/$(1)/place/$(1) \
	  $(PNR_RUN) flow/scripts/report_place.tcl > $(FLOW_BUILD)/$(1)/place/report_place.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/place/report_place.log; exit 1; }
	grep -E '^(report_place|worst slack|tns)' $(FLOW_BUILD)/$(1)/place/report_place.log
	$(FLOW_PYTHON) flow/scripts/timing_summary.py $(FLOW_BUILD)/$(1)/place/$(1).paths.json
	cp $(call flow_reports,$(1))/scan_chains.rpt $(FLOW_BUILD)/$(1)/place/scan_chains.rpt
endef

# Register-array placement guide of the slice, from a placed slice database and the run that made it:
# make array-guide GUIDE_DB=build/ren_slice/pnr/results/asap7/ren_slice/base/3_3_place_gp.odb GUIDE_RUN="..."
.PHONY: array-guide
array-guide:
	@test -n "$(GUIDE_DB)" -a -n "$(GUIDE_RUN)" || { echo "array-guide: give GUIDE_DB and GUIDE_RUN"; exit 1; }
	GUIDE_DB=$(GUIDE_DB) GUIDE_RUN="$(GUIDE_RUN)" GUIDE_OUT=flow/ren_slice/array_guide.tcl \
	  $(PNR_RUN) flow/scripts/array_guide.tcl

# Slice placement
slice-place: slice-floorplan
	$(call flow_make,ren_slice) place SLICE_NETLIST=$(abspath $(SLICE_NETLIST))
	$(MAKE) --no-print-directory $(FLOW_BUILD)/ren_slice/place/ren_slice.def

$(FLOW_BUILD)/ren_slice/place/ren_slice.def: $(SLICE_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$(call flow_report,ren_slice,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS))

# Clock tree, routing, fill, final report and GDS of a level
# A change to a clock tree hook reruns the level from its clock tree, and one to a final report hook
# reruns its final report.
flow_logs = $(FLOW_BUILD)/$(1)/pnr/logs/asap7/$(1)/$(or $(2),base)
CTS_HOOKS := flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/grt_pre.tcl flow/scripts/grt_repair.tcl build/tech/stage_margins.tcl
FINAL_HOOKS := flow/scripts/final_corners.tcl

$(FLOW_BUILD)/%/pnr/cts_hooks.stamp: $(CTS_HOOKS)
	mkdir -p $(call flow_results,$*)
	rm -f $(call flow_results,$*)/4_1_cts.odb
	touch $@

$(FLOW_BUILD)/%/pnr/final_hooks.stamp: $(FINAL_HOOKS)
	mkdir -p $(call flow_results,$*)
	rm -f $(call flow_logs,$*)/6_report.log
	touch $@

# Routed DEF and GDS where the sign-off configuration names them, with each corner's slack
# $(1) level, $(2) the layout flow's variant that made them (base when empty)
# The DEF and GDS are copied only where their content changed, so that the slice's views and the top
# are not redone after a layout run that came out the same
flow_copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

define flow_final
	mkdir -p $(FLOW_BUILD)/$(1)/final
	$(call flow_copy_if_changed,$(call flow_results,$(1),$(2))/6_final.def,$(FLOW_BUILD)/$(1)/final/$(1).def)
	$(call flow_copy_if_changed,$(call flow_results,$(1),$(2))/6_final.gds,$(FLOW_BUILD)/$(1)/final/$(1).gds)
	cp $(call flow_reports,$(1),$(2))/6_corners.rpt $(FLOW_BUILD)/$(1)/final/corners.rpt
	$(FLOW_PYTHON) flow/scripts/route_summary.py --logs $(call flow_logs,$(1)) \
	  --reports $(call flow_reports,$(1),$(2)) $(if $(2),--eco $(call flow_results,$(1),$(2)) --eco-logs $(call flow_logs,$(1),$(2))) \
	  > $(FLOW_BUILD)/$(1)/final/summary.txt
	cat $(FLOW_BUILD)/$(1)/final/summary.txt
endef

# Slice routing
# The layout flow streams the GDS again on every call, which would make the slice's views and the
# whole top look stale, so it is called only when the placement or a hook is newer than the GDS.
slice-route: slice-place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/ren_slice/final/ren_slice.def

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/3_place.odb $(FLOW_BUILD)/ren_slice/pnr/cts_hooks.stamp \
  $(FLOW_BUILD)/ren_slice/pnr/final_hooks.stamp
	$(call flow_make,ren_slice) finish SLICE_NETLIST=$(abspath $(SLICE_NETLIST))

$(FLOW_BUILD)/ren_slice/final/ren_slice.def: $(SLICE_RESULTS)/6_final.gds flow/scripts/route_summary.py
	$(call flow_final,ren_slice)

# Timing ECO on a routed level, written to build/<level>/eco as a database and a DEF
# $(1) level, $(2) Liberty files at SS, $(3) at FF
FLOW_FILL_CELLS = FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*
define flow_eco
	mkdir -p $(FLOW_BUILD)/$(1)/eco
	CORNERS="slow fast" SLOW_LIB_FILES="$(2)" FAST_LIB_FILES="$(3)" \
	  ECO_DB=$(call flow_results,$(1))/6_final.odb ECO_SPEF=$(call flow_results,$(1))/6_final.spef \
	  LEVEL_SDC=constraints/$(1).func.sdc LAYER_PARASITICS_FILE=$(TECH_LAYER_RC_$(1)) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" \
	  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10 ECO_OUT=$(FLOW_BUILD)/$(1)/eco \
	  $(PNR_RUN) flow/scripts/eco.tcl > $(FLOW_BUILD)/$(1)/eco/eco.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/eco/eco.log; exit 1; }
	grep '^eco:' $(FLOW_BUILD)/$(1)/eco/eco.log
endef

.PHONY: slice-eco
slice-eco:
	$(call flow_eco,ren_slice,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS),$(TECH_LIBS_FF) $(TECH_MACRO_LIBS))

# Slice views for the top from the routed slice, one session a corner
slice-abstract: slice-route
	$(MAKE) --no-print-directory $(SLICE_ABSTRACT)/ren_slice.lef

slice_view = FLOW_DB=$(SLICE_RESULTS)/6_final.odb FLOW_SPEF=$(SLICE_RESULTS)/6_final.spef \
  FLOW_SDC=constraints/ren_slice.func.sdc FLOW_LAYER_RC=$(TECH_LAYER_RC_ren_slice) FLOW_OUT=$(SLICE_ABSTRACT) \
  FLOW_CORNER=$(1) FLOW_LEF=$(2) FLOW_LIBS="$(3) $(TECH_MACRO_LIBS)" \
  $(PNR_RUN) flow/scripts/abstract.tcl > $(SLICE_ABSTRACT)/abstract_$(1).log 2>&1 \
  || { tail -n 30 $(SLICE_ABSTRACT)/abstract_$(1).log; exit 1; }

# The LEF blocks M1 to M5 over the whole slice but for a window around each M5 pin, where the top
# lands a V5 from its trunk; the window keeps a wire's spacing beside the pin and beyond its ends.
$(SLICE_ABSTRACT)/ren_slice.lef: $(FLOW_BUILD)/ren_slice/final/ren_slice.def flow/scripts/abstract.tcl flow/scripts/lef_pin_windows.py
	mkdir -p $(SLICE_ABSTRACT)
	$(call slice_view,fast,0,$(TECH_LIBS_FF))
	$(call slice_view,typical,0,$(TECH_LIBS_TT))
	cp $(FLOW_BUILD)/ren_slice/place/scan_chains.rpt $(SLICE_ABSTRACT)/scan_chains.rpt
	cp $(FLOW_BUILD)/ren_slice/final/ren_slice.gds $(SLICE_ABSTRACT)/ren_slice.gds
	$(call slice_view,slow,1,$(TECH_LIBS_SS))
	$(FLOW_PYTHON) flow/scripts/lef_pin_windows.py --lef $(SLICE_ABSTRACT)/ren_slice.lef --layer M5 --space-x 0.024 --space-y 0.048
	grep -h '^abstract:' $(SLICE_ABSTRACT)/abstract_*.log

# Top floorplan and pin order
$(FLOW_BUILD)/ren_top/floorplan/floorplan.tcl: flow/scripts/floorplan_top.py flow/scripts/pin_order.py flow/ren_top/pdn.tcl $(FLOORPLAN_SCRIPTS) $(TOP_NETLIST) $(SLICE_ABSTRACT)/ren_slice.lef
	$(FLOW_PYTHON) flow/scripts/pin_order.py --package rtl/ren_pkg.sv --out $(@D)/pin_order.json
	$(FLOW_PYTHON) flow/scripts/floorplan_top.py --netlist $(TOP_NETLIST) --pins $(@D)/pin_order.json \
	  --pdn flow/ren_top/pdn.tcl --out $(@D) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(SLICE_ABSTRACT)/ren_slice.lef
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

$(TOP_RESULTS)/1_2_yosys.sdc: constraints/ren_top.func.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

top-floorplan: slice-abstract
	$(MAKE) --no-print-directory $(FLOW_BUILD)/ren_top/floorplan/floorplan.tcl $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	  $(FLOW_BUILD)/ren_top/pnr/hooks.stamp
	$(call flow_make,ren_top) floorplan TOP_NETLIST=$(abspath $(TOP_NETLIST))

# Top placement
top-place: top-floorplan
	$(call flow_make,ren_top) place TOP_NETLIST=$(abspath $(TOP_NETLIST))
	$(MAKE) --no-print-directory $(FLOW_BUILD)/ren_top/place/ren_top.def

$(FLOW_BUILD)/ren_top/place/ren_top.def: $(TOP_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$(call flow_report,ren_top,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_slow.lib)

# Top routing
top-route: top-place
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_place.odb $(FLOW_BUILD)/ren_top/pnr/cts_hooks.stamp \
  $(FLOW_BUILD)/ren_top/pnr/final_hooks.stamp $(SLICE_ABSTRACT)/ren_slice.lef
	$(call flow_make,ren_top) finish TOP_NETLIST=$(abspath $(TOP_NETLIST))

# Timing ECO on the routed top, a stage of its own (layout flow variant eco)
# The top is not repaired on its global route (see config.mk), so its routed wires are repaired
# here (tools/routed_repair.tcl): cells are sized and buffered on extracted parasitics, only the
# changed nets are routed again, the wires are extracted again, and a round that loses is undone.
# The repaired database then takes the layout flow's own fill, final report and GDS steps.
TOP_ECO_RESULTS := $(call flow_results,ren_top,eco)
TOP_ECO_ROUNDS ?= 6
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 8
.PHONY: top-eco
top-eco: top-route
	$(MAKE) --no-print-directory $(FLOW_BUILD)/ren_top/final/ren_top.def

# The slices' register counts and mean clock arrivals, written with their views
$(SLICE_ABSTRACT)/ren_slice_%.arrival: $(SLICE_ABSTRACT)/ren_slice.lef
	@test -s $@ || { echo "flow: $@ is missing; remove $< and make slice-abstract"; exit 1; }

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.gds tools/routed_repair.tcl flow/ren_top/fastroute.tcl \
  $(SLICE_ABSTRACT)/ren_slice_slow.arrival $(SLICE_ABSTRACT)/ren_slice_fast.arrival
	mkdir -p $(@D)
	CORNERS="slow fast" \
	  ECO_BLOCK_MASTER=ren_slice \
	  ECO_BLOCK_ARRIVALS="slow:$(SLICE_ABSTRACT)/ren_slice_slow.arrival fast:$(SLICE_ABSTRACT)/ren_slice_fast.arrival" \
	  SLOW_LIB_FILES="$(TECH_LIBS_SS) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_slow.lib" \
	  FAST_LIB_FILES="$(TECH_LIBS_FF) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_fast.lib" \
	  ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_OUT=$(@D) LEVEL_SDC=constraints/ren_top.func.sdc \
	  LAYER_PARASITICS_FILE=$(TECH_LAYER_RC_ren_top) RCX_RULES=$(TECH_PLATFORM_DIR)/rcx_patterns.rules \
	  ROUTING_TCL=flow/ren_top/fastroute.tcl DONT_USE_CELLS="$(FLOW_DONT_USE)" FILL_CELLS="$(FLOW_FILL_CELLS)" \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  $(PNR_RUN) tools/routed_repair.tcl > $(@D)/routed_repair.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(@D)/routed_repair.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	grep '^routed_repair:' $(@D)/routed_repair.log

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb $(FLOW_BUILD)/ren_top/pnr/final_hooks.stamp
	$(call flow_make,ren_top) FLOW_VARIANT=eco do-finish do-gds TOP_NETLIST=$(abspath $(TOP_NETLIST))

$(FLOW_BUILD)/ren_top/final/ren_top.def: $(TOP_ECO_RESULTS)/6_final.gds flow/scripts/route_summary.py
	$(call flow_final,ren_top,eco)

route: slice-route slice-abstract top-route top-eco

# Bump feed points of the top's grid, for the sign-off's IR-drop analysis (a committed, generated file)
signoff/ren_top.power.toml: flow/scripts/bump_sources.py $(FLOW_BUILD)/ren_top/final/ren_top.def
	$(FLOW_PYTHON) flow/scripts/bump_sources.py --def $(FLOW_BUILD)/ren_top/final/ren_top.def --out $@

# Pictures of both placed and routed levels
pictures: doc/images/ren_slice_place.png doc/images/ren_top_place.png
route-pictures: doc/images/ren_slice_route.png doc/images/ren_top_route.png

# Draw large, since the viewer leaves out cells under a few pixels, then scale into a 1200 px box,
# or to 1200 px wide with $(3) set to 1200x; $(4) hides the pin markers
flow_picture = QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_PNG=$(2).large.png FLOW_HIDE_PINS=$(if $(4),1,0) \
  FLOW_LEFS="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(SLICE_ABSTRACT)/ren_slice.lef" \
  openroad -no_init -no_splash -exit flow/scripts/picture.tcl && \
  magick $(2).large.png -resize $(or $(3),1200x1200) -colors 64 $(2) && rm $(2).large.png

doc/images/ren_slice_place.png: $(FLOW_BUILD)/ren_slice/place/ren_slice.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	$(call flow_picture,$<,$@)

doc/images/ren_top_place.png: $(FLOW_BUILD)/ren_top/place/ren_top.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	$(call flow_picture,$<,$@)

doc/images/ren_slice_route.png: $(FLOW_BUILD)/ren_slice/final/ren_slice.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	$(call flow_picture,$<,$@,1200x,hide)

doc/images/ren_top_route.png: $(FLOW_BUILD)/ren_top/final/ren_top.def flow/scripts/picture.tcl
	mkdir -p $(@D)
	$(call flow_picture,$<,$@,1200x,hide)

# Floorplan and scan targets held against the placed designs
check-floorplan:
	$(FLOW_PYTHON) flow/scripts/check_floorplan.py --level ren_slice --def $(FLOW_BUILD)/ren_slice/place/ren_slice.def \
	  --config flow/ren_slice/config.mk --plan $(FLOW_BUILD)/ren_slice/floorplan/plan.json \
	  --chains $(FLOW_BUILD)/ren_slice/place/scan_chains.rpt --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)
	$(FLOW_PYTHON) flow/scripts/check_floorplan.py --level ren_top --def $(FLOW_BUILD)/ren_top/place/ren_top.def \
	  --config flow/ren_top/config.mk --plan $(FLOW_BUILD)/ren_top/floorplan/plan.json \
	  --chains $(FLOW_BUILD)/ren_top/place/scan_chains.rpt --slice-chains $(SLICE_ABSTRACT)/scan_chains.rpt \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(SLICE_ABSTRACT)/ren_slice.lef

