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

At global route the hold repair found 2,844 endpoints inside its 10 ps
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
and +10.0 ps hold, 361 nets routed again) and was still in its detailed
route at 00:13 UTC, 4 hours 10 minutes after the top's flow started. Its
result, ``make signoff-top``, the ECO revision and the own checks that read
the finished top were not reached in this run and are not recorded here.

Not checked
-----------

- The top's sign-off and every own check of the top on f07f82d.
- The ECO revision on the new base, its sign-off and its checks.
- ``make sim-params`` and ``make sim-queue`` on f07f82d.
