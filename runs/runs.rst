Runs
====

Each row is a run that decided something. Timing is at the SS corner with
3% setup uncertainty and 5% derates (10% on the SRAMs). Up to placement the
clocks are ideal and the parasitics estimated; rows that reached routing give
sign-off's figures on extracted parasitics with the clock tree. Hold is at
FF. Overflow is of global routing where it was run. DRC is sign-off's count
of judged markers.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice, first placement (:doc:`slice_place`)
     - 8b0d281
     - detailed placement, global route trial
     - +47.9
     - 0
     - -15.1
     - 0
     - not run
     - core 99.6 x 248.9 um, 56.3%, 33,953 cells
   * - slice, after the throughput change (:doc:`slice_place`)
     - 016518d
     - detailed placement
     - +17.1
     - 0
     - -15.3
     - not run
     - not run
     - core 101.9 x 254.6 um, 56.5%, 37,843 cells
   * - top, first placements (:doc:`top_place`)
     - 384a20a
     - detailed placement
     - -144.5
     - -34,161
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um
   * - top, requantizer and broadcast fixed (:doc:`top_place`)
     - c655a4e
     - detailed placement
     - -22.8
     - -260
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um, 49,397 cells
   * - top, ECO pins and final budgets (:doc:`top_eco_trial`)
     - c655a4e
     - detailed placement
     - -42.0
     - -2,040
     - not read
     - not run
     - not run
     - 918.5 x 283.8 um, 49,514 cells
   * - slice, first clock tree and route (:doc:`slice_cts`, :doc:`slice_route`)
     - 8a474e0
     - GDS, full sign-off run
     - +10.3
     - 0
     - +7.3
     - 0
     - 0
     - core 101.9 x 254.6 um, 59.9%, 47,401 cells
   * - top, spine of 104 rows (:doc:`top_route`)
     - 9801781 (slice after its tree)
     - global route, stopped
     - -38.0 after the tree
     - -1,694
     - +10.0
     - 382,840
     - not run
     - 936.7 x 289.4 um
   * - slice, signed off (:doc:`slice_route`)
     - ce85c99 (RTL), 7a74dbc (flow)
     - GDS, full sign-off run: SIGNOFF PASS
     - +10.9
     - 0
     - +10.0
     - 0
     - 0
     - core 102.0 x 254.9 um, 60.1%, 48,404 cells
   * - top, spine of 148 rows, density 0.60 (:doc:`top_route`)
     - 1cf908e (signed-off slice's views)
     - global route, stopped in its extra iterations
     - -75.6 after the tree
     - -1,514
     - +9.7
     - 74,531 before the extra iterations
     - not run
     - 937.4 x 301.6 um, 51,697 cells
   * - top, density 0.40 (:doc:`top_route`)
     - f7957df
     - global route
     - -141.7 after the tree
     - not read
     - +9.5
     - 50,882 after the extra iterations
     - not run
     - 937.4 x 301.6 um, 51,800 cells
   * - top, spine cross-section count (:doc:`top_spine`)
     - 9ff5a80
     - RTL netlist (Yosys), no flow
     - not run
     - not run
     - not run
     - 999 wires at the busiest cut, 443 with the chains (count)
     - not run
     - outline 1,000.9 x 315.6 um
   * - top, spine count on the chains' RTL (:doc:`top_spine`)
     - 5f03c02
     - RTL netlist (Yosys), no flow
     - not run
     - not run
     - not run
     - 460 wires west and 592 east of the centre region, about 1,200 at the
       centre (count)
     - not run
     - outline 1,000.9 x 315.6 um
   * - slice, chains along the tree, balanced gates, core at 54% (:doc:`slice_closure`)
     - 3c53dd0 (RTL of 9ff5a80)
     - global route; two detailed routing tries stopped from outside the flow (out of memory, then SIGTERM)
     - +5.2 at global route (flow)
     - 0
     - +15.0 at global route (flow)
     - 0
     - not run
     - core 106.11 x 265.41 um, 53.8%, 45,729 cells with taps, 1,682 hold buffers
   * - top, chains floorplan, spine of 148 rows (:doc:`top_place`)
     - 036d464 (floorplan a2db03a)
     - global route with repair
     - +5.5 (flow), -39.1 on a fresh global route
     - 0 (flow)
     - +10.0 (flow), -4.6 on a fresh global route
     - 0 after the placement and after the tree
     - not run
     - 956.4 x 301.6 um, 3.171:1, 51,439 cells
   * - slice, ECO on the routed database (:doc:`top_eco_trial`)
     - 9ff5a80 (slice), 8180b16 (stage)
     - detailed route of 371 nets, 0 violations in 40 minutes
     - -40.6 (trial upsizing, +10.9 before)
     - not read
     - +10.8
     - not run
     - 0 (router), sign-off drc passes on 58 of 286 windows
     - 158 cells changed, 223 untouched nets changed
   * - top, chains on the slice of 54% (:doc:`top_place`)
     - cb639d9
     - global route with repair
     - -55.7 on 2 scan inputs (flow SDC)
     - -69.2 (flow)
     - +10.0 (flow)
     - 0
     - not run
     - 989.1 x 311.9 um
   * - slice, buffered scan inputs, 12 ps setup margin (:doc:`slice_closure`)
     - 51b31c3
     - sign-off
     - -4.6
     - -4.6
     - +3.9
     - 0
     - 0 (sign-off drc passes)
     - 110.43 x 269.73 um die, 54.4%, 43,705 cells
   * - slice, SRAM clocks off the gate balance's nets (:doc:`slice_closure`)
     - dbab37a
     - sign-off
     - +11.7
     - 0
     - +0.9
     - 0
     - 0 (sign-off drc passes)
     - 110.43 x 269.73 um die, 54.0%, 42,183 cells
   * - top, clock trunks on the placement of the chains top (:doc:`top_clock`)
     - cb639d9 (placement), ab2e42d (tree)
     - global route with repair
     - -79.1 on 1 scan input (flow SDC)
     - -79.1 (flow)
     - +10.0 (flow)
     - 0
     - not run
     - 989.1 x 311.9 um, 54,067 cells
   * - top, ECO revision on the globally routed base (:doc:`top_eco_revision`)
     - cb639d9 (base), c7cb1f7 (ECO)
     - incremental global route of the changed nets, revised budgets
     - -26.5 on the port paths (``out_ready``), -55.0 overall (base's scan input)
     - not read
     - -0.4 (``u_load_dist/bubble``)
     - 105
     - not run
     - 181 cells added, 145 moved, pins at 258.1 to 327.7 um
   * - top, chains and trunks, derated slice views (:doc:`top_chains_route`)
     - af6914e (layout), 874d9f8 (sign-off)
     - sign-off: 26 passed, slack and electrical open; ECO stage stopped at 250 violations
     - +0.03 at global route (flow); -94.4 extracted before the ECO
     - -4,281.7 extracted before the ECO
     - +10.0 at global route (flow); -7.3 extracted before the ECO
     - 0
     - 0 (router)
     - 989.1 x 311.85 um
   * - top, detailed-route trial of the chains top (:doc:`top_chains_route`)
     - cb639d9
     - detailed route, 4 threads, 1 h 58 min
     - -47.5 extracted
     - -645.7 extracted
     - -7.7 extracted
     - 0
     - 0 (router), 165 slew misses at SS
     - 989.1 x 311.85 um
   * - top, fanout trees, hold margin of 20 ps on global routes (:doc:`top_fanout_trees`)
     - 5eebe57 (layout), 779f7d5 (ECO stage, final, sign-off)
     - sign-off: 27 passed, slack open, electrical failed on its stale open item (passes once removed), record renewed
     - -12.3 (4 endpoints); ``out_valid`` -15.6 against its budget; shift -7.8
     - -29.4 at SS (function mode)
     - +5.2
     - 0
     - 0 (router, after the ECO stage), sign-off drc passes
     - 989.1 x 311.85 um, 58,383 cells at the top
   * - top, ECO stage on the chains top, restart on DRT-1231 (:doc:`top_eco_stage`)
     - af6914e (layout), 3a160e3 (ECO stage)
     - ECO detailed routing stopped on DRT-1231 in each of two attempts, stopped for memory
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - 109 cells added, 46 resized
   * - ECO revision on the routed top with fanout trees (:doc:`top_eco_revision`)
     - 5eebe57 (base layout), 779f7d5 (revision)
     - detailed route 0 violations, final, sign-off: slack open, electrical failed
     - -106.0 (``out_ready``); ``out_valid`` -147.7 against its budget
     - not read
     - +4.1 in the session
     - not run
     - 0 (router)
     - 184 cells added, 144 moved, 329 removed
   * - top, fanout trees, ECO stage with 20 ps setup margin (:doc:`top_eco_stage`)
     - 5eebe57 (layout), 06403f8 (ECO stage, 6 threads), 0902250 (sign-off)
     - sign-off OPEN: 29 passed, slack open
     - -6.3 (2 endpoints); ``out_valid`` -13.7 against its budget; shift -6.3
     - -11.3 at SS (function mode)
     - +5.1
     - 0
     - 0 (router), sign-off drc passes
     - 989.1 x 311.85 um, 125 ECO cells added, 22 resized

   * - top, port gates on the reset's own net, crossing registers in regions (:doc:`top_crossing_ports`)
     - ea10b28 (layout, ECO stage, final), 55539ea (sign-off)
     - sign-off OPEN: 29 passed, slack open
     - -33.0 (14 endpoints, ring crossing); ``out_valid`` met; shift -22.9
     - -321.1 at SS (function mode)
     - +3.8
     - 0
     - 0 (router), sign-off drc passes
     - 989.1 x 311.85 um, 58,247 cells at the top, 228 ECO cells added, 25 resized
   * - ECO revision with repeater lines and gate copies, on the base of ea10b28 (:doc:`top_eco_revision`)
     - ea10b28 (base), 55539ea (revision, sign-off)
     - detailed route 0 violations, final, sign-off FAIL: 28 passed, slack open, electrical failed on its stale open item and record on figures not yet recorded (both then renewed)
     - -64.7 (``out_ready``); outputs met; shift -26.1 (the base's crossing)
     - not read
     - -4.9 at FF (3 output-stage endpoints)
     - not run
     - 0 (router), sign-off drc passes
     - 511 cells added, 189 moved (700 of 800), 174 resized, 339 removed
   * - top, crossing at the centre, first ECO round with trunk trim (:doc:`top_eco_rounds`)
     - 408f530 (layout), 89e622e (ECO stage and sign-off)
     - sign-off stopped after 632 s, once slack, electrical and clocks were judged
     - -7.2 (7 endpoints, ring crossing)
     - -34.3 at SS (function mode)
     - -2.4 at FF (19 endpoints, ``rd_data`` into the readout stages)
     - 0
     - 0 (router), sign-off drc not reached
     - 989.1 x 311.85 um, 204 ECO cells added, 18 resized; 2 pins over the slew limit, 1 clock sink at 91.5 ps of slew
   * - top, second ECO round on the first round's extraction (:doc:`top_eco_rounds`)
     - ed6b12c (layout), e0b3539 (sign-off)
     - sign-off PASS: 29 passed
     - +18.7
     - 0
     - +9.9
     - 0
     - 0 (router), sign-off drc passes
     - 989.1 x 311.85 um, 58,551 cells at the top, 187 ECO cells added in the second round
   * - ECO revision with the line held, a critical copy and hold buffers, on the base of ed6b12c (:doc:`top_eco_revision`)
     - ed6b12c (base), 89e622e (revision), 09808c6 (sign-off of the timing and layout groups)
     - detailed route 0 violations, final; sign-off with ``--only``: FAIL on slack, 9 groups passed
     - -16.6 (11 endpoints, ``out_ready`` and ``par_last``)
     - -68.4 at SS (function mode)
     - +5.0
     - not run
     - 0 (router), sign-off drc not run
     - 517 cells added, 184 moved (701 of 800), 168 resized, 350 removed
   * - release runs, ``signoff run --release`` at the three levels (:doc:`top_eco_rounds`, :doc:`top_eco_revision`)
     - 5a9d586 (layouts of dbab37a, ed6b12c and the revision of 89e622e)
     - ``tcu_slice`` PASS (29), ``tcu`` PASS (30), ``tcu_eco`` FAIL on slack alone (30 passed)
     - ``tcu_eco`` -16.6; ``tcu`` +18.7
     - ``tcu_eco`` -68.4
     - ``tcu_eco`` +5.0; ``tcu`` +9.9
     - 0
     - sign-off drc passes at every level
     - record compared at every level
   * - ECO revision routed by resistance, line ending at its loads, one hold buffer trimmed, on the base of ed6b12c (:doc:`top_eco_revision`)
     - ed6b12c (base), de5b73e (revision), ae7ae73 (sign-off of the timing and layout groups)
     - detailed route 0 violations, final; sign-off with ``--only``: slack met at every corner, FAIL only on its open item, then removed
     - +0.7 (``ld_valid``); ``out_ready`` +10.7, ``par_last`` +5.6
     - 0
     - +5.9
     - not run
     - 0 (router), sign-off drc not run
     - 519 cells added, 183 moved (702 of 800), 168 resized, 351 removed
   * - release runs, ``make signoff-slice``, ``signoff-top`` and ``signoff-eco`` with ``SIGNOFF_RECORD=--release`` in a clean clone (:doc:`top_eco_rounds`, :doc:`top_eco_revision`)
     - cbaa5f9 (layouts of dbab37a, ed6b12c and the revision of de5b73e)
     - ``tcu_slice`` PASS (29), ``tcu`` PASS (30), ``tcu_eco`` PASS (31)
     - ``tcu_eco`` +0.7; ``tcu`` +18.7; ``tcu_slice`` +11.7
     - 0
     - ``tcu_eco`` +5.9; ``tcu`` +9.9; ``tcu_slice`` +0.9
     - 0
     - sign-off drc passes at every level
     - record compared at every level
   * - own checks of the base in the same clone, on the release runs' outputs (:doc:`top_eco_rounds`)
     - cbaa5f9
     - ``check-flat-timing`` FAIL (flat hold at FF, view against flat), ``check-views-tcu`` FAIL (``scan_in``), the other layout, clock, IR, view, scan and reset checks pass
     - flat +11.7
     - 0
     - flat -12.0 at FF (2 endpoints, slice 2's ``rd_data[82]`` into the readout stage)
     - not run
     - not run
     - layout of ed6b12c
   * - own checks at 61ed0b5 on the release outputs, flat session with joined SPEFs and sign-off's reference registers (:doc:`flat_timing`)
     - 61ed0b5
     - flat timing met in both modes at every corner in both revisions; ``check-flat-timing`` FAIL on the slice's view against flat (153 rows base, 152 revision); ``check-clocks`` passes
     - flat +11.7 (base), +0.7 (revision)
     - 0
     - flat +5.4 (base), +5.9 (revision)
     - not run
     - not run
     - layouts of ed6b12c and the revision of de5b73e
   * - hand-off views with constraint tables over the data transition, ``check-views`` on the release outputs (:doc:`handoff_views`)
     - d9531a2
     - ``check-views-tcu_slice`` PASS (612 ports), ``check-views-tcu`` and ``check-views-tcu_eco`` PASS (608 ports each), ``scan_in`` from -6.8 to within 4.8 ps
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - layouts of dbab37a, ed6b12c and the revision of de5b73e
   * - ``make signoff`` from an empty build folder, first attempt (:doc:`signoff_full`)
     - 17f078d
     - slice route stopped by the memory limit twice (other sessions beside it); the top then took the placed slice's views and stopped at CTS (RSZ-0060, hold -338 ps); stopped by hand
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - slice to global route only
   * - ``make signoff`` from an empty build folder, second attempt, with the top tied to the slice's final database (:doc:`signoff_full`)
     - 1a263be
     - slice route stopped by the memory limit once more, then routed when ``signoff-slice`` asked for it again; the slice's final database and DEF are byte for byte those of the signed-off layout, ``tcu_slice`` SIGNOFF PASS (29); the top's placement, CTS and routed (ahead of the ECO stage) databases byte for byte as signed off; the run went on beyond this record
     - slice as signed off
     - 0
     - slice as signed off
     - 0
     - not read
     - slice as signed off
   * - probe sessions at SS and flat slew count, ``check-flat-timing`` on the base's release outputs (:doc:`flat_timing`)
     - ddbec2c (scripts), outputs of cbaa5f9
     - flat: 32 readout stage pins over the 320 ps slew limit in both revisions (slice ``rd_data`` port wires up to 3,024 ohm, 5 fF in the slice's SDC); ``check-flat-timing`` FAIL, 154 misses (153 view rows and the slew count); with the hand-off views the input rows meet 5 ps but three at 5.2 ps, 52 misses
     - flat +11.7
     - 0
     - flat +5.4
     - not run
     - not run
     - layouts of ed6b12c and the revision of de5b73e
   * - ``make signoff``, third attempt, steps side by side on the build folder of the first two (:doc:`signoff_full`)
     - fc356e0 (own checks of ddbec2c)
     - ``tcu_slice`` PASS (29), ``tcu`` PASS (30), ``tcu_eco`` PASS (31); every own check passes but ``check-flat-timing`` at both revisions (view rows and 32 pins over the slew limit flat); layout databases byte for byte as in the release runs; 4 h 32 min
     - ``tcu_eco`` +0.7; ``tcu`` +18.7; ``tcu_slice`` +11.7
     - 0
     - ``tcu_eco`` +5.9; ``tcu`` +9.9; ``tcu_slice`` +0.9
     - 0
     - sign-off drc passes at every level
     - as released
   * - slice, port buffers beside their pins and 40 fF on every output, first run (:doc:`slice_ports`)
     - 670944d without its slew margin and trunk-net step
     - ``tcu_slice`` SIGNOFF FAIL (27 passed) on electrical (34 pins at up to 333.0 ps on a 122-load select net) and clocks (one register on a level-2 tree net, 62.5 ps at TT); output drivers within 3.9 um of their pins
     - +8.1
     - 0
     - +3.7
     - 0
     - sign-off drc passes
     - 29,786 um2 die, 1,853 + 61 hold buffers
   * - slice, second run with a 20% slew margin and registers moved off trunk nets (:doc:`slice_ports`)
     - 670944d
     - ``tcu_slice`` SIGNOFF PASS (29); no output driver over 4.0 um from its pin, no port net segment over 500 ohm (3,024 ohm before)
     - +10.4
     - 0
     - +0.0 (``rd_group[0]`` input budget path at FF)
     - 0
     - sign-off drc passes
     - 29,786 um2 die, 54.2%, 1,990 + 153 hold buffers
   * - top rebuilt from synthesis on the new slice's views, through the routed-database ECO stage (:doc:`slice_ports`)
     - 670944d
     - final database, 0 routing violations after detailed route and after each ECO round (flow +9.5 ps setup, +9.8 ps hold); ``tcu`` SIGNOFF PASS (30)
     - +7.2
     - 0
     - +9.7
     - 0
     - sign-off drc passes
     - 989.1 x 311.85 um, 58,850 cells at the top, 522 + 90 hold buffers
   * - slice with the merge's look-ahead walk fixed, from synthesis (:doc:`merge_walk`)
     - f07f82d
     - ``tcu_slice`` SIGNOFF PASS (28, figures recorded); 0 routing violations
     - +18.0
     - 0
     - +3.3 (``rd_valid`` input at FF)
     - 0
     - sign-off drc passes
     - 29,786 um2 die, 1,357 + 45 hold buffers
   * - top built again from synthesis on the slice of f07f82d, through the first ECO round (:doc:`merge_walk`)
     - f07f82d
     - routed, 0 violations; first ECO round on its extraction +16.6 ps setup, +2.2 ps hold; second round not finished, no sign-off
     - -29.6 before the ECO stage (flow extraction)
     - not read
     - -12.6 before the ECO stage
     - 0
     - 0 after detailed route (flow)
     - 989.1 x 311.85 um, 58,044 cells at the top before the ECO stage, 386 + 1,250 hold buffers
   * - the same top through its second ECO round and final stage, sign-off and own checks (:doc:`merge_walk`)
     - f07f82d (sign-off on the sources of 47565d3)
     - ``tcu`` SIGNOFF PASS (29, figures recorded); second ECO round 0 violations (flow +6.7 ps setup, +10.0 ps hold); every own check passes but ``check-flat-timing`` (flat limits met, 6 ``ld_credit`` view rows 5.1 to 5.3 ps from flat at FF hold)
     - +7.0
     - 0
     - +8.3
     - 0
     - sign-off drc passes
     - 989.1 x 311.85 um, 58,155 cells at the top, 19.5% SLVT
   * - ECO revision on that base (:doc:`merge_walk`)
     - f07f82d (sign-off on the sources of 47565d3)
     - ``tcu_eco`` SIGNOFF PASS (30, figures recorded); 0 violations after its detailed route; ``check-flat-timing`` fails on the same 6 view rows, every other own check passes
     - +5.0 (``out_ready``)
     - 0
     - +2.5
     - 0
     - sign-off drc passes
     - 511 cells added and 223 moved (734 of 800), 20.7% SLVT
