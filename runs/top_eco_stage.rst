ECO stage on the routed top
===========================

The base flow ends with an ECO stage on the routed database
(``flow/scripts/eco_route.tcl`` with the edits of ``flow/tcu/eco_repair.tcl``,
run by ``flow/scripts/eco_attempts.sh``). It reads the extraction of the
routed top, repairs slew, setup and hold, legalizes only the new and resized
cells, takes the wires off the nets that they touch and routes those nets
again on incremental global routes.

Failures on the chains top
--------------------------

On the routed chains top (layout of af6914e) the stage added 109 cells and
resized 46. Its detailed routing then stopped on DRT-1231 (a pin without an
access point) ten to fifteen minutes in, four times on scan enable pins and
once on ``u_requant/_27368_/B``, all of nets that the edits had not touched.
The stage retried in the same session with each such net's wires taken off,
and with the whole scan enable tree routed again. That run ended at 250
violations (shorts and end-of-line spacing on M3 and M4, many against VDD
and VSS) from its fourth pass to its 64th, and was not kept.

Changes
-------

- A DRT-1231 ends the session. Its net joins a list of nets to route again
  (``eco_extra_nets.txt``), and the stage starts again from the routed
  database, six times at most. The router's messages now stay in the log,
  so that its progress can be followed.
- Only the scan enable nets with a pin within 10 um of an edited cell are
  routed again, not the whole tree.
- New and resized cells keep two free sites on either side.

On the chains top, the first attempt still stopped on DRT-1231 at a scan
enable pin of ``net31856``, with and without the padding, and the second
attempt without the padding at ``u_requant/_05263_``. Those trials were
stopped for memory once the new top's routing began. Neither change is
shown to remove DRT-1231; the restart bounds it.

Run on the top with fanout trees
--------------------------------

Base flow of commit 5eebe57 to detailed routing, ECO stage of 779f7d5,
8 threads (``runs/top_fanout_trees.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - before the ECO (extracted, slow and fast corners)
     - setup -31.0 ps, hold -8.1 ps
   * - edits
     - 125 cells added, 6 resized, 0 removed; 131 cells placed with padding
   * - nets routed again
     - 552 (427 had wires), 293 of them scan enable nets near the edits
   * - detailed routing
     - first attempt, 0 violations after 7 passes (3,887 after the first),
       29.6 minutes
   * - after the ECO (extracted again in the session)
     - setup -15.5 ps, hold +5.1 ps

Second run, 20 ps setup margin
------------------------------

After the first run read 15.5 ps below its estimates once extracted, the
stage repairs setup to 20 ps of margin (commit 06403f8). It ran again from
the same routed database, at 6 threads, outside make, and its database and
reports were then put in place of the first run's (``make top-final`` then
ran only the final stage).

.. list-table::
   :header-rows: 1

   * - figure
     - first run (5 ps margin)
     - second run (20 ps margin)
   * - cells added, resized
     - 125, 6
     - 125, 22
   * - nets routed again (with wires)
     - 552 (427)
     - 633 (508)
   * - detailed routing
     - 0 violations, 29.6 minutes
     - 0 violations, 38.1 minutes, first attempt
   * - after the ECO, extracted in the session
     - setup -15.5 ps, hold +5.1 ps
     - setup -13.2 ps, hold +5.1 ps

The wider margin bought 2.3 ps: the paths left are not the repair's
estimate error. ``make check-eco`` passes on the second run (other nets
changed by the router: 214 of 59,031, 590 allowed).
