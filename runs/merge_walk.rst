Merge look-ahead walk: fix and rebuild
======================================

After an end marker the merge walks ahead over the keys of the planes that
the next pass cannot reach. Up to commit 33bdf0d the walk's parent register
took ``window_exists``, which also needs the parent's ``y`` child and ``x``
window in range, so the walk passed no key whenever the last pass's first
parent had no ``y`` child in the next pass (``py`` of 0 before a pass with
``dy`` of 0, or 1,024 before ``dy`` of 1). The next pass's first parents
then waited while the merge passed those planes, and ``par_ready`` fell for
up to one key a cycle per key of the planes. Rows were right. Commit f07f82d
loads the register with the ``z`` range of the plane alone for a walk.

The bench part ``walk`` of ``test=review`` holds the fix: 200 parents behind
a 400-cycle gap take 328 cycles at the parent port on 33bdf0d and 200 on
f07f82d (bench run record, Merge look-ahead walk). A block of 2 x 32 x 32
keys at the origin, with all 578 of its parents in every pass, took 9,116
cycles from its first beat to its first row before the fix and 8,988 after.

The fix changes the slice's netlist, so the slice was laid out again from
synthesis, and the top and its ECO revision were built again on the new
slice's views. Every stage ran from an empty build folder, with the flow
files of 670944d, which have not changed since.

Slice
-----

``make slice-final`` (8 threads) on f07f82d took 70 minutes, 46 of them in
detailed routing, and ``make signoff-slice`` (6 jobs, ``--record``) 28
minutes beside the top's flow. The slice gives SIGNOFF PASS with 28 checks
passed (``runs/excerpts/signoff_tcu_slice_f07f82d.txt``; the record check
writes the figures to ``runs/signoff.csv`` in place of comparing them).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS for setup, FF for hold)
     - slice of 670944d
     - slice of f07f82d
   * - setup slack, function mode
     - +10.4 ps
     - +18.0 ps (``u_ingress`` load queue pointer to ``u_weight0`` data)
   * - hold slack
     - +0.046 ps (``rd_group[0]`` input)
     - +3.3 ps (``rd_valid`` input)
   * - shift mode setup slack
     - +6.41 ns
     - +6.33 ns
   * - synthesized cells, sign-off's count
     - 38,683
     - 38,822
   * - hold buffers at the tree, at global route
     - 1,990, 153
     - 1,357, 45
   * - cell area
     - 6,357 um2
     - 6,273 um2
   * - IR drop, VDD and VSS
     - 0.35%
     - 0.35%, 0.53%
   * - power on the workload, TT
     - 15.91 mW
     - 15.89 mW

The port buffer step moved 392 port buffers beside their pins, no register
was left on a trunk net, and detailed routing ended at 0 violations. The
slice's own checks on this layout: ``make check-slice-scan-inputs`` (8 scan
flops behind the scan inputs) and ``make check-scan-shift-slice`` (8 chains,
7,168 of 7,168 scan flops) pass. ``make handoff-tcu_slice`` wrote the
slice's hand-off views.
