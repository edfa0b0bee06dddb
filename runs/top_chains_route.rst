Routed top of the chains and trunks
===================================

This is the first routed top with the spine chains (specification, Spine
chains), the scripted clock trunks (``runs/top_clock.rst``) and the slice
views that carry the derates (``runs/slice_views.rst``), on the slice that
is signed off (layout of commit dbab37a). The die is 989.1 x 311.85 um
(308,450 um2, 3.17:1) with a 148-row spine.

The stages up to detailed routing ran on the sources of commit af6914e at 4
threads (8 for global and detailed routing), and the ECO stage and the final
stage on those of a8273af. Between the two, commit 2209521 replaced a false
path from the top's scan inputs by a zero external delay in function mode.
Both leave those paths untimed by the flow's repair in effect, and no other
constraint changed, so the routed database was not built again.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree (after its repair, estimates)
     - setup -9.3 ps, hold +9.9 ps
   * - global route
     - overflow 0 (M6 at 17.6%), 1,663 slew misses repaired with 2,934
       buffers at a 35% margin, setup +0.03 ps, hold +10.0 ps, 473 hold
       buffers
   * - detailed route
     - 0 violations after 5 passes (28,664 after the first), 47 minutes at
       8 threads
   * - extracted, before the ECO stage
     - setup -94.4 ps (30 endpoints), hold -7.3 ps, 2 slew misses

Slew at the slow corner
-----------------------

The quarter-point top kept 206 pins over the 320 ps slew limit at SS, and a
detailed-route trial of the chains top with the flow of commit cb639d9 kept
165, up to 412 ps. Most were scan hops of about 100 um from an SDFHx1
output. The flow's estimate on global routes had left 9 of them, because it
reads wire capacitance about a third below the extraction (``u_cdc/_0156_``,
a 106 um hop: 19.6 fF estimated, 29.8 fF extracted). The repair on global
routes now keeps 35% below the limits in place of 20% (``flow/tcu/grt_pre.tcl``).
On this run 2 slew misses remain after detailed routing, where the trial had
165.

Setup on extracted parasitics
-----------------------------

The flow's estimate at global route met setup, and the extraction read
-94.4 ps. Every one of the 30 failing endpoints is a register of the ring
crossing's core side (``u_cdc/received_scale`` and ``received_shift``),
on its synchronous reset from the core reset synchronizer::

   Startpoint: u_core_reset/rst_n_out$_DFF_P_   clock network delay 749.9 ps
     44   52.7   15.5   11.9  856.4 v u_core_reset/_2_/Y (INVx13_ASAP7_75t_L)
      5   15.6   36.7  142.4  998.8 v load_slew29024/Y (BUFx24_ASAP7_75t_SL)
     ...
      1    0.9   28.3  147.3 1633.8 v u_cdc/_4945_/Y (OA211x2_ASAP7_75t_SL)
   Endpoint: u_cdc/received_shift[91]$_SDFFE_PN0P_  clock network delay 585.7 ps

The synchronizer's flop is clocked 164 ps after these registers, and the
reset tree crosses 500 um of the spine. The top's registers spread over
more than the 114.6 ps that the tree's own report gave on the estimates
(``runs/top_clock.rst``). The ECO stage repairs these paths; the skew at its
cause is open.

ECO stage
---------

The repair on the extracted routes (``flow/tcu/eco_repair.tcl``) added 109
cells and resized 46, and read setup 0.0 ps and hold +5.1 ps on estimates
for the changed nets. Its detailed routing then stopped on DRT-1231, a pin
without an access point, four times on scan enable pins of nets that had
kept their wires, and then on ``u_requant/_27368_/B``. The stage now takes
the wires off the scan enable tree with the edits, and on DRT-1231 takes
off those of the pin's net and starts routing again, up to five times
(``flow/scripts/eco_route.tcl``). Each restart costs the whole detailed
route of the changed nets.

Sign-off of the routed layout
-----------------------------

The layout before the ECO stage was finished by the flow's final stage
(fill, report, GDS merge) and given to ``signoff run`` (8 jobs). The
command's slack, electrical and clocks read::

   fail setup/func/SS: -0.094386 ns (at least 0), u_core_reset/rst_n_out$_DFF_P_/QN to u_cdc/received_shift[91]$_SDFFE_PN0P_/D; 120 of 16566 endpoints miss
   fail hold/func/SS: -0.007312 ns (at least 0), u_cdc/held_index[4]$_DFFE_PP_/QN to u_ring_node/scale[9]$_SDFFE_PN0P_/SI; 1 of 16624 endpoints miss
   fail hold/func/FF: -0.003316 ns (at least 0), u_load_dist/gen_stage[1].u_stage/data[16]$_DFF_P_/QN to gen_slice[1].u_slice/ld_data[16]; 19 of 16624 endpoints miss
   fail slew/func/SS: 2 pins over; worst u_cdc/wire23637/A 0.3436 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed

A first run failed sign-off's sdc check as well: the scan inputs had no
external delay in function mode (commit 2209521), and the check asks every
timed input for a budget above zero. They now keep 94 ps, a tenth of the
period (commit 874d9f8), and the check passes with unchanged slack.

.. list-table:: The top against the quarter-point top of commit 1d117b0
   :header-rows: 1

   * - figure
     - quarter-point top
     - chains top
   * - setup at SS
     - -21.5 ps, 7 endpoints
     - -94.4 ps, 120 endpoints (core reset into the crossing's core side)
   * - hold at FF
     - -2.4 ps, 6 endpoints
     - -3.3 ps, 19 endpoints
   * - pins over the slew limit at SS
     - 206
     - 2
   * - clock pins over 60 ps at TT
     - 4
     - 0
   * - top registers at SS (own clock check)
     - spread 106.5 ps
     - 647.0 to 700.6 ps, spread 53.6 ps
   * - slices' registers after the top's mean at SS
     - 65 ps
     - 65.5 ps
   * - SLVT share at the top
     - 16.8%
     - 20.6%
   * - die
     - 1007.4 x 321.6 um (323,900 um2)
     - 989.1 x 311.85 um (308,450 um2)

The routed netlists passed the scan shift simulation of all twelve chains
(64,595 flops), and the floorplan, SLVT and slice-outline checks pass on
this layout.

The own flat session (``make checks-sta-flat``, the top netlist with the
eight slices' netlists and SPEFs) read the same setup as the top with the
slices' views:

.. list-table:: Function mode, ps
   :header-rows: 1

   * - corner
     - setup, top with views
     - setup, flat
     - hold, top with views
     - hold, flat
   * - SS
     - -94.4 (121)
     - -94.4 (121)
     - -7.3 (1)
     - -7.3 (1)
   * - TT
     - +40.5
     - +40.5
     - -4.0 (1)
     - -4.0 (1)
   * - FF
     - +103.2
     - +103.2
     - -3.3 (11)
     - -1.3 (4)

Not run on this layout: the ECO stage to the end (stopped at 250
violations), the flat check's comparison at each slice pin (its per-pin
loop had covered about 470 of some 6,400 rows when this was written), and
the ECO revision.
