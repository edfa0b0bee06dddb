Port gates and the ring crossing on the top
===========================================

The routed top with fanout trees and the ECO stage's 20 ps margin (flow of
5eebe57, ECO stage of 06403f8, sign-off of 0902250) was open on slack
alone: setup -6.3 ps at SS on two endpoints of the ring crossing
(``u_cdc/held_index[3]`` into ``u_cdc/received_scale[178]``, under the
crossing's 943 ps maximum delay) and ``out_valid`` 13.7 ps over its output
budget.

Causes
------

``out_valid``
   The gate of ``out_valid`` stands beside the core reset's synchronizer
   (x 511 and 495 um), but the fanout tree of the reset (901 loads) had put
   it into a group whose buffers stood at x 389 and 513 um. The reset ran
   107 um west and back through three tree buffers, 235 ps of the path::

      2   29.2   19.8   37.7  887.9 v load_slew28913/Y (BUFx16f_ASAP7_75t_SL)
     10   37.3   36.0   70.3  958.2 v fanout_tree_0_1_1/Y (BUFx12f_ASAP7_75t_L)
      7   39.0   17.7   46.3 1004.5 v wire34723/Y (BUFx16f_ASAP7_75t_R)
      2    5.3   23.3  119.3 1123.8 v fanout_tree_0_0_30/Y (BUFx12f_ASAP7_75t_SL)
      1   28.3   49.6   29.0 1152.8 v u_out_stage/_8861_/Y (AND2x4_ASAP7_75t_SL)

The ring crossing
   The core-side copies (``received_scale``, ``received_shift``, 352
   registers) belonged to no placement region and spread over x 140 to
   905 um, and the held registers stood by the ring node (x 104 to 245 um),
   so the held word crossed up to 720 um of spine.

Fixes
-----

- A load of a fanout tree's net that drives an output port, itself or
  through the port's buffer, stays on the net's driver
  (``flow/scripts/fanout_trees.tcl``). On this top that keeps the gates of
  ``par_ready``, ``ld_ready`` and ``out_valid`` on the reset synchronizer's
  own net, and five end-of-chain loads on the scan enable's.
- The held registers join the centre region and each core copy the
  requantizer band of its channel's lane (``flow/tcu/floorplan.tcl``).

Run of commit ea10b28
---------------------

The flow from floorplan to detailed routing at 8 threads, the ECO stage
and the final stage, and the full sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - before (5eebe57, 06403f8)
     - this run (ea10b28)
   * - held registers, core copies (x, um)
     - 104 to 245, 140 to 905
     - 430, 314 to 673
   * - setup after the tree's repair (estimates)
     - not recorded
     - +5.9 ps (5 ps margin)
   * - setup after global-route repair (estimates)
     - not recorded
     - +5.8 ps, worst ``u_cdc/received_scale[110]``
   * - global route overflow
     - 0
     - 0
   * - global routing stage, detailed routing
     - 55 min, 0 violations in 55 min
     - 59 min, 0 violations in 65 min (16 passes)
   * - extracted before the ECO stage
     - -31.0 ps, hold -8.1 ps
     - -32.4 ps, hold -15.0 ps
   * - ECO stage
     - 125 added, 22 resized, 0 violations, 38.1 min
     - 228 added, 25 resized, 898 nets, 0 violations, 27.9 min
   * - extracted after the ECO stage
     - -13.2 ps, hold +5.1 ps
     - -33.0 ps, hold +4.7 ps
   * - sign-off slack, setup at SS
     - -6.3 ps (2 endpoints), ``out_valid`` -13.7 ps
     - -33.0 ps (14 endpoints, ring crossing), ``out_valid`` met
   * - sign-off, shift mode
     - -6.3 ps
     - -22.9 ps (the same crossing)

``out_valid`` now meets its budget. The crossing is worse.

Why the crossing still misses
-----------------------------

The held registers and the copies moved as planned, but the update's
decode did not. The enable of each copy is the decode of
``held_index`` with ``update``, and ``update`` comes from the core-side
synchronizer ``u_cdc/u_request`` and the ``acknowledge`` register, which
belonged to no region and stood at x 215 um, beside the ring-side logic
that they answer. The decode gate stood there too, so the held index ran
190 um west and the enables 400 um back east to the copies::

   held_index[4] (x 430) -> wire30136 (382) -> wire30135 (331) -> wire30134 (281)
     -> u_cdc/_3792_ AND3 (239) -> five buffers -> u_cdc/_3972_ (555)
     -> u_cdc/_4603_ (651) -> load_slew22954 (614) -> load_slew22953 (576)
     -> u_cdc/_4609_ (561) -> received_scale[253]

The ECO stage did not help: its repair read +18.8 ps after the edits and
the extraction -33.0 ps. Its log shows why (``EST-0027 no estimated
parasitics. Using wire load models``): repair estimates again only the
nets that it changes, and with no estimate source set it gave them no
wire at all. A resized buffer on a 100 um net then looked fast.

Placement and global-route estimates were optimistic on this path as
well. On the same routed database, the path read +67.4 ps on placement
estimates, +0.8 ps on the global routes, and -21.3 ps extracted (one
corner, no derates). A fit of each net's extracted capacitance to its
routed length per layer (9,662 signal nets over 20 um) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - fitted C (fF/um)
     - platform C (fF/um)
     - fitted R (ohm/um)
     - platform R (ohm/um)
   * - M2
     - 175,321
     - 0.179
     - 0.185
     - 29.8
     - 46.2
   * - M3
     - 61,897
     - 0.183
     - 0.154
     - 31.5
     - 36.3
   * - M4
     - 187,986
     - 0.205
     - 0.189
     - 17.9
     - 20.3
   * - M5
     - 17,164
     - 0.225
     - 0.172
     - 18.3
     - 19.3
   * - M6
     - 100,183
     - 0.233
     - 0.176
     - 11.6
     - 11.9

Vias fit at 17.4 ohm each, and two-pin nets over 50 um route 1.10 times
their half perimeter (median, 1.30 at the 90th percentile) with 14 vias
per 100 um. The capacitance of the upper layers is the platform's figure
too low by up to a third, and the resistances agree or are lower.

Next run
--------

These fixes are on the flow after this record (commit 271e2dc and
408f530); that run is recorded below once it has finished:

- The core-side synchronizers ``u_cdc/u_request`` and ``u_cdc/u_ring_state``
  and the ``acknowledge`` register join the centre with the held
  registers, so the decode stands between them and the bands.
- The repair on global routes uses the fitted capacitance of M3 to M7.
- The ECO stage makes placement estimates the repair's source, with
  0.220 fF/um of wire (the fitted capacitance and routed length at equal
  Steiner length), and reads the extraction back for every other net.
