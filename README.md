# Piombino-REN

Piombino-REN is the integer register rename unit of the server core. It renames six
instructions a cycle onto 352 physical registers and releases a register before its
redefiner commits once no consumer, branch or exception-capable instruction can still need
it. It is built in the ASAP7 kit for `core_clk` at 1.067 GHz (937 ps) as one top level,
`ren_top`, and eight copies of the hardened slice `ren_slice`, each owning 44 registers and
two 64x64 checkpoint macros (16 in all).

![ren_top routed, eight slices and the allocation column](doc/images/ren_top_route.png)

**Not signed off.** The slice is signed off: its whole sign-off run gives SIGNOFF PASS. The top
meets setup and hold at every corner and mode after a scripted timing ECO on its routed wires,
and its last whole sign-off run gives SIGNOFF OPEN: 28 checks pass, DRC, LVS, equivalence,
mutants and coverage among them, and static IR drop, listed in signoff/pending, is open (see
*Status*). Figures below come from the layouts made at commit `145a8f4`, signed off with the
configuration of commit `988b161`, and from the runs named beside them; the records are in runs/.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rename rate, sustained workload | >= 5.95 a cycle | 6.000 | sign-off bench, `+test=workload` |
| Rename latency, groups of up to four branches | <= 6 cycles | 6 | sign-off bench, every run |
| Mispredict to first correct-path group | <= 9 cycles | 8 | sign-off bench, every run |
| Size, 8 slices and the top | about 275,000 cells | 252,497 synthesized cells at both levels | top whole sign-off, `levels` |
| Slice starting utilization | 62% | 61.9% | own check `check-utilization` |
| Slice setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +41.8 ps, hold +13.7 ps | slice whole sign-off (`build/signoff_slice`) |
| Slice clock slew | <= 60 ps | 31.9 ps | slice whole sign-off |
| Slice static IR drop | <= 1.0% | 0.87% | slice whole sign-off |
| Top setup and hold, extracted, SS/TT/FF, both modes | no violation | setup +13.8 ps (SS), hold +4.9 ps (FF) | top whole sign-off (`build/signoff_top2`) |
| Top clocks, slew, capacitance and port budgets | the sign-off's limits | pass (clock skew 59.3 ps, clock slew 35.0 ps) | top whole sign-off |
| Top static IR drop | <= 2.0% | 6.95% VDD, 7.28% VSS at the slices' current nodes; 2.14% and 2.04% at the top's own cells | top whole sign-off |
| Power, workload at 937 ps | none set | 231.3 mW (the slices 198.2 mW) | top whole sign-off |
| Router, DRC and LVS | clean | 0 violations, DRC and LVS pass at both levels | both whole sign-offs |
| SLVT share | <= 28% of cells | slice 3.31%, top 11.24% | own check `check-slvt-<level>` |
| Top aspect ratio | about 4:1 | 3.66:1 (586.7 x 160.1 um) | runs/top_route3.rst |
| Channels between slices | <= 12 um | 10.8 um | own check `check-channels` |
| R and C before routing against extraction, M2 to M7 | within 5% | open: up to +55.6% R (M2), -12.9% C (M4), +13.2% C (M6) | own check `check-layer-rc` |
| Stage WNS against sign-off WNS | within each stage's margin | both levels within | own check `check-stage-margins-<level>` |
| Flat timing across the hierarchy, SS and FF, both modes | no violation | -19.75 ps on one endpoint (func, SS); hold +5.43 ps at FF | own check `flat-timing` |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 90%; top 93.3% and 100% | both whole sign-offs |
| Lines and branches covered | 90% | slice 98.8% and 97.3%; top 99.4% and 97.8% | both whole sign-offs |

## Status

Closed:

- The specification (doc/plan.rst), interface (doc/interface.rst), constraints
  (doc/constraints.rst) and design review (doc/design_review.rst), with a reference model
  (`make model`).
- The RTL of both levels at full size, `REGS_PER_SLICE = 44`. **The RTL is frozen at commit
  `0843e6d`** (doc/plan.rst, *RTL freeze*); a later change needs a reason from a report, a
  review or a failing test.
- The testbench: twelve runs that pass the sign-off's bench, coverage and mutants groups.
- The slice: whole sign-off SIGNOFF PASS (27 checks passed, the rest not applicable).
- Both levels through clock tree, routing, fill and GDS with no router violation; the top's
  timing ECO (`make top-eco`, runs/top_route3.rst) closes setup and hold at the top.
- The top's whole sign-off: SIGNOFF OPEN, every check but IR drop passes (`build/signoff_top2`).
  A first whole run had also failed equivalence and RTL on the slices' scan inputs, which the
  configuration now holds at 0 with `scan_en`.
- Equivalence of both routed netlists to the RTL (`make equiv`), scan shift through every chain
  of both levels, utilization, channels, SLVT share and stage margins, and the CI gate on the
  routed flow.

Open, each with its row in signoff/pending:

- Static IR drop at the top (row `ren_top:ir`). The sign-off draws each slice's whole current
  at one node of the slice's middle M5 strap, which reads 6.95% on VDD and 7.28% on VSS; away
  from those nodes the top's own cells still read 2.14% and 2.04% against 2.0%, in the
  allocation column. The top's grid needs more metal over the column and the slices.
- Flat timing (row `flat_timing`): one endpoint misses by 19.75 ps at SS in `func`, because the
  port budgets' reference register moves into a slice when the slices' registers are counted.
- The technology set-up still takes the kit's layer R and C, which miss the values fitted on
  both levels' routed nets by more than 5% (row `layer_rc`).
- CI (`.ci/run`) takes over two hours on four cores, over the 30-minute aim, mostly in mutants,
  routing and the top's ECO.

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
