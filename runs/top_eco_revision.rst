ECO revision of the top
=======================

The ECO revision moves the output group (``out_valid``, ``out_ready``,
``out_data[143:0]``) to the inner end of the west third of the south edge and
tightens the parent and output budgets to 472 ps and the load budget to
425 ps (``constraints/tcu_eco_func.sdc``). It is a stage of its own on the
routed base, ``make top-eco-revision``, which runs four sessions:

- ``flow/tcu/eco_release.tcl`` takes the base's M6 reserve off a copy of the
  routed database. It runs ahead of the ECO because the incremental global
  route reads the routing capacity once, when it starts.
- ``flow/scripts/eco_extract.tcl`` writes the SPEF of that copy.
- the routed-database ECO session sources ``flow/tcu/eco_revision.tcl`` as
  its edits. It is a run-time copy of ``flow/scripts/eco_route.tcl`` whose
  incremental global route lets congestion pass (see below), and it still
  fails on any routing violation.
- ``flow/tcu/eco_empty_nets.tcl`` deletes the nets that the edits left
  without pins, once no incremental route is open.

``make top-eco-revision-final`` then runs the flow's final steps in
``results/asap7/tcu/eco_rev``, and ``make signoff-eco`` runs the sign-off
command on ``signoff/tcu_eco.toml``. ``make signoff`` builds and signs the
revision after the base.

The edits, in order:

- every clock net and every cell that drives one is held, and the clock
  network, sinks included, is compared at the end (FLW-0979);
- the repeaters of the base output route go, and for ``out_ready`` those of
  its cone three gates deep, where repair had chained the high-fanout nets
  (six buffers in series ahead of the slot registers);
- the pins move, in the same order and at the same pitch of 10 M5 tracks,
  to x 258.1 to 327.7 µm on this die (989.1 µm wide, third at 329.7 µm);
- each port buffer stands at its pin, the ``out_ready`` buffer a BUFx16f;
- each output's wire of about 200 µm gets one BUFx12f beside the gate that
  drives it;
- every net of the ``out_ready`` cone with more than 24 loads is split into
  clusters of at most 24 behind one BUFx16f each, the hold enable of the
  145 output registers among them;
- the paths from and to the parent, load and output ports within 20 ps of
  their budgets are repaired (sizing, flavour swaps, buffering) on
  placement estimates with M4 wires and 30 ps of setup margin, with every
  other cell and net held.

Trial on the globally routed base
---------------------------------

No routed top of the current design existed during this work. The edits were
run on the top after global routing (``make top-grt`` on commit cb639d9, the
die of 989.10 x 311.85 µm) by ``flow/scripts/eco_grt_trial.tcl``, which
reads that database as the ECO session reads the routed one, sources the same
edits, legalizes with every unchanged cell locked, routes the changed nets
incrementally and times the result on global routes at SS and FF
(``make top-eco-revision-grt TOP_THREADS=2`` on commit c7cb1f7, and once on
the same edits just before that commit, with the same figures). The build folder held copies of the base's results but
not its stage keys, so make was told to take the global-route stage as done
(``-o``)::

   [INFO FLW-0967] Released 4 M6 reserve obstructions.
   [INFO FLW-0970] Clock network held: 646 nets, 644 drivers, 8359 cells in all.
   [INFO FLW-0973] Removed 315 repeaters of the base output route; the cone of out_ready holds 310 gates.
   [INFO FLW-0974] Output group at x 258.096 to 327.720 um.
   [INFO FLW-0976] Output repeaters: 145.
   [INFO FLW-0975] Trees of the out_ready cone: 12 cluster buffers.
   [INFO FLW-0979] Clock network unchanged in cells, places and connections.
   [INFO FLW-0961] ECO cells: 181 added, 315 removed, 34 resized, 145 moved.
   M2             2827265        639254           22.61%             3 /  0 / 71
   M4             2434802        567603           23.31%             2 /  0 / 33
   M6             1765602        343181           19.44%             1 /  0 /  1
   Total         14402254       1842588           12.79%             6 /  0 / 105
   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO FLW-0960] after the ECO, on global routes: setup -55.0 ps, hold -0.4 ps (slow and fast corners)
   [INFO FLW-0969] Deleted 315 nets without pins.

.. list-table:: Worst slack of each port group at the revised budgets, global routes (ps)
   :header-rows: 1

   * - group
     - base, before the ECO (setup / hold)
     - ECO, commit fd1dba4
     - ECO, commit c7cb1f7
   * - parent inputs
     - -72.5 / +10.1
     - +38.8 / +4.1
     - +38.8 / +4.1
   * - ``par_ready``
     - +60.0 / +84.9
     - +59.9 / +85.7
     - +59.9 / +85.7
   * - load inputs
     - -103.7 / +6.2
     - +7.1 / -1.2
     - +5.9 / -0.4
   * - ``ld_ready``
     - +67.4 / +117.7
     - +67.3 / +117.7
     - +67.4 / +117.7
   * - ``out_ready``
     - -120.3 / +9.6
     - -32.4 / +28.7
     - -26.5 / +30.9
   * - ``out_valid``
     - +98.5 / +142.0
     - +80.1 / +173.6
     - +50.5 / +194.5
   * - ``out_data``
     - +31.2 / +129.5
     - +30.3 / +111.3
     - +30.2 / +111.3

The base column has the base's pins at the revised budgets, so it shows what
the tighter budgets alone cost. Commit fd1dba4 destroyed the repeaters'
output nets and edited in an order that changed from run to run, and
c7cb1f7 keeps those nets until after routing and edits in name order. Of
the three output wires read, one ran 234 µm on M6, one 109 µm on M6 and
145 µm on M4, and one 167 µm on M4. The ``out_ready`` wire ran 66 µm on M2
from its port buffer to the first repeater.

In the run of commit fd1dba4 the worst ``out_ready`` path runs from the pin
through the port buffer, one repeater, the enable gate (an OR2x6, 52 ps),
one cluster buffer and four gates of the output stage's tile count to
``out_data[143]``. Its capturing
register is clocked 107 ps ahead of the registers' mean, against which the
budget counts, and the frozen tree leaves that as it is.

The base's own ECO repair (``make top-eco-route``) had not run on this
database, so paths that the revision does not touch keep the base's misses
at global route: setup -55.0 ps on a scan input of the requantizer
(``u_requant/gen_lane[3].upper_sum2[21]``) and -11.9 ps from ``rst_n`` to
its synchronizer, both the same before and after the edits.

Cells
~~~~~

``make check-eco-cells`` with the globally routed base as the start and the
trial's database (commit c7cb1f7) as the revision::

   level           base       ECO   added   moved  resized  removed  added+moved  limit  verdict
   tcu            58248     58114     181     156       23      315          337    800  pass
   tcu_slice      47886     47886       0       0        0        0            0    300  pass
   check_eco_cells: PASS, cells added and moved within 800 at the top and 300 in the slice

The check counts a cell that was both resized and moved as moved, so it reads
156 moved where the session, which counts it as resized, reads 145.
The slice is not changed by the revision, so its count is 0 by construction.
Fill is left out of the count, since the ECO session removes it and places it
again.

Pins
~~~~

``make check-eco-pins`` on the same database::

   pins on the south edge         146 of 146                all  pass
   pins in the west third         146 of 146    x <= 329.700 um  pass
   gap to the third's end           1.980 um        0 to 5.0 um  pass
   pins out of order                       0                  0  pass
   steps off the pitch                     0       0 (0.480 um)  pass
   pins off M5                             0                  0  pass
   check_eco_pins: PASS, the output group stands at the inner end of the west third in order

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- ``check-eco-pins`` on the base (pins from 661.4 to 731.0 µm): FAIL, 0 of
  146 pins in the west third.
- ``check-eco-cells`` with the placed base as the start and the globally
  routed base as the revision: FAIL, 6,450 added and 5,128 moved at the top
  against 800.

On the detail-routed base
-------------------------

A detailed route of the current top (``5_2_route.odb`` of the same base,
without fill, and without the base's own ECO) came out at the end of this
work. On a copy of it, with the edits of commit c7cb1f7, the reserve was
released and the SPEF extracted (41 s), and the ECO session ran up to the
end of its incremental global route. That session was a run-time copy of
``flow/scripts/eco_route.tcl`` that stops before detailed routing and does
not ask for fill; it stayed under 3.9 GB::

   [INFO FLW-0960] before the ECO: setup -122.1 ps, hold -7.7 ps (slow and fast corners)
   [INFO FLW-0977] Repair reaches 2996 cells and 2520 nets of the port paths.
   [INFO FLW-0979] Clock network unchanged in cells, places and connections.
   [INFO FLW-0961] ECO cells: 177 added, 315 removed, 32 resized, 145 moved; 862 nets routed again,
     685 of them had wires (224 destroyed here; 0 nets outside the edits had lost theirs in the repair).

Every changed net got a guide. ``check-eco-cells`` read 177 added and 157
moved (334 against 800), and ``check-eco-pins`` passed. The slack that the
session prints after the edits (setup -45.5 ps, hold -56.7 ps) is on
placement estimates for every net, because the edits estimate the whole
design for the repair, and is not a result. Detailed routing, extraction
and the final stage were not run: the full detailed route of this top
peaked at 14.3 GB, and the ECO's detailed route loads the whole design, over
the 8 GB that this work was allowed.

What the trials found
---------------------

- ``remove_buffers`` merges nets, and with the incremental global route
  open it stopped the router (GRT-0703) or crashed it in
  ``GlobalRouter::removeNet``. The edits take repeaters out in odb and keep
  the input net, and repair never removes a buffer.
- Repair on the nets left to the estimator's own incremental updates
  stopped with EST-0104. The edits estimate every net from placement before
  the repair.
- With every net held except those of the port paths, repair stopped when it
  buffered a net with a held load (RSZ-3006), and when a clone or pin swap
  connected to a held net (ODB-0373). Loads of the port paths' nets may now
  change, and repair only sizes, swaps flavours and buffers.
- Hold repair on placement estimates saw 1,376 hold misses that the global
  routes do not show, and its buffers on the ``ld_valid`` trunk cost the load
  paths 66 ps of setup. The edits do not repair hold.
- The ``out_ready`` wire, split by repair into two, ran on M2 and M4 and
  took 117 ps from the pin to its first gate. Held as one net of 264 µm, it
  ran on M2 almost whole and the path fell to -258.9 ps, so repair may split
  it again. The router gives the outputs' long wires M6 but not this one.
- Clusters of only the loads that reach registers through the hold
  multiplexers, with the logic loads left on the gate, read -40.1 ps for
  ``out_ready`` in one run, and were not kept.
- The reserve's obstructions, removed inside the ECO session, stayed in the
  incremental router's capacity, and the router stopped on GRT-0183. They
  are now removed in a session ahead of it.
- With the repeaters' output nets destroyed inside the edits, three of six
  trials stopped in the incremental global route on GRT-0183 (heap underflow
  during 3D maze routing), on a new cluster net (``eco_enable_net_2`` twice,
  ``eco_enable_net_8`` once). The cause was not found. The edits now leave
  those nets empty, and a session after routing deletes them. The three
  runs of that form passed the global route. ``scripts/check_eco.py`` takes
  a net without pins as needing no route.
- The incremental global route ends with 93 to 118 overflowing edges (M2
  and M4), where the base had none, and M6 stays under a fifth used. Its
  place was not found, because the router wrote no congestion report in
  incremental mode.
  The ECO session on the routed base stops on congestion, so the stage runs a
  copy of it that lets congestion pass to the detailed router.

Open
----

- ``out_ready`` misses its 472 ps budget by 26.5 ps on global routes, with
  the output stage's registers clocked 107 ps early. What is left to the
  ECO is the wire's layer and the output stage's logic after the enable
  gate.
- Hold on the load inputs reads -0.4 ps at FF on global routes
  (``u_load_dist/bubble``), after the setup repair sped up its path. Hold is
  not repaired by the edits.
- The overflow of the incremental global route, and GRT-0183, whose cause
  was worked around and not found.
- The revision has not been detail-routed, extracted, finished or signed
  off. ``make top-eco-revision``, ``make top-eco-revision-final`` and
  ``make signoff-eco`` have not run, and the base they start from (routed,
  with its own ECO and fill) has not been built. The port timing of the
  revision on extracted parasitics is therefore unknown.
- The equivalence of the revision with the RTL, the frozen clock tree, logic
  and outline, and the port budgets on extracted parasitics are for
  ``signoff/tcu_eco.toml`` to judge. ``signoff validate`` read it as valid.
  It was not run, and its lock check could not be tried from this worktree.

On the routed chains top
------------------------

``make top-eco-revision`` on the routed chains top (layout of af6914e,
sources of b5da4c0's parent) released the reserve and extracted the
routes, read the base at setup -94.4 ps and hold -7.3 ps, held 806 clock
nets, and then stopped::

   [ERROR FLW-0972] Port out_ready has no port buffer.

The trial bases had a port buffer on ``out_ready``, and this base, built
with the current flow, does not. The edits must take the port net's
first load in that case. The revision was not run further, and neither
its routing, its final stage nor its sign-off was run.


The port buffer of ``out_ready`` was there, behind two repeaters that repair
had put between the port and it (``input328``). The edits now find a port
buffer through such repeaters, which go with the base route, and insert one
where none is found. The edits-only trials on the chains top also showed
that estimating every net from placement put the frozen ring clock's
capture at ``u_cdc`` 90 ps late (hold -51.2 ps). Only the nets that the
edits change are now estimated, and the others keep the base extraction
(FLW-0981).

On the routed top with fanout trees
-----------------------------------

The revision ran on the base after its first ECO stage (flow of 5eebe57 to
detailed routing, ECO stage and revision of 779f7d5, 6 threads), through
detailed routing and the final stage, and ``signoff run
signoff/tcu_eco.toml`` ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - base, extracted, with the revised budgets
     - setup -110.5 ps, hold +5.1 ps
   * - edits
     - 329 base repeaters removed, 145 output repeaters, 14 cluster buffers;
       184 cells added, 34 resized, 144 moved; clock network unchanged
   * - after the edits (estimates for the 555 changed nets)
     - setup -91.8 ps, hold +4.1 ps
   * - detailed routing
     - first attempt, 0 violations, 35.1 minutes (1,090 nets routed again)
   * - after the ECO, extracted in the session
     - setup -145.3 ps, hold +4.1 ps
   * - sign-off (commit 06403f8, ``runs/excerpts/signoff_tcu_eco_06403f8.txt``)
     - SIGNOFF FAIL, 28 passed (frozen, equiv, crossings, drc, lvs,
       routing, ir, clocks among them); record failed, since
       ``runs/signoff.csv`` had no row for ``tcu_eco``; slack open
       (setup -106.0 ps at SS on 160 endpoints from ``out_ready``,
       ``out_valid`` -147.7 ps against its output budget); electrical fails
       on 74 pins over the 320 ps slew limit at SS, worst at the output port
       buffers (``output589/A`` 689 ps)

The output repeaters drive about 200 um of wire to the new port buffers
each, and the repair of the edits left those wires unbuffered, so the slew
misses and most of the output setup miss are on the same nets. The
``out_ready`` path still starts at a register clocked about 100 ps before
the mean that its budget counts from.

Since then the base's ECO stage repairs setup to 20 ps of margin, which
changes the base, so ``make`` would build this revision again.

Repeater lines and gate copies
------------------------------

The sign-off of the revision above failed on slew at the moved outputs'
port buffers and on ``out_ready``. Each output had one BUFx12f beside its
gate and then about 200 µm of wire, most of it on M2, to its port buffer.
The repair after the edits may touch only the port paths within 20 ps of
their budgets, so it never buffered those wires. The edits now build the
routes of the output group as follows (commit c2c8b34):

- each output gets a line of BUFx12f on the straight line from its gate to
  its port buffer, one beside the gate and one at every further 80 µm at
  most (FLW-0976). Other loads of the gate stay ahead of the line;
- ``out_ready`` gets a line of INVx8 in pairs, one at every 60 µm at most,
  from its port buffer to its two loads in the output stage (FLW-0984);
- every gate of the ``out_ready`` cone with more than 16 loads is copied for
  each cluster of at most 16 loads, and each copy drives its cluster from
  its centre. An input from outside the cone reaches the copies through one
  BUFx12f beside the gate (FLW-0975). The nets of these trees are held in
  the repair, while their cells can still be sized (FLW-0977).

The cone as read on the base (``base_m20``, the routed base after its own
ECO stage): the port buffer drives ``u_out_stage/_5121_`` (OR2x6, at x
509.2, y 3.2 µm) and one NOR2x1 beside it. The OR2 is the enable of the
145 hold multiplexers (OA211x2), and one of its loads,
``u_out_stage/_5123_`` (OAI21x1, the largest OAI21 of the kit), drives the
145 AOI21 ahead of the data registers. The whole output stage stands in a
box of 26 by 24 µm (x 483 to 509 µm). With the new pins ``out_ready`` is at
x 258.6 µm, 252 µm of line from its loads.

The edits were tried on that base with a run-time copy of
``flow/scripts/eco_route.tcl`` that stops after legalization and reports the
port paths on placement estimates for the changed nets (6 minutes, 4.8 GB,
4 threads). In order of the trials:

.. list-table:: Port paths after the edits, base_m20, estimates for the changed nets, SS (ps)
   :header-rows: 1

   * - edits
     - ``out_ready``
     - ``out_valid``
     - ``out_data``
     - pins over 320 ps of slew
   * - base before the ECO, revised budgets
     - -38.4
     - -108.2
     - -4.4
     - 0
   * - commit ea10b28 (one repeater, cluster buffers)
     - -53.2
     - -91.5
     - +10.9
     - 66, worst ``output571/A`` 418.5 ps
   * - output lines, BUFx16f line, cluster buffers with held nets
     - -75.6
     - -97.3
     - +66.4
     - 0
   * - as above, copies of the gates in place of the cluster buffers
     - -51.1
     - -98.0
     - +66.4
     - 1 (``eco_enable_5/B`` 345.7 ps, the ``out_full`` register's net)
   * - commit c2c8b34 (INVx8 line, shared input buffers)
     - -23.7
     - -64.8
     - +66.4
     - 0

With the cluster buffers held, the critical path ran through ``_5123_``,
which took 82 ps into six cluster buffers and 54 ps more to its loads. The
BUFx16f line took 182 ps from the port to the enable gate, most of it in
the buffers, and the INVx8 line (sized to INVx11 and INVx13 by the repair)
takes 156 ps with the port buffer. The worst ``out_ready`` path is now
the port buffer, four inverters, the OR2, ``_5123_`` (15 loads, 72 ps) and
one AOI21 to ``u_out_stage/out_data[3]``, whose clock arrives 113 ps before
the mean arrival against which the budget counts. ``out_valid`` still
starts at the base's reset fan-out tree, 208 ps from the reset
synchronizer to its gate, which the current base flow no longer builds.

The stage then ran by hand on the same base, as ``make top-eco-revision``
runs it (release, extraction, ``flow/scripts/eco_attempts.sh 4`` on the copy
that lets congestion pass, ``scripts/check_eco.py``, the empty nets), with
4 threads and commit c2c8b34. The result was timed at SS and FF on the
session's own extraction (``eco_after.spef``) with the revised SDC::

   [INFO FLW-0961] ECO cells: 489 added, 329 removed, 33 resized, 144 moved; 1414 nets routed again,
     925 of them had wires (450 destroyed here; 0 nets outside the edits had lost theirs in the repair).
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 44.2 minutes.
   [INFO FLW-0969] Deleted 329 nets without pins.
   check_eco: PASS

The detailed route passed in the first attempt and peaked at 14.6 GB.
``scripts/check_eco_cells.tcl`` against the base read 489 added and 168
moved at the top (657 against 800), and nothing in the slice.

.. list-table:: Routed and extracted, SS (ps)
   :header-rows: 1

   * - figure
     - sign-off of 06403f8 (older base)
     - commit c2c8b34 (base_m20)
   * - pins over 320 ps of slew
     - 74, worst ``output589/A`` 689
     - 0, worst on the lines ``eco_output_235/A`` 181
   * - ``out_ready`` setup
     - -106.0
     - -29.6
   * - ``out_ready`` data path, port to register
     - 409
     - 325
   * - ``out_valid`` setup
     - -147.7
     - -128.4
   * - output endpoints missing their budget
     - 32 of 169, ``out_valid`` worst
     - ``out_data`` worst -24.1 (``out_data[7]``)
   * - parent and load inputs, setup
     - not given
     - -3.6 and -10.8
   * - hold, worst
     - not given
     - +2.4

The sign-off column is the sign-off command on an older base and the other
this stage's own timing, so they compare the paths and not the tools.
Sign-off was not run on this result.

Open:

- ``out_ready`` misses by 29.6 ps. Its path is the port buffer, the four
  inverters (120 ps from the port to the OR2), the OR2 (46 ps), ``_5123_``
  driving its own cluster of 15 AOI21 (81 ps, 173 ps of slew) and one AOI21.
  ``_5123_`` keeps the first cluster because it has no load of its own, and
  a smaller cluster for an OAI21x1 would be the next step.
- ``out_data[7]`` misses by 24.1 ps, where the estimates read +66.4. Its
  INVx2 (RVT) took 81 ps into the first repeater, which legalization had
  moved 13 µm away. The repair did not reach it, because it came within
  20 ps of its budget only on the routed wires.
- ``out_valid`` misses by 128.4 ps, mostly in the reset fan-out tree of
  this base (the reset synchronizer reaches the output's gate 208 ps after
  its clock). It is to be judged on a base from the current flow.
- The INVx8 line departs from the buffers that the plan of this section
  named. The frozen-logic rule allows inverter pairs and cloned gates, but
  equivalence and the frozen check were not run on this result.
- The detailed route changed the wires of 195 other nets, nine clock leaf
  nets among them (within the 1% that ``check_eco`` allows).

Weak gates, line drivers and hold buffers
-----------------------------------------

We read the routed result of c2c8b34 again on its own extraction to find
the causes of its misses, and changed the edits as follows (commits
960b1b3, c447f1c and e2ea1ed):

- a gate of the ``out_ready`` cone whose kit has no size above x1
  (``_5123_``, OAI21x1) is copied for each cluster of at most 6 loads, not
  16. A copy takes an input that a copied gate drives from the nearest copy
  of that gate, because with all 25 copies of ``_5123_`` on the OR2's own
  net the OR2 drove 24 loads (43.5 fF) and the copies read 93 ps of slew;
- the gate ahead of each output line becomes its SLVT twin of the same size
  and footprint, and is held in place through legalization (FLW-0976,
  FLW-0985), so that it counts as resized and not as moved;
- the base's hold buffers on the port paths are held in the repair in
  place of being put back after it (FLW-0982), and so is every cell of an
  input port path within 10 ps of hold (FLW-0986, 110 cells).

On the routed wires of c2c8b34 the INVx2 (RVT) ahead of ``out_data[7]``
drove 14.5 fF and 1.3 kΩ into its first repeater, 13 µm away after
legalization, where the estimates read 4.6 fF. The repair runs before
legalization, with that repeater on the gate, and the estimates miss the
detours of the routes in the output stage, so we made the gate faster
rather than trusting a wider reach of the repair. Swapping the 144 line
drivers in the timer on that extraction gave:

.. list-table:: Worst ``out_data`` on the extraction of c2c8b34, line drivers swapped in the timer, SS (ps)
   :header-rows: 1

   * - line drivers
     - worst ``out_data``
   * - as routed (INVx1 and INVx2, RVT)
     - -24.1
   * - SLVT twins, same footprint
     - +9.3
   * - INVx3, SLVT
     - +17.8
   * - INVx4, SLVT
     - +21.2

With the twins the worst is ``out_data[23]``, whose second line stage took
97 ps into 25.6 fF of routed wire. Larger drivers change the footprint and
would be placed again, about 145 cells more against the limit of 800.

On the load inputs, ``ld_valid`` crossed two BUFx2 (RVT) hold buffers for
79 ps. The repair had sized them and the restore had then taken that setup
back, which left 2.4 ps on the estimates and -10.8 ps on the routed wires.
With the hold buffers held, the repair works on the rest of the path. It
then sized ``input327`` from BUFx3 (LVT) to BUFx6f (SLVT) and an AND3
behind it, and the hold of ``ld_valid`` to ``u_load_dist/remaining[0]``
fell to -0.2 ps, so the cells of the input paths near hold are held too.

The edits ran as before, on base_m20 with the copy of
``flow/scripts/eco_route.tcl`` that stops after legalization (6 minutes,
4.8 GB, 4 threads). The figures are placement estimates for the changed
nets and the base extraction for the others, and nothing was routed.
``scripts/check_eco_cells.tcl`` was run on the legalized edits, where it
reads 657 for c2c8b34, as on the routed result.

.. list-table:: Port paths after the edits, base_m20, estimates for the changed nets, SS and FF (ps)
   :header-rows: 1

   * - figure
     - c2c8b34
     - 960b1b3
     - c447f1c
     - e2ea1ed
   * - ``out_ready`` setup
     - -23.7
     - -22.2
     - -20.8
     - -20.8
   * - ``out_data`` setup
     - +66.4
     - +99.4
     - +99.4
     - +99.4
   * - ``out_valid`` setup
     - -64.8
     - -64.8
     - -64.8
     - -64.8
   * - parent inputs, setup and hold
     - -9.8, +5.3
     - +11.8, +5.3
     - +11.8, +5.3
     - +11.8, +5.3
   * - load inputs, setup and hold
     - +2.4, +4.1
     - +48.1, -0.2
     - +33.0, -0.2
     - +31.2, +5.2
   * - ``par_ready`` and ``ld_ready`` setup
     - +38.2, +6.4
     - +31.3, +6.7
     - +31.3, +6.4
     - +31.3, +6.4
   * - worst hold, all paths
     - +4.1
     - -0.2
     - -0.2
     - +2.7
   * - cells added and moved (of 800)
     - 489 + 168 = 657
     - 505 + 174 = 679
     - 505 + 173 = 678
     - 508 + 173 = 681

A line of six inverters, one every 40 µm, took 149 ps from the port to
the OR2 against 138 ps for four, and was dropped. With c447f1c the path
through ``_5123_`` reads +15.6 ps (38.5 ps in the gate, 6 loads), and the
worst ``out_data`` register endpoints after the three of the next item read
+7.1 ps and better.

Open:

- ``out_ready`` still misses by 20.8 ps on the estimates, now on the
  output stage's ``read_pointer`` and ``row_free`` logic. An OR2 copy
  (``eco_enable_6``, 16 loads, 44 ps) feeds an AND3, AO32 and AO21 and one
  more gate to the register, whose clock arrives 108 ps before the mean
  arrival. The same logic feeds ``row_free`` (-14.0 ps) and
  ``out_data[143]`` (-10.1 ps). The repair ends unable to fix 54 endpoints
  against its 30 ps margin, with ``out_valid`` as its worst.
- The worst hold on the estimates, +2.7 ps, is not on a port path, and the
  worst port path hold is +5.2 ps. On c2c8b34 the routed hold of the load
  inputs read 4.3 ps above its estimate, and the worst routed hold was
  +2.4 ps.
- The ``out_data`` figure of +99.4 ps is on estimates, which read 90 ps
  high on ``out_data[7]`` in c2c8b34. The timer's swap on that routed
  extraction gave +9.3 ps, so the outputs may still come within 10 ps of
  their budget once routed.
- The line drivers stay FIRM in the database after legalization.
- None of these edits has been routed, extracted or signed off, and the
  frozen and equivalence checks were not run on them.

Routed on the base of ea10b28
-----------------------------

The revision of 55539ea (repeater lines, the inverter line of
``out_ready``, gate copies with clusters of 6 for gates with no larger
size, SLVT line drivers, held hold buffers) ran through ``make
top-eco-revision-final`` at 6 threads on the routed base of ea10b28 (the
base with the port gates on the reset's own net), and then its full
``signoff run``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off of 06403f8 (base of 5eebe57)
     - this run (base of ea10b28)
   * - cells added, moved (own check, limit 800)
     - 184, 144
     - 511, 189 (700)
   * - detailed routing of the revision
     - 0 violations, 35 min
     - 0 violations, 39.2 min, first attempt
   * - extracted in the session, setup and hold
     - -145.3 ps
     - -64.4 ps, hold -4.9 ps
   * - pins over the slew limit at SS
     - 74, worst 689 ps
     - 0 (the pending row is stale and comes out)
   * - ``out_ready`` setup
     - -106.0 ps
     - -64.7 ps
   * - ``out_valid`` and ``out_data``
     - -147.7 ps, 32 of 169 outputs miss
     - every output meets its budget
   * - hold at FF
     - passes
     - -4.9 ps on 3 endpoints (``u_out_stage/out_full`` into
       ``slot_complete``)
   * - frozen, equiv, LVS, routing, clocks
     - pass
     - pass

The ``out_ready`` path on the sign-off's extraction::

   1.2036 ^ out_ready (in)
   1.2233 ^ input328/Y (BUFx16f_ASAP7_75t_SL)
   1.3415 ^ eco_ready_3/Y (INVx8_ASAP7_75t_SL)       four inverters over 252 um
   1.4569 ^ u_out_stage/rebuffer39330/Y (BUFx2_ASAP7_75t_L)   three repair buffers, 115 ps
   1.4775 ^ u_out_stage/_5121_/Y (OR2x6_ASAP7_75t_SL)
   1.5321 v u_out_stage/_5123_/Y (OAI21x1_ASAP7_75t_SL)       6 loads, 21.4 fF, 160 ps slew
   1.5940 ^ u_out_stage/out_data[98]$_DFFE_PP_/D    required 1.5292

The inverter line itself takes 118 ps for 252 um. The repair put three
buffers (115 ps) between the line's end and the enable gate to isolate the
line's other loads, and the weak OAI21x1 still drives 21 fF of wire. On
estimates the revision had read -33.0 ps after its edits (the base's
crossing) with ``out_ready`` better than that, so the estimate missed this
path by more than 30 ps, as it missed the base's crossing.

Open: the line should end on the enable gate and its copies with the other
loads behind a buffer of their own, and the OAI21's copies need loads
placed close enough to stay within 40 ps on the extraction. Hold in the
output stage needs a repair of its own, on the routed revision or with
estimates that the routes confirm. ``check-views`` on the revision's
hand-off views was not run.

Line held, critical copy and hold buffers
-----------------------------------------

We changed the edits at the three causes above (commit 89e622e):

- the nets of the ``out_ready`` line are held in the repair, while its
  inverters can still be sized, so that no repair buffer stands between
  the line and the enable gate (FLW-0977 counts them);
- of each strong gate's loads in the cone, the three or fewer within 20 ps
  of the net's worst setup slack get a copy of the gate of their own
  (FLW-0975). Behind the enable's copy of 17 loads (79 ps), the output
  stage's pointer logic (``_6278_``, then three AO gates to
  ``read_pointer[1]``) was the worst path once the line was held;
- after the repair, each path within 5 ps of hold gets a BUFx2 (RVT) ahead
  of the input nearest its end whose setup slack is 30 ps or more, in two
  rounds (FLW-0988). The repair had sized ``u_out_stage/_6291_`` up for
  ``out_ready``, and ``out_full`` reached ``slot_complete[2]`` through it.
  A buffer at the register's own input does not serve there, since that
  input is on the ``out_ready`` path.

The edits ran on the base of ea10b28 (its released copy and extraction)
with a run-time copy of ``flow/scripts/eco_route.tcl`` that stops after
legalization, 4 threads, about 8 minutes a trial. Figures are placement
estimates for the changed nets and the base extraction for the others,
worst slack at SS for setup and FF for hold:

.. list-table:: Edits-only trials on the base of ea10b28 (ps)
   :header-rows: 1

   * - edits
     - ``out_ready`` setup
     - worst hold
     - hold buffers
   * - commit 55539ea, as routed for sign-off
     - not printed (worst setup -33.0, the base's crossing)
     - -8.0
     - 0
   * - line nets held, buffers at register inputs within 3 ps
     - -17.8
     - +3.4
     - 9
   * - as above, clusters of 10 in place of 16
     - -21.8
     - -7.9
     - 7
   * - line nets held, critical copy, buffers ahead of the first input
       with 30 ps of setup (commit 89e622e)
     - +2.8
     - +2.0
     - 11

Clusters of 10 gave the line's last inverter more copies to drive, and
the copies were no faster, so 16 stays. The estimates missed the routed
``out_ready`` path by more than 30 ps in the revision before, so +2.8 ps
is not a margin. Only the routed revision on the next base decides.

On the base of ed6b12c
~~~~~~~~~~~~~~~~~~~~~~

The revision of 89e622e ran on the signed-off base of ed6b12c (its
second ECO round included), 6 threads, ``make top-eco-revision-final``::

   [INFO FLW-0960] before the ECO: setup -76.2 ps, hold 9.9 ps (slow and fast corners)
   [INFO FLW-0975] Trees of the out_ready cone: 34 clusters, 34 of them on copies of their gate, ... 1 loads on copies of their own
   [INFO FLW-0977] Repair reaches 2182 cells and 1912 nets of the port paths; 36 nets of the out_ready trees and 5 of its line are held.
   [INFO FLW-0988] Hold buffers on paths within 5 ps of hold: 0.
   [INFO FLW-0979] Clock network unchanged in cells, places and connections.
   [INFO FLW-0960] after the edits, with estimates for the changed nets: setup -18.1 ps, hold 6.2 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 517 added, 350 removed, 207 resized, 145 moved; 1673 nets routed again
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 31.8 minutes.
   [INFO FLW-0960] after the ECO: setup -13.2 ps, hold 3.5 ps (slow and fast corners)

``make check-eco-cells`` read 517 added and 184 moved at the top (701 of
800) and nothing in the slice, and ``make check-eco-pins`` passed. The
base's second round had left no path within 5 ps of hold, so the
revision's own hold step added nothing, where it had added 137 buffers on
the first round's base.

``signoff run signoff/tcu_eco.toml --only
size,placement,design,bench,parasitics,slack,exceptions,constrained,power,routing
--record`` (6 cores) renewed the revision's figures. Hold passes at every
corner and shift mode passes; setup misses by 16.6 ps at SS on 11
endpoints, all from ``out_ready`` into the output stage's pointer logic::

   1.2281 v out_ready (in)
   1.2500 v input328/Y (BUFx16f_ASAP7_75t_SL)
   1.3754 v eco_ready_3/Y (INVx13_ASAP7_75t_SL)      four inverters, sized up by the repair, 254 um
   1.4362 v eco_enable_10/Y (OR2x6_ASAP7_75t_SL)     the critical load's own copy, 1 load, 61 ps
   1.5711 v u_out_stage/read_pointer[1]$_SDFFE_PN0P_/D   after _6278_, _6324_, _6325_, _6329_
   1.5545   data required time (register clocked 1.6003, 108 ps before the mean)

Of the five worst endpoints, four are behind ``eco_enable_10``
(``read_pointer[1]``, ``read_pointer[0]``, ``row_free``, ``out_data[143]``,
-16.6 to -6.8 ps). The fifth is ``par_last`` into
``u_parent_broadcast/u_skid/in_ready`` (-7.6 ps): the path crosses six of the
base's hold buffers (BUFx2 of RVT, 165 ps in all), which the revision holds
in its repair (FLW-0982), into a register clocked 98 ps before the mean. At
the base's 377 ps budget the same path has 95 ps more.

The line held as one chain now takes 147 ps from the pin to its end, where
the repair's buffers had added 115 ps behind it. The critical copy has one
load but keeps the master of the gate that it copies: an OR2x6 takes 61 ps
into 1.2 fF with 46 ps of input slew, about what the copy of 17 loads took on
estimates. A smaller OR2 for the copy, or the copy placed beside
``_6278_``, would be the next change. It was not made in this work, since a
run of the revision and its sign-off take about two and a half hours.

The release run at commit 5a9d586 (``signoff run signoff/tcu_eco.toml
--release``, ``runs/excerpts/release_tcu_eco_5a9d586.txt``) judged the whole
revision: 30 checks pass, frozen, equiv, rtl, LVS, drc, ir, electrical,
clocks and record among them, and slack fails with the figures above, so
the revision is not signed off.

Routed by resistance, on the base of ed6b12c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on the release run's layout and extraction (a timing session on
``layout/final.odb`` and ``parasitics/SS.spef``), the ``out_ready`` path
spent its time in wires more than in cells::

   input328/Y   -> eco_ready_0/A   15.1 ps wire
   eco_ready_0/Y -> eco_ready_1/A  22.8 ps wire     37 um of M2 and 13 um of M4
   eco_ready_1/Y -> eco_ready_2/A  15.1 ps wire
   eco_ready_2/Y -> eco_ready_3/A  15.6 ps wire
   eco_ready_3/Y -> eco_enable_10/A 22.6 ps wire    13 loads, 35.3 fF, 82 ps of slew at the copy
   eco_enable_10 (OR2x6)           38.2 ps

The line's nets had taken M2 and M4 though the M6 reserve had been
released. The stage's edits had set the router's resistance-aware mode
(``grt::set_resistance_aware 1``), but ``global_route`` sets the mode again
from its own flags, so the ECO session's ``global_route -end_incremental``
had cleared it. Two global-route trials of the same edits, stopped after the
incremental global route, gave the line's steps 42 to 72 um of M6 each with
``-resistance_aware``, alike with and without ``-critical_nets_percentage
10``.

The revision of de5b73e makes four changes, each from the paths above:

* The stage's copy of the ECO session routes with ``-allow_congestion
  -resistance_aware`` (``TOP_ECO_REVISION_GRT_FLAGS``, part of the stage's
  key).
* The ``out_ready`` line's last inverter stands at the centre of the loads
  that the trees leave on its net, and the other three at equal steps from
  the port buffer (62.7 um), where before the last one stood a full step
  short of its loads.
* The copy of an enable gate for its critical loads takes the strongest
  size of the gate's family whose inputs load the line no more than the
  lightest size's (OR2x4 for OR2x6). The repair sized it back to OR2x6.
* Hold buffers between a parent or load input and its port buffer go one
  at a time from the port side while the port's setup is under 10 ps ahead
  of the repair and its hold at FF, less the buffer's delay there, stays at
  5 ps or more. One went, on ``par_last``::

   [INFO FLW-0995] par_valid: setup -76.2 ps at SS, hold 13.5 ps at FF; hold39457 kept, 11.2 ps at FF.
   [INFO FLW-0995] par_last: hold buffer hold39562 removed ahead of its port buffer (27.1 ps at SS, 12.4 ps at FF).
   [INFO FLW-0995] par_last: setup -43.5 ps at SS, hold 7.1 ps at FF; hold39306 kept, 12.5 ps at FF.
   [INFO FLW-0995] ld_valid: setup -56.2 ps at SS, hold 19.6 ps at FF; hold32030 kept, 17.1 ps at FF.

``make top-eco-revision-final TOP_THREADS=8`` ran in a clean clone of
de5b73e with the build folder of the base reused by content keys; only the
revision's stages ran::

   [INFO FLW-0996] out_ready line: last inverter at (498.4, 11.9) um, the centre of its 13 loads; steps of 62.7 um.
   [INFO FLW-0960] after the edits, with estimates for the changed nets: setup -19.1 ps, hold 9.0 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 519 added, 351 removed, 206 resized, 145 moved; 1676 nets routed again
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 26.1 minutes.
   [INFO FLW-0960] after the ECO: setup -0.3 ps, hold 6.3 ps (slow and fast corners)

The line's nets now run 58 to 61 um on M6 each, and the last one 34 um on
M6 and 31 um on M7. On the routed line the wires still take 11 to 17 ps a
step; the gain is at the line's end, where the wire to the critical copy
takes 4.2 ps and the copy 31.0 ps with 42 ps of input slew. ``make
check-eco-cells`` read 519 added and 183 moved at the top (702 of 800) and
nothing in the slice; ``make check-eco-pins`` passed.

``signoff run signoff/tcu_eco.toml --only
size,placement,design,bench,parasitics,slack,exceptions,constrained,power,routing
--record -j 8`` at commit ae7ae73 (whose revision files are those of
de5b73e) met setup and hold at every corner in both modes, and failed only
on the open item of slack that nothing failed under any more. The worst
paths at SS in function mode::

   +0.7 ps  ld_valid into u_load_dist/u_skid/count[0]   (+0.4 ps in the revision before; the base's hold buffers, held)
   +2.6 ps  u_out_stage/out_full into out_valid          (the register's QN drives 14.6 fF at 187 ps of slew)
   +5.6 ps  par_last into u_parent_broadcast/u_skid/in_ready  (-7.6 ps before)
  +10.7 ps  out_ready into u_out_stage/read_pointer[1]   (-16.6 ps before)

Hold is +5.9 ps at FF. The open item was removed, and the figures renewed
``runs/signoff.csv``. The margins are small: the revision meets its budgets
with under 3 ps on two paths.

Release run and own checks at commit cbaa5f9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco SIGNOFF_RECORD=--release SIGNOFF_JOBS=7`` in a clean
clone of cbaa5f9, with the build folder reused by content keys, gave SIGNOFF
PASS with 31 checks, frozen, equiv, rtl, LVS, drc, electrical, clocks and
record among them (``runs/excerpts/release_tcu_eco_cbaa5f9.txt``). The
figures are those of the partial run above, and IR drop is 0.62%.

``make handoff-tcu_eco`` then wrote the revision's views from the release
run's netlist and SPEFs, and ``make own-checks-eco`` ran the base's own
checks on the revision:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - pass, 20.2% at the top (11,850 of 58,719 cells), 11.2% over the unit
   * - ``check-floorplan-targets``
     - pass
   * - ``check-clocks``
     - pass, flat skew 91.9 ps at SS against 94.3
   * - ``check-ir-split``
     - pass, 0.96% summed with the slice
   * - ``check-scan-shift-top``
     - pass, 12 chains, 64,595 flops on the revision's netlist
   * - ``check-flat-timing``
     - FAIL: flat setup -10.0 ps at SS on ``u_out_stage/out_full`` into
       ``out_valid`` (+2.6 ps in sign-off), flat hold -11 ps at FF on the
       base's path from slice 2's ``rd_data[82]``, and 166 rows of the
       slice's view over the 5 ps tolerance
   * - ``check-views-tcu_eco``
     - FAIL on ``scan_in`` alone (6.3 to 6.8 ps); every other bus within
       0.05 ps

The ``out_valid`` path lies wholly in the top, so the flat miss comes from
the port budget's reference clock arrival or from the top's clock in the
flat session. Its cause was not examined.
