Specification of the TCU
========================

The TCU is the sparse transposed-convolution upsampling unit of the lidar
NPU. For one decoder layer it computes a 3x3x3 transposed convolution of
stride 2 with 16 INT8 channels in and 16 out, on voxels named by sorted 32-bit
keys. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as eight
copies of one hardened slice (``tcu_slice``) placed in a row, and a top level
(``tcu``) that lies in a spine along their south edge.

What is seen at the ports and the ring registers is given in the interface
specification and is not repeated here. This document describes how the unit
produces it, and the floorplan, clocking and power grid that it is built with.

Function
--------

A tile has a list of up to 2,048 fine keys, which name the output voxels, and
a list of parents, which are the input voxels with their 16 features. A parent
reaches the fine keys among its 27 children, one child for each offset
``(dz, dy, dx)``, through the 16x16 INT8 weights of that offset. A parent and
one of its children that is in the key list form a pair. For every pair the
unit forms 16 sums of 16 products and adds them into the child's row of 16
INT32 accumulators, saturating on signed overflow. When the tile ends, each
row is requantized to INT8 and sent out in key order.

The parent list is sent nine times, one pass for each ``(dz, dy)``. The three
children of a parent that differ only in ``dx`` are found together by the
merge. Parents are broadcast to all eight slices, and each slice holds one
eighth of the keys and their rows.

Structure
---------

.. list-table:: Units of ``tcu_slice`` (about 27,000 cells, 7 SRAMs)
   :header-rows: 1
   :widths: 26 74

   * - unit
     - job
   * - ``tcu_slice_ingress``
     - parent queue and its credits, load decode, assembly of 128-bit weight
       units from 64-bit halves, key writes
   * - ``tcu_merge``
     - compares one key a cycle with the current parent's window and pushes
       pairs
   * - ``tcu_pair_queue``
     - queue of pairs and end markers
   * - ``tcu_mac``
     - ``MULTIPLIERS`` INT8 multipliers, weight fetch, the 16 sums of a pair
   * - ``tcu_row_update``
     - read, saturating add and write back of the row, same-row forwarding,
       read and clear for readout, clear after reset
   * - ``tcu_sram_256x128``
     - wrapper of ``fakeram_256x128``, six per slice (W0, W1, R0 to R3)
   * - ``tcu_sram_256x32``
     - wrapper of ``fakeram7_256x32``, the key memory
   * - ``tcu_clock_gate``
     - wrapper of the kit's clock gate

.. list-table:: Units of ``tcu`` (about 15,000 cells)
   :header-rows: 1
   :widths: 26 74

   * - unit
     - job
   * - ``tcu_parent_broadcast``
     - skid buffer at the pins, a chain in each half of the spine that passes
       the beat from slice to slice with a register stage at each slice's
       pins, sends a beat only when every slice holds a credit
   * - ``tcu_load_dist``
     - skid buffer at the pins, header decode, key deal, command register at
       the centre, a chain in each half like the broadcast's, credits per
       slice
   * - ``tcu_tile_ctrl``
     - phase sequence, pass count, readout start
   * - ``tcu_readout``
     - readout schedule, a request chain in each half with a fixed delay per
       slice, and one 128-bit word in each half that passes from slice to
       slice toward the centre, each slice's word gathered into it
   * - ``tcu_requant``
     - four requantization lanes, five stages
   * - ``tcu_out_stage``
     - six row slots, row packing and the output register at the spine
       centre
   * - ``tcu_parent_stage``, ``tcu_load_stage``, ``tcu_read_stage``
     - one stage of the parent, load and readout chains at a slice's pins,
       with the slice's status registers
   * - ``tcu_spine_reset``
     - core reset registered once in each stage of the chains
   * - ``tcu_ring_node``
     - ring node and register file in the ring domain
   * - ``tcu_cdc``
     - configuration crossing to the core, status and reset state crossings
   * - ``tcu_sync``, ``tcu_reset_sync``
     - two-stage synchronizers for data and for resets
   * - ``tcu_lockup_latch``
     - scan lockup latch between slices

Tile phases
-----------

A tile moves through three phases: load, passes, and drain and readout. Only
what arrives on the load and parent ports moves it from one phase to the next.
Ring writes do not.

* Load. Weights for all 27 offsets are broadcast to every slice and stay until
  they are written again. A layer loads them once. The key list closes the
  phase.
* Passes. The parent list comes nine times in the order of the interface
  specification. The end beat of each pass follows the parents through the
  merge, pair queue, MAC and row update of every slice as a marker.
* Drain and readout. A slice pulses ``rd_done`` when its ninth marker has
  left the row update. Once all eight have done so, the top reads the rows in
  key order, clears them as it reads, and sends one output row per key.

The interface specification settles how the two input ports are ordered and
which tile a configuration write reaches. The load port is open only in the
load phase and the parent port only in the passes. Loads and parents may
therefore arrive as independent streams, and the unit orders them. Loads for
the next tile, weights included, wait at the port until the last row of the
current tile has been read. The scales and shifts of a tile are the values
received when its first parent or end beat is taken.

Keys and child windows
----------------------

A key holds ``z``, ``y`` and ``x`` with ``x`` in the low bits, and keys compare
as unsigned numbers in ``(z, y, x)`` order. In the pass for ``(dz, dy)`` the
children of a parent at ``(pz, py, px)`` share ``z = 2pz + dz - 1`` and
``y = 2py + dy - 1`` and have ``x`` from ``2px - 1`` to ``2px + 1``. They
therefore form a window of three consecutive key values, and ``dx`` is the
position of a key within it.

A child outside the range of its field does not exist. The merge clips the
window at ``x = 0`` and ``x = 2047``, and a parent whose ``z`` or ``y`` child
is out of range has an empty window in that pass.

Windows of successive parents do not move backwards, but they overlap. Parents
at ``px`` and ``px + 1`` share the child ``2px + 1``, and a repeated parent
repeats its whole window.

Key deal
--------

Key ``k`` of the list is stored in slice ``(k + r + p) mod 8`` at row
``r = k div 8``, where ``p`` is the parity of the set bits of ``k div 16``,
as the interface specification gives it. Every group of eight keys fills one
row in all eight slices. The group's first slice moves on by one from each
group to the next, and by one more where ``p`` changes, which is at every
second group boundary.

The rotation matters on dense tiles. In a dense run of parents, a child at odd
``x`` is a child of two parents and gets two pairs a pass, while a child at
even ``x`` gets one. A plain deal by ``k mod 8`` puts the odd ``x`` of a run
aligned to the groups into the odd slices, which then get twice the pairs of
the even ones, and the broadcast waits for them.

* With a rotation by ``r`` alone, lines of 16 keys (two groups) balance
  within each line, but lines of 8 keys do not. A pass reaches every second
  line, which then all start on groups of one parity, so one parity of
  slices gets twice the pairs (finding U3 of the design review).
* The term ``p`` keeps the first slices of groups ``2m`` and ``2m + 1``
  one apart, so lines of 16 and 32 keys stay balanced within each line. It
  flips the parity of the first slice for half of the values of ``m``
  (the parity of the set bits of ``m`` is as often 0 as 1 over any aligned
  power of two), so the lines of 8 keys that one pass reaches are balanced
  over the pass.

The parity of the set bits of ``k div 8`` was measured as well. It balances
lines of 8 keys in the same way, but gives both groups of a 16-key line the
same parity, and the dense tile of the workload run then read
``pair_cycles`` 8.02. The figures are in the bench run record.

Keys of one slice are at least six apart in the list, so no parent has two
children in one slice.

The readout follows the same order. For row ``r`` the top reads slice
``(r + p) mod 8`` first and wraps around, and the key index of slice ``s``,
row ``r`` is ``8r + ((s - r - p) mod 8)``, with ``p`` the parity of the set
bits of ``r div 2``.

Parent filter
-------------

Dense tiles carry long runs of parents that have no pair in a slice (whole
planes and lines of parents whose children miss the slice's keys). Because
the slices take parents in lock step, such a run would hold every slice's
merge while the MAC runs dry. The ingress therefore keeps the bounding box of
the slice's keys (``z``, ``y`` and ``x`` ranges of the list) and drops a
parent whose window misses it, returning its credit at once. Since parent
keys do not fall within a pass, the first parent beyond the box also ends the
pass in the slice, and the rest of the pass, its end beat included, is
dropped. A parent is beyond the box when its window's ``z`` is above the
box's ``z`` range, or is the highest ``z`` of the box with its ``y`` above
the box's ``y`` range. A parent with an empty window is dropped and ends no
pass. After an end marker the merge walks ahead over the keys of planes
that the next pass cannot reach. These are the planes below the one that the
last pass's first parent reaches in the next pass, whether or not its ``y``
and ``x`` children fall in range.

Merge
-----

The merge walks the slice's keys in order against the window of the parent at
the head of the parent queue. Each cycle it compares one key with the window
and then takes one step.

* A key below the window is passed.
* A key within the window is pushed as a pair with its row and ``dx``, and
  passed.
* A key above the window, or the end of the list, ends the parent, and the
  merge takes the next one.

Because windows overlap, a key that has been passed may still be a child of
the next parent. The merge keeps a mark at the first key of the current
window. When the next parent's window starts at or below the key under the
pointer, the pointer returns to the mark. A repeated parent then finds its
whole window again, and a child of two neighbouring parents is found by both.

Every cycle passes one key or takes one parent. Without a return, and while
the pair queue does not stall it, the merge finishes a pass in at most
``parents + keys + 1`` cycles (the end beat included). A return steps over at
most the three keys of one window again. On sparse tiles the merge runs at
about one key a cycle. On dense tiles the MAC sets the rate and the merge
waits on the pair queue.

The compare and the step it selects are done in one cycle. The key memory's
output (218 ps after its clock, 240 ps with the 10% derate of its typical-only
view) is registered before the compare, and the memory reads ahead. The loop
is therefore a register, the 32-bit compare, the address select and the
memory's setup, and it gives up the clock advance of the SRAMs (see
Slice floorplan).

Pair queue
----------

A pair entry holds the parent's 128 feature bits, the child's row (8 bits) and
the offset ``o = 9dz + 3dy + dx`` (5 bits). The queue holds 12 pairs at 32
multipliers (9 at 24, 6 at 16), enough to cover the runs of parents without
pairs that the parent port still imposes. An end marker behind a queued pair
rides on that pair as a flag, and takes an entry only when the queue is
empty. Features are not shared between entries, because the deal puts keys
of one slice at least six apart in the list, so every pair of a slice comes
from a different parent. When the queue is full the merge stalls, and the
parent queue returns a credit to the top only as the merge frees an entry.

MAC
---

``MULTIPLIERS`` is a parameter of ``tcu_slice`` alone, from 16 to 32, and the
top instantiates the slices without overriding it. The default is 32. A pair
takes ``ceil(256 / MULTIPLIERS)`` cycles, which is 8 cycles at 32 multipliers
and 16 at 16.

The weights of offset ``o`` are the eight words at addresses ``8o`` to
``8o + 7``, each 256 bits wide and held by W0 and W1 side by side. Each word
carries the 16 input weights of two output channels, one channel in each
memory (the byte order is in the interface specification). With 32
multipliers the MAC reads one word a cycle and completes two sums a cycle.
Addresses 216 to 255 are not read.

A sum of 16 products of INT8 values lies between -260,096 and 262,144 and
fits 20 signed bits. The MAC cannot overflow.

Row update
----------

A row is 16 INT32 accumulators, 512 bits. The four row memories each hold one
group of four channels (R0 channels 0 to 3, R1 channels 4 to 7, and so on), so
the four groups are updated side by side. For each group the row is read,
added to the pair's sums with saturation and written back, within four cycles.

The memories have a single port and no write mask, and a read in the cycle of
a write to the same address returns the old data. Neighbouring parents often
hit the same child, and when the MAC pipeline is deeper than the spacing of
two pairs, the read for the second pair can come before the write of the
first. The row update compares the row of every stage in flight with the row
being read and forwards the newest sum in place of the memory's data.

Readout reads a group word and writes it to zero. Every row therefore starts
the next tile at zero. After a core reset the row update writes zero to all
256 rows, one row a cycle, before the slice returns its credits.

Saturation
----------

Each channel adds the pair's sum, sign-extended to 32 bits, to the stored
value. Signed overflow is detected from the carries into and out of the sign
bit, which differ only when two operands of one sign give a result of the
other ([Exam]_, part 二, section 4(3) and part 四, section 2(1); [Course]_,
section 3.2). On overflow the result becomes 2,147,483,647 for positive
operands and -2,147,483,648 for negative ones. The add and the select take
one cycle of the four, so the adder uses lookahead carries rather than a
ripple chain ([Exam]_, part 二, section 3).

A single pair cannot saturate a row, since its sum is at most 16 x 128 x 128 =
262,144 in magnitude. Only the accumulation over many pairs can, and repeated
parents make that reachable. A row of all channels at the largest positive
sum saturates at the 8,192nd such pair, and at the largest negative sum
(-260,096) at the 8,257th.

Spine chains
------------

The top reaches the slices through chains that run along the spine, one set
in each half. A half has three stages. Stage ``k`` (1 to 3) is a bank of
registers at the pins of the ``k``-th slice from the centre, so a stage drives
its own slice's ports over a few microns and the next stage about 124 µm
further out. Stage 3 also drives the end slice of its half (slice 0 or 7),
about 124 µm away, because a fourth stage would make the parent credit loop
of that slice one cycle longer than its queue (finding SC1 of the design
review). Stage 1 is loaded from the logic at the centre. Every cross-section
of the spine therefore carries one copy of each bus, whatever the number of
slices beyond it. The first routed top used quarter points instead: the
centre registers fed a register in the middle of each half's four slices,
which drove all four, and the quarter point gathered their readout words.
Between the centre and each quarter point that carried about 1,000 wires
(see Unit floorplan).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - slice
     - 0, 7
     - 1, 6
     - 2, 5
     - 3, 4
   * - stage ``k`` that drives the slice
     - 3
     - 3
     - 2
     - 1
   * - stage registers stand at the pins of slice
     - 1, 6
     - 1, 6
     - 2, 5
     - 3, 4

The three status outputs of every slice (``par_credit``, ``ld_credit`` and
``rd_done``) are taken into a register of the slice's stage and run from
there to the centre in the next cycle, one wire each, 24 in all and 12 beside
the centre in each half. Chaining them would add a cycle per slice to the
credit loops below, which the slice's parent queue cannot absorb.

The core reset is carried along the same stages (see Clocks and resets), so
every slice port, ``rst_n`` included, is driven from a register of its own
stage.

Broadcast
^^^^^^^^^

The parent skid buffer sits at the parent pins, and its head loads stage 1 of
both halves directly, without a register at the centre. Each stage holds
``par_valid`` (reset), ``par_last`` and the 160 data bits, and passes them to
the next stage in the following cycle. The data registers load every cycle,
because the slice takes data only with ``par_valid``. The valid registers of
both stages 1 stand at the centre beside the send logic, and drive slices 3
and 4 and stages 2 over about 110 µm (finding SC4).

A beat is sent in the cycle in which the skid's head is valid and every slice
either has a credit counted or has one in its credit register. The returned
credit is used in the cycle in which it arrives, so the all-slices check has
no register of its own. A beat sent in cycle ``t`` reaches the ports of a
slice of stage ``k`` in cycle ``t + k``.

The credit check holds for any latency, since a credit stands for a free
entry of the slice's parent queue and a beat in the chain keeps its credit
until the slice frees the entry. Latency only sets the rate. The slice returns
the credit of a dropped beat three cycles after the beat reaches its ports,
and that of a beat that the merge takes at once four cycles after. Its credit
register holds the pulse one cycle later, and the send of that cycle may use
it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - slice
     - 0, 7
     - 1, 6
     - 2, 5
     - 3, 4
   * - beat at the slice's ports, cycles after the send
     - 3
     - 3
     - 2
     - 1
   * - credit round trip of a dropped beat (``k + 4``)
     - 7
     - 7
     - 6
     - 5
   * - credit round trip of a beat taken at once (``k + 5``)
     - 8
     - 8
     - 7
     - 6

The round trip is at most 8 cycles, which the parent queue's 8 entries cover,
so the broadcast sends one beat a cycle when every slice drops or takes one a
cycle. With the quarter points the round trip was 7 and 8 cycles for every
slice. Slices 0, 1, 6 and 7 have no spare entry for a beat taken at once. A
register added anywhere on their loop (for example on the credit wire) drops
them to 8 beats in 9 cycles and would need a ninth queue entry, a change of
the slice. The send decision is kept combinational for this reason (see
Timing budgets).

Load
^^^^

The load distribution keeps its command register at the centre (per-slice
valid and select, kind, address and 64 data bits, loaded when a command is
issued), because its issue logic is the deepest of the port logic. Stage 1 of
each half loads from it. A stage holds the valid and select bits of its own
slice and of the slices further out, the kind, the address and the data, and
passes the rest on. The data registers load every cycle, since the command
register changes only when a command is issued. The multiplexer that steers
the upper key of a word to bits ``[31:0]`` sits behind the stage register, at
the slice's pins. A command issued in cycle ``t`` reaches a slice of stage
``k`` in cycle ``t + 1 + k``.

The slice returns ``ld_credit`` four cycles after a command reaches it when
its load queue can write at once. The credit register of its stage holds it a
cycle later, and the counters at the centre, which stay registered, count it
in the cycle after that. The round trip is therefore ``k + 7`` cycles, 8 to
10 (8 for every slice with the quarter points), against 4 queue entries.

The two halves of a weight unit are issued as two commands on a credit each.
The slice keeps the low half until the upper half arrives, and no command
comes between them, so the upper half need not follow in the next cycle.

* Weight loads go to every slice, and slices 0, 1, 6 and 7 set their rate at
  4 commands in 10 cycles. A full weight set (864 words) takes 2,156 cycles at
  the load port, against 1,942 with the quarter points (see the bench run
  record). Weights are loaded once a layer.
* A key list gives each slice two of every eight words, and no slice gets
  more than three commands in any 10 consecutive words. A key list is
  therefore taken at one word a cycle.

Readout
^^^^^^^

The schedule is unchanged. It issues one request a cycle in key order, for
slice ``(k + k div 8 + p) mod 8`` (see Key deal), row ``k div 8`` and group
``g``, and starts a row only when the output stage has a free slot for it.
Stage 1 of each half's request chain loads from the schedule. A stage holds
the valid bits of its own slice and the slices further out, the row (8 bits)
and the group (2 bits).

The words return on a second chain. Each stage has a 129-bit word register
(128 data bits and a valid bit) at its slice's pins. It takes the word of the
stage further out, ORed with the ``rd_data`` of each slice that it drives
whose ``rd_data_valid`` is high, and holds zero when none carries a word.
Stage 3 takes the words of its two slices alone.

A slice returns its word three cycles after the request, and the word then
moves one stage a cycle toward the centre. Each stage holds its own slice's
request for ``d = 6 - 2k`` cycles before it drives the slice's ``rd_*``
ports, so that every word reaches the innermost word register 9 cycles after
its request was issued.

.. list-table:: Readout timing, cycles after the request is issued
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - slice
     - 0, 7
     - 1, 6
     - 2, 5
     - 3, 4
   * - request in its stage (``k``)
     - 3
     - 3
     - 2
     - 1
   * - delay ``d`` in the stage
     - 0
     - 0
     - 2
     - 4
   * - request at the slice's ports
     - 3
     - 3
     - 4
     - 5
   * - word at the slice's ports
     - 6
     - 6
     - 7
     - 8
   * - word in the innermost word register
     - 9
     - 9
     - 9
     - 9

Since every word takes the same time and at most one request is issued a
cycle, no two words ever meet in one register, the two halves never deliver
in the same cycle, and the words leave the chains in the order of their
requests, that is in key order, one a cycle. The requantizer's input stage
takes the OR of the two innermost word registers, 10 cycles after the
request (8 with the quarter points). The delays take 6 registers of 11 bits
in each half.

Back-pressure uses the row slots of the output stage as credits, as before.
A row is requested only when a slot is free, and its words fill that slot
whatever ``out_ready`` does, so no word needs a skid at the centre. With
``out_ready`` held high, a slot returns 21 cycles after its row's first
request (19 with the quarter points): 9 cycles to the innermost register,
3 for the row's later groups, 6 through the requantizer, and 3 for the slot
to fill, load the output register and be counted free. One row every four
cycles needs six slots for a loop of up to 24 cycles, so the output stage
keeps its six. When ``out_ready`` is low the output register holds, the
slots fill, and the schedule stops requesting rows. At most 24 words are
then in flight, and the readout's count of words in flight (6 bits) holds
them.

Readout and output
------------------

Readout starts when all eight slices have pulsed ``rd_done``. The top reads
the rows in key order, one 128-bit group word a cycle (four per row), and
passes each word to the four requantization lanes (see Spine chains). A row
therefore takes four cycles, and the output stage packs it with its key
index, last flag, clip flag and tile count in the format of the interface
specification. Keys past the end of the list in the last group are not read.
The first row reaches ``out_valid`` 20 cycles after its first request, 2
cycles later than with the quarter points.

The output stage sits at the spine centre. Every input of the three buses
except ``out_ready`` goes to a register near its pin, and every output leaves a
register. ``out_ready`` drives the hold enable of the output register (145
flops) directly, because a transfer is decided in the cycle in which it
happens. Registering it would act on the previous cycle's ready, which sends
a row twice or loses one.

Requantization
--------------

Each lane computes one channel from the INT32 row value, the channel's
unsigned 16-bit scale and its shift of 0 to 63, with the values of the active
copy (see Clocks and resets). The work falls in three steps, which the RTL
spreads over five pipeline stages: the eight 8 x 8 byte products, two stages
of carry-save reduction and addition to the 48-bit product, the shift by whole
bytes with the sticky bit, and the final bit shift with rounding and clipping.
No stage is deeper than one 8 x 8 multiply.

* Multiply. The full product is kept as a 48-bit signed number. Since
  ``|acc x scale| < 2^31 x 2^16 = 2^47``, it cannot overflow and nothing is
  truncated ([Course]_, section 3.3; [Exam]_, part 二, section 5).
* Shift and round. The product is shifted right arithmetically by ``s`` and
  rounded to the nearest integer, ties to even [Book]_ (section 4.2). The bit
  of weight ``2^(s-1)`` is the guard bit and the OR of all bits below it is
  the sticky bit. The shifted value is incremented when the guard bit is 1 and
  either the sticky bit or the value's lowest bit is 1. A shift of 0 leaves
  the product unchanged, and every shift of 48 or more gives 0.
* Clip. The result is limited to -128 to 127. The row's clip flag is the OR of
  its 16 channels' clip indications.

The course notes list rounding to the nearest even value among the rounding
modes ([Course]_, section 3.5), but their wording of the tie case with guard,
round and sticky bits does not give ties to even. The RTL and the reference
model must follow the rule above.

Throughput
----------

A slice merges one key a cycle and, with 32 multipliers, completes one pair
every 8 cycles. The figure ``pair_cycles`` is the mean number of cycles per
pair of one slice over a sustained stretch of the workload run. It is
measured on every slice and must be at most 8.0 on each.

The broadcast sends one beat a cycle while every slice drops or queues one a
cycle, which the parent filter needs to pass runs of parents without pairs
(see Spine chains).

The pair queue covers short runs without pairs, not every run. Take a block
of 2 x 32 x 32 keys at (z, y, x) = (4, 16, 32), with all 578 of its parents
in every pass. The MAC idles 185 to 227 cycles at seven of the nine pass
starts, where a plane of 17 x 17 parents with empty windows passes before
the first pair, and after an early pass end, while the 288 beats behind it
are dropped. From its first beat to its first row that tile takes 8,992
cycles for 6,912 cycles of MAC work (bench run record, Merge look-ahead
walk). The bound of 8 cycles a pair therefore holds on sustained dense
stretches such as the workload's, and not on tiles whose passes are short
against these runs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - port
     - func
     - shift
   * - core
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns

The unit has two modes, ``func`` and ``shift``, and the two clocks are
asynchronous in both. Setup uncertainty is 3% of each period (28.3 ps, 150 ps
and 300 ps) and hold uncertainty 8 ps. Timing targets are set at SS (0.63 V,
100 °C) for setup and hold, and at TT and FF for hold, with 5% OCV. SRAM
timing comes from a typical-only view with a 10% derate, and every SRAM path
figure is an estimate.

Every crossing goes through ``tcu_sync``. The scales and shifts cross from the
ring domain one register at a time (held data with a toggle handshake), and
status crosses back. The core keeps a received and an active copy, and the
active copy is loaded when a tile's first parent or end beat is taken, as the
interface specification states. Each domain's reset state also crosses to the
other, and both handshakes return to idle while either side is in reset.

Both resets are asserted and released synchronously. Each passes its own
two-stage ``tcu_reset_sync``, and that one synchronized signal resets the
domain's logic and gates its ports, as the interface specification states.
No port takes a transfer while the logic behind it is in reset.

The core reset reaches the slices and the chain stages through one register
in each stage (``tcu_spine_reset``), so a slice of stage ``k`` and the stage
itself enter and leave reset ``k`` cycles after the centre. One net from the
centre to slices 0 and 7 would run about 440 µm with over 100 loads, and it
was the worst path of the first placements (finding SC5). The delay is safe
for these reasons.

* The unit's ports are gated at the centre, so no port takes a transfer while
  any part of the core is in reset.
* A beat, command or request in a chain moves one stage a cycle, as the reset
  does, so it reaches its slice no later than the slice's reset, and the
  reset clears it there.
* After a release the centre starts with no credits and sends nothing until
  each slice has cleared its rows and returned its credits.
* Every stage is in reset for as long as the centre, because a reset lasts
  far longer than three cycles.

Each reset must be held low for at least 40 ns with both clocks running, as
the interface specification requires. The length covers, in series, the
synchronizer of each domain and the crossing of each reset state to the other
domain. Each of the four takes at most three edges of its receiving clock (one
to sample, one through the second stage, and one for the logic behind it to
act), and the core reset takes three more to reach slices 0 and 7.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - edges
     - worst case
   * - core reset synchronizer
     - 3 ``clk``
     - 2.8 ns
   * - core reset along the chains
     - 3 ``clk``
     - 2.8 ns
   * - ring reset synchronizer
     - 3 ``ring_clk``
     - 15.0 ns
   * - core reset state into the ring domain
     - 3 ``ring_clk``
     - 15.0 ns
   * - ring reset state into the core
     - 3 ``clk``
     - 2.8 ns
   * - sum
     -
     - 38.5 ns

Rounded up to whole ``ring_clk`` periods this is eight periods, 40 ns. The
chains of the two domains overlap when both resets are low, so the series sum
is more than either reset alone needs, and one length serves a reset of each
domain alone and both together.

A reset of one domain alone does the following (the outcome at the ports is in
the interface specification).

* Core reset. The tile in progress, the tile count, both copies of the
  configuration, the weights and the keys are lost. The slices clear their rows
  in 256 cycles from their own release and then return credits. The ring registers keep their values,
  and once the core is out of reset the ring side sends every scale and shift
  again, so both sides agree without a ring write.
* Ring reset. The ring registers return to their reset values and a crossing in
  flight is abandoned. The core keeps its copies and a tile in progress runs to
  its end. The ring registers and the core's copies differ until software
  writes the registers again.

In shift mode both resets are held high.

Scan
----

Each slice has 8 scan chains and the top has 4, twelve at the unit's ports.
Chain ``k`` (0 to 7) runs from ``scan_in[k]`` through slice 0 to slice 7 to
``scan_out[k]``, with a lockup latch at each slice boundary. The latch holds
the last bit of a slice for half a period. A difference in clock insertion
delay between neighbouring slices then cannot break the shift. Chains 8 to 11
are the top's, and one of them holds every ``ring_clk`` flop so that no chain
crosses between clocks.

In shift mode the tester drives both clock ports at 100 MHz. Every clock gate
takes ``scan_en`` on its test enable and is open while shifting. The RTL ties
the chain outputs of each level low, except that the top wires chains 0 to 7
from slice to slice, and the chains are stitched in the flow.

Inside a slice the chains are stitched again once the clock tree is built,
in the order of the tree: the flops of one leaf net together, then those
under the same buffer or clock gate, and the nearest branch next. A shift
path then joins two registers whose clocks share most of their path, so
that neither skew nor the derates on an unshared path come out of its hold
slack, and no lockup latch is needed inside a slice.

Slice floorplan
---------------

The slice core is sized from its area at 54% utilization and an aspect ratio
of 1:2.5. The table derives the core from the estimate of about 27,000 cells.
The flow sets the core explicitly from the routed area, because scan flops,
the clock tree and hold repair all come after synthesis. Cells, taps and
SRAMs of about 15,200 µm² give a core of 106.11 x 265.41 µm and a die of
110.43 x 269.73 µm, with a south band of 95 µm and 56 µm of channels (see
the run record of the slice closure).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - value
   * - SRAM area
     - 6 x 16.72 x 84 + 8.36 x 42
     - 8,778 µm²
   * - cell area
     - about 27,000 cells
     - about 4,500 µm²
   * - core area
     - (4,500 + 8,778) / 0.54
     - 24,590 µm²
   * - width
     - sqrt(24,590 / 2.5)
     - 99 µm
   * - height
     - 2.5 x 99.2
     - 248 µm
   * - macro band
     - two SRAMs of 84 µm and spacing
     - 170 µm
   * - south band
     - 248 - 170
     - 78 µm
   * - channel width
     - 99.2 - 3 x 16.72
     - 49 µm

The six 256x128 SRAMs (16.72 x 84 µm, all signal pins on the left edge on M4)
stand in three columns of two in the north 170 µm. The west column holds W0
and W1, mirrored so that their pins face east. The middle column holds R0 and
R1 and the east column R2 and R3, all with their pins facing west. The 49 µm
left over from the three columns make the two channels and the halos.

* The channel between the west and middle columns holds the MAC, which takes
  the weight pins on one side, and the row update of R0 and R1 on the other.
* The channel between the middle and east columns holds the row update of R2
  and R3. Their sums cross the middle column on M6, which the SRAMs leave free
  (they block M1 to M4).
* The south band holds the ingress, merge, pair queue, the readout registers,
  the key SRAM and the slice's pins. Its 78 µm leave about 75 µm below the
  macro halo.

Every slice port is on the south edge, facing the spine, and is registered
inside the slice.

The SRAMs need 50 ps hold on their inputs. Their clock pins are taken off
the tree while it is built, and each SRAM then gets a clock buffer of its own
beside its clock pin, fed from the ungated tree net whose arrival puts the
SRAM ahead of the registers' mean. Data launched by a register then arrives
at least the advance plus its clock-to-output after the SRAM's edge. Paths
out of an SRAM gain the advance and paths into one lose it. The tree's delays
shrink at FF, and the advance shrinks with them, to about 60% of its SS
value. We therefore aim at 100 ps at SS, which is about 60 ps at FF, where
the 50 ps hold and the 8 ps hold uncertainty bind. The flow reports each
SRAM's clock arrival against the register mean after the tree.

The branches behind the clock gates are balanced against the free
registers after the tree is built. A gate whose registers arrive early gets
buffers in series ahead of its clock pin, and a gate whose registers arrive
late is fed from an earlier net of the ungated tree, so that each branch's
mean moves toward the free registers' mean at SS. The run record of the
slice closure gives the spread that remains.

Unit floorplan
--------------

The eight slices sit in one row, slice 0 at the west, with 12 µm channels
between them. The spine runs below them across the full width, 148 rows
(40.0 µm) high, and about 9.5 µm past the row of slices at each end.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - quantity
     - derivation
     - value
   * - slice die
     - 54% utilization of the slice's measured final area, aspect 1:2.5
     - 111.9 x 273.3 µm
   * - width
     - 8 x 111.9 + 7 x 12 + 2 x 9.5 (ends) + 2 x 1.08 (edges) + 0.5 (snap
       slack)
     - 1,001 µm
   * - spine
     - 148 rows of 0.27 µm
     - 40.0 µm
   * - height
     - 40.0 + 273.3 rounded up to whole rows (313.5) + 2 x 1.08
     - 315.6 µm
   * - area
     - 1,000.9 x 315.6, at most 320,000 µm²
     - 315,900 µm²
   * - aspect ratio
     - 1,000.9 / 315.6
     - 3.17 : 1

The ends of the spine hold only what the ring ports and the supply need: the
ring and scan side pins in the height of the spine, the ring node's input
registers at the west end, ``ring_out``'s register and its reset gating at
the east end, and the supply straps. They are there for the aspect ratio.
Without them the unit is 981.9 µm wide, 3.11:1, at the floor of the band of
3.1 to 3.3 that the floorplan check allows.

Tracks
^^^^^^

The slices own M1 to M6 and the top's only layer above them, M7, is vertical.
Every horizontal wire of the top therefore runs in the spine, on M2, M4 and
M6. The global router derates every layer by 10%, set before global routing
in place of the platform's 25% (see the run records of the routed top).

.. list-table:: Horizontal tracks in a spine of 148 rows
   :header-rows: 1
   :widths: 12 38 16 16 18

   * - layer
     - pitch
     - tracks
     - free of supply
     - after derating
   * - M2
     - 7 tracks a row of 0.27 µm, one under the rail
     - 888
     - 888
     - 799
   * - M4
     - 48 nm
     - 832
     - 832
     - 749
   * - M6
     - 64 nm, supply straps take 12 of 84 tracks every 5.4 µm
     - 624
     - 535
     - 482

The long wires ride M4 and M6, and M2 serves mostly the pin access and local
wiring of the top's cells. In the west half the ECO's reserve of 150 M6
tracks leaves 1,081 tracks of M4 and M6, and east of the centre all 1,231
are open.

Cross-section
^^^^^^^^^^^^^

With the chains every cross-section carries one copy of each bus. The table
gives the wires at four cuts, counted from the RTL netlist with each stage in
its region (see the run record of the spine count): just west of the parent
pins (x about 415 µm), in the channel between slices 1 and 2 (x about
252 µm), over slice 5 (x about 700 µm) and in the channel between slices 5
and 6 (x about 750 µm).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - wires
     - x 415 µm
     - x 252 µm
     - x 700 µm
     - x 750 µm
   * - parent beats (valid, last, 160 data bits)
     - 162
     - 162
     - 162
     - 162
   * - load commands (valid and select of each slice beyond, kind, 10
       address and 64 data bits)
     - 82
     - 80
     - 80
     - 80
   * - read requests (valid of each slice beyond, row, group)
     - 13
     - 12
     - 12
     - 12
   * - readout word and its valid
     - 129
     - 129
     - 129
     - 129
   * - ``par_credit``, ``ld_credit``, ``rd_done`` of the slices beyond
     - 12
     - 6
     - 9
     - 6
   * - ring, configuration crossing
     - 60
     - 60
     - 30
     - 30
   * - core reset, scan enable, scan chains
     - 2
     - 10
     - 18
     - 10
   * - base output bus, from the output register to the pins beyond
     -
     -
     - 81
     -
   * - total
     - 460
     - 459
     - 521
     - 429
   * - M6 tracks kept free for the output route of the ECO
     - 150
     - 150
     -
     -

The long wires take at most 460 of the 1,081 M4 and M6 tracks that the
reserve leaves in the west half (43%), and at most 592 of the 1,231 east of
the centre (48%, at x about 600 µm, where the whole base output bus runs
beside the chains). With the quarter points the west cuts carried 655 and 618
wires, and the busiest cut, over slice 2 between the quarter point and the
centre, carried 999. Spines of 28 and 40 µm overflowed with that
distribution, and only a spine of 60 µm routed.

The ring and configuration wires count 60 in the west half because the
reset gating of ``ring_out`` is still in the ring node in the RTL. Placed
beside the ``ring_out`` register at the east end, as below, it leaves 40.

Between x about 440 and 560 µm the count rises to about 1,200 (see the run
record). There the parent pins and their skid buffer, the head of the buffer
on its way to both stages 1, the readout word of the east half on its way
to the requantizer, and the requantizer's own wiring share the spine. How
many of these wires the placer keeps short (the skid over its pins, each
channel's scale and shift beside its lane) is settled only by a trial
placement and global route of the chains, which has not been run.

Placement
^^^^^^^^^

The floorplan finds each stage's cells by instance name. Every stage is one
instance of a stage module, and ``s`` is the slice at whose pins it stands.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - instance
     - region
   * - ``u_parent_broadcast/gen_stage[s].u_stage``
     - under the parent pins of slice ``s`` (1 to 6)
   * - ``u_load_dist/gen_stage[s].u_stage``
     - under the load pins of slice ``s``
   * - ``u_readout/gen_stage[s].u_stage``
     - under the readout pins of slice ``s``
   * - ``u_spine_reset/gen_stage[s]``
     - under the ``rst_n`` pin of slice ``s``
   * - ``u_parent_broadcast/gen_stage[3].u_stage`` and ``[4]``, register
       ``valid`` only
     - centre region
   * - ``u_out_stage``, registers ``out_row`` and ``out_full`` and the gate
       of ``out_valid``
     - output region, x 484 to 517 µm over the spine's height
   * - ``u_requant/gen_lane[0]``, ``[1]``, ``gen_coefficients[0]``,
       ``[1]``
     - west requantizer band, x about 400 to 465 µm
   * - ``u_requant/gen_lane[2]``, ``[3]``, ``gen_coefficients[2]``,
       ``[3]``
     - east requantizer band, x about 535 to 600 µm
   * - ``u_cdc``, registers ``held_index`` and ``held_data``
     - centre region
   * - ``u_cdc``, registers ``received_scale[c]`` and ``received_shift[c]``
     - the band of the lane that serves channel ``c`` (lane ``c`` mod 4)

The stages at slices 1 and 6 also drive slices 0 and 7 and hold their credit
and ``rd_done`` registers. Each stage's registers stand in the rows nearest
the slices, and the floorplan query matches the instance path with the
generate index escaped (``gen_stage\[3\]``).

* The parent and load pins enter at the centre, around ``clk`` (x about
  500 µm), parent to the west (x about 422 to 500 µm) and load to the east
  (x about 502 to 534 µm). The parent skid buffer stands over the parent
  pins, so the pins' wires stay short and vertical.
* The centre region, 35 µm either way of ``clk``, holds the credit counters
  and the send decision with the valid registers of both parent stages 1,
  the load issue logic and its command register, the readout schedule, the
  tile control and the output stage's row slots.
* The output register (145 flops) and the gate of ``out_valid`` have a
  region of their own at x 484 to 517 µm, inside the centre region. Every
  output pin of both revisions is then within about 255 µm of them: the far
  end of the base group (``out_data[143]`` at x about 739 µm) and the near
  end of the ECO group (``out_valid`` and ``out_ready`` at x about 262 µm).
  The ECO may not move a register, so the base placement must put them
  there (finding SC3).
* A west-half slice has its readout pins at its east end and an east-half
  slice (mirrored) at its west end, so the word chain's registers face the
  centre.
* The requantizer has about 2,050 µm² of cells (a generic mapping of its RTL
  to the kit's RVT cells, before repair), about half of the top. Its four
  lanes are split two on each side of the centre region, lanes 0 and 1 west
  (x about 400 to 465 µm) and lanes 2 and 3 east (x about 535 to 600 µm),
  each pair with its coefficient copies, its 64 bits of the input word and
  its channels' scales and shifts. The widest stage boundary of the lanes
  (eight 16-bit byte products in each lane, 536 wires with their shifts)
  then divides between the bands, about 270 wires in each, where one band
  of 130 µm east of the centre took all of it (finding SC2). The lanes' last
  stages face the output region. Whether either band's cut fits its tracks
  is shown only by the trial placement and global route.
* The ring node sits at the west end with ``ring_clk``, ``ring_rst_n`` and
  ``ring_in``. The configuration crossing's held registers stand at the
  centre, so that the ring side's 5 ns period covers the long run from the
  ring node, and the held word then reaches each core copy (beside its
  lane's own copy in the requantizer bands) within the crossing's 943 ps
  maximum delay. ``ring_out`` is driven from a
  register at the east end, and its reset gating sits beside that register,
  not in the ring node, so its 10 wires cross the spine once.

The output pins sit at the inner end of the east third (x about 669 to
739 µm) in the base revision and at the inner end of the west third (x about
262 to 332 µm) after the ECO, at a pitch of 10 M5 tracks (0.48 µm), as the
parent bus. No output pin is then more than about 255 µm from the output
registers in either revision, so the ECO moves the bus without moving a
register or touching the clock tree. Within each bus the handshake pins come
first and data bits rise from west to east, in the feature scratchpad's pin
order.

The path from ``out_ready`` to the output register's hold enable is the one
input path without a register at its pin. It runs at most about 255 µm with a
fan-out of 145 and must fit 943 - 377 - 28 = 538 ps in the base revision and
943 - 472 - 28 = 443 ps after the ECO. The ECO's route runs on M6 with strong
repeaters in the tracks kept free.

Power grid
----------

* Slice. M1 and M2 rails, M5 and M6 straps, with straps over the SRAMs' M4
  supply pins. Supply pins on M6. Signals on M1 to M6.
* Top. M7 straps over the whole unit, joined to the slices' M6 pins. Supply
  pins on M7. Signals on M1 to M7.

The static IR drop limit is 3% of the supply, and the drops of the two levels
add. The top carries the current of the whole unit from its sources to the
slices and gets 2.0%, and the slice, which carries only its own current,
gets 1.0%. Each 256x128 SRAM counts 1.4 mW and the 256x32 SRAM 0.6 mW in
total, which is 9.0 mW per slice and 72 mW for the unit. Cell
power comes from the activity of the workload run.

We take the NPU's M8 straps as 20 µm apart. The top's sources are the
crossings of those straps with the unit's M7 straps.

Timing budgets
--------------

The partition budget gives 55% of the period outside the slice and 45%
inside, in both directions. Every slice port is constrained with 519 ps
outside, which leaves 424 ps inside before the 28 ps uncertainty. The unit's
port budgets are listed in the integration notes.

Each slice port has its buffer on the core edge beside its pin, and every
slice output is built to drive 40 fF beyond its pin. The top's wire reached
37.3 fF on one readout word bit of slice 0 in the routed base revision of
commit ed6b12c, so the 40 fF cover it with the stage's pins. The slice's view
gives each output that load as its limit, and the top's repair keeps its own
wire and pins within it. A port buffer placed beside its logic, not at the
pin, leaves the top's load behind the slice's own wire, whose resistance the
view cannot show.

With the chains the top's side of every slice port is short. A stage register
drives its own slice's inputs over a few microns, through the load's steering
multiplexer at most, and a slice's readout word passes one AND-OR gate into
its stage's word register. Slices 0 and 7 are the exception: stage 3 drives
their inputs, ``rst_n`` included, and takes their outputs over about 124 µm,
well inside the 519 ps. The quarter points had up to about 200 µm there, and
the load bus into slice 3 was the worst path of the first routed top. Paths
from one stage to the next are about 124 µm long and have a whole period,
stage 1 is at most about 195 µm from the parent skid buffer, and the valid
registers of both stages 1, which stand at the centre, reach slices 3 and 4
and stages 2 over about 110 µm.

The credit return is the one long path of the chains. Its wire, the
all-slices check, the send and the send's fan-out (skid buffer control, credit
counters, both stage-1 valid registers, about 80 loads) share one period,
915 ps after the uncertainty. The farthest credit registers, those of slices 0
and 7 in stage 3, stand at the pins of slices 1 and 6, about 360 µm from the
send logic, and the send reaches the skid buffer's control about 40 µm beyond
it. The table estimates the path of slice 7 at the rate of finding R8 of the
design review (438 µm in 450 ps on M4). The placement's timing of ``tcu``
replaces these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - estimate
   * - clock to output of the credit register
     - 50 ps
   * - wire to the centre, about 360 µm on M4
     - 370 ps
   * - OR with the count, eight-input AND, AND with the skid's head
     - 60 ps
   * - send buffered to about 80 loads over about 40 µm
     - 90 ps
   * - setup and clock skew
     - 60 ps
   * - total, against 915 ps
     - 630 ps

The credit wires go on M6 with strong repeaters, which is faster than M4. A
register added on this path costs slices 0, 1, 6 and 7 their full broadcast
rate (see Spine chains).

Cells use three threshold flavours.

* LVT is the base flavour, for registers and clock buffers.
* SLVT is kept for critical paths and must stay at most 25% of cells.
* RVT serves hold buffers and logic that is not critical.

ECO revision
------------

The feature scratchpad's floorplan revision moves the output bus to the west
third of the south edge, in the same order, and tightens the parent and
output budgets to 472 ps and the load budget to 425 ps. Because it awaits the
neighbour's approval, both revisions are delivered.

The ECO is a script on the routed base database. It moves the output pins,
removes the repeaters of the east route, buffers the new route and repairs
timing, within these limits.

* The clock tree is frozen. No clock buffer or gate is added, sized or moved.
* At most 800 cells of the top and 300 of the slice are added or moved.
* A new flop joins an existing clock leaf and an existing scan chain.
* The result is proved equivalent to the unchanged RTL and signed off again.

The base revision stays buildable as it is.

References
----------

.. [Course] 计算机的算数运算 (course notes on computer arithmetic),
   section 3.2 加法和减法, section 3.3 乘法 and section 3.5 浮点数.

.. [Exam] 408 计算机组成原理高频考点精讲:运算电路(Arithmetic Logic Circuits)
   (exam notes on arithmetic circuits), part 二 section 3
   先行进位加法器, section 4(3) 四大条件状态标志位生成逻辑 and section 5
   定点乘法运算电路, part 四 section 2(1) 单符号位进位异或检测电路.

.. [Book] 计算机算术经典巨作:从补码、超前进位到IEEE 754与FMA实战 (overview of
   the book Computer Arithmetic), section 4.2 舍入和异常.
