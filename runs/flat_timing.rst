Flat timing of the unit
=======================

``make check-flat-timing`` on the release layouts (base of ed6b12c, ECO
revision of de5b73e, sign-off outputs of the release runs at cbaa5f9) had
failed on hold at FF, by 12.0 ps on the base and 11 ps on the revision,
from slice 2's ``rd_data[82]`` into ``u_readout/gen_stage[2].u_stage``, and
on the revision also on setup at SS, by 10.0 ps on ``out_full`` into
``out_valid``. Sign-off had both revisions met. We read the paths in probe
sessions of our own before touching the layout, and both misses were faults
of the flat session, not of the design.

Boundary nets
-------------

The flat session read each slice's SPEF with ``read_spef -path`` on the top's
SPEF. A net that crosses a slice pin then keeps only the top's part of its
wiring. The driver of ``rd_data[82]`` inside slice 2 saw the top's wire
alone::

   with read_spef -path              joined SPEF (join_spef.py)
   Net gen_slice[2].u_slice/rd_data[82]
    Wire capacitance: 9.506           Wire capacitance: 24.290-24.290
   output371/Y   9.92 fF   479.3 ps   output371/Y  24.70 fF   480.1 ps
   _243_/A2                492.3 ps   _243_/A2               529.6 ps
   slack                   -12.0 ps   slack (the path now meets)

The parasitics check of the session passed, because the driver was
annotated, only with the wrong network. Slice 2 drives this pin through
24 fF of its own wire (58 ps at FF to the pin, alone). The view sessions of
``make check-views`` had already joined the SPEFs with
``scripts/join_spef.py``, for this reason, and the flat session now does the
same, one joined SPEF a corner.

Port budget references
----------------------

Each SDC takes its budgets' reference register from ``at_mean_arrival``,
over every register of the session. Sign-off runs one mode and corner a
session, with the slices as macros. The flat session had both modes and
three corners in one session, and the slices' registers in the mean, so
the reference for ``clk`` was a register of slice 0
(``u_row_update.new_row[313]``) in place of the top's own, and every top port
budget moved with it. Taking the top session's register for all three
corners still left the choice across corners: shift-mode hold at FF then
read -6.5 ps on ``par_data[123]`` in the top session as well as flat, where
sign-off's FF session, with its own register, reads +9.9 ps.

The sessions now give each mode and corner a mode of its own, and hand the
SDC the register that sign-off's session of that mode and corner chose (read
from its ``effective.sdc``). The top and slice sessions then repeat
sign-off's figures exactly:

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS (ps)
     - hold at FF (ps)
   * - sign-off ``tcu`` (base)
     - +18.7
     - +9.9
   * - top session, base
     - +18.7
     - +9.9
   * - sign-off ``tcu_eco``
     - +0.7
     - +5.9
   * - top session, revision
     - +0.7
     - +5.9
   * - sign-off ``tcu_slice``
     - +11.7
     - +0.9
   * - slice session
     - +11.7
     - +0.9

Result
------

Flat, both revisions now meet setup and hold in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - flat session
     - setup at SS (ps)
     - hold at FF (ps)
     - worst hold path
   * - base, before
     - +11.7
     - -12.0 (2 endpoints)
     - slice 2 ``rd_data[82]`` into the readout stage
   * - base, joined SPEF, one reference for all corners
     - +11.7
     - +5.4 in function mode, -6.5 in shift mode (134 endpoints)
     - ``par_data[123]`` into the parent skid buffer (shift)
   * - base, joined SPEF, sign-off's references
     - +11.7
     - +5.4 in both modes
     - slice 2 ``rd_data[86]`` into the readout stage
   * - revision, before
     - -10.0 (``out_valid``)
     - -11
     - slice 2 ``rd_data[82]``
   * - revision, joined SPEF, sign-off's references
     - +0.7 (``ld_valid``)
     - +5.9 in both modes
     - ``par_last`` into the parent skid buffer

The base's worst setup path flat is the slice's own (``u_mac`` lanes in
slice 6), which flat timing reads as the slice alone does. The revision's
worst paths flat are the top's own, at sign-off's figures. The clock check
gives the same figures as before the change (the unit's registers within
93.1 ps at SS flat in the base, 91.9 ps in the revision). The figures are
those of ``make check-clocks`` and ``make check-flat-timing`` in the main
checkout at 61ed0b5, on the release outputs.

The slice's view against flat timing
------------------------------------

``check-flat-timing`` still fails, on its second part: the slice's view that
the top is built with, held against flat timing at the worst pins of each
bus, misses the 5 ps tolerance on 153 rows of the base and 152 of the
revision. With the flat side now correct, the differences have three
causes, each of a few picoseconds, which we measured in probe sessions of
the slice alone at FF:

* The clock. The view is written with 30 ps of transition at ``clk``, and
  the top's trunk delivers 10 to 17 ps at the slice pins. At 16 ps the
  slice's registers are clocked 1.7 ps earlier (``rd_done`` 246.4 against
  244.1 ps).
* The data inputs. Hold constraints are scalars taken at 5 ps of
  transition, and the top delivers about 12 ps (``ld_addr[0]`` of slice 7,
  11.9 ps at the pin), where the constraint is 2.2 ps smaller. Setup
  constraints are taken at 40 ps. Together with the clock, this is 3.9 of
  the 5.4 ps gap on ``ld_addr[0]``. The view is the pessimistic side at
  every input.
* The boundary nets. Several slice outputs reach their pins through long
  wires from the port buffers (``rd_data[82]``: 24 fF and 58 ps at FF), and
  ``write_timing_model`` lumps that wire with the load at the pin, while
  the top continues it with its own. This is most of the output rows
  (``rd_data`` hold up to 9.1 ps, the view later, so optimistic) and of the
  setup rows of ``rd_data`` at SS, where the two sessions also rank
  different pins worst (view ``rd_data[54]`` at +349.8 ps, flat
  ``rd_data[114]`` at +291.4 ps).

Flat timing, which has none of these, meets every path, so no figure of the
design rests on the view's error. Closing the gap needs views written at the
top's clock transition with constraint tables over the data transition,
and port buffers placed at the slice pins. The first changes the top's build
views and so every top stage from synthesis, the second the slice's layout,
so neither was done on the released layouts.

Slice outputs into the top's loads
----------------------------------

We read the worst output row, slice 0's ``rd_data[114]`` into the readout
stage of slice 1, in probe sessions of our own at SS in function mode, the
top with the slice's build view against flat::

   top session, slice's view                 flat
   driver  gen_slice[0].u_slice/rd_data[114]  gen_slice[0].u_slice/wire4599/Y (BUFx16f)
           53.4 fF, 54.9 ps                  53.4 fF, 22.5 ps
   _202_/B1 of u_readout/gen_stage[1].u_stage
           wire 45.3 ps, slew 149.2 ps       wire 149.4 ps, slew 451.4 ps
   _202_/Y 47.2 ps                           68.1 ps
   slack   +372.9 ps                         +291.4 ps

The slice's own part of the net is 15.6 fF with one segment of 2,348 ohm
between the port buffer and the pin (the slice's SPEF at SS). Flat, that
resistance lies in series with the top's part of the net, about 38 fF, and
the far end slews at 451 ps. The view puts the slice's wire capacitance on
the port and has no resistance there, so the top's load sees a 55 ps edge.
The cause is in the slice's constraints: ``set_load 5`` on every output,
so the slice's repair saw 2.3 kohm into 5 fF (about 12 ps) and had no
reason to move the buffer to the pin. 45 of the slice's 132 output nets have a
segment over 500 ohm, all of them ``rd_data``, up to 3,024 ohm on
``rd_data[125]``. On the slice's final database, 46 of its 140 output ports
have their driver more than 20 um from the pin, up to 153.4 um
(``rd_data[82]``, port buffer ``output371``, a BUFx2): the placer kept the
port buffers beside the row update's registers, since the pin's load was
5 fF.

Flat, this is an electrical miss as well as a view error. In every mode and
corner, 32 pins of the readout stages are over the kit's 320 ps slew limit,
at SS from 320.3 to 451.4 ps (``u_readout/gen_stage[1].u_stage/_202_/B1``),
at FF up to 435.1 ps, on stages 1, 4 and 6. The pins that we traced take
slice words (stage 1's ``_202_/B1`` from slice 0's ``rd_data[114]``, stage 4's
``_273_/A2`` from slice 4's ``rd_data[82]``). The top's sign-off passes its
electrical check, and the top session with the view has no pin over its
limit (worst slack +5.9 ps), because both see the slices through the view.
Flat timing still meets setup and hold on these paths. ``check-flat-timing``
now counts slew and capacitance misses flat from the same session
(``electrical.tsv``, with the pins in ``electrical.rpt``) and fails on any.

The fix is at the slice's outputs: the top's loads in the slice's SDC (up
to 37.3 fF of the top's wire on ``rd_data``, 34.9 fF on ``scan_out``, read
from the top's SPEF at SS), and each port buffer placed at its pin. Either changes the
slice's layout and so every top stage, and neither was made on the released
layouts.

We tried the fix's first half on the slice's placed database, with
placement parasitics at SS and 40 fF on every ``rd_data`` pin (37 fF on
``scan_out``), in a probe outside the flow:

.. list-table::
   :header-rows: 1

   * - placed slice
     - worst slew at an output pin
     - outputs over 100 ps
     - worst ``rd_data`` budget slack
   * - as placed
     - 750.7 ps (``rd_data[82]``)
     - 128
     - -28.4 ps
   * - 46 port drivers moved to their pins, legalized
     - 204.9 ps
     - 102
     - -108.9 ps
   * - then ``repair_design``
     - 203.1 ps
     - 102
     - -108.9 ps

With the top's load in its SDC, the slice's own flow sees the miss (the
5 fF of today hides it). Moving the port buffers to the pins takes the
long wire inside, where the BUFx2 port buffers are then too small for the
load and the wire before them is slow, so the fix also needs the flow's
timing repair on the output paths, which the probe did not run.

The hand-off views at the top
-----------------------------

To see how much of the input rows the view's scalar constraints explain,
we timed the top with the slice's hand-off views (constraint tables over
the data transition, :doc:`handoff_views`) in place of its build views, in a
probe of the top session against the flat session above. Every input bus
then meets the 5 ps tolerance on hold (largest gap 4.8 ps) and all but
three on setup (``rd_row``, ``rd_valid`` and ``rst_n``, each worst on slice 7,
at 5.1 to 5.2 ps). With the build views, 14 rows of input buses miss (9 on
hold, 5 on setup). The same 8 rows of output buses miss with either view,
and the misses fall from 153 to 52, since the tables do not change the
boundary nets. The top was not built with these views, so
this is a measurement of the views only.

The fix in the flow
-------------------

From commit 670944d the slice's flow moves every port buffer to its pin
ahead of the placement repair and builds every output for 40 fF beyond the
pin, and the top's build views are written as constraint tables over the
data transition, at 15 ps of clock edge, with each output limited to the
40 fF (:doc:`slice_ports`). The rebuilt slice gives SIGNOFF PASS, with no
output driver over 4.0 um from its pin and no port net segment over
71 ohm, and ``check-slice-views`` and ``check-views-tcu_slice`` pass on it
(308 and 612 ports within 5 ps). The top and its revision are rebuilt on
it, and this record's figures stay those of the release layouts until
``check-flat-timing`` has run on the new ones.

Not run
-------

The top's build views were not written again, so the view's misses stand
as they are, and sign-off still times the slices with those views. The flat
slew misses were found by the probes above on the release outputs. The ECO
revision keeps the base's slices and readout wiring, and a probe of its
flat session gives the same 32 pins (451.4 ps at SS).
``check-flat-timing`` with the slew count ran in the main checkout on the
base's release outputs (``FAIL, 154 misses``: 153 view rows and the slew
count), and not yet on the revision. The
hand-off views now carry constraint tables over the data transition
(:doc:`handoff_views`), which brought ``check-views-tcu`` within the
tolerance on ``scan_in``. The clock transition and the lumped boundary wires
remain in them too.
