# Own checks of the targets that sign-off does not measure

SHELL := /bin/bash

include tools/checks.mk
-include build/tech/tech.mk

CHECKS_OUT := build/checks
CHECK_LEFS = $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)
check_results = build/$(1)/pnr/results/asap7/$(1)/base
check_reports = build/$(1)/pnr/reports/asap7/$(1)/base

# The newer of the final and the placed DEF, and the sign-off report
check_def = $(shell ls -t build/$(1)/final/$(1).def build/$(1)/place/$(1).def 2> /dev/null | head -n 1)
check_signoff = $(firstword $(wildcard build/signoff_$(1)/report.json build/signoff_$(subst ren_,,$(1))/report.json \
  build/signoff/$(1)/report.json) build/signoff/$(1)/report.json)

OWN_CHECKS := scan-shift flat-timing check-utilization check-channels check-slvt-ren_slice check-slvt-ren_top \
  check-layer-rc check-stage-margins-ren_slice check-stage-margins-ren_top check-ir-share

.PHONY: own-checks scan-shift flat-timing check-utilization check-channels check-slvt check-layer-rc check-stage-margins

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Scan shift through every chain, slice first, since the top reads its netlist
scan-shift:
	CHECK_PNR_RUN="$(CHECK_PNR_RUN)" CHECK_SIM=$(CHECK_SIM) tests/scan/run.sh ren_slice
	CHECK_PNR_RUN="$(CHECK_PNR_RUN)" CHECK_SIM=$(CHECK_SIM) SCAN_DB=$(TOP_ECO_RESULTS)/6_final.odb tests/scan/run.sh ren_top

# Flat timing of the final netlists and parasitics, both modes at SS and FF
flat-timing:
	CHECK_PNR_RUN="$(CHECK_PNR_RUN)" tests/flat_timing/run.sh

# Slice utilization at the floorplan, after the scan swap, and after placement
check-utilization:
	mkdir -p $(CHECKS_OUT)/targets
	CHECK_DB=$(call check_results,ren_slice)/2_1_floorplan.odb CHECK_DEF=$(CHECKS_OUT)/targets/ren_slice_floorplan.def \
	  $(CHECK_PNR_RUN) tests/targets/write_def.tcl > $(CHECKS_OUT)/targets/ren_slice_floorplan.log 2>&1 \
	  || { tail -n 20 $(CHECKS_OUT)/targets/ren_slice_floorplan.log; exit 1; }
	python3 tests/targets/utilization.py --plan build/ren_slice/floorplan/plan.json \
	  --floorplan-def $(CHECKS_OUT)/targets/ren_slice_floorplan.def --placed-def build/ren_slice/place/ren_slice.def \
	  --lef $(CHECK_LEFS)

# Channels between the slices at the top
check-channels:
	python3 tests/targets/channels.py --def $(call check_def,ren_top) --lef $(CHECK_LEFS) build/ren_slice/abstract/ren_slice.lef

# SLVT share at each level
check-slvt: check-slvt-ren_slice check-slvt-ren_top

check-slvt-%:
	python3 tests/targets/slvt_share.py --level $* --def $(call check_def,$*)

# Top's own cells against its IR-drop share, from the sign-off's node voltages
# It stands in for the sign-off's drop figure, which takes each slice's whole current at one node.
check-ir-share:
	python3 tests/targets/ir_share.py --ir $(dir $(call check_signoff,ren_top))ir --def build/ren_top/final/ren_top.def \
	  --limits signoff/ren_top.limits.toml --blocks ren_slice

# Per-layer R and C fitted on each level's routed nets, against the values that the level used
# The wires are extracted from each level's final DEF by the same open extractor and rules as the
# sign-off's, since the router's own extraction reads 5 to 8% more capacitance on the same layout.
RC_LEFS_ren_slice = $(CHECK_LEFS)
RC_LEFS_ren_top = $(CHECK_LEFS) build/ren_slice/abstract/ren_slice.lef

check-layer-rc:
	mkdir -p $(CHECKS_OUT)/layer_rc
	for level in ren_slice ren_top; do \
	  def=build/$$level/final/$$level.def; \
	  [ -f $$def ] || { echo "check-layer-rc: FAIL, no routed DEF of $$level"; exit 1; }; \
	  echo "check-layer-rc: $$level from $$def"; \
	  lefs="$(RC_LEFS_ren_slice)"; rc=$(TECH_LAYER_RC_ren_slice); \
	  [ $$level = ren_top ] && { lefs="$(RC_LEFS_ren_top)"; rc=$(TECH_LAYER_RC_ren_top); }; \
	  RC_DEF=$$def RC_LEFS="$$lefs" RC_RULES=$(TECH_PLATFORM_DIR)/rcx_patterns.rules RC_LAYER_RC=$$rc \
	    RC_OUT=$(CHECKS_OUT)/layer_rc/$$level \
	    $(CHECK_EXTRACT_RUN) tests/targets/rc_data.tcl > $(CHECKS_OUT)/layer_rc/$$level.log 2>&1 \
	    || { tail -n 20 $(CHECKS_OUT)/layer_rc/$$level.log; exit 1; }; \
	done
	python3 tests/targets/layer_rc_fit.py --data $(CHECKS_OUT)/layer_rc/ren_slice $(CHECKS_OUT)/layer_rc/ren_top \
	  --lef $(CHECK_LEFS) --layer-rc $(foreach level,$(LEVELS),$(level)=$(TECH_LAYER_RC_$(level))) --out $(CHECKS_OUT)/layer_rc/fit.json

# Take the last fit into the technology set-up's table (a committed, generated file)
# Run it after check-layer-rc, naming the run whose routes were fitted: make layer-rc-table RC_RUN=...
# RC_LEVELS=... takes only those levels from the fit; the others keep the values they were made with.
.PHONY: layer-rc-table
layer-rc-table:
	@test -n "$(RC_RUN)" || { echo "layer-rc-table: name the fitted run with RC_RUN"; exit 1; }
	python3 tests/targets/layer_rc_fit.py --data $(CHECKS_OUT)/layer_rc/ren_slice $(CHECKS_OUT)/layer_rc/ren_top \
	  --lef $(CHECK_LEFS) --layer-rc $(foreach level,$(LEVELS),$(level)=$(TECH_LAYER_RC_$(level))) --out $(CHECKS_OUT)/layer_rc/fit.json \
	  --table flow/tech/layer_rc_fit.json --run "$(RC_RUN)" $(if $(RC_LEVELS),--levels $(RC_LEVELS))

# Slack at placement, clock tree and global route against the sign-off slack
STAGE_LIBS_ren_slice = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS)
STAGE_LIBS_ren_top = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS) build/ren_slice/abstract/ren_slice_slow.lib

check-stage-margins: check-stage-margins-ren_slice check-stage-margins-ren_top

check-stage-margins-%:
	mkdir -p $(CHECKS_OUT)/stages
	for stage in place:3_place cts:4_cts grt:5_1_grt; do \
	  log=$(CHECKS_OUT)/stages/$*.$${stage%%:*}.log; \
	  db=$(call check_results,$*)/$${stage#*:}.odb; \
	  [ -f $$db ] || { echo "stage_margins: FAIL, no database $$db"; exit 1; }; \
	  STAGE=$${stage%%:*} STAGE_DB=$$db STAGE_LIBS="$(STAGE_LIBS_$*)" \
	    STAGE_LAYER_RC=$(TECH_LAYER_RC_$*) STAGE_SDC=$${db%.odb}.sdc \
	    $(CHECK_PNR_RUN) tests/targets/stage_wns.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep '^stage_wns:' $$log; \
	done
	python3 tests/targets/stage_margins.py --level $* --signoff $(call check_signoff,$*) \
	  --margins build/tech/stage_margins.json --routed $(call check_reports,$*)/6_corners.rpt \
	  --record $(CHECKS_OUT)/stages/$*.json \
	  --stage-logs $(foreach stage,place cts grt,$(CHECKS_OUT)/stages/$*.$(stage).log) \
	  --flow-logs build/$*/place/report_place.log build/$*/pnr/logs/asap7/$*/base/4_1_cts.log

# Derive the stage margins from both levels' records (a committed, generated file)
# Run it after both check-stage-margins-<level>, naming the run: make stage-margin-table MARGIN_RUN=...
STAGE_GUARD_PS ?= 10
.PHONY: stage-margin-table
stage-margin-table:
	@test -n "$(MARGIN_RUN)" || { echo "stage-margin-table: name the measured run with MARGIN_RUN"; exit 1; }
	python3 tests/targets/stage_margins.py --derive --records $(CHECKS_OUT)/stages/ren_slice.json $(CHECKS_OUT)/stages/ren_top.json \
	  --guard $(STAGE_GUARD_PS) --run "$(MARGIN_RUN)" --table flow/tech/stage_margins.json
