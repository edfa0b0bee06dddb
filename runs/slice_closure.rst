Slice closure: chains along the tree, balanced gates, core at 54%
==================================================================

The signed-off slice (:doc:`slice_route`) needed 7,700 hold buffers after
its tree and came out at 60.1% utilization against the 54% target. We
rebuilt the slice of the current main sources as the reference (commit
9ff5a80, 8 threads) and changed three things on top of it (4 threads).

Cause
-----

Most hold repair was on scan paths. Global placement stitches the chains
by location, so that a chain passes from one clock gate's branch to the
next at almost every few flops. Two registers on different branches share
only the root of the tree, and a hold check between them loses both the
branches' skew and the 5% derates on all of the unshared path (CRPR gives
nothing back), about 20 ps at FF on a 215 ps tree. With the flow's 15 ps
hold margin nearly every such hop needed buffers. On the reference tree::

   TRIAL scan hops 7161, capture later than launch by > 3 ps at FF: 972, worst 48.3 ps
   TRIAL hold endpoints with slack < 15 ps: 5395 (SI 4484 D 669 SRAM 242)
   [INFO RSZ-0046] Found 5397 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8314 hold buffers.

The branches were also apart. The tree builder hangs the 53 clock gates
on a tree of their own, as sinks with the delay of their subtrees, and the
means of the branches came out from 341.5 ps (the row update's old and new
rows, 1,024 registers) to 413.7 ps (the MAC's group gate) at SS, against
372.2 ps for the 422 free registers.

The hold buffers were not most of the utilization miss, though. On the
reference's final database they cover 629 um2 of 15,635 um2, 2.4 points
of the 60.1%. The rest is the scan swap, the tree and repair, which all
come after the core was sized from the synthesized area.

Changes
-------

- ``flow/scripts/scan_restitch.tcl`` (post-tree hook, before hold repair)
  stitches the chains again along the built tree. The tree is walked from
  the clock port depth first, the flops of each leaf net are taken
  together, nearest first, and at each fork the nearest branch comes next,
  so that a gate's branch stays whole. The sequence is cut into 8 equal
  chains (896 or 897 flops), each from ``scan_in[k]`` to ``scan_out[k]``,
  and no chain ends on a synchronizer's first stage. Hops longer than
  30 um (41 of them) get a BUFx4 beside the launching flop, so that the
  wire does not load the functional net. No lockup latch was needed.
- ``flow/scripts/slice_clock_gates.tcl`` (post-tree hook, ahead of the SRAM
  clocks) moves each gate's branch toward the free registers' mean at SS:
  BUFx2 in series ahead of an early gate's clock pin, which leaves the
  tree net's load as it was, and a BUFx2 from an earlier ungated net for a
  late gate. Each pass measures again; a gate whose correction changes
  sign keeps the better of its last two states. Retapping every gate
  freely (trials 5 to 7) did not converge, because the gates crowded onto
  the same tree nets and slowed them down.
  On this branch's placement the balance took four passes and placed 28
  buffers. Some branches stay outside the 8 ps tolerance: a retapped gate
  keeps its feed buffer, and a gate that changed sign stops. Their means
  ended between 341.3 and 378.6 ps against 352.2 ps for the free registers.
- The port budgets are read again after both, since they count from the
  registers' mean, which the balance and the SRAM clocks move.
- The core is set explicitly (``DIE_AREA``, ``CORE_AREA``) at
  106.11 x 265.41 um, 1,965 sites by 983 rows, for about 15,200 um2 of
  cells, taps and SRAMs at 54%. The die is 110.43 x 269.73 um
  (29,786 um2, against the goal of 30,600 um2). The SRAM placement, pins
  and grid scripts needed no change.
- ``make check-floorplan-targets`` holds the slice to 52 to 56%, since the
  core is now sized for 54% of the routed area. A missing database fails
  its own level and the other level is still judged.

Figures
-------

Tree figures are from the flow's placement parasitics after the post-tree
hook, with the registers' arrivals measured by ``::clock_arrival``
(midway between early and late) over all 7,169 registers.

.. list-table::
   :header-rows: 1

   * - figure
     - reference (9ff5a80)
     - this branch
   * - hold endpoints found after the tree (15 ps margin)
     - 5,397
     - 733
   * - hold buffers after the tree, at global route, final
     - 8,314, 315, 8,629
     - 1,644, 38, 1,682 at global route
   * - register arrivals at SS after the tree (ps)
     - 330.6 to 416.3, spread 85.7
     - 339.0 to 398.8, spread 59.8
   * - register arrivals at FF after the tree (ps)
     - 191.2 to 244.4, spread 53.2
     - 197.1 to 237.7, spread 40.6
   * - ``report_clock_skew``, setup (clock gate pins included)
     - 252.9 ps
     - 219.9 ps
   * - SRAM clocks ahead of the register mean at SS
     - 73 to 114 ps
     - 58 to 101 ps
   * - setup WNS after tree repair, after global-route repair (flow)
     - +6.2, -2.4 ps (RSZ-0062)
     - +5.1, +5.2 ps
   * - scan hop wire (flop to flop, Manhattan)
     - 12,015 um
     - 24,604 um and 41 hop buffers
   * - global route wirelength, overflow
     - 347,031 um, 0
     - 351,899 um, 0
   * - utilization after the tree, at global route, final
     - 60.0%, 60.1% (global route not read), 60.1%
     - 53.7%, 53.8%, not reached
   * - core, die
     - 102.01 x 254.88 um, 106.34 x 259.37 um (27,581 um2)
     - 106.11 x 265.41 um, 110.43 x 269.73 um (29,786 um2)

Routing
-------

Global routing had no overflow (M3 at 34% of its capacity) and its repair
ended with setup met and 38 hold buffers::

   final |       2 |     120 |      111 |      0 |    16 |    +0.1% |    5.162 |        0.0 |        0.0 |      0 | u_mac.g_product\[8\].g_lane.value\[15\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 38 hold buffers.

At global route the slice holds 15,149 um2 of cells, taps and SRAMs over
28,163 um2 of core, 53.8%, and ``make check-floorplan-targets`` passes the
slice's aspect and utilization on the tree database (53.7%). On the
reference's tree and final databases the same check fails, as it should::

   tcu_slice  utilization 54%            60.1%, band 52.0 to 56.0%                            FAIL

Detailed routing reached 1,070 violations after its first optimization
pass (the reference had 1,137 there) and was then killed by the kernel's
out-of-memory handler at 17.6 GB, with two other routers of the machine
holding 32 GB. A second try, started once memory was free, was ended by a
SIGTERM from outside the flow 28 minutes in, during the same pass. The
slice is therefore judged at global route here, and routing is open. The chains were followed and flushed on the netlists of the
tree and of global routing (``make check-floorplan`` with
``SLICE_CHECK_DB``, and ``make check-scan-shift-slice`` with
``SCAN_SLICE_NETLIST``): 8 chains of 896 or 897 flops, all passing.

Not run on this branch: sign-off, the own clock check on extracted
parasitics, and the top, whose slice outline changes with the new die.

Trials
------

Each trial built the tree on the reference placement and ran the post-tree
hook up to hold repair, so that one idea took about 3 minutes (1 thread).

.. list-table::
   :header-rows: 1

   * - trial
     - scan inputs within 15 ps of a hold miss
     - register spread at SS
     - note
   * - stock tree, chains by location
     - 4,484
     - 85.7 ps
     - the reference
   * - ``-balance_levels``
     - 4,484
     - 85.7 ps
     - the same tree as without it
   * - chains by leaf, the next leaf by distance and arrival
     - 571
     - 85.7 ps
     - setup -272 ps before repair: long hops loaded functional nets
   * - chains along the tree
     - 260
     - 85.7 ps
     - scan wire 25.3 mm against 12.0 mm
   * - gates retapped freely, three passes
     - 265 to 239
     - 52.5, 67.7, 119.5 ps
     - did not converge: gates crowded onto the same nets
   * - BUFx12 in series
     - 256
     - 52.3 ps
     - steps of 28 ps against an 8 ps tolerance kept flipping
   * - BUFx2 in series with measured steps (kept)
     - 255
     - 57.7 ps
     - converged in three passes


Sign-off of the routed slice
----------------------------

Two full ``signoff run`` of the slice with this flow, each at 8 jobs with
``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 0e426fa
     - layout of 51b31c3
   * - setup at SS
     - -2.9 ps, 3 endpoints
     - -4.6 ps, 1 endpoint
   * - hold at SS / FF
     - -6.6 ps (``scan_in[2]`` to its first flop) / +1.0 ps
     - +10.0 ps / +3.9 ps
   * - port buffers
     - ``scan_in[1]`` and ``scan_in[2]`` without one
     - met
   * - placed cells, utilization
     - 43,677, 54.4%
     - 43,705, 54.4%
   * - checks passed
     - 26
     - 26, with setup open

The flow had put no buffer on any scan input, and the old chains passed
only because hold buffers stood there. Commit 51b31c3 buffers every scan
input in the stitching and keeps 12 ps of setup margin in the repair after
the tree. The remaining miss is one MAC-to-row-update path that reads worse
on extracted parasitics than on the flow's estimates. The slice's own clock
session on the second layout reads its registers from 223.6 to 432.7 ps at
SS, far from the 59.8 ps spread estimated after the tree, and the cause of
that gap has not been found.

Clock spread on extracted parasitics
------------------------------------

The slice's own clock session on the layout of 51b31c3 read its registers
from 223.6 to 432.7 ps at SS, where the flow had estimated a 59.8 ps spread.
A listing of every register's clock arrival on that layout (sign-off's SS
parasitics) showed two faults:

- The earliest "registers" were four SRAM clock pins. The SRAMs carry
  timing checks, so the timer lists them among the registers, and the
  check's session counted them. ``scripts/timing_levels.tcl`` now keeps
  them apart, as it did the slice's abstract at the top.
- The 512 registers behind ``u_row_update.u_new_gate`` came about 90 ps
  after the rest (late arrival 420 to 470 ps against 300 to 380 ps). The
  SRAM clock step had hung three SRAM clock buffers (``u_row0``, ``u_row2``,
  ``u_weight1``) on ``gate_clk_22``, the net between two BUFx2 that the
  gate balance had put in series ahead of that gate. The BUFx2 then drove
  22.9 fF with a 149 ps edge::

     4   22.9  149.3   78.7 1165.6 ^ gate_clkbuf_22/Y (BUFx2_ASAP7_75t_L)
     1    1.5   19.4   39.0 1204.6 ^ gate_clkbuf_23/Y (BUFx2_ASAP7_75t_L)
     1    1.0   16.3   18.0 1222.6 ^ u_row_update.u_new_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)

  The same edge cost those three SRAMs their clock advance (344 ps, after
  the registers' mean). The SRAM clock step now leaves the balance's
  series nets out of its candidates (``flow/scripts/slice_cts_post.tcl``).

.. list-table:: Sign-off of the slice, before and after the fix
   :header-rows: 1

   * - figure
     - layout of 51b31c3
     - layout of dbab37a
   * - registers at SS (own clock session)
     - 223.6 to 432.7 ps (SRAMs counted)
     - 296.8 to 357.4 ps, spread 60.6 ps
   * - registers at TT, FF
     - 163.8 to 314.8, 131.1 to 250.8 ps
     - 217.9 to 269.1, 175.4 to 220.0 ps
   * - SRAM clocks at SS
     - 223.6 to 324.1 ps
     - 228.0 to 262.4 ps (63 to 97 ps ahead of the mean)
   * - setup at SS
     - -4.6 ps, 1 endpoint
     - +11.7 ps
   * - hold at FF
     - +3.9 ps
     - +0.9 ps (``rd_valid`` to ``u_row_update.request_valid``)
   * - hold buffers at global route
     - 1,682
     - 198
   * - placed cells, utilization
     - 43,705, 54.4%
     - 42,183, 54.0%
   * - IR drop
     - 0.41%
     - 0.34%
   * - checks passed
     - 26, setup failed
     - 27, no check failed but the stale open item of setup

Three SRAMs (``u_row0``, ``u_row2``, ``u_weight0``) now take their clock
from tree nets up to 197 um away and stand 66 to 69 ps ahead of the mean at
the flow's estimate, against the 100 ps asked for. Hold repair covers their
inputs. The run's verdict read FAIL only because the open item of the old
setup miss was still listed; that row is removed. A second full run on the
same layout with the list as it now stands (commit afcfbf6, 4 jobs) gave
SIGNOFF PASS with 28 checks passed (``runs/excerpts/signoff_tcu_slice_afcfbf6.txt``).
