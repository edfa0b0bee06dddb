Slice clock tree
================

The slice's tree is built by the stock tree builder with BUFx12 (LVT) and
the clock wires estimated on M5. The seven SRAM clock pins are taken off the
clock net before the tree is built, because the builder would give them a
shallow tree of their own, and are hung on the built tree afterwards, ahead
of the registers (``flow/scripts/slice_cts_pre.tcl`` and
``slice_cts_post.tcl``). Timing is then repaired with the SDC read again, so
that the port budgets count from the registers' mean arrival.

All three runs are on commit 8a474e0's RTL, 8 threads.

First run: SRAMs on any clock buffer's net
------------------------------------------

The hook joined each SRAM pin to the clock net whose driver arrival came
nearest to the target. Two SRAMs landed behind clock gates (the pair queue's
and the MAC's gated clocks), which is wrong in function, and ``u_row2`` took
a net 211 um away. Setup repair started at -173 ps on ``u_row2``'s write
data. We stopped the run.

Second run: ungated nets only
-----------------------------

Candidates were limited to nets reached from the clock port through the
tree's buffers. Three SRAMs then shared one delay buffer's net, 39 to 89 um
away, and that net's wire to ``u_weight0`` had 291 ps of slew and 129 ps of
delay at FF. The SRAM was clocked later than the registers, not earlier::

   129.2  309.6 ^ u_weight0.u_macro/clk (fakeram_256x128)
          -117.6   slack (VIOLATED)   hold, FF, u_weight0 wd_in[61]

Hold repair stopped at its buffer limit (``RSZ-0060``, 8,676 buffers). Of the
2,469 endpoints within 15 ps of a hold miss before repair, 1,639 were scan
inputs (SI), 465 SRAM write data and 359 flop data inputs.

Third run: a buffer for each SRAM
---------------------------------

Each SRAM now gets its own BUFx12 beside its clock pin, fed from the ungated
net that puts it nearest to the register mean less 100 ps at SS. The advance
shrinks with the tree at FF, to about 60%, and 100 ps at SS is about 60 ps at
FF, where the SRAMs' 50 ps hold binds.

::

   register mean arrival 347.5 ps, SRAM target 247.5 ps
   u_key.u_macro clock 267.4 ps, 80.9 ps ahead of the register mean 348.3 ps
   u_row0.u_macro clock 286.2 ps, 62.1 ps ahead of the register mean 348.3 ps
   u_weight1.u_macro clock 289.8 ps, 58.5 ps ahead of the register mean 348.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS (ps)
     - -30 (76 endpoints)
     - +7.4
   * - hold WNS at FF (ps)
     - -69.2 (4,904 endpoints)
     - +14.7
   * - hold buffers
     - 0
     - 7,701
   * - cells
     - 39,323
     - 47,401 after global routing

The advance came out at 59 to 81 ps at SS, short of the 100 ps aimed at,
because the hook's estimate of the buffer and wire delay was low. Most hold
buffers sit on scan paths: the chains are stitched by location after global
placement and ignore the clock gates' branches, whose arrivals differ by up
to about 100 ps at SS. Stitching within each leaf net would remove most of
them. That is open.
