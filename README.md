# Vanikoro-BIN

Vanikoro-BIN is the tile binner of a mobile GPU geometry front end. It takes
one set-up primitive a cycle, finds the 32x32-pixel tiles that the primitive
may touch, and appends it to a shared stream as a header and one 64-bit tile
mask per covered 8x8-tile group. It keeps per-tile summary bitmaps, one bit per
64-primitive chunk, and at the end of each batch of up to 1,024 primitives it
writes the summaries and a chunk-offset table over a 256-bit AXI4 write
master. The block is one flat level, `vanikoro_bin`, on ASAP7 with RVT and LVT
cells only, at 900 MHz, with 12 SRAM macros.

![Placed layout](runs/layout_placed.png)

The picture is the placed and scan-stitched database (the routed one of the
first full pass is `runs/layout_routed.png`): the four
write-combining macros in the south centre as two facing pairs, the eight
summary banks at the south-west and south-east corners, and the coverage lane
in the north.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run behind it. Figures come from the RTL of commit 0b6a5bb
(frozen) and the flow scripts of this commit. The first full pass ran detailed
routing at 12 threads, where `make` pins 8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per batch | 1,324 locked (two lanes); 2,348 restated for one lane | 2,325 | `signoff --only bench`, `+test=workload` |
| Cells (LANES nearest 50,000) | LANES 1 to 3 | 53,476 logic cells (57,282 in all) with LANES = 1 | `make synth-report`; sizing in runs/lanes_sizing.rst |
| Starting utilization, aspect | 54%, 1.3:1 | 54.09%, 1.3026 (core 189.216 x 145.260 um) | floorplan stage, runs/pnr_place_3.rst |
| Placed setup, func at SS (ideal clocks) | within 5% (-56 ps) | +21.5 ps | placed timing, runs/pnr_place_3.rst |
| Setup and hold after the tree | met at SS and FF | +14.0 ps setup SS, +3.4 ps hold FF (placement parasitics) | runs/full_pass_1.rst |
| Clock insertion delay | 350 ps | 467 ps at SS, 285 ps at FF (open) | `scripts/clock_insertion.tcl`, runs/full_pass_1.rst |
| Global-route overflow | 0 | 0 after the first pass and after repair | runs/full_pass_1.rst |
| Detailed-route violations | 0 | 0 | runs/full_pass_1.rst |
| Routed setup and hold, extracted | met at SS and FF | -237.9 ps setup at SS; hold -41.3 ps (func, FF), -110.7 ps (shift, FF) (open) | `signoff --only timing`, runs/signoff_partial_1.rst |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 (one proved equal) | `signoff --only mutants` |
| SLVT instances | none | none (synthesized and placed netlists) | `make vt_mix`, synthesis library guard |
| Scan chains | 16, none across clocks | 16 (15 x 532-533 core flops, 235 APB flops), shift simulation passes | `make scan_shift_sim`, runs/pnr_stitch_1.rst |
| No control output unknown after reset | none | none | `make four_state_sim` |
| Idle over workload standard-cell power | 15% | not measured on a routed database yet | `make idle_power` |
| Static IR drop | 3% per rail | not run yet | `signoff` ir |
| Macro power in the power run | 19.6 mW | not run yet | `signoff` power |


## Status

The design is not signed off. Closed: the RTL at full size with LANES set by
the sizing rule, the self-checking testbench with eleven runs, coverage and
mutants in CI, the specification, interface and review documents, the
constraints of both modes, synthesis, the floorplan, power grid, placement and
scan stitching, and CI through the placed database (`signoff --early` passes
its checks). The RTL is frozen at commit 0b6a5bb.

Open, each listed in `signoff/pending` where the sign-off command judges it:

- The locked throughput limit (1,324 cycles) is the two-lane rate. The sizing
  rule chose one lane, for which the limit restates as 2,348.
- The clock insertion delay is over 350 ps: the tree builder pads every branch
  to the deepest one, which runs through a unit gate and a register-level gate.
- The first full pass (runs/full_pass_1.rst) reached a routed database with
  no router violation and a GDS. The sign-off groups run on it
  (runs/signoff_partial_1.rst) pass placement, macros, grid, routing,
  structure, crossings, parasitics, corners, constraints, exceptions and SDC,
  and fail slack (-237.9 ps setup at SS, -110.7 ps hold in shift at FF), clock
  slew (349 ps at 57 packer flops) and electrical slew, all in the stream
  packer. A whole `signoff run` (gatesim, equivalence, power, IR drop, DRC,
  LVS) has not been made, so `runs/signoff.csv` is not recorded yet.
- Three mutants survive. One changes no output (the merge gate's clear term is
  already covered by its busy term). One shows only as one core cycle of IDLE
  latency after a core reset, and one only as the W rate after a stall; the
  specification states neither.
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

`make signoff` rebuilds everything from a clean checkout to GDS, then runs the
full `signoff run` and the project's own target scripts (`make targets`).
Each stage has its own make target (`make synth`, `make floorplan` to
`make scan_stitch`, `make place_timing`, `make cts`, `make groute`,
`make droute`, `make finish`, `make gds`), saves a database under `build/`,
and is redone only when the content of its inputs changes. OpenROAD runs are
pinned to 8 threads.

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
