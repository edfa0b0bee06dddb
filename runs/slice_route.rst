Slice route and first sign-off run
==================================

The slice of commit 8a474e0 (11-entry pair queue) went from the tree
(:doc:`slice_cts`) through global and detailed routing to GDS with
``make slice-final`` at 8 threads. Global routing had no overflow (M3 at
36% of its capacity, the most used layer), and detailed routing ended with
no violations after 37 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:13:08, elapsed time = 00:36:54, memory = 15774.17 (MB)

The whole ``signoff run signoff/tcu_slice.toml`` then ran on that database
at 3 jobs (about 35 minutes), with the RTL of commit 65d99a9 beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +10.3 / +98.1 / +142.8 ps
   * - hold slack, func FF / TT / SS
     - +7.3 / +18.0 / +28.2 ps
   * - setup slack, shift SS
     - +6.42 ns
   * - clock latency, skew, slew (SS)
     - 311 ps, 64 ps, 48 ps
   * - port skew
     - 38 ps
   * - power (workload, TT)
     - 15.8 mW, of which SRAMs 9.15 mW
   * - IR drop
     - 0.32% (2.3 mV), against 1.0%
   * - placed cells, utilization
     - 47,401, 59.9%
   * - DRC, router violations
     - 0 judged (19,418 markers in 13 rules that stock blocks break), 0
   * - coverage
     - 100% of lines, 99.0% of branches
   * - mutants
     - 30 of 30, 19 of 20

Three checks failed:

- ``rtl``: the RTL beside the run was already that of commit ce85c99, whose
  pair queue has 12 entries, so 2,296 registers of the old netlist no
  longer matched. This is expected for that pair of files and is answered
  by the next slice run.
- ``electrical: port_buffers``: the eight ``scan_out`` ports were driven by
  the last flop of each chain directly. The stitch now inserts a buffer at
  every chain end that has none (commit 7a74dbc).
- ``record``: no row in ``runs/signoff.csv`` yet. The next full run is made
  with ``--record``.

The SRAM macros' power is 9.15 mW against the 9.0 mW of the seven SRAMs'
fixed figures. The rest is the switching of the nets that the SRAMs drive,
which sign-off books to their driver.

Second run: signed off
----------------------

The slice of commit ce85c99 (12-entry pair queue), with the chain-end
buffers of commit 7a74dbc and an SRAM target that allows 45 ps for the
clock buffer, was built again from synthesis and run through the whole
sign-off at 6 jobs with ``--record`` (about 25 minutes)::

   SIGNOFF PASS tcu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The SRAM clocks came out 73 to 114 ps ahead of the registers' mean of
366 ps at SS, against the 100 ps aimed at. Detailed routing again ended
with no violations.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (8a474e0)
     - second run (ce85c99)
   * - setup slack, func SS / TT / FF (ps)
     - +10.3 / +98.1 / +142.8
     - +10.9 / +131.0 / +178.5
   * - hold slack, func FF / TT / SS (ps)
     - +7.3 / +18.0 / +28.2
     - +10.0 / +16.5 / +28.5
   * - setup slack, shift SS (ns)
     - +6.42
     - +6.38
   * - clock latency, skew, slew (SS)
     - 311 ps, 64 ps, 48 ps
     - 328 ps, 82 ps, 55 ps
   * - port skew (ps)
     - 38
     - 31
   * - power (workload, TT)
     - 15.8 mW
     - 15.8 mW (SRAMs 9.15 mW, clock 1.90 mW)
   * - IR drop
     - 0.32%
     - 0.45% (3.1 mV), against 1.0%
   * - placed cells, synthesized cells, registers
     - 47,401, 38,185, 7,026
     - 48,404, 38,351, 7,169
   * - utilization (cells, taps and SRAMs over the core)
     - 59.9%
     - 60.1%
   * - mutants, coverage
     - 30/30, 19/20; 100% lines, 99.0% branches
     - the same
   * - ``pair_cycles``
     - 8.15 (old window)
     - 8.00

Utilization is 60.1% against the 54% that sized the core: scan flops, the
tree and 7,700 hold buffers came after the core was sized from the
synthesized area. Most of the hold buffers are on scan paths between clock
gate branches (:doc:`slice_cts`).

Clock arrivals of the signed-off slice, from the project's own ``sta``
session on sign-off's netlist and parasitics (``make checks-sta-slice``,
which agrees with sign-off's slack to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - registers: min / mean / max (ps)
     - SRAM clock pins: mean (ps)
     - SRAM advance (ps)
   * - SS
     - 223.9 / 327.8 / 377.7
     - 237.8
     - 90.0
   * - TT
     - 162.5 / 242.3 / 279.2
     - 176.5
     - 65.8
   * - FF
     - 128.6 / 195.1 / 224.7
     - 143.0
     - 52.1

The registers spread over 154 ps at SS, against the 10% of the period
(94 ps) that ``make check-clocks`` holds a level to. The spread lies between
the ungated branches and those behind the 52 clock gates; sign-off's own
clocks check, which holds the registers on port paths to 30 ps of the mean,
passes.
