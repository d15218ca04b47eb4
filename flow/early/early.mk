# Early checks of the synthesized netlists

EARLY_VIEWS ?= build/ren_slice/early_views

# Write slice views from the synthesized slice, one corner a session
$(EARLY_VIEWS)/ren_slice_slow.lib: flow/early/slice_views.tcl build/ren_slice/synth/ren_slice.v constraints/ren_slice.func.sdc
	CORNER=SS ROLE=slow OUT_DIR=$(EARLY_VIEWS) sta -no_init -exit flow/early/slice_views.tcl
	CORNER=TT ROLE=typical OUT_DIR=$(EARLY_VIEWS) sta -no_init -exit flow/early/slice_views.tcl
	CORNER=FF ROLE=fast OUT_DIR=$(EARLY_VIEWS) sta -no_init -exit flow/early/slice_views.tcl

.PHONY: early-synth-slice early-synth-top
early-synth-slice: build/ren_slice/synth/ren_slice.v
	signoff run signoff/ren_slice.toml --early $<

# The top reads the slice through the early views, so that paths into and out of the slices are judged.
early-synth-top: build/ren_top/synth/ren_top.v $(EARLY_VIEWS)/ren_slice_slow.lib
	signoff run signoff/ren_top.toml --early $< -D slice_views=$(EARLY_VIEWS)
