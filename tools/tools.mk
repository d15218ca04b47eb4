# Tool commands and synthesis recipes

# Synthesis
SYNTH_CMD ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_ROOT ?= build
SYNTH_PACKAGE ?= rtl/ren_pkg.sv
SYNTH_BLACKBOXES_ren_slice :=
SYNTH_BLACKBOXES_ren_top := ren_slice
TECH_DIR ?= build/tech

# Take the sources from design.json, with SYNTH_PACKAGE in place of the package for sizing trials.
SYNTH_SOURCES := design.json $(wildcard rtl/*.sv)
synth_file_list = python3 -c 'import json, sys; \
  files = json.load(open("design.json"))["files"]; \
  print("\n".join(sys.argv[1] if f == "rtl/ren_pkg.sv" else f for f in files if not f.startswith("rtl/macros/")))' \
  $(SYNTH_PACKAGE)

# A level is synthesized again when the content of its own RTL, script, constraints or technology
# set-up changes (the stamp), and its netlist is replaced only where the new one differs, so that
# an edit elsewhere leaves its layout as it is.
define synth_rule
$$(SYNTH_ROOT)/$(1)/synth/inputs.sha: FORCE
	@python3 flow/scripts/level_sources.py --top $(1) --blackbox $$(SYNTH_BLACKBOXES_$(1)) --out $$@ \
	  --extra design.json tools/synth.tcl constraints/$(1).func.sdc $$(SYNTH_PACKAGE) $$(TECH_DIR)/tech.mk $$(TECH_DIR)/layer_rc_$(1).tcl

$$(SYNTH_ROOT)/$(1)/synth/$(1).v: $$(SYNTH_ROOT)/$(1)/synth/inputs.sha
	@mkdir -p $$(@D).new
	@echo "synthesis: $(1) into $$(@D).new"
	$$(synth_file_list) > $$(@D).new/files.f
	TECH_DIR=$$(TECH_DIR) SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_SDC_DIR=$$(SYNTH_SDC_DIR) \
	  SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	  $$(SYNTH_CMD) tools/synth.tcl $(1) $$(@D).new/files.f constraints/$(1).func.sdc $$(@D).new \
	  > $$(@D).new/synth.log 2>&1 || { tail -n 40 $$(@D).new/synth.log; exit 1; }
	@grep '^synth:' $$(@D).new/synth.log
	@if cmp -s $$(@D).new/$(1).v $$@; then \
	  echo "synthesis: $(1) netlist unchanged"; rm -rf $$(@D).new; touch -r $$@ $$(@D)/inputs.sha; \
	else \
	  cp $$(@D)/inputs.sha $$(@D).new/inputs.sha; rm -rf $$(@D); mv $$(@D).new $$(@D); touch $$@; \
	  echo "synthesis: $(1) netlist changed"; \
	fi

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_ROOT)/$(1)/synth/$(1).v
endef

$(eval $(call synth_rule,ren_slice))
$(eval $(call synth_rule,ren_top))

.PHONY: synth FORCE
synth: synth-ren_slice synth-ren_top

# Place and route
# The layout flow takes the router through OPENROAD_EXE; its own scripts use OpenROAD's commands.
PNR_CMD ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR_CMD) -no_splash -threads $(PNR_THREADS) -exit
PNR_FLOW_VARS = OPENROAD_EXE=$(shell command -v $(PNR_CMD))

# Equivalence of each level's last netlist
include tools/eqcheck.mk
