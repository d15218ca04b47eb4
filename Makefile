# Piombino-REN build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/tech/tech.mk
include flow/flow.mk
include flow/early/early.mk

LEVELS := ren_slice ren_top
SIGNOFF ?= signoff

.PHONY: all model xcheck fn early ci signoff place clean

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

# What continuous integration runs
ci: model fn xcheck place early check-floorplan

# Whole sign-off of every level, slice first
signoff: place
	$(SIGNOFF) run signoff/ren_slice.toml
	$(SIGNOFF) run signoff/ren_top.toml

clean:
	rm -rf build/*
