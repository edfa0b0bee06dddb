Bench: throughput and mutants
=============================

Throughput
----------

The workload run's dense tile is a 16 x 16 x 8 block of 2,048 fine keys with
all 405 parents in every pass, so every slice has 96 pairs a pass and 864 in
the tile (the rotated deal gives exactly 864 to each slice; a deal by
``k mod 8`` would give 576 and 1,152). With 32 multipliers the MAC bound is
8.0 cycles a pair.

On the RTL of commit 85c78ef the run read::

   FIGURE pair_cycles 9.48

measured from the tile's first parent to its first output row. The eight
slices take broadcast parents in lock step, so a slice whose merge stalled
on its short pair queue held up the broadcast for all of them. Commit
016518d drops parents that cannot match in a slice (their credits return at
once), lets the merge walk ahead over the keys of the next pass, rewinds to
the mark without refetching, and carries an end marker as a flag on the last
queued pair. The figure is now taken over the steady passes (first beat of
pass 1 to first beat of pass 8, against the pairs of passes 1 to 7), for
every slice, and the largest is printed.

.. list-table::
   :header-rows: 1

   * - figure
     - 85c78ef
     - 016518d
   * - ``pair_cycles`` (steady passes, worst slice)
     - not measured
     - 8.16
   * - ``tile_pair_cycles`` (whole tile)
     - 9.48
     - 8.20
   * - ``merge_cycles`` (sparse tile, per key and pass)
     - 2.14
     - 2.08

At 016518d the goal of 8.0 was missed by 0.16. The review of the
throughput change (rows T1 and T2 of the design review) showed two causes.
The window from the first beat of pass 1 to that of pass 8 moves with the
work held in the slices' queues at its two edges, and the 11-entry pair
queue ran dry for 6 cycles at one pass boundary of the dense tile. The
queue now covers 96 cycles (12 entries, commit ce85c99), and the window runs
from the middle beat of pass 5 to that of pass 8 (commit 65d99a9), where
both edges see the same queued work.

.. list-table::
   :header-rows: 1

   * - RTL, window
     - ``pair_cycles``
   * - 11 entries, old window
     - 8.16
   * - 12 entries, old window
     - 8.15
   * - 12 entries, new window
     - 8.00
   * - 4 entries, new window (``make sim-queue``)
     - 8.69
   * - 64 entries, new window (``make sim-queue``)
     - 8.00

A reading below 8.0 fails the run, since no slice can beat its MAC. The
window loses its meaning only if the queue is too deep to fill within the
dense tile (128 entries read 7.10, which that check turns into a failure).
At 16, 24 and 32 multipliers (``make sim-params``, outside the signed-off
bench) the directed and random runs passed on the RTL of commit 85c78ef;
they were not repeated since.

Mutants
-------

``signoff run signoff/tcu.toml --only mutants`` passed both bars on the RTL
between commits 384a20a and 016518d: 28 of 30 over all modules (bar 26) and
17 of 20 in control logic (bar 14). The first draw left a positive-overflow
mutant of ``tcu_row_update`` alive in slice 3, because the saturate case
drove only rows of slices 0 to 2. The saturate case now drives two rows of
every slice to opposite limits in every channel and back, and caught that
mutant on its netlist.

The survivors that remain, and why no port-level test shows them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``tcu_slice_ingress``: ``ld_credit`` inverted (slice 6)
     - outside a tile the slices take a load command every cycle, so no
       load queue overflows, and the credits of slices 0, 1 and 7 still
       hold the weight rate at the port (see Load credits at the port)
   * - ``tcu_load_dist``: key credit check stuck at 1
     - the same; port traces were identical in all runs
   * - ``tcu_slice_fifo``: load queue write pointer reset bit stuck at 1
     - the extra entry holds a reserved command, which does nothing
   * - ``tcu_merge``: ``pass_y == 2`` stuck at 1, and ``first_seen``
       inverted
     - they only slow the merge (``pair_cycles`` 8.16 to 8.18 and 8.30), and
       the interface gives no throughput bound that a run could fail on

These stay listed as weaknesses of the bench.

On commit f227fb8 (the RTL of 016518d with the requantizer and broadcast
changes), the CI run of a clean clone gave:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
   * - ``tcu_slice``
     - 30 of 30
     - 19 of 20
     - ``tcu_merge``: ``comparing`` stuck at 1 in the step logic (slows the
       merge only)
   * - ``tcu``
     - 27 of 30
     - 17 of 20
     - the three load-credit and load-queue mutants above, the two merge
       mutants above, and a bit of the clear value of ``box_y_low`` in the
       ingress's key box inverted (slice 2)

The last one is new with the parent filter. An inverted bit of the clear
value ``'1`` only lowers the box's low bound, so the filter lets more parents
through and never fewer. Those parents find no pair in the merge, and the
rows are the same. Directed tile 15 (40 keys, all at ``y`` 2046 and 2047,
with decoy parents whose children fall on ``y`` 2043 to 2045) passes with
this mutant too, and the run length changed by at most 2 of 25,970 cycles,
so the mutant changes timing only. Tile 16 sends a key list right after a
one-unit weight load, the tightest case for load credits, and exercises the
key credit check at zero cycles of slack.

Coverage (sign-off's ``coverage`` check, in CI from now on) was 100% of
lines at both levels, 99.0% of branches at the slice and 99.4% at the top.
The branches not reached cannot be reached with 32 multipliers or with the
load-phase credit return:

- ``tcu_mac``: the arm for a lane beyond the last channel, and the arm that
  continues a partial sum across a slot, are live only at multiplier counts
  that do not divide 256;
- ``tcu_load_dist``: a key word never waits for a key credit, because the
  credit returns 8 cycles after its command and a slice takes at most 3
  commands in that time.

Review of the slice throughput change
-------------------------------------

The findings U1 to U6 of the design review were turned into the run
``test=review``, in ``make sim`` and in the bench of both sign-off levels. It
runs six parts one after another behind a core reset (``+part=NAME`` runs
one), each on a case written by the model generator, and checks every row,
the transfer counts and the port rules as the other runs do. The sixth part,
``walk``, was added for the merge's look-ahead walk (see Merge look-ahead
walk). Besides, ``make sim-review`` runs each part with a probe bound into
every slice (credits against beats, merge cycles of every pass, MAC idle
cycles of every pass), ``make sim-faults`` runs parts against RTL copies
that carry the faults of U1, U2 and U5 and the walk's fault, and the workload run now
also fails when ``pair_cycles`` reads above 8.0. The first five parts were
run on the RTL of commit 9ff5a80, and the figures below are of that commit
unless they name another.

.. list-table::
   :header-rows: 1

   * - part
     - finding
     - result
   * - ``config``
     - U4
     - pass: the next tile's first beat was taken while every row of tile A
       was held by ``out_ready``, and A's rows left with A's scales (channel
       0 of key 2 reads 64) and tile count
   * - ``early``
     - U2, empty key list
     - pass: first row 22 cycles after the ninth end beat, the next tile
       right behind has its pairs in the right passes, the tile after an
       empty key list is correct
   * - ``marker``
     - U1, U5
     - pass: no hang, markers on a full queue and after a flagged pair kept;
       the 7,159 dropped beats of passes 2 to 8 took 7,159 cycles
   * - ``deal``
     - U3, U6, own read requests
     - pass (figures below); every row of the 2,048-key tile of U6 is right
       after a tile that left all 2,048 rows non-zero, so every row of every
       slice was read and cleared
   * - ``bounds``
     - merge and MAC bounds of a pass
     - **fail**: the merge-bound tile takes 1,213 cycles against a bound of
       1,209
   * - ``walk``
     - look-ahead walk behind a pass whose first parent has no ``y`` child
       in the next pass
     - not in this run: it fails on 33bdf0d and passes on commit f07f82d
       (see Merge look-ahead walk)

The failing part prints::

   FIGURE empty_tile_cycles 53
   tile 1: 1213 cycles, bound 1209 (latency 53, merge 1156, MAC 512)
   tile 2: 3121 cycles, bound 3133 (latency 53, merge 1281, MAC 3080)
   BENCH FAIL: tile 1 took 1213 cycles from its first beat to its first row, above the bound of 1209 (at 99115.752 ns)

The bound is the latency of an empty tile on the same 2,048 keys plus, for
each pass with parents, the larger of ``parents + keys + 1`` and 8 cycles a
pair of the busiest slice with one pair time added. The tile has four passes
of 32 parents whose windows never overlap, so the merge makes no return and
the pair queue never stalls it. The probe counts the merge cycles of each
pass inside the slice and shows where the extra cycles come from::

   PROBE tcu_tb.dut.gen_slice[4].u_slice.u_probe pass 9: 291 merge cycles for 32 parents, 256 keys and 0 returns; without a key or parent: 0 buffer, 2 fill, 0 other
   PROBE tcu_tb.dut.gen_slice[4].u_slice.u_probe pass 11: 290 merge cycles for 32 parents, 256 keys and 0 returns; without a key or parent: 1 buffer, 0 fill, 0 other

A pass that finds the merge idle spends two cycles filling the key register
(state ``EMPTY`` to ``FILL`` to ``RUN``), and the first parent of a pass
waits one cycle behind the end marker, so a pass takes up to
``parents + keys + 3`` cycles. The probe finds passes over
``parents + keys + 1`` by one or two cycles in every part. Either the
specification states the bound with these cycles or the merge loses them,
and the part stays failing until then. The MAC-bound tile (1,024 parents
of a dense line) stays within its bound by 12 cycles.

Figures of ``test=review`` (``make sim``, commit 9ff5a80, and the U6 rows on
commit f07f82d):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - U1, dense line: first beat to first row
     - 11,192 cycles
   * - U2: ninth end beat to first row
     - 22 cycles
   * - U3, 256 lines of 8 keys: first beat to first row
     - 9,747 cycles (passes (0,0) to (0,2): 5,846 at the port)
   * - U3: pairs of a slice, cycles a pair over the tile
     - 640 and 512, 15.23 and 19.04
   * - U3: MAC idle in passes (0,0) to (0,2), probe
     - about 800 cycles a pass on the slices with fewer pairs
   * - U6, 2 x 32 x 32 block: first beat to first row (``make sim``,
       ``test=review``)
     - 8,992 cycles against 6,912 of MAC work (864 pairs a slice)
   * - U6: MAC idle per pass, probe (``make sim-review``, passes 0 to 8)
     - 0, 185 to 190, 206 to 211, 0, 188 to 192, 203 to 208, 223 to 227,
       185 to 190, 206 to 211 (range over the eight slices)
   * - merge-bound tile, bound
     - 1,213, 1,209
   * - MAC-bound tile, bound
     - 3,121, 3,133
   * - ``pair_cycles`` of the workload
     - 8.00

U3 confirms the review's count. In each of the passes (0,0) to (0,2) one
parity of slices gets 256 pairs and the other 128, so each of these passes
takes about 2,048 cycles where a balanced deal needs 1,536. The six passes
with ``dz`` of 1 or 2 add 646 dropped beats each at one a cycle. U6 confirms
about 200 idle MAC cycles at each pass that opens on a plane of dropped
parents or follows an early end.

The probe saw in every slice of every part exactly 8 credits more than
beats, and cycles with a dropped parent and a popped entry together in
every part (up to 130 in a slice in ``deal``), so U5's case was reached and
no credit was lost.

The new checks were each seen to fail once:

.. list-table::
   :header-rows: 1

   * - ``make sim-faults`` fault
     - part
     - failure
   * - a second end marker merged into its pair's flag (U1)
     - ``marker``
     - ``review_marker stalled: no transfer for 30000 cycles``
   * - a dropped parent's and a popped entry's credits merged (U5)
     - ``marker``
     - ``the 7159 dropped beats of passes 2 to 8 took 16705 cycles at the
       parent port``
   * - readout started on the slices' ``rd_done`` (U2)
     - ``early``
     - ``out_valid is high while no tile has ended its passes``
   * - the walk's parent register loaded from ``window_exists`` (commit
       f07f82d)
     - ``walk``
     - ``the 200 parents of pass (2,0) took 328 cycles at the parent port,
       not one a cycle``

The ``pair_cycles`` limit fails the workload with the 4-entry queue of
``make sim-queue`` (``pair_cycles reads 8.69, above the 8.0``), which that
target now expects. Runs take 2.7 s for ``test=review`` and 10.4 s for
``test=saturate``, the longest.

Mutants with the review run
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the merge bound failing, the sign-off bench fails and the mutants
check stops at the unmutated run (``with no mutant on, run test=review ...
does not pass``). The counts after were therefore taken on a copy of this
branch whose merge bound allows ``parents + keys + 3`` a pass, the cost
that the probe measured, so they show what the bounds catch once that
number is settled.

.. list-table::
   :header-rows: 1

   * - level
     - before (9ff5a80)
     - after
   * - ``tcu_slice``
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - ``tcu``
     - 27 of 30, 17 of 20
     - 27 of 30, 19 of 20


The draw is the same before and after. At the top, the two merge mutants
that only slowed the merge (``pass_y == 2`` stuck at 1 and ``first_seen``
inverted) are now caught by the workload's limit, reading ``pair_cycles``
8.11 and 8.19. The review run alone does not catch them, since its merge
bound and its MAC bound keep the same figures with either mutant. At the
slice, ``comparing`` stuck at 1 in the step logic still survives, and every
figure of the workload and review runs is the same with it. These remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``tcu_merge``: ``comparing`` stuck at 1 in ``step`` (slice)
     - no run shows a change in rows, order or any figure
   * - ``tcu_slice_ingress``: ``ld_credit`` inverted (slice 6)
     - see below
   * - ``tcu_load_dist``: key credit check stuck at 1
     - see below
   * - ``tcu_slice_fifo``: load queue write pointer reset bit stuck at 1
     - the extra entry holds a reserved command, which does nothing
   * - ``tcu_slice_ingress``: bit 1 of the clear value of ``box_y_low``
       inverted (slice 2)
     - widens the box, which changes timing only, as recorded above

We found no port-level case in which a load credit matters, so both credit
survivors stay listed. A slice pops its load queue in every cycle except
when a weight write meets a weight read by the MAC or a key write meets a
key read by the merge. The load port opens only after readout, and readout
starts only after every slice has pulsed ``rd_done``, so the MAC and the
row update are idle through the whole load phase. The merge stops reading
keys at the ninth marker of a tile and starts again at the first beat of
the next, which the parent port takes only after the key list is written in
every slice. A load command therefore never waits in a slice, and the queue
of 4 never holds more than one. The top's credit counts do reach zero in a
weight load, since a credit takes 8 to 10 cycles to return, and they set the
weight rate at the port. Extra credits from one slice leave that rate to the
other slices of its round trip (see Load credits at the port). The inverted
``ld_credit`` of one slice also cannot open the port early after a reset,
because the port waits for the credits of all eight slices.
A load in the first cycle after a core reset (``core_reset``,
``reset_phase``) and a key list right behind a one-unit weight load
(``directed`` tile 16) are already in the bench, and pass with both
mutants.

On this branch the failing part stops three sign-off checks at both levels,
since each first runs the bench unmutated: ``bench`` fails on
``run/test=review``, and ``mutants`` and ``coverage`` end in an error. On the
copy with the measured merge cost, the slice's coverage was 100% of lines
and 99.0% of branches, as before. Not run: ``make sim-params`` (16 and 24
multipliers), the gate-level runs, and the top's coverage.

Key deal (finding U3)
---------------------

U3 showed that the rotated deal ``(k + k div 8) mod 8`` leaves one parity of
slices with twice the pairs on lines of 8 keys. The review suggested adding
the parity of the set bits of ``k div 8``. We measured it and a second form,
the parity of the set bits of ``k div 16``, each on the quarter-point RTL of
commit 31b61bd with only the deal changed in ``tcu_load_dist``,
``tcu_readout`` and the model (cases generated again for each). The U3
figure is taken at the parent port, from the first beat of pass (0,0) to the
end beat of pass (0,2), in ``make sim`` (``test=review``, part ``deal``).

.. list-table::
   :header-rows: 1

   * - deal
     - ``pair_cycles`` (workload)
     - U3, passes (0,0) to (0,2)
     - U3 tile, first beat to first row
     - U6 tile, first beat to first row
   * - ``(k + k div 8) mod 8``
     - 8.00
     - 5,846
     - 9,747
     - 8,977
   * - parity of ``k div 8`` added (suggested)
     - 8.02, fails the run
     - 4,522
     - 8,422
     - 9,026
   * - parity of ``k div 16`` added (chosen)
     - 8.00
     - 4,522
     - 8,422
     - 8,999

The suggested deal balances every pass of U3 (192 pairs a slice in each of
the three passes, 576 in the tile), but it gives both groups of a 16-key line
the same parity, so each line of the workload's dense block loads one parity
of slices and the next line the other. The queues do not quite absorb that,
and the workload reads 8.02. The parity of ``k div 16`` keeps the two groups
of a 16-key line one slice apart, as the plain rotation does, and flips every
second line of 8 keys, so U3 gets the same balance and the workload stays at
8.00. U3 then takes 4,522 cycles at the port for passes (0,0) to (0,2),
about the 4,608 of MAC work that the review gave, since the MAC of the last
pass still runs after its end beat is taken. U6 takes 22 cycles more
(0.2%).

The saturate case assumes nothing about the deal beyond what the model gives;
with the suggested deal it would have needed six keys without pairs ahead of
its long rows to keep rows of both signs in every slice, and with the chosen
deal it needs none. The testbench's own count of keys a slice
(``slice_keys``, used only for the largest count in part ``bounds``) still
uses the old rotation, which gives the same largest count.

Spine chains
------------

The top's distribution changed from quarter points to chains that pass from
slice to slice (commit 5f03c02, three stages a half, core reset registered
per stage, each weight half on a credit of its own). Every run of
``make sim`` passes but ``test=review``, whose part ``bounds`` fails as before
on the slice merge's pass bound, 4 cycles over in both:

.. list-table::
   :header-rows: 1

   * - figure
     - quarter points (4520cb0)
     - chains (5f03c02)
   * - ``pair_cycles`` (workload)
     - 8.00
     - 8.00
   * - ``tile_pair_cycles`` (workload)
     - 8.19
     - 8.20
   * - empty tile, first beat to first row
     - 53
     - 56
   * - U2, ninth end beat to first row
     - 22
     - 24
   * - merge-bound tile, bound
     - 1,213, 1,209
     - 1,216, 1,212
   * - MAC-bound tile, bound
     - 3,121, 3,133
     - 3,124, 3,136
   * - U3 tile, first beat to first row
     - 8,422
     - 8,424
   * - U6 tile, first beat to first row
     - 8,999
     - 8,994
   * - U1 dropped beats, cycles
     - 7,159, 7,159
     - 7,159, 7,159

The latency grows by 3 cycles from the first beat to the first row: the
readout words reach the requantizer 2 cycles later (10 cycles after the
request against 8) and the last end beat reaches slices 0 and 7 a cycle
later. ``make sim-review`` fails the parts ``config``, ``early``, ``marker``
and ``bounds`` on the probe's merge-bound check (up to 2 cycles over
``parents + keys + 1``), exactly as on 4520cb0, and passes ``deal``. ``make
sim-faults`` catches all three faults (the merged credits of U5 now take
10,028 cycles for the 7,159 dropped beats), ``make sim-params`` passes at 16,
24 and 32 multipliers, ``make model-test`` passes, and ``make
check-reset-sim`` passes at both levels.

The flow's synthesis (``make top-synth`` with ``TOP_SLICE_VIEWS`` set to an
existing slice abstract, one thread) finished with 0 problems in its check
and no latch but the 56 lockup latches: 43,188 cells besides the eight
slices. The stage instances keep their names in the netlist
(``u_load_dist/gen_stage[1].u_stage`` and so on), which the floorplan's
queries need. A generic Yosys synthesis of the top alone gives 3,284 flops
and 29,836 cells against 2,120 and 29,436 on 4520cb0; the chains cost about
1,160 flops, since every stage holds a full copy of its bus where the
quarter points held two.

Two figures of the review of the chains were measured outside the
repository, with the bench's binary and a case or monitor of our own:

* SC1. A tile of the review's shape (keys on the lines y = 0 and y = 200 of
  plane 0, x 0 to 1,023, parents at y 1 to 99 and x 0 to 511 in pass (1,1))
  took 50,821 cycles at the port for 50,689 beats, of which 128 go to each
  slice's walk over its first line of keys. The same RTL with one register
  added on slice 0's credit wire took 57,155 cycles, 8 beats in 9 cycles as
  the review predicted for a fourth stage.
* SC6. A monitor of the load port in ``test=workload`` counted 2,156 cycles
  for the header and 864 words of the weight set, against 1,942 on
  4520cb0.

The reset simulation checks the slice handshakes inside the top from the
seventh core edge, since slices 0 and 7 now enter reset three cycles after
the centre. It was seen to fail (``X/Z slice_par_credit`` at 6.6 ns) with one
more reset register ahead of slices 0 and 1.

``signoff run signoff/tcu.toml --only lock,design,bench,mutants,coverage``
gave ``SIGNOFF FAIL``: design passes, bench fails on ``run/test=review``
(part ``bounds``), and coverage and mutants end in an error because the
unmutated bench fails. On a copy of the branch whose bench allows
``parents + keys + 3`` a pass, the same command passed all four:

.. list-table::
   :header-rows: 1

   * - check
     - before (9ff5a80, copy)
     - chains (5f03c02, copy)
   * - coverage, lines
     - not run
     - 100% (952 of 952)
   * - coverage, branches
     - not run
     - 99.6% (446 of 448, the two ``tcu_mac`` arms above)
   * - mutants, all modules
     - 27 of 30
     - 26 of 30 (3 more proved equivalent)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20

The survivors are the load-credit mutants, the load queue's write pointer
and the ``box_y_low`` clear value listed above, and one new one: bit 1 of
the reset value of the credit register in the stage at slice 6 (slice 7's
``par_credit``) set to 1. The centre leaves reset three cycles before that
stage, so in those cycles it counts the register as a returned credit and
gives slice 7 up to three credits too many. No run then sends slice 7 more
beats than its queue holds, because the other slices' credits limit the
broadcast until slice 7 falls behind. A tile that stalls only slice 7 right
after a core reset would show it; the bench has none, and it stays listed.

Merge look-ahead walk
---------------------

After an end marker the merge walks ahead over the keys of the planes that
the next pass cannot reach. For the walk, the parent register holds the plane
that the last pass's first parent reaches in the next pass. On the RTL of
commit 33bdf0d that register also took ``window_exists`` for the walk, which
needs the parent's ``y`` child and ``x`` window in range as well. Where the
``y`` child fell outside 0 to 2047 (``py`` of 0 before a pass with ``dy`` of
0, or 1,024 before a pass with ``dy`` of 1), the walk ended at once and
passed no key. The first parents of the next pass then waited while the merge
passed the unreachable plane, and ``par_ready`` fell. The register now takes
only the ``z`` range of the plane for a walk (``tcu_merge``, working tree
after 33bdf0d). Rows do not change.

The part ``walk`` of ``test=review`` runs the case. Its 2,048 keys are
``(0, 0, 0..1023)``, ``(1, 2, 0..511)`` and ``(1, 4, 0..511)``. Pass (1,2)
has the one parent ``(0, 0, 8)``, whose window every slice queues and whose
``y`` child in pass (2,0) is -1, and ``par_valid`` is then low for 400
cycles. Pass (2,0) offers the 200 parents ``(0, 1, 9)`` to ``(0, 1, 208)``
back to back. Their windows lie on line ``(1, 1)``, inside every slice's key
box and below every key of plane 1, and the other passes are empty. Pass
(2,0) reaches only odd planes, so the walk passes plane 0 (128 keys in each
slice) within the idle cycles, each parent then leaves the merge in one
cycle, and the broadcast sends one a cycle (Specification, Throughput and
Parent filter). The part checks every row against the model and fails unless
the 200 parents take exactly 200 cycles at the parent port, counted from the
first handshake to the last. The idle cycles are a ``GAP`` item of the
bench's parent stream, because the case format has no line for them.

On 33bdf0d the part fails::

   FIGURE walk_parent_cycles 328
   BENCH FAIL: the 200 parents of pass (2,0) took 328 cycles at the parent port, not one a cycle (at 11807.080 ns)

The 128 extra cycles are the 128 keys of plane 0 in each slice, passed while
``par_valid`` stayed high. Figures of ``test=review``, all parts, with the
same bench on both RTL states (``make sim-build`` and the bench's binary with
``+test=review +period_ns=0.943``):

.. list-table::
   :header-rows: 1

   * - figure
     - 33bdf0d
     - commit f07f82d
   * - ``walk_parent_cycles``
     - 328, fails
     - 200
   * - U6 tile (``block_tile_cycles``)
     - 8,992
     - 8,992
   * - empty tile, merge-bound tile and its bound
     - 47, 1,203, 1,203
     - 47, 1,203, 1,203
   * - MAC-bound tile and its bound
     - 3,122, 3,127
     - 3,122, 3,127
   * - U1 line tile, dropped beats and their cycles
     - 11,192, 7,159, 7,159
     - 11,192, 7,159, 7,159
   * - U2, ninth end beat to first row
     - 24
     - 24
   * - U3 tile (``lines_tile_cycles``)
     - 8,422
     - 8,422

The U6 block of part ``deal`` lies at ``(4, 16, 32)``, and every pass offers
all 578 of its parents (272 of them have children in the block in each
pass). Every one of them (``py`` 8 to 24, ``px`` 16 to 32) has its ``y``
child and ``x`` window in range in every pass, so the fault does not reach
the block, and the probe's MAC idle cycles of every pass are the same on both
RTL states. The same block at the origin,
measured outside the repository with the bench's binary and a copy of the
``deal`` case, took 9,116 cycles from its first beat to its first row on
33bdf0d and 8,988 on the working tree.

On commit f07f82d ``make sim`` passes all twelve runs (``test=review`` in
3.3 s, ``test=saturate`` in 11.3 s), ``make sim-review`` passes its six
parts, and every slice's probe counts 8 credits more than beats in the part
``walk`` with no pass over the merge bound, so the probe does not see this
fault and the port check does. ``make sim-faults`` sees all four faults fail
their parts. ``make sim-params`` passes its three runs at 16, 24 and 32
multipliers, and ``make sim-queue`` behaves as it must: a queue of 4 fails
the workload at ``pair_cycles`` 8.74, and a queue of 64 reads 8.00.

``make check-bench`` (sign-off's lock, design, bench, mutants and coverage
checks at both levels, 4 jobs) passes on f07f82d with the scores of the
earlier RTL: 29 of 30 and 18 of 20 mutants at the slice, 26 of 30 and 18 of
20 at the top. The draw changed with the RTL, and its survivors are:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - reason
   * - ``tcu_slice``
     - ``load_owed[2]`` stuck at 1 in the ingress's load credit return
     - that bench had no check of the load port's weight rate, which
       catches it (see Load credits at the port)
   * - ``tcu_slice``
     - ``current_exists`` stuck at 1 where the merge clears its mark after
       a walk
     - the ingress drops every parent whose window misses the key box, so a
       parent that reaches the merge has an existing window, and the term
       differs only for the walk's parent, which the term excludes
       (reasoned, not proved)
   * - ``tcu_slice``
     - ``!current_valid`` stuck at 1 in ``walk_move``
     - the walk's hint is set only by an end marker that leaves no parent
       held, and cleared by every parent load, so no parent is held while
       it is set (reasoned, not proved)
   * - ``tcu``
     - ``ld_credit`` of slice 6 inverted, the key credit check stuck at 1,
       the load queue's write pointer reset bit, the ``box_y_low`` clear
       value of slice 2, and the credit register's reset value in the
       stage at slice 6
     - as listed under Mutants and in the chains record above
   * - ``tcu``
     - ``restart_run`` stuck at 0 in the merge's ``follow`` (slice 4)
     - a parent behind an end beat then enters the merge a cycle later
       through the parent buffer, which changes no row. No run of the
       bench fails with it, and it stays listed as a weakness of the bench.

Load credits at the port
------------------------

The load credits set the rate of the load port in a weight load. A fault
in the slice's count of owed load credits (the count growing in every cycle
but one that pops a load command and returns no credit, instead of in that
cycle alone) makes the slice return a load credit in almost every cycle
after its row clear. The top's credit counts then stay full, and weight
words are taken at up to one a cycle. No row changes, because in the load
phase a slice pops a command in every cycle and its queue of 4 never
overflows, so the bench's row checks do not see the fault.

The bench checks that rate on every weight word. A weight word is one
command to every slice (Load in the specification). A slice's load queue has
4 entries, a credit returns to the centre no sooner than ``k + 7 >= 8``
cycles after its command is issued, and the skid buffer at the load pins
(Units of ``tcu`` in the specification) holds the two words that its
registered ready lets in and issues a word no sooner than the cycle after
it is taken. So word ``j + 2`` is taken no sooner than word ``j`` is issued,
word ``j + 4`` is issued at least 8 cycles after word ``j``, and of ``4m + 3`` weight words taken in a row the last comes at least
``8m + 1`` cycles after the first. With ``m = 4`` the bench fails a run in
which 19 weight words in a row are taken in fewer than 34 cycles, and each
passing run prints the fewest cycles that it saw over 19 weight words. The
words are counted across lists, since header words and key commands only
add to what a slice's credits must cover. The record of the weight words
starts again at a core reset.

Runs with the bench of commit fdb3274 (the RTL of f07f82d):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make sim``, all twelve runs
     - pass; every run reads 43 cycles over 19 weight words, the 4 words in
       10 cycles of the slices whose round trip is 10 cycles
   * - ``make sim-params`` (16, 24 and 32 multipliers)
     - pass, three runs each
   * - the fault, all twelve runs at 32 multipliers (built by hand with the
       patch of ``tests/faults/load_credit_count.patch``)
     - every run fails, with 19 weight words in 22 to 28 cycles
   * - the fault at 16 multipliers, runs ``directed``, ``random`` seeds 1
       and 2 (built by hand)
     - every run fails, with 19 weight words in 28, 26 and 22 cycles
   * - ``signoff run signoff/tcu_slice.toml --only faults``
     - ``load_credit_count`` caught by ``bench:run/test=directed`` (19
       weight words in 28 cycles)
   * - ``make check-bench`` (6 jobs, beside the other runs of this list)
     - passes; slice mutants 30 of 30 and 18 of 20, top 26 of 30 and 18 of
       20

The patch is a ``[[fault]]`` of ``signoff/tcu_slice.toml``, and the test
command runs the slice's ``faults`` check, so CI sees the bench fail on it.
At the slice, ``load_owed[2]`` stuck at 1 is caught (first by
``test=ring_reset``). The slice's survivors are the two merge mutants listed
above. The top's draw and survivors are the same as before.

The bench's runs took 41 s in all in ``make check-bench`` while two other
runs shared the machine, just over the 40 s that sign-off asks for, and
80 s of wall time for the whole ``bench`` check with nothing else running,
with no note.

What the check cannot see: extra credits from one slice alone. The top's
survivor ``ld_credit`` of slice 6 inverted leaves the weight rate to
slices 0, 1 and 7, whose round trip is also 10 cycles, and slice 6 pops
every load command at once, so no output of ``tcu`` shows it. The slice's
own ``ld_credit`` pulses show it, but the bench drives ``tcu`` at its ports
alone, and no bench of the slice by itself is written. This stays listed as
a weakness of the bench.
