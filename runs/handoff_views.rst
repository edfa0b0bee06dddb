Hand-off views
==============

``make handoff`` writes the views of the slice and of both revisions of
the unit into ``build/handoff/NAME`` (``tcu_slice``, ``tcu`` for the base
revision, ``tcu_eco`` for the ECO revision):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the flow's final GDS (the top's with the slices merged in)
   * - ``NAME.lef``
     - abstract written from the routed database
   * - ``NAME_MODE_CORNER.lib``
     - port timing for ``func`` and ``shift`` at SS, TT and FF
   * - ``NAME.v``
     - sign-off's final netlist
   * - ``NAME_CORNER.spef``
     - sign-off's extraction at SS, TT and FF
   * - ``NAME_MODE.sdc``
     - the level's SDC of each mode, self-contained

Netlist and SPEFs are sign-off's (``build/signoff/NAME/layout/final.v`` and
``parasitics/{SS,TT,FF}.spef``) when sign-off's copy of the database is the
flow's final one. Otherwise the flow's ``6_final.v`` and ``6_final.spef``
are taken, the same extraction for every corner, and the target says so.

Views
-----

Every Liberty view is written as the slice's views for the top are
(:doc:`slice_views`): one corner and one pass a session, setup with the
data inputs at 40 ps and hold at 5 ps, the clock at 30 ps and no driving
cell, the port budgets from the ideal edge at the clock port, and the two
passes joined by ``slice_view_merge.py`` with the figures timed in the same
session with the derates on. ``flow/scripts/view_sdc.py`` writes the
session SDCs from each level's own, and puts the base SDC in place of the
line of the ECO revision's SDC that sources it. ``flow/scripts/handoff_views.tcl`` is the session.

The top's views are written from the top's routed database with the
slices as their hand-off views of the same mode, not flat:

* the top is timed that way in its flow and in sign-off, so its view agrees
  with the figures it was signed off with;
* a flat session of the top takes 4.4 GB and would hand
  ``write_timing_model`` the whole netlist of about 231,000 cells;
* the error that the slice's views add is measured by the check below,
  which compares the top's view against flat timing of the top with the
  slices' netlists and SPEFs.

Each SDC of the hand-off is the level's own, with ``source
/opt/signoff/sdc.tcl`` taken out and each ``at_mean_arrival`` call
replaced by the register that it picked in the SS session, so that the SDC
reads in any timer (``-reference_pin``). The driving cell is kept on the
data inputs only.

Shift views lost the gated registers
------------------------------------

The first shift views of the slice had 14 setup groups and 4
clock-to-output arcs, against 259 and 140 in function mode, and no arc at
7 of the 8 ``scan_in`` and all 8 ``scan_out`` pins. The kit's clock gate
gives its falling arc the condition ``(ENA) + (!ENA * SE)``. With
``scan_en`` held at 1 the condition is constant, the timer drops the arc
and no clock reaches a gated register. The sign-off timer and our own
``sta`` scripts read a copy of the kit's sequential library without that
condition, and the view session now does the same:

.. list-table:: Slice shift view at SS, groups written
   :header-rows: 1

   * - view
     - setup
     - hold
     - clock-to-output
   * - kit's library
     - 14
     - 14
     - 4
   * - condition removed
     - 258
     - 258
     - 140

The function views do not change with the copy. Those of the hand-off,
written from the routed slice of commit dbab37a's layout and sign-off's
SPEF, are the same files as the ones that ``make top-abstract`` wrote from
the same database for the top's build, but for the library name (``diff``
on all three corners and on the LEF).

Check
-----

``make check-views`` (``check-views-tcu_slice``, ``-tcu``, ``-tcu_eco``)
times each level twice in ``sta`` for every mode at SS and FF, setup and
hold: flat, and with its view in a wrapper whose ports are the level's own.
Both read the level's SDC as the view sessions do, and the session with the
view leaves out every constraint that names a cell or pin inside the level.
For each bus the worst ten ports by flat slack are compared, and a bus
fails where view and flat slack differ by more than 5 ps, or where a port
has a path in one session only. ``make check-slice-views`` is the same
check for the views that the top is built with (function mode).

The flat session of the top reads the top netlist, the slice netlist, and
the top's SPEF with the slice's joined in (``scripts/join_spef.py``). The
slice's nets go in under each instance, and each slice port net is joined
into the top net that reaches the instance's pin, because
``read_spef -path`` left the port nets partly unannotated (:doc:`slice_views`).
A first join took the slice's port nets by name and missed the eight
``scan_out`` nets, whose nets are named after their buffers. The flat
session then stopped on its annotation check::

   view_timing tcu flat SS setup: cannot run, 0 drivers without parasitics, 64 partly without

The join now takes a port net by its ``*P`` entry, and all 3,208 port nets
(401 at each of the 8 slices) are joined with none partly unannotated.

Slack is taken from the ideal clock edge at the level's clock port, so hold
slack at the inputs reads about the clock insertion below zero (-224 ps on
``ld_addr`` at SS). Both sessions share that reference.

Slice
-----

The routed slice of commit dbab37a's layout, with sign-off's netlist and
SPEF, passes every bus in both modes (views and check run with the scripts
of commit 4e7c08b)::

   mode   corner check  bus            dir    ports flat worst  median  largest  verdict
   func   SS     setup  rd_data        output    10     -223.0    +0.0     +0.0  pass
   func   SS     hold   scan_in        input      8     -265.0    +0.0     +0.0  pass
   shift  FF     setup  scan_out       output     8     6293.1    +0.0     +0.0  pass
   check_views: PASS, 612 ports within 5.0 ps

To see the check fail, the same run was given the views as
``write_timing_model`` writes them (the hold pass's file, without the
derated figures). It failed 71 of the 72 bus rows of function mode::

   func   SS     setup  ld_data        input     10      470.3   +36.0    +36.2  FAIL
   func   SS     hold   rd_data        output    10      424.1   +28.8    +30.6  FAIL
   func   FF     setup  scan_out       output     8      -11.2    -4.1     -4.6  pass
   check_views: FAIL, 71 buses or sessions off by more than 5.0 ps or not compared

.. list-table:: Largest gap over the compared ports, view minus flat slack, ps
   :header-rows: 1

   * - mode, corner, check
     - inputs, hand-off views
     - outputs, hand-off views
     - inputs, unjoined views
     - outputs, unjoined views
   * - func, SS, setup
     - +0.01
     - +0.01
     - +37.6
     - -13.7
   * - func, SS, hold
     - -0.01
     - 0.00
     - +23.6
     - +30.6
   * - func, FF, setup
     - +0.01
     - 0.00
     - +27.4
     - -7.0
   * - func, FF, hold
     - +0.01
     - -0.01
     - +15.6
     - +15.4
   * - shift, SS, setup
     - -0.01
     - 0.00
     - not run
     - not run
   * - shift, SS, hold
     - -0.01
     - 0.00
     - not run
     - not run
   * - shift, FF, setup
     - +0.01
     - 0.00
     - not run
     - not run
   * - shift, FF, hold
     - +0.01
     - -0.01
     - not run
     - not run

A positive gap is an optimistic view. 55 inputs and 22 outputs are
compared in function mode, 54 and 22 in shift mode, where ``rst_n`` is
held.

Top
---

No routed and finished top exists yet, so ``make handoff-tcu`` and
``make check-views-tcu`` were tried on the detail-routed trial top
(``5_2_route.odb`` of the trial build, with its extraction from that
database). The trial has no GDS, so an empty file stood in for it, and its
netlist was written from the database with ``scripts/write_netlist.tcl``.
The slices are the hand-off views of the routed slice above, not the
trial's own slice views, so that the flat session could read the netlist
and SPEF that those views come from. The slice's LEF pins are the same in
both. Views and check ran with the scripts of commit 4e7c08b.

The top's view sessions take about 1.5 minutes a pair, and the whole
target 9 minutes for both modes. Every view joined without a missing
figure::

   slice_view_merge: 241 setup and 250 hold groups and 169 outputs from derated figures, 255 inputs limited to 40.0 ps

The first comparison at SS showed a fault of the views, a fault of the
check and one bus over the tolerance:

* ``rst_n`` and ``ring_rst_n`` read 28.3 ps and 150.0 ps pessimistic in
  the view, exactly the setup uncertainty of ``clk`` and ``ring_clk``.
  Their paths end at the reset synchronizers under ``set_max_delay
  -ignore_clock_latency``, which the timer checks without uncertainty,
  while the reader of the view adds its uncertainty to every setup arc.
  The view session now writes the figure of a path-delay bound short by
  the capturing clock's setup uncertainty, read from the session's SDC.
* ``scan_in[0]`` to ``scan_in[7]`` had a setup path in the flat session
  only. The top SDC's setup false path to the slices' scan inputs names
  their pins, which are hierarchical in the flat netlist::

     Warning 1551: .../flat_func_setup.sdc line 143, 'gen_slice[0].u_slice/scan_in[0]' is not a valid endpoint.

  The check's flat session now takes that exception ``-through`` the same
  pins (``view_sdc.py --flat``). The flat session of
  ``check-flat-timing`` reads the SDC as it is and has the same fault.
* The hold of ``scan_in`` at SS, below.

With the first two fixed, ``rst_n`` and ``ring_rst_n`` read 901.5 ps and
4950.6 ps at SS in both sessions. A flat session of the top takes 4.4 GB
and 5 to 8 minutes. Function mode at SS and FF::

   func   SS     hold   scan_in        input     10     -751.1    -4.8     -5.8  FAIL
   func   FF     hold   scan_in        input     10     -512.5    -2.4     -4.0  pass
   check_views: FAIL, 1 buses or sessions off by more than 5.0 ps or not compared

.. list-table:: Trial top, function mode: largest gap on the worst ten ports of each bus, view minus flat slack, ps
   :header-rows: 1

   * - bus
     - direction
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``ld_data``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ld_ready``
     - output
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ld_valid``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``out_data``
     - output
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``out_ready``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``out_valid``
     - output
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``par_data``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``par_last``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``par_ready``
     - output
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``par_valid``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ring_in``
     - input
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ring_out``
     - output
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ring_rst_n``
     - input
     - 0.0
     - no path
     - 0.0
     - no path
   * - ``rst_n``
     - input
     - 0.0
     - no path
     - 0.0
     - no path
   * - ``scan_en``
     - input
     - no path
     - no path
     - no path
     - no path
   * - ``scan_in``
     - input
     - 0.0
     - -5.8
     - 0.0
     - -4.0
   * - ``scan_out``
     - output
     - -4.3
     - +4.4
     - -3.1
     - +3.0

A negative gap is a pessimistic view. Every row that differs runs
through a slice pin without a register of the top in between: chains 0 to
7 enter slice 0 at ``scan_in[0]`` to ``scan_in[7]`` and leave slice 7 at
``scan_out[0]`` to ``scan_out[7]``. There the top's view carries the
slice's views as they are, whose hold constraints are written for a 5 ps
edge and whose clock-to-output arcs are set at a 5 fF load, while the
top's nets bring a slower edge to the slice pin and a larger load to its
output. The gaps (up to 5.8 ps pessimistic at an input, 4.4 ps optimistic
for hold at an output) are the error that the slice's views add to the
top's own timing as sign-off reads it. The one bus over the tolerance is
a listed miss of the trial. It is on the safe side, and the check was
left at 5 ps.

In shift mode the trial top fails three rows, all on ``scan_in`` and all
pessimistic, for the same cause, and every other bus is within 0.0 ps.
There the setup path of ``scan_in[0]`` to ``scan_in[7]`` is timed into
slice 0, whose setup constraints are written for a 40 ps edge where the
top brings a faster one::

   shift  SS     setup  scan_in        input     10     6872.3    -6.4     -7.9  FAIL
   shift  SS     hold   scan_in        input     10     -751.1    -4.8     -5.8  FAIL
   shift  FF     setup  scan_in        input     10     6841.4    -6.4     -7.9  FAIL
   check_views: FAIL, 3 buses or sessions off by more than 5.0 ps or not compared

Over both modes of the trial top the largest gaps are -7.9 ps at the
inputs and +4.4 ps at the outputs (hold at SS on ``scan_out``). The check
of the routed top is expected to fail on the same rows until the slice's
scan inputs get constraints that follow the edge, or the chains get a
register of the top ahead of slice 0.

Constraint tables
-----------------

On the routed base (ed6b12c) and the ECO revision, ``check-views-tcu`` and
``check-views-tcu_eco`` failed on ``scan_in`` alone, by 6.3 to 6.8 ps, the
view the pessimistic side, as the trial above had shown. The slice's
hand-off views gave each setup and hold constraint as one scalar, taken at
40 ps (setup) and 5 ps (hold) at the data input. The slices' scan inputs
are driven by the top's buffers at other transitions, and the top's views
are written from the slice's.

Each view session now runs at 5, 10, 20 and 40 ps of data transition, and
``flow/scripts/view_tables.py`` turns every setup and hold constraint into a
table over the constrained pin's transition, from the derated figures of
those sessions (``HANDOFF_SLEWS``). The scalars at 40 and 5 ps stay points
of the tables, and the script stops if one is not. ``slice_view_merge.py``
and the top's build views are not changed. The hold constraint of the
slice's ``scan_in[0]`` at SS, for example::

   rise_constraint(constraint_transition) {
     index_1("5.00000, 10.00000, 20.00000, 40.00000");
     values("189.11600, 187.33700, 183.87600, 177.14600");
   }

``make handoff-tcu_slice``, ``handoff-tcu`` and ``handoff-tcu_eco`` wrote the
views again from the release outputs, and ``check-views`` ran on them at
d9531a2:

.. list-table::
   :header-rows: 1

   * - check
     - before (scalars)
     - after (tables)
   * - ``check-views-tcu_slice``
     - pass
     - PASS, 612 ports within 5 ps
   * - ``check-views-tcu``, ``scan_in``
     - -6.3 to -6.8 ps, FAIL
     - -4.1 to +4.8 ps, PASS with 608 ports within 5 ps
   * - ``check-views-tcu``, ``scan_out``
     - 3.3 to 4.8 ps
     - 3.5 to 4.8 ps
   * - ``check-views-tcu_eco``
     - ``scan_in`` -6.3 to -6.8 ps, FAIL
     - ``scan_in`` -4.1 to +4.8 ps, PASS with 608 ports within 5 ps

Every other bus agrees within 0.05 ps, as before. ``scan_in`` and
``scan_out`` keep up to 4.8 ps, close to the tolerance: the slice's views
are written for a 30 ps edge at its clock pin, where the top's trunk gives
10 to 17 ps, and the wires between the slices' pins and their first cells
are lumped with the load (:doc:`flat_timing`). Sign-off's sessions take one
reference register a corner (``timing/MODE/CORNER/effective.sdc``), and the
hand-off SDC names the SS one.

Not run
-------

* The views of the routed top and of the ECO revision, and their check,
  because neither has a final database yet. The base revision's target
  was tried on the detail-routed trial top (above). The ECO revision's
  SDC was only read against the trial top's netlist.
* The TT views are written but not compared.
* The check times the views at the edges and loads they were written for,
  so it does not show how a view follows other edges (:doc:`slice_views`).
* The hand-off SDC names the register that ``at_mean_arrival`` picks at SS.
  Sign-off runs one corner a session and picks one a corner, so its TT and
  FF budgets refer to other registers, a few picoseconds apart
  (:doc:`flat_timing`).
* Sign-off times the top's shift mode with the slice's function views
  (``signoff/tcu.toml``). The shift views now exist, and the difference was
  not measured.
* ``make top-abstract`` still runs its own script and merge, since their
  content is part of the key of every top stage. ``handoff_views.tcl``
  takes the same steps for any level and writes the same slice views, so
  the top's build can take it once the routed top is finished.
