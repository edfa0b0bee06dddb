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

Not run
-------

The run had not finished the top's ECO rounds when this record was
written, so sign-off of the top and of the revision, the hand-off and the
own checks of this run have no verdict here. A rerun of ``make signoff`` on
the same build folder takes up the stages by their keys.
