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
