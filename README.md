# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top routed: eight slices, the allocation column between slices 3 and 4, and the band under them](doc/images/ren_top_route.png)

**Not signed off.** The slice's whole sign-off gives SIGNOFF PASS. The top's gives SIGNOFF OPEN
with two rows open. The rename latency target is missed: a decode group of six branches leaves 8
cycles after its handshake, against at most 6, because each renamed group holds one checkpoint
and `dsp_` takes one group a cycle. The static IR drop reads 2.072% on VSS against the top's
2.0% at the one node where the analysis draws each slice's whole current. That row stands in
signoff/pending as a fault of the analysis ('tool:'), with the top's own cells at 0.896% and
0.877% by the own check `check-ir-share` standing in. The top passes every other check of the
layout, timing, function and DRC. Every own check passes, `check-layer-rc` among them: both
levels are built on each layer's capacitance measured from the extractor's own segments on an
earlier route, and hold it within 5% (route 29). **Release 1.3** is the layout of route 29,
released from commit `31501c1` as the best routed database and not signed off: `signoff run
--release` gives SIGNOFF PASS for the slice and SIGNOFF FAIL for the top on the IR drop and the
rename latency, every own check passes, and the hand-off views were built and read back
(runs/release.rst). Release 1.2 was the same layout from commit `3a1a739`, whose testbench
measured the rename latency of groups of up to four branches only. Releases 1.0 and 1.1 were the
layouts of routes 23 and 28.

The figures come from route 29, made from commit `dd6acdb` in a clean clone by
`make -k -j 2 signoff SIGNOFF_FLAGS=--record`: the slice of run `route29` and the top after its
timing ECO, `top_eco29`, with their whole sign-off runs (`build/signoff_slice`,
`build/signoff_top`) and own checks; the record is runs/route29.rst. Route 28's figures (release
1.1) are in runs/route28.rst. The release run of 1.2 rebuilt route 29 and reproduced every
recorded figure (runs/release.rst). A whole `make signoff` of a clean clone of `33ddaf9`
(run `signoff33ddaf9`, runs/latency_rebuild.rst) rebuilt the same layout and gave route 29's
figures again, the rename latency of every decode group, and the mutant and coverage figures of
the table. The latest, of a clean clone of `d8fe2d3` (run `signoffd8fe2d3`, same record), gave
those figures again but for the top's control mutants, 100.0%, where the sign-off set survivor
110 aside by its own rule and drew another. The release run of 1.3 gave the same layout figures again, its mutants and
coverage counting the design's own bench alone. The integration notes (doc/integration.rst)
describe release 1.3.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | top whole sign-off, bench `+test=workload`, route 29 |
| Rename latency, decode group in to renamed group out | <= 6 cycles | **missed**: 8 for a group of six branches, 7 for five, 6 for up to four | top whole sign-off of `33ddaf9` (run `signoff33ddaf9`), `+test=directed_b`, phase R7 |
| Mispredict to first correct-path group | <= 9 cycles | 8 | top whole sign-off, every bench run, route 29 |
| Size, 8 slices and the top | about 275,000 cells | 249,751 synthesized cells at both levels | top whole sign-off, `levels`, route 29 |
| Die area | slice <= 7,750 um2, top <= 96,800 um2 | 7,742.3 and 96,488.7 um2 | both whole sign-offs, `goals`, route 29 |
| Slice starting utilization | 62% | 61.8% | own check `check-utilization`, route 29 |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +51.8 ps, hold +11.2 ps | slice whole sign-off, route 29 |
| Slice clock skew and slew | <= 60 ps slew | skew 23.4 ps, slew 31.8 ps | slice whole sign-off, route 29 |
| Slice static IR drop | <= 1.0% | 0.828% | slice whole sign-off, route 29 |
| Top setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +14.7 ps, hold +11.9 ps | top whole sign-off, route 29 |
| Top clocks, slew, capacitance and port budgets | the sign-off's limits | pass (clock skew 54.3 ps, clock slew 48.4 ps) | top whole sign-off, route 29 |
| Top static IR drop | <= 2.0% | 1.957% VDD, 2.072% VSS at the slices' terminal nodes (VSS listed, 'tool:'); top's own cells 0.896% and 0.877% | top whole sign-off and own check `check-ir-share`, route 29 |
| Power, workload at 937 ps | none set | 231.2 mW (a slice 24.7 mW) | top whole sign-off, route 29 |
| Router, DRC and LVS | clean | 0 router violations, 0 DRC markers and LVS pass at both levels | both whole sign-offs, route 29 |
| SLVT share | <= 28% of cells | slice 3.34%, top 21.68% | own check `check-slvt-<level>`, route 29 |
| Top aspect ratio | about 4:1 | 3.76:1 (602.64 x 160.11 um) | top whole sign-off, route 29 |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels`, route 29 |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | setup +2.00 ps (func, SS), hold +7.24 ps (FF) | own check `flat-timing`, route 29 |
| R and C before routing against extraction, M2 to M7, each level | within 5% | pass: R within 0.1%; C measured by layer, slice within 1.1% on every layer, top within 3.8% (M2 -3.8%, M6 +3.2%) | own check `check-layer-rc`, route 29 |
| Stage WNS against sign-off WNS | within each stage's margin | pass: placement 43.2 ps (slice) against 44 ps, CTS 6.5 ps (top) against 21 ps; the other stages read worse than the sign-off | own check `check-stage-margins-<level>`, route 29 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 95.0%; top 93.3% and 95.0% | both whole sign-offs of `33ddaf9` (route 29's layout, run `signoff33ddaf9`) |
| Lines and branches covered | 90% | slice 98.8% and 97.3%; top 99.5% and 98.1% | both whole sign-offs of `33ddaf9`, run `signoff33ddaf9` |
| CI time on a clean clone | about 30 min, at most 60 | 19.2 min, passed (20.0 min at `6e51125`) | runs/ci_time.rst, commit `740ce44` |

## Status

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), constraints
  (doc/constraints.rst), design review (doc/design_review.rst), technology set-up
  (doc/technology.rst) and integration notes (doc/integration.rst), with a reference model
  (`make model`).
- The RTL of both levels at full size, `REGS_PER_SLICE = 44`, frozen at commit `0843e6d`
  (doc/plan.rst, *RTL freeze*), with one later change of logic (`8f59cfd`) that the failing
  bench run `reset_ports` called for: transfers are ignored until `dec_ready` first rises after
  reset. Commit `33ddaf9` changed a comment only.
- The testbench: twelve runs and the extra run `reset_ports`, which pass the sign-off's bench,
  coverage and mutants groups.
- The slice: SIGNOFF PASS, also under the release bars. The top: every check of its whole
  sign-off passes but the IR drop and rename latency rows.
- Top DRC: the two-cut via arrays at the checkpoint macros' M4 rails cleared the 108 markers of
  M4.W.3 that route 19 read.
- The layout flow with each level's own layer R and C, measured by layer on an earlier route
  and held within 5% on route 29 at both levels (`check-layer-rc`), stage margins derived from
  the sign-off that each stage's repair closes to and that hold at both levels, a placement
  guide for the slice's register array (`make array-guide`), setup and design repair on the
  top's global routes, and a scripted timing ECO on the top's routed wires (`make top-eco`) that
  also times every port delay from the whole unit's mean clock arrival, as flat timing counts
  it. The top reads +4.5 ps routed before its ECO and +13.4 ps after it in the flow's report,
  +14.7 ps at sign-off (route 29), where it read -103.3 ps routed on route 15.
- The slice's checkpoint macros clocked from a tap of the register tree through a buffer at
  their clock pins, no later than the registers' mean: 82 hold buffers at the macros where route
  28 had 704 (the buffer had stood 79 um from the pins), 1,001 cells fewer in the slice.
- The top's global route converges before its repair (0 tracks over on route 29) with M2 to M5
  closed in the strip between the core's north edge and the die's, where the router had run the
  slices' buses to the column and converged or not by chance (runs/route29.rst).
- The supply interface of runs/top_ir.rst: slice straps of 0.408 um, the top's M6 and M7 every
  5.4 um and M8 every 10.8 um.
- Flat timing, scan shift, utilization, channels, SLVT share, stage margins and the IR share of
  the top's cells.
- Hand-off views of both levels (`make handoff`), each read back, built in the release clone.
- Releases 1.0 (route 23), 1.1 (route 28), 1.2 and 1.3 (route 29) from clean checkouts (`make -k
  signoff SIGNOFF_FLAGS=--release`, then `make own-checks` and `make handoff`), not signed off
  (runs/release.rst).
- DRC of route 29 on further draws of windows: the sign-off's deck checks a draw of 10 um
  windows (36 of the slice's 78, 208 of the top's 1,037). Further draws found no judged marker:
  four at each level on release 1.2 and the rebuild at `33ddaf9`, and nine of the slice on the
  rebuild at `d8fe2d3`. Counted by `flow/scripts/drc_window_cover.py`, the slice's ten draws
  checked 75 of its 78 windows and the top's five 445 of its 1,037 (runs/release.rst, *Further
  DRC draws*).
- CI in three lanes side by side (`.ci/run`): 19.2 minutes on a clean clone of `740ce44`
  (20.0 minutes at `6e51125` on the same lanes; runs/ci_time.rst).

Open, with its row in signoff/pending:

- Rename latency (row `ren_top:goals:bench_max_rename_latency`): a decode group of six branches
  leaves completely 8 cycles after its handshake, and one of five in 7, against at most 6. Each
  renamed group holds at most one checkpoint and `dsp_` takes one renamed group a cycle, so a
  group of n branches leaves in n parts in cycles 3 to n + 2. The design is kept: 6 cycles for
  six branches would need the first part on `dsp_` in cycle 1, or more than one checkpoint or
  renamed group a cycle.

- Top IR drop (row `ren_top:ir`, 'tool:'): 2.072% on VSS at `u_slice0`'s terminal node, where
  the analysis draws the slice's whole 24.7 mW (VDD reads 1.957%, within the 2.0%); retried with
  the sign-off's version 1.6d on routes 23, 25, 28 (again on 2026-12-22: 2.082%) and 29 (again in
  its rebuild from `f785480`, in the release run of 1.2 and in the runs at `33ddaf9` and
  `d8fe2d3` on 2026-12-23: 2.0719% both). See runs/top_ir.rst.

Closed since route 25: the layer R and C. After three least-squares fits, whose M2 and M3 traded
capacitance from route to route, the check measures each layer's C from the extractor's own
segments. Rebuilt on the measured values (route 24), the slice's new netlist placed its register
array in another arrangement and stopped at global route; the cause was the placer reaching one
of two arrangements from the middle, which the scan chains then held, and the guide now starts
the first placement from route 23's arrangement (runs/route28.rst). Route 28 holds the slice
within 0.6% and the top within 4.6% (M2) of the values it was built with.

Known weaknesses, not rows of the sign-off:

- The sign-off's DRC runs its deck on a draw of windows, not on the whole die. On route 29's
  layout, 592 of the top's 1,037 windows (57% of the die) and three of the slice's 78, which
  lie over its checkpoint macros, were drawn by none of the draws run, and have not been checked
  by the deck.
- The top's sign-off setup is +14.7 ps on route 29 (+21.7 ps on route 28, +40.6 ps on route 25),
  and flat timing's setup +2.00 ps (route 28: +12.83 ps), on the input `dec_group[146]` to
  `u_decode.parity_error`, less than the +10.6 ps that the top's repair read with its own
  reference to the unit's mean; the difference was not traced further. That path carries four
  hold buffers (93 ps at SS) from the hold repair on the input's stem ahead of its input buffer.
  Their hold end is `u_decode.skid_slots[146]`, which reads +28.5 ps at FF in the top's timing
  and +41.7 ps in flat timing. One buffer could go, but flat timing's next paths, from
  `dsp_ready` at +4.5 and +9.4 ps, would then bind, for about 2.5 ps of gain
  (runs/route29.rst, *The hold buffers on the flat path's input stem*). The top's layout moves
  by tens of picoseconds with small changes of the slice's views (an experiment's top routed at
  -48.1 ps before its ECO; runs/route29.rst).
- The slice's placement stage reads 43.2 ps more setup than its sign-off (route 29), against the
  44 ps margin that its repair closes to; the sign-off fell from +55.5 to +51.8 ps on the same
  placement.
- The layer C measured on the top moves by up to 4% between routes of the same values (M2 +4.6%
  on route 28, -3.8% on route 29).
- The second reference for the port delays lies within half the spread of its gaps to the
  unit's mean at SS and FF (0.1 ps on route 29, 0.4 ps on route 28, 9.5 ps on route 25).
- The slice's placement depends on the guide, which is taken from route 23's placement; a netlist
  whose register array changes shape needs the guide written again (`make array-guide`).
- The slice's global route reads 61 tracks over the derated capacity, and 70 after its repair
  (route 29; 57 on route 28, 187 on route 23), so its detailed routing starts with overflow (the
  router leaves no violation). Most of it lies in the gcell row under the bottom of
  `u_ram_free`'s pin edge, where the nets to its 208 M4 pins, one every 0.096 um from the
  macro's bottom corner up, cross from the logic below; an experiment's routing stopped there
  with two violations (runs/route29.rst). More global routing rounds and a longer placement did
  not remove it, and neither did channels cleared in front of the pin face and under its corner
  (86 tracks, the overflow moved outwards) nor a density limit there (the placement check stops
  on the taps under it; runs/route29.rst, *The slice's overflow at the free-bit macro's pin
  face*). The cells there fill 62% of it, less than the core's mean. Lowering the macro so that
  its data pins face their loads raised the first global route's overflow to 176 tracks.
- The top's global route reads 9 tracks over the derated capacity after its repair on route 29
  (0 before it; 6 after it on route 28).
- The top's global route reads 84 ps worse than its routed slack (route 29; 39 ps on route 28),
  so its repair on global routes adds cells that the routes do not need. Its causes, read on
  route 23: the estimate gives the clock trunk, routed with double spacing, 23% to 85% more
  capacitance than extraction, so the slices' clock arrives about 70 ps later than routed; and
  the global routes are 11.7% longer than the detailed routes (runs/route24.rst).

- The top's mutant runs leave two survivors (route 29's rebuild). One inverts a test of the
  allocation buffer's `pop_for_room` in the copy for a room of seven, which the buffer of six
  never reaches: a k-induction proof outside the repository, a room monitor over every run and
  a sweep over each copy of the test show it equivalent. The other holds a free-bit macro's read
  enable at 1. It and the slice's survivors 9 and 92 and the top's 110 are proved equivalent by
  induction at the scope of the slice's checkpoint logic, each under one assumption on the
  slice's inputs that the top's RTL holds by reading but that was not proved there, and for 92
  and the read enable with a last step in the register logic read, not proved; none is proved
  at a port of the top. The slice's 94 (control) is caught by a phase of `regport` added for it,
  whose coverage of the case rests on the order in which registers are handed out
  (runs/mutant_bench.rst).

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
