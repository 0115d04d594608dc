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

The picture is the routed and filled final database of release 1.0.1, as
rebuilt from a clean clone of commit c0eab9f (runs/hold_census_1.rst),
written by `make pictures` with M1, M2 and M5 to M9 hidden. It marks the
clock tree's upper levels (root buffers, unit gates, the rebuilt tree buffers
and the macro clock buffers) and the nets they drive; 1.0.1 has no lockup
latch. The four write-combining macros stand in the south centre as two
facing pairs and the eight summary banks at the south-west and south-east
corners. The placed database, with its cells coloured by unit, is
`runs/layout_placed.png`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. The RTL is that of commit 0b6a5bb (frozen).
The routed figures are those of release 1.0.1 (commit c0eab9f), from the
fifth full pass (runs/full_pass_5.rst): a clean clone that built every stage
with `make` (the flow of commit 68bba38) and ran `make signoff`, followed by
a whole `signoff run --record` on the same databases with the views of commit
7d8d0e2 (runs/signoff.csv). The flow at the head of `main` is that of the
release 1.1 work (section "Releases"), which has run to global route only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 2,348 (one lane) | 2,325 | `signoff` bench, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 53,476 logic cells (57,270 in all) with LANES = 1 | synthesis; sizing in runs/lanes_sizing.rst |
| Die area at the frozen outline | 30,449 to 30,451 um2 | 30,450.0 um2 (197.856 x 153.900 um) | `signoff` goals |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09%, 1.3026 (core 189.216 x 145.260 um) | floorplan stage, `make utilization` |
| Setup, func and shift, SS, TT and FF, extracted | met | +10.1 ps (func, SS) at worst; shift +947.9 ps | `signoff` slack, runs/full_pass_5.rst section 6 |
| Hold, func, SS, TT and FF, extracted | met | +8.2 ps (FF) at worst | `signoff` slack |
| Hold, shift, SS, TT and FF, extracted | met | +8.2 ps (FF) at worst; chain links +12.3 ps (TT) at worst | `signoff` slack |
| Clock insertion delay | 350 ps | 189.8 to 301.4 ps at SS (none over); 214.1 ps at FF at worst | `scripts/clock_insertion.tcl` on the final database |
| Clock skew, core_clk | reported | 107.2 ps at SS (sign-off); 111.5 ps over all sinks at SS | `signoff` clocks, `scripts/clock_insertion.tcl` |
| Clock slew at register pins | 60 ps at TT | 44.3 ps at worst | `signoff` clocks |
| Electrical slew, capacitance, fanout | Liberty and SDC limits | pass; worst slew 295.3 ps at SS against 320 | `signoff` electrical |
| Routing rules, DRC, LVS | no error beyond a stock block's | pass: 0 rule violations, shorts and opens of 69,085 signal nets; no DRC marker beyond a stock block's | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.53% VDD, 2.61% VSS | `signoff` ir |
| Macro power in the power run | 19.6 mW | 19.62 mW (41.94 mW in all at TT, 4.85 mW of it in the clock network) | `signoff` power |
| Idle over workload standard-cell power | 15% | 8.53% (1.904 mW idle, 22.311 mW workload, TT with sign-off's SPEF) | `make idle_power` |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff` mutants, `scripts/mutant_equiv.sh` (runs/mutants_survivors.rst) |
| Equivalence, gate-level simulation | pass | pass | `signoff` equiv, gatesim |
| SLVT instances | none | none; RVT 77.4%, LVT 22.6% of 67,746 cells by count (55.7% and 44.3% by area) | `make vt_mix` |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops); shift simulation passes on the final netlist (8,219 flops) | `make scan_shift_sim` |
| No control output unknown after reset | none | none (synthesized and final netlists) | `make four_state_sim` |
| Utilization at the end | reported | 60.63% (72,685 cells, 8,861 of them hold buffers) | `make utilization`, runs/full_pass_5.rst |

## Status

Release 1.0.1 is signed off. The whole `signoff run --record` on the fifth
pass's final database ended SIGNOFF PASS (28 groups passed; lock, frozen,
antenna, levels, faults and record not applicable, the lock because the
clone has no locked limits beside it; runs/full_pass_5.rst, section 8), and
`signoff lock` in the repository passed. Closed: the RTL at full size with
LANES set by the sizing rule, the self-checking testbench, coverage and mutants, the
specification, interface, integration and review documents, the constraints
of both modes, synthesis, the floorplan, power grid, placement, scan
stitching, the clock tree (insertion within 350 ps at SS and FF), global and
detailed routing, the routed repair and the hold repair after the last route,
the route-fix stage, fill and GDS, the hand-off views, and every sign-off
group on the routed database. The five target scripts pass on the final
database. The RTL is frozen at commit 0b6a5bb. `signoff/pending` is empty.

Release 1.1 (hold, skew and area recovery) is in progress and not signed
off. Its flow changes are committed and have run, on the same synthesis and
placement, to global route only (runs/hold_recovery_1.rst, trial 5):

- Every repair stage times the same hold checks, chain links and scan inputs
  included, with one 10 ps margin.
- Each macro clock pin has a tap of its own. The summary banks' write clocks
  hang on a clone of the merge gate at the root, the write-combining clocks
  one level above the leaf feed, and the banks' read clocks stay at the leaf
  feed.
- The scan chains are stitched by clock root and gate group, then by place.
  The tree stage orders each run under one root by its leaf groups' clock
  arrival and puts a lockup latch on each of the 23 links left between
  roots. The scan shift simulation passes through them on the tree-stage
  netlist.
- `make hold_census` classes every hold buffer of the final database by
  its endpoint. The Liberty models carry their supply pins as `pg_pin`
  groups with a `voltage_map`.

At global route this gives 1,772 hold buffers against 4,973 in 1.0.1, with
setup at -28.3 ps at SS (-18.5 ps in 1.0.1) for the routed repair to take.
Its first detailed route ended with 0 violations, -5.3 ps of setup at SS
and -6.1 ps of hold at FF on the extraction, and the routed repair added 187
hold buffers (3,746 in 1.0.1). After the second route hold needed no more
buffers (1,959 in all, 8,866 in 1.0.1), and setup missed by 3.0 ps at SS at
two packer registers; the hold repair stage now repairs such setup misses too
(one Vt swap on a copy of that database), but the route after it has not been
run. Not yet run on the flow at the head of `main`: the route after the hold
repair, the route fix, sign-off and the release run. The table of section "Releases" gives the release 1.1 targets
against 1.0.1.

Open in release 1.0.1, and known weaknesses:

- The scan chains are stitched by place, not by clock branch, and carry no
  lockup latch. Of the 8,203 chain links, 1,123 join flops under different
  unit roots; at SS 248 links are clocked 20 to 80 ps later at the capture
  flop than at the launch flop and 84 links 40 to 120 ps earlier
  (runs/full_pass_4.rst, section 6, on the same tree). The hold repair
  covers the former with buffers, and shift hold passes at every corner.
  Release 1.1 changes this.
- The routed repairs still route every wire again (twice, 43 and 45 minutes
  on the fifth pass). The cause of the router's break on read-back wires is
  found (a database saved after extraction), and extraction now runs in a
  session of its own; but a route with the unchanged wires kept stopped on
  pins without an access point (DRT-1231), and taking up those pins' nets too
  was not tried (runs/full_pass_5.rst, section 1).
- The hold repair takes 8,861 buffers over the stages (4,169 at the tree,
  804 at global route, 3,746 after the first detailed route and 142 after
  the second), against 13,615 on the third pass.
- The router's checker, run over the whole block, still reports 441 markers
  on the final database, 338 of them on the edges of its own check tiles;
  sign-off's routing check finds none.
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
a corner, the supply pins as `pg_pin` groups with a `voltage_map` at the
corner's nominal voltage), netlists with and without the physical cells, the SPEF of each
sign-off corner, and the constraints of both modes as committed and as
written from the final database. The LEF and the three Liberty models are
committed under `views/`, and sign-off's rebuilt check holds them equal to a
fresh build. The integration notes (doc/integration.rst) give the pin map,
port budgets, clocks, resets, supplies and the state of every check. The
deliverables beside the views are the sign-off configuration
(`signoff/vanikoro_bin.toml` with its locked limits) and the cell list of the
kit that the flow uses (`flow/setup_kit.tcl`, which writes `build/kit/`).

## Releases

The repository holds no tag, so each release is named by its commit. Table
rows give the verdict of the whole `signoff run` on the release's databases.

| Release | Commit | Whole sign-off | Run record |
|---|---|---|---|
| 1.0 | bab594b | SIGNOFF OPEN, two pending rows: shift-mode hold of the scan inputs (-21.8 ps at FF) and clock insertion (397.4 ps at SS against 350 ps) | runs/full_pass_3.rst |
| 1.0.1 | c0eab9f | SIGNOFF PASS, empty pending list; closure only, no function changed; `signoff run --release` also SIGNOFF PASS | runs/full_pass_5.rst |
| 1.1 | not yet | not yet run | runs/hold_recovery_1.rst (trials to global route) |

A clean clone of commit c0eab9f, built with one `make signoff`, repeated
1.0.1 figure for figure and ended SIGNOFF PASS (runs/hold_census_1.rst,
which also gives the census of its hold buffers). Release 1.0.1 rebuilt the
clock tree's upper levels by place, took the scan
inputs' hold with a margin in the routed repairs, moved extraction to a
session of its own and added a route-fix stage after the last route (the
fourth and fifth full passes). `make test` on a clean clone of commit
2dfa933 with an empty HOME passed (9 steps, 0 failed).

Release 1.1 recovers the area and power that 1.0.1's hold repair costs,
without losing anything that 1.0.1 closed. Its targets, against 1.0.1:

| Figure | 1.0.1 | Release 1.1 target | Release 1.1 measured |
|---|---|---|---|
| Hold buffers over all stages | 8,861 (8,866 in the final database, runs/hold_census_1.rst) | at most 3,000, each class explained | open; 1,959 through the hold repair (trial 5) |
| Hold buffers after the first detailed route | 3,746 | at most 500 | open; 187 in the routed repair of trial 5 |
| Register arrival spread at SS; per unit pair | 111.5 ps | reported, every kept offset named | open; unit pairs at global route in runs/hold_recovery_1.rst |
| Clock insertion, SS and FF | 301.4 / 214.1 ps | at most 350 ps | open |
| Final cells; standard-cell area | 72,685; 16,663.8 um2 | lower, reported | open; 16,149.1 um2 at global route (16,377.9 in 1.0.1) |
| Total power at TT; idle over workload | 41.94 mW; 8.53% | lower; at most 15% | open |
| Setup, func SS | +10.1 ps | met in every mode and corner | open; -3.0 ps after the second route (trial 5) |
| Verdict | SIGNOFF PASS | SIGNOFF PASS, empty pending list, `make targets` pass | open |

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
| hand-off views | the Liberty supply-pin step's failing case (`make handoff_pg_case`) |
| hold census | the census script's failing cases (`make hold_census_case`) |

`make signoff` rebuilds everything from a clean checkout to GDS, measures the
clock insertion delay, then runs the full `signoff run` and the project's own
target scripts (`make targets`); `SIGNOFF_ARGS=--record` records the run in
`runs/signoff.csv`. Each stage has its own make target (`make synth`,
`make floorplan` to `make scan_stitch`, `make place_timing`, `make cts`,
`make groute`, `make droute`, `make eco`, `make hold_eco`, `make route_fix`,
`make finish`, `make gds`), saves a database under `build/`, and is redone only when the
content of its inputs changes. OpenROAD runs are pinned to 8 threads.
`make pictures` writes the two layout pictures in `runs/` from the stitched
and the final database: the placed cells coloured by unit, and the routed
layout with the clock tree's upper levels and the lockup latches marked.
`make hold_census` classes the final database's hold buffers by endpoint and
stage (`build/census/census.rst`). `make handoff` builds the hand-off views from the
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
