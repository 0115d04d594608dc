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
eighth full pass (runs/full_pass_8.rst: a clean clone built with
`make signoff`), written by `make pictures` with M1, M2 and M5 to M9
hidden. It marks the clock tree's upper levels (root buffers, unit gates, the
rebuilt tree buffers and the macro clock buffers) with the nets they drive,
and the 29 lockup latches of the scan chains. The four write-combining macros
stand in the south centre as two facing pairs and the eight summary banks at
the south-west and south-east corners. The placed database, with its cells
coloured by unit and a legend, is `runs/layout_placed.png`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. The RTL is that of commit 6060b53: the
RTL frozen at commit 0b6a5bb with one change, a reset of the flush engine's
`stream_lines` register, without which a four-state simulation with traffic
saw unknown control outputs. The outline stays the one fixed at RTL freeze.
The routed figures are those of release 1.1, from the eighth full pass
(runs/full_pass_8.rst): a clean clone built every stage with
`make signoff` at the flow of commit d7dc1b2, and its sign-off run failed
only on the rebuilt views; with the views that it built committed (commit
259f86d), the whole `signoff run` on the same databases ended SIGNOFF PASS
(runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 2,348 (one lane) | 2,325 | `signoff` bench, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 52,959 logic cells (56,699 standard cells in all) with LANES = 1; 53,476 at RTL freeze | synthesis; sizing in runs/lanes_sizing.rst |
| Die area at the frozen outline | 30,449 to 30,451 um2 | 30,450.0 um2 (197.856 x 153.900 um) | `signoff` goals |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09% at RTL freeze, 53.85% with the current netlist; 1.3026 (core 189.216 x 145.260 um) | floorplan stage, `make check_floorplan` |
| Setup, func and shift, SS, TT and FF, extracted | met | +26.2 ps (func, SS) at worst; shift +934.7 ps | `signoff` slack, runs/full_pass_8.rst section 5 |
| Hold, func, SS, TT and FF, extracted | met | +8.6 ps (FF) at worst | `signoff` slack |
| Hold, shift, SS, TT and FF, extracted | met | +8.6 ps (FF) at worst | `signoff` slack |
| Clock insertion delay | 350 ps | 171.1 to 310.1 ps at SS (none over); 221.5 ps at FF at worst | `scripts/clock_insertion.tcl` on the final database |
| Clock skew, core_clk | reported | 135.1 ps at SS (sign-off); 135.5 ps over the register clock pins at SS | `signoff` clocks, `scripts/clock_insertion.tcl` |
| Clock slew at register pins | 60 ps at TT | 50.4 ps at worst | `signoff` clocks |
| Electrical slew, capacitance, fanout | Liberty and SDC limits | pass; worst slew 287 ps at SS against 320 | `signoff` electrical |
| Routing rules, DRC, LVS | no error beyond a stock block's | pass: 0 rule violations, shorts and opens of 61,594 signal nets; no DRC marker beyond a stock block's | `signoff` routing, drc, lvs |
| Static IR drop | 3% per rail | 1.31% VDD, 2.04% VSS | `signoff` ir |
| Macro power in the power run | 19.6 mW | 19.62 mW (41.49 mW in all at TT, 4.69 mW of it in the clock network) | `signoff` power |
| Idle over workload standard-cell power | 15% | 8.84% (1.932 mW idle, 21.858 mW workload, TT with sign-off's SPEF) | `make idle_power` |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff` mutants, `scripts/mutant_equiv.sh` (runs/mutants_survivors.rst) |
| Equivalence, gate-level simulation | pass | pass | `signoff` equiv, gatesim |
| SLVT instances | none | none; RVT 73.1%, LVT 26.9% of 60,255 cells by count (51.6% and 48.4% by area) | `make vt_mix` |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops), 29 lockup latches; shift simulation passes on the final netlist (8,219 flops) | `make scan_shift_sim` |
| No control output unknown after reset | none | none on the synthesized and final netlists, through three batches and a core reset with a batch open | `make four_state_sim` |
| Utilization at the end | reported | 58.57% (65,194 cells, 1,724 of them hold buffers) | `make utilization`, runs/full_pass_8.rst |

## Status

Release 1.1 is signed off at commit 259f86d. On the eighth full pass's
databases the whole `signoff run` ended SIGNOFF PASS (28 groups passed;
lock, frozen, antenna, levels, faults and record not applicable, the lock
because the clone has no locked limits beside it), and the five target
scripts passed (runs/full_pass_8.rst, sections 3 and 9). `signoff run
--release` on the same databases, from the repository with its locked
limits, also ended SIGNOFF PASS (30 passed, the lock and the record among
them; section 10). Closed: the RTL
at full size with LANES set by the sizing rule, the self-checking testbench,
coverage and mutants, the specification, interface, integration and review
documents, the constraints of both modes, synthesis, the floorplan at the
frozen outline, power grid, placement, scan stitching by clock root with
lockup latches, the clock tree with a tap for each macro clock pin
(insertion within 350 ps at SS and FF), one hold check at every repair
stage, global and detailed routing, the routed repairs with the far-end slew
repair, the route-fix stage, fill and GDS, the hand-off views, and every
sign-off group on the routed database. No ECO script or metal patch was
made for the `stream_lines` reset: the layout was built again from the new
netlist. `signoff/pending` is empty.

Open, and known weaknesses:

- Hold at FF is met by 8.6 ps, on a bank read-address pin
  (`u_flush.read_line[5]` to `raddr_in[5]`). The hold repair after the last
  route acts only where an endpoint misses, so endpoints between 0 and the
  10 ps margin stay as routed.
- About 1,100 hold buffers sit on `prim_data` into the primitive buffer's
  entries: the constraints give each core input a minimum delay of 0 from
  the register nearest the tree's mean arrival, and the entries are clocked
  at about that mean, so each input bit needs the hold time, the 8 ps hold
  uncertainty and the 10 ps repair margin in buffers. Clocking the entries
  earlier (trial 2 of runs/hold_recovery_1.rst) broke their timing.
- The worst setup path is the packer's gate-clone enable
  (`u_packer.packet_count[2]` to a split clock gate's enable, +26.2 ps at
  SS): a gate clone's clock pin comes before its registers'.
- The routed repairs still route every wire again (two routes of 50 to 56
  minutes on this pass). Keeping the unchanged wires stopped on pins without
  an access point (DRT-1231); taking up those pins' nets too was not tried
  (runs/full_pass_5.rst, section 1).
- The router's checker, run over the whole block, still reports 362 markers
  on the final database (not classed by place on this pass); sign-off's
  routing check finds none.
- The outputs `scan_out[0]`, `[10]`, `[11]` and `[13]` reach 362 to 449 ps
  of slew at SS on the extraction of the second route; the constraints set no slew limit
  on output ports and sign-off checks none there, and the shift mode's
  10 ns period leaves them 5.67 ns of setup margin at worst.
- One mutant survives, the merge gate's clear term inverted.
  `scripts/mutant_equiv.sh` proves by k-induction that it changes no output of
  the merge unit (runs/mutants_survivors.rst). IDLE after a core reset and the
  W rate after a stall are stated in the interface specification and checked
  by the `core_reset` and `backpressure` runs.
- The four-state simulation runs on netlists only: Icarus Verilog 13 does not
  elaborate the group walker's RTL.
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
committed under `views/` (those of release 1.1, built on the eighth full pass, at commit 259f86d), and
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
| 1.1 | 259f86d | SIGNOFF PASS, empty pending list; `stream_lines` reset (no other function change), layout built again at the frozen outline, macro clock taps sized, far-end slew repair; `signoff run --release` also SIGNOFF PASS (30 passed) | runs/full_pass_8.rst |

A clean clone of commit c0eab9f, built with one `make signoff`, repeated
1.0.1 figure for figure and ended SIGNOFF PASS (runs/hold_census_1.rst,
which also gives the census of its hold buffers). Release 1.1 took back the
area that 1.0.1's hold repair cost, from that census and the trials of
runs/hold_recovery_1.rst, without losing anything that 1.0.1 closed. Its
targets, against 1.0.1, with the figures of the eighth full pass (the sixth
pass gave the candidate 5f14407, which missed the power target):

| Figure | 1.0.1 | Release 1.1 target | Release 1.1 measured |
|---|---|---|---|
| Hold buffers over all stages | 8,861 (8,866 in the final database, runs/hold_census_1.rst) | at most 3,000, each class explained | met: 1,724 (tree 1,374, global route 287, routed repair 63, last hold repair 0); classes in runs/full_pass_8.rst section 4 |
| Hold buffers after the first detailed route | 3,746 | at most 500 | met: 63 |
| Register arrival spread at SS; per unit pair | 111.5 ps | reported, every kept offset named | 135.5 ps over the register clock pins; unit pairs and kept offsets of the sixth pass in runs/full_pass_6.rst section 7, this pass's clock arrivals in runs/full_pass_8.rst section 6 |
| Clock insertion, SS and FF | 301.4 / 214.1 ps | at most 350 ps | met: 310.1 / 221.5 ps |
| Final cells; cell area | 72,685; 16,663.8 um2 with the macros (8,798.7 um2 of standard cells) | lower, reported | met: 65,194; 16,098.5 um2 (8,233.4 um2 of standard cells) |
| Total power at TT; idle over workload | 41.94 mW; 8.53% | lower; at most 15% | met: 41.49 mW (41.96 mW on the candidate); idle met: 8.84% |
| Setup, func SS | +10.1 ps | met in every mode and corner | met: func +26.2 / +222.9 / +293.5 ps, shift +934.7 / +992.2 / +1,023.4 ps at SS / TT / FF |
| Verdict | SIGNOFF PASS | SIGNOFF PASS, empty pending list, `make targets` pass | met: SIGNOFF PASS, empty pending list, 0 of 5 targets failed (runs/full_pass_8.rst) |

`make test` (`.ci/run`) on a clean clone of commit 259f86d with an empty
HOME passed (11 steps, 0 failed, 19 minutes beside the sign-off run); the
commits after it change only documents and records.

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
