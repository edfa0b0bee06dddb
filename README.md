# Tongass TCU

The TCU is the sparse transposed-convolution upsampling unit of the lidar
segmentation NPU. It computes one decoder layer's 3x3x3, stride-2 transposed
convolution with 16 INT8 channels in and out, on sorted 32-bit voxel keys, in
ASAP7 at 1.06 GHz (943 ps). It is built as eight copies of one hardened slice
(`tcu_slice`, 7 SRAMs each) in a row, and a top level (`tcu`) in a spine
along their south edge: 56 SRAMs in all.

![Routed unit: eight slices (blue) over the spine of top cells (green), the ECO track reserve hatched in the west half (layout of commit ea10b28)](runs/img/top_crossing_route.png)

The slice is **signed off** on the current sources. The top (`tcu`, base
revision) and the ECO revision (`tcu_eco`) are **not signed off**, and
release 1.0 has not been made.

- Slice: SIGNOFF PASS (28 checks) on the layout of commit dbab37a, whose
  slice sources are those of this commit: setup +11.7 ps at SS, hold
  +0.9 ps at FF, 42,183 placed cells at 54.0% utilization, IR drop 0.34%
  (`runs/slice_closure.rst`, `runs/excerpts/signoff_tcu_slice_afcfbf6.txt`).
  The SRAM clock buffers had been hung on a net of the clock-gate balance,
  which made 512 registers 90 ps late; the slice's registers now lie within
  60.6 ps at SS.
- Top, base revision: the spine's distribution is a chain in each half that
  passes from slice to slice (specification, Spine chains, reviewed in
  `doc/design_review.rst`), with at most about 460 wires across the spine
  where the quarter points carried 999 (`runs/top_spine.rst`). The clock is
  built by script as trunks from the `clk` pin (`runs/top_clock.rst`).
  Nets of over 100 loads get buffer trees by place ahead of the design
  repair (`runs/top_fanout_trees.rst`), and a load that drives an output
  port stays on the net's driver. The latest top (flow of commit ea10b28
  to GDS at 8 threads) is routed with 0 violations on a 989.1 x 311.85 um
  die, and its ECO stage routed 228 new cells to 0 violations. Its full
  `signoff run` (commit 55539ea, `runs/excerpts/signoff_tcu_55539ea.txt`)
  reads **SIGNOFF OPEN**: 29 checks pass, drc, LVS, ir, electrical,
  clocks, routing and equivalence among them, hold passes (+3.8 ps at FF)
  and `out_valid` now meets its output budget. Only slack is open: the
  ring crossing's 943 ps maximum-delay path misses by 33.0 ps at SS on 14
  endpoints (22.9 ps in shift mode). Its update decode stood by the
  crossing's synchronizers, 190 um west of the held registers, and the ECO
  stage's repair had given the nets that it changed no wire
  (`runs/top_crossing_ports.rst`). The layout before (sign-off of
  0902250) read -6.3 ps with `out_valid` 13.7 ps over its budget.
- The flow in this commit carries the fixes for that miss: the crossing's
  synchronizers stand at the centre, the repair on global routes uses wire
  capacitance fitted to the routed top's extraction, and the ECO stage's
  repair estimates the nets that it changes. A run of it (flow of 271e2dc
  towards detailed routing) was started and had not finished when this
  was written; no figure here comes from it.
- The slice's views carry the 5% derates (`runs/slice_views.rst`). On the
  routed top of ea10b28, flat timing reads setup -45 ps at SS and meets
  hold; view and flat differ by 5 to 7 ps at most ports and by up to
  33.9 ps on `rd_data`. `make handoff` wrote the views of the slice and of
  this top; `check-views` passes on the slice (612 ports within 5 ps).
- ECO revision: the output group moves to x 258.1 to 327.7 um by a script
  on the routed base (`flow/tcu/eco_revision.tcl`, `make
  top-eco-revision`), with the clock network held and checked unchanged.
  Each moved output now gets a line of repeaters, `out_ready` a line of
  inverter pairs, and the cone's gates are copied per cluster of loads. On
  the base of ea10b28 it added 511 cells and moved 189 (700 of 800), and
  routed to 0 violations in 39.2 minutes. Its `signoff run` (commit
  55539ea, `runs/excerpts/signoff_tcu_eco_55539ea.txt`) passes frozen,
  equivalence, LVS, drc, routing and clocks, and no pin is over the slew
  limit any more, where 74 were (its verdict was SIGNOFF FAIL on the stale
  open item of slew and on figures not yet recorded, both since renewed).
  It is **not signed off**: `out_ready` misses its 472 ps budget by 64.7 ps, three
  output-stage registers miss hold by 4.9 ps at FF, and shift mode has the
  base's crossing (`runs/top_eco_revision.rst`).

The RTL is frozen at commit 269124b. From there on every RTL change names,
in its commit, the report, review finding or failing test that calls for it.

The specification is in `doc/` (start at `doc/specification.rst` and
`doc/interface.rst`). Open items are in `signoff/pending`.

## Targets and measured figures

Timing is sign-off's, on extracted parasitics with the clock trees, at SS for
setup and at FF for hold, with 3% setup uncertainty, 8 ps hold uncertainty
and 5% derates. SRAM timing and power rest on the kit's typical-only views,
so every figure that touches an SRAM is an estimate.

| target | limit | `tcu_slice` (layout of dbab37a) | `tcu` base | run |
| --- | --- | --- | --- | --- |
| core clock 1.06 GHz, setup at SS | slack >= 0 | +11.7 ps | -33.0 ps, 14 endpoints of the ring crossing; `out_valid` met (missed, layout of ea10b28, sign-off of 55539ea) | runs/excerpts/signoff_tcu_55539ea.txt, runs/top_crossing_ports.rst |
| hold at FF (8 ps uncertainty) | slack >= 0 | +0.9 ps | +3.8 ps (worst corner) | same |
| ring 200 MHz, scan shift 100 MHz | slack >= 0 | shift +6.40 ns | shift -22.9 ps at SS on 7 endpoints (the ring crossing's 943 ps maximum delay, which applies in both modes) | same |
| base budgets: parent 377, load 330, output 377 ps, ring 2.0 ns | in the SDC, met | slice ports, met | in the SDC, timed by sign-off with the routed top | constraints/ |
| SLVT share | <= 25% of cells | 9.6% | 19.1% (11.0% over the unit) | make check-slvt |
| slice utilization | 54% | 54.0% (routed) | | runs/signoff.csv, make check-floorplan-targets |
| slice aspect | 1:2.5 | 106.1 x 265.4 um core (1:2.501), die 29,786 um2 (goal 30,600) | | same |
| unit aspect, slices in one row, channels | about 3.2:1, <= 12 um, die <= 320,000 um2 | | 989.1 x 311.85 um (3.172:1, 308,450 um2), channels 11.92 um | make check-floorplan-targets |
| static IR drop | 1.0% slice + 2.0% top | 0.34% | 0.59% (ir check passes, sign-off of 55539ea) | make check-ir-split |
| routing layers | slice M1-M6, top M1-M7 | M2-M6, 0 DRC (sign-off drc passes) | M2-M7, 0 violations after detailed routing and after the ECO stage, sign-off drc and routing pass | runs/top_eco_stage.rst |
| scan chains | 8 per slice, 4 at top | 8 of 896 flops along the tree, shift simulation passed on the routed netlist | 12 chains, 64,595 flops, shift simulation passed on the routed netlists (ea10b28) | make check-scan-shift |
| throughput, `FIGURE pair_cycles` | <= 8.0 | 8.00 | | runs/bench.rst |
| cells (estimate) | about 27,000 / 15,000 | 42,183 placed (38,683 synthesized) | 58,247 placed at the top, 395,711 in the unit | make check-slvt |
| coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.4% | CI |
| mutants | 26/30, 14/20 | 29/30, 18/20 | 27/30, 19/20 | CI |
| four-state reset | no unknown control output | passes | passes | make check-reset-sim |

The ECO revision (`tcu_eco`, budgets of 472 ps for parent and output and
425 ps for load, on the base of ea10b28, sign-off of 55539ea) meets every
output budget and the slew limit, and misses `out_ready`'s budget by
64.7 ps and hold by 4.9 ps at FF on three output-stage registers; its cells
added and moved are 700 of 800 and its pins pass `make check-eco-pins`
(`runs/top_eco_revision.rst`).

## Sign-off

`signoff` is the installed sign-off command, and only SIGNOFF PASS counts as
signed off. `make signoff` rebuilds both levels from the sources to GDS, runs
the command at each level and then the project's own checks, and fails at
the end if any step failed. It takes hours. `SIGNOFF_RECORD=--record`
renews `runs/signoff.csv`.

The project's own checks cover what the command does not measure:

| check | command | what it holds |
| --- | --- | --- |
| scan shift | `make check-scan-shift` | every chain of both levels flushed at 100 MHz on the gate netlists, length against the netlist |
| reset | `make check-reset-sim` | four-state Icarus runs of both levels: no control output unknown after a 40 ns reset |
| scan inputs | `make check-slice-scan-inputs` | the slice structure behind the top's function-mode false path on the slices' scan inputs |
| layout targets | `make check-slvt check-floorplan-targets` | SLVT share, slice utilization and aspect, unit aspect, channels |
| clocks | `make check-clocks` | skew, insertion delay and the SRAM clock advance, at each level and flat |
| IR split | `make check-ir-split` | slice drop within 1% and top drop within 2% of the supply |
| flat timing | `make check-flat-timing` | the top with eight routed slices in one `sta` session, every mode and corner |
| slice views | `make check-slice-views` | the slice's views that the top is built with, timed flat and in a wrapper, slack at the worst ports of each bus |
| hand-off views | `make check-views` | the same for the hand-off views of the slice and both top revisions, in both modes, the top flat with the slices' netlists and SPEFs |

On the routed slice of commit dbab37a, `check-floorplan-targets` passes
the slice's utilization (54.0%, band 52 to 56%) and aspect, the slice part
of `check-clocks` passes (registers within 60.6 ps at SS, SRAMs 63 to 97 ps
ahead), `check-slice-views` and `check-views` pass on the slice, and the
slice's scan shift simulation passes (8 chains, 7,168 flops). On the routed
top of ea10b28 (sign-off outputs of 55539ea), `check-slvt` (19.1% at the
top), `check-floorplan-targets`, `check-ir-split` (0.93% summed), `check-eco`
and the top's scan shift simulation (12 chains, 64,595 flops) pass, and so
do `check-eco-cells` (700 of 800) and `check-eco-pins` on the ECO revision.
`check-clocks` fails: flat, the unit's registers spread over 105.4 ps at SS
and 98.2 ps at TT against 94.3 (119.7 ps on the layout before), while every
slice now lies within 47.2 ps of the top's mean. `check-flat-timing` fails:
flat setup reads -45 ps at SS, and view and flat differ by more than 5 ps on
174 rows, up to 33.9 ps on `rd_data`. `check-views` on the top's hand-off
views had not finished at this writing. The reset simulation passes in CI.
Each open item is a row of `signoff/pending`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench of `tcu` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the model |
| `tests/models/` | own simulation models of kit cells and SRAMs, for own runs |
| `tests/sim/` | benches of the scan shift and reset simulations |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts configurations and own Tcl |
| `scripts/` | own checks, and generators of sign-off inputs |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | runs table, run records, recorded sign-off figures, pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout and Python 3.11.

## Use

`build/` holds every result; it may be a link to a cache folder. Every flow
stage is keyed on the content of its inputs, so `make` restarts from the
first stage whose inputs changed.

| command | what it does |
| --- | --- |
| `make ci` | the test command: what CI runs (below) |
| `make sim` | the bench's runs with own models |
| `make sim-queue` | the workload at pair queue depths of 4 and 64, for the throughput figure |
| `make cases` / `make model-test` | regenerate the cases, check the model |
| `make slice-final` | slice flow to the routed database and GDS |
| `make top-final` | top flow to the routed database and GDS, with the slice's views |
| `make handoff` | GDS, LEF, Liberty by mode and corner, netlist, SPEF by corner and SDC by mode of the slice and both top revisions, in `build/handoff` |
| `make signoff` | both levels to GDS, the sign-off command and the own checks |
| `make own-checks` | the own layout, clock, IR and flat timing checks |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four-state reset
simulation, the slice flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the scan input structure check, `signoff run
--early` at both levels, and the floorplan and scan check of the placed
slice. On a clean clone it took 24 minutes on 8 cores (commit 07b4713), most
of it in the two mutant checks and global placement.
