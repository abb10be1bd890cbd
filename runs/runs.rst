Runs
====

Each row is one flow run that decided something. Setup slack is at SS
(0.63 V, 100 C) with 5% derates on cells and nets and 33 ps of uncertainty,
hold slack at FF with 8 ps. Area is the standard-cell area with taps, over the
core less the notch for the tile. A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, utilization)
   * - :doc:`tile_synthesis`
     - tile
     - synthesis
     - -289 (A3, stock adder map)
     - -
     - -
     - -
     - -
     - 3,293 before scan
   * - :doc:`tile_outline` (96 x 72 um)
     - tile
     - detailed placement
     - -186.1
     - -7,883
     - +0.2
     - -
     - -
     - 58.0%
   * - :doc:`tile_place` (100 x 75 um)
     - tile
     - detailed placement
     - +67.5
     - 0
     - -0.6
     - -
     - -
     - 3,410, 52.2%
   * - :doc:`tile_cts_trial`
     - tile
     - clock tree and repair
     - +5.6
     - 0
     - +10.0
     - -
     - -
     - 3,808, 58.2%
   * - :doc:`tile_route`
     - tile
     - routed and finished
     - +13.4
     - 0
     - +6.5
     - 0
     - 0
     - 59.5%
   * - :doc:`segment_place`
     - segment
     - detailed placement
     - -139 (func), -472 (flow SDC)
     - -7,828 (flow SDC)
     - -231
     - 0.09 (global placement)
     - -
     - 3,039 standard cells
   * - :doc:`tile_signoff`
     - tile
     - sign-off run on the routed tile
     - +13.4
     - 0
     - +6.5
     - 0
     - 0 (router), DRC deck pass
     - 59.5%
   * - :doc:`segment_anchors`
     - segment
     - detailed placement, scan stitched
     - +56.9
     - 0
     - +16.8
     - -
     - -
     - 18,813 cells after synthesis
   * - :doc:`segment_cts`
     - segment
     - clock tree and repair
     - -2.1
     - -
     - -1.8
     - -
     - -
     - 5,730 repair cells
   * - :doc:`segment_route`
     - segment
     - global route, detailed route unfinished
     - +10.0 (global route estimate)
     - -
     - -
     - 0 (after 90 extra iterations)
     - 5,956 at 70% of the first iteration
     - -
   * - :doc:`segment_route` (trunk rule, rebuilt on the signed-off tile)
     - segment
     - routed and finished
     - 0.0 (global route estimate)
     - 0
     - +10.0 (estimate)
     - 0 (after 10 extra iterations)
     - 0 (router, 17 iterations)
     - -
   * - :doc:`segment_signoff` (second run)
     - segment
     - sign-off run on the routed segment
     - +10.7
     - 0
     - -5.1
     - 0
     - 2 beyond a stock block's (M4.W.3)
     - 4,461.6 um2
   * - :doc:`segment_signoff` (fourth run, hold ECO)
     - segment
     - sign-off run on the routed segment
     - +10.0
     - 0
     - +5.5
     - 0
     - 2 beyond a stock block's (M4.W.3)
     - 4,501.4 um2
   * - :doc:`segment_closure`
     - segment
     - rebuilt with the closure fixes, sign-off and flat timing
     - +15.8
     - 0
     - +2.6
     - 0
     - 0 (router), none beyond a stock block's (deck)
     - 71,263 um2 design area (flow report)
   * - :doc:`clean_signoff`
     - both
     - ``make signoff`` from a clean checkout
     - +15.8 (segment), tile as signed off
     - 0
     - +2.6 (segment)
     - 0
     - none beyond a stock block's
     - same databases as the closure run
   * - :doc:`segment_views`
     - segment
     - views written again from the closure database
     - +559.7 (stack, cascade at SS)
     - -
     - +115.1 (stack, cascade at FF)
     - -
     - -
     - same database as the closure run
   * - :doc:`release_1_0`
     - both
     - ``make signoff`` from a clean checkout at release 1.0
     - +15.8 (segment), +11.3 (tile)
     - 0
     - +2.6 (segment), +6.7 (tile)
     - 0
     - none beyond a stock block's
     - same databases as the closure run
   * - :doc:`tile_views_load`
     - tile
     - views written again from the signed-off tile, against flat timing of
       the closure segment
     - -
     - -
     - -
     - -
     - -
     - same tile database
   * - :doc:`closure_signoff`
     - both
     - ``make signoff`` from a clean checkout on the new tile views
     - +11.2 (segment), +11.3 (tile)
     - 0
     - +1.6 (segment), +6.7 (tile)
     - 0
     - none beyond a stock block's
     - 4,626.4 um2 segment cell area (sign-off); tile database unchanged
   * - :doc:`area_recovery` E1 (124.768 x 615.936 um, HB hold cells)
     - segment
     - global route
     - +0.8 (flow, tile views)
     - 0
     - +10.1 (flow margin 10)
     - 0
     - -
     - placed cells before routing repair; die 76,850 um2
   * - :doc:`area_recovery` E2 (E1 and the register trees)
     - segment
     - global route
     - +1.0 (flow, tile views)
     - 0
     - +9.4 (flow margin 10)
     - 0
     - -
     - 4,171.6 um2 segment cells at global route
   * - :doc:`area_recovery` E3 (E2 and scan chains in tree order)
     - segment
     - GDS
     - -7.3 (flow, tile views)
     - -7.3
     - -
     - 0
     - 0 (router); 18 slew violations at SS
     - 3,862.7 um2 segment cells; reorder left out
   * - :doc:`area_recovery` clean run at ``ea49ba4``
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +12.9 (segment), +11.3 (tile)
     - 0
     - +4.3 (segment), +6.7 (tile)
     - 0
     - none beyond a stock block's
     - 4,172.8 um2 segment cell area, die 76,849 um2; segment fails ir and electrical
   * - :doc:`area_recovery` rebuild at ``93c2f45`` (tile results kept)
     - segment
     - GDS and sign-off
     - +4.9 (sign-off), +6.8 (flat, SS)
     - 0
     - +5.8 (sign-off), +7.4 (flat, FF)
     - 0
     - none beyond a stock block's
     - 4,181.5 um2 segment cells, die 76,849 um2; fails ir and electrical
   * - :doc:`area_recovery` clean run at ``5c8a912`` (slew ECO, M8 at 5.12 um)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +4.2 (segment), +7.4 (flat, SS), +11.3 (tile)
     - 0
     - +5.4 (segment), +7.4 (flat, FF), +6.7 (tile)
     - 0
     - none beyond a stock block's
     - 4,182.2 um2 segment cells, die 76,849 um2; VDD drop 1.20%, no slew
       miss; fails only on the three pending rows that it cleared
   * - :doc:`release_1_1` clean run at ``32ef4dc`` (release 1.1)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +4.2 (segment), +7.4 (flat, SS), +11.3 (tile)
     - 0
     - +5.4 (segment), +7.4 (flat, FF), +6.7 (tile)
     - 0
     - none beyond a stock block's
     - as at ``5c8a912``; tile SIGNOFF PASS, segment SIGNOFF OPEN on the
       macro-overlap row alone
   * - :doc:`power_recovery` tree trials v1 to v10 (release 1.1 placement)
     - tile
     - clock tree and its repair
     - -0.3 (release 1.1 tree) to +12.5 (v9), placement estimate
     - -
     - -
     - -
     - -
     - clock tree 3.93 mW (BUFx24) to 1.37 mW (all BUFx4), trial power on
       release 1.1's activity
   * - :doc:`power_recovery` routed trial (v9 tree, slice changes)
     - tile
     - routing and sign-off
     - -4.9 (sign-off)
     - -8.3
     - +7.5 (flow, FF)
     - 0
     - none beyond a stock block's
     - 10.23 mW; SIGNOFF FAIL on setup, alignment path
   * - :doc:`power_recovery` trials t1 to t3 (repair 15 ps above zero)
     - tile
     - global route
     - +16.2 (v9 tree), +15.3 (v3 tree)
     - 0
     - +10.0
     - 0
     - -
     - v3 tree kept for insertion (262.5 ps at CTS)
   * - :doc:`power_recovery` clean run at ``1753beb`` (release 1.2)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +16.4 (segment), +13.6 (flat, SS), +13.5 (tile)
     - 0
     - +4.8 (segment), +7.5 (flat, FF), +7.5 (tile)
     - 0
     - none beyond a stock block's
     - 144.7 mW segment, 10.47 mW tile; 4,195.9 um2 segment cells, VDD
       drop 1.73%; tile SIGNOFF PASS, segment SIGNOFF OPEN on the
       macro-overlap row alone; tile views 18.7 ps easier than flat at SS
   * - :doc:`release_1_2_1` clean run at ``6051cba`` (port cells)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +9.5 (segment), +7.7 (flat, SS), +13.7 (tile)
     - 0
     - +3.9 (segment), +6.5 (flat, FF), +6.5 (tile)
     - 0
     - none beyond a stock block's
     - 145.0 mW segment, 10.51 mW tile; tile views within 10 ps of flat;
       tile insertion 283.0 ps against its 270 ps share (one gated group
       behind a balancing delay buffer)
   * - :doc:`release_1_2_1` tree trial with the latency balancing trim
     - tile
     - clock tree and its repair
     - placement estimate
     - -
     - -
     - -
     - -
     - one delay buffer removed; latest register 267.7 ps at SS (290.8 ps
       without the trim)
   * - :doc:`release_1_2_1` clean run at ``5caf7a9`` (release 1.2.1)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +12.9 (segment), +12.9 (flat, SS), +19.5 (tile)
     - 0
     - +7.2 (segment), +6.2 (flat, FF), +6.2 (tile)
     - 0
     - none beyond a stock block's
     - 144.9 mW segment, 10.50 mW tile; 4,186.8 um2 segment cells, VDD
       drop 1.73%; every project script passes; tile SIGNOFF PASS, segment
       SIGNOFF OPEN on the macro-overlap row alone
   * - :doc:`release_1_3` trial with spares and the denser M9 (k-means centres)
     - both
     - sign-off of a developer's build
     - +11.0 (segment), +13.2 (tile)
     - 0
     - +5.1 (segment), +6.8 (tile)
     - 0
     - none beyond a stock block's
     - 144.1 mW segment, 10.41 mW tile, 58.4% tile utilization; VDD 1.76%,
       VSS 1.67% at the worst phases; a clock gate 22.0 um (tile) and
       25.7 um (segment) from its nearest spare group
   * - :doc:`release_1_3` clean run of ``681e192`` (release 1.3)
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +8.2 (segment), +7.8 (flat, SS), +18.5 (tile)
     - 0
     - +1.2 (segment), +1.2 (flat, FF), +6.4 (tile)
     - 0
     - none beyond a stock block's
     - 144.9 mW segment, 10.50 mW tile, 58.7% tile utilization; VDD 1.76%,
       VSS 1.67% at the worst phases; spares 0.99% of each level; both
       rehearsals pass ``frozen``; tile SIGNOFF PASS, segment SIGNOFF OPEN
       on the macro-overlap row alone
   * - :doc:`release_1_3` second clean run of ``681e192``
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +8.2 (segment), +7.8 (flat, SS), +18.5 (tile)
     - 0
     - +1.2 (segment), +1.2 (flat, FF), +6.4 (tile)
     - 0
     - none beyond a stock block's
     - the first run's figures again; the segment's metal-only change was
       killed for memory, so its rehearsal was not signed off in this run;
       30 steps passed, 3 failed
   * - :doc:`segment_margins` trial with the SRAM write clocks on leaf copies
     - segment
     - sign-off's ``slack`` item and flat timing of a trial build
     - +7.3 (segment), +7.9 (flat, SS)
     - 0
     - -1.5 (segment), -1.5 (flat, FF)
     - not read
     - not run
     - 4 leaf copies, 4,451 hold cells after the tree (4,544 in release
       1.3); cascade window 26.3 ps and tile pins 316.9 ps at SS, flat;
       rejected
   * - :doc:`segment_margins` trial of the hold ECO in passes with hold cell
       removal
     - segment
     - sign-off and flat timing of a trial build
     - +11.7 (segment), +12.5 (flat, SS)
     - 0
     - +8.2 (segment), +6.5 (flat, FF)
     - 0
     - none beyond a stock block's
     - 55 ECO buffers in two passes, 8 drivers resized, one HB4xp67
       removed; 144.89 mW, 1.76% drop, 4,225.7 um2 cells; segment SIGNOFF
       OPEN on the macro-overlap row alone
   * - :doc:`release_1_3_1` clean run of ``46a07cb``
     - both
     - ``make signoff`` from a clean checkout, to GDS and sign-off
     - +11.7 (segment), +12.5 (flat, SS), +18.5 (tile)
     - 0
     - +8.2 (segment), +6.5 (flat, FF), +6.4 (tile)
     - 0
     - none beyond a stock block's
     - one pass, 31 steps passed, 2 failed (the two OPEN verdicts on the
       macro-overlap row); 144.9 mW, VDD 1.76%, VSS 1.67%, 4,225.7 um2
       cells; both rehearsals pass ``frozen``; tile SIGNOFF PASS
   * - :doc:`release_1_3_1` metal-only change from ``681e192`` through
       ``eco_base.sh``
     - both
     - build from the commit, rehearsal, segment sign-off
     - +6.8 (segment)
     - 0
     - +1.2 (segment)
     - 0
     - none beyond a stock block's
     - tile and segment byte for byte release 1.3's databases after two
       fixes to the stage; segment sign-off FAIL on ``levels`` and
       ``record`` (no sign-off run of the clone's tile), ``frozen`` pass
   * - :doc:`release_1_4` cascade subtract, trial build (copy of release
       1.3.1's build)
     - both
     - metal-only change on the spares, sign-off of both changes
     - +11.7 (segment), +18.3 (tile)
     - 0
     - +8.2 (segment), +6.4 (tile)
     - 0
     - none beyond a stock block's
     - tile SIGNOFF PASS (29, and 30 with ``--release``), segment FAIL on
       the macro-overlap item alone (its pending row came after the run
       started); 0 cells changed, 20 and 12 nets rerouted, all touched;
       144.91 mW, VDD 1.762%
   * - :doc:`release_1_4` clean run, ``make signoff`` from ``51661da``
       to ``400c424``
     - both
     - release 1.3.1 rebuilt, change on both levels, sign-off, project
       scripts and hand-off, in two passes
     - +11.7 (segment), +13.4 (flat, SS), +18.3 (tile)
     - 0
     - +8.2 (segment), +6.5 (flat, FF), +6.4 (tile)
     - 0
     - none beyond a stock block's
     - 36 steps passed, 2 failed (the two OPEN verdicts); the base check by
       database bytes stopped the segment's change on a rebuild with
       identical DEF and Verilog, and the hand-off SDC step took the change's
       start for the judged database; both fixed, second pass; tile change
       SIGNOFF PASS, segment change OPEN on macros alone; 144.91 mW, VDD
       1.76%, VSS 1.67%
   * - :doc:`release_1_5` working build, ``dfa0b0f`` to ``c3b51de``
     - both
     - new layout of both levels, tile sign-off, segment sign-off
     - +8.1 (flat, SS), +9.4 (segment), +17.4 (tile)
     - 0
     - +7.6 (flat, FF), +8.0 (segment), +7.6 (tile)
     - 0
     - none beyond a stock block's
     - tile everything but ``record`` (run without ``--record``); segment
       FAIL on ``exceptions`` (two shift-mode exceptions through
       ``scan_en`` that sign-off's audit matches to no path) and
       ``crossings`` (reset pins in shift mode), besides ``levels`` and
       ``record`` of a working run; 144.58 mW
   * - :doc:`release_1_5` release run, ``make signoff`` from ``c3b51de``,
       second pass at ``b253434``
     - both
     - both levels rebuilt, sign-off, project scripts and hand-off, in two
       passes
     - +9.4 (segment), +8.1 (flat, SS), +17.4 (tile)
     - 0
     - +8.0 (segment), +7.6 (flat, FF), +7.6 (tile)
     - 0
     - none beyond a stock block's
     - tile SIGNOFF PASS (28); segment FAIL on ``exceptions`` and
       ``crossings`` of the new shift-mode timing of ``scan_en``, fixed in
       the SDC and the configuration, then OPEN on macros alone (29) in the
       second pass; every project script passed; 144.58 mW, VDD 1.76%, VSS
       1.67%, 4,215.0 um2 cells

