# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top routed: eight slices, the allocation column between slices 3 and 4, and the band under them](doc/images/ren_top_route.png)

**Not signed off.** The slice's whole sign-off gives SIGNOFF PASS. The top's gives SIGNOFF FAIL
with 27 checks passed: DRC fails on 108 markers of one rule at the checkpoint macros' power vias
inside the slices, and static IR drop reads 2.073% on VSS against the top's 2.0% at the one node
where the analysis draws each slice's whole current. Both stand in signoff/pending, the IR drop
as a fault of the analysis ('tool:'), with the top's own cells at 0.92% and 0.94% by the own
check `check-ir-share` standing in. Two own checks are open: the layer R and C and the stage
margins were fitted once, on route 15, and not yet again on the new routes. The figures come from the
layouts of route 18 (slice) and route 19 (top), made from commit `f490158`, and their whole
sign-off runs (`build/signoff_slice`, `build/signoff_top`); the records are in runs/.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | top whole sign-off, bench `+test=workload` |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | top whole sign-off, every bench run |
| Mispredict to first correct-path group | <= 9 cycles | 8 | top whole sign-off, every bench run |
| Size, 8 slices and the top | about 275,000 cells | 251,084 synthesized cells at both levels | top whole sign-off, `levels` |
| Die area | slice <= 7,750 um2, top <= 96,800 um2 | 7,742.3 and 96,488.7 um2 | both whole sign-offs, `goals` |
| Slice starting utilization | 62% | 61.8% | own check `check-utilization`, route 18 |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +32.4 ps, hold +13.5 ps | slice whole sign-off, route 18 |
| Slice clock skew and slew | <= 60 ps slew | skew 31.0 ps, slew 45.0 ps | slice whole sign-off, route 18 |
| Slice static IR drop | <= 1.0% | 0.65% | slice whole sign-off, route 18 |
| Top setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +6.6 ps, hold +7.9 ps | top whole sign-off, route 19 |
| Top clocks, slew, capacitance and port budgets | the sign-off's limits | pass (clock skew 61.8 ps, clock slew 35.2 ps) | top whole sign-off, route 19 |
| Top static IR drop | <= 2.0% | 1.96% VDD, 2.073% VSS at the slices' terminal nodes (listed, 'tool:'); top's own cells 0.92% and 0.94% | top whole sign-off and own check `check-ir-share`, route 19 |
| Power, workload at 937 ps | none set | 230.6 mW (a slice 24.7 mW) | top whole sign-off, route 19 |
| Router, DRC and LVS | clean | 0 router violations at both levels; DRC slice pass; top fails M4.W.3 (108 markers, listed), LVS pass | both whole sign-offs |
| SLVT share | <= 28% of cells | slice 3.05%, top 14.48% | own check `check-slvt-<level>`, route 18 and 19 |
| Top aspect ratio | about 4:1 | 3.76:1 (602.64 x 160.11 um) | runs/route16.rst |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels`, route 19 |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +10.58 ps (func, SS), hold +7.14 ps (FF) | own check `flat-timing`, route 19 |
| R and C before routing against extraction, M2 to M7 | within 5% | open: R within 0.1%; C -11.6% (M2), -11.7% (M7) | own check `check-layer-rc`, route 19 |
| Stage WNS against sign-off WNS | within each stage's margin | open: slice placement 33.5 ps optimistic against 10 ps; top placement 32.5 ps against 10 ps (route 19); CTS and global route within | own check `check-stage-margins-<level>` |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 90%; top 93.3% and 95.0% | both whole sign-offs |
| Lines and branches covered | 90% | slice 98.8% and 97.3%; top 99.5% and 98.1% | both whole sign-offs |
| CI time on a clean clone | about 30 min, at most 60 | 39.6 min, passed | runs/ci_time.rst, commit `8bcbf69` |

## Status

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), constraints
  (doc/constraints.rst), design review (doc/design_review.rst), technology set-up
  (doc/technology.rst) and integration notes (doc/integration.rst), with a reference model
  (`make model`).
- The RTL of both levels at full size, `REGS_PER_SLICE = 44`, frozen at commit `0843e6d`
  (doc/plan.rst, *RTL freeze*), with one later change (`8f59cfd`) that the failing bench run
  `reset_ports` called for: transfers are ignored until `dec_ready` first rises after reset.
- The testbench: twelve runs and the extra run `reset_ports`, which pass the sign-off's bench,
  coverage and mutants groups.
- The slice: SIGNOFF PASS. The top: every check of its whole sign-off passes but DRC and the IR
  drop row.
- The layout flow with fitted layer R and C, stage margins that each stage's repair closes to,
  setup and design repair on the top's global routes, and a scripted timing ECO on the top's
  routed wires (`make top-eco`); the top's ECO starts from -13.9 ps (route 19) where it started
  from -103.3 ps (route 15).
- The supply interface of runs/top_ir.rst: slice straps of 0.408 um, the top's M6 and M7 every
  5.4 um and M8 every 10.8 um.
- Flat timing, scan shift, utilization, channels, SLVT share and the IR share of the top's cells.
- Hand-off views of both levels (`make handoff`), each read back.
- CI in three lanes side by side (`.ci/run`): 39.6 minutes on a clean clone, which rebuilt both
  levels' routed DEFs byte for byte.

Open, each with its row in signoff/pending:

- Top DRC (row `ren_top:drc`): 108 markers of M4.W.3 at the vias between the checkpoint macros'
  M4 rails and the slices' 0.408 um straps, whose M4 pads are 0.096 um tall. The top's check
  reads the slice's GDS, in which the macros are empty; the slice's own check takes the macros'
  LEF pins, whose rails cover the pads. Two-cut via arrays there, as from the M2 rails, are the
  next change of the slice's grid.
- Top IR drop (row `ren_top:ir`, 'tool:'): 2.073% on VSS at `u_slice0`'s terminal node, where
  the analysis draws the slice's whole 24.7 mW; see runs/top_ir.rst.
- Layer R and C (row `layer_rc`): the capacitance fitted on route 15 misses the fit on route 19
  by up to 11.7%; the new fit has not been taken into the set-up, which would change both levels'
  layouts.
- Stage margins (row `stage_margins`): the margins derived on route 15 do not hold on the routes
  made with the fitted RC; derived again, they change the layouts in turn.
- Not yet run: `make signoff` from a clean checkout, and `signoff run --release` at either level;
  release 1.0 waits for the top to close.

## Using the repository

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3.11. The synthesis, layout, simulation and
equivalence tools, and which of them runs each step, are described in tools/README.rst.

| Command | What it does |
|---|---|
| `.ci/run` | the test command (`make -k -j 8 ci`): model, sign-off groups on the sources with coverage and mutants, reset check, both levels through placement, early sign-off, floorplan check, both levels through detailed routing, the CI gate on the routed flow, and equivalence of the routed netlists, in three lanes on 15 threads, with the start and end of each target in build/ci/times.txt |
| `make model` | the reference model's own tests |
| `make fn` | `signoff run` on lock, design and bench at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of the slice, its views, then the top |
| `make pictures` | the layout pictures in doc/images |
| `make route` | clock tree, routing, fill, GDS and views of both levels, and the top's timing ECO on its routed wires |
| `make equiv` | equivalence of each level's routed netlist to the RTL |
| `make own-checks` | the project's own checks of the targets that the sign-off command does not measure (tests/README.rst) |
| `make -k signoff` | every level from a clean checkout, the whole sign-off of the slice then the top, the reset check and every own check |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels in build/handoff, each read back |
| `make layer-rc-table RC_RUN=...` | takes the last `check-layer-rc` fit into flow/tech/layer_rc_fit.json |
| `make stage-margin-table MARGIN_RUN=...` | derives the stage margins from both levels' last `check-stage-margins-<level>` into flow/tech/stage_margins.json |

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
| doc/ | specification, interface, constraints, design review, technology set-up and integration notes |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
