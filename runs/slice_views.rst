Slice views against flat timing
===============================

Flat timing of the routed top of commit 1d117b0 read setup at SS 79 ps worse
than the top with the slice's view (-101 ps against -21.5 ps), on the load bus
into slice 3's ``ld_data_q``. We looked for the cause before any more work on
the top's timing.

Cause
-----

The slice's views are written by ``write_timing_model``. Every setup and hold
constraint at a slice input comes out as a scalar, taken at the transition
that the writing session gives the input pin::

   pin("ld_data[3]") {
     timing() { related_pin : "clk"; timing_type : setup_rising;
       rise_constraint(scalar) { values("-82.68687"); } ...

That session drove every data input with the slice SDC's ``BUFx4`` driving
cell, a transition of a few picoseconds, while the top's long spine nets
may bring up to the 320 ps slew limit to a slice pin. The first stages inside the
slice are slower with a slow input edge, and the view could not see it. On
the slice database after the tree (configuration of commit 9ff5a80, placement parasitics, SS),
the worst path from each of a few inputs was timed with the input
transition set directly:

.. list-table:: Arrival at the capturing register, ps (input delay 519 ps)
   :header-rows: 1

   * - input
     - 15 ps
     - 100 ps
     - 200 ps
     - 300 ps
   * - ``ld_data[3]``
     - 658.1
     - 684.1
     - 701.9
     - 715.2
   * - ``par_data[100]``
     - 659.0
     - 684.9
     - 702.5
     - 715.8
   * - ``rd_row[2]``
     - 685.7
     - 711.7
     - 729.4
     - 742.7
   * - ``ld_valid``
     - 577.3
     - 601.6
     - 618.6
     - 631.7

A 300 ps edge costs 57 ps inside the slice, which the scalar view did not
count. The clock pin had the same fault in the other direction: it was
written with no transition at all, so the view's output delays and its
clock insertion were those of an ideal edge.

Fix
---

Each corner's view is now written twice, in sessions of their own, and the
two are joined (``flow/scripts/slice_view_merge.py``, called by
``make top-abstract``):

* setup constraints come from a session with every data input at 40 ps, the
  largest transition that the top may now deliver to a slice pin;
* hold constraints, output delays and the rest come from a session with the
  strong driving cell;
* both sessions give the clock pin 30 ps, the transition that the top's tree
  gives a slice's clock pin;
* every data input of the joined view carries ``max_transition : 40.0``, so
  the top's repair and sign-off's electrical check hold the pins to it.

On the slice database after the tree, the joined view of ``ld_data[3]`` at SS
reads a setup constraint of -84.5 ps (rise) where the single view read
-91.6 ps, and a hold constraint of 120.6 ps where it read 111.7 ps. The
slice's mean clock insertion at SS with the 30 ps clock edge is 232.9 ps,
against 224.0 ps with an ideal edge.

The own flat timing check (``make check-flat-timing``) now also compares the
arrival and required time at the slice pins, from the view in the top
session and from the netlist in the flat session, for the ten worst pins of
each direction at SS (setup) and FF (hold). It fails where they differ by
more than 5 ps.

Comparison at the slice pins
----------------------------

The check's two sessions were run on the top of this configuration at
global route (quarter-point RTL, placement parasitics from the top's
database after global routing, one estimate for every corner), with the
joined views written from the routed slice rebuilt from commit 9ff5a80, and that slice's extracted parasitics in the flat session.
The flat session was stopped after it had written the pins of slices 0 to
2 (2,200 pins and checks), because it took about a minute for 100 of them.
On those pins, view minus flat, in ps:

.. list-table::
   :header-rows: 1

   * - check, pins
     - arrival, median (worst)
     - required, median (worst)
   * - setup at SS, inputs (743)
     - 0.0 (8.2)
     - +18.5 (+33.0)
   * - setup at SS, outputs (357)
     - +3.8 (31.1)
     - +0.7 (31.3)
   * - hold at FF, inputs (743)
     - +0.2 (7.6)
     - -9.7 (18.5)
   * - hold at FF, outputs (357)
     - +10.1 (36.4)
     - +0.6 (20.0)

The arrivals at the inputs now agree, so the transition is settled, but the
view's required times at the inputs are still 18.5 ps late for setup and
9.7 ps early for hold, and its outputs leave 10 ps late for hold. Each is
optimistic. The cause is a second fault of the views: ``write_timing_model``
ignores ``set_timing_derate``. Written with an early derate of 0.5 in place
of 0.95, the setup constraint of ``ld_data[27]`` at SS reads -133.5 ps,
exactly as with 0.95. The slice's internal clock and data paths therefore
reach the top without the 5% derates that flat timing applies to them
(5% of the slice's insertion of about 330 ps at SS is 16.5 ps, and of
about 190 ps at FF, 9.5 ps).

The check therefore fails on these views, as it should, and the top's
figures with the slice's view stay untrusted until the views carry the
derates. The planned fix writes each input's constraints and each output's
delays from a slice session with the derates applied (required and arrival
times at the pins, with an ideal edge at the pin), in place of the values of
``write_timing_model``, and the check then has to pass on the worst ten pins
of every direction.

Not yet run
-----------

The comparison on a routed top, on all eight slices, and on the top of the
chains has not been run. The chains of the spine
(specification, Spine chains) put a register stage at each slice's pins, so
the transitions there fall well inside the 40 ps limit.

Derated views
=============

The views now carry the derates. We measured them against flat timing on a
wrapper that holds one slice with every port wired straight to a top port,
so that no routed top is needed (``make check-slice-views``).

Cause
-----

``write_timing_model`` times the slice without ``set_timing_derate``. With
one of main's views in the wrapper, the top's own derates were found to
act on the view's clock-to-output arcs but not on its check arcs. The arc
to ``rd_data[5]`` at SS reads 500.9 ps without derates and 526.0 ps with
the late derate of 1.05, while the setup constraint of ``ld_data[3]``
reads -125.5 ps either way. Two faults follow:

* the setup and hold constraints leave out the 5% on the slice's clock and
  data paths, which the top never adds;
* each output has a single clock-to-output arc, taken from the late path,
  so the top times hold at an output on the late path with the early
  derate (12.5 ps late at SS on ``ld_credit``, 21.5 ps on ``scan_out``).

The late arcs of some outputs were also early (``rd_data`` by up to 9 ps
for setup at SS). We did not trace this further, because the new arcs are
set from the timed arrival.

Fix
---

Each abstract session now times every slice port with the derates on,
before ``write_timing_model``, and writes the figures next to its view
(``tcu_slice_<corner>_<pass>.derated``). The SDC's port budgets are taken
from the ideal clock edge at the slice's clock port and the uncertainty is
taken off, so that a figure is the one that the top's arc needs.
``slice_view_merge.py`` then:

* writes every setup and hold constraint from the derated figure of its
  pass;
* gives every output a late and an early clock-to-output arc, each table
  moved so that it reads, at the SDC's 5 fF load, the derated arrival
  divided by the top's derate (1.05 late, 0.95 early, read from the top's
  SDC and part of the abstract's key);
* marks the two arcs ``when : "clk"`` and ``when : "!clk"``, because
  OpenSTA keeps only one of two unconditioned arcs between the same pins
  (without the conditions, hold at the outputs still took the late arc).

Three further faults showed up on the way and are fixed:

* ``write_timing_model`` leaves the session's outputs without the SDC's
  load (an output path read 614.7 ps after it and 626.5 ps before), so the
  figures are taken first;
* OpenSTA puts a driving cell's delay on the port's net, so a hold figure
  taken with the ``BUFx4`` driver came out short by that driver's delay
  into the slice's own port net (20.2 ps on ``rd_group[1]``, whose net
  holds 8.8 fF). The hold
  pass now drives the data inputs at 5 ps, the kit's smallest transition,
  which is the pessimistic side for hold;
* the slice SPEF read under an instance path (``read_spef -path``) left
  all 401 port nets of the wrapper partly unannotated. The clock port net
  read 2.3 fF in place of 13.7 fF, and the first clock buffer 33.8 ps in
  place of 55.7 ps. The check therefore renames the slice's SPEF into the
  wrapper (``scripts/slice_wrapper_spef.py``). Whether the flat session
  of ``check-flat-timing``, which reads the slice SPEF with ``-path`` at
  each instance, joins the slice's port nets to the top's was not
  examined.

Check
-----

The wrapper is timed twice in ``sta``, one corner a session: flat, with
the slice's netlist and renamed SPEF, and with the view of that corner.
Both read the same SDC, made from the slice's own with the port budgets
taken from the ideal clock edge at the wrapper's clock port, the derates
on, 5 fF output loads, the clock propagated and driven at 30 ps. Setup is
timed with the data inputs at 40 ps and hold at 5 ps, the transitions that
each check's constraints are written for. For each bus (a port name
without its index) the worst ten ports by flat slack are compared, and
the check fails where view and flat slack differ by more than 5 ps, or
where a port has a path in one session only. ``scan_en`` has no path in
function mode.

The database is the routed slice of the layout of commit 51b31c3, with
sign-off's netlist and extracted parasitics in the flat sessions (one
extraction for every corner) and the flow's database of that layout, with
the same parasitics, for the views.

Comparison
----------

Main's views (written by main's scripts from the same database) fail 61 of
the 72 rows of the check, and the new views pass every row::

   corner check  bus            dir    ports flat worst  median  largest  verdict
   SS     hold   rd_group       input      2     -281.5   +32.1    +40.9  FAIL
   SS     hold   scan_out       output     8      390.1   +19.6    +21.5  FAIL
   check_slice_views: FAIL, 61 buses or sessions off by more than 5.0 ps or not compared

   SS     hold   rd_group       input      2     -281.5    +0.0     +0.0  pass
   SS     hold   scan_out       output     8      390.1    +0.7     +1.0  pass
   check_slice_views: PASS, 308 ports within 5.0 ps

.. list-table:: Largest gap over the compared ports, view minus flat slack, ps
   :header-rows: 1

   * - corner, check
     - inputs (55 ports), main's views
     - inputs, new views
     - outputs (22 ports), main's views
     - outputs, new views
   * - SS, setup
     - +26.9
     - 0.0
     - +9.0
     - -1.1
   * - SS, hold
     - +40.9
     - 0.0
     - +21.5
     - +1.0
   * - FF, setup
     - +17.8
     - 0.0
     - +9.9
     - -0.9
   * - FF, hold
     - +20.0
     - 0.0
     - +10.6
     - +0.8

A positive gap is an optimistic view. By bus:

.. list-table:: Largest gap on the worst ten ports of each bus, view minus flat slack, ps, main's views / new views
   :header-rows: 1

   * - bus
     - direction
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``ld_addr``
     - input
     - +21.8 / 0.0
     - +26.8 / 0.0
     - +12.6 / 0.0
     - +14.0 / 0.0
   * - ``ld_credit``
     - output
     - +0.3 / 0.0
     - +12.4 / 0.0
     - +0.4 / 0.0
     - +6.9 / 0.0
   * - ``ld_data``
     - input
     - +21.8 / 0.0
     - +26.2 / 0.0
     - +12.6 / 0.0
     - +13.8 / 0.0
   * - ``ld_kind``
     - input
     - +21.8 / 0.0
     - +26.9 / 0.0
     - +12.5 / 0.0
     - +14.0 / 0.0
   * - ``ld_valid``
     - input
     - +13.8 / 0.0
     - +23.8 / 0.0
     - +8.5 / 0.0
     - +12.6 / 0.0
   * - ``par_credit``
     - output
     - +0.5 / 0.0
     - +12.5 / 0.0
     - +0.4 / 0.0
     - +6.8 / 0.0
   * - ``par_data``
     - input
     - +21.2 / 0.0
     - +26.1 / 0.0
     - +12.3 / 0.0
     - +13.4 / 0.0
   * - ``par_last``
     - input
     - +20.7 / 0.0
     - +24.4 / 0.0
     - +12.1 / 0.0
     - +13.1 / 0.0
   * - ``par_valid``
     - input
     - +11.1 / 0.0
     - +23.4 / 0.0
     - +7.0 / 0.0
     - +12.5 / 0.0
   * - ``rd_data``
     - output
     - +9.0 / 0.0
     - +19.0 / 0.0
     - +9.9 / 0.0
     - +9.0 / 0.0
   * - ``rd_data_valid``
     - output
     - +3.1 / 0.0
     - +9.8 / 0.0
     - +3.3 / 0.0
     - +3.1 / 0.0
   * - ``rd_done``
     - output
     - +0.4 / 0.0
     - +12.4 / 0.0
     - +0.3 / 0.0
     - +6.7 / 0.0
   * - ``rd_group``
     - input
     - +19.0 / 0.0
     - +40.9 / 0.0
     - +12.2 / 0.0
     - +20.0 / 0.0
   * - ``rd_row``
     - input
     - +21.6 / 0.0
     - +25.1 / 0.0
     - +12.7 / 0.0
     - +13.7 / 0.0
   * - ``rd_valid``
     - input
     - +21.7 / 0.0
     - +26.3 / 0.0
     - +12.8 / 0.0
     - +13.8 / 0.0
   * - ``rst_n``
     - input
     - +26.9 / 0.0
     - +24.2 / 0.0
     - +17.8 / 0.0
     - +13.5 / 0.0
   * - ``scan_in``
     - input
     - +21.8 / 0.0
     - +26.3 / 0.0
     - +14.2 / 0.0
     - +15.1 / 0.0
   * - ``scan_out``
     - output
     - -0.6 / -1.1
     - +21.5 / +1.0
     - -0.3 / -0.9
     - +10.6 / +0.8

The check times the wrapper at the conditions that the figures were taken
at (5 fF loads, 40 ps and 5 ps data edges, 30 ps clock edge), so it shows
that the derates reach the top in the right arcs, not how the view follows
other loads and edges. Run once more with every data input at 20 ps, the
same views read pessimistic by up to 7.6 ps for setup and 5.2 ps for hold
at SS (29 rows over 5 ps), because the constraints stay scalars. As setup
is written at the slowest edge and hold at the fastest, a top that drives
a slice pin between 5 and 40 ps should see both on the safe side of flat
timing, which was checked at 20 ps only.

Not run
-------

``check-flat-timing`` was not run, because no routed top has sign-off
outputs. Its top session reads the new views unchanged (the same file
names, and the two conditioned arcs load in OpenSTA and OpenROAD without
a warning), and its comparison at the slice pins is still open. The TT
views and shift mode were not compared.
