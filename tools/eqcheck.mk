# Equivalence of each level's last netlist to the RTL

EQUIV_CMD ?= eqcheck
EQUIV_REF_CMD ?= gatesyn ref
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_PYTHON ?= python3

# The checker refuses a path through a symbolic link, so it runs in the real build folder.
EQUIV_ROOT = $(shell readlink -f build)/equiv

EQUIV_NETLIST_ren_slice ?= $(SLICE_RESULTS)/6_final.v
EQUIV_NETLIST_ren_top ?= $(TOP_ECO_RESULTS)/6_final.v
EQUIV_SOURCES_ren_slice := designs/ren_slice.json
EQUIV_SOURCES_ren_top := design.json
EQUIV_BOXES_ren_slice := fakeregfile_64x64
EQUIV_BOXES_ren_top := fakeregfile_64x64 ren_slice
EQUIV_CLOCKS_ren_slice := clk
EQUIV_CLOCKS_ren_top := core_clk, reg_clk

# The job in eqcheck_job.yaml proves with free registers one way (mode replace), since an x of the
# RTL may take any value (golden_x dont_care) only with free registers. A paired job with golden_x
# free stopped undecided on the routed slice.

# Glitches and crossings between the top's two clocks are left to the crossing check of the sign-off.
EQUIV_CONTROL_RULE_ren_slice := on
EQUIV_CONTROL_RULE_ren_top := off

# Scan is compared in functional mode. The stitched slices' scan inputs are tied low in the top's
# copy, as in the RTL, because the slice proof holds them unread while scan_en is low.
EQUIV_NETLIST_ARGS_ren_slice := --remove-port scan_out
EQUIV_NETLIST_ARGS_ren_top := --remove-port scan_out --tie-pin ren_slice/scan_in

equiv_sources = $(EQUIV_PYTHON) -c 'import json, sys; \
  print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(1)
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_libs = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach lib,$(TECH_LIBS_SS) $(TECH_MACRO_LIBS),'$(lib)')))

# $(1) level
define equiv_rule
.PHONY: equiv-$(1)
equiv-$(1):
	@test -f $$(EQUIV_NETLIST_$(1)) || { echo "equiv: no netlist $$(EQUIV_NETLIST_$(1))"; exit 1; }
	rm -rf $$(EQUIV_ROOT)/$(1)
	mkdir -p $$(EQUIV_ROOT)/$(1)/in
	@echo "equiv: $(1) reference from the RTL"
	$$(EQUIV_REF_CMD) --top $(1) $$(foreach lib,$$(TECH_LIBS_SS) $$(TECH_MACRO_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$(EQUIV_BOXES_$(1)),--blackbox $$(box)) --remove-port scan_out --ignore-assertions \
	  --findings $$(EQUIV_ROOT)/$(1)/in/ref.findings -o $$(EQUIV_ROOT)/$(1)/in/ref.v \
	  $$$$($$(call equiv_sources,$$(EQUIV_SOURCES_$(1)))) > $$(EQUIV_ROOT)/$(1)/ref.log 2>&1 \
	  || { tail -n 20 $$(EQUIV_ROOT)/$(1)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop|warning) ' $$(EQUIV_ROOT)/$(1)/in/ref.findings \
	  | sed 's/^/equiv: finding: /' || true
	@echo "equiv: $(1) netlist $$(EQUIV_NETLIST_$(1))"
	$$(EQUIV_PYTHON) tools/eqcheck_netlist.py $$(EQUIV_NETLIST_$(1)) --top $(1) $$(EQUIV_NETLIST_ARGS_$(1)) \
	  --boxes $$(EQUIV_ROOT)/$(1)/in/ref.v.boxes -o $$(EQUIV_ROOT)/$(1)/in/net.v
	sed -e 's/@TOP@/$(1)/' -e "s|@LIBS@|$$(equiv_libs)|" \
	  -e 's/@CLOCKS@/$$(EQUIV_CLOCKS_$(1))/' -e 's/@CONTROL_RULE@/$$(EQUIV_CONTROL_RULE_$(1))/' \
	  -e 's/@THREADS@/$$(EQUIV_THREADS)/' -e 's/@BUDGET@/$$(EQUIV_BUDGET_S)/' \
	  tools/eqcheck_job.yaml > $$(EQUIV_ROOT)/$(1)/job.yaml
	@echo "equiv: $(1) proof, at most $$(EQUIV_BUDGET_S) s on $$(EQUIV_THREADS) threads"
	cd $$(EQUIV_ROOT)/$(1) && start=$$$$(date +%s) && status=0 && \
	  { $$(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; } && \
	  echo "equiv: $(1) exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" && \
	  grep -h 'Verdict:' eqcheck.out eqcheck.log | tail -n 1 && \
	  if [ $$$$status -ne 0 ]; then tail -n 20 eqcheck.log; exit 1; fi
endef

$(eval $(call equiv_rule,ren_slice))
$(eval $(call equiv_rule,ren_top))

.PHONY: equiv
equiv: equiv-ren_slice equiv-ren_top
