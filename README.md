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

The picture is the routed and filled final database of release 1.1, from the
sixth full pass (runs/full_pass_6.rst: a clean clone of commit 3f2834f built
with `make signoff`), written by `make pictures` with M1, M2 and M5 to M9
hidden. It marks the clock tree's upper levels (root buffers, unit gates, the
rebuilt tree buffers and the macro clock buffers) with the nets they drive,
and the 23 lockup latches of the scan chains. The four write-combining macros
stand in the south centre as two facing pairs and the eight summary banks at
the south-west and south-east corners. The placed database, with its cells
coloured by unit and a legend, is `runs/layout_placed.png`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. The RTL is that of commit 0b6a5bb (frozen).
The routed figures are those of release 1.1, from the sixth full pass
(runs/full_pass_6.rst): a clean clone of commit 3f2834f that built every
stage with `make signoff`, to its end, with nothing stopped, and whose first
sign-off run failed only on the rebuilt views; with the views of commit
5f14407 committed, `make signoff` was run again in the same clone, rebuilt no
stage and ended SIGNOFF PASS (runs/signoff.csv). The flow at the head of
`main` is not the one that built it: commit 4bfc64e sizes the macro clock
taps and commit 0a5ee84 adds a far-end slew repair to the routed repairs.
The seventh full pass (runs/full_pass_7.rst, a clean clone of 4bfc64e) met
the power target but failed sign-off's electrical check on four pins, so
the figures of this table stay those of the sixth pass.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 2,348 (one lane) | 2,325 | `signoff` bench, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 53,476 logic cells (57,270 in all) with LANES = 1 | synthesis; sizing in runs/lanes_sizing.rst |
| Die area at the frozen outline | 30,449 to 30,451 um2 | 30,450.0 um2 (197.856 x 153.900 um) | `signoff` goals |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09%, 1.3026 (core 189.216 x 145.260 um) | floorplan stage, `make utilization` |
| Setup, func and shift, SS, TT and FF, extracted | met | +25.3 ps (func, SS) at worst; shift +951.1 ps | `signoff` slack, runs/full_pass_6.rst section 6 |
| Hold, func, SS, TT and FF, extracted | met | +1.8 ps (FF) at worst | `signoff` slack |
| Hold, shift, SS, TT and FF, extracted | met | +1.8 ps (FF) at worst | `signoff` slack |
| Clock insertion delay | 350 ps | 212.6 to 329.0 ps at SS (none over); 227.1 ps at FF at worst | `scripts/clock_insertion.tcl` on the final database |
| Clock skew, core_clk | reported | 115.5 ps at SS (sign-off); 116.3 ps over all register clock pins at SS | `signoff` clocks, `scripts/clock_insertion.tcl` |
| Clock slew at register pins | 60 ps at TT | 43.6 ps at worst | `signoff` clocks |
| Electrical slew, capacitance, fanout | Liberty and SDC limits | pass; worst slew 294 ps at SS against 320 | `signoff` electrical |
| Routing rules, DRC, LVS | no error beyond a stock block's | pass: 0 rule violations, shorts and opens of 62,259 signal nets; no DRC marker beyond a stock block's | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.31% VDD, 2.55% VSS | `signoff` ir |
| Macro power in the power run | 19.6 mW | 19.62 mW (41.96 mW in all at TT, 4.99 mW of it in the clock network) | `signoff` power |
| Idle over workload standard-cell power | 15% | 8.59% (1.919 mW idle, 22.328 mW workload, TT with sign-off's SPEF) | `make idle_power` |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff` mutants, `scripts/mutant_equiv.sh` (runs/mutants_survivors.rst) |
| Equivalence, gate-level simulation | pass | pass | `signoff` equiv, gatesim |
| SLVT instances | none | none; RVT 74.7%, LVT 25.3% of 60,920 cells by count (52.8% and 47.2% by area) | `make vt_mix` |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops), 23 lockup latches; shift simulation passes on the final netlist (8,219 flops) | `make scan_shift_sim` |
| No control output unknown after reset | none | none (synthesized and final netlists) | `make four_state_sim` |
| Utilization at the end | reported | 58.82% (65,859 cells, 1,959 of them hold buffers) | `make utilization`, runs/full_pass_6.rst |

## Status

The release 1.1 candidate, commit 5f14407, is signed off. `make signoff` in a clean clone
ended SIGNOFF PASS (28 groups passed; lock, frozen, antenna, levels, faults
and record not applicable, the lock because the clone has no locked limits
beside it), the five target scripts passed, and `signoff run --release` on the
same databases, from the repository with its locked limits, also ended SIGNOFF PASS (30 passed, the lock and the record among them; runs/full_pass_6.rst, sections 5 and 9). Closed: the RTL
at full size with LANES set by the sizing rule, the self-checking testbench,
coverage and mutants, the specification, interface, integration and review
documents, the constraints of both modes, synthesis, the floorplan, power
grid, placement, scan stitching by clock root with lockup latches, the clock
tree with a tap for each macro clock pin (insertion within 350 ps at SS and
FF), one hold check at every repair stage, global and detailed routing, the
routed repairs, the route-fix stage, fill and GDS, the hand-off views, and
every sign-off group on the routed database. The RTL is frozen at commit
0b6a5bb. `signoff/pending` is empty.

Open, and known weaknesses:

- Total power at TT of the release 1.1 candidate is 41.96 mW against 41.94
  mW in release 1.0.1, where release 1.1 aims lower (runs/full_pass_6.rst,
  section 8: attempts 1 and 2). The third attempt, the macro clock taps
  sized to their one pin (commit 4bfc64e), gave 41.851 mW on the seventh
  full pass (runs/full_pass_7.rst, section 7), with 1,667 hold buffers,
  insertion 319.5 ps at SS, setup +15.7 ps at SS and hold +6.3 ps at FF. That
  pass's sign-off failed on `electrical` (four loads of one placement buffer's
  long net at 335 to 339 ps at SS against 320 ps; the routed repair passed
  over the net) and on `rebuilt` (the committed Liberty models are the
  candidate's). The far-end slew repair of commit 0a5ee84 is meant to remove
  the first: on a copy of the seventh pass from its second route, by hand,
  sign-off's electrical, slack, power and routing groups passed (worst slew
  284.2 ps at SS, 41.855 mW; runs/full_pass_7.rst, section 8). It has not yet
  run in a full pass from a clean clone, so release 1.1 is not yet closed at
  the head of `main`.
- Hold at FF is met by 1.8 ps (8.2 ps in 1.0.1), on a merge path into a
  bank's read-modify-write mask register. The hold repair after the last
  route acts only where an endpoint misses, so endpoints between 0 and the
  10 ps margin stay as routed.
- About 1,100 hold buffers sit on `prim_data` into the primitive buffer's
  entries: the constraints give each core input a minimum delay of 0 from
  the register nearest the tree's mean arrival, and the entries are clocked
  at about that mean, so each input bit needs the hold time, the 8 ps hold
  uncertainty and the 10 ps repair margin in buffers. Clocking the entries
  earlier (trial 2 of runs/hold_recovery_1.rst) broke their timing.
- Kept clock offsets, each with the paths that use it (runs/full_pass_6.rst,
  section 7.3): the flush's line registers come 33 to 49 ps after the writer
  and the merge at SS (setup +38.9 and +44.9 ps); the write-combining clocks
  come 56 ps before the packer's registers for their write-data hold (setup
  +29.1 ps); a gate clone's clock pin comes before its registers', so the
  packer's gate-clone enables carry the design's worst setup path (+25.3 ps).
- The routed repairs still route every wire again (three routes of 43 to 48
  minutes). Keeping the unchanged wires stopped on pins without an access
  point (DRT-1231); taking up those pins' nets too was not tried
  (runs/full_pass_5.rst, section 1).
- The router's checker, run over the whole block, still reports 471 markers
  on the final database (441 in 1.0.1, 338 of those on the edges of its own
  check tiles; this run's were not classed by place); sign-off's routing
  check finds none.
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
committed under `views/` (those of release 1.1 at commit 5f14407), and
sign-off's rebuilt check holds them equal to a fresh build. The integration
notes (doc/integration.rst) give the pin map, port budgets, clocks, resets,
supplies and the state of every check. The deliverables beside the views are
the sign-off configuration (`signoff/vanikoro_bin.toml` with its locked
limits) and the cell list of the kit that the flow uses
(`flow/setup_kit.tcl`, which writes `build/kit/`).

## Releases

The repository holds no tag, so each release is named by its commit. Table
rows give the verdict of the whole `signoff run` on the release's databases.

| Release | Commit | Whole sign-off | Run record |
|---|---|---|---|
| 1.0 | bab594b | SIGNOFF OPEN, two pending rows: shift-mode hold of the scan inputs (-21.8 ps at FF) and clock insertion (397.4 ps at SS against 350 ps) | runs/full_pass_3.rst |
| 1.0.1 | c0eab9f | SIGNOFF PASS, empty pending list; closure only, no function changed; `signoff run --release` also SIGNOFF PASS | runs/full_pass_5.rst, runs/hold_census_1.rst (a clean `make signoff` of c0eab9f) |
| 1.1 candidate | 5f14407 | SIGNOFF PASS, empty pending list; layout, clock tree and scan order changed, no function changed; `signoff run --release` also SIGNOFF PASS | runs/full_pass_6.rst |

A clean clone of commit c0eab9f, built with one `make signoff`, repeated
1.0.1 figure for figure and ended SIGNOFF PASS (runs/hold_census_1.rst,
which also gives the census of its hold buffers). Release 1.1 took back the
area that 1.0.1's hold repair cost, from that census and the trials of
runs/hold_recovery_1.rst, without losing anything that 1.0.1 closed. Its
targets, against 1.0.1, with the figures of the sixth full pass:

| Figure | 1.0.1 | Release 1.1 target | Release 1.1 measured |
|---|---|---|---|
| Hold buffers over all stages | 8,861 (8,866 in the final database, runs/hold_census_1.rst) | at most 3,000, each class explained | met: 1,959 (tree 1,696, global route 76, routed repair 187, last hold repair 0); classes in runs/full_pass_6.rst section 4 |
| Hold buffers after the first detailed route | 3,746 | at most 500 | met: 187 |
| Register arrival spread at SS; per unit pair | 111.5 ps | reported, every kept offset named | 116.3 ps; unit pairs and the four kept offsets in runs/full_pass_6.rst section 7 |
| Clock insertion, SS and FF | 301.4 / 214.1 ps | at most 350 ps | met: 329.0 / 227.1 ps |
| Final cells; cell area | 72,685; 16,663.8 um2 with the macros (8,798.7 um2 of standard cells) | lower, reported | met: 65,859; 16,165.7 um2 (8,300.6 um2 of standard cells) |
| Total power at TT; idle over workload | 41.94 mW; 8.53% | lower; at most 15% | power missed on the candidate: 41.96 mW (two attempts); the third attempt gave 41.85 mW on the seventh full pass, whose sign-off failed on slew (section "Status"); idle met: 8.59% |
| Setup, func SS | +10.1 ps | met in every mode and corner | met: func +25.3 / +187.6 / +269.1 ps, shift +951.1 / +1,004.0 / +1,034.9 ps at SS / TT / FF |
| Verdict | SIGNOFF PASS | SIGNOFF PASS, empty pending list, `make targets` pass | met: SIGNOFF PASS, empty pending list, 0 of 5 targets failed |

`make test` on clean clones of commits 2f03516, a58f419 and 4bfc64e with an empty HOME passed (11
steps, 0 failed, 13.5, 14.4 and 11.5 minutes); later commits change the routed
repair stage and records, which `make test` does not run.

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
