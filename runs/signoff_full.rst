make signoff from an empty build folder
=======================================

``make signoff`` rebuilds every level from the committed files and runs
sign-off and the own checks on the result. We ran it in a clean clone,
with ``build/`` linked to an empty cache folder and the thread counts of the
Makefile (slice 8, top 4, sign-off 8), while other sessions ran beside it.

First attempt (17f078d)
-----------------------

The slice's detailed route was stopped twice by the machine's memory limit::

   Command terminated by signal 9
   Elapsed time: 17:13.79[h:]min:sec. ... Peak memory: 19165340KB.

Two flat timing sessions of about 15 GB each ran beside the router's 19 GB.
``make signoff`` goes on after a failed step, so ``top-final`` ran next, and
the top's abstract took the placed slice (``3_place.odb``), which the top
flow had kept as a fallback for early runs. The top's views then had no
clock tree, and hold repair at the top's CTS ran out of buffers::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10622 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with -337.9 ps left on a scan lockup latch between slices. We stopped the
run. The top flow now takes the slice's final database alone
(``TOP_SLICE_DB``), so a missing one stops the abstract at its ``test -f``
(1a263be). CI's early top check names the placed slice itself and is not
changed, and the keys of the existing build stay as they were.

Second attempt (1a263be)
------------------------

The run reused the first attempt's slice stages through global routing,
whose keys had not changed. Its detailed route was stopped once more by
the memory limit, while a flat session and the hand-off sessions ran
beside it, and ``signoff-slice`` then asked for the stage again and it
routed. The rebuilt slice is the signed-off one: ``6_final.odb``,
``6_final.def``, ``6_final.v`` and the synthesized netlist are byte for byte
those of the cache that the release runs used. The global route database
differs in its bytes, and the final database does not. ``signoff-slice``
then gave::

   SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``check-slice-scan-inputs`` passed. The top's synthesized netlist and its
placement and CTS databases are again byte for byte those of the signed-off
build. Its global route took 51 minutes and its database differs in bytes,
as the slice's did. Its detailed route took 78 minutes to 0 violations, and
the routed database ahead of the ECO stage (``5_route_pre_eco.odb``) is byte
for byte the signed-off build's. The routed-database ECO rounds of the base
were running when this record was written.

Third attempt (fc356e0, checks of ddbec2c)
------------------------------------------

Run one after the other, the steps after the top's route add up to about
ten hours by their earlier run times, so ``make signoff`` now runs them side
by side once the steps they read are done, at most three at a time, each
with its log and a status line in ``build/signoff/steps`` (fc356e0). We
stopped the second attempt's run during the base's first ECO round and
started ``make signoff`` at fc356e0 on the same build folder. Its stages
before the ECO rounds were found done by their keys. The own checks'
scripts of ddbec2c, which add the flat slew count, were pulled into the
clone while the top's last ECO round ran, before any step that reads them
started.

.. list-table::
   :header-rows: 1

   * - step
     - status
     - minutes
     - result
   * - ``slice-final``, ``check-reset-sim``, ``check-slice-scan-inputs``
     - pass
     - 0
     - stages found done; reset simulation and scan input check run again
   * - ``signoff-slice``
     - pass
     - 15
     - ``SIGNOFF PASS tcu_slice: 29 passed``
   * - ``handoff-tcu_slice``
     - pass
     - 15
     - the views (Liberty, SDC, LEF, netlist) are byte for byte those that
       ``check-views-tcu_slice`` passed at d9531a2; SPEF and GDS differ in
       their date fields only
   * - ``top-final``
     - pass
     - 91
     - both ECO rounds and the final stage; ``5_route.odb``, ``6_final.odb``,
       ``6_final.def`` and ``6_final.v`` byte for byte those of the
       signed-off build, and the GDS differs only in the dates of its 240
       library and structure headers
   * - ``handoff-tcu``
     - pass
     - 21
     - base views with constraint tables
   * - ``check-scan-shift``, ``check-slvt``, ``check-floorplan-targets``,
       ``check-slice-views``
     - pass
     - 0 to 3
     - slice and top chains shifted on the routed netlists
   * - ``signoff-top``
     - pass
     - 52
     - ``SIGNOFF PASS tcu: 30 passed``
   * - ``top-eco-revision-final``
     - pass
     - 53
     - the revision's ``6_final.odb``, ``.def`` and ``.v`` byte for byte those
       of the signed-off revision
   * - ``check-ir-split``, ``handoff-tcu_eco``, ``check-eco``,
       ``check-eco-cells``, ``check-eco-pins``, ``eco-check-slvt``,
       ``eco-check-floorplan-targets``, ``eco-check-scan-shift-top``
     - pass
     - 0 to 20
     - 0.96% IR drop summed
   * - ``check-clocks``
     - pass
     - 24
     - flat 93.1 ps at SS against 94.3
   * - ``check-flat-timing``
     - FAIL
     - 0
     - flat setup +11.7 ps, hold +5.4 ps; 153 view rows over 5 ps and 32
       pins over the slew limit flat (``FAIL, 154 misses``)
   * - ``signoff-eco``
     - pass
     - 52
     - ``SIGNOFF PASS tcu_eco: 31 passed``
   * - ``eco-check-ir-split``, ``eco-check-clocks``
     - pass
     - 0, 21
     - 0.96% summed, flat 91.9 ps at SS
   * - ``eco-check-flat-timing``
     - FAIL
     - 0
     - flat setup +0.7 ps, hold +5.9 ps; 152 view rows and the same 32 pins
       (``FAIL, 153 misses``)
   * - ``check-views``
     - pass
     - 104
     - ``tcu_slice`` PASS (612 ports), ``tcu`` PASS (608 ports), ``tcu_eco``
       PASS (608 ports), all within 5 ps

The run ended with::

   make signoff: failed: check-flat-timing eco-check-flat-timing

The sign-off command passes at all three levels, every other own check
passes at both revisions, and the rebuilt layout databases are those of the
release runs. ``check-flat-timing`` fails at both revisions on the two open
items of ``signoff/pending`` (:doc:`flat_timing`), so the design is not
signed off. This run of ``make signoff`` took 4 h 32 min (20:39 to 01:12),
with the slice and the top's stages before its ECO rounds taken from the
earlier attempts by their keys. Those stages were not timed in one piece,
since the first two attempts were stopped and taken up again. The step
table is in ``runs/excerpts/signoff_full_fc356e0.txt``.
