Slice ports: buffers at the pins, outputs built for the top's load
==================================================================

Flat timing of the released unit found 32 readout stage pins over the
kit's 320 ps slew limit (451.4 ps at SS), behind slice ``rd_data`` outputs
whose port buffers stood up to 153.4 um from their pins, with up to
3,024 ohm of the slice's wire between buffer and pin and up to 37.3 fF of
the top's wire after it (:doc:`flat_timing`). The slice's SDC put 5 fF on
every output, so the slice's repair saw no reason to move the buffers, and
its view lumps the port wire into the pin's capacitance, so neither the
top's sign-off nor the top's flow saw the resistance.

Changes
-------

- ``flow/scripts/port_buffers.tcl`` (``PRE_RESIZE_TCL``) moves each port
  buffer to the core edge beside its pin, after global placement and
  ahead of the placement repair. The long wire then lies between the
  register and the buffer, where the slice's repair sees and buffers it,
  and the port net is a stub. The hook moved 392 buffers. The 8 ``scan_in``
  ports have none at that stage and get theirs beside the pin when the
  chains are stitched again after the tree.
- ``set_load 40`` on every slice output in both modes, in place of 5 fF:
  the top's wire reached 37.3 fF on slice 0's ``rd_data[114]`` (top SPEF
  at SS of the base revision of ed6b12c), plus the stage's pins.
- The top's build views of the slice are written as the hand-off views
  are: each corner and pass at 5, 10, 20 and 40 ps of data input transition
  (24 sessions, 8 at a time), with each setup and hold constraint a table
  over that transition (``view_tables.py``), and with 15 ps at the clock
  port, which is what the top's trunk gave the slice pins (10 to 17 ps on
  the base revision of cbaa5f9), in place of 30 ps. Each output of the view
  carries ``max_capacitance`` of the SDC's 40 fF beyond its own
  capacitance, so the top's repair keeps its wire and pins within the
  load that the slice was built for, and sign-off at the top checks it.

First run
---------

The slice flow from synthesis with these changes (8 threads) met setup and
hold, at +8.1 ps (SS) and +3.7 ps (FF) in sign-off, which failed two other
checks (27 passed)::

   FAIL  electrical   11 of 13 items passed, 189 s
           fail slew/func/SS: 34 pins over; worst _59977_/A 0.333 ns (at most 0.32), _59978_/A1 0.333 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 534 s
           fail slew/func/TT: 62.518 ps (at most 60), u_ingress.ld_credit$_SDFF_PN0_/CLK; 1 of 7168 pins over

The worst slew misses were the loads of ``net6398``, one BUFx5 of the
placement repair's tree on the parent queue's ``read_pointer[1]`` (122
loads), and the list also held a scan enable pin of a clock gate
(``u_mac.u_lane_gate.u_cell/SE``, 322.3 ps). The flow's repair had judged them with no
margin on its own parasitics and left them under the limit, and sign-off's
extraction read 4% more. The clock miss was a tree builder's choice: it had
hung ``u_ingress.ld_credit`` directly on a level-2 net
(``clknet_2_2__leaf_clk_regs``), beside 11 leaf buffers and 38 um from their
driver. Both follow from the new placement near the pins rather than from
the ports. The release slice had neither.

Two changes followed:

- ``SLEW_MARGIN = 20`` for the slice's repair (placement section, since the
  placement repair reads it first).
- The post-tree hook moves every register that it finds on a net of the
  tree that also drives tree buffers to the nearest leaf net below that net,
  through buffers only, so that its clock stays the same. On the first
  run's final database the step moved ``ld_credit`` to a leaf 12.3 um away.
  In the second run the tree left no register on a trunk net, and the step
  moved none (``FLW-0997``).

Second run
----------

The slice of commit 670944d (8 threads) gives SIGNOFF PASS with 29 checks
passed (``runs/excerpts/signoff_tcu_slice_670944d.txt``). The release slice
is the layout of dbab37a (:doc:`slice_closure`).

.. list-table::
   :header-rows: 1

   * - figure
     - release slice
     - second run
   * - output ports whose driver is over 20 um from the pin, worst
     - 46, 153.4 um (``rd_data[82]``)
     - 0, 4.0 um
   * - input ports with a load over 20 um from the pin, worst (``clk`` left out)
     - 4, 100.8 um (``rd_valid``)
     - 0, 7.5 um
   * - output port nets with a segment over 500 ohm, largest (SPEF of the flow)
     - 45, 3,024 ohm
     - 0, 71 ohm
   * - hold buffers after the tree, at global route
     - 1,535, 198
     - 1,990, 153
   * - utilization, cell area with taps and SRAMs
     - 54.0%, 15,198 um2
     - 54.2%, 15,257 um2
   * - sign-off setup at SS, hold at FF
     - +11.7 ps, +0.9 ps
     - +10.4 ps, +0.0 ps
   * - sign-off power
     - 15.84 mW
     - 15.91 mW
   * - insertion delay of the top's view at SS
     - 185.4 ps (30 ps clock edge)
     - 180.9 ps (15 ps clock edge)

The worst hold path at FF is the input budget path from ``rd_group[0]``
(external minimum delay 0 from the registers' mean arrival) into
``u_row_update.request_group[0]``, at 0.0 ps (0.046 ps in sign-off's
figures). The input buffer now stands at the pin, and a BUFx12f drives the
16 fF of wire to the register. The flow repaired hold to 15 ps on its own
estimate. Inside the unit the path starts at a stage register of the top,
whose clock and wire add to this figure, so flat timing decides whether it
holds there. It is the thinnest figure of the new slice.

On the second run's final netlist, ``make check-scan-shift-slice`` passes
(7,168 of 7,168 scan flops on the 8 chains) and ``make
check-slice-scan-inputs`` passes (8 scan flops behind the scan inputs).
``make check-slvt`` and ``make check-floorplan-targets``, run with the
release top's database in place of the top (``CHECKS_TOP_DB``), pass on
the slice: 9.8% SLVT (4,218 of 42,841 cells, 9.6% before), utilization
54.2% in the 52 to 56% band, core 1:2.501. ``make check-slice-views``
passes (308 ports within 5 ps of flat timing) and so does ``make
check-views-tcu_slice`` on the new hand-off views (612 ports within 5 ps),
both with the clock at the views' 15 ps edge. The checks that need the top
(``check-clocks``, ``check-flat-timing``, ``check-ir-split``) wait for the
top, which is rebuilt from synthesis on these views.

The top on the new slice
------------------------

The top of commit 670944d was built from synthesis on the new slice's build
views (8 threads, from 04:00 to 06:20 for synthesis to detailed route, and
the two ECO rounds of the routed-database stage to 07:15). Against the
release top of ed6b12c (4 threads), which had the release slice's views:

.. list-table::
   :header-rows: 1

   * - figure (flow, SS for setup, FF for hold)
     - release top (ed6b12c)
     - top of 670944d
   * - hold buffers after the tree, at global route
     - 636, 1,636
     - 522, 90
   * - detailed route, first iteration's violations, final
     - 29,303, 0
     - 30,108, 0
   * - routed, before the ECO stage (extracted)
     - -21.8 ps setup, -8.1 ps hold
     - +1.9 ps setup, -6.2 ps hold
   * - first ECO round: cells added and resized, nets routed again, result
     - 204 and 18, 806, -7.2 ps and -2.4 ps
     - 22 and 13, 274, +18.8 ps and -1.6 ps
   * - second ECO round: cells added, nets routed again, result
     - 187, 639, +18.6 ps and +9.9 ps
     - 74, 286, +9.5 ps and +9.8 ps
   * - placed cells at the top, SLVT (``make check-slvt``)
     - 58,551, 19.0%
     - 58,850, 19.3%

We did not count where the release top's hold buffers stood. The old
views' hold constraints at the slice inputs were pessimistic by up to
7.1 ps against flat timing (:doc:`flat_timing`), which would explain most
of the drop. The outline, the
slices' row and the channels are unchanged (``make
check-floorplan-targets`` passes on both levels), and ``make
check-scan-shift-top`` passes on the new netlists (12 chains, 64,595 of
64,595 scan flops).

Sign-off of that top (``make signoff-top``, 10 jobs, 49 minutes) gives
SIGNOFF PASS with 30 checks passed (``runs/excerpts/signoff_tcu_670944d.txt``):
setup +7.2 ps at SS (``par_valid`` into ``u_parent_broadcast/end_count[3]``),
hold +9.7 ps at FF (``par_data[86]`` into the parent skid buffer), IR drop
0.62%, power 149.9 mW. The electrical check now also holds the top's load on
each slice output to the view's 40 fF limit, and passes. The ECO revision was
not rebuilt on this base, and ``check-clocks``, ``check-ir-split``,
``check-flat-timing`` and the top's hand-off views were not run on it.
