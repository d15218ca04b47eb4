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
2.082% on VSS against the top's 2.0% at the one node where the analysis draws each slice's whole
current. That row stands in signoff/pending as a fault of the analysis ('tool:'), with the top's
own cells at 0.848% and 0.910% by the own check `check-ir-share` standing in. Every own check
passes, `check-layer-rc` among them: both levels are built on each layer's capacitance measured
from the extractor's own segments on an earlier route, and hold it within 5% (route 28). **Release
1.1** is the layout of route 28, released from commit `842522d` as the best routed database and
not signed off: `signoff run --release` gives SIGNOFF PASS for the slice and SIGNOFF FAIL for
the top on the IR drop alone, and every own check passes (runs/release.rst). Release 1.0 was
route 23's layout.

The figures come from route 28, made from commit `66819a3` in a clean clone by
`make -k -j 2 signoff SIGNOFF_FLAGS=--record`: the slice of run `route28` and the top after its
timing ECO, `top_eco28`, with their whole sign-off runs (`build/signoff_slice`,
`build/signoff_top`) and own checks; the record is runs/route28.rst. The release run of 1.1
rebuilt both final DEFs byte for byte and reproduced every recorded figure (runs/release.rst).
Route 23's figures (release 1.0) are in runs/route20.rst and runs/route25.rst.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | top whole sign-off, bench `+test=workload`, route 28 |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | top whole sign-off, every bench run, route 28 |
| Mispredict to first correct-path group | <= 9 cycles | 8 | top whole sign-off, every bench run, route 28 |
| Size, 8 slices and the top | about 275,000 cells | 249,751 synthesized cells at both levels | top whole sign-off, `levels`, route 28 |
| Die area | slice <= 7,750 um2, top <= 96,800 um2 | 7,742.3 and 96,488.7 um2 | both whole sign-offs, `goals`, route 28 |
| Slice starting utilization | 62% | 61.8% | own check `check-utilization`, route 28 |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +55.5 ps, hold +12.8 ps | slice whole sign-off, route 28 |
| Slice clock skew and slew | <= 60 ps slew | skew 22.7 ps, slew 40.7 ps | slice whole sign-off, route 28 |
| Slice static IR drop | <= 1.0% | 0.828% | slice whole sign-off, route 28 |
| Top setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +21.7 ps, hold +7.4 ps | top whole sign-off, route 28 |
| Top clocks, slew, capacitance and port budgets | the sign-off's limits | pass (clock skew 55.2 ps, clock slew 33.2 ps) | top whole sign-off, route 28 |
| Top static IR drop | <= 2.0% | 1.967% VDD, 2.082% VSS at the slices' terminal nodes (VSS listed, 'tool:'); top's own cells 0.848% and 0.910% | top whole sign-off and own check `check-ir-share`, route 28 |
| Power, workload at 937 ps | none set | 232.1 mW (a slice 24.8 mW) | top whole sign-off, route 28 |
| Router, DRC and LVS | clean | 0 router violations, 0 DRC markers and LVS pass at both levels | both whole sign-offs, route 28 |
| SLVT share | <= 28% of cells | slice 2.85%, top 20.26% | own check `check-slvt-<level>`, route 28 |
| Top aspect ratio | about 4:1 | 3.76:1 (602.64 x 160.11 um) | top whole sign-off, route 28 |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels`, route 28 |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +12.83 ps (func, SS), hold +8.27 ps (FF) | own check `flat-timing`, route 28 |
| R and C before routing against extraction, M2 to M7, each level | within 5% | pass: R within 0.1%; C measured by layer, slice within 0.6% on every layer, top within 2.1% but M2 (+4.6%) | own check `check-layer-rc`, route 28 |
| Stage WNS against sign-off WNS | within each stage's margin | pass: placement 39.4 ps (slice) against 44 ps, CTS 10.8 ps (top) against 21 ps; the other stages read worse than the sign-off | own check `check-stage-margins-<level>`, route 28 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 90%; top 93.3% and 95.0% | both whole sign-offs, route 28 |
| Lines and branches covered | 90% | slice 98.8% and 97.3%; top 99.5% and 98.1% | both whole sign-offs, route 28 |
| CI time on a clean clone | about 30 min, at most 60 | 25.9 min, passed (24.9 min at `66819a3`) | runs/ci_time.rst, commit `51aa553` |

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
- The layout flow with each level's own layer R and C, measured by layer on an earlier route
  and held within 5% on route 28 at both levels (`check-layer-rc`), stage margins derived from
  the sign-off that each stage's repair closes to and that hold at both levels, a placement
  guide for the slice's register array (`make array-guide`), setup and design repair on the
  top's global routes, and a scripted timing ECO on the top's routed wires (`make top-eco`) that
  also repairs the input ports' hold from the whole unit's mean clock arrival, as flat timing
  counts it. The top reads +8.0 ps routed before its ECO and +5.2 ps after it in the flow's
  report, +21.7 ps at sign-off (route 28), where it read -103.3 ps routed on route 15.
- The supply interface of runs/top_ir.rst: slice straps of 0.408 um, the top's M6 and M7 every
  5.4 um and M8 every 10.8 um.
- Flat timing, scan shift, utilization, channels, SLVT share, stage margins and the IR share of
  the top's cells.
- Hand-off views of both levels (`make handoff`), each read back, built in the release clone.
- Releases 1.0 (route 23) and 1.1 (route 28) from clean checkouts (`make -k signoff
  SIGNOFF_FLAGS=--release`, then `make own-checks` and `make handoff`), not signed off
  (runs/release.rst).
- CI in three lanes side by side (`.ci/run`): 25.9 minutes on a clean clone of `51aa553`
  (24.9 minutes at `66819a3` on the same lanes; runs/ci_time.rst).

Open, with its row in signoff/pending:

- Top IR drop (row `ren_top:ir`, 'tool:'): 2.082% on VSS at `u_slice0`'s terminal node, where
  the analysis draws the slice's whole 24.8 mW (VDD reads 1.967%, within the 2.0%); retried with
  the sign-off's version 1.6d on routes 23, 25 and 28. See runs/top_ir.rst.

Closed since route 25: the layer R and C. After three least-squares fits, whose M2 and M3 traded
capacitance from route to route, the check measures each layer's C from the extractor's own
segments. Rebuilt on the measured values (route 24), the slice's new netlist placed its register
array in another arrangement and stopped at global route; the cause was the placer reaching one
of two arrangements from the middle, which the scan chains then held, and the guide now starts
the first placement from route 23's arrangement (runs/route28.rst). Route 28 holds the slice
within 0.6% and the top within 4.6% (M2) of the values it was built with.

Known weaknesses, not rows of the sign-off:

- The top gave back slack on route 28: sign-off setup +21.7 ps and hold +7.4 ps, against +40.6
  and +11.4 ps on route 25, with the new slice and the top's values measured on route 26.
- The top's M2 holds its measured C by 4.6%, nearest the 5% bar; the top's wire moved off M2
  with the new slice (179,428 um against 190,448 um on route 27), and its C per um with it.
- The second reference for the input ports' hold lies within half the spread of its gaps to the
  unit's mean at SS and FF (0.4 ps on route 28, 9.5 ps on route 25), after the mean at SS; flat
  timing can read up to that much less hold at SS on a port path that only SS binds.
- The slice's placement depends on the guide, which is taken from route 23's placement; a netlist
  whose register array changes shape needs the guide written again (`make array-guide`).
- The slice's global route reads 57 tracks over the derated capacity (route 28; 187 on route
  23), so its detailed routing starts with overflow (the router leaves no violation). On route
  23, 155 of its 169 congested edges lay between y 80 and 120 um, where the slice's area pins are
  densest and beside the checkpoint macros' pin edges (runs/route24.rst).
- The top's global route reads 6 tracks over the derated capacity on route 28 (50 on route 25).
- The top's global route reads 39 ps worse than its routed slack (route 28; 77 ps on route 25),
  so its repair on global routes adds cells that the routes do not need. Its causes, read on
  route 23: the estimate gives the clock trunk, routed with double spacing, 23% to 85% more
  capacitance than extraction, so the slices' clock arrives about 70 ps later than routed; and
  the global routes are 11.7% longer than the detailed routes (runs/route24.rst).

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
| `make array-guide GUIDE_DB=... GUIDE_RUN=...` | writes the slice's register-array placement guide (flow/ren_slice/array_guide.tcl) from a placed slice database |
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
