Runs
====

Every run of the flow that decided something is listed here, failed ones too.
Figures are at the SS corner with 5% derates and the specification's
uncertainty unless the row says otherwise. Before the clock tree the clocks
are ideal, so placement slack leaves out insertion and skew. The SRAM views
are typical-only, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS clk_smp (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - s1
     - working tree before commit 103e83d, ``TAPS`` 12
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 83,407
     - 10,451
     - :doc:`s1_first_synthesis`
   * - p1
     - working tree before commit 103e83d, ``TAPS`` 8
     - placement
     - +49.2
     - 0
     - not timed
     - not routed
     - not routed
     - 72,270 (synthesis)
     - 10,152 (after scan swap)
     - :doc:`p1_first_placement`
   * - p2
     - commit 56fb67b
     - placement
     - +38.9
     - 0
     - not timed
     - not routed
     - not routed
     - 72,270 (synthesis)
     - 10,152 (after scan swap)
     - :doc:`p2_placement`
   * - r1
     - commit 56fb67b, stages of 404fb41
     - detailed route (stopped)
     - -20.9 at global route
     - -171
     - -3.9 (FF)
     - 0
     - not reached
     - 75,422
     - 10,593
     - :doc:`r1_first_route`
   * - r2
     - r1's clock tree and global route, stages of 404fb41
     - GDS
     - +13.4
     - 0
     - -11.4 (FF, 1 endpoint)
     - 0
     - 0
     - 75,574
     - 10,608
     - :doc:`r2_first_gds`
   * - r2b
     - r2's database, SDC of commit 408cf3a
     - crossings and exceptions only, both pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r2_first_gds`
   * - r2 logic
     - r2's database, RTL of commit 1f35455
     - gatesim, equiv pass; rtl fails on flop names
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r2_first_gds`
   * - r3
     - clean checkout of commit 9b82e56
     - GDS and sign-off, verdict FAIL
     - +20.0
     - 0
     - -8.4 (FF func), -47.6 (SS shift)
     - 0
     - 0
     - 77,964
     - 10,890
     - :doc:`r3_clean_rebuild`
   * - r4
     - empty build folder, commit 0bdda29; ECO stage of commit 36e0e3a
     - GDS and sign-off, verdict FAIL
     - +21.6
     - 0
     - -2.5 (FF func), -46.4 (SS shift)
     - 0
     - 0
     - 78,047
     - 10,898
     - :doc:`r4_make_signoff`
   * - r5
     - r4's build folder, ECO stage of commits 9d115ad and d15d4a6
     - GDS and sign-off, SIGNOFF PASS
     - +21.6
     - 0
     - +7.9 (FF shift)
     - 0
     - 0
     - 78,310
     - 10,917
     - :doc:`r5_signoff_pass`
   * - r6
     - commit 259b2df, kept synthesis
     - ECO, stopped on DRT-1231 in the func round's route
     - +11.6 (global route)
     - 0
     - +7.3 (FF, global route)
     - 0
     - 0 after detailed route
     - 77,624 (global route)
     - not read
     - :doc:`r6_shorter_tree`
   * - r7
     - commit 0c30b60 with d662227's ECO route, stages from the clock tree on
     - GDS and sign-off, SIGNOFF PASS
     - +10.0
     - 0
     - +8.3 (FF shift)
     - 0
     - 0
     - 78,226
     - 10,910
     - :doc:`r7_signoff_pass`
   * - r8
     - commit 869ea5a, empty build folder, 8 threads
     - detailed route, stopped out of memory
     - +11.5 at global route
     - 0
     - +7.7 at global route (FF)
     - 0
     - not routed
     - 77,072 at global route
     - 10,833 at global route
     - :doc:`r8_route_out_of_memory`
   * - r9
     - commit 869ea5a, empty build folder, 7 threads
     - GDS and sign-off, SIGNOFF PASS
     - +6.1
     - 0
     - +6.5 (FF shift, reset removal)
     - 0
     - 0
     - 77,623
     - 10,866
     - :doc:`r9_clean_rebuild`
   * - r10
     - commit 99d0c18 built twice side by side, empty build folders, 7 threads
     - global route; databases compared stage by stage
     - +11.5 (run a, global route estimate)
     - 0
     - +7.7 (FF, run a)
     - 0
     - not routed
     - 77,073
     - 10,834
     - :doc:`r10_repeat`
   * - r11
     - commit 6d2f6c0, moved to fe04cd1 during detailed route; empty build folder, 7 threads
     - GDS and sign-off, SIGNOFF PASS; own clock check fails skew
     - +35.8
     - 0
     - +7.5 (FF shift)
     - 0
     - 0
     - 78,679
     - 10,993
     - :doc:`r11_release_1_1`
   * - r12
     - commit 6d2f6c0, empty build folder, 7 threads, beside r11
     - global route; every database equal to r11's
     - +11.6 (global route estimate)
     - 0
     - +8.5 (FF, global route estimate)
     - 0
     - not routed
     - 77,563
     - 10,920
     - :doc:`r11_release_1_1`
   * - c1
     - commit ccf575e placed and stitched; tree stage alone, six builds
     - clock tree; the early macros' hookup found as the cause of the skew
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - :doc:`c1_tree_trials`
   * - r13
     - commit f302c5f, empty build folder, 7 threads
     - GDS and sign-off, SIGNOFF PASS; every own check passes
     - +37.2
     - 0
     - +7.0 (SS shift)
     - 0
     - 0
     - 77,724
     - 10,927
     - :doc:`r13_release_1_2`
   * - r14
     - commit f302c5f, empty build folder, 7 threads, beside r13
     - global route, every database equal to r13's; detailed route stopped by the kernel (out of memory) beside r13's sign-off
     - +14.5 (global route estimate)
     - 0
     - +8.5 (FF, global route estimate)
     - 0
     - not routed
     - 77,257 (global route)
     - 10,902 (global route)
     - :doc:`r13_release_1_2`
   * - r15
     - commit 7c41220, empty build folder, 7 threads
     - GDS and sign-off, SIGNOFF PASS; every own check passes; every database equal to r13's
     - +37.2
     - 0
     - +7.0 (SS shift)
     - 0
     - 0
     - 77,724
     - 10,927
     - :doc:`r15_rebuild_1_2`
   * - r16
     - commit 0895124, ECO 1 on r15's build, 7 threads
     - ECO 1 (two spare cells, eight nets), GDS and sign-off of its configuration, SIGNOFF PASS; every own check passes
     - +37.2
     - 0
     - +6.9 (SS shift)
     - not run (eight nets routed alone)
     - 0
     - 77,724
     - 10,927
     - :doc:`r16_eco1_release_1_3`
   * - b1
     - run r16's sign-off folder and final database, script of commit a7c1164
     - power breakdown of sign-off's 123.2 mW (no flow stage run)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 77,724 (r16)
     - 10,927 (r16)
     - :doc:`b1_power_breakdown`
   * - c2
     - commit f5cb703 placed and stitched; tree stage alone, three trials
     - clock tree; the access gates' place decided (gate at the macro pin, driven by the twin)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - :doc:`c2_access_gate_trials`
   * - r17
     - commit 93b19c0, empty build folder, 7 threads
     - GDS and sign-off, SIGNOFF PASS; every own check passes; power 81.62 mW
     - +26.6
     - 0
     - +7.3 (FF func)
     - 0
     - 0
     - 77,360
     - 10,913
     - :doc:`r17_access_gates`
   * - r18
     - commit 12cfe86 for the flow, 598c520 for sign-off, empty build folder, 10 threads
     - GDS and sign-off, SIGNOFF PASS; every own check passes; power 81.51 mW; release 1.4
     - +41.2
     - 0
     - +7.8 (FF shift, output hold)
     - 0
     - 0
     - 77,315
     - 10,906
     - :doc:`r18_release_1_4`
