Fanout trees on the top
=======================

The routed chains top (layout of af6914e, ``runs/top_chains_route.rst``)
missed setup by 94.4 ps at SS on 120 endpoints, all of them registers of
the ring crossing's core side on their synchronous reset. A second group
(46 endpoints, -24.2 ps) ran from the tile's first beat
(``u_parent_broadcast/first_beat``) into the requantizer's coefficient
enables. Both are single registers that drive hundreds of loads: the core
reset 901 and the first beat 705, through one inverter each.

Cause
-----

The design repair buffers a net along its Steiner tree. Each of the two
nets became a chain of eight strong buffers, each with 20 to 50 loads, and
every load waited for the chain ahead of it. From the reset register's
output the last load was reached after 810 ps, and from the first beat's
after 700 ps::

   44   52.7   15.5   11.9  856.4 v u_core_reset/_2_/Y (INVx13_ASAP7_75t_L)
    5   15.6   36.7  142.4  998.8 v load_slew29024/Y (BUFx24_ASAP7_75t_SL)
   46   47.6   19.7   45.5 1097.2 v wire35030/Y (BUFx16f_ASAP7_75t_R)
    7   12.2   32.8  121.1 1218.4 v wire29022/Y (BUFx24_ASAP7_75t_SL)
   ...
   54   41.1   15.9   31.8 1486.5 v u_cdc/wire34983/Y (BUFx16f_ASAP7_75t_SL)

The capture registers (tap 7, east) were also clocked 97 ps earlier than
the reset synchronizer (tap 4) at nominal delay, so the chain did not fit.

Fix
---

- Each signal net with more than 100 loads gets a tree of buffers by
  place ahead of the design repair (``flow/scripts/fanout_trees.tcl``, the
  hook before the placement's repair). Its loads are halved across the
  longer side of their box until a group holds at most 16, a BUFx6f drives
  each group from its centre, and the buffers are grouped the same way.
  On this top it built 33 trees with 1,194 buffers: the core reset and the
  first beat have 2 levels, the scan enable (7,259 loads) 3.
- Timing repair keeps every buffer (``SKIP_BUFFER_REMOVAL``). In the first
  run with the trees, the placement's repair removed 27 buffers and its
  worst slack went from -145 ps back to -329 ps, on a 400 um wire of the
  ring crossing's update that was left with one BUFx12f stage of 492 ps.
  That run was stopped after the tree, at -265 ps.
- Hold is repaired on global routes with a 20 ps margin in place of 10 ps,
  since sign-off had read -7.3 ps at SS and -3.3 ps at FF on the chains top.

Flow figures
------------

Sources of commit 5eebe57 up to detailed routing and 779f7d5 for the ECO stage and the final stage (flow) on the RTL, constraints and slice views of
the chains top, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - chains top (af6914e)
     - with the trees
   * - placement repair, worst slack at ideal clocks
     - -65.4 ps (detailed-route trial of cb639d9)
     - +0.1 ps
   * - tree, after its repair (estimates)
     - -9.3 ps, hold +9.9 ps
     - +5.6 ps, hold +9.8 ps
   * - global route
     - overflow 0, setup +0.03 ps, 473 hold buffers
     - overflow 0 (12.25% used), setup -10.8 ps on 7 endpoints
       (``u_cdc/received_scale``), 2,995 hold buffers at the 20 ps margin
   * - placed cells after global route
     - 55,131 (sign-off)
     - 58,258
   * - detailed route
     - 0 violations, 47 minutes
     - 0 violations after 9 passes (29,397 after the first), 55 minutes
   * - extracted, before the ECO stage
     - setup -94.4 ps, hold -7.3 ps
     - setup -31.0 ps, hold -8.1 ps (slow and fast corners in one session)
   * - ECO stage (``runs/top_eco_stage.rst``)
     - stopped at 250 violations
     - 125 cells added, 6 resized, 0 violations; setup -15.5 ps, hold
       +5.1 ps extracted
