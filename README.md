# Tongass TCU

The TCU is the sparse transposed-convolution upsampling unit of the lidar
segmentation NPU. It computes one decoder layer's 3x3x3, stride-2 transposed
convolution with 16 INT8 channels in and out, on sorted 32-bit voxel keys, in
ASAP7 at 1.06 GHz (943 ps). It is built as eight copies of one hardened slice
(`tcu_slice`, 7 SRAMs each) in a row, and a top level (`tcu`) in a spine
along their south edge: 56 SRAMs in all.

![Routed unit: eight slices (blue) over the spine of top cells (green), the ECO track reserve hatched in the west half (layout of commit f07f82d)](runs/img/top_route_base.png)

The design is **not signed off**. On commit f07f82d, whose RTL fixes the
merge's look-ahead walk (bench part `walk`, `runs/bench.rst`), the slice,
the base revision of the top (`tcu`) and its ECO revision (`tcu_eco`) were
built from an empty build folder and each gives SIGNOFF PASS
(`runs/merge_walk.rst`). Every own check passes except `check-flat-timing`.
The unit meets setup and hold flat in both modes at every corner, with no
pin over the slew limit, but six rows of the slice's view (`ld_credit` at
FF hold) differ from flat timing by 5.1 to 5.3 ps, against a 5 ps tolerance.
These are open items in `signoff/pending`. The steps of `make signoff`
were run one at a time over two sessions, not as one `make signoff`.

The bench changed after those sign-off runs: it now checks the weight rate
at the load port against the slices' load credits, and the slice's sign-off
configuration plants a load credit fault that the bench must fail on
(`runs/bench.rst`, Load credits at the port). Sign-off's lock, design,
bench, mutants and coverage checks at both levels and the slice's faults
check were run with it and pass. Its gate-level runs (`gatesim`) and the
whole sign-off runs were not repeated with it.

Release 1.0 is commit cbaa5f9, on the RTL before f07f82d. There the slice
and both top revisions pass `signoff run --release`, and `make signoff` at
fc356e0 rebuilt every layout byte for byte, with every own check passing
except `check-flat-timing` at both revisions (`runs/signoff_full.rst`).
Commit 670944d then moved every slice port buffer beside its pin, built
every slice output for 40 fF beyond it, and gave the top slice views with
constraint tables at a 15 ps clock edge (`runs/slice_ports.rst`). That
removed the 32 pins over the slew limit that the release layouts showed
flat.

- Slice: SIGNOFF PASS (28 checks, figures recorded) on the layout of
  commit f07f82d, whose slice RTL is that of this commit: setup
  +18.0 ps at SS, hold +3.3 ps at FF (the `rd_valid` input), shift mode
  +6.33 ns, IR drop 0.35% on VDD and 0.53% on VSS, 15.89 mW on the workload
  (`runs/excerpts/signoff_tcu_slice_f07f82d.txt`). Its scan shift
  simulation (8 chains, 7,168 flops) and scan input check pass, with
  41,739 cells, 10.5% SLVT and 53.9% utilization.
- Top, base revision: SIGNOFF PASS (29 checks, figures recorded) on the
  layout of commit f07f82d, sign-off run on the sources of 47565d3, whose
  RTL, constraints and flow files are those of f07f82d
  (`runs/excerpts/signoff_tcu_f07f82d.txt`): setup +7.0 ps at SS
  (`par_valid` into the parent broadcast's end count), hold +8.3 ps at FF,
  58,155 placed cells at the top on a 989.1 x 311.85 um die. The spine's
  distribution is a chain in each half that passes from slice to slice
  (`runs/top_spine.rst`), the clock is built by script as trunks from the
  `clk` pin (`runs/top_clock.rst`), and nets of over 100 loads get buffer
  trees by place (`runs/top_fanout_trees.rst`). The ring crossing's
  synchronizers stand at the centre (`runs/top_crossing_ports.rst`). The
  routed-database ECO stage trims the register trunk for the slices'
  extracted clock lag and repairs in two rounds, the second on the first
  round's extraction (`runs/top_eco_rounds.rst`).
- ECO revision: the output group moves to x 258.1 to 327.7 um by a script
  on the routed base (`flow/tcu/eco_revision.tcl`, `make
  top-eco-revision`), with the clock network held and checked unchanged.
  The revision routes its changed nets by resistance, so that the
  `out_ready` line and the output lines take the spine's M6 tracks, ends
  the `out_ready` line at the centre of its loads, and removes the base's
  hold buffers ahead of parent and load port buffers where hold allows. On
  the base of f07f82d it added 511 cells and moved 223 (734 of 800) and
  routed to 0 violations in 40.8 minutes. Its sign-off gives SIGNOFF PASS
  (30 checks, figures recorded) with setup +5.0 ps (`out_ready` into the
  output register) and hold +2.5 ps
  (`runs/excerpts/signoff_tcu_eco_f07f82d.txt`, `runs/merge_walk.rst`,
  `runs/top_eco_revision.rst`).

![ECO revision: the spine from the moved output group (west, red pins at the south edge) to the output stage at the centre, with the revision's cells in orange (layout of the revision on the base of f07f82d)](runs/img/top_eco_revision.png)

- Own checks on the layouts of f07f82d, base and revision: `check-slvt`
  (19.5% and 20.7% at the top), `check-floorplan-targets`, `check-ir-split`
  (1.10% summed on the worst rails), `check-clocks` (flat skew 85.7 and
  85.3 ps at SS against 94.3), the top's scan shift simulation (12 chains,
  64,595 flops), `check-eco`, `check-eco-cells` and `check-eco-pins` pass,
  and so do the slice's scan shift simulation, `check-slice-scan-inputs`,
  `check-slice-views` (308 ports within 5 ps) and the reset simulation.
  `check-flat-timing` meets every timing and slew limit flat at both
  revisions (setup +7 and +5 ps at SS, hold +8 and +3 ps at FF, read to
  1 ps) and fails on the six `ld_credit` view rows above, by 0.1 to 0.3 ps
  over the tolerance (`runs/merge_walk.rst`).

- Hand-off: `make handoff-tcu_slice`, `make handoff-tcu` and `make
  handoff-tcu_eco` wrote the views of the slice and of both top revisions
  from the layouts of f07f82d (GDS, LEF, Liberty at SS, TT and FF in each
  mode, with each setup and hold constraint a table over the data input's
  transition, netlist, SPEF by corner, SDC by mode). `check-views` passes
  on all three: 612 ports of the slice and 608 of each top revision within
  5 ps of flat timing.

The RTL is frozen at commit 269124b. From there on every RTL change names,
in its commit, the report, review finding or failing test that calls for it.

The specification is in `doc/` (start at `doc/specification.rst` and
`doc/interface.rst`). Open items are in `signoff/pending`.

## Targets and measured figures

Timing is sign-off's, on extracted parasitics with the clock trees, at SS for
setup and at FF for hold, with 3% setup uncertainty, 8 ps hold uncertainty
and 5% derates. SRAM timing and power rest on the kit's typical-only views,
so every figure that touches an SRAM is an estimate.

| target | limit | `tcu_slice` (layout of f07f82d) | `tcu` base (layout of f07f82d) | `tcu_eco` (revision on that base) | run |
| --- | --- | --- | --- | --- | --- |
| core clock 1.06 GHz, setup at SS | slack >= 0 | +18.0 ps | +7.0 ps | +5.0 ps (`out_ready` into the output register) | runs/excerpts/signoff_tcu_slice_f07f82d.txt, runs/excerpts/signoff_tcu_f07f82d.txt, runs/excerpts/signoff_tcu_eco_f07f82d.txt |
| hold at FF (8 ps uncertainty) | slack >= 0 | +3.3 ps | +8.3 ps | +2.5 ps | same |
| flat timing of the unit (own check) | slack >= 0 | | setup +7 ps at SS, hold +8 ps at FF, both modes | setup +5 ps at SS, hold +3 ps at FF, both modes | runs/merge_walk.rst |
| slice view against flat timing (own check) | within 5 ps | | **missed**: 6 `ld_credit` rows at FF hold, 5.1 to 5.3 ps | **missed**: 6 `ld_credit` rows at FF hold, 5.2 to 5.3 ps | runs/merge_walk.rst |
| slew flat across the hierarchy (own check) | <= 320 ps (kit limit) | | met, worst slack 39.8 ps | met, worst slack 24.7 ps | runs/merge_walk.rst |
| ring 200 MHz, scan shift 100 MHz | slack >= 0 | shift +6.33 ns | met in both modes (shift +38.5 ps) | met in both modes (shift +39.6 ps) | same |
| port budgets: parent, load, output, ring | base 377, 330, 377 ps, 2.0 ns; ECO 472, 425, 472 ps, 2.0 ns | slice ports, met | met (sign-off's slack and constrained checks) | met (same checks) | constraints/ |
| SLVT share | <= 25% of cells | 10.5% | 19.5% (11.9% over the unit) | 20.7% (12.0% over the unit) | make check-slvt, make own-checks-eco |
| slice utilization | 54% | 53.9% (routed) | | | make check-floorplan-targets |
| slice aspect | 1:2.5 | 106.1 x 265.4 um core (1:2.501), die 29,786 um2 (goal 30,600) | | | same |
| unit aspect, slices in one row, channels | about 3.2:1, <= 12 um, die <= 320,000 um2 | | 989.1 x 311.85 um (3.172:1, 308,450 um2), channels 11.92 um | same outline (frozen) | make check-floorplan-targets |
| static IR drop | 1.0% slice + 2.0% top | 0.35% VDD, 0.53% VSS | 0.58% (1.10% summed with the slice) | 0.58% (1.10% summed with the slice) | make check-ir-split, make own-checks-eco |
| routing layers | slice M1-M6, top M1-M7 | M2-M6, 0 DRC (sign-off drc passes) | M2-M7, 0 violations after detailed routing and after each ECO round, sign-off drc and routing pass | 0 violations after its detailed route, sign-off drc and routing pass | runs/merge_walk.rst |
| scan chains | 8 per slice, 4 at top | 8 of 896 flops along the tree, shift simulation passed on the routed netlist | 12 chains, 64,595 flops, shift simulation passed on the routed netlists | 12 chains, 64,595 flops, shift simulation passed on the revision's netlist | make check-scan-shift, make own-checks-eco |
| throughput, `FIGURE pair_cycles` | <= 8.0 | 8.00 | 8.00 | 8.00 | runs/bench.rst |
| cells (estimate) | about 27,000 / 15,000 | 41,739 placed (38,822 synthesized) | 58,155 placed at the top, 392,067 in the unit | 511 added and 223 moved (734 of 800), none in the slice | make check-slvt, make check-eco-cells |
| moved pins | west third, order kept | | | inner end of the west third, order and pitch kept | make check-eco-pins |
| coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.6% | | CI |
| mutants | 26/30, 14/20 | 30/30, 18/20 | 26/30, 18/20 | | CI, runs/bench.rst |
| four-state reset | no unknown control output | passes | passes | | make check-reset-sim |

## Sign-off

`signoff` is the installed sign-off command. The design counts as signed
off when one `make signoff` gives SIGNOFF PASS at every level and every own
check passes. `make signoff` rebuilds both levels from the sources to GDS and
the ECO revision on the routed base, runs the command at each level and on
the revision, writes the hand-off views, then runs the project's own checks
on the base (the steps of `make own-checks`) and again on the revision
(those of `make own-checks-eco`), and fails at the end if any step failed.
Steps run side by side once the steps they read are done, at most
`SIGNOFF_PARALLEL` (3) at a time so that the memory stays within 47 GB, and
each leaves its log and a status line in `build/signoff/steps`. It takes
hours.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and
`SIGNOFF_RECORD=--release` makes the runs release runs.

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

On the layouts of commit f07f82d every one of these checks passes except
`check-flat-timing`, which meets every timing, slew and capacitance limit
flat but fails on six rows of the slice's view (`ld_credit` at FF hold,
5.1 to 5.3 ps from flat against 5 ps), at both revisions. The figures are
in the table above and in `runs/merge_walk.rst`. Each open item is a row
of `signoff/pending`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench of `tcu` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench cases written by the model |
| `tests/models/` | own simulation models of kit cells and SRAMs, for own runs |
| `tests/sim/` | benches of the scan shift and reset simulations |
| `tests/faults/` | faults planted by the sign-off command's `faults` check, each a patch that a bench run must fail on |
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
| `make top-picture`, `make top-eco-picture` | the layout pictures `runs/img/top_route_base.png` and `runs/img/top_eco_revision.png` |
| `make handoff` | GDS, LEF, Liberty by mode and corner, netlist, SPEF by corner and SDC by mode of the slice and both top revisions, in `build/handoff` |
| `make signoff` | both levels to GDS, the sign-off command and the own checks |
| `make own-checks` | the own layout, clock, IR and flat timing checks |
| `make own-checks-eco` | the same layout, clock, IR, flat timing and top scan shift checks on the ECO revision |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, with the slice's planted
faults (`faults`, the patches in `tests/faults/`), the four-state reset
simulation, the slice flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the scan input structure check, `signoff run
--early` at both levels, and the floorplan and scan check of the placed
slice. On a clean clone of commit 1f3d9e1 `.ci/run` took 38 minutes on 8
cores with nothing else running, most of it in the two mutant checks and
global placement.
