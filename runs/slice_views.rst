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

Not yet run
-----------

The comparison table on a routed top with the joined views, which the check
prints, has not been made at the time of writing. The chains of the spine
(specification, Spine chains) put a register stage at each slice's pins, so
the transitions there fall well inside the 40 ps limit.
