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

The picture is the placed and scan-stitched database: the four
write-combining macros in the south centre as two facing pairs, the eight
summary banks at the south-west and south-east corners, and the coverage lane
in the north.

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
