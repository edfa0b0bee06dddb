Merge look-ahead walk: fix and rebuild
======================================

After an end marker the merge walks ahead over the keys of the planes that
the next pass cannot reach. Up to commit 33bdf0d the walk's parent register
took ``window_exists``, which also needs the parent's ``y`` child and ``x``
window in range, so the walk passed no key whenever the last pass's first
parent had no ``y`` child in the next pass (``py`` of 0 before a pass with
``dy`` of 0, or 1,024 before ``dy`` of 1). The next pass's first parents
then waited while the merge passed those planes, and ``par_ready`` fell for
up to one key a cycle per key of the planes. Rows were right. Commit f07f82d
loads the register with the ``z`` range of the plane alone for a walk.

The bench part ``walk`` of ``test=review`` holds the fix: 200 parents behind
a 400-cycle gap take 328 cycles at the parent port on 33bdf0d and 200 on
f07f82d (bench run record, Merge look-ahead walk). A block of 2 x 32 x 32
keys at the origin, with all 578 of its parents in every pass, took 9,116
cycles from its first beat to its first row before the fix and 8,988 after.

The fix changes the slice's netlist, so the slice was laid out again from
synthesis, and the top and its ECO revision were built again on the new
slice's views. Every stage ran from an empty build folder, with the flow
files of 670944d, which have not changed since.

Slice
-----

``make slice-final`` (8 threads) on f07f82d took 70 minutes, 46 of them in
detailed routing, and ``make signoff-slice`` (6 jobs, ``--record``) 28
minutes beside the top's flow. The slice gives SIGNOFF PASS with 28 checks
passed (``runs/excerpts/signoff_tcu_slice_f07f82d.txt``; the record check
writes the figures to ``runs/signoff.csv`` in place of comparing them).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS for setup, FF for hold)
     - slice of 670944d
     - slice of f07f82d
   * - setup slack, function mode
     - +10.4 ps
     - +18.0 ps (``u_ingress`` load queue pointer to ``u_weight0`` data)
   * - hold slack
     - +0.046 ps (``rd_group[0]`` input)
     - +3.3 ps (``rd_valid`` input)
   * - shift mode setup slack
     - +6.41 ns
     - +6.33 ns
   * - synthesized cells, sign-off's count
     - 38,683
     - 38,822
   * - hold buffers at the tree, at global route
     - 1,990, 153
     - 1,357, 45
   * - cell area
     - 6,357 um2
     - 6,273 um2
   * - IR drop, VDD and VSS
     - 0.35%
     - 0.35%, 0.53%
   * - power on the workload, TT
     - 15.91 mW
     - 15.89 mW

The port buffer step moved 392 port buffers beside their pins, no register
was left on a trunk net, and detailed routing ended at 0 violations. The
slice's own checks on this layout: ``make check-slice-scan-inputs`` (8 scan
flops behind the scan inputs) and ``make check-scan-shift-slice`` (8 chains,
7,168 of 7,168 scan flops) pass. ``make handoff-tcu_slice`` wrote the
slice's hand-off views. ``make check-slvt`` and ``make
check-floorplan-targets``, run with the top's routed database ahead of its
ECO stage (``CHECKS_TOP_DB``), pass on the slice with 41,739 cells, 10.5%
SLVT, 53.9% utilization and the 1:2.501 core (the slice of 670944d: 42,841
cells, 9.8%, 54.2%).

Top
---

``make top-final`` (8 threads) started on the new slice's views at 20:02
UTC and reached its stages at these times: views 6 minutes, synthesis to
placement 21 minutes, the tree 4 minutes, global route with its repair 83
minutes, detailed route 62 minutes (``DRT-0267``: 6 h 45 min of CPU,
elapsed 1 h 01 min). Global route ends with no overflow (11.7% of the
resources used), and detailed routing ends at 0 violations.

.. list-table::
   :header-rows: 1

   * - figure (flow, SS for setup, FF for hold)
     - top of 670944d
     - top of f07f82d
   * - hold buffers after the tree, at global route
     - 522, 90
     - 386, 1,250
   * - detailed route, first iteration's violations, final
     - 30,108, 0
     - 29,286, 0
   * - routed, before the ECO stage (extracted)
     - +1.9 ps setup, -6.2 ps hold
     - -29.6 ps setup, -12.6 ps hold
   * - first ECO round: cells added and resized, nets routed again
     - 22 and 13, 274
     - 18 and 28, 333 (estimate after the edits +19.6 ps and +5.2 ps)

At global route the hold repair found 2,844 endpoints inside its 20 ps
margin. Its worst slack was positive after 40 iterations (the first was
``gen_slice[6].u_slice/rd_valid`` at -11.1 ps, then slice ``ld_data``
inputs and readout scan inputs), and the rest of the 1,250 buffers bring
endpoints from 0 up to the margin. The views of the slice of 670944d were
lost with the build folder, so we could not compare the two views' hold
constraints pin by pin, and the cause of the higher count is not known.

The first ECO round's route stopped once on a pin without an access point
(``FLW-0965``, ``u_readout/gen_stage[6].u_stage/word_data[28]`` scan enable)
and was started again with that net added (``flow/scripts/eco_attempts.sh``).

The first round's extraction gives +16.6 ps setup and +2.2 ps hold
(``FLW-0960``), so the top meets both on the flow's extraction after one
round. The second round added 93 cells and resized 4 (estimate +6.3 ps setup
and +10.0 ps hold, 361 nets routed again). Its detailed route was stopped
with the session that ran it, and ``make top-final`` (8 threads) was started
again on the same build folder in the next one. The stages up to the first
round were found done by their keys, so only the second round and the final
stage ran::

   [INFO FLW-0960] before the ECO: setup 16.6 ps, hold 2.2 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 93 added, 0 removed, 4 resized, 0 moved; 361 nets routed again, 268 of them had wires (162 destroyed here; 0 nets outside the edits had lost theirs in the repair).
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 33.5 minutes.
   [INFO FLW-0960] after the ECO: setup 6.7 ps, hold 10.0 ps (slow and fast corners)

The round took 42 minutes and the final stage 7.

``make signoff-top`` (7 jobs, ``--record``) gives SIGNOFF PASS with 29
checks passed in 106 minutes, 6,401 seconds of them in drc
(``runs/excerpts/signoff_tcu_f07f82d.txt``):

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS for setup, FF for hold)
     - release top (layout of ed6b12c)
     - top of f07f82d
   * - setup slack, function mode
     - +18.7 ps
     - +7.0 ps (``par_valid`` into ``u_parent_broadcast/end_count[3]``)
   * - hold slack
     - +9.9 ps
     - +8.3 ps (``par_data[60]`` into the parent skid buffer)
   * - shift mode setup slack
     - met
     - +38.5 ps (ring crossing into ``u_cdc/received_scale``)
   * - placed cells at the top
     - 58,551
     - 58,155
   * - power on the workload, TT
     - 149.35 mW
     - 149.88 mW
   * - wire length
     - 976,552 um
     - 973,749 um

The top's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan-shift-top``
     - pass, 12 chains, 64,595 flops on the routed netlist
   * - ``check-slvt``
     - pass, 19.5% at the top (11,323 of 58,155 cells), 11.9% over the unit
   * - ``check-floorplan-targets``
     - pass, 989.10 x 311.85 um (3.172:1), channels 11.916 to 11.922 um
   * - ``check-ir-split``
     - pass, slice 0.527%, top 0.576%, 1.103% summed on the worst rails
   * - ``check-clocks``
     - pass, flat skew 85.7 ps at SS against 94.3, slice 7 the farthest
       from the top's mean (-25.6 ps)
   * - ``check-slice-views``
     - pass, 308 ports within 5 ps
   * - ``check-views-tcu_slice``
     - pass, 612 ports within 5 ps
   * - ``check-flat-timing``
     - FAIL, 6 misses (below)

``check-flat-timing`` times the unit flat within every limit, in both modes
at every corner: setup +7.0 ps at SS and hold +8.3 ps at FF, the figures of
the top's sign-off, and no pin over the slew or capacitance limit (worst
slew slack 39.8 ps). The 32 readout pins over the slew limit of the release
layout are gone. The check fails on its view rows only, six ``ld_credit``
outputs at FF hold, where the view's arrival is 5.1 to 5.3 ps later than
flat, against 5 ps of tolerance::

   check  pin                                   view arr  flat arr  view req  flat req  view slk  flat slk    gap  verdict
   hold   gen_slice[0].u_slice/ld_credit           540.1     534.8     464.7     464.2      75.4      70.6    5.3  FAIL
   hold   gen_slice[4].u_slice/ld_credit           526.0     520.8     504.6     504.6      21.4      16.2    5.2  FAIL
   check_flat_timing: FAIL, 6 misses, or reports and figures missing

Every other slice output shows a gap in the same direction at FF hold
(``rd_data`` 4.9 ps, ``rd_done`` 3.8 ps, ``rd_data_valid`` 2.6 ps). The
views level each output table at the slice's 40 fF design load, where the
port net's wire inside the slice takes 4.7 ps at FF (``ld_credit``, from the
port buffer ``place3498``), while at the top the load of ``ld_credit`` is
1.7 fF. Two probe sessions on the slice alone at FF, with the hold pass's
constraints of the views and the load set ahead of the parasitics, show the
difference:

.. list-table::
   :header-rows: 1

   * - load on ``ld_credit``
     - port buffer delay
     - port wire delay
     - early arrival at the port
   * - 40 fF (the views' level)
     - 31.0 ps
     - 4.7 ps
     - 282.7 ps
   * - 1.7 fF (the top's load)
     - 14.6 ps
     - 0.2 ps
     - 262.1 ps

The view gives 265.5 ps at 1.7 fF, so its table keeps most of the wire's
delay at a light load and is 3.4 ps late there, which is optimistic for
hold. That is most of the 5.2 ps gap at slice 4. The rest was not traced.
Flat, hold at these pins is met with 16.2 ps or more.

ECO revision
------------

``make top-eco-revision-final`` (8 threads) started on the second round's
database at 01:43 UTC, beside the base's final stage, and took 118
minutes. Its first route stopped on a pin without an access point
(``FLW-0965``, ``u_out_stage/slot_word[3][54]`` scan input) and was started
again with that net added::

   [INFO FLW-0960] before the ECO: setup -88.3 ps, hold 10.0 ps (slow and fast corners)
   [INFO FLW-0979] Clock network unchanged in cells, places and connections.
   [INFO FLW-0960] after the edits, with estimates for the changed nets: setup -20.4 ps, hold 5.9 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 511 added, 366 removed, 262 resized, 145 moved; 1813 nets routed again
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 40.8 minutes.
   [INFO FLW-0960] after the ECO: setup 11.4 ps, hold 0.9 ps (slow and fast corners)

Of the base's hold buffers ahead of parent and load port buffers, 16 were
removed where hold allowed. ``make check-eco`` and ``make check-eco-pins``
pass, and ``make check-eco-cells`` reads 511 added and 223 moved at the top
(734 of 800) and nothing in the slice.

``make signoff-eco`` (6 jobs, ``--record``) gives SIGNOFF PASS with 30
checks passed, frozen among them, in 108 minutes
(``runs/excerpts/signoff_tcu_eco_f07f82d.txt``). The worst paths at SS in
function mode::

   +5.0 ps  out_ready into u_out_stage/out_data[143]
   +8.9 ps  par_valid into u_parent_broadcast/end_count[0]
  +12.3 ps  par_data[159] into the parent skid buffer

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS for setup, FF for hold)
     - release revision (de5b73e on the base of ed6b12c)
     - revision on the base of f07f82d
   * - setup slack, function mode
     - +0.7 ps (``ld_valid``)
     - +5.0 ps (``out_ready``)
   * - hold slack
     - +5.9 ps
     - +2.5 ps (``par_data[54]``, whose hold buffer ahead of the port
       buffer the revision removed)
   * - shift mode setup slack
     - met
     - +39.6 ps
   * - cells added and moved at the top
     - 519 and 183 (702 of 800)
     - 511 and 223 (734 of 800)
   * - power on the workload, TT
     - 149.49 mW
     - 150.02 mW

``make own-checks-eco`` ran the base's own checks on the revision:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - pass, 20.7% at the top (12,061 of 58,300 cells), 12.0% over the unit
   * - ``check-floorplan-targets``
     - pass
   * - ``check-clocks``
     - pass, flat skew 85.3 ps at SS against 94.3
   * - ``check-ir-split``
     - pass, 1.103% summed on the worst rails
   * - ``check-scan-shift-top``
     - pass, 12 chains, 64,595 flops on the revision's netlist
   * - ``check-flat-timing``
     - FAIL, 6 misses: flat timing meets every limit (setup +5 ps at SS,
       hold +3 ps at FF, worst slew slack 24.7 ps), and ``ld_credit`` of
       the same six slices is 5.2 to 5.3 ps later in the view than flat at
       FF hold, as on the base

Hand-off views
--------------

``make handoff-tcu`` and ``make handoff-tcu_eco`` wrote the views of both
revisions from their sign-off outputs, beside the slice's of the earlier
session. ``check-views`` passes at every level:
612 ports of the slice (``check-views-tcu_slice``, 8 minutes), 608 of the
base (``check-views-tcu``, 72 minutes) and 608 of the revision
(``check-views-tcu_eco``, 73 minutes), all within 5 ps. These are the
hand-off views, written by ``flow/scripts/handoff_views.tcl``, and
``check-flat-timing`` compares the build views of
``flow/scripts/top_slice_abstract.tcl``. We did not look into why the
hand-off views' ``ld_credit`` rows stay within 5 ps.

Not checked
-----------

- ``make signoff`` as one command: its steps were run one at a time, in
  this session and the one before, on one build folder that started empty.
- The last 1.8 ps of the view rows' gap was not traced, and the views were
  not changed.
- The cause of the top's 1,250 hold buffers at global route was not
  found.
