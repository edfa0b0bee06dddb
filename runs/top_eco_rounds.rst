Top: crossing at the centre, trunk trim and a second ECO round
==============================================================

The sign-off of the layout of ea10b28 left the ring crossing 33.0 ps short
of its 943 ps maximum delay (``runs/top_crossing_ports.rst``). Its update
decode stood by the synchronizers, 190 um west of the held registers, and the
ECO stage's repair had given the nets that it changed no wire. The flow of
271e2dc and 408f530 puts the crossing's synchronizers and acknowledge
register into the centre region, repairs on global routes with the fitted
wire capacitance, and lets the ECO stage estimate the nets that it changes.

Layout
------

The flow of 408f530 ran to global routing at 5 threads and from detailed
routing on at 8 threads, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - 0 overflow, setup +5.3 ps on the fitted estimates (5 ps margin),
       worst ``u_requant/out_data[27]``; the crossing is no longer the worst
       path
   * - detailed route
     - 0 violations, 56.8 minutes at 8 threads, 13.6 GB peak
   * - extracted, before the ECO stage
     - setup -21.8 ps, hold -8.1 ps (SS and FF, the flow's SDC)

Register trunk trim
-------------------

On the extraction the slices' trunk is slower against the register trunk
than on the placement estimates that the tree was balanced on. The ECO
stage now measures both means on the extraction and puts inverter pairs
ahead of the register trunk's head delay for the difference (commit
89e622e, FLW-0989)::

   [INFO FLW-0989] Register trunk: top registers at 680.1 ps, slices' at 694.5 ps (SS, extracted); 1 inverter pairs added.

On the layout of ea10b28 the same measure read 668.8 and 705.3 ps, so this
tree came out 22 ps better balanced on its own. The pair costs hold on the
paths from the slices into the top's registers, which the repair then mends.

First ECO round
---------------

::

   [INFO RSZ-0032] Inserted 190 hold buffers.
   [INFO FLW-0960] after the edits, with estimates for the changed nets: setup 20.4 ps, hold 5.1 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 204 added, 0 removed, 18 resized, 0 moved; 806 nets routed again, 602 of them had wires
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 28.4 minutes.
   [INFO FLW-0960] after the ECO: setup -7.2 ps, hold -2.4 ps (slow and fast corners)

The sign-off command ran on this layout from commit 89e622e and was stopped
after 632 s, once slack, electrical and clocks had been judged
(``runs/excerpts/signoff_tcu_89e622e_stopped.txt``):

- setup -7.2 ps at SS on 7 endpoints, all on the ring crossing
  (``u_cdc/u_request/q`` into ``received_scale[111]``), where the layout of
  ea10b28 read -33.0 ps on 14;
- hold -2.4 ps at FF on 19 endpoints, the slices' ``rd_data`` into the
  readout stages through one AO21 (the trim's cost, which the repair's
  buffers met on their estimates and missed on their extraction);
- slew over 320 ps at two pins, ``clone39216/A`` (331 ps, a gate copy of the
  repair) and ``u_cdc/_4176_/A1`` (323 ps);
- clock slew 91.5 ps at TT at the scan lockup latch of slice 6's chain 0,
  which the tree builder had hung on a net of the tree's second level, 95 um
  from its driver. The flow's check of sinks far from their leaf reads only
  the leaf nets.

lock, size, placement, structure, grid, design, crossings, bench, equiv,
parasitics, corners, macros, power, coverage, exceptions, constrained, sdc,
rtl, gatesim and routing passed. drc, lvs, ir and mutants were not reached.

Second ECO round
----------------

The first round's repair reads estimates for the nets that it changes, and
those missed by 27 ps of setup and 7.5 ps of hold here. A second session on
the first round's routes repairs on their extraction (stage ``eco2-base``,
``flow/tcu/eco_repair_final.tcl``, commit ed6b12c), with hold to 10 ps,
and moves a register or latch on a non-leaf clock net more than 25 um from
its driver to the nearest leaf buffer of its clock::

   [INFO FLW-0992] Clock sink gen_slice\[6\].gen_scan_lockup.gen_chain\[0\].u_lockup/u_cell moves from clknet_2_2_0_clock_tap_5_net (94.6 um) to clkbuf_leaf_0_clock_tap_6_net (38.6 um).
   [INFO FLW-0960] after the edits, with estimates for the changed nets: setup 17.4 ps, hold 10.0 ps (slow and fast corners)
   [INFO FLW-0961] ECO cells: 187 added, 0 removed, 2 resized, 0 moved; 639 nets routed again, 452 of them had wires
