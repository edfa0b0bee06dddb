Slice placement
===============

The slice was taken through synthesis, scan flop swap, floorplan, power grid,
global placement with stitched chains, repair and detailed placement
(``make slice-place``, 8 threads, about 8 minutes from RTL).

First placement
---------------

On the RTL of commit 8b0d281 the placed slice met setup at the slow corner
with ideal clocks.

::

   setup at slow: WNS 47.9 ps, TNS 0.0 ps, 0 failing endpoints
   hold at fast (ideal clocks): WNS -15.1 ps
   47.9  19  u_mac -> u_mac  u_mac.lane_feature[108] -> u_mac.g_product[13].g_lane.value[15]
   53.0  19  u_mac -> u_mac  ...g_group[1].g_used.value[12] -> u_mac.g_channel[8].accumulator[18]

Every one of the ten worst paths was inside the MAC: a whole 8 x 8 multiply
in one stage, and the group sums with the accumulation in one stage. Global
routing of that placement showed no overflow (M2 18%, M3 35%, M4 5%, M5 12%,
M6 3% of capacity), so no placement blockage was added in the channels.

After the throughput change
---------------------------

The throughput change (commit 016518d) added the parent filter and the
merge look-ahead, and 1,137 flops. The slice still meets setup.

::

   setup at slow: WNS 17.1 ps, TNS 0.0 ps, 0 failing endpoints
   hold at fast (ideal clocks): WNS -15.3 ps
   u_row_update.old_row[64] -> u_row_update.new_row[78]   (saturating add)

.. list-table::
   :header-rows: 1

   * - figure
     - 8b0d281
     - 016518d
   * - WNS at SS (ps)
     - +47.9
     - +17.1
   * - cells, taps aside
     - 33,953
     - 37,843
   * - scan flops
     - 5,889
     - 7,026
   * - core (um)
     - 99.63 x 248.94
     - 101.90 x 254.61
   * - utilization (cells, taps, SRAMs)
     - 56.3%
     - 56.5%
   * - SLVT share
     - 11.2%
     - 10.5%

The core is sized from the synthesized area at 54% and aspect 2.5, and the
placed utilization comes out 2.5 points higher because repair adds cells.
The hold misses of -15 ps are on the write data of ``u_weight0``, whose 50 ps
hold is met by the SRAM clock advance and hold repair after the clock tree.

Checks run on the placed slice: ``scripts/check_floorplan.tcl`` (passed on
both placements; failed as intended on a copy with ``u_row2`` moved 10 um and
on a configuration with ``MAX_ROUTING_LAYER = M7``) and ``signoff run
--early`` (SIGNOFF PARTIAL, every early check passed). Not run: clock tree,
routing, and timing with extracted parasitics.
