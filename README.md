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

The picture is the routed and filled final database of the second full pass
(M1, M2 and M5 to M9 hidden): the four write-combining macros in the south
centre as two facing pairs, the eight summary banks at the south-west and
south-east corners, the coverage lane in the north, and the routes down the
channels to the W register in the band under the macros. The placed database
is `runs/layout_placed.png`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. The RTL is that of commit 0b6a5bb (frozen).
The routed figures come from the second full pass (runs/full_pass_2.rst): a
clean clone built with the flow of commit 7702891 and judged by
`make signoff`, and a second clone at commit b820443, whose routed repair
stage routes in a session of its own, which redid the stages from the routed
repair on and was judged by a whole `signoff run --record` (runs/signoff.csv).
The two gave the same timing, power and IR figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 2,348 (one lane) | 2,325 | `signoff` bench, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 53,476 logic cells (57,270 in all) with LANES = 1 | synthesis; sizing in runs/lanes_sizing.rst |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09%, 1.3026 (core 189.216 x 145.260 um) | floorplan stage, runs/pnr_place_3.rst |
| Setup, func and shift, SS and FF, extracted | met | +7.8 ps (func, SS), the worst of both modes | `signoff` slack, runs/full_pass_2.rst |
| Hold, func and shift, SS and FF, extracted | met | -36.9 ps (func, FF), -53.9 ps (shift, FF) (open) | `signoff` slack, runs/full_pass_2.rst |
| Clock insertion delay | 350 ps | 229 to 400 ps at SS, 491 of 8,006 sinks over (open); 144 to 286 ps at FF | `scripts/clock_insertion.tcl` on the final database, runs/full_pass_2.rst |
| Clock slew at register pins | 60 ps at TT | one pin at 196.5 ps (open) | `signoff` clocks, runs/full_pass_2.rst |
| Electrical slew | 320 ps | 58 pins over at SS, worst 467 ps (open) | `signoff` electrical, runs/full_pass_2.rst |
| Routing rules, DRC, LVS | no error beyond a stock block's | pass: 0 rule violations, shorts and opens; no DRC marker beyond a stock block's; 74,444 nets traced | `signoff` routing, drc, lvs, runs/full_pass_2.rst section 8 |
| Static IR drop | 3% per rail | 1.57% VDD, 2.50% VSS | `signoff` ir, runs/full_pass_2.rst |
| Macro power in the power run | 19.6 mW | 19.62 mW (42.74 mW in all at TT) | `signoff` power, runs/full_pass_2.rst |
| Idle over workload standard-cell power | 15% | 9.49% (2.194 mW idle, 23.109 mW workload, TT with sign-off's SPEF) | `make idle_power`, runs/full_pass_2.rst |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff` mutants, `scripts/mutant_equiv.sh` (runs/mutants_survivors.rst) |
| Equivalence, gate-level simulation | pass | pass | `signoff` equiv, gatesim, runs/full_pass_2.rst |
| SLVT instances | none | none; RVT 79.1%, LVT 20.9% of 73,103 cells | `make vt_mix`, runs/full_pass_2.rst |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops); shift simulation passes on the final netlist (8,219 flops) | `make scan_shift_sim`, runs/full_pass_2.rst |
| No control output unknown after reset | none | none (synthesized and final netlists) | `make four_state_sim`, runs/full_pass_2.rst |
| Utilization at the end | reported | 61.79% | `make utilization`, runs/full_pass_2.rst |


## Status

The design is not signed off. The whole `signoff run` on the final database
ended SIGNOFF FAIL only because the pending list then still held a setup row
with no miss under it; with this commit's pending list, slack, clocks,
electrical and goals, run again on the same database, are each OPEN (open
items only) and every other group passed, which is SIGNOFF OPEN, not a pass. Closed: the RTL
at full size with LANES set by the sizing rule, the self-checking testbench
with eleven runs, coverage and mutants in CI, the specification, interface and
review documents, the constraints of both modes, synthesis, the floorplan,
power grid, placement, scan stitching, the hand-built clock root, global and
detailed routing, the routed repair, fill and GDS, and these sign-off groups on
the routed database: setup in every mode and corner, routing, DRC, LVS, IR drop
on both rails, power with the stated macro figures, equivalence, gate-level
simulation, crossings, structure, grid, macros, placement, parasitics, corners,
constraints, exceptions and SDC. `make signoff` ran from a clean clone to a
verdict, and the five target scripts pass on the final database
(runs/full_pass_2.rst). The RTL is frozen at commit 0b6a5bb.

Open, each listed in `signoff/pending` with its figure:

- Hold misses by up to 53.9 ps at FF (shift) and 36.9 ps (func), in the
  packer. The routed repair stage repairs hold on the routed database and then
  routes every net again, the clock nets too, which moves the arrivals it had
  repaired against. Keeping the clock wires through that reroute, or a hold
  repair after it, is the next work.
- Clock insertion reaches 400 ps at SS in the flush and the packer, against
  350 (runs/cts_tree_2.rst gives the trials); one packer clock pin has a
  196.5 ps slew against 60 ps, and 58 pins break the 320 ps slew limit, among
  them the scan enable at the register-level gate clones.
- One mutant survives, the merge gate's clear term inverted.
  `scripts/mutant_equiv.sh` proves by k-induction that it changes no output of
  the merge unit (runs/mutants_survivors.rst). IDLE after a core reset and the
  W rate after a stall are stated in the interface specification and checked
  by the `core_reset` and `backpressure` runs.
- The two reset synchronizers' flops have asynchronous inputs and stay out of
  the scan chains.


## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs, in order:

| Step | What runs |
|---|---|
| function | `signoff run signoff/vanikoro_bin.toml --only lock,design,bench,mutants,coverage` |
| flow | synthesis (ORFS), floorplan, pins, macros, taps, power grid, scan swap, placement, scan stitch |
| placed checks | `flow/pnr/check_placed.tcl` in both modes, and its failing case |
| early | `signoff run --early` on the stitched database |
| floorplan | `scripts/check_floorplan.tcl`, and its failing case |

`make signoff` rebuilds everything from a clean checkout to GDS, measures the
clock insertion delay, then runs the full `signoff run` and the project's own
target scripts (`make targets`); `SIGNOFF_ARGS=--record` records the run in
`runs/signoff.csv`. Each stage has its own make target (`make synth`,
`make floorplan` to `make scan_stitch`, `make place_timing`, `make cts`,
`make groute`, `make droute`, `make eco`, `make finish`, `make gds`), saves a
database under `build/`,
and is redone only when the content of its inputs changes. OpenROAD runs are
pinned to 8 threads. `make pictures` writes the two layout pictures in `runs/` from the
stitched and the final database.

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
| `tests/cases/` | bad inputs on which the project's checks are seen to fail |
