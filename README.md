# Tongass TCU

The TCU is the sparse transposed-convolution upsampling unit of the lidar
segmentation NPU. It computes one decoder layer's 3x3x3, stride-2 transposed
convolution with 16 INT8 channels in and out, on sorted 32-bit voxel keys, in
ASAP7 at 1.06 GHz (943 ps). It is built as eight copies of one hardened slice
(`tcu_slice`, 7 SRAMs each) in a row, and a top level (`tcu`) in a spine
along their south edge: 56 SRAMs in all.

![Routed unit: eight slices (blue) over the spine of top cells (green), the ECO track reserve hatched in the west half (layout of commit ed6b12c)](runs/img/top_route_ed6b12c.png)

The design is **not signed off**. Release 1.0 is commit cbaa5f9: there the
slice and both revisions of the top, the base revision (`tcu`) and the ECO
revision (`tcu_eco`), each pass the sign-off command (`signoff run
--release`: `runs/excerpts/release_tcu_slice_cbaa5f9.txt`,
`runs/excerpts/release_tcu_cbaa5f9.txt`,
`runs/excerpts/release_tcu_eco_cbaa5f9.txt`), and `make signoff` at fc356e0
(own checks of ddbec2c) rebuilt every layout database byte for byte and
gave SIGNOFF PASS at all three levels, with every own check passing except
`check-flat-timing` at both revisions (`runs/signoff_full.rst`).

Since then the flow has removed the cause of that failure (commit 670944d):
every slice port buffer stands beside its pin, every slice output is built
for 40 fF beyond it, and the top is built on slice views with constraint
tables, a 15 ps clock edge and that load as each output's limit
(`runs/slice_ports.rst`). Commit f07f82d then fixed the merge's look-ahead
walk, which passed no key after a pass whose first parent had no `y` child
in the next pass, so that the next pass's first parents waited (bench part
`walk`, `runs/bench.rst`, `runs/merge_walk.rst`). The slice's netlist
changed with it, so the slice and the top were built again on f07f82d from
an empty build folder.

On f07f82d the slice gives SIGNOFF PASS. The top, built on its views from
synthesis at 8 threads, has no overflow at global route and 0 violations
after detailed routing (with 386 + 1,250 hold buffers), and the first round
of its routed-database ECO stage brings it from -29.6 ps to +16.6 ps setup
and from -12.6 ps to +2.2 ps hold on its own extraction. The second round
was still routing at this commit, so the top's sign-off, the ECO revision on
it, the top's hand-off views and the flat checks have not been run on
f07f82d (`runs/merge_walk.rst`, open item `tcu_rebuild_f07f82d` in
`signoff/pending`).
Until the top and its revision pass sign-off and every own check on this
RTL, the top figures below are those of the release layouts, built on the
RTL before f07f82d and the release slice (layout of dbab37a). The two RTL
states differ only in the merge's walk, which changes no row.

- Slice: SIGNOFF PASS (28 checks, figures recorded) on the layout of
  commit f07f82d, whose slice sources are those of this commit: setup
  +18.0 ps at SS, hold +3.3 ps at FF (the `rd_valid` input), shift mode
  +6.33 ns, IR drop 0.35% on VDD and 0.53% on VSS, 15.89 mW on the workload
  (`runs/merge_walk.rst`, `runs/excerpts/signoff_tcu_slice_f07f82d.txt`).
  Its scan shift simulation (8 chains, 7,168 flops) and scan input check
  pass, and `check-slvt` and `check-floorplan-targets` (run with the top's
  routed database ahead of its ECO stage) give 41,739 cells, 10.5% SLVT and
  53.9% utilization. The slice of 670944d gave +10.4 ps and +0.046 ps
  (`runs/slice_ports.rst`).
- Top, base revision, release layout: SIGNOFF PASS (29 checks) on the
  layout of commit ed6b12c, sign-off of commit e0b3539, whose flow files are those of
  ed6b12c (`runs/excerpts/signoff_tcu_e0b3539.txt`, `runs/top_eco_rounds.rst`):
  setup +18.7 ps at SS, hold +9.9 ps at FF, 58,551 placed cells at the top
  on a 989.1 x 311.85 um die. The spine's distribution is a chain in each
  half that passes from slice to slice (`runs/top_spine.rst`), the clock is
  built by script as trunks from the `clk` pin (`runs/top_clock.rst`), and
  nets of over 100 loads get buffer trees by place (`runs/top_fanout_trees.rst`).
  The ring crossing's synchronizers now stand at the centre, where its
  decode had stood 190 um from the held registers
  (`runs/top_crossing_ports.rst`). The routed-database ECO stage trims the
  register trunk for the slices' extracted clock lag and repairs in two
  rounds, the second on the first round's extraction.
- ECO revision, release layout: the output group moves to x 258.1 to 327.7 um by a script
  on the routed base (`flow/tcu/eco_revision.tcl`, `make
  top-eco-revision`), with the clock network held and checked unchanged.
  The revision of de5b73e routes its changed nets by resistance, so that
  the `out_ready` line and the output lines take the spine's M6 tracks, ends
  the `out_ready` line at the centre of its loads, and removes one of the
  base's hold buffers ahead of `par_last`'s port buffer where hold allows.
  On the base of ed6b12c it added 519 cells and moved 183 (702 of 800) and
  routed to 0 violations in 26.1 minutes. Sign-off meets setup at +0.7 ps
  (`ld_valid`, behind the base's hold buffers; `out_ready` +10.7 ps,
  `par_last` +5.6 ps) and hold at +5.9 ps (`runs/top_eco_revision.rst`,
  `runs/excerpts/release_tcu_eco_cbaa5f9.txt`).

![ECO revision: the spine from the moved output group (west, red pins at the south edge) to the output stage at the centre, with the revision's cells in orange (layout of the revision of de5b73e)](runs/img/top_eco_revision.png)

- Own checks on the release base of ed6b12c, run in the clean clone of cbaa5f9 on
  the release run's outputs: `check-clocks` (the unit's registers spread
  over 93.1 ps at SS flat, against 94.3), `check-slvt` (19.0% at the top),
  `check-floorplan-targets`, `check-ir-split` (0.96% summed),
  `check-slice-views`, `check-eco`, `check-eco-cells`, `check-eco-pins`,
  the scan shift simulation of both levels and the reset simulation pass.
  `check-flat-timing` times the unit flat: setup +11.7 ps at SS and hold
  +5.4 ps at FF, in both modes (the earlier -12.0 ps came from the flat
  session, which had dropped the slices' part of their port nets, and
  took a slice register as the budgets' reference). The check still fails
  on its second part, 153 rows of the slice's view against flat timing over
  the 5 ps tolerance (`runs/flat_timing.rst`).

- Hand-off: `make handoff` wrote the views of the slice and of both top
  revisions from these layouts (GDS, LEF, Liberty at SS, TT and FF in each
  mode, netlist, SPEF by corner, SDC by mode). At d9531a2 the views were
  written again with each setup and hold constraint a table over the data
  input's transition (5 to 40 ps), and `check-views` passes on all three:
  612 ports of the slice and 608 of each top within 5 ps, `scan_in` and
  `scan_out` within 4.8 ps and every other bus within 0.05 ps.

The RTL is frozen at commit 269124b. From there on every RTL change names,
in its commit, the report, review finding or failing test that calls for it.

The specification is in `doc/` (start at `doc/specification.rst` and
`doc/interface.rst`). Open items are in `signoff/pending`.

## Targets and measured figures

Timing is sign-off's, on extracted parasitics with the clock trees, at SS for
setup and at FF for hold, with 3% setup uncertainty, 8 ps hold uncertainty
and 5% derates. SRAM timing and power rest on the kit's typical-only views,
so every figure that touches an SRAM is an estimate.

| target | limit | `tcu_slice` (layout of f07f82d) | `tcu` base (release layout of ed6b12c, RTL before f07f82d, sign-off of e0b3539) | `tcu_eco` (revision of de5b73e on that base, release run of cbaa5f9) | run |
| --- | --- | --- | --- | --- | --- |
| core clock 1.06 GHz, setup at SS | slack >= 0 | +18.0 ps | +18.7 ps | +0.7 ps (`ld_valid`; `out_ready` +10.7 ps, `par_last` +5.6 ps) | runs/excerpts/signoff_tcu_slice_f07f82d.txt, runs/excerpts/signoff_tcu_e0b3539.txt, runs/excerpts/release_tcu_eco_cbaa5f9.txt |
| hold at FF (8 ps uncertainty) | slack >= 0 | +3.3 ps | +9.9 ps (worst corner) | +5.9 ps (worst corner) | same |
| flat timing of the unit (own check) | slack >= 0 | | setup +11.7 ps at SS, hold +5.4 ps at FF, both modes | setup +0.7 ps, hold +5.9 ps, both modes | runs/flat_timing.rst |
| slew flat across the hierarchy (own check) | <= 320 ps (kit limit) | | **missed**: 32 readout stage pins over, up to 451.4 ps at SS | **missed**: the same 32 pins, 451.4 ps | runs/flat_timing.rst |
| ring 200 MHz, scan shift 100 MHz | slack >= 0 | shift +6.33 ns | met in both modes | met in both modes | same |
| port budgets: parent, load, output, ring | base 377, 330, 377 ps, 2.0 ns; ECO 472, 425, 472 ps, 2.0 ns | slice ports, met | met (sign-off's slack and constrained checks) | met (same checks) | constraints/ |
| SLVT share | <= 25% of cells | 10.5% | 19.0% (11.0% over the unit) | 20.2% (11.2% over the unit) | make check-slvt, make own-checks-eco |
| slice utilization | 54% | 53.9% (routed) | | | make check-floorplan-targets |
| slice aspect | 1:2.5 | 106.1 x 265.4 um core (1:2.501), die 29,786 um2 (goal 30,600) | | | same |
| unit aspect, slices in one row, channels | about 3.2:1, <= 12 um, die <= 320,000 um2 | | 989.1 x 311.85 um (3.172:1, 308,450 um2), channels 11.92 um | same outline (frozen) | make check-floorplan-targets |
| static IR drop | 1.0% slice + 2.0% top | 0.35% VDD, 0.53% VSS | 0.62% (0.96% summed with the slice) | 0.62% (0.96% summed with the slice) | make check-ir-split, make own-checks-eco |
| routing layers | slice M1-M6, top M1-M7 | M2-M6, 0 DRC (sign-off drc passes) | M2-M7, 0 violations after detailed routing and after each ECO round, sign-off drc and routing pass | 0 violations after its detailed route, sign-off drc and routing pass | runs/top_eco_rounds.rst |
| scan chains | 8 per slice, 4 at top | 8 of 896 flops along the tree, shift simulation passed on the routed netlist | 12 chains, 64,595 flops, shift simulation passed on the routed netlists | 12 chains, 64,595 flops, shift simulation passed on the revision's netlist | make check-scan-shift, make own-checks-eco |
| throughput, `FIGURE pair_cycles` | <= 8.0 | 8.00 | 8.00 | 8.00 | runs/bench.rst |
| cells (estimate) | about 27,000 / 15,000 | 41,739 placed (38,822 synthesized) | 58,551 placed at the top, 396,015 in the unit | 519 added and 183 moved (702 of 800), none in the slice | make check-slvt, make check-eco-cells |
| moved pins | west third, order kept | | | inner end of the west third, order and pitch kept | make check-eco-pins |
| coverage | 90% of lines and branches | 100%, 99.1% | 100%, 99.6% | | CI |
| mutants | 26/30, 14/20 | 29/30, 18/20 | 26/30, 18/20 | | CI |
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

On the routed slice of commit f07f82d, `check-floorplan-targets` passes
the slice's utilization (53.9%, band 52 to 56%) and aspect, `check-slvt`
gives 10.5% SLVT, and the slice's scan shift simulation (8 chains, 7,168
flops) and `check-slice-scan-inputs` pass (`runs/merge_walk.rst`). The
checks that need the finished top (`check-clocks`, `check-ir-split`,
`check-flat-timing`, `check-slice-views`, `check-views`) have not run on
f07f82d. On the release slice (layout of dbab37a) the slice part of
`check-clocks` passed (registers within 60.6 ps at SS, SRAMs 63 to 97 ps
ahead), `check-slice-views` passed (308 ports within 5 ps, run at
cbaa5f9), and `check-views` passed on the hand-off views of the slice and
of both top revisions (612 and 608 ports within 5 ps, run at d9531a2).

The paragraphs below are of the release layouts. In a clean clone of cbaa5f9, on the release runs' outputs, the base's own
checks `check-slvt` (19.0% at the top), `check-floorplan-targets`,
`check-ir-split` (0.96% summed), `check-eco`, `check-eco-cells` and
`check-eco-pins` pass, and so do the scan shift simulation of both levels
(12 chains, 64,595 flops at the top) and the reset simulation. At 61ed0b5,
on the same outputs, `check-clocks` passes (flat, the unit's registers
spread over 93.1 ps at SS against 94.3, and every slice lies within
21.2 ps of the top's mean), and `check-flat-timing` times the unit flat
within the limits in both modes at every corner (setup +11.7 ps at SS,
hold +5.4 ps at FF) but fails on 153 rows of the slice's view against flat
timing over the 5 ps tolerance (`runs/flat_timing.rst`). Since the check
also counts slew and capacitance flat, it fails on 32 pins over the slew
limit (probe sessions and `check-flat-timing` in the main checkout on the
same outputs).

On the ECO revision, `make own-checks-eco` runs the same checks on its
layout: `check-slvt` (20.2% at the top), `check-floorplan-targets`,
`check-ir-split` (0.96% summed) and the top's scan shift simulation on its
netlist (12 chains, 64,595 flops) pass at cbaa5f9, and at 61ed0b5
`check-clocks` passes (91.9 ps flat) and `check-flat-timing` meets the
limits flat (setup +0.7 ps, hold +5.9 ps) and fails on 152 rows of the
slice's view, as on the base.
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
| `make own-checks-eco` | the same layout, clock, IR, flat timing and top scan shift checks on the ECO revision |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four-state reset
simulation, the slice flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the scan input structure check, `signoff run
--early` at both levels, and the floorplan and scan check of the placed
slice. On a clean clone of commit 2492199 `.ci/run` took 31 minutes on 8
cores while a layout run shared the machine, most of it in the two mutant
checks and global placement.
