Interface of the TCU
====================

This note gives what is seen at the ports and the ring registers of ``tcu``
and at the ports of ``tcu_slice``. It is the reference for the testbench
and for the integration of the unit. The function itself (merge, products,
row accumulation and requantization) is described in the specification; the
rules that decide the value of each output row are repeated here only where
they meet the ports.

Conventions
-----------

* Every transfer on a valid/ready port happens at a rising edge of ``clk`` at
  which both ``valid`` and ``ready`` are high. A source must not lower
  ``valid`` or change its data before the transfer, and ``valid`` must not
  wait for ``ready``.
* Bits are numbered from 0 at the least significant end. Signed values are
  two's complement.
* A cycle is one period of ``clk`` unless ``ring_clk`` is named.

Ports of ``tcu``
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 943 ps (1.06 GHz) in functional mode
   * - ``rst_n``
     - in
     - async
     - core reset, active low (see Resets)
   * - ``par_valid``
     - in
     - ``clk``
     - a parent beat or an end beat is offered
   * - ``par_ready``
     - out
     - ``clk``
     - the beat is taken at this edge
   * - ``par_last``
     - in
     - ``clk``
     - the beat ends a pass and carries no parent
   * - ``par_data[159:0]``
     - in
     - ``clk``
     - ``[31:0]`` parent key, ``[159:32]`` features, channel ``c`` at
       ``[32+8c+7:32+8c]`` (INT8)
   * - ``ld_valid``
     - in
     - ``clk``
     - a load word is offered
   * - ``ld_ready``
     - out
     - ``clk``
     - the word is taken at this edge
   * - ``ld_data[63:0]``
     - in
     - ``clk``
     - load header or load data word
   * - ``out_valid``
     - out
     - ``clk``
     - an output row is offered
   * - ``out_ready``
     - in
     - ``clk``
     - the row is taken at this edge
   * - ``out_data[143:0]``
     - out
     - ``clk``
     - output row (see Output rows)
   * - ``ring_clk``
     - in
     -
     - ring clock, 5 ns (200 MHz), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in[9:0]``
     - in
     - ``ring_clk``
     - flit from the previous ring node
   * - ``ring_out[9:0]``
     - out
     - ``ring_clk``
     - flit to the next ring node
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional mode
   * - ``scan_in[11:0]``
     - in
     -
     - scan chain inputs; chains 0 to 7 run through the slices
   * - ``scan_out[11:0]``
     - out
     -
     - scan chain outputs

Key format
----------

A key is ``{z[9:0], y[10:0], x[10:0]}``, with ``x`` in bits ``[10:0]``, ``y``
in ``[21:11]`` and ``z`` in ``[31:22]``. Keys compare as unsigned 32-bit
numbers, which orders them by ``z``, then ``y``, then ``x``.

A parent at ``(pz, py, px)`` has the children ``(2pz+dz-1, 2py+dy-1,
2px+dx-1)`` for ``dz, dy, dx`` in 0 to 2. A child whose coordinate is below
zero or above the largest value of its field (1023 for ``z``, 2047 for ``y``
and ``x``) does not exist and takes part in nothing.

Tile sequence
-------------

A tile is one key list followed by nine passes of the parent list, and ends
when its last output row has been read out. The unit moves through three
phases, driven only by what it receives on the load and parent ports.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - phase
     - ports open
     - ends when
   * - load
     - ``ld_ready`` can be high, ``par_ready`` is low
     - a key list has been taken and written in every slice
   * - passes
     - ``par_ready`` can be high, ``ld_ready`` is low
     - the ninth end beat has been taken
   * - drain and readout
     - both low
     - the tile's last row has been read from its slice and gathered

The unit starts in the load phase after a core reset. Any number of weight
loads can come before the key list. A key list closes the load phase. Loads
that the user offers later, including the weights for the next tile, wait at
the port until the tile's last row has been read. Parent beats offered during
the load phase wait until the key list is written in all eight slices.

The order of the two ports is therefore free for the user: a tile can be sent
as three independent streams (loads, parents, output) and the unit keeps
every weight and key write out of a tile in progress and every parent out of
a key list in progress.

Load port
---------

A load transfer is one header word followed by its data words.

.. list-table:: Load header
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - ``[1:0]``
     - target: 0 weights, 1 keys, 2 and 3 reserved
   * - ``[12:4]``
     - weights: first 128-bit unit (0 to 511)
   * - ``[25:16]``
     - weights: number of 128-bit units (0 to 512)
   * - ``[43:32]``
     - keys: number of keys ``n`` (0 to 2048)
   * - others, and the fields of the other target
     - ignored

A weight load is followed by two data words for each 128-bit unit, low half
first. Unit ``u`` is the half ``u[0]`` (0: ``[127:0]``, 1: ``[255:128]``) of
the 256-bit weight word at address ``u[8:1]``. Units past 511 wrap to 0. A
weight load goes to all eight slices, which hold the same weights.

A key load is followed by ``ceil(n/2)`` data words, key ``2i`` in
``[31:0]`` and key ``2i+1`` in ``[63:32]`` of word ``i``. When ``n`` is odd,
the upper half of the last word is ignored. The keys must be strictly
increasing. A list with repeated or falling keys is taken and the tile runs to
its end, but its rows are not specified. A list with ``n = 0`` gives a tile
with no output rows.

A header with a reserved target has no data words and changes nothing.

Weight layout
^^^^^^^^^^^^^

The weights of offset ``o = 9dz + 3dy + dx`` are the eight 256-bit words at
addresses ``8o`` to ``8o+7``. In word ``8o+w``, byte ``16j + i`` (bits
``[128j+8i+7:128j+8i]``) is the INT8 weight from input channel ``i`` to output
channel ``2w+j``. Addresses 216 to 255 are not read.

Key deal
^^^^^^^^

Key ``k`` of the list (``k`` from 0) is written to slice ``(k + r + p) mod
8``, row ``r = k div 8``, where ``p`` is the parity of the set bits of
``k div 16`` (1 when ``k div 16`` has an odd number of ones). Each group of
eight keys therefore fills one row in all eight slices. This gives every
slice the same share of even and odd ``x`` positions on dense tiles with
lines of 8, 16 or 32 keys, where a deal by ``k mod 8`` gives one slice twice
the pairs of its neighbour.

.. list-table:: Deal of the first keys
   :header-rows: 1
   :widths: 20 20 60

   * - keys
     - row
     - slices
   * - 0 to 7
     - 0
     - 0, 1, 2, 3, 4, 5, 6, 7
   * - 8 to 15
     - 1
     - 1, 2, 3, 4, 5, 6, 7, 0
   * - 16 to 23
     - 2
     - 3, 4, 5, 6, 7, 0, 1, 2
   * - 24 to 31
     - 3
     - 4, 5, 6, 7, 0, 1, 2, 3
   * - 2040 to 2047
     - 255
     - 0, 1, 2, 3, 4, 5, 6, 7

The key index of row ``r`` of slice ``s`` is ``8r + ((s - r - p) mod 8)``,
with ``p`` the parity of the set bits of ``r div 2``. Output rows carry this
index in ``out_data[138:128]``.

Weights and keys are undefined after a core reset and must be loaded again.

Parent port
-----------

Each pass is the tile's parent list followed by one end beat (``par_last``
high). The data of an end beat is ignored. An empty pass is one end beat.
Passes come in the order ``(dz, dy)`` = (0,0), (0,1), (0,2), (1,0) ... (2,2).
Parent keys must not fall within a pass. A key may repeat, and every copy
contributes again. Different passes may carry different parent lists.

A pair is a parent and one of its children for the pass's ``(dz, dy)`` that
is in the tile's key list. For each pair the sixteen sums ``s[co] = sum over
ci of W[o][co][ci] * f[ci]`` are added into the child's row with signed
32-bit saturation. Additions into one row are made in the order of the
passes, and within a pass in the order of the parents. Sums into different
rows are independent, so no other order matters. Saturation is sticky only
as arithmetic makes it: a row at the largest value stays there for positive
sums and moves down for negative ones.

Output rows
-----------

After the ninth end beat, and once every pair of the tile has reached its
row, the unit sends one output row for each key of the list, in key order,
one row every four cycles while ``out_ready`` is high. Rows held by a stall
can then leave on consecutive cycles. Rows of keys that had no pair are sent
with all channels zero (requantized from zero).

.. list-table:: Output row ``out_data``
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - ``[127:0]``
     - channel ``c`` at ``[8c+7:8c]``, INT8
   * - ``[138:128]``
     - key index ``k`` in the tile's list
   * - ``[139]``
     - last row of the tile
   * - ``[140]``
     - some channel of this row was clipped to the INT8 range
   * - ``[143:141]``
     - tile count modulo 8, 0 for the first tile after a core reset

Each channel ``c`` of row ``k`` is ``clip8(rne(acc * scale[c], shift[c]))``,
where ``acc`` is the row's INT32 sum, ``scale[c]`` is unsigned 16-bit,
``shift[c]`` is 0 to 63, ``rne(v, s)`` divides ``v`` by ``2^s`` and rounds to
the nearest integer, ties to the even one, and ``clip8`` limits to -128 to
127. The scales and shifts are those held by the unit when the tile's first
parent or end beat was taken (see Configuration).

``out_data`` holds its value while ``out_valid`` is high and ``out_ready`` is
low. ``out_ready`` may change in any cycle, and each row is sent exactly once.

Ring
----

The ring carries 10-bit flits, one for each rising edge of ``ring_clk``. Bits
``[9:8]`` give the kind of flit.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``[9:8]``
     - kind
     - ``[7:0]``
   * - 0
     - idle
     - 0
   * - 1
     - request header
     - ``[7:4]`` node, ``[3]`` write, ``[2:0]`` 0
   * - 2
     - response header
     - as the request
   * - 3
     - payload
     - one byte

A request is four flits: the header, then payloads with the register address,
the data bits ``[7:0]`` and the data bits ``[15:8]``. A read request carries
any data. The TCU is node 0.

A request for node 0 leaves the TCU as a response of the same length: the
header with kind 2, the address, and the register's value after the request
(for a write, the written value as the register holds it, with bits that the
register lacks read as 0). Every other flit, including requests for other
nodes and all responses, leaves unchanged. A request header or a response
header that arrives before a request's fourth flit ends that request, which
then writes nothing. Its flits that have already left stay as they were sent.
A request header that ends another request starts its own request, which is
served as usual. Idle flits inside a request pass and do not end it.

A flit sampled on ``ring_in`` at a rising edge of ``ring_clk`` appears on
``ring_out`` after the next rising edge, so that the following node samples
it two edges after the TCU did.

Ring registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - address
     - name
     - reset
     - meaning
   * - 0x00 to 0x0F
     - ``SCALE[c]``
     - 0x0001
     - unsigned 16-bit scale of output channel ``c``
   * - 0x10 to 0x1F
     - ``SHIFT[c]``
     - 0x0000
     - right shift of channel ``c``, bits ``[5:0]``
   * - 0x20
     - ``STATUS``
     - 0x0000
     - read only: ``[0]`` synced, ``[1]`` core in reset
   * - 0x21
     - ``ID``
     - 0x7C01
     - read only
   * - others
     -
     -
     - read as 0, writes are ignored

Configuration
^^^^^^^^^^^^^

The scales and shifts are written in the ring domain and cross to the core
one register at a time. ``STATUS[0]`` (synced) is 1 when no written value is
waiting to cross and the core is out of reset. It falls in the cycle after a
write to a ``SCALE`` or ``SHIFT`` register and rises once that value, and any
written after it, has reached the core's received copy. A crossing takes at most 12
``ring_clk`` cycles for each register written.

The core keeps two copies: the received copy, which the crossing updates, and
the active copy, which the requantizer uses. The received copy is copied to
the active copy when a tile's first parent or end beat is taken. A tile
therefore uses, from its first output row to its last, the values that had
crossed before its first beat was taken. A write that crosses during a tile
applies from the next tile. To apply a write to a given tile, wait for
``STATUS[0]`` before its first beat is sent.

Resets
------

Both resets are asserted and released synchronously to their own clock: each
passes a two-stage synchronizer, and the synchronized reset alone drives the
domain's logic and the gating of its ports. Each reset must be held low for at
least 40 ns (eight ``ring_clk`` periods) with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - outcome
   * - ``rst_n`` low
     - From the second rising edge of ``clk`` after ``rst_n`` falls,
       ``par_ready``, ``ld_ready`` and ``out_valid`` are low and the core is in
       reset. A transfer completed at or before that edge belongs to the
       abandoned tile. The tile in progress and the tile count are lost, the
       received and active configuration return to the reset values, and the
       weights and keys are undefined.
   * - ``rst_n`` released
     - The core leaves reset at the second or third rising edge of ``clk``
       after ``rst_n`` rises, clears all rows in 256 cycles (the slices
       start up to three cycles after the centre) and then opens the load
       port. The next tile needs weights and a key list.
       The ring side sees the core reset, and once the core is out of
       reset it sends every ``SCALE`` and ``SHIFT`` register again, so both
       sides agree without any ring write. ``STATUS[0]`` is 0 until then.
   * - ``ring_rst_n`` low
     - From the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls,
       the ring domain is in reset: ``ring_out`` carries idle flits and
       ``ring_in`` is not read. A crossing in flight is abandoned.
   * - ``ring_rst_n`` released
     - The ring domain leaves reset at the second or third rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises and processes flits sampled
       from the next edge on. The ring registers hold their reset values.
       The core keeps the configuration it holds (which may include the last
       write made before the reset), and a tile in progress is not disturbed.
       The two copies then differ until software writes the registers again.
   * - both low
     - Both domains reset. Once both are released the core uses the reset
       values and ``STATUS[0]`` becomes 1 after the core's registers have been
       sent.

A request on the ring whose header is sampled while the ring domain is in
reset is dropped with all its flits. The master must send idle flits for at
least three ``ring_clk`` cycles after releasing ``ring_rst_n``.

In ``shift`` mode both resets are held high.

Ports of ``tcu_slice``
----------------------

All slice ports are on its south edge and are registered inside the slice.
The reset is the core's synchronized reset, used synchronously.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock and synchronized reset
   * - ``par_valid``, ``par_last``, ``par_data[159:0]``
     - in
     - broadcast parent or end beat, one cycle each
   * - ``par_credit``
     - out
     - one-cycle pulse for each free entry of the parent queue (8 entries)
   * - ``ld_valid``, ``ld_kind[1:0]``, ``ld_addr[9:0]``, ``ld_data[63:0]``
     - in
     - load command: 0 weight half word (``ld_addr`` is the 64-bit unit:
       address ``[9:2]``, weight memory ``[1]``, upper half ``[0]``),
       1 key (``ld_addr[7:0]`` row, key in ``ld_data[31:0]``), 2 key count
       (``ld_data[8:0]``, 0 to 256, before the keys of a list); other bits
       are ignored
   * - ``ld_credit``
     - out
     - one-cycle pulse for each free entry of the load queue (4 entries),
       given once the command has been written
   * - ``rd_valid``, ``rd_row[7:0]``, ``rd_group[1:0]``
     - in
     - read request for channels ``4g`` to ``4g+3`` of a row; the word is
       cleared as it is read; one request a cycle at most, only after
       ``rd_done``
   * - ``rd_data_valid``, ``rd_data[127:0]``
     - out
     - the read word, channel ``4g+i`` at ``[32i+31:32i]``, three cycles after
       the request
   * - ``rd_done``
     - out
     - one-cycle pulse when the ninth end marker of a tile has left the row
       update. A parent that ends a pass early is that pass's end marker, so
       ``rd_done`` can come before the ninth end beat reaches the slice.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains 0 to 7 of this slice

After a reset the slice clears its 256 rows and then returns its parent and
load credits, one a cycle. The top starts with no credits and sends a parent
beat only when every slice has a credit, and a load command only when every
slice that it addresses has one. The weight halves of one 128-bit unit reach
the slice as two consecutive load commands, the low half first.

Timing at the slice ports
^^^^^^^^^^^^^^^^^^^^^^^^^

Every slice sees the same beats, load commands and read requests in the same
order as the others, but not in the same cycle, because the top passes them
from slice to slice along the spine. The table gives the cycle in which slice
``s`` sees each, counted from the cycle in which the top sends the beat,
issues the command or issues the request, and the cycle in which its reset
follows the core's. No slice relies on another slice's timing, and every
slice port keeps the protocol given above.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - slice
     - 0, 7
     - 1, 6
     - 2, 5
     - 3, 4
   * - ``par_valid``
     - 3
     - 3
     - 2
     - 1
   * - ``ld_valid``
     - 4
     - 4
     - 3
     - 2
   * - ``rd_valid``
     - 3
     - 3
     - 4
     - 5
   * - ``rd_data_valid`` (three cycles after ``rd_valid``)
     - 6
     - 6
     - 7
     - 8
   * - ``rst_n`` falls and rises, after the core's synchronized reset
     - 3
     - 3
     - 2
     - 1

* A ``par_credit`` or ``ld_credit`` pulse in cycle ``c`` is counted by the
  top in cycle ``c + 1``. A parent beat may use it in that cycle, and a load
  command in cycle ``c + 2``.
* The top sends each read request so that every word reaches the centre 9
  cycles after its request. A slice therefore gets at most one request a
  cycle, in the order of the key list.
* ``rd_done`` is taken into a register at the slice's pins and reaches the
  tile control in the cycle after.
* A slice enters and leaves reset together with the chain stage that drives
  its ports. A beat, command or request sent before the core's reset reaches
  the slice no later than the slice's reset.
