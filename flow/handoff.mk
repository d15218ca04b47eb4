# Hand-off views of both levels

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_LEVELS := ren_slice ren_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SUPPLY_LAYER := M9
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Final database of each level; the top's is its timing ECO's
# The flow's outputs that have rules of their own are named only in recipes, so that a hand-off
# never starts a layout run; each database stands in for the files streamed beside it.
HANDOFF_DB_ren_slice := $(SLICE_RESULTS)/6_final.odb
HANDOFF_DB_ren_top := $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_GDS_ren_slice := $(SLICE_ABSTRACT)/ren_slice.gds
HANDOFF_GDS_ren_top := $(TOP_ECO_RESULTS)/6_final.gds

# Sign-off runs whose inputs the hand-off must equal
HANDOFF_SIGNOFF_ren_slice ?= build/signoff_slice/report.json
HANDOFF_SIGNOFF_ren_top ?= build/signoff_top/report.json

# The slice's views by corner, as the abstract names them
HANDOFF_ROLE_SS := slow
HANDOFF_ROLE_TT := typical
HANDOFF_ROLE_FF := fast

# Views of a level ($(1)) at a corner ($(2)): the cells, the checkpoint macro's only view, and at the
# top the slice's hand-off view
handoff_libs = $(TECH_LIBS_$(2)) $(TECH_MACRO_LIBS) $(if $(filter ren_top,$(1)),$(HANDOFF)/ren_slice/ren_slice_$(2).lib)
handoff_lefs = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(if $(filter ren_top,$(1)),$(HANDOFF)/ren_slice/ren_slice.lef)

# One session: $(1) run command, $(2) environment, $(3) script, $(4) log, $(5) outputs to remove on failure
handoff_session = mkdir -p $(dir $(4)) && $(2) $(1) flow/scripts/$(3) > $(4) 2>&1 \
  || { rm -f $(5); tail -n 30 $(4); exit 1; }

# One read-back, whose log stands only once the check passed: $(1) command, $(2) log
handoff_check = mkdir -p $(dir $(2)) && { $(1); } > $(2).new 2>&1 || { tail -n 30 $(2).new; exit 1; }; \
  mv $(2).new $(2); grep -h '^handoff_check' $(2)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-bad
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Slice views, copied from those that the top was routed and signed off with
# The abstract's slow view is written just before its LEF, so it stands in for the LEF here.
$(HANDOFF)/ren_slice/ren_slice.lef: $(SLICE_ABSTRACT)/ren_slice_slow.lib
	mkdir -p $(@D)
	cp $(SLICE_ABSTRACT)/ren_slice.lef $@

$(HANDOFF)/ren_slice/ren_slice.gds: $(HANDOFF_GDS_ren_slice)
	mkdir -p $(@D)
	cp $< $@

define handoff_slice_view
$(HANDOFF)/ren_slice/ren_slice_$(1).lib: $(SLICE_ABSTRACT)/ren_slice_$(HANDOFF_ROLE_$(1)).lib
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_view,$(corner))))

# Top views
$(HANDOFF)/ren_top/ren_top.gds: $(HANDOFF_DB_ren_top)
	mkdir -p $(@D)
	cp $(HANDOFF_GDS_ren_top) $@

$(HANDOFF)/ren_top/ren_top.lef: $(HANDOFF_DB_ren_top) flow/scripts/handoff_lef.tcl
	$(call handoff_session,$(PNR_RUN),HANDOFF_DB=$(HANDOFF_DB_ren_top) HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) \
	  HANDOFF_OUT=$@,handoff_lef.tcl,$(@D)/logs/lef.log,$@)
	grep '^handoff_lef:' $(@D)/logs/lef.log

# Timing view of the top, one session a corner, since with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses in the parent
$(HANDOFF)/ren_top/ren_top_%.lib: $(HANDOFF_DB_ren_top) $(HANDOFF)/ren_top/ren_top_%.spef $(HANDOFF)/ren_slice/ren_slice_%.lib \
  constraints/ren_top.func.sdc flow/scripts/handoff_liberty.tcl
	$(call handoff_session,$(PNR_RUN),HANDOFF_DB=$(HANDOFF_DB_ren_top) HANDOFF_LEVEL=ren_top HANDOFF_CORNER=$* \
	  HANDOFF_LIBS="$(call handoff_libs,ren_top,$*)" HANDOFF_SPEF=$(@D)/ren_top_$*.spef \
	  HANDOFF_SDC=constraints/ren_top.func.sdc HANDOFF_WORK=$(@D)/work HANDOFF_OUT=$@,handoff_liberty.tcl,$(@D)/logs/liberty_$*.log,$@)
	grep '^handoff_liberty:' $(@D)/logs/liberty_$*.log

# Views that both levels write: netlist, parasitics and constraints
# The parasitics are extracted from the signed-off DEF by the sign-off's open extractor, since the
# router's own extraction reads 5 to 8% more capacitance on the same layout.
# The constraints are read on the SS parasitics, so each port budget's reference register is the
# one nearest the mean clock arrival at SS.
define handoff_level
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_DB_$(1)) flow/scripts/handoff_netlist.tcl
	$$(call handoff_session,$$(PNR_RUN),HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_OUT=$$@,handoff_netlist.tcl,$(HANDOFF)/$(1)/logs/netlist.log,$$@)
	grep '^handoff_netlist:' $(HANDOFF)/$(1)/logs/netlist.log

HANDOFF_SPEFS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
$$(HANDOFF_SPEFS_$(1)) &: $(HANDOFF_DB_$(1)) $(call handoff_lefs,$(1)) $(TECH_LAYER_RC_$(1)) flow/scripts/handoff_spef.tcl
	$$(call handoff_session,$$(CHECK_EXTRACT_RUN),HANDOFF_DEF=$(FLOW_BUILD)/$(1)/final/$(1).def \
	  HANDOFF_LEFS="$$(call handoff_lefs,$(1))" HANDOFF_RULES=$(TECH_PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_LAYER_RC=$(TECH_LAYER_RC_$(1)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUT=$(HANDOFF)/$(1)/$(1),handoff_spef.tcl,$(HANDOFF)/$(1)/logs/spef.log,$$(HANDOFF_SPEFS_$(1)))
	grep '^handoff_spef:' $(HANDOFF)/$(1)/logs/spef.log

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $(HANDOFF_DB_$(1)) $(HANDOFF)/$(1)/$(1)_SS.spef $(call handoff_libs,$(1),SS) flow/scripts/handoff_sdc.tcl
	$$(call handoff_session,$$(PNR_RUN),HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_LIBS="$(call handoff_libs,$(1),SS)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef HANDOFF_SDC=$$< HANDOFF_OUT=$$@,handoff_sdc.tcl,$(HANDOFF)/$(1)/logs/sdc_$$*.log,$$@)
	grep '^handoff_sdc:' $(HANDOFF)/$(1)/logs/sdc_$$*.log

HANDOFF_VIEWS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $$(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/$(1).v \
  $$(HANDOFF_SPEFS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

# Read each view back once: LEF and Liberty with the top's netlist, the parasitics and the
# constraints with the level's own netlist, and the GDS
$(HANDOFF)/$(1)/logs/check_views_%.log: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/ren_top/ren_top.v \
  $(call handoff_lefs,$(1)) $(if $(filter ren_top,$(1)),$(HANDOFF)/ren_slice/ren_slice_%.lib) flow/scripts/handoff_check.tcl
	$$(call handoff_check,HANDOFF_CHECK=views HANDOFF_LEVEL=$(1) HANDOFF_TOP=ren_top \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1)) $(HANDOFF)/$(1)/$(1).lef" \
	  HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*) $(HANDOFF)/$(1)/$(1)_$$*.lib" HANDOFF_VIEWS=$(HANDOFF)/$(1)/$(1)_$$*.lib \
	  HANDOFF_NETLIST=$(HANDOFF)/ren_top/ren_top.v $$(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl,$$@)

$(HANDOFF)/$(1)/logs/check_parasitics_%.log: $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),SS) flow/scripts/handoff_check.tcl
	$$(call handoff_check,HANDOFF_CHECK=parasitics HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1) \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),SS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$$< $$(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl,$$@)

$(HANDOFF)/$(1)/logs/check_constraints_%.log: $(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/$(1).v \
  $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),SS) flow/scripts/handoff_check.tcl
	$$(call handoff_check,HANDOFF_CHECK=constraints HANDOFF_LEVEL=$(1) HANDOFF_TOP=$(1) \
	  HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),SS)" \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC=$$< $$(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl,$$@)

$(HANDOFF)/$(1)/logs/check_gds.log: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef flow/scripts/handoff_check_gds.py
	$$(call handoff_check,$(HANDOFF_PYTHON) flow/scripts/handoff_check_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	  --lef $(HANDOFF)/$(1)/$(1).lef --cells $(HANDOFF_GDS_CELLS_$(1)),$$@)

HANDOFF_CHECKS_$(1) := $(HANDOFF)/$(1)/logs/check_gds.log $(HANDOFF)/$(1)/logs/check_signed.log \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/logs/check_views_$(corner).log) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/logs/check_parasitics_$(corner).log) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/logs/check_constraints_$(mode).log)

handoff-$(1): $$(HANDOFF_FILES_$(1)) $$(HANDOFF_CHECKS_$(1))
	@echo "handoff: $(1) written to $(HANDOFF)/$(1) and read back"
endef

# Cells that each GDS must place under its top cell
HANDOFF_GDS_CELLS_ren_slice := fakeregfile_64x64
HANDOFF_GDS_CELLS_ren_top := ren_slice fakeregfile_64x64

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Hold the slice's views and each GDS to the files that the sign-off runs read
$(HANDOFF)/ren_slice/logs/check_signed.log: $(HANDOFF)/ren_slice/ren_slice.gds $(HANDOFF)/ren_slice/ren_slice.lef \
  $(HANDOFF_VIEWS_ren_slice) $(HANDOFF_SIGNOFF_ren_slice) $(HANDOFF_SIGNOFF_ren_top) flow/scripts/handoff_check_signed.py
	$(call handoff_check,python3 flow/scripts/handoff_check_signed.py --report $(HANDOFF_SIGNOFF_ren_slice) \
	  --file $(HANDOFF)/ren_slice/ren_slice.gds build/ren_slice/final/ren_slice.gds \
	  && python3 flow/scripts/handoff_check_signed.py --report $(HANDOFF_SIGNOFF_ren_top) \
	  --file $(HANDOFF)/ren_slice/ren_slice.gds build/ren_slice/abstract/ren_slice.gds \
	  --file $(HANDOFF)/ren_slice/ren_slice.lef build/ren_slice/abstract/ren_slice.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--file $(HANDOFF)/ren_slice/ren_slice_$(corner).lib build/ren_slice/abstract/ren_slice_$(HANDOFF_ROLE_$(corner)).lib),$@)

$(HANDOFF)/ren_top/logs/check_signed.log: $(HANDOFF)/ren_top/ren_top.gds $(HANDOFF_SIGNOFF_ren_top) flow/scripts/handoff_check_signed.py
	$(call handoff_check,python3 flow/scripts/handoff_check_signed.py --report $(HANDOFF_SIGNOFF_ren_top) \
	  --file $(HANDOFF)/ren_top/ren_top.gds build/ren_top/final/ren_top.gds,$@)

# The read-backs must fail on doctored copies of the views, once for each kind of fault
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_BAD_SLICE = HANDOFF_LEVEL=ren_slice HANDOFF_TOP=ren_slice HANDOFF_LEFS="$(call handoff_lefs,ren_slice)" \
  HANDOFF_LIBS="$(call handoff_libs,ren_slice,SS)" HANDOFF_NETLIST=$(HANDOFF)/ren_slice/ren_slice.v

handoff-bad: $(HANDOFF_FILES_ren_slice) $(HANDOFF)/ren_top/ren_top.v $(HANDOFF)/ren_top/ren_top.lef
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed '0,/\[get_ports {bc_flush}\]/s//[get_ports {bc_flush_renamed}]/' $(HANDOFF)/ren_slice/ren_slice.func.sdc > $(HANDOFF_BAD)/ren_slice.func.sdc
	sed -e '/^  PIN bc_flush$$/,/^  END bc_flush$$/d' -e '/^  PIN VDD$$/,/^  END VDD$$/d' -e 's/SIZE 59.616 BY 129.87 ;/SIZE 59.616 BY 130 ;/' \
	  $(HANDOFF)/ren_slice/ren_slice.lef > $(HANDOFF_BAD)/ren_slice.lef
	awk '/^\*D_NET /{count++} count == 100 {if (/^\*END/) count++; next} {print}' $(HANDOFF)/ren_slice/ren_slice_SS.spef > $(HANDOFF_BAD)/ren_slice_SS.spef
	! HANDOFF_CHECK=constraints $(HANDOFF_BAD_SLICE) HANDOFF_SDC=$(HANDOFF_BAD)/ren_slice.func.sdc \
	  $(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl > $(HANDOFF_BAD)/constraints.log 2>&1
	! HANDOFF_CHECK=parasitics $(HANDOFF_BAD_SLICE) HANDOFF_SPEF=$(HANDOFF_BAD)/ren_slice_SS.spef \
	  $(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl > $(HANDOFF_BAD)/parasitics.log 2>&1
	! HANDOFF_CHECK=views HANDOFF_LEVEL=ren_slice HANDOFF_TOP=ren_top \
	  HANDOFF_LEFS="$(call handoff_lefs,ren_slice) $(HANDOFF_BAD)/ren_slice.lef" \
	  HANDOFF_LIBS="$(call handoff_libs,ren_slice,SS) $(HANDOFF)/ren_slice/ren_slice_SS.lib" \
	  HANDOFF_VIEWS=$(HANDOFF)/ren_slice/ren_slice_SS.lib HANDOFF_NETLIST=$(HANDOFF)/ren_top/ren_top.v \
	  $(CHECK_PNR_RUN) flow/scripts/handoff_check.tcl > $(HANDOFF_BAD)/views.log 2>&1
	! $(HANDOFF_PYTHON) flow/scripts/handoff_check_gds.py --gds $(HANDOFF)/ren_slice/ren_slice.gds --top ren_top \
	  --lef $(HANDOFF)/ren_top/ren_top.lef > $(HANDOFF_BAD)/gds.log 2>&1
	! $(HANDOFF_PYTHON) flow/scripts/handoff_check_gds.py --gds $(HANDOFF)/ren_slice/ren_slice.gds --top ren_slice \
	  --lef $(HANDOFF_BAD)/ren_slice.lef --cells ren_top > $(HANDOFF_BAD)/gds_outline.log 2>&1
	! python3 flow/scripts/handoff_check_signed.py --report $(HANDOFF_SIGNOFF_ren_top) \
	  --file $(HANDOFF_BAD)/ren_slice.lef build/ren_slice/abstract/ren_slice.lef > $(HANDOFF_BAD)/signed.log 2>&1
	@for key in "constraints:FAIL ren_slice constraints: read_sdc" "parasitics:FAIL ren_slice parasitics: driver" \
	  "views:FAIL ren_slice views: Liberty" "views:FAIL ren_slice views: LEF: no power pin" \
	  "gds:FAIL ren_top: top cells ren_slice" "gds_outline:FAIL ren_slice: the layout spans" \
	  "gds_outline:FAIL ren_slice: no ren_top under" "signed:FAIL .* differs"; do \
	  grep -q "$${key#*:}" $(HANDOFF_BAD)/$${key%%:*}.log || { echo "handoff-bad: no '$${key#*:}' in $${key%%:*}.log"; exit 1; }; \
	  grep -h "$${key#*:}" $(HANDOFF_BAD)/$${key%%:*}.log | head -n 1; \
	done
	@echo "handoff-bad: every read-back failed on its doctored view"
