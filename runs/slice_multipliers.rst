Slice cell count and the choice of MULTIPLIERS
==============================================

We counted the slice's cells at its first ASAP7 synthesis (flow settings of
``flow/tcu_slice/config.mk``: LVT, RVT and SLVT, empty adder map,
``-noabc``, SS corner at 943 ps) for three values of ``MULTIPLIERS``. The
RTL was that of commit 85c78ef. The 16 and 24 runs used a copy of the slice
with the parameter default changed, synthesized with the same settings.

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - cycles a pair
     - cells after synthesis
     - generic cells (Yosys ``synth``)
   * - 16
     - 16
     - 25,794
     - 22,429
   * - 24
     - 11
     - 31,519
     - 28,916
   * - 32
     - 8
     - 33,951
     - 30,569

The count nearest the 27,000-cell estimate of the requirements lies between
16 and 24 multipliers, at about 18. A slice with fewer than 32 multipliers
takes more than 8 cycles a pair (ceil(256 / MULTIPLIERS)), and the
requirements ask for one matched pair every 8 cycles, which the locked goal
``bench_pair_cycles`` holds at 8.0. We therefore keep ``MULTIPLIERS = 32``
and treat the cell estimate as the estimate it is. The locked planned size of
the slice (54,000 cells, so at most 81,000 after synthesis) is not at risk.

The excess over the estimate is spread over the design. Of the 33,951 cells,
5,889 are flops (ingress queues 1,927, MAC operands and sums 1,542, row
pipeline 1,208, merge 638, pair queue 574), 5,579 are buffers and inverters
that ABC adds for the 943 ps target, and 1,832 are adder cells.

Not checked: placement or timing of the 16 and 24 variants, and other
values between 16 and 32.
