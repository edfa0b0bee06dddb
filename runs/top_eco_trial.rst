Top placement with the ECO revision's pins
==========================================

The ECO trial places the same top with the output group at the inner end of
the west third and the final budgets of the ECO revision (parent and output
472 ps, load 425 ps, ``constraints/tcu_eco_func.sdc``), to show early that
the output paths can meet them without a register moving (finding R8).
``make top-place-eco`` on the RTL of commit c655a4e.

::

   setup WNS -42.0 ps, TNS -2040.4 ps, 135 violating endpoints
   to out_valid    worst slack   23.4 ps, u_core_reset/rst_n_out to out_valid, 428 um apart
   to out_data     worst slack   -6.8 ps, u_out_stage/out_data[36] to out_data[36], 257 um apart
   from out_ready  worst slack  -39.6 ps, out_ready to u_out_stage/out_data[124], 293 um apart
   to par_ready    worst slack   -2.6 ps, u_core_reset/rst_n_out to par_ready, 247 um apart

.. list-table::
   :header-rows: 1

   * - path
     - base pins, base budgets
     - ECO pins, final budgets
   * - to ``out_data``
     - +77.9
     - -6.8
   * - from ``out_ready``
     - +55.0
     - -39.6
   * - to ``out_valid``
     - +84.4
     - +23.4
   * - to ``par_ready``
     - +48.3
     - -2.6

The output paths do not yet meet the final budgets at placement: ``out_ready``
misses by 40 ps over 293 um to the far end of the output register's 145
enables, and ``out_data`` by 7 ps. The trial stops at placement, with
placement parasitics. It does not yet route the moved bus on the reserved M6
tracks with strong repeaters, which the ECO revision plans to use, nor build
a buffer tree for the output register's enable from the pin. R8 therefore stays open
until the ECO run's own port timing.
