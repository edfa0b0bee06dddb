Top placement with the ECO revision's pins
==========================================

The ECO trial places the same top with the output group at the inner end of
the west third and the final budgets of the ECO revision (parent and output
472 ps, load 425 ps, ``constraints/tcu_eco_func.sdc``), to show early that
the output paths can meet them without a register moving (finding R8).
``make top-place-eco`` on the RTL of commit c655a4e.

::

   setup WNS -42.0 ps, TNS -2040.4 ps, 135 violating endpoints
   to out_valid    worst slack   23.4 ps, u_core_reset/rst_n_out to out_valid, 428 um apart
   to out_data     worst slack   -6.8 ps, u_out_stage/out_data[36] to out_data[36], 257 um apart
   from out_ready  worst slack  -39.6 ps, out_ready to u_out_stage/out_data[124], 293 um apart
   to par_ready    worst slack   -2.6 ps, u_core_reset/rst_n_out to par_ready, 247 um apart

.. list-table::
   :header-rows: 1

   * - path
     - base pins, base budgets
     - ECO pins, final budgets
   * - to ``out_data``
     - +77.9
     - -6.8
   * - from ``out_ready``
     - +55.0
     - -39.6
   * - to ``out_valid``
     - +84.4
     - +23.4
   * - to ``par_ready``
     - +48.3
     - -2.6

The output paths do not yet meet the final budgets at placement: ``out_ready``
misses by 40 ps over 293 um to the far end of the output register's 145
enables, and ``out_data`` by 7 ps. The trial stops at placement, with
placement parasitics. It does not yet route the moved bus on the reserved M6
tracks with strong repeaters, which the ECO revision plans to use, nor build
a buffer tree for the output register's enable from the pin. R8 therefore stays open
until the ECO run's own port timing.

ECO on the routed database
--------------------------

The first ECO on the routed top (``flow/scripts/top_eco_repair.tcl`` at
commit 784daaf) met setup and hold on the extracted routes, but its
detailed routing reached 1,260,701 violations at 40% of the first pass and
was stopped. The cause is the extraction in the same session. Before the
repair, ``extract_parasitics`` rewrites every wire of the database in its
ordered form (the DEF of an extracted gcd differs from the routed one in
431 of its 441 nets; in the net we read, the same shapes are written as
one path), and ``detailed_route`` reads
such wires as broken: every net is routed again, and the connectivity check
stops the router (DRT-0206). The guides were not the cause. A routed
database from the flow holds the global-route guides of every net, the
incremental global route loads them, and the router keeps the wires of a
net that has both wires and guides unless a violation calls for a change.

We showed this with small experiments on the platform's own ``gcd`` example
(441 nets, routed by the stock flow, 4 threads):

.. list-table::
   :header-rows: 1

   * - database given to detailed_route
     - first iteration
     - result
   * - routed, no edit
     - 4 violations
     - 0 after 4 iterations, 22 s, 6 nets changed
   * - routed and extracted, no edit
     - 5,698 violations
     - stopped, DRT-0206
   * - routed, 5 cells resized, their 10 nets' wires destroyed
     - 5 violations
     - 0 after 4 iterations, 21 s, 16 nets changed
   * - routed and extracted, the same edit
     - 5,631 violations
     - stopped, DRT-0206
   * - routed, every guide cleared
     - none
     - stopped, DRT-0626 (guide loading failed)
   * - routed, guides cleared on the untouched nets
     - 4 violations
     - 48 and rising after 5 minutes, stopped
   * - routed, guides cleared before the incremental global route
     - 4 violations
     - 8 of the 10 changed nets got no guide; 92 after 64 iterations, 13 minutes

The ECO is now a stage of the top flow, in two sessions:

- ``flow/scripts/eco_extract.tcl`` writes the SPEF of the routed database
  and nothing else;
- ``flow/scripts/eco_route.tcl`` reads the unextracted copy and that SPEF
  at both corners, removes the fill, starts the incremental global route,
  sources the edits (``flow/tcu/eco_repair.tcl`` at the top), legalizes
  with every unchanged cell locked, destroys the wires of each net whose
  pins changed, whose cells were added, resized or moved, or which lost its
  wires in the repair, ends the incremental global route, fails if any of
  those nets has no guide, routes, fails on any violation, fills and
  writes the database and ``eco_counts.txt``.

``repair_timing`` takes the wires off the nets whose parasitics it
estimates again (132 nets in a gcd trial with 10 hold buffers), so the
stage also routes every net that lost its wires during the edits.
``scripts/check_eco.py`` reads the counts and both DEFs, and fails on a
violation, on an ECO net left open, on a lost net, or when more than 1% of
the other nets have changed wires. Given the DEF of the guide-less run
above as its result, it failed (14 ECO nets open, 184 of 295 other nets
changed).

Trial on the routed slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran on a copy of the slice routed by the flow of commit 9ff5a80
(52,426 instances, 49,015 nets) with ``flow/tcu_slice/eco_trial.tcl`` (the
stage of commit 8180b16, 4 threads): 50 cells on the worst setup paths one
drive stronger, hold repair with the margin set just above the 40th worst
hold slack, and six cells near the centre moved four sites east. The full
detailed route of that slice took 35 minutes at 8 threads (10,504
violations in its first iteration). The ECO's lines::

   [INFO FLW-0960] before the ECO: setup 10.9 ps, hold 10.0 ps (slow and fast corners)
   [INFO FLW-0971] ECO trial: hold margin 14.5 ps over 40 endpoints.
   [INFO FLW-0961] ECO cells: 102 added, 0 removed, 50 resized, 6 moved; 371 nets routed again,
     269 of them had wires (11 destroyed here; 2 nets outside the edits had lost theirs in the repair).
   [INFO DRT-0267] cpu time = 00:19:35, elapsed time = 00:04:54 (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 811.
   [INFO DRT-0267] cpu time = 00:59:38, elapsed time = 00:15:17, memory = 17355.50 (MB)
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0267] cpu time = 00:56:42, elapsed time = 00:14:33
   [INFO DRT-0199]   Number of violations = 455.
   [INFO DRT-0267] cpu time = 00:20:02, elapsed time = 00:05:11
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0267] cpu time = 00:16:19, elapsed time = 00:04:15
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:33:09, elapsed time = 00:39:36, memory = 17218.44 (MB), peak = 18670.75 (MB)
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 44.8 minutes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0960] after the ECO: setup -40.6 ps, hold 10.8 ps (slow and fast corners)

The hold repair placed 102 buffers in two passes. ``make slice-eco-trial
SLICE_THREADS=4`` at commit 9bd9330, whose stage also prints the slack after
the edits (setup -40.8 ps, hold +14.5 ps on estimates), gave the same
counts, the same iterations and violations, and the same slack, with 41
minutes of detailed routing. ``scripts/check_eco.py``
on the trial's reports::

   routing violations                          0              0  pass
   ECO nets left open                          0              0  pass
   other nets lost                             0              0  pass
   other nets changed               223 of 48746            487  pass

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice
     - after the ECO
   * - setup at SS, extracted (ps)
     - +10.9
     - -40.6
   * - hold at FF, extracted (ps)
     - +10.0
     - +10.8
   * - routing violations
     - 0
     - 0
   * - nets with the same wires
     - 49,015
     - 48,523 of the 48,746 untouched nets

The setup loss comes from the trial's blind upsizing, not from the routes:
the same 50 swaps on the unrouted copy, timed with its own SPEF, gave
-40.8 ps on the same path (``u_mac`` relative group 3 to channel 10's
accumulator bit 18), whose drivers now see the larger input pins.

The ECO's database then went through the flow's final steps (``make
do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds`` of the slice
configuration, in a results folder of its own), and ``signoff run
signoff/tcu_slice.toml --only drc -j 4 -D results=FOLDER`` judged its GDS::

   PASS  drc          3 of 3 items passed, 696 s
           note: the deck ran on 58 of the die's 286 windows; --seed draws others

The sign-off deck thus saw a fifth of the die, drawn at random, and the
router's own check (0 violations) is the only one over the whole block.

What the trial leaves open:

- The untouched nets did not all keep their wires exactly. 223 of them
  (130 clock nets, among them the root ``clknet_0_clk``) changed, 3,660 of
  their 15,060 segments. They are the ECO's neighbours: the new segments
  of 161 of these nets lie within 5 um of a changed cell's origin, and all
  within 22 um. In the nets we read, they sit at pin connections, where the
  router chose other access points. Wire type FIXED and dont_touch are
  known not to hold them, and were not tried here.
- The router sweeps the whole block in its first two iterations whatever
  the size of the change, so the ECO took 40 minutes of routing at 4
  threads (2.6 CPU hours, 18.7 GB at its peak), about as long as the full
  route of the same slice at 8 threads. Routing only the changed nets in a
  session where all other nets are special nets would be faster, but is not
  written.
- DRT-1231 (a pin without access point on an untouched net) did not occur,
  and the stage has no step that mends it.

The top
~~~~~~~

No routed top of the current configuration existed during this work: the
top's detailed route was stopped from outside the flow at 02:05 UTC with
2,192 violations after eight iterations, and the next run of the top
ended at global routing, so ``make top-eco-route`` has not run on the top.
Its command lines were checked with ``make -n``, and
``flow/tcu/eco_repair.tcl`` went through the stage once on the routed gcd:
there ``repair_timing -setup`` stopped with RSZ-0074 (the global route of a
net, loaded from its guides, reaches only one of the two pins, the second
being the CON pin of a HAxp5). The top has no HAxp5 cells, and the first
top trial's repair passed the same step, but the top's repair remains
untried on a routed database that the stage reads.
