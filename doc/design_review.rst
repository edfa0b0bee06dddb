Design review
=============

The design was reviewed before any design work by engineers who had no part
in it. They worked concrete cases through it and reported only faults they
could show, each with its failing case (R1 to R8). A second review covered the
port and reset rules of the interface specification (S1 to S5). Every fix
of these is in the specification or the interface specification.

The slice's throughput change (parent filter, early pass end, merge
look-ahead, marker flags, a pair queue of 11 entries at 32 multipliers) and
the top's five-stage requantizer and registered credit check were reviewed
in the same way (T1 to T5). T1 and T2 were faults and are fixed. T3 to T5
are hazards that we worked through and found covered.

Testbench runs are named by their ``+test`` argument. Sign-off levels are
``tcu_slice``, ``tcu`` (base revision) and ``tcu_eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``out_ready`` registered at its pin, the output stage acts on the
       previous cycle's ready. Ready low then high sends a row twice, and high
       then low loses a row whose slice row is already cleared.
     - high
     - ``out_ready`` is the one input without a register at its pin and
       drives the output register's hold enable directly, within 538 ps in the
       base revision and 443 ps after the ECO.
     - ``out_ready`` (ready toggled every cycle and at random), port timing of
       ``tcu`` and ``tcu_eco``, trial placement with the ECO pins
   * - R2
     - A repeated parent matches x = 9, 10 and 11 and leaves the pointer past
       them, so its second copy misses children 9 and 10 (4 pairs instead
       of 6).
     - high
     - The merge keeps a mark at the first key of the window and returns to it
       when the next window starts at or below the pointer.
     - ``directed`` (repeated parents, neighbouring parents, both in one
       pass), ``random`` seeds 1 and 2
   * - R3
     - Readout starting at the ninth end beat reads and clears the first
       slice's rows about 30 cycles before the last parent's pairs arrive,
       and the late sums leak into the next tile.
     - high
     - The end beat travels through each slice as a marker, each slice pulses
       ``rd_done``, readout waits for all eight, and the next tile's parents
       wait for readout.
     - ``directed`` (last parent of pass (2,2) hits row 0 of the first slice
       read, tiles back to back)
   * - R4
     - Stepping one child a cycle makes every slice step all three children
       of every parent. A dense 8x8x4 block takes about 7,800 cycles for 727
       pairs per slice, 10.7 cycles a pair.
     - high
     - The merge compares each key with the parent's whole window and passes
       a key or takes a parent every cycle.
     - ``workload`` (``pair_cycles`` on a dense tile, merge rate of about one
       key a cycle on a sparse tile)
   * - R5
     - Keys split in blocks of 256 per slice send each parent's pairs to one
       slice, and the broadcast waits for it, 64 cycles a pair.
     - medium
     - The top deals the keys round-robin and reads out in key order. S5
       refines the deal.
     - ``workload`` (tile of one compact region), output order checked in
       every run
   * - R6
     - With a toggle crossing, a ring reset alone flips the toggle and the
       core loads defaults, and a core reset alone clears the core's copy
       while the ring still reads back programmed values, depending on how
       many writes came before.
     - high
     - Each domain's reset state crosses to the other, handshakes idle while
       either side is in reset, the core keeps its copy through a ring reset,
       and the ring side sends every register again after a core reset.
     - ``ring_reset`` (after one and after two writes), ``core_reset`` (after
       writes), each followed by a tile whose output is checked
   * - R7
     - With ``par_ready`` and ``ld_ready`` reset synchronously, a beat offered
       as ``rst_n`` falls is taken and then lost, and a lost end beat breaks
       the pass count.
     - medium
     - Replaced by the fix of S2. A transfer completed before the reset
       reaches the ports belongs to the abandoned tile.
     - ``reset_phase``
   * - R8
     - With the ECO's handshake pins at the west end of the west third,
       ``out_valid`` and the low data bits are about 438 µm from the centre
       registers, about 450 ps on M4 against 443 ps, and a registered
       ``out_ready`` would be 585 µm away with no register allowed to move.
     - high
     - The output group sits at the inner end of its third in both revisions
       (at most about 260 µm from the registers), ``out_ready`` is captured
       at the centre (R1), and the ECO route runs on M6 with strong repeaters
       in tracks kept free in the spine's west half.
     - trial placement of the top with the ECO pins and budgets (run record in
       ``runs/``, to come), port timing of the ECO run
   * - S1
     - Nothing orders the load port against the parent port. Parents can
       meet a key list that is only partly written, and a load for the next
       tile can change the weights in mid-tile.
     - high
     - Phase rule of the interface specification. Each port is open only in
       its own phase.
     - ``config``, ``random`` seeds 1 and 2
   * - S2
     - Asynchronous reset assertion changes ``par_ready``, ``ld_ready`` and
       ``out_valid`` at any point of the cycle, and running neighbours sample
       them.
     - high
     - Both resets are asserted and released through two-stage
       synchronizers, and one synchronized signal both gates the ports and
       resets the logic.
     - ``reset_phase``, ``both_resets``
   * - S3
     - Which tile a configuration write applies to is undefined, so a write
       crossing during readout can change a tile's scales in mid-tile.
     - medium
     - The core loads its active copy from the received copy at a tile's
       first parent or end beat, and ``STATUS[0]`` shows when a write has
       crossed.
     - ``config``
   * - S4
     - A core reset shorter than the ring domain's synchronizer can end before
       the ring domain sees it, and the ring side then does not send the
       configuration again.
     - high
     - Each reset is held low for at least 40 ns with both clocks running.
     - ``both_resets`` at 40 ns, started in each cycle of a crossing
   * - S5
     - Dealing key ``k`` to slice ``k mod 8`` puts every odd ``x`` of a dense
       run in the odd slices, which then get twice the pairs of the even
       ones.
     - medium
     - Key ``k`` goes to slice ``(k + k div 8) mod 8``, and readout follows
       the same order.
     - ``workload``, ``pair_cycles`` measured on every slice
   * - T1
     - The ``pair_cycles`` figure is timed at the parent port (first beats of
       passes 1 and 8), so it moves with the work held in the slices'
       queues and is not a slice rate. In the dense tile of ``workload`` it
       reads 8.16, while each slice's MAC takes 5,383 cycles from the first
       pair of pass 1 to the first pair of pass 8 for 672 pairs (8.01). The
       same RTL with a pair queue of 64 entries reads 7.63, below the MAC's
       bound of 8 cycles a pair, so the figure can also pass a slice that
       misses.
     - medium
     - The window now runs from the middle beat of pass 5 to the same beat
       of pass 8. The dense tile sends the same parents in every pass, so
       both edges see the same queued work, and the bench takes the pair
       count of passes 5 to 7 from the case. A reading below 8.0 fails the
       run, since no slice can beat its MAC.
     - ``workload`` (8.00, equal to a MAC probe's count outside the
       repository); ``make sim-queue`` (8.69 with a 4-entry queue, 8.00
       with 64 entries)
   * - T2
     - The queue depth rule covers 88 cycles without new pairs, but the run
       at a pass boundary of the dense tile is longer. From pass (1,2) to
       pass (2,0) no slice gets a pair for about 100 beats (the line
       ``py = 16`` of plane ``pz = 5``, plane ``pz = 6`` beyond the key box,
       the end beat, and the line ``py = 8`` of plane ``pz = 2``), plus the
       latency from the broadcast to the pair queue. With 11 entries every
       slice's MAC then idles 6 cycles (8.01 cycles a pair at the MAC over
       passes 1 to 7). With 12 entries it idles none (8.000).
     - low
     - The queue now covers 96 cycles, 12 entries at 32 multipliers.
     - ``workload`` (8.00)
   * - T3
     - Checked: the parent filter, early pass end and look-ahead at the
       cases a pass can meet. A window is beyond the box when its ``z`` is
       above the box or equal to the box's top ``z`` with ``y`` above the
       box, and every later window of the pass starts at or above that
       line, so no pair is lost. The closing parent takes the place of the
       end beat, so every slice still counts nine markers a tile, and the
       filter's own pass count still moves on the dropped end beat. When the
       first parent of a pass lies below the planes that the look-ahead
       skipped, the merge returns to key 0.
     - none
     - None needed.
     - ``directed`` (field edges, an empty key list, lists of 1 to 9 keys,
       keys at ``y`` 2046 and 2047), ``random`` seeds 1 and 2,
       ``reset_phase``. Together they reach the early close with pairs
       queued, the look-ahead cut short, the return to key 0, and a marker
       on a full queue.
   * - T4
     - Checked: the registered all-slices credit check at the credit limit.
       The register is loaded from the next credit counts, so in each cycle
       it equals the AND of the counts. A dropped beat's credit is back in
       the check 7 cycles after its send (centre and quarter registers,
       slice input, drop register, credit pulse, credit register), within
       the 8 credits, so a run of dropped parents passes at one beat a
       cycle.
     - none
     - None needed.
     - ``workload`` (the first plane of pass (0,0) is dropped by every
       slice, 80 beats in its first 80 cycles), ``reset_phase``
   * - T5
     - Checked: the two stages added to the requantizer against the output
       stage's six row slots. A slot is held 18 cycles from its row's first
       read request to its reuse, so five slots keep one row every four
       cycles. The byte-wise product, sticky bit and final shift follow the
       rounding rule for shifts of 0, 47, 48 and 63, scales of 0 and 65,535
       and accumulators at the INT32 limits.
     - none
     - None needed.
     - ``directed`` (rounding ties and clipping, one row every 4 cycles
       with ``out_ready`` high), ``out_ready``, and a run of the requantizer
       alone on 96,000 channels against the reference model (outside the
       repository)

R7's first fix gated ``par_ready``, ``ld_ready`` and ``out_valid`` with the
synchronizer's asynchronously cleared output. S2 showed that this output
changes at any point of the cycle, and the fix of S2 replaced it.

The same throughput change was reviewed again on the specification and the
interface specification alone (U1 to U6). Each finding was answered with a
directed run, ``test=review`` and its parts, on the RTL of commit 9ff5a80.
The results are those runs, recorded in the bench run record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - result of the test
     - covered by
   * - U1
     - Dense line of 2,048 keys. Marker 1 rides on the tail pair of a full
       queue, pass (0,1) ends at its first parent, and its marker finds the
       same pair still queued and is lost, so the tile hangs.
     - high
     - Holds. The tile completes with every row right, and so do passes of
       2, 3, 4 and 14 queued pairs followed by an empty pass, a closed pass
       or both. A copy of the pair queue that merges the second marker into
       the flag hangs in the same part.
     - ``review`` part ``marker``, ``make sim-faults``
   * - U2
     - Eight keys, pass (2,2) ends early in every slice with 1,999 beats
       behind it, so rows could leave before the ninth end beat and the
       next key list could meet the old pass.
     - high
     - Holds. The first row leaves 22 cycles after the ninth end beat, and
       the next tile, offered at once, has its pairs in the right passes. A
       copy that starts readout on the slices' ``rd_done`` fails the part.
     - ``review`` part ``early``, ``make sim-faults``
   * - U3
     - 256 lines of 8 keys, where the rotated deal gives one parity of
       slices twice the pairs in each pass.
     - medium
     - Confirmed as a figure. Passes (0,0) to (0,2) take 5,846 cycles at the
       port for 640 and 512 pairs a slice, where a balanced deal needs about
       4,608. No bound of the specification is broken. Fixed: the deal adds
       the parity of the set bits of ``k div 16`` (the suggested ``k div 8``
       reads ``pair_cycles`` 8.02 on the workload), and the passes then take
       4,522 cycles with 576 pairs in every slice.
     - ``review`` part ``deal``, ``workload`` (``pair_cycles`` 8.00)
   * - U4
     - ``out_ready`` low from a tile's first row, a ``SHIFT`` write during
       its passes and the next tile at once, so the last row could leave
       with the next tile's scales.
     - medium
     - Holds. The next tile's first beat was taken while every row was
       held, and the rows left with their own scales and tile count.
     - ``review`` part ``config``
   * - U5
     - A dropped parent and a freed entry return credits in one cycle, and
       one is lost each time.
     - medium
     - Holds. The dropped beats of U1's tile pass at one a cycle, and the
       slice probe counts exactly 8 credits more than beats in every slice
       after cycles with both returns. A copy that merges the two returns
       fails the part.
     - ``review`` part ``marker``, ``make sim-review``, ``make sim-faults``
   * - U6
     - 2 x 32 x 32 block, where the queue does not cover the plane of
       empty-window parents at a pass start or the beats dropped after an
       early end.
     - low
     - Confirmed as a figure, which Specification, Throughput gives with
       the tile's cycles.
     - ``review`` part ``deal``, ``make sim-review``

The same reading asked for a tile of no keys and for a read request of
every slice of its own. The part ``early`` runs an empty key list with
parents in every pass and a tile right after it, and the part ``deal`` reads
a 2,048-key tile right after one that left every row non-zero, so a row
that a slice did not read and clear would show. Both pass. The part
``bounds`` checks the specification's pass bounds. On the RTL of commit
9ff5a80 it failed: a pass of the merge took up to ``parents + keys + 3``
cycles, two for filling the key register when the merge was idle and one for
the first parent behind the end marker, against the ``parents + keys + 1``
of the specification. The merge now pushes the end beat from its parent
buffer, starts the next pass without a refill and reads the first key when
the first parent reaches the queue head (commit 5f02b22), and the part
passes, at exactly its bound of 1,203 cycles on the merged RTL.

In short: U1, U2, U4 and U5 were already handled by the design, and their
tests pass; U3 is fixed by the new deal; U6 holds as a figure, and the
specification's Throughput section now states the bound as it is. No
finding was wrong.

Review of the spine chains
--------------------------

The change of the top's distribution from quarter points to chains that pass
from slice to slice (specification, interface specification, integration
notes and the run record of the spine count, commit 3a9d7e3) was reviewed on
its specification, before the top's RTL was written, by one reviewer who had
only the requirements, the plan and those documents. The ids start with SC
because S1 to S5 are taken. The fixes are in the specification, the
interface specification and the integration notes, and the chains' RTL
follows them. Runs named below were made on that RTL, and the bench run
record gives their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SC1
     - The credit table counts dropped beats only. A beat that enters the
       parent queue and is taken by the merge at once returns its credit a
       cycle later (pop two cycles after the ports, ``par_credit`` four), so
       slices 0 and 7 have a loop of 9 cycles for 8 entries, where the
       quarter points had 8. Keys on the lines y = 0 and y = 200 of plane
       z = 0 (x 0 to 1,023 each) and parents at z 0, y 1 to 99, x 0 to 511
       in pass (1,1): every window lies in the key box and below the next
       key, every slice takes one parent a cycle, and the broadcast sends 8
       beats in 9 cycles (57,024 cycles for 50,688 beats), although the
       specification states one a cycle.
     - medium
     - Each half has three stages, and stage 3 at the pins of slice 1 or 6
       also drives slice 0 or 7, 124 µm away. A taken beat's loop is then at
       most 8 cycles and a dropped beat's 7, the load loop at most 10, and
       every readout word reaches the centre 9 cycles after its request.
       The credit table of the specification gives both loops.
     - That tile through the bench, outside the repository: 50,689 beats
       in 50,821 cycles (128 of them while each slice walks its first
       line of keys), and 57,155 cycles with one register added on slice
       0's credit wire. A directed part of the bench is not yet written.
       ``workload`` (``pair_cycles`` 8.00 on every slice)
   * - SC2
     - The cross-section is counted only west of the centre. In the base
       revision the cut at x ≈ 600 µm, in the requantizer's band, carries
       the east chains (398 wires), ``ring_out`` with its clock and reset
       (12), the core reset, scan enable and scan chains (22, the top's four
       chains and the slice chains' hops from slice 3 to 4 and 4 to 5, which
       both cross there because the east slices are mirrored) and the output
       bus (146), 578 in all. The requantizer's widest stage boundary, eight
       16-bit byte products in each of four lanes with their shifts (536
       wires in its RTL), crosses some cut of a 130 µm band. That cut then
       takes about 1,110 of the 1,231 derated M4 and M6 tracks (90%), against
       the 41% quoted, where the first routed top overflowed.
     - medium
     - The requantizer's lanes are split two on each side of the centre
       region (x about 400 to 465 and 535 to 600 µm), each pair with its
       coefficients and its half of the input word (Unit floorplan,
       Placement). The cross-section is now counted from the chains' RTL at
       cuts in both halves, with each stage in its region: at most 460
       wires west and 592 east of the centre region (x ≈ 600 µm, with the
       whole base output bus). Between x ≈ 440 and 560 µm the count model
       gives about 1,200 wires with the requantizer's own wiring.
     - ``scripts/spine_cut.py`` on the chains' RTL (run record of the spine
       count). Trial placement and global route of the chains with the
       bands (``make top-grt``): not yet run
   * - SC3
     - The output register must be within 255 µm of the ECO's ``out_valid``
       and ``out_ready`` pins (x ≈ 248 µm) and of the base ``out_data[143]``
       pin (x ≈ 753 µm), which leaves x 498 to 503 µm for its 145 flops. The
       specification places the output stage in the centre region (x 465 to
       535 µm), where the far enable of ``out_ready`` can be 287 µm from its
       ECO pin. The ECO trial placement missed by 39.6 ps at 293 µm.
     - medium
     - The output pins take a pitch of 10 M5 tracks (0.48 µm), so the base
       group ends at x ≈ 739 µm and the ECO group starts at x ≈ 262 µm. The
       output register and the gate of ``out_valid`` get a region of their
       own at x 484 to 517 µm over the spine's height in the base
       placement, which keeps every output pin of both revisions within
       about 255 µm (Unit floorplan, Placement). The RTL already names
       them (``u_out_stage``, ``out_row``, ``out_full``).
     - ``make top-place`` and ``make top-place-eco`` with the region and
       pitch (``out_ready`` to the far enable, ``out_data`` at both ends),
       port timing of ``tcu`` and ``tcu_eco``: not yet run
   * - SC4
     - The combinational credit path is longer than budgeted. The ``par_valid``
       pins of slices 3 and 4, and so the stage-1 valid registers, lie at
       the outer ends of their parent groups (x ≈ 393 and 608 µm). From the
       credit register of slice 7 (x ≈ 980 µm) through the send at the
       centre to the west stage-1 valid register is about 590 µm, about
       610 ps at the rate of R8 (438 µm in 450 ps on M4). That leaves about
       300 ps of the 915 ps for clock-to-output, the OR, the eight-input
       AND, the send's buffering to about 80 loads, setup and skew. The
       specification counts 490 µm at 450 ps.
     - low
     - Both stage-1 valid registers stand in the centre region beside the
       send logic (``u_parent_broadcast/gen_stage[3].u_stage`` and ``[4]``,
       register ``valid``), and the credit registers of slices 0 and 7 stand
       in stage 3. Timing budgets gives the path with every term: about
       360 µm of wire and 630 ps of 915 ps, an estimate.
     - timing of ``tcu`` at placement (credit registers of slices 0 and 7
       to the send's loads) and ``tcu`` sign-off slack: not yet run
   * - SC5
     - ``rst_n`` is the one slice input that the chains leave long, although
       Timing budgets says that every slice port has a short top side. It
       runs about 440 µm from the synchronizer at the centre to the pins of
       slices 0 and 7 (x ≈ 60 and 941 µm), on one net with the top's reset
       loads, inside the 519 ps partition budget. It was the worst path of
       the first placements (114 loads over 490 µm, -3.0 ps at placement,
       -95.8 ps after the tree), and the new outline makes it about 20 µm
       longer.
     - low
     - The core reset is registered once in each stage
       (``tcu_spine_reset``), so a slice and its stage enter and leave reset
       ``k`` cycles after the centre. The ports stay gated at the centre, a
       beat in flight reaches its slice no later than that slice's reset,
       and the centre waits for each slice's credits after its clear
       (Clocks and resets). The minimum reset length covers three more
       ``clk`` edges (38.5 ns, still 40 ns).
     - ``reset_phase``, ``both_resets``, ``core_reset``; ``make
       check-reset-sim``, whose check of the slice handshakes now starts at
       the seventh edge and fails with one more reset register before
       slices 0 and 1. Timing of ``rst_n`` at placement: not yet run
   * - SC6
     - The weight-load figures leave out the pair rule of the load issue
       logic. A weight unit's low half is issued only when every slice has
       two credits, and its upper half follows in the next cycle, so four
       commands take k + 8 cycles. At slices 0 and 7 that is 12 cycles,
       about 2,590 cycles for the 864 words of a weight set, and 1,944 with
       the quarter points, not 1,730.
     - low
     - Each half of a weight unit is issued on a credit of its own, which
       the slice allows because it keeps the low half until the upper half
       arrives. Four commands take ``k + 7`` cycles, 10 at slices 0, 1, 6
       and 7, and the specification gives 2,156 cycles for a weight set
       (1,942 with the quarter points).
     - ``workload`` with a monitor of the load port, outside the
       repository (2,156 cycles for the header and 864 words, 1,942 on the
       quarter-point RTL)
