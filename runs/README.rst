Runs
====

Each row is a run that decided something. Slacks are at the slow corner in ``func``
unless the record says otherwise; a dash means the run did not reach or read that
figure. The record of each run, with its cause and fix, is the file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place_1 (``ENTRIES`` = 12)
     - detailed placement
     - +51.3
     - 0
     - +20.7
     - 0 (estimate)
     - -
     - 8,427
   * - place_1, queue bands
     - global routing estimate
     - -99.2
     - -
     - -
     - 19,363
     - -
     - -
   * - cell_count (8, 12, 16 entries)
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - 8,200 to 10,427 (synthesis, macros included)
   * - route_1 (``ENTRIES`` = 12)
     - global routing
     - +28.9
     - 0
     - +1.3
     - 0
     - -
     - 11,372
   * - route_2 (``ENTRIES`` = 8, hold margin 10 ps)
     - GDS
     - +43.9
     - 0
     - +7.2 (fast +0.1)
     - 0
     - 0 router violations
     - 8,965
   * - route_3 (hold margin 20 ps)
     - GDS, sign-off timing
     - +64.5 (sign-off)
     - 0
     - +34.5 (fast +13.0)
     - 0
     - 0 router violations
     - 9,223
   * - signoff_1
     - whole sign-off
     - +64.5
     - 0
     - -33.7 (shift, reset pins)
     - 0
     - pass (stock rules only)
     - 9,146

   * - ir_1 (second grid)
     - sign-off power and drop
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff_2
     - whole sign-off
     - +114.7
     - 0
     - +11.1 (FF)
     - 0
     - pass (stock rules only)
     - 9,191

   * - rtlfix_1 (BIST hold fix)
     - GDS, partial sign-off
     - +97.0
     - 0
     - +14.5
     - 0
     - not run
     - -
   * - hold_eco_1 (hold ECO, second grid)
     - GDS, partial sign-off
     - +84.2
     - 0
     - +1.7 (FF, both modes)
     - 0
     - not run
     - 8,788
   * - ir_2, g4 (third grid)
     - GDS, sign-off power and drop
     - +47.6 (flow)
     - -
     - -
     - 0
     - not run
     - -
   * - ir_2, g4s (third grid, setup margin 80 ps)
     - GDS, partial sign-off
     - +117.3
     - 0
     - +3.2 (FF, both modes)
     - 0
     - not run
     - 8,979
   * - signoff_3 (third grid, whole run)
     - whole sign-off, SIGNOFF PASS
     - +117.3
     - 0
     - +3.2 (FF, both modes)
     - 0
     - pass (stock rules only)
     - 8,979
   * - release_1 (release bars, release 1.0)
     - whole sign-off, SIGNOFF PASS
     - +117.3
     - 0
     - +3.2 (FF, both modes)
     - 0
     - pass (stock rules only)
     - 8,979
   * - eco1_1, first patch (ECO on the release 1.0 database)
     - ECO routed, flow's extraction
     - -189.0
     - -
     - +3.6
     - 0
     - 0 new router violations
     - -
   * - eco1_1, second patch, setup repair to 110 ps
     - ECO to GDS, flow's extraction
     - +110.5
     - 0
     - +3.4
     - 0
     - 0 new router violations
     - 9,045
   * - signoff_4 (whole sign-off, release 1.0 and that ECO)
     - whole sign-off: isq PASS, isq_eco1 FAIL (clocks, electrical)
     - +122.1 (ECO)
     - 0
     - +3.6 (ECO, FF)
     - 0
     - pass
     - 9,045
   * - eco1_1, final stage (own clock leaves, electrical repair, isolated loads)
     - ECO to GDS, partial sign-off (electrical, slack, clocks)
     - +113.7
     - 0
     - +1.1 (FF, shift), +4.4 (FF, func)
     - 0
     - 0 new router violations
     - 9,052
   * - signoff_5 (whole sign-off, release 1.0 and ECO 1, commit 97632e4)
     - whole sign-off: isq PASS, isq_eco1 PASS; review runs T1 and U1 miss
     - +113.7 (ECO)
     - 0
     - +4.4 (func), +1.1 (shift) at FF (ECO)
     - 0
     - pass (stock rules only)
     - 9,052
   * - release_2 (release bars of ECO 1, release 1.1)
     - whole sign-off, SIGNOFF PASS
     - +113.7
     - 0
     - +4.4 (func), +1.1 (shift) at FF
     - 0
     - pass (stock rules only); the router's own check, run later, finds 111 spacing
       violations between the M8 and M9 straps (eco2_1)
     - 9,052
   * - eco2_1, first trial (top straps 2.0 um at 6.0 um a rail)
     - ECO to GDS, partial sign-off (power, ir, frozen, goals, drc, routing)
     - -
     - -
     - -
     - 0
     - router 0; deck without M8 or M9 markers; drop 16.2 / 13.7 mV, VDD over 15.2
     - 9,052
   * - eco2_1, final (top straps 2.0 um at 6.25 um a rail)
     - ECO to GDS, partial sign-off (power, ir, frozen, goals)
     - -
     - -
     - -
     - 0
     - router 0; drop 14.7 / 14.3 mV
     - 9,052
   * - signoff_6 (whole sign-off, release 1.0, ECO 1 and ECO 2, commit a4030a0)
     - whole sign-off: isq, isq_eco1 and isq_eco2 PASS; router 0 on ECO 2; review runs
       T1 and U1 miss
     - +114.1 (ECO 2)
     - 0
     - +4.2 (func), +1.5 (shift) at FF (ECO 2)
     - 0
     - pass, no M8 or M9 marker (ECO 2); router 0
     - 9,052
   * - release_3 (release bars of ECO 2, release 1.2)
     - whole sign-off, SIGNOFF PASS
     - +114.1
     - 0
     - +4.2 (func), +1.5 (shift) at FF
     - 0
     - pass, no M8 or M9 marker
     - 9,052
   * - g1_1 (1.0 GHz grade, release 1.2's floorplan and grid)
     - GDS, sign-off timing, power and drop
     - +128.1 (sign-off)
     - 0
     - +0.9 (FF)
     - 0
     - router 0; drop 16.2 / 15.9 mV, over 15.2
     - -
   * - g1_grid, trials A1, A2, B, C, E (runs/g1_grid.rst)
     - GDS, sign-off power and drop
     - +102.4 to +117.3 (flow)
     - -
     - -
     - 0
     - router 0; drop 13.5 to 16.2 mV on the worst rail
     - -
   * - g1_grid, trial D (SRAM stacks, payload columns 8 um west, outer pairs 6.5 um in)
     - GDS, sign-off power and drop
     - +98.6 (flow)
     - -
     - -
     - 0
     - router 0; drop 13.4 / 13.7 mV
     - -
   * - g1 (trial D with release 1.2's pins), development build
     - whole sign-off of isq_1g, SIGNOFF PASS
     - +113.4
     - 0
     - +3.2 (func), +1.1 (shift) at FF
     - 0
     - pass; router 0; drop 13.5 / 14.3 mV
     - 9,026
   * - signoff_7 (whole sign-off, releases 1.0 to 1.3, commit 02fb901)
     - whole sign-off: isq, isq_eco1, isq_eco2 and isq_1g PASS; router 0 on ECO 2 and the
       grade; review runs T1 and U1 miss
     - +113.4 (grade)
     - 0
     - +3.2 (func), +1.1 (shift) at FF (grade)
     - 0
     - pass; router 0; drop 13.5 / 14.3 mV (grade)
     - 9,026
   * - release_4 (release bars of the grade, release 1.3)
     - whole sign-off, SIGNOFF PASS
     - +113.4
     - 0
     - +3.2 (func), +1.1 (shift) at FF
     - 0
     - pass; drop 13.5 / 14.3 mV
     - 9,026
   * - d_t1 (dense derivative, pairs in bands, density 0.70)
     - global route
     - +122.9 (flow estimate; placed +25.8)
     - 0
     - +0.2 (flow estimate)
     - 6 edges over the adjusted capacity, all with free tracks
     - -
     - 8,363 (global placement)
   * - d_t2 (dense derivative, two pairs about each bump row)
     - global route
     - +95.5 (flow estimate; placed +56.2)
     - 0
     - +3.7 (flow estimate)
     - 7 edges over the adjusted capacity, all with free tracks
     - -
     - 8,357 (global placement)
   * - dense_1 (d_t1 to GDS, bump rows at 24.0 um)
     - whole sign-off in the working tree; mutants and record fail (sources copied again during the run, no recorded row)
     - +150.5
     - 0
     - +0.6 at FF (func and shift)
     - 0
     - pass; router 0; drop 12.8 / 13.9 mV
     - 8,833
   * - dense_ir2 (dense_1's layout, bump rows at 24.25 um)
     - power and ir
     - -
     - -
     - -
     - -
     - drop 12.8 / 13.0 mV
     - -
   * - signoff_8 (whole sign-off, releases 1.0 to 1.4, commit 179b8f1)
     - whole sign-off: isq, isq_eco1, isq_eco2, isq_1g and isq_dense PASS; router 0 on ECO 2, the
       grade and the derivative; the derivative's floorplan check failed on a missing input (fixed
       in d8c0c90, then pass); review runs T1 and U1 miss
     - +150.5 (derivative)
     - 0
     - +0.6 at FF (derivative, both modes)
     - 0
     - pass; router 0; drop 12.8 / 13.0 mV (derivative)
     - 8,833
   * - release_5 (release bars of the derivative, release 1.4)
     - whole sign-off, SIGNOFF PASS
     - +150.5
     - 0
     - +0.6 at FF (func and shift)
     - 0
     - pass; drop 12.8 / 13.0 mV
     - 8,833
   * - eco3_1 (ECO 3 on the ECO 2 database, whole sign-off in the working tree)
     - whole sign-off: slack failed (shift hold of the AXI4-Lite inputs timed against
       ``clk``, constraints mended and passed in eco3_shift), record had no row yet;
       router 0; review runs 17 of 17 on the netlist
     - +94.9
     - 0
     - +1.3 at FF (func; shift after the mend)
     - 0
     - pass; router 0; drop 14.7 / 14.3 mV
     - 9,064
   * - signoff_9 (whole sign-off, releases 1.0 to 1.5, commit 10d8868)
     - whole sign-off: isq, isq_eco1, isq_eco2, isq_1g, isq_dense and isq_eco3 PASS; router 0
       on ECO 2, the grade, the derivative and ECO 3; review runs T1 and U1 miss on releases
       1.2 to 1.4 and pass on release 1.5
     - +94.9 (release 1.5)
     - 0
     - +1.3 at FF (release 1.5, both modes)
     - 0
     - pass; router 0; drop 14.7 / 14.3 mV (release 1.5)
     - 9,064
   * - release_6 (release bars of release 1.5)
     - whole sign-off, SIGNOFF PASS
     - +94.9
     - 0
     - +1.3 at FF (func and shift)
     - 0
     - pass; drop 14.7 / 14.3 mV
     - 9,064
   * - eco4_1 (ECO 4 on the ECO 3 database, development build)
     - GDS; sign-off slack, electrical, crossings, frozen, lock, design and bench pass;
       equivalence proved
     - +116.6
     - 0
     - +1.4 at FF (func and shift)
     - 0
     - the ECO's detailed route reports 0 violations
     - -
   * - signoff_10 (whole sign-off of release 1.6, commit 71dc93e)
     - whole sign-off of isq_eco4, SIGNOFF PASS; router 0; review runs 21 of 21 on the
       netlist; the other six configurations not run
     - +116.6
     - 0
     - +1.4 at FF (func and shift)
     - 0
     - pass; router 0; drop 14.7 / 14.3 mV
     - 9,077
   * - release_7 (release bars of release 1.6, commit 39b4545)
     - whole sign-off, SIGNOFF PASS; a control mutant of the new valid gate survives the
       design's own bench
     - +116.6
     - 0
     - +1.4 at FF (func and shift)
     - 0
     - pass; drop 14.7 / 14.3 mV
     - 9,077
   * - release_8 (release bars of release 1.6, commit 500e311, mended main bench)
     - whole sign-off, SIGNOFF PASS; 20 of 20 control mutants by the design's own bench
     - +116.6
     - 0
     - +1.4 at FF (func and shift)
     - 0
     - pass; drop 14.7 / 14.3 mV
     - 9,077

The drop of ir_1 fell from 33.5 to 21.2 mV with the second grid. With the changed
limits, ir_2 measured the second grid at 17.3 mV and the third grid (g4) at 13.2 mV;
g4s, the same grid with repair to a setup margin of 80 ps, measured 13.2 mV on VDD
and 12.3 mV on VSS in its partial sign-off run of the timing, power and layout checks. The cell area of route_3 is the flow's figure; signoff_1 counts cells without
taps, fill and decap.
