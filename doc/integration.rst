Integration notes
=================

The TCU is delivered to the NPU as one hard macro of 989.1 x 311.85 µm in
ASAP7. It contains eight copies of the slice and the top logic, routes
signals on M1 to M7 and has its supply pins on M7. Two revisions are
delivered, the base revision and the ECO revision, which differ only in the
place of the output bus, in the port budgets and in the cells of the
revision's ECO. The ports, registers, resets and tile sequence are given in
the interface specification.

The slice (layout of commit dbab37a), the base revision (layout of commit
ed6b12c) and the ECO revision routed on that base (revision of commit
de5b73e) each pass the sign-off command, and release 1.0 is commit cbaa5f9,
where sign-off's release run passes at all three. The unit is not signed
off as a whole, because flat timing finds slew misses at the readout stages
that the levels' sign-off does not see (see Open below). ``make handoff`` writes the views of the
slice and of both revisions from these layouts.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - view
     - contents
     - one for each
   * - GDS
     - layout of the unit with the slices merged in
     - revision
   * - LEF
     - abstract with size, pins and routing obstructions on M1 to M7
     - revision
   * - Liberty
     - timing model of the unit's ports, with the derates of the
       level that reads it already applied to the check arcs
     - revision, mode and corner (SS, TT, FF)
   * - netlist
     - Verilog of the top with eight ``tcu_slice`` instances, and of the
       slice
     - revision
   * - SPEF
     - parasitics of the top and of the slice
     - revision and corner
   * - SDC
     - clocks, port delays and exceptions
     - revision and mode (``func``, ``shift``)

The views are in ``build/handoff/tcu`` (base revision), ``build/handoff/tcu_eco``
(ECO revision) and ``build/handoff/tcu_slice``. Each Liberty view holds
the port timing of the layout at one corner, with each setup and hold
constraint a table over the data input's transition at 5, 10, 20 and
40 ps, and each data input is limited to 40 ps. The clock-to-output arcs
are written for a 15 ps edge at the clock port (30 ps in the views of the
release layouts). From commit 670944d each slice output is limited to
40 fF beyond its own capacitance, the load that the slice is built for. Held against flat timing
(``make check-views``), the slice's views agree within 5 ps at every port,
and each top revision's within 0.05 ps on every bus but ``scan_in`` and
``scan_out``, which reach the slices' scan chains and agree within 4.8 ps. Its clock-to-output
arcs come in pairs, a late one marked ``when : "clk"`` and an early one
marked ``when : "!clk"``, for a reader that derates cell delays by 1.05
late and 0.95 early. The SDC of each mode names the register that its
port budgets are taken from.

Setup is timed at SS (0.63 V, 100 °C) and hold at SS, TT and FF, with 5% OCV.
The SRAMs have a typical-only timing view, used with a 10% derate. Every
figure that includes an SRAM path is therefore an estimate. Flat timing of
the whole unit, with the slices' netlists and parasitics in one session,
meets setup and hold in both modes at every corner in both revisions:
setup +11.7 ps at SS and hold +5.4 ps at FF in the base, +0.7 ps and
+5.9 ps in the ECO revision (``make check-flat-timing``).

Pins
----

The bus pins are on M5 at a pitch of 0.48 µm, and the west and east pins on
M4. Within each bus the handshake pins come first and the data bits rise from
west to east, in the feature scratchpad's pin order. Positions are measured
from the unit's west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - group
     - pins
     - edge
     - position
   * - core clock, reset
     - ``clk``, ``rst_n``
     - south
     - x 494.6 and 495.0 µm
   * - parent
     - ``par_valid``, ``par_ready``, ``par_last``, ``par_data[159:0]``
     - south
     - x 415.8 to 493.6 µm
   * - load
     - ``ld_valid``, ``ld_ready``, ``ld_data[63:0]``
     - south
     - x 496.0 to 527.2 µm
   * - output, base
     - ``out_valid``, ``out_ready``, ``out_data[143:0]``
     - south
     - x 661.4 to 731.0 µm
   * - output, ECO
     - as in the base revision
     - south
     - x 258.1 to 327.7 µm
   * - ring in
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[9:0]``
     - west
     -
   * - ring out
     - ``ring_out[9:0]``
     - east
     -
   * - scan in
     - ``scan_en``, ``scan_in[11:0]``
     - west
     -
   * - scan out
     - ``scan_out[11:0]``
     - east
     -
   * - supply
     - ``VDD``, ``VSS``
     - top
     - M7 straps across the unit

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - ``func``
     - ``shift``
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

Both resets may be driven asynchronously. Each is synchronized inside the
unit for both assertion and release. The NPU must hold each reset low for at
least 40 ns with both clocks running, and must send idle flits on the ring
after releasing ``ring_rst_n`` as the interface specification requires.
After a core reset the unit needs its weights and a key list again. In
``shift`` mode both resets are held high.

Scan
----

The unit has twelve scan chains. ``scan_en`` is low in ``func`` mode and high
while shifting. Chains 0 to 7 each run through all eight slices, from slice 0
at the west to slice 7 at the east, with lockup latches between slices.
Chains 8 to 11 belong to the top, and chain 11 holds the flops clocked by
``ring_clk``, so the tester must pulse both clock ports while shifting. The
lengths below are those of the routed netlists (``make check-scan-shift``).
Chain 10 inverts once, since ASAP7's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - lockup latches
   * - 0 to 7
     - 7,168 each
     - 7 each
   * - 8 and 9
     - 2,266 each
     - 0
   * - 10
     - 2,267
     - 0
   * - 11 (``ring_clk``)
     - 452
     - 0

Port budgets
------------

Budgets are external delays, the same for inputs and outputs, against the
port's clock. Minimum external delays are 0. The time left inside the unit is
the period less the budget and the setup uncertainty (28 ps for ``clk``,
150 ps for ``ring_clk``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - base
     - ECO
     - inside, base
     - inside, ECO
   * - ``par_*``
     - 377 ps
     - 472 ps
     - 538 ps
     - 443 ps
   * - ``ld_*``
     - 330 ps
     - 425 ps
     - 585 ps
     - 490 ps
   * - ``out_*``
     - 377 ps
     - 472 ps
     - 538 ps
     - 443 ps
   * - ``ring_in``, ``ring_out``
     - 2.0 ns
     - 2.0 ns
     - 2.85 ns
     - 2.85 ns
   * - ``scan_in`` in ``func``
     - 94 ps
     - 94 ps
     - 821 ps
     - 821 ps
   * - ``scan_out`` in ``func``
     - 377 ps
     - 377 ps
     - 538 ps
     - 538 ps

Every port meets its budget in sign-off in both revisions. The ECO
revision's margins at SS are small: ``ld_valid`` +0.7 ps into the load
skid's count register, behind the base's hold buffers, ``out_full`` into
``out_valid`` +2.6 ps, ``par_last`` +5.6 ps into the parent skid's ready
register and ``out_ready`` +10.7 ps into the output stage's pointer logic.
Hold is met at every port in both revisions, by +5.9 ps at FF in the ECO
revision.

In the ECO revision each output runs from its register's gate to its port
buffer through a line of BUFx12f repeaters at most 80 µm apart, on the
spine's M6 tracks that the base kept free, and ``out_ready`` runs 254 µm on
M6 through four inverters (placed as INVx8, sized to INVx11 and INVx13 by
the repair), the last at the centre of the output stage's enable gates;
copies of those gates drive clusters of at most 16 loads
(``flow/tcu/eco_revision.tcl``, ``runs/top_eco_revision.rst``).

Every input of the three buses except ``out_ready`` is registered near its
pin, and every output leaves a register. ``out_ready`` drives the output
register's hold enable directly. Port timing assumes a ``BUFx4_ASAP7_75t_R``
driver on each input and a 5 fF load on each output.

Power
-----

The unit's supply pins are its M7 straps, which run north to south across
the whole unit. The NPU must provide its M8 straps for ``VDD`` and ``VSS``
across the unit, 20 µm apart, with vias to the unit's M7 straps at every
crossing. The unit's static IR drop budget of 3% of the supply is counted from
those crossings, 2.0% in the top and 1.0% in the slices. The drop in the
NPU's grid down to the M8 straps is outside the unit's budget.

The SRAMs draw 72 mW in all (9.0 mW per slice). The unit's cell power will be
given from the activity of the workload run.

What the NPU provides
---------------------

* M8 supply straps 20 µm apart across the unit, with vias to the unit's M7
  straps at every crossing, and no other routing on M1 to M7 over the unit.
* ``clk`` and ``ring_clk`` at the periods above, and both clock ports pulsed
  at 100 MHz in ``shift`` mode.
* Resets held low for at least 40 ns with both clocks running, and held high
  in ``shift`` mode.
* Port timing within the budgets of the revision in use, and the buses in the
  feature scratchpad's pin order at the positions above.

Open
----

* Flat, 32 input pins of the readout stages are over the 320 ps slew
  limit in both revisions (451.4 ps at SS). The slice's ``rd_data`` port
  buffers sit up to 153 µm from their pins, because the slice was built for
  5 fF on each output, and the top's wire adds up to 37 fF behind up to
  3 kΩ of the slice's own. The slice's views do not show this resistance,
  so neither the top's sign-off nor a reader of the slice's hand-off view
  sees these slews. A slice output of those layouts should not drive more
  than 5 fF outside the slice. From commit 670944d the slice's port buffers
  stand beside their pins and every output is built for 40 fF, which its
  view gives as the output's limit. The rebuilt slice passes sign-off, and
  the unit rebuilt on it has not yet been checked flat.
* The slice's view that the top was built with misses the 5 ps agreement
  with flat timing on 153 rows. It is the pessimistic side at the inputs
  (by up to 7.1 ps on hold), because it was written at 30 ps of clock
  transition, where the top's trunk gives 10 to 17 ps, and with scalar
  constraints at 5 and 40 ps of data transition. At the outputs it reads
  ``rd_data`` up to 9.1 ps late on hold, for the port wires above. Flat
  timing meets every one of these paths.
* In shift mode, sign-off times the unit with the slice's function-mode
  views.
* The unit's power is sign-off's figure from the workload's activity
  without cell delays, 149.4 mW in the base revision, with each slice
  counted at the 15.84 mW of its own run and glitch power left out.
