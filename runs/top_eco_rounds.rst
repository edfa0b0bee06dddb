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
   [INFO FLW-0964] Detailed routing of the ECO: 0 violations, 23.5 minutes.
   [INFO FLW-0960] after the ECO: setup 18.6 ps, hold 9.9 ps (slow and fast corners)

Of the 187 cells, 186 are hold buffers (349 endpoints within 10 ps of hold
on the first round's extraction) and one is a slew buffer. Setup needed two
resized cells to reach +20.3 ps in the repair. After legalization the
estimates read +17.4 ps, and the extraction then read setup 1.2 ps better
and hold 0.1 ps worse: in this round nearly every net that the timer read
was extracted.

Sign-off
--------

``signoff run signoff/tcu.toml --record`` on the layout of ed6b12c (commit
e0b3539, whose flow files equal ed6b12c's), 8 cores:

::

   PASS  parasitics   3 of 3 items passed, 341 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        30 of 30 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  mutants      2 of 2 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 3656 s
   SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole run is in ``runs/excerpts/signoff_tcu_e0b3539.txt``, and its 35
figures are in ``runs/signoff.csv``.

.. list-table:: Before and after (sign-off's figures)
   :header-rows: 1

   * - figure
     - layout of ea10b28 (sign-off of 55539ea)
     - first round (stopped run of 89e622e)
     - second round (sign-off of e0b3539)
   * - setup at SS
     - -33.0 ps, 14 endpoints
     - -7.2 ps, 7 endpoints
     - +18.7 ps
   * - hold at FF
     - +3.8 ps
     - -2.4 ps, 19 endpoints
     - +9.9 ps
   * - pins over the slew limit
     - 0
     - 2
     - 0
   * - clock pins over 60 ps at TT
     - 0
     - 1
     - 0
   * - IR drop at the top
     - 0.59%
     - not reached
     - 0.62%
   * - unit's registers flat at SS (own check, 94.3 ps allowed)
     - 105.4 ps
     - not run
     - 93.1 ps
   * - cells at the top
     - 58,247
     - 58,364
     - 58,551

Own checks on this layout: ``check-slvt`` (19.0% at the top),
``check-floorplan-targets``, ``check-ir-split`` (0.96% summed),
``check-clocks`` and the top's scan shift simulation pass.
``check-clocks`` reads every slice within 21.2 ps of the top's mean flat,
where slice 1 stood 42.3 ps after it before. ``check-flat-timing`` meets
setup and hold flat in both modes at every corner (setup +12 ps at SS, hold
+3 ps at TT), and fails on the slice's view against flat timing: 166 rows
over the 5 ps tolerance, most by 5.1 to 5.2 ps, one by 27.1 ps
(``rd_data[81]`` of slice 4, setup), and 58.3 ps between the worst pins of
``rd_data``, which view and flat rank differently.

Not run: ``check-views`` on the new hand-off views, and ``make signoff``
from a clean checkout end to end. Each stage of this layout was built by
``make`` from committed files, in a build folder reused across sessions
by the stages' content keys, except one copy by hand: the first round
had run before its stage wrote ``5_route_eco1.odb``, so that file was
copied from its output once.

Release run and own checks at commit cbaa5f9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clean clone of cbaa5f9, with the build folder reused by content keys,
``make signoff-top SIGNOFF_RECORD=--release SIGNOFF_JOBS=7`` ran sign-off's
release run on this layout: SIGNOFF PASS, 30 checks, record compared, setup
+18.7 ps, hold +9.9 ps, IR drop 0.62%
(``runs/excerpts/release_tcu_cbaa5f9.txt``). No flow stage ran again.

The own checks then ran in the same clone on the release runs' outputs, as
single targets (``make check-slvt``, ``check-floorplan-targets``,
``check-clocks``, ``check-ir-split``, ``check-flat-timing``, ``check-eco``,
``check-eco-cells``, ``check-eco-pins``, ``check-slice-views``), and
``check-scan-shift`` and ``check-reset-sim`` ran in the same clone at
de5b73e, whose simulation files are those of cbaa5f9; ``check-views-tcu``
ran in the earlier worktree on the same hand-off views. The timing sessions ran again,
since their script had changed (the ECO revision's SDC option). All pass
but two:

* ``check-flat-timing``: flat, setup passes in both modes at every corner
  (+11.7 ps at SS) and hold at SS (+22.4 ps) and TT (+2.8 ps), but hold at
  FF misses by 12.0 ps on two endpoints in each mode (TNS -22.1 ps), from
  slice 2's ``rd_data[82]`` into ``u_readout/gen_stage[2].u_stage/word_data[82]``.
  Sign-off, which times the slices with their view, reads the top's hold
  at FF as +9.9 ps, and the check's view rows put the view 22.4 ps
  optimistic on ``rd_data`` hold. The record above gave +3 ps at TT as the
  worst flat hold of this layout; that session's results were not kept, the
  netlists and SPEFs of this one match the hand-off copies written from
  the same layout, and the cause of the difference was not found. The
  view's rows are over the tolerance as before (166 rows).
* ``check-views-tcu``: the base's hand-off views agree with flat timing
  within 0.05 ps on every parent, load, output and ring bus, and miss on
  ``scan_in`` by 6.3 to 6.8 ps (function SS hold, shift SS setup and hold,
  shift FF setup), the view the more pessimistic side; ``scan_out`` reads
  3.3 to 4.8 ps. The top's views are written from the slice's hand-off
  views, whose constraints are scalars taken at the 40 ps and 5 ps input
  transitions.

A flat session of the same inputs, stopped after reading the constraints,
gave the path at FF in function mode (``report_checks -path_delay min``)::

   423.5 ^ gen_slice[2].u_slice/u_row_update.rd_data[82]$_DFF_P_/CLK   the slice's gated data_clk branch
   454.3 ^ .../rd_data[82]$_DFF_P_/QN
   479.3 v gen_slice[2].u_slice/output371/Y (BUFx2_ASAP7_75t_L)
   511.3 v u_readout/gen_stage[2].u_stage/word_data[82]$_DFF_P_/D       data arrival
   512.0 ^ u_readout/gen_stage[2].u_stage/word_data[82]$_DFF_P_/CLK     clock_tap_2's leaf
   523.3   required (8.0 uncertainty, -2.1 reconvergence, 5.5 hold time)
   -12.0   slack

The capture register's clock arrives 88.5 ps after the launch register's,
and the data path takes 87.8 ps. The slice register sits on the early,
gated branch of the slice's tree, while the top balances its registers to
the slices' mean. No hold buffer was added for the flat miss: it would
change the signed-off base, and the ECO revision on it, after the release
runs.
