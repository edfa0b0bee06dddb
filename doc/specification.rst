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
     - skid buffer at the pins, two register stages to the slices (centre,
       then quarter points), sends a beat only when every slice holds a credit
   * - ``tcu_load_dist``
     - skid buffer at the pins, header decode, key deal, load commands and
       credits per slice
   * - ``tcu_tile_ctrl``
     - phase sequence, pass count, readout schedule
   * - ``tcu_readout``
     - pipelined gather of 128-bit row words along the spine
   * - ``tcu_requant``
     - four requantization lanes, five stages
   * - ``tcu_out_stage``
     - row packing and output skid buffer at the spine centre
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

Key ``k`` of the list is stored in slice ``(k + k div 8) mod 8`` at row
``k div 8``, as the interface specification gives it. Every group of eight
keys fills one row in all eight slices, and the group's first slice moves on
by one from each group to the next.

The rotation matters on dense tiles. In a dense run of parents, a child at odd
``x`` is a child of two parents and gets two pairs a pass, while a child at
even ``x`` gets one. A plain deal by ``k mod 8`` puts the odd ``x`` of a run
aligned to the groups into the odd slices, which then get twice the pairs of
the even ones, and the broadcast waits for them. With the rotation each slice
alternates between even and odd ``x`` from one group to the next.

The readout follows the same order. For row ``r`` the top reads slice
``r mod 8`` first and wraps around, and the key index of slice ``s``, row
``r`` is ``8r + ((s - r) mod 8)``.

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
dropped. After an end marker the merge walks ahead over the keys of planes
that the next pass cannot reach.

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
the offset ``o = 9dz + 3dy + dx`` (5 bits). The queue holds 11 pairs at 32
multipliers (8 at 24, 6 at 16), enough to cover the runs of parents without
pairs that the parent port still imposes. An end marker behind a queued pair
rides on that pair as a flag, and takes an entry only when the queue is
empty. Features are not shared between entries, because the rotated deal
puts keys of one slice at least seven apart in the list, so every pair of a
slice comes from a different parent. When the queue is full the merge stalls, and the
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

Readout and output
------------------

Readout starts when all eight slices have pulsed ``rd_done``. The top reads
the rows in key order, one 128-bit group word a cycle (four per row), and
passes each word to the four requantization lanes. A row therefore takes four
cycles, and the output stage packs it with its key index, last flag, clip flag
and tile count in the format of the interface specification. Keys past the
end of the list in the last group are not read.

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

Each reset must be held low for at least 40 ns with both clocks running, as
the interface specification requires. The length covers, in series, the
synchronizer of each domain and the crossing of each reset state to the other
domain. Each of the four takes at most three edges of its receiving clock (one
to sample, one through the second stage, and one for the logic behind it to
act).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - edges
     - worst case
   * - core reset synchronizer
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
     - 35.7 ns

Rounded up to whole ``ring_clk`` periods this is eight periods, 40 ns. The
chains of the two domains overlap when both resets are low, so the series sum
is more than either reset alone needs, and one length serves a reset of each
domain alone and both together.

A reset of one domain alone does the following (the outcome at the ports is in
the interface specification).

* Core reset. The tile in progress, the tile count, both copies of the
  configuration, the weights and the keys are lost. The slices clear their rows
  in 256 cycles and then return credits. The ring registers keep their values,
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
between them. The spine runs below them across the full width.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - value
   * - width
     - 8 x 106.3 + 7 x 12 + edges
     - 937 µm
   * - height
     - 259.4 + 40 (spine of 148 rows) + edges
     - 301 µm
   * - aspect ratio
     - 937 / 301
     - 3.11 : 1

The slices own M1 to M6 and the top's only layer above them, M7, is vertical.
Every horizontal wire of the top therefore runs in the spine, and its height
is set by the horizontal tracks (M2, M4, M6) and by the wiring of its own
cells. The busiest cross-section is just west of the centre.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - wires west of the centre
     - count
   * - parent beats (valid, last, 160 data bits)
     - 162
   * - load commands (valid, kind, address, 64 data bits)
     - 77
   * - read requests (valid, row, group)
     - 11
   * - readout words and their valid
     - 129
   * - credits and ``rd_done`` of four slices
     - 12
   * - ring, configuration crossing, resets, scan
     - about 40
   * - M6 tracks kept free for the output route of the ECO
     - 150
   * - total
     - about 580

A spine of 28 µm has 583 M4 tracks (48 nm pitch) and 437 M6 tracks (64 nm
pitch), and the long wires with the reserve take about 57% of them. The
top's own cells, however, are about 45,000 after synthesis (the requantizer
is half of them), not the 15,000 first estimated, and they gather around the
centre, where the buses meet the requantizer. With a spine of 28 µm global
routing overflowed there (see the run records), so the spine is 148 rows
(40 µm) and the top is placed at a density of 0.40. East of the centre the
output bus (146 wires) takes the place of the reserve in the base revision.

The parent and load pins enter at the centre, around ``clk``, parent to the
west and load to the east. The broadcast registers sit at the centre and at
the quarter points, and the readout gathers toward the centre, where the
requantizer and the output stage sit. The output pins sit at the inner end of
the east third (x about 590 to 700 µm) in the base revision and at the inner
end of the west third (x about 180 to 290 µm) after the ECO. No output pin is
then more than about 260 µm from the output registers in either revision, so
the ECO moves the bus without moving a register or touching the clock tree.
Within each bus the handshake pins come first and data bits rise from west to
east, in the feature scratchpad's pin order. The ring node sits at the west
end with ``ring_clk``, ``ring_rst_n`` and ``ring_in``, and ``ring_out`` is
driven from a register at the east end.

The path from ``out_ready`` to the output register's hold enable is the one
input path without a register at its pin. It runs at most about 260 µm with a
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
