Top clock trunks
================

The top's clock is built by script from the ``clk`` pin at the south centre
of the die. Two H-trees of BUFx12 run across the spine from one root
buffer at the port, with a buffer for each branch at every branch point and
a repeater on each branch longer than 130 um, so that every end lies
434 um along the run from the root. The slice trunk (at y 36 um) ends in one
buffer under each slice's clock pin. The register trunk (at y 30 um) starts
with a head buffer and ends in one tap buffer under each slice, and the
tap takes the spine's registers nearest that slice's pin. The tree builder
then builds only the leaf trees below the taps (``clock_tree_synthesis
-clk_nets``), in clusters of at most 20 sinks and 30 um.

.. list-table::
   :header-rows: 1

   * - part
     - levels to an end
     - cells
   * - root at the ``clk`` port
     - 1
     - 1 BUFx12
   * - slice trunk
     - 4 (2 on the 251 um branches, 1 on the 122 and 61 um branches), then the slice's buffer
     - 24 BUFx12
   * - register trunk
     - head, 4, then the tap
     - 25 BUFx12
   * - leaf trees below the 8 taps
     - 2 to 4
     - 434 BUFx12 (with the ring clock's)
   * - delay, inverter pairs
     - ahead of the head, of branch buffers, of taps and slice buffers
     - 372 INVx8
   * - ring clock chain from the west edge
     - up to 11 buffers, then the tap of a 60 um band that holds ring registers
     - 11 BUFx12 and 6 taps

The slices' registers come 301.4 ps (SS, from the slice's view) after their
pins, so the top's registers need that much more delay than the slices.
The hook after the tree (``flow/tcu/cts_post.tcl``) measures each tap's
mean register arrival and each slice's pin plus 301.4 ps, takes the latest
as the target, and puts the delay that every tap still needs ahead of the
head buffer (6 pairs, 15.8 ps a pair), then what all taps of a branch need
ahead of that branch, and the rest at each tap and slice, in two rounds.
The delay is made of inverter pairs, because a chain of BUFx12 is about
4 ps a stage slower on a falling edge.

The ring clock gets a chain of BUFx12 along the bottom of the spine with a
tap for each 60 um band of ring registers (bands at the ring node, four
along the crossing, one at ``ring_out``), balanced to its latest tap in the
same way.

Layers are not fixed. The wires are estimated as M5 in the flow, and the
global router put the nets of the trunks and the ring chain on M4
(2,209 um of guides), M6 (1,821 um) and M5 (833 um).

Before and after
----------------

Both runs start from the same placement (chains top, placement of commit
cb639d9, slice views with 301.4 ps of insertion at SS) and end with the
flow's global route stage. "Before" is the chains top at global route of
that placement, with the stock tree and the slice buffer chains. "After"
is the configuration of commit ab2e42d (``do-4_1_cts do-4_cts
do-5_1_grt``, 3 threads).
Clock figures are from ``flow/scripts/top_clock_report.tcl`` on each
``5_1_grt.odb`` with its global routes and the flow's SDC, at SS, midway
between early and late; slack is that session's, on the same parasitics.
The report runs as::

   env FLOW_HOME=/opt/orfs/flow PROJECT_ROOT=$PWD TOP_DB=.../5_1_grt.odb \
     TOP_SDC=constraints/tcu_flow.sdc TOP_SLICE_VIEWS=build/flow_top/slice_abstract \
     TOP_REPORTS=build/reports/clock openroad -no_init -threads 3 -exit flow/scripts/top_clock_report.tcl

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree and slice chains
     - trunks
   * - top registers' mean insertion
     - 855.5 ps
     - 652.4 ps
   * - top registers, earliest to latest
     - 808.0 to 1015.4 ps (207.5)
     - 619.8 to 734.4 ps (114.6)
   * - flip-flops only, earliest to latest
     - 808.0 to 898.2 ps (90.2)
     - 619.8 to 692.3 ps (72.6)
   * - slice clock pins
     - 553.9 to 606.6 ps
     - 344.8 to 395.3 ps
   * - slices' registers against the top's mean
     - -0.2 to +52.5 ps
     - -6.1 to +44.3 ps
   * - CRPR, ten worst top to slice paths
     - 0.0 ps (slack +196.3 to +241.0)
     - 4.5 ps (slack +155.1 to +215.9)
   * - CRPR, ten worst slice to top paths
     - 0.0 ps (slack +237.6 to +239.8)
     - 4.5 ps (slack +246.5 to +248.9)
   * - ring clock registers
     - 537.8 to 806.9 ps (269.2)
     - 714.4 to 761.4 ps (47.1)
   * - clock pins over 60 ps at TT
     - 8 (up to 101.9 ps, ring clock)
     - 0 (up to 56.6 ps)
   * - first global route
     - 0 overflow, 12.48%, 1,124,229 um
     - 0 overflow, 12.41%, 1,117,699 um
   * - setup after the stage's repair
     - -55.7 ps, 2 endpoints (scan inputs)
     - -79.1 ps, 1 endpoint (``scan_in[10]``)
   * - setup, flow estimate on the written database
     - -50.3 ps, TNS -381.6 ps, 29 endpoints
     - -65.4 ps, TNS -214.9 ps, 23 endpoints
   * - hold at FF, same
     - +6.6 ps
     - -1.4 ps, TNS -13.6 ps, 21 endpoints
   * - setup and hold after the tree stage's repair
     - -34.9 ps, +9.9 ps
     - -131.0 ps, +9.8 ps
   * - hold buffers inserted, tree stage and route stage
     - 1,122 and 682
     - 2,474 and 413
   * - cells named ``hold*`` after global routing
     - 3,049
     - 1,936
   * - cells after global routing
     - 55,047
     - 54,067

The setup misses before and after are of different kinds. Before, 25 of the
29 were ``out_ready`` into the output register. After, 16 are
``u_parent_broadcast/first_beat`` to the requantizer's scales and shifts,
5 the core reset into the crossing's received registers, one a scan input
and one a scan output. The hold misses after are 21 ``par_data`` inputs into the
parent skid, by at most 1.4 ps. The worst endpoint at the tree stage is
``scan_in[10]`` into a scan input of ``u_requant/gen_lane[3].upper_sum2``,
which the flow's SDC times at the core period and sign-off's function mode
does not time.

Cause of the 8 ring clock misses
--------------------------------

In the stock tree the ring clock's H-tree was centred on all its sinks,
from the ring node at the west edge to ``ring_out`` at the east edge, so
it ran from the west port to the die's centre and back (998 um of wire to
an average sink). Its clusters were sized by the buffer's load limit, and
``clkbuf_leaf_11_ring_clk`` served 11 of the crossing's registers over
92.5 um (up to 75.8 ps at TT). A buffer that the builder's long-wire repair
put into ``clkbuf_leaf_4_ring_clk``'s net drove two more 75 um away
(101.9 ps). With a tap for each 60 um band no leaf serves more than about
30 um, and the long-wire repair is left out (it also put a buffer into the
ring chain in a trial).

Trials
------

All trials were judged at the tree stage with placement estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - top registers (SS)
     - after the tree stage's repair
   * - one H-tree, slice buffer and tap at each end, 7 to 12 BUFx12 of delay at each tap
     - mean 646.3 ps, 631.4 to 744.6 ps
     - -122.0 ps, 1,790 hold buffers
   * - two trunks, common delay ahead of the head, inverter pairs
     - mean 628.3 ps, 614.6 to 684.0 ps
     - -141.8 ps, 2,183 hold buffers
   * - delay shared by branch as well (this configuration)
     - mean 637.3 ps, 611.7 to 693.0 ps, flip-flops 611.7 to 656.1 ps, slices' registers 628.2 to 630.7 ps
     - -131.0 ps, 2,474 hold buffers
   * - each column split into taps of about 500 registers
     - mean 631.7 ps
     - -147.9 ps, 2,905 hold buffers; at global route -112.0 ps on 4 endpoints, 6 hold buffers

The first trial's lockup latches, timed at their falling edge, came 90 ps
after the flops of their tap behind 13 BUFx12 of delay, which is why the
delay is made of inverter pairs. Splitting the columns gave no gain in
shared delay (7 pairs ahead of the head for 6) and more hold buffers at
the tree stage, and was dropped.

Open
----

* At global route the west half of both trunks runs more on M4 (clock
  trunk 359 um M4 and 356 um M6, register trunk 445 and 251) and the east
  half more on M6 (252 and 489, 130 and 585), so the west slices' pins are
  15 to 50 ps later than the east ones, where the placement estimate had
  them within 3 ps. The slices' registers are then up to 44.3 ps after the
  top's mean, against the 47 ps allowed. The balance is done on placement
  estimates, and the router's layers are not fixed for the trunk. In a
  trial, the hook after the tree made a global route of the whole design
  and measured the taps and slices again on it, but that route put the
  east half later instead (slices' registers at 643 to 651 ps in the west,
  656 to 671 ps in the east), so balancing on a trial route is no fix. The
  trunk's layers have to be fixed, for instance by routing its nets before
  the rest; that was not tried.
* The lockup latches are still up to 42 ps after the latest flip-flop at
  global route, from the BUFx12 of the trunks and leaf trees. With them the
  top's registers span 114.6 ps against 94.3 ps allowed; the flip-flops
  alone span 72.6 ps.
* The slices leave the clock at the root, so paths between the top and a
  slice share only the root buffer (CRPR 4.5 ps). Paths between the top's
  own registers in different columns share the root, the head and its
  6 pairs.
* The tree stage inserts twice the hold buffers it did before, mostly on
  scan inputs (``SI``) and on the parent and load skids' data inputs. We
  take the cause to be the delay that each tap and branch holds on its own,
  which paths between taps do not share, but this was not traced path by
  path. After the route stage's repair the database holds fewer cells named
  ``hold*`` than before (1,936 against 3,049), so the count of buffers
  inserted is not the count that remains.
* Not run: ``make top-cts`` and ``make top-grt`` (the stages were run as
  single ORFS steps on a copy of the placed top), detailed routing,
  timing on extracted parasitics, sign-off and the own clock check, and
  the ECO stage, whose clock leaf upsizing should now find no leaf over
  its 65 ps bound.
