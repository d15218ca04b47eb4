# Piombino-REN build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/tech/tech.mk
include flow/flow.mk
include flow/early/early.mk
include tests/checks.mk

LEVELS := ren_slice ren_top
SIGNOFF ?= signoff

.PHONY: all model xcheck fn early ci ci-fn ci-gate ci-gate-bad signoff place clean

# Rebuild every level through placement with its pictures
all: place pictures

place: slice-place slice-abstract top-place

# Reference model
model:
	python3 -m unittest discover -s model -v

# Four-state reset check of the RTL
xcheck:
	tests/xcheck/run.sh

# Sign-off groups that need only the sources
fn:
	$(SIGNOFF) run signoff/ren_slice.toml --only lock,design,bench --out build/signoff_fn_slice
	$(SIGNOFF) run signoff/ren_top.toml --only lock,design,bench,mutants --out build/signoff_fn_top

# Constraints and taps of each placed level
early: place
	$(SIGNOFF) run signoff/ren_slice.toml --early build/ren_slice/place/ren_slice.def --out build/signoff_early_ren_slice
	$(SIGNOFF) run signoff/ren_top.toml --early build/ren_top/place/ren_top.def --out build/signoff_early_ren_top

# Gate on each routed level: constraints, macros, supplies, routing and the final slack
CI_GATE_LIBS_ren_slice = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS)
CI_GATE_LIBS_ren_top = $(TECH_LIBS_SS) $(TECH_MACRO_LIBS) $(SLICE_ABSTRACT)/ren_slice_slow.lib

# The top's final database is its timing ECO's, whose router log and report stand in its results
CI_GATE_VARIANT_ren_top = eco
CI_GATE_ROUTE_ren_top = --drc-report $(TOP_ECO_RESULTS)/eco_route_drc.rpt --route-log $(TOP_ECO_RESULTS)/routed_repair.log \
  --feeds signoff/ren_top.power.toml

ci-gate-%:
	$(FLOW_PYTHON) flow/scripts/ci_gate.py --level $* --db $(call flow_results,$*,$(CI_GATE_VARIANT_$*))/6_final.odb \
	  --libs $(CI_GATE_LIBS_$*) --sdc constraints/$*.func.sdc constraints/$*.shift.sdc \
	  --reports $(call flow_reports,$*,$(CI_GATE_VARIANT_$*)) --logs $(call flow_logs,$*,$(CI_GATE_VARIANT_$*)) \
	  $(CI_GATE_ROUTE_$*) --run "$(PNR_RUN)" --out build/ci/$*

# Sign-off groups on the sources at both levels, on CI's cores
CI_CORES ?= 4

ci-fn:
	$(SIGNOFF) run signoff/ren_slice.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/ci/signoff_fn_ren_slice
	$(SIGNOFF) run signoff/ren_top.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/ci/signoff_fn_ren_top

ci-gate: ci-gate-bad ci-gate-ren_slice ci-gate-ren_top

# The gate must fail on the doctored slice in tests/cases, once for each kind of fault
CI_GATE_BAD := tests/cases/ci_gate_bad
CI_GATE_BAD_KEYS := sdc:no_such_port constrained: placement:all macros: grid: routing:_ routing:drc slack:slow_setup

ci-gate-bad:
	rm -rf build/ci/gate_bad
	! $(FLOW_PYTHON) flow/scripts/ci_gate.py --level ren_slice --db $(call flow_results,ren_slice)/6_final.odb \
	  --libs $(CI_GATE_LIBS_ren_slice) --sdc $(CI_GATE_BAD)/ren_slice.func.sdc --edit $(CI_GATE_BAD)/damage.tcl \
	  --reports $(CI_GATE_BAD)/reports --logs $(CI_GATE_BAD)/logs --pending $(CI_GATE_BAD)/pending \
	  --run "$(PNR_RUN)" --out build/ci/gate_bad > build/ci/gate_bad.log 2>&1
	@for key in $(CI_GATE_BAD_KEYS); do \
	  grep -q "^FAIL ren_slice:$$key" build/ci/gate_bad/gate.txt || { echo "ci-gate-bad: no $$key fault"; exit 1; }; \
	done
	@grep -q '^pending ren_slice:slack:fast_hold' build/ci/gate_bad/gate.txt || { echo "ci-gate-bad: the listed row was not honoured"; exit 1; }
	@echo "ci-gate-bad: the gate failed on every doctored fault and honoured the listed one"

# What continuous integration runs
# Every level is routed before the gate and the equivalence check read its final database and netlist.
ci: model ci-fn xcheck place early check-floorplan route ci-gate equiv

# Whole sign-off of every level, slice first, then the project's own checks
# Run it with make -k, so that every failure is seen in one pass.
.PHONY: signoff-ren_slice signoff-ren_top

signoff-ren_slice: route
	$(SIGNOFF) run signoff/ren_slice.toml --out build/signoff_slice

signoff-ren_top: signoff-ren_slice
	$(SIGNOFF) run signoff/ren_top.toml --out build/signoff_top

signoff: signoff-ren_top xcheck
	$(MAKE) -k own-checks

clean:
	rm -rf build/*
