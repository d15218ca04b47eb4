# Piombino-REN build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/tech/tech.mk
include flow/flow.mk
include flow/early/early.mk
include flow/handoff.mk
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

# Sign-off groups on the sources of each level, on CI_CORES cores a level
CI_CORES ?= 4

ci-fn: ci-fn-ren_slice ci-fn-ren_top

ci-fn-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out build/ci/signoff_fn_$*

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
# Each target runs as a step (ci-step-<target>) in a make of its own, on a fixed number of threads and
# in one of three lanes whose threads add up to the machine's 15 cores. The layout lane runs on the
# 8 threads of the recorded layout runs, which repeat exactly only at the same thread count. A step waits for the step before
# it in its lane and for the steps whose results it reads, and is skipped where one of those failed.
CI_STEPS := place route ci-gate-ren_top equiv-ren_top early ci-fn-ren_top \
  model xcheck ci-fn-ren_slice ci-gate-bad ci-gate-ren_slice check-floorplan equiv-ren_slice
CI_LAYOUT_THREADS ?= 8
CI_TOP_LANE_THREADS ?= 4
CI_SLICE_LANE_THREADS ?= 3
CI_RECORD := build/ci/times.tsv
CI_MAKE = $(MAKE) --no-print-directory -j1

# Layout lane
CI_VARS_place = FLOW_THREADS=$(CI_LAYOUT_THREADS) PNR_THREADS=$(CI_LAYOUT_THREADS) SYNTH_THREADS=$(CI_LAYOUT_THREADS)
CI_VARS_route = $(CI_VARS_place)
CI_NEEDS_route = place
CI_VARS_ci-gate-ren_top = PNR_THREADS=$(CI_LAYOUT_THREADS)
CI_NEEDS_ci-gate-ren_top = route
CI_VARS_equiv-ren_top = EQUIV_THREADS=$(CI_LAYOUT_THREADS)
CI_AFTER_equiv-ren_top = ci-gate-ren_top
CI_NEEDS_equiv-ren_top = route

# The early sign-off, last in the layout lane, once the top's equivalence is done
# It takes as many cores as its CPU set holds, so it runs on the lane's share of the CPUs (the first
# ones). With -o place its make leaves the layout alone, since only the layout lane may run the flow.
ci_cpus = $(shell $(FLOW_PYTHON) -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' $(1))
CI_PREFIX_early = taskset --cpu-list $(call ci_cpus,$(CI_LAYOUT_THREADS))
CI_VARS_early = -o place
CI_AFTER_early = equiv-ren_top
CI_NEEDS_early = place

# Top lane
CI_VARS_ci-fn-ren_top = CI_CORES=$(CI_TOP_LANE_THREADS)

# Slice lane
# The reset check runs on two threads of its own (tools/xcheck.sh), so the lane needs at least two.
CI_AFTER_xcheck = model
CI_VARS_ci-fn-ren_slice = CI_CORES=$(CI_SLICE_LANE_THREADS)
CI_AFTER_ci-fn-ren_slice = xcheck
CI_VARS_ci-gate-bad = PNR_THREADS=$(CI_SLICE_LANE_THREADS)
CI_AFTER_ci-gate-bad = ci-fn-ren_slice
CI_NEEDS_ci-gate-bad = place
CI_VARS_ci-gate-ren_slice = PNR_THREADS=$(CI_SLICE_LANE_THREADS)
CI_AFTER_ci-gate-ren_slice = ci-gate-bad
CI_NEEDS_ci-gate-ren_slice = place
CI_AFTER_check-floorplan = ci-gate-ren_slice
CI_NEEDS_check-floorplan = place
CI_VARS_equiv-ren_slice = EQUIV_THREADS=$(CI_SLICE_LANE_THREADS)
CI_AFTER_equiv-ren_slice = check-floorplan
CI_NEEDS_equiv-ren_slice = place

# Step of one target
# A step returns success even where its target failed, so that no lane stops. The record then fails ci.
# $(1) target
define ci_step_rule
ci-step-$(1): ci-start $$(addprefix ci-step-,$$(CI_AFTER_$(1)) $$(CI_NEEDS_$(1)))
	@+$$(FLOW_PYTHON) flow/scripts/ci_step.py $(1) --record $$(CI_RECORD) --logs build/ci/logs --needs $$(CI_NEEDS_$(1)) -- \
	  $$(CI_PREFIX_$(1)) $$(CI_MAKE) $(1) $$(CI_VARS_$(1))
endef
$(foreach step,$(CI_STEPS),$(eval $(call ci_step_rule,$(step))))

.PHONY: ci-start $(addprefix ci-step-,$(CI_STEPS))
ci-start:
	rm -rf $(CI_RECORD) build/ci/logs
	mkdir -p build/ci/logs

ci: $(addprefix ci-step-,$(CI_STEPS))
	$(FLOW_PYTHON) flow/scripts/ci_times.py --record $(CI_RECORD) --out build/ci/times.txt $(CI_STEPS)

# Whole sign-off of every level, slice first, then the project's own checks
# Run it with make -k, so that every failure is seen in one pass; with -j 2 the slice's sign-off
# runs beside the top's layout. SIGNOFF_FLAGS=--release applies the release bars.
.PHONY: signoff-ren_slice signoff-ren_top
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_ren_slice ?= 6
SIGNOFF_JOBS_ren_top ?= 14

signoff-ren_slice: slice-route slice-abstract
	$(SIGNOFF) run signoff/ren_slice.toml --out build/signoff_slice -j $(SIGNOFF_JOBS_ren_slice) $(SIGNOFF_FLAGS)

# A failed top sign-off still runs the own checks, so that one pass shows every miss, and fails after them
signoff-ren_top: signoff-ren_slice route
	$(SIGNOFF) run signoff/ren_top.toml --out build/signoff_top -j $(SIGNOFF_JOBS_ren_top) $(SIGNOFF_FLAGS) \
	  || { $(MAKE) -k own-checks; exit 1; }

signoff: signoff-ren_top xcheck
	$(MAKE) -k own-checks

clean:
	rm -rf build/*
