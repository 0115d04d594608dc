# Vanikoro-BIN

Vanikoro-BIN is the tile binner of a mobile GPU geometry front end. It takes
one set-up primitive a cycle, finds the 32x32-pixel tiles that the primitive
may touch, and appends it to a shared stream as a header and one 64-bit tile
mask per covered 8x8-tile group. It keeps per-tile summary bitmaps, one bit per
64-primitive chunk, and at the end of each batch of up to 1,024 primitives it
writes the summaries and a chunk-offset table over a 256-bit AXI4 write
master. The block is one flat level, `vanikoro_bin`, on ASAP7 with RVT and LVT
cells only, at 900 MHz, with 12 SRAM macros.

![Routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of the third full pass
(M1, M2 and M5 to M9 hidden): the four write-combining macros in the south
centre as two facing pairs, the eight summary banks at the south-west and
south-east corners, the coverage lane in the north, and the routes down the
channels to the W register in the band under the macros. The placed database
is `runs/layout_placed.png`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. The RTL is that of commit 0b6a5bb (frozen).
The routed figures come from the third full pass (runs/full_pass_3.rst): a
clean clone that built every stage with `make` (the flow of commit b3932ad)
and ran `make signoff`, followed by a whole `signoff run --record` on the same
databases with the views and pending list of commit b64d79e
(runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 2,348 (one lane) | 2,325 | `signoff` bench, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 53,476 logic cells (57,270 in all) with LANES = 1 | synthesis; sizing in runs/lanes_sizing.rst |
| Die area at the frozen outline | 30,449 to 30,451 um2 | 30,450.0 um2 (197.856 x 153.900 um) | `signoff` goals |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09%, 1.3026 (core 189.216 x 145.260 um) | floorplan stage, `make utilization` |
| Setup, func and shift, SS, TT and FF, extracted | met | +27.7 ps (func, SS) at worst; shift +949 ps | `signoff` slack, runs/full_pass_3.rst |
| Hold, func, SS, TT and FF, extracted | met | +5.4 ps (FF) at worst | `signoff` slack |
| Hold, shift, SS, TT and FF, extracted | met | -21.8 ps (FF), -13.3 ps (TT), -0.8 ps (SS), scan inputs to the chain heads only (open) | `signoff` slack |
| Clock insertion delay | 350 ps | 229 to 397 ps at SS, 470 of 8,006 sinks over (open); 144 to 286 ps at FF | `scripts/clock_insertion.tcl` on the final database |
| Clock skew, core_clk | reported | 163 ps at SS (sign-off); 168 ps over all sinks at SS | `signoff` clocks, `scripts/clock_insertion.tcl` |
| Clock slew at register pins | 60 ps at TT | 38.4 ps at worst | `signoff` clocks |
| Electrical slew, capacitance, fanout | Liberty and SDC limits | pass | `signoff` electrical |
| Routing rules, DRC, LVS | no error beyond a stock block's | pass: 0 rule violations, shorts and opens of 73,913 signal nets; no DRC marker beyond a stock block's | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.60% VDD, 2.58% VSS | `signoff` ir |
| Macro power in the power run | 19.6 mW | 19.63 mW (42.70 mW in all at TT, 5.32 mW of it in the clock network) | `signoff` power |
| Idle over workload standard-cell power | 15% | 9.51% (2.194 mW idle, 23.067 mW workload, TT with sign-off's SPEF) | `make idle_power` |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff` mutants, `scripts/mutant_equiv.sh` (runs/mutants_survivors.rst) |
| Equivalence, gate-level simulation | pass | pass | `signoff` equiv, gatesim |
| SLVT instances | none | none; RVT 78.9%, LVT 21.1% of 72,574 cells by count (57.3% and 42.7% by area) | `make vt_mix` |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops); shift simulation passes on the final netlist (8,219 flops) | `make scan_shift_sim` |
| No control output unknown after reset | none | none (synthesized and final netlists) | `make four_state_sim` |
| Utilization at the end | reported | 61.93% (72,574 cells, 13,615 of them hold buffers) | `make utilization`, runs/full_pass_3.rst |

## Status

The design is not signed off. The whole `signoff run` on the third pass's
final database ends SIGNOFF OPEN: every group passes except slack, whose only
misses are the shift-mode hold of the scan inputs, and that item is in
`signoff/pending`. Closed: the RTL at full size with LANES set by the sizing
rule, the self-checking testbench, coverage and mutants, the specification,
interface, integration and review documents, the constraints of both modes,
synthesis, the floorplan, power grid, placement, scan stitching, the clock
tree, global and detailed routing, the routed repair and the hold repair after
the last route, fill and GDS, the hand-off views, and these sign-off groups on
the routed database: setup in every mode and corner, func hold in every
corner, clocks, electrical, routing, DRC, LVS, IR drop on both rails, power
with the stated macro figures, equivalence, gate-level simulation, crossings,
structure, grid, macros, placement, parasitics, corners, constraints,
exceptions, SDC, goals and the rebuilt views. The five target scripts pass on
the final database. The RTL is frozen at commit 0b6a5bb.

Open (the first two are the rows of `signoff/pending`, with their figures):

- Shift-mode hold from the scan inputs to the chain heads: -21.8 ps at FF
  (7 endpoints), -13.3 ps at TT and -0.8 ps at SS. The routed repairs read the
  constraints before the parasitics, so the port delays counted from a later
  reference register than sign-off's. Since the release, the repair stage
  reads them after the extraction. Run as a scripted hold repair on the
  release database, it left one scan input 0.09 ps short at FF and met SS and
  TT (runs/full_pass_3.rst, section 8); the change has not yet run through a
  whole `make signoff`.
- Clock insertion reaches 397 ps at SS against 350, in the flush and the
  packer. Three tree designs have missed it (runs/cts_tree_2.rst,
  runs/full_pass_3.rst): the hand-built root with split gates (400 ps), wide
  wires above the leaves (397 ps), and the tree builder's root buffers removed
  with the long branch nets split (392 ps on the detailed route).
- The scan chains are stitched by place, not by clock branch, and carry no
  lockup latch; their links are repaired for hold instead.
- The hold repair still takes 13,615 buffers over the stages: 6,201 at the
  tree and 5,411 after the first detailed route, where extraction reads the
  flush's branch 47 ps later than the tree stage does.
- One mutant survives, the merge gate's clear term inverted.
  `scripts/mutant_equiv.sh` proves by k-induction that it changes no output of
  the merge unit (runs/mutants_survivors.rst). IDLE after a core reset and the
  W rate after a stall are stated in the interface specification and checked
  by the `core_reset` and `backpressure` runs.
- The two reset synchronizers' flops have asynchronous inputs and stay out of
  the scan chains.

## Hand-off views

`make handoff` builds the views that chip integration takes, under
`build/handoff/`, from the final database: the routed GDS, an abstract LEF with
the M8 and M9 supply pins, Liberty timing models at SS, TT and FF (one session
a corner), netlists with and without the physical cells, the SPEF of each
sign-off corner, and the constraints of both modes as committed and as
written from the final database. The LEF and the three Liberty models are
committed under `views/`, and sign-off's rebuilt check holds them equal to a
fresh build. The integration notes (doc/integration.rst) give the pin map,
port budgets, clocks, resets, supplies and the state of every check. The
deliverables beside the views are the sign-off configuration
(`signoff/vanikoro_bin.toml` with its locked limits) and the cell list of the
kit that the flow uses (`flow/setup_kit.tcl`, which writes `build/kit/`).

## Release 1.0

The figures of this README are those of release 1.0. The one later change to
the flow, the order in which the routed repair stage reads the constraints,
is described under Status.

Release 1.0 is the commit tagged `v1.0`. Its flow is that of commit b3932ad,
which the third full pass built from a clean clone with `make signoff`
(runs/full_pass_3.rst); the release commit adds to it only the views that
this pass built, its pending list, documents and records. The whole
`signoff run` on that pass ended SIGNOFF OPEN, and `signoff run --release`
on the same databases, recorded in runs/full_pass_3.rst, did not pass its
bars, since an item is open.

Signed off: nothing, as a whole; the block is not signed off. Every sign-off
check passes on the release database except slack, and the five target
scripts pass. Not signed off, each an open row of `signoff/pending`:

| Pending row | Figure | Cause |
|---|---|---|
| `vanikoro_bin:slack:hold/shift/*` | -21.8 ps at FF, -13.3 ps at TT, -0.8 ps at SS (7 endpoints at FF) | scan inputs to the chain heads, timed in the routed repairs from a later reference register than sign-off's |
| `clock_insertion` | 397.4 ps at SS against 350 ps (470 of 8,006 sinks over); 286.3 ps at FF | the flush and packer branch nets route far longer than the tree stage estimates; three tree designs missed it |

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs, in order:

| Step | What runs |
|---|---|
| function | `signoff run signoff/vanikoro_bin.toml --only lock,design,bench,mutants,coverage` |
| mutant proof | `scripts/mutant_equiv.sh`, and its failing case |
| flow | synthesis (ORFS), floorplan, pins, macros, taps, power grid, scan swap, placement, scan stitch |
| placed checks | `flow/pnr/check_placed.tcl` in both modes, and its failing case |
| early | `signoff run --early` on the stitched database |
| floorplan | `scripts/check_floorplan.tcl`, and its failing case |

`make signoff` rebuilds everything from a clean checkout to GDS, measures the
clock insertion delay, then runs the full `signoff run` and the project's own
target scripts (`make targets`); `SIGNOFF_ARGS=--record` records the run in
`runs/signoff.csv`. Each stage has its own make target (`make synth`,
`make floorplan` to `make scan_stitch`, `make place_timing`, `make cts`,
`make groute`, `make droute`, `make eco`, `make hold_eco`, `make finish`,
`make gds`), saves a database under `build/`, and is redone only when the
content of its inputs changes. OpenROAD runs are pinned to 8 threads.
`make pictures` writes the two layout pictures in `runs/` from the stitched
and the final database. `make handoff` builds the hand-off views from the
final database (section "Hand-off views").

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts, asap7 platform | synthesis flow and the kit views |
| OpenROAD, OpenSTA | the project's physical stages and timing scripts |
| Yosys (with slang) | synthesis |
| Verilator | the testbench |
| Icarus Verilog | the four-state reset simulation and the scan shift simulation |
| KLayout | GDS streaming |
| SymbiYosys, Yices | the equivalence proof of the surviving mutant |

`scripts/install_tools.sh` installs the Debian packages among them and stops
on a tool that has no package.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two SRAM macros, with the LEF pins |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | the SDC files, one per mode |
| `flow/` | kit set-up, synthesis settings, derived macro views, physical stages |
| `scripts/` | CI, the project's target scripts and checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
| `views/` | the block's abstract LEF and Liberty models, generated by `make handoff` |
| `tests/cases/` | bad inputs on which the project's checks are seen to fail |
