# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top routed, eight slices and the allocation column](doc/images/ren_top_route.png)

**Not signed off.** Both levels are routed to GDS with no router violation. The slice passes
every layout, timing and deck check of its whole sign-off; the top misses setup at SS by
143.9 ps, so its whole sign-off has not been run (see *Status*). Figures below come from commit
`e9bbd27` and the runs named beside them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | sign-off bench, `+test=workload` |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | sign-off bench, every run |
| Mispredict to first correct-path group | <= 9 cycles | 8 | sign-off bench, every run |
| Size, 8 slices and the top | about 275,000 cells | 257,959 after synthesis | runs/first_synthesis.rst |
| Slice starting utilization | 62% | 61.8% | runs/first_placement.rst |
| Setup at SS after placement | >= -47 ps | slice +29.9 ps, top +8.8 ps | runs/first_placement.rst |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +48.1 ps, hold +13.7 ps | slice whole sign-off, runs/top_route2.rst |
| Slice clock slew at TT | <= 60 ps | 28.0 ps | slice whole sign-off |
| Slice static IR drop | <= 1.0% | 0.87% | slice whole sign-off |
| Slice router, DRC and LVS | clean | 0 violations, DRC and LVS pass | slice whole sign-off |
| Top router violations | 0 | 0 | runs/top_route2.rst |
| Top setup and hold, extracted | no violation | setup -143.9 ps at SS (161 endpoints), hold -0.3 ps at FF (1 endpoint) | sign-off slack, electrical, clocks; runs/top_route2.rst |
| Top slew | Liberty's and the SDC's limits | 12 pins over, worst 397 ps | same run |
| Top static IR drop | <= 2.0% | open: no bump sources given yet | |
| SLVT share | <= 28% of cells | slice 5.1%; top not yet measured on its routed layout | own check `check-slvt` |
| Top aspect ratio | about 4:1 | 3.66:1 (585.8 x 160.1 um) | runs/top_route2.rst |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels` |
| R and C before routing against extraction, M2 to M7 | within 5% | open: M2 up to +56% R and -33% C on the slice's nets | own check `check-layer-rc` |
| Stage WNS against sign-off WNS | within each stage's margin | slice within margin; top open | own check `check-stage-margins` |
| Mutants caught | 85% of 30, 70% of 20 | top 97% and 95%; slice 80% and 90% | runs/mutant_bench.rst, slice whole sign-off |
| Lines and branches covered | 90% | 98.8% and 97.3% | slice whole sign-off |

## Status

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), constraints
  (doc/constraints.rst) and design review (doc/design_review.rst), with a reference model
  (`make model`).
- The RTL of both levels at full size, `REGS_PER_SLICE = 44`, and the testbench, whose twelve
  runs pass sign-off's bench, coverage and, at the top, mutants.
- Both levels placed at 937 ps with scan flops, clock gates, 5% OCV and the specification's
  uncertainty, with no failure in the early sign-off.
- Both levels through clock tree, routing, fill and GDS with no router violation. The slice's
  pins are M5 area pins under the top's M6 trunk (runs/top_route2.rst).
- The slice's whole sign-off passes every check but mutants.
- Equivalence of both routed netlists to the RTL (`make equiv`), scan shift through every chain
  of both levels, and the CI gate on the routed flow.

Open, each with its row in signoff/pending:

- Top setup misses by 143.9 ps at SS, in the allocation column (offer queue counts to the
  allocation buffer), because no repair runs on the top's routed wires yet; a scripted timing
  ECO on the routed database is the next step. Hold misses by 0.3 ps on one scan input, and 12
  repeater pins exceed the slew limit.
- The top's whole sign-off, its grid and IR drop (bump sources are not given yet), flat timing
  across the hierarchy, and the own checks on the routed top.
- Slice-level mutants: 24 of 30 caught against 26 needed.
- The technology set-up still takes the kit's layer R and C, which miss the values fitted on the
  slice's routed nets by more than 5%.
- CI (`.ci/run`) takes about two hours on four cores, over the 30-minute aim, mostly in
  mutants and routing.

## Using the repository

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3.11. The synthesis, layout, simulation and
equivalence tools, and which of them runs each step, are described in tools/README.rst.

| Command | What it does |
|---|---|
| `.ci/run` | the test command (`make -k ci`): model, sign-off groups on the sources with coverage and mutants, reset check, both levels through placement, early sign-off, floorplan check, both levels through detailed routing, the CI gate on the routed flow, and equivalence of the routed netlists |
| `make model` | the reference model's own tests |
| `make fn` | `signoff run` on lock, design and bench at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of the slice, its views, then the top |
| `make pictures` | the layout pictures in doc/images |
| `make route` | clock tree, routing, fill, GDS and views of both levels |
| `make equiv` | equivalence of each level's routed netlist to the RTL |
| `make own-checks` | the project's own checks of the targets that the sign-off command does not measure (tests/README.rst) |
| `make -k signoff` | every level from a clean checkout, the whole sign-off of the slice then the top, the reset check and every own check |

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
