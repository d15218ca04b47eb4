# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top after placement](doc/images/ren_top_place.png)

**Not signed off.** The design is placed at both levels with scan and clock gates; clock
trees, routing and the whole sign-off are open (see *Status*). Figures below come from
commit `738ae8d` and the runs named beside them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | bench `+test=workload` |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | bench, every run |
| Mispredict to first correct-path group | <= 9 cycles | 8 | bench, every run |
| Size, 8 slices and the top | about 275,000 cells | 257,959 after synthesis | runs/first_synthesis.rst |
| Slice starting utilization | 62% | 61.8% | runs/first_placement.rst |
| Setup at SS after placement, slice | >= -47 ps (5% of the period) | +29.9 ps | runs/first_placement.rst |
| Setup at SS after placement, top | >= -47 ps | +8.8 ps | make place at 5d8d116 |
| SLVT share | <= 28% of cells | 4.1% slice, 8.8% top (placed) | runs/first_placement.rst |
| Top aspect ratio | about 4:1 | 4.14:1 | runs/first_placement.rst |
| Channels between slices | <= 12 um | 10.8 um | runs/first_placement.rst |
| Setup and hold at SS and FF, both modes, extracted | no violation | open: not routed | |
| Static IR drop | 1.0% slice, 2.0% top | open: not analyzed | |
| R and C before routing against extraction, M2 to M7 | within 5% | open: needs routed nets | |
| Stage WNS against sign-off WNS | within each stage's margin | open: needs sign-off | |

## Status

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst) and design review
  (doc/design_review.rst), with a reference model (`make model`).
- The RTL of both levels at full size, and the testbench, whose twelve runs pass.
- First synthesis of both levels, and placement of both at 937 ps with scan flops, clock
  gates, 5% OCV and the specification's uncertainty.
- The early sign-off of both placed levels gives no failure, and the placed designs meet
  the floorplan and scan targets (`make check-floorplan`).

Open:

- Clock trees, routing, GDS and the slice's routed views.
- The whole sign-off at both levels, flat timing across the hierarchy, coverage, mutants,
  and the project's own checks of the targets that the sign-off command does not measure.
  Items that fail are listed in signoff/pending once a whole run has been made.

## Using the repository

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3.11. The synthesis, layout, simulation and
equivalence tools, and which of them runs each step, are described in tools/README.rst.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: model, sign-off groups on the sources, reset check, both levels through placement, early sign-off, floorplan check |
| `make model` | the reference model's own tests |
| `make fn` | `signoff run` on lock, design and bench at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of the slice, its views, then the top |
| `make pictures` | the layout pictures in doc/images |
| `make signoff` | every level from a clean checkout, then the whole sign-off |

`build/` is where every result goes. Make it a link to a scratch folder before the first
run if you want results kept out of the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `ren_pkg.sv` holds `REGS_PER_SLICE` |
| tb/ | the top-level testbench |
| model/ | the Python reference model and its tests |
| constraints/ | SDC for each level and mode |
| flow/ | technology set-up, floorplans, power grids, scan and placement scripts |
| signoff/ | sign-off configuration and the specification's limits |
| tests/ | the project's own checks |
| runs/ | the run table and the records of runs that decided something |
| doc/ | specification, interface, constraints and design review |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
