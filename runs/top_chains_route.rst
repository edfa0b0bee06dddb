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
