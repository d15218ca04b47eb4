# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top routed: eight slices, the allocation column between slices 3 and 4, and the band under them](doc/images/ren_top_route.png)

**Not signed off.** The slice's whole sign-off gives SIGNOFF PASS. The top's passes every
check of the layout, timing, function and DRC, and its static IR drop stays open: it reads
2.065% on VSS against the top's 2.0% at the one node where the analysis draws each slice's whole
current. That row stands in signoff/pending as a fault of the analysis ('tool:'), with the top's
own cells at 0.844% and 0.870% by the own check `check-ir-share` standing in. One own check
fails: `check-layer-rc`, which now measures each layer's capacitance from the extractor's own
segments, misses the 5% target on two of the slice's layers, whose layout was not rebuilt on
measured values (that rebuild stopped at global route, runs/route24.rst), and on three of the
top's, which was rebuilt on them (runs/route25.rst). **Release 1.0** is the layout of route
23, released from commit `1c6161d` as the best routed database of its day and not signed off:
`signoff run --release` gives SIGNOFF PASS for the slice and SIGNOFF FAIL for the top on the IR
drop alone (runs/release.rst). Route 25 is newer and was not released.

The figures come from route 25, made from commit `bde4bb3` in a clean clone by
`make -k -j 2 signoff SIGNOFF_FLAGS=--record`: the slice of run `route25`, byte for byte the
layout of route 23, and the top after its timing ECO, `top_eco25`, with their whole sign-off
runs (`build/signoff_slice`, `build/signoff_top`) and own checks; the record is
runs/route25.rst. Release 1.0 stays route 23's layout: its release run rebuilt both layouts byte
for byte from commit `1c6161d` (runs/release.rst); the slice's figures are the same on both
routes, and the top's of route 23 are in runs/route20.rst.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | top whole sign-off, bench `+test=workload`, route 25 |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | top whole sign-off, every bench run, route 25 |
| Mispredict to first correct-path group | <= 9 cycles | 8 | top whole sign-off, every bench run, route 25 |
| Size, 8 slices and the top | about 275,000 cells | 251,126 synthesized cells at both levels | top whole sign-off, `levels`, route 25 |
| Die area | slice <= 7,750 um2, top <= 96,800 um2 | 7,742.3 and 96,557.9 um2 | both whole sign-offs, `goals`, route 25 |
| Slice starting utilization | 62% | 61.9% | own check `check-utilization`, route 25 |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +57.6 ps, hold +11.9 ps | slice whole sign-off, route 25 |
| Slice clock skew and slew | <= 60 ps slew | skew 29.4 ps, slew 31.1 ps | slice whole sign-off, route 25 |
| Slice static IR drop | <= 1.0% | 0.828% | slice whole sign-off, route 25 |
| Top setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +40.6 ps, hold +11.4 ps | top whole sign-off, route 25 |
| Top clocks, slew, capacitance and port budgets | the sign-off's limits | pass (clock skew 56.8 ps, clock slew 36.2 ps) | top whole sign-off, route 25 |
| Top static IR drop | <= 2.0% | 1.987% VDD, 2.065% VSS at the slices' terminal nodes (listed, 'tool:'); top's own cells 0.844% and 0.870% | top whole sign-off and own check `check-ir-share`, route 25 |
| Power, workload at 937 ps | none set | 230.3 mW (a slice 24.6 mW) | top whole sign-off, route 25 |
| Router, DRC and LVS | clean | 0 router violations, 0 DRC markers and LVS pass at both levels | both whole sign-offs, route 25 |
| SLVT share | <= 28% of cells | slice 5.41%, top 20.46% | own check `check-slvt-<level>`, route 25 |
| Top aspect ratio | about 4:1 | 3.77:1 (603.07 x 160.11 um) | top whole sign-off, route 25 |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels`, route 25 |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +29.21 ps (func, SS), hold +7.44 ps (FF) | own check `flat-timing`, route 25 |
| R and C before routing against extraction, M2 to M7, each level | within 5% | open: R within 0.1%; C measured by layer, slice +24.8% (M2), -7.3% (M4) on values it was not rebuilt with; top -9.0% (M2), +6.2% (M6), +5.4% (M7), M3 to M5 within 3.5% | own check `check-layer-rc`, route 25 |
| Stage WNS against sign-off WNS | within each stage's margin | pass: placement 40.4 ps (slice) against 44 ps; the top's stages and the slice's CTS and global route read worse than the sign-off | own check `check-stage-margins-<level>`, route 25 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 90%; top 93.3% and 95.0% | both whole sign-offs, route 25 |
| Lines and branches covered | 90% | slice 98.8% and 97.3%; top 99.5% and 98.1% | both whole sign-offs, route 25 |
| CI time on a clean clone | about 30 min, at most 60 | 27.1 min, passed (37.0 min at `9801cb5`) | runs/ci_time.rst, commit `21a51c3` |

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
- The slice: SIGNOFF PASS, also under the release bars. The top: every check of its whole
  sign-off passes but the IR drop row.
- Top DRC: the two-cut via arrays at the checkpoint macros' M4 rails cleared the 108 markers of
  M4.W.3 that route 19 read.
- The layout flow with each level's own layer R and C, stage margins derived from the
  sign-off that each stage's repair closes to and that hold at both levels, setup and design
  repair on the top's global routes, and a scripted timing ECO on the top's routed wires
  (`make top-eco`); the top reads +28.8 ps routed before its ECO and +29.2 ps after it (route
  25), where it read -103.3 ps routed on route 15.
- The supply interface of runs/top_ir.rst: slice straps of 0.408 um, the top's M6 and M7 every
  5.4 um and M8 every 10.8 um.
- Flat timing, scan shift, utilization, channels, SLVT share, stage margins and the IR share of
  the top's cells.
- Hand-off views of both levels (`make handoff`), each read back, built in the release clone.
- Release 1.0 from a clean checkout (`make -k signoff SIGNOFF_FLAGS=--release`, then
  `make own-checks` and `make handoff`), not signed off (runs/release.rst).
- CI in three lanes side by side (`.ci/run`): 27.1 minutes on a clean clone of `21a51c3`
  (37.0 minutes at `9801cb5` on the same lanes; runs/ci_time.rst).

Open, each with its row in signoff/pending:

- Top IR drop (row `ren_top:ir`, 'tool:'): 2.065% on VSS at `u_slice0`'s terminal node, where
  the analysis draws the slice's whole 24.6 mW; retried with the sign-off's version 1.6d, on
  routes 23 and 25. See runs/top_ir.rst.
- Layer R and C (row `layer_rc`): after three least-squares fits, whose M2 and M3 traded
  capacitance from route to route, the check measures each layer's C from the extractor's own
  segments. The rebuild of both levels on the measured values (route 24) was stopped at the
  slice's global route: the slice's new netlist placed its 44 register entries compact instead
  of by field, with 16% more wire and 9,147 tracks of overflow, while route 23's netlist on the
  same values routed globally with 135 (runs/route24.rst). So the slice keeps route 22's fit and
  misses by +24.8% (M2) and -7.3% (M4). The top, rebuilt on its measured values (route 25),
  moved 25% more wire onto M2 and less onto M6 and M7, and each layer's C per um moved with it:
  it misses M2 by -9.0%, M6 by +6.2% and M7 by +5.4% (runs/route25.rst). Measured again,
  route 26 missed the top's M2 by +5.5% and failed flat timing on hold (-9.25 ps), so it was
  reverted; an experiment on 4 threads (route 27, not signed off) read the top within 1.9% on
  every layer (runs/route26.rst).

Known weaknesses, not rows of the sign-off:

- The slice's global route still reads 187 tracks over the derated capacity (routes 23 and 25,
  the same layout), so its detailed routing starts with overflow (the router leaves no
  violation). 155 of its 169
  congested edges lie between y 80 and 120 um, where the slice's area pins are densest and
  beside the checkpoint macros' pin edges (runs/route24.rst).
- The slice's placement hinges on its netlist: a new synthesis on slightly different wire
  values placed the register array by entry rather than by field, with 16% more wire, in every
  placement mode tried (runs/route24.rst).
- The top's global route reads 50 tracks over the derated capacity on route 25 (2 on route 23).
- The top's placement and global route read 52 to 77 ps worse than its routed slack, so its
  repair on global routes adds cells that the routes do not need. Timed again with the measured
  layer C, the same databases read 21 to 22 ps worse still, so the gap does not come from layer
  C being too high. Its causes, read on route 23: the estimate gives the clock trunk, routed
  with double spacing, 23% to 85% more capacitance than extraction, so the slices' clock
  arrives about 70 ps later than routed; and the global routes are 11.7% longer than the
  detailed routes (runs/route24.rst).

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
