Top placement
=============

The top was placed with the slice as a hardened macro (abstract LEF and
Liberty written one corner a session from the placed slice), eight slices in
one row with 11.95 um channels, and the spine of 104 rows (28.1 um) along
the south edge (``make top-place``, 4 threads). The die is 918.5 x 283.8 um
(aspect 3.24). The spine's standard cells fill 27% of its rows.

First placements
----------------

On the RTL of commit 384a20a, placement missed setup by 144 ps. Every one of
the ten worst paths ended in the requantizer's products.

::

   1  -138.4  31 stages  u_requant/factor[1] -> u_requant/gen_lane[0].product1[21]   RTL logic (24 gates)
   2  -137.2  32 stages  u_requant/factor[1] -> u_requant/gen_lane[0].product2[21]   RTL logic (24 gates)

Each lane formed four 8 x 16 products of the accumulator bytes with the
scale in one stage, and the next stage summed them and shifted by whole
bytes. We split the requantizer into five stages, none deeper than one
8 x 8 multiply (commit ffcc7d9). The next placement then missed by 96 ps
into the broadcast's valid registers, through the eight-way credit AND
across the spine and the wide fan-out of the send signal. That check is now
registered from the next credit counts (commit c655a4e), which gives the
same value a cycle later.

After the fixes
---------------

::

   setup WNS -22.8 ps, TNS -260.2 ps, 46 violating endpoints
   1  -22.8   9 stages  u_parent_broadcast/slice_data[106] -> scan_out[8]     pin distance (680 um)
   2  -17.4  11 stages  u_core_reset/rst_n_out -> u_cdc/received_scale[113]  fan-out (95 loads)
   6  -14.0   9 stages  u_requant/out_group[0] -> u_out_stage/slot_word[2][54]  fan-out (34 loads)

.. list-table::
   :header-rows: 1

   * - figure
     - 384a20a
     - c655a4e
   * - WNS at SS (ps)
     - -144.5
     - -22.8
   * - TNS (ps)
     - -34,161
     - -260
   * - violating endpoints
     - 624
     - 46

The remaining misses are within the 47 ps bound. The worst is a scan chain
end at the east edge, timed in the flow by the functional budget because the
flow leaves ``scan_en`` free. The next are the core reset's fan-out of 95
loads across 565 um to the configuration registers. Both are open.

Port paths at placement all had positive slack (worst: ``par_ready`` +48 ps,
``out_ready`` to the output register +55 ps over 144 um, ``out_data``
+78 ps).

The synthesized top has 44,282 cells against a planned 30,000, within the
1.5 times that sign-off allows but close to it. The four requantizer lanes
(32 x 16 products, 48-bit rounding shift) are about half of it.

Not run: global routing of the top, clock tree, timing with extracted
parasitics, and ``scripts/check_top_floorplan.tcl`` on the final
placement.
