Top placement
=============

The top was placed with the slice as a hardened macro (abstract LEF and
Liberty written one corner a session from the placed slice), eight slices in
one row with 11.95 um channels, and the spine of 104 rows (28.1 um) along
the south edge (``make top-place``, 4 threads). The die is 918.5 x 283.8 um
(aspect 3.24). The spine's standard cells fill 27% of its rows.

First placements
----------------

On the RTL of commit 384a20a, placement missed setup by 144 ps. Every one of
the ten worst paths ended in the requantizer's products.

::

   1  -138.4  31 stages  u_requant/factor[1] -> u_requant/gen_lane[0].product1[21]   RTL logic (24 gates)
   2  -137.2  32 stages  u_requant/factor[1] -> u_requant/gen_lane[0].product2[21]   RTL logic (24 gates)

Each lane formed four 8 x 16 products of the accumulator bytes with the
scale in one stage, and the next stage summed them and shifted by whole
bytes. We split the requantizer into five stages, none deeper than one
8 x 8 multiply (commit ffcc7d9). The next placement then missed by 96 ps
into the broadcast's valid registers, through the eight-way credit AND
across the spine and the wide fan-out of the send signal. That check is now
registered from the next credit counts (commit c655a4e), which gives the
same value a cycle later.

After the fixes
---------------

::

   setup WNS -22.8 ps, TNS -260.2 ps, 46 violating endpoints
   1  -22.8   9 stages  u_parent_broadcast/slice_data[106] -> scan_out[8]     pin distance (680 um)
   2  -17.4  11 stages  u_core_reset/rst_n_out -> u_cdc/received_scale[113]  fan-out (95 loads)
   6  -14.0   9 stages  u_requant/out_group[0] -> u_out_stage/slot_word[2][54]  fan-out (34 loads)

.. list-table::
   :header-rows: 1

   * - figure
     - 384a20a
     - c655a4e
   * - WNS at SS (ps)
     - -144.5
     - -22.8
   * - TNS (ps)
     - -34,161
     - -260
   * - violating endpoints
     - 624
     - 46

The remaining misses are within the 47 ps bound. The worst is a scan chain
end at the east edge, timed in the flow by the functional budget because the
flow leaves ``scan_en`` free. The next are the core reset's fan-out of 95
loads across 565 um to the configuration registers. Both are open.

Port paths at placement all had positive slack (worst: ``par_ready`` +48 ps,
``out_ready`` to the output register +55 ps over 144 um, ``out_data``
+78 ps).

The synthesized top has 44,282 cells against a planned 30,000, within the
1.5 times that sign-off allows but close to it. The four requantizer lanes
(32 x 16 products, 48-bit rounding shift) are about half of it.

Not run: global routing of the top, clock tree, timing with extracted
parasitics, and ``scripts/check_top_floorplan.tcl`` on the final
placement.

Chains floorplan
----------------

The RTL with parent, load and readout chains that pass from slice to slice
(commit 036d464) was placed on a floorplan rewritten for them
(``flow/tcu/floorplan.tcl``, commit a2db03a, 4 threads), and taken on
through the tree and global routing with the flow's repair
(``make top-synth top-floorplan top-place top-report top-cts top-grt``).
The slice's views were written at the start of the run from the slice's
final database of that time (abstract 106.338 x 259.365 um). Detailed
routing was not started.

The spine is 148 rows (40 um) with 9.5 um of spine past the row of slices
at each end, so the die is 956.36 x 301.59 um (288,400 um2, 3.171:1). The
regions are found by instance name and then grown back through the logic
cones: a cell of the spine's units joins a region when every load of its
outputs is in that region. They hold the cells through global placement
only and are released after it, as before.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - box (um)
     - cells
     - fill
   * - stage 1 to 6
     - the parent, load, readout and reset stages at slice ``s``, the logic
       on slice ``s``'s own nets, and at slices 1 and 6 that of slices 0
       and 7
     - the top 7 um of the spine, from 3 um west to 3 um east of the
       slice's chain pins (about 99 um)
     - 1,026 to 1,142 each
     - 28%
   * - centre
     - both skids, credit counters and send with both parent stage-1
       valid registers, load issue and command register, readout
       schedule, tile control, output slots
     - 413.2 to 461.7 and 494.7 to 543.2, below the stage band
     - 7,051
     - 34%
   * - output
     - output register (``out_data``), ``out_full``, the gate of
       ``out_valid`` and the logic behind them (SC3)
     - 461.7 to 494.7, below the stage band
     - 1,831
     - 20%
   * - requantizer west, east
     - lanes 0 and 1 (west) or 2 and 3 (east) with their factor and
       amount registers, scales, shifts, input word bits and output bits
       (SC2)
     - 298.2 to 413.2 and 543.2 to 658.2, below the stage band
     - 9,350 and 9,499
     - 34% and 35%
   * - ring node
     - ring node and ring reset
     - 1.1 to 41.1, below the stage band
     - 2,172
     - 23%
   * - ring out
     - the ``ring_out`` registers
     - 935.3 to 955.3, below the stage band
     - 10
     - 1%

The boxes are wider than the specification's (centre 35 um either way,
bands of 65 um), because the cells are larger than its estimate: the
centre's units came to 1,148 um2 and the requantizer to 2,724 um2 at the
floorplan. With the first boxes the centre would have been filled to over
100% and each band to 69%, and global placement spreads a region only to
the flow's density of 0.40. Each box is sized for a fill of about 35%
below a stage band of 7 um, which the stages fill to under 30%.

Cells and fill are those after placement (``flow/scripts/top_region_report.tcl``
on the floorplan's groups). Every stage, output, requantizer and ring
region kept 99% or more of its cells inside its box. The centre kept only
65%: global placement took its two boxes as one, and 35% of its cells lie
in the output region's box between them (at most 16.5 um out). The first
floorplan of this run gave slices 0 and 7 boxes of their own, each with
one buffer, and global placement diverged at once on them (``GPL-0304
RePlAce diverged at initial iteration``). The end slices' logic now joins
stages 1 and 6. The ring node's output logic
was first drawn to the ``ring_out`` registers at the east end (592 cells);
it stays in the ring node now, so 10 wires cross the spine.

.. image:: img/top_chains_spine.png

.. image:: img/top_chains_centre.png

The pictures show the placement after detailed placement with the region
boxes drawn in purple, the whole spine and the centre from x 280 to 680 um.

Timing and routes
^^^^^^^^^^^^^^^^^

Placement met setup (``make top-report``, slow corner, function SDC,
placement parasitics)::

   setup WNS 0.0 ps
   standard cells 44938, 6826.1 um2, 18.8% of the spine rows (36221.3 um2)
   1   2.4   16   646   846   29   321.0   pin distance (646 um)
       from u_cdc/held_index[1]$_DFFE_PP_/QN
       to   u_cdc/received_scale[239]$_SDFFE_PN0P_/D

The worst paths are the configuration crossing from the ring side to the
core's copies, 640 to 670 um apart. Port paths all had positive slack
(``out_ready`` to the output register +8.0 ps, ``out_data`` +131.2 ps with
the farthest pin 254 um away, ``par_ready`` +55.8 ps). A global route of
the placement (``flow/scripts/top_grt_probe.tcl``, 10% derating) needed 4
of its 10 extra iterations and left no overflow::

   M2             2718400        545403           20.06%             0 /  0 /  0
   M4             2343602        544508           23.23%             0 /  0 /  0
   M6             1599874        296954           18.56%             0 /  0 /  0
   Total         13763282       1662326           12.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1040102 um

After the tree the flow's repair met setup at +3.1 ps (from -132.9 ps on
the reset of slice 0) and hold at +10.0 ps with 1,328 hold buffers. Global
routing after the tree again left no overflow after 4 extra iterations
(12.42% of the resources, 1,076,517 um of wire), nor did its two
incremental passes. On the global routes, repair_design fixed 1,415 slew
misses with 1,875 buffers, repair_timing took setup from -268.5 ps (the
configuration crossing) to +5.5 ps and hold from -47.2 ps (the readout's
``slice_rd_row`` of stage 5) to +10.0 ps with 749 hold buffers. The stage
took 22 minutes, 11 of them in repair_design.

A second session on the database after global routing
(``flow/scripts/top_grt_timing.tcl``: a fresh global route with the same
layers and derating, the function SDC, propagated clocks, both corners)
reads worse than the flow's last repair::

   slow  setup worst    -39.1 ps, failing endpoints 49
   slow  hold  worst     21.8 ps, failing endpoints 0
   fast  setup worst    291.0 ps, failing endpoints 0
   fast  hold  worst     -4.6 ps, failing endpoints 11

Its setup misses are the configuration crossing (943 ps bound from
``u_cdc/held_index`` to ``received_scale``, -39.1 ps) and the reset of
slice 0 (-11.3 ps), its hold misses scan hops inside stage 3 at FF, and 16
pins stand over the 320 ps slew limit (up to 409 ps, parent data into
stages 2 and 5). Both sessions route the same database, so the crossing
paths depend on the routes that each session draws.

.. list-table::
   :header-rows: 1

   * - figure
     - quarter points (floorplan of c4e8b65)
     - chains (this run)
   * - spine, ends
     - 222 rows (60 um), 35 um
     - 148 rows (40 um), 9.5 um
   * - die
     - 1,007.36 x 321.57 um, 323,900 um2, 3.133:1
     - 956.36 x 301.59 um, 288,400 um2, 3.171:1
   * - cells after placement
     - 42,970
     - 44,938
   * - setup at placement
     - -0.2 ps
     - 0.0 ps (worst +2.4 ps)
   * - route of the placement, overflow
     - 0
     - 0
   * - route of the placement, usage of all layers
     - 8.05%
     - 12.08%
   * - after the tree, setup and hold (flow)
     - +5.1 ps, +10.0 ps
     - +3.1 ps, +10.0 ps
   * - hold buffers after the tree
     - 1,421
     - 1,328
   * - global route after the tree, overflow
     - 0
     - 0
   * - cells after global routing and repair
     - not recorded
     - 51,439

The quarter-point figures are those of the run record of the top's clock
tree and global route. Its die was over the 320,000 um2 of the locked
outline. The chains route in two thirds of the spine's height with no
overflow, as the cross-section count predicted.

Findings
^^^^^^^^

* Synthesis merged the core reset's stages. ``tcu_spine_reset`` is one
  module, and the registers of its west and east chains hold equal values,
  so Yosys kept three of the six (``gen_stage[2]``, ``[3]`` and ``[6]``).
  The register of stage 6 drives the reset of slices 0, 1, 6 and 7, and
  that of slice 0 runs about 700 um along the spine (the -11.3 ps path).
  The readout's ``gen_stage[3].in_group`` registers were merged with those
  of stage 4 in the same way. A ``keep`` attribute on those registers, as
  on the requantizer's factor copies, would keep both halves. The RTL was
  not changed in this run.
* The configuration crossing is the worst path at every stage. The
  ``u_cdc`` cells belong to no region, and the decode of ``held_index``
  (29 loads) drives ``received_scale`` registers about 650 um away. A
  region for the core side of the crossing beside the requantizer, with
  the decode in it, is the next change to try.
* The centre region's two boxes act as one in global placement, so the
  centre's cells share the output region's box. The output register stays
  in its box, which SC3 asks for, but the centre should become two
  regions of one box each.

Own floorplan checks on the database after global routing:
``scripts/check_top_floorplan.tcl`` passed all 23 checks (channels 11.934
to 11.940 um, aspect 3.171, output pins 639.6 to 709.2 um, farthest 231 um
from the centre, 150 M6 tracks reserved). ``make check-floorplan-targets``
passed the slice's aspect and utilization and the top's aspect, row and
channels, and failed the slice outline: the slice's results were written
again by another run during this one (placement at 01:54, final database
at 02:33 UTC, a die of 110.43 x 269.73 um), so the top no longer matches
the slice database that the check reads. On that slice the die would be
about 989.6 x 311.8 um (3.17:1, 308,600 um2).

Not run: detailed routing, the ECO trial (``make top-place-eco``) and its
floorplan check, timing on extracted parasitics, sign-off, and the top on
the new slice's views.

Chains on the slice of 54%
--------------------------

``make top-grt TOP_THREADS=4`` on commit cb639d9 (chains with the kept
reset and readout stages), with the views of the routed slice of commit
0e426fa's configuration (110.43 x 269.73 um), written by the joined
abstract of commit 285f788::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 989.100 311.850 ) um
   [INFO FLW-0938] 348 cells on the slices' nets join their stage region.
   [INFO FLW-0939] 19865 cells of the units follow their loads into a region.
   [INFO RSZ-0034] Found 941 slew violations.
   [INFO RSZ-0038] Inserted 1548 buffers in 782 nets.
       final |  3 | 38 | 20 | 14 | 24 | +0.0% | -55.698 | -69.2 | -69.2 | 2 | u_requant/gen_lane\[3\].upper_sum2\[21\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 682 hold buffers.
   Total         14283727       1782150           12.48%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - chains on the previous slice
     - chains on the slice of 54%
   * - die
     - 956.36 x 301.59 um, 288,400 um2
     - 989.10 x 311.85 um, 308,450 um2 (goal 320,000)
   * - aspect
     - 3.171
     - 3.172
   * - global route overflow
     - 0
     - 0
   * - setup after the repair on global routes (flow SDC)
     - +5.5 ps
     - -55.7 ps on 2 endpoints, both scan inputs, which the flow's SDC
       times at the core period
   * - hold after that repair
     - +10.0 ps
     - +10.0 ps (682 hold buffers)

The two misses are on scan inputs, which the flow's SDC times at the core
period with ``scan_en`` free, while sign-off's function mode holds
``scan_en`` low. Whether they remain on extracted parasitics was not
checked. The separate timing session (``flow/scripts/top_grt_timing.tcl``), the
picture and the own floorplan checks were not run on this database, and
it was not detail-routed.
