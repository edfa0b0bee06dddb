Top clock tree and global route
===============================

The top goes from placement through the tree to global routing with
``make top-grt``. These runs took the slice's views from slice databases
that were not final (after its tree, then its first routed database), to
find the top's own problems before the final slice was ready.

Scan enable
-----------

The first global route stopped at once::

   [WARNING GRT-0281] Net scan_en has a large fanout of 5572 terminals.
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (631, 51) usage=65535 limit=3300

The top was synthesized and placed with the function SDC, which holds
``scan_en`` at 0, so repair never buffered its fan-out. The top now uses the
flow SDC (``scan_en`` free) from synthesis on, as the slice does.

Spine height
------------

With the scan enable buffered, the spine of 104 rows (28 um) did not route.
After the tree, setup was at -38 ps (out stage data registers, the load bus
to slice 0, the core reset to the slices), but global routing overflowed by
382,840 edges and was still in its extra iterations after 25 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1842154        716093           38.87%            54 /  2 / 158423
   M4             1652073        612860           37.10%            29 /  2 / 89274
   Total          9191611       2232092           24.28%            104 / 47 / 382840

Most of the overflow lay from x = 200 to 700 um, that is between the
quarter points and the centre, and the router had pushed the broadcast
nets (``slice_par_data``) over the slices, where only M7 is free and it runs
north-south. Between a quarter point and the centre the broadcast to two or
three slices, their readout words and the load bus run side by side, over
1,000 wires, against about 1,300 horizontal tracks of M2, M4 and M6 in
28 um after the router's derating. We made the spine 148 rows (40 um). The
unit's aspect becomes 936.7 x 301.3 um (3.11:1), within the floorplan
check's 3.1 to 3.3.

Slice clock balance
-------------------

The tree builder takes each slice's insertion delay from its view, but it
balances the top's registers against the latest slice only. With the spine
of 148 rows the top's registers came out at a mean of 753 ps at SS, slices 0
and 7 were clocked at 452 and 444 ps, and slices 3 and 4 at 250 ps, so the
centre slices' registers ran about 190 ps ahead of the top's. Setup repair
after the tree stalled at -46 ps on paths into the centre slices. The hook
after the tree (``flow/tcu/cts_post.tcl``) now adds a chain of clock buffers
ahead of each slice whose registers would come early, from the slice's mean
insertion that the abstract step writes beside the views.

With the buffer chains the slices' registers came within 13 ps of the top's
mean (772 ps at SS). That mean is long: the top's tree must reach the ends of
a 937 um die and then match the slices' own 296 ps. Setup after the tree was
at -76 ps, almost all of it in the requantizer's first stage, where an 8 x 8
byte product (about 780 ps of logic) meets up to 120 ps of skew between the
launching readout register and the product register::

   855.1  855.1   clock network delay (propagated)   u_readout/word_data[72]
   734.3 1677.3   clock network delay (propagated)   u_requant/gen_lane[2].partial[47]
          -91.7   slack (VIOLATED)

Placement density
-----------------

The spine of 148 rows cut the overflow of the first global routing pass from
382,840 to 74,531 edges, but the router still needed its extra iterations,
and about 16,000 of the overflow lay within 50 um of the centre (x 450 to
550 um), in the wiring of the requantizer, the readout and the broadcast.
The centre's placement region held only 5,134 cells at 30%, so the region was
not the cause, and the spine as a whole is about a fifth full. We placed the
top at a density of 0.40 in place of 0.60 to spread the centre's logic. Setup
repair after the tree then stalled at -137 ps on the requantizer, so the top
flow now bounds setup repair after the tree at 300 iterations and skips the
repair on global routes; the requantizer's stage needs an RTL change.

Clock net rules and the last global route
-----------------------------------------

Global routing at a density of 0.40 kept restarting its extra iterations:
after each round with overflow left it dropped the double-spacing rule of
one clock net and began again (``GRT-0273 Disabled NDR (to reduce
congestion) for net: delaynet_5_clk``), and the tree left such a rule on 29
nets. A hook before global routing (``flow/tcu/grt_pre.tcl``) now takes the
rules off, and the route then ran one round of 10 extra iterations in 13
minutes (commit f7957df with that hook)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2135253        731230           34.25%            10 /  1 / 27592
   M4             1935919        638468           32.98%             9 /  1 / 16508
   M6             1139692        337896           29.65%             8 /  0 / 5134
   Total         10777970       2344576           21.75%            32 / 11 / 50882

Of the overflow in the report, 60% lies within 100 um of the centre (x 450
to 550 um) and 25% around the west quarter point (x 250 to 350 um), over the
whole height of the spine. With congestion allowed in its first pass, the
stage still stopped in its incremental pass after power recovery, which
does not allow congestion (``GRT-0116``). The top is therefore not routed.

What we take from these runs, for the next ones:

- The horizontal demand at the centre and the west quarter point exceeds the
  spine's tracks after the router's 25% derating, even at 40 um and a
  density of 0.40. The estimate of the specification counted the long buses
  (about 580 wires) but not the wiring of 45,000 top cells, half of them in
  the requantizer, which sits where the buses meet.
- Next steps, in order: a lower derating set before global routing (the
  platform's derating is read at floorplan, so it goes into
  ``grt_pre.tcl``), the requantizer spread east of the centre or split over
  two places, and a taller spine within the aspect band (3.1:1 is the floor
  at 40 um).
- The requantizer's byte-product stage misses setup by 142 ps after the
  tree and needs an RTL change, which the freeze allows with this record as
  its reason.

A trial outside the flow, on the same database after the tree, with the
rules taken off and the layers derated 10% in place of 25% before global
routing (10 extra iterations, 8 minutes), cut the overflow to 11,850
edges::

   M2             2515058        711677           28.30%             9 /  0 / 5919
   M4             2171510        649153           29.89%             8 /  1 / 3972
   Total         12762998       2223889           17.42%            26 /  9 / 11850

The lower derating is not yet part of the flow, and no detailed routing has
been tried on it.

Spine of 222 rows and the requantizer's band
--------------------------------------------

These runs placed the top on views of the slice's placed database (commit
e3371a4 and later sources), in folders of their own, and judged each
placement by a global route of it before the tree
(``flow/scripts/top_grt_probe.tcl``: nets of more than 1,000 pins left out,
layers derated 10%, 10 extra iterations).

- Spine of 148 rows, density 0.28, wider centre and quarter regions:
  global placement diverged (``GPL-0998``, reverted at an overflow of
  0.112), and the probe left 6 edges of overflow. Setup at placement read
  -264 ps: the requantizer's lanes were spread so thin that a byte product
  from ``u_requant/word[73]`` ran over 1,039 um of wire through 12
  buffers.
- The same with the requantizer's lanes split into two bands beside the
  centre region: global placement diverged further (overflow 0.193), and
  the detailed placer failed (``DPL-0017``).
- Spine of 222 rows (60 um), 35 um of spine past the slices at each end
  (die 1007.36 x 321.57 um, aspect 3.133), density 0.40: the probe routed
  with no overflow::

     M2             3979801       1022704           25.70%             0 /  0 /  0
     M4             3432145        868654           25.31%             0 /  0 /  0
     M6             2329206        425372           18.26%             0 /  0 /  0
     Total         20118548       2893807           14.38%             0 /  0 /  0

  Setup at placement read -872 ps, because the requantizer, kept out of
  the centre region that it talks to, had spread on both sides of it: the
  worst byte product ran over 1,783 um of wire between registers 31 um
  apart.

The flow now takes the spine of 222 rows with its end margins, and the
requantizer gets a band of its own, 150 um from the east edge of the centre
region, which it fills to about a third. In that run the detailed placer
failed on the band (``DPL-0017`` on a cell in its middle, although no 10 um
square of the band was filled over 49%), while the same database with the
regions removed legalized with at most 2.7 um of displacement. The regions
now guide global placement and its repair only, and are released before
detailed placement (``flow/tcu/release_regions.tcl``).

With the band, the worst path at placement moved to the readout's gather
(``u_readout/gather_valid[1]`` to ``word_data[37]``, -452 ps), where the
valid bits selected and enabled all 128 bits of the centre word, and the
setup repair after placement held at that slack for over 600 iterations.
The RTL change of commit 3cf8105 removes those selects and enables, and
the repairs after placement are now bounded at 300 iterations.

Last run of this session
------------------------

The RTL of commit e71bfa4 (factor copies, gather without selects, input
stage of the requantizer) on the configuration of commit 86625a9 with the
centre region reaching 80 um west and 45 um east:

- placement: setup -586 ps at SS on placement estimates, 55,887 cells;
  a route of the placement (probe, 10% derating) overflowed by 29,186
  edges, and global routing after the tree in the flow overflowed by
  26,564 and stopped on ``GRT-0116``;
- after the tree: setup -663 ps, hold +10.0 ps (FF, flow's estimate).

The worst paths are no longer the requantizer's. They run from the
``out_ready`` pin (x 674 um) to the output stage's registers (x 538 um)
through a chain of 16 repair buffers that runs west to x 94 um and back,
1,311 um of wire between pins 153 um apart; no load of the net lies west
of x 420 um. The same wandering was seen with the regions kept through
repair and with them released after global placement, so the regions are
not its cause. Its cause is not yet found; the next step is to read the
buffers' positions as repair_design and repair_timing insert them, stage
by stage, on this net.

The earlier placement of this session with the centre region at 45 um
either way overflowed by 5,521 edges at x 425 to 475 um, and setup at
placement was -212 ps, led by the requantizer's factor fan-out, which the
factor copies of commit e71bfa4 address.

Buffers of the timing-driven placer
-----------------------------------

The wandering chains had one cause: the timing-driven global placer. In
its first timing iteration (overflow 0.63) it buffers the design, and by
default it keeps those buffers (``keep resizer changes at: 1`` in the
log). They are new instances that belong to no placement region, so the
placer kept them out of every region. In the database after global
placement of commit e71bfa4, 1,387 of its 6,177 buffers (``place*``) lay
more than 30 um east or west of every pin of their nets. The load enable
of the output register, driven at x 475 um with its four loads near
x 538 um, ran through buffers at x 306, 94 and 93 um: the 16-buffer chain
of the worst path. The repairs after placement kept these buffers and
added their own around them.

``GPL_KEEP_OVERFLOW = 0`` keeps no buffers from the placer, which then
only weights nets by timing, and the repair after global placement buffers
the nets where their pins are. Three placements of the RTL of commit
0511aed, each with that setting, judged as before by a global route of the
placement (10% derating, nets of more than 1,000 pins left out):

==========================  ========  ==========  ==========  ========
regions                     cells     setup WNS   setup TNS   overflow
==========================  ========  ==========  ==========  ========
centre -80/+45, band 150    47,916    -195.2 ps   -4,866 ps   1
centre +-35, band 150       46,703    0.0 ps      0 ps        8
centre +-35, no band        46,035    -3.0 ps     -3.6 ps     0
==========================  ========  ==========  ==========  ========

Against the same regions without the setting (first row: -586 ps,
55,887 cells, 29,186 edges of overflow), the placer's buffers had cost
8,000 cells and most of the congestion. The flow now takes the last row:
a centre region of 35 um either way and no requantizer band. Its worst
path at placement is the core reset's fan-out to slice 0 (114 loads over
490 um, -3.0 ps); the route of its placement::

   M2             3959851        655546           16.55%             0 /  0 /  0
   M4             3416393        666189           19.50%             0 /  0 /  0
   M6             2316318        420568           18.16%             0 /  0 /  0
   Total         20025840       2298378           11.48%             0 /  0 /  0

Logic at the quarter points
---------------------------

The flow configuration of commit 576597d went through the tree and global
routing (no overflow after the tree), but setup after the tree stood at
-96 ps, 605 endpoints, nearly all at the slices' inputs (an estimate on
the database after the tree, slow corner)::

   -95.8     2  u_core_reset/rst_n_out -> gen_slice[*].u_slice/rst_n
   -94.9     2  u_parent_broadcast/slice_valid[*] -> gen_slice[*].u_slice/par_valid
   -86.2   516  u_parent_broadcast/slice_data[*] -> gen_slice[*].u_slice/par_data[*]
   -60.6     4  u_parent_broadcast/slice_last[*] -> gen_slice[*].u_slice/par_last

A broadcast bit ran from its quarter register at x 295 um east to an
inverter at x 469 um, then 420 um west to slice 0, unbuffered (479 ps of
wire). The scan flops have only QN, so each register with a Q load gets an
inverter behind it, and the floorplan put every cell of the broadcast, the
load distribution and the readout that was not a quarter register into the
centre region. Of the top cells on the slices' nets, 2,116 lay more than
200 um from their slice: inverters behind quarter registers, the load data
gating (OA21), the readout's gather (AO22, AO221) and the credit gates.

The floorplan (commit c4e8b65) now gives the quarter the cells on a
slice's nets whose slices lie in one half, and then, three levels back,
the cells of those units whose every load is in one quarter (the quarter
registers' hold enables, which had fed them back from the centre): 3,621
cells. The placement of that floorplan, judged as before:

- 42,970 cells (46,035 before), setup -0.2 ps at placement (the core
  reset's fan-out to slice 0);
- a global route of it: 1.00 mm of wire (1.46 mm before), no overflow::

     M2             3959935        557250           14.07%             0 /  0 /  0
     M4             3416393        530294           15.52%             0 /  0 /  0
     Total         20025924       1612926            8.05%             0 /  0 /  0

The detailed route of the configuration before it was stopped at 80% of
its first pass, and the flow went on from this placement.

First routed top and its sign-off run
-------------------------------------

The floorplan of commit c4e8b65 went to GDS with ``make top-final``
(8 threads): after the tree, setup +5.1 ps and hold +10.0 ps on the
flow's estimates (1,421 hold buffers), global routing without overflow
(2.5 minutes), detailed routing to 0 violations in 40 minutes. The full
``signoff run signoff/tcu.toml`` of that layout (sources of commit
3c4a4f5, 70 minutes at 8 jobs, 66 of them in drc) ended in SIGNOFF FAIL:

- structure: the 56 lockup latches were not listed under ``[[allow]]``;
  crossings: no ``[[crossing]]`` was listed. Both pass since commit
  05b4958 (run ``--only structure,crossings``).
- slack: setup -159 ps at SS (``u_load_dist/quarter_select[3]`` to slice
  3's ``ld_data[11]``, 280 endpoints), hold -36 ps at FF
  (``u_load_dist/centre_data[10]`` to ``quarter_data[10]``, 195
  endpoints), -11 ps at TT.
- electrical: 1,437 pins over the 320 ps slew limit at SS (up to 581 ps),
  4 over the capacitance limit.
- clocks: 10 clock pins over the 60 ps slew limit at TT (up to 215 ps, the
  lockup latch of slice 4's chain 7, 114 um from its leaf buffer), and 5
  of 666 port registers clocked up to 57 ps from the mean where 47 ps is
  allowed (``u_parent_broadcast/u_skid/entry[1][19]``).
- levels: the slice's sign-off report predates the requantizer changes
  of commits e71bfa4 and 0511aed.

Passed: lock, size, placement, design, equiv, grid, bench, macros,
parasitics, corners, coverage, power (147.1 mW), gatesim, constrained,
exceptions, sdc, routing, lvs (traced), ir, mutants, drc (667 of 3,333
windows), goals. The flow's estimates after the tree had met setup and
hold; the routed parasitics took both away, and the flow did no repair on
the global routes.

What changed for the next layout (commit after 05b4958):

- repair of design and timing on the global routes (the flow's own
  incremental repair, no longer skipped), with 20% slew and capacitance
  margins set in the hook before global routing;
- after the tree, each clock sink more than 25 um from its leaf buffer
  moves to the nearest leaf buffer of its clock (63 sinks), and each port
  register more than 25 ps from the mean arrival moves to a leaf buffer
  within 40 um that brings it nearer (14 registers);
- the slice's sign-off run again on the current sources.

Second routed top and its sign-off run
--------------------------------------

The configuration of commit 1d117b0 from the same placement (8 threads):
63 clock sinks moved to a nearer leaf buffer and 14 port registers to a
leaf buffer nearer the mean after the tree; on the global routes,
repair_design fixed 849 slew misses and repair_timing left 3 setup
endpoints, all on scan inputs, which sign-off's function mode does not
time (-84 ps, the flow SDC times the scan paths at the core period), and
met hold; detailed routing reached 0 violations in about 40 minutes.

The full ``signoff run signoff/tcu.toml`` on that layout (sources of
commit 1db7658, 7 jobs, 70 minutes, drc 66 of them) ended in SIGNOFF
FAIL, 26 checks passed and 3 failed::

   FAIL  electrical   slew/func/SS: 206 pins over; worst u_out_stage/slot_word[0][65]$_DFFE_PP_/SI 0.4419 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.02147 ns, u_load_dist/quarter_select[3]$_DFFE_PP_/QN to gen_slice[3].u_slice/ld_data[10]; 7 of 13832 endpoints miss
                      hold/func/FF: -0.00236 ns, u_cdc/held_data[0]$_DFFE_PP_/QN to u_ring_node/scale[208]$_SDFFE_PN1P_/SI; 6 of 13890 endpoints miss
   FAIL  clocks       slew/func/TT: 68.538 ps (at most 60), u_cdc/held_data[0]$_DFFE_PP_/CLK; 4 of 5940 pins over
   PASS  drc          3 of 3 items passed, 4180 s
   SIGNOFF FAIL tcu (not signed off): 26 passed; failed: slack, clocks, electrical

Port skew, the lockup latches' clock slew and the levels check now pass.
Power is 147.1 mW, the static drop 0.61% (VDD), 48,463 placed cells.
The three failures are rows of ``signoff/pending``; the run was not
repeated with them listed.

An ECO trial on that routed database (``flow/scripts/top_eco_repair.tcl``,
4 threads): the extraction of the routes read setup -21.5 ps and hold
-2.4 ps, as sign-off did; a leaf buffer of the ring clock became a
BUFx16f, repair_design and repair_timing met setup and hold (+5.1 ps
each on the session's estimates) with 114 cells added, 66 resized and 16
moved, 388 nets to route again. Detailed routing then routed every net
again over its old wires (1,260,701 violations at 40% of its first pass)
and was stopped. The ECO is therefore not a stage of the flow yet.

Own checks on this layout (``make own-checks``): SLVT 16.8% at the top,
9.8% over the unit (pass); IR split 0.45% + 0.61% (pass); floorplan
targets miss only the slice's utilization; clock skew misses at all
three levels (top 106.5 ps at SS against 94.3); flat timing reads setup
-101 ps at SS (the load bus into slice 3's ``ld_data_q`` registers; why
flat timing reads 79 ps worse than the top with the slice's view is not
yet found) and hold -2.4 ps at FF. The flat session now carries the
top's false path on the slices' scan inputs through their hierarchical
pins (``scripts/timing_levels.tcl``); before, it timed the lockup
latches into the slices' first scan flops at half a period (-339 ps).
