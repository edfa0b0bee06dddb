# Tongass TCU

The TCU is the sparse transposed-convolution upsampling unit of the lidar
segmentation NPU. It computes one decoder layer's 3x3x3, stride-2 transposed
convolution with 16 INT8 channels in and out, on sorted 32-bit voxel keys, in
ASAP7 at 1.06 GHz (943 ps). It is built as eight copies of one hardened slice
(`tcu_slice`, 7 SRAMs each) in a row, and a top level (`tcu`) in a spine
along their south edge: 56 SRAMs in all.

![Placed slice, commit 016518d](runs/img/slice_place.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and a full sign-off run are the next work. The specification is
in `doc/` (start at `doc/specification.rst` and `doc/interface.rst`).

## Targets and measured figures

Timing figures are at the SS corner with 3% uncertainty, 5% derates and
ideal clocks, from placement (no clock tree, no extraction). SRAM timing
rests on the kit's typical-only views, so every figure is an estimate.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| slice setup at placement | WNS >= -47 ps | +17.1 ps, TNS 0 | runs/slice_place.rst, 016518d |
| top setup at placement | WNS >= -47 ps | -22.8 ps, TNS -260 ps | runs/top_place.rst, c655a4e |
| ECO trial: output paths at 472/425/472 ps | slack >= 0 | `out_ready` -39.6 ps, `out_data` -6.8 ps (missed) | runs/top_eco_trial.rst, c655a4e |
| throughput, `FIGURE pair_cycles` | <= 8.0 | 8.16 on every slice (missed) | runs/bench.rst, 016518d |
| slice cells (estimate) | about 27,000 | 37,843 placed, MULTIPLIERS 32 | runs/slice_multipliers.rst, runs/slice_place.rst |
| top cells (estimate) | about 15,000 | 44,282 synthesized | runs/top_place.rst, c655a4e |
| slice utilization | 54% | 56.5% placed | runs/slice_place.rst, 016518d |
| slice aspect | 1:2.5 | 101.9 x 254.6 um core (1:2.50) | runs/slice_place.rst, 016518d |
| unit aspect, channels | about 3.2:1, <= 12 um | 3.24:1, 11.95 um | runs/top_place.rst, c655a4e |
| SLVT share of slice cells | <= 25% | 10.5% | runs/slice_place.rst, 016518d |
| bench at both levels | pass | 11 of 11 runs pass | CI of f227fb8 |
| mutants | 26/30, 14/20 | slice 30/30, 19/20; top 27/30, 17/20 | runs/bench.rst, CI of f227fb8 |

Not yet run: clock trees, routing, GDS, a full `signoff run` at either
level, power, IR drop, the scan shift simulation, the four-state reset
simulation, flat timing and coverage.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench of `tcu` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the model |
| `tests/models/` | own simulation models of kit cells and SRAMs, for own runs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configurations and own Tcl |
| `scripts/` | own checks of floorplan and scan |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog and Python 3.11. Only SIGNOFF PASS from `signoff` counts as signed
off.

## Use

`build/` holds every result; it may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command: what CI runs (below) |
| `make sim` | the bench's runs with own models |
| `make sim-params` | directed and random runs at `MULTIPLIERS` 16, 24 and 32 |
| `make cases` / `make model-test` | regenerate the cases, check the model |
| `make slice-place` | slice flow through placement |
| `make top-place` / `make top-place-eco` | top flow through placement, base and ECO pins |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the slice flow through global
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` at both levels, and the floorplan and scan check of the placed
slice. On a clean clone it took about 19 minutes on 8 cores (commit
c67ff0a), most of it in the two mutant checks and global placement.
