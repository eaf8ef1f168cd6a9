Runs
====

Each row is a run that decided something. Placement figures are at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics and ideal clocks; they
rest on the SRAM macros' typical-only views, so they are estimates. A dash
means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area
   * - `r01 <r01_bank_first_placement.rst>`_
     - 2220893
     - embc_bank
     - global placement
     - +51.0
     - 0
     - +19.7
     - \-
     - \-
     - 195.48 x 99.9 um, 56% at start
   * - `r02 <r02_cluster_chain_count.rst>`_
     - 636cbf8
     - embc_cluster
     - scan stitch (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 435.456 x 212.49 um
   * - `r03 <r03_workload_drain.rst>`_
     - ab07e82
     - embc_cluster
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - 455 to 487 rows per 1,000 cycles
   * - `r04 <r04_cluster_placement.rst>`_
     - f731ecf
     - embc_cluster
     - global placement
     - +64.6
     - 0
     - +17.1
     - \-
     - \-
     - 435.456 x 212.49 um
   * - `r05 <r05_bank_route.rst>`_
     - 141638e
     - embc_bank
     - final, whole sign-off
     - +83.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,438 um2 of cells, 59%
   * - `r06 <r06_cluster_route.rst>`_
     - a7675cb
     - embc_cluster
     - final
     - +19.8 (top only)
     - 0
     - +7.5
     - 163 edges over the adjusted capacity, none full
     - 0
     - 456.192 x 212.49 um
   * - `r07 <r07_bank_signoff.rst>`_
     - a722b1d
     - embc_bank
     - whole sign-off, SIGNOFF PASS
     - +83.6
     - 0
     - +7.7
     - 0
     - 0
     - 195.48 x 99.9 um, 59% after routing
   * - `r08 <r08_cluster_signoff.rst>`_
     - 6d3a926
     - embc_cluster
     - whole sign-off, all but drc and mutants passed
     - +78.9
     - 0
     - +5.6
     - 0
     - 0
     - 456.192 x 212.49 um
   * - `r09 <r09_whole_signoff.rst>`_
     - 6d3a926
     - embc_cluster
     - whole sign-off to its end, SIGNOFF OPEN on the throughput goal alone
     - +78.9
     - 0
     - +5.6
     - 0
     - 0
     - 456.192 x 212.49 um
   * - `r09 <r09_whole_signoff.rst>`_
     - a722b1d
     - embc_bank
     - whole sign-off with the present testbench, SIGNOFF PASS
     - +83.6
     - 0
     - +7.7
     - 0
     - 0
     - 195.48 x 99.9 um, 59% after routing
   * - `r10 <r10_drain_and_outline.rst>`_
     - b5ba7c6, bank 3,715 sites wide (not committed)
     - embc_cluster
     - detailed route, 72 violations at the partition edges
     - \-
     - \-
     - \-
     - 0
     - 72
     - 467.316 x 212.49 um
   * - `r10 <r10_drain_and_outline.rst>`_
     - d82a2cd
     - both
     - GDS, no route violation
     - +58.8 (bank), +48.4 (cluster), flow's report
     - 0
     - met
     - 0
     - 0
     - 201.42 x 99.9 um, 468.072 x 212.49 um
   * - `r11 <r11_final_signoff.rst>`_
     - e2595d6
     - embc_bank
     - whole sign-off, SIGNOFF PASS
     - +69.7
     - 0
     - +9.0
     - 0
     - 0
     - 201.42 x 99.9 um, 58.8% after routing
   * - `r11 <r11_final_signoff.rst>`_
     - 8253d80
     - embc_cluster
     - whole sign-off, DRC failed on V7.M7.EN.1 (3 markers)
     - +24.2
     - 0
     - +6.8
     - 0
     - 3
     - 468.072 x 212.49 um
   * - `r11 <r11_final_signoff.rst>`_
     - 7ab51d1
     - embc_cluster
     - whole sign-off, SIGNOFF PASS
     - +24.2
     - 0
     - +6.8
     - 0
     - 0
     - 468.072 x 212.49 um
   * - `r11 <r11_final_signoff.rst>`_
     - a5120ed
     - both
     - release runs and make signoff from a fresh clone, SIGNOFF PASS at both levels
     - +69.7 (bank), +24.2 (cluster)
     - 0
     - +9.0 (bank), +6.8 (cluster)
     - 0
     - 0
     - equal final DEFs and netlists
   * - `r12 <r12_content_restarts.rst>`_
     - a6e4bb7
     - both
     - flow rebuilt under content records, final DEFs equal to release 1.0's
     - \-
     - \-
     - \-
     - \-
     - \-
     - equal final DEFs and netlists
   * - `r13 <r13_eco1_signoff.rst>`_
     - 955cd33
     - embc_cluster_eco
     - ECO 1 on release 1.0's routed cluster, whole sign-off, SIGNOFF PASS
     - +24.2
     - 0
     - +6.8
     - 0
     - 0
     - 468.072 x 212.49 um, 14 cells added, none moved
   * - `r14 <r14_release_1.1_clean_rebuild.rst>`_
     - 06360ae
     - all three
     - make signoff and make handoff from a fresh clone, SIGNOFF PASS for embc_bank, embc_cluster and embc_cluster_eco
     - +69.7 (bank), +24.2 (1.0), +24.2 (1.1)
     - 0
     - +9.0 (bank), +6.8 (1.0), +6.8 (1.1)
     - 0
     - 0
     - equal final DEFs and netlists
   * - `r15 <r15_spare_islands.rst>`_
     - ef03a50
     - embc_bank_spares, embc_cluster_spares
     - spare islands on release 1.1's bank and cluster, whole and release sign-off, SIGNOFF PASS at both levels; the top's reach missed
     - +69.7 (bank), +24.2 (top)
     - 0
     - +8.6 (bank), +6.8 (top)
     - 0
     - 0
     - 476 and 826 cells added, none moved; 1,957 top cells beyond 20 um of an island
   * - `r16 <r16_release_1.2_clean_rebuild.rst>`_
     - 58dd9ef
     - all five
     - make signoff and make handoff from a fresh clone (the first, of cb29c1a, stopped on a bank run that ended after its cluster's started)
     - +69.7 (bank), +24.2 (top)
     - 0
     - +8.6 (bank), +6.8 (top)
     - 0
     - 0
     - all five SIGNOFF PASS, figures equal; only failure the listed top reach; handoff 94 files, 0 misses; 325 min
   * - `r17 <r17_window_done_metal.rst>`_
     - 3bd7fc4
     - embc_cluster_metal (with embc_bank_spares)
     - WINDOW_DONE in metal alone on 13 of release 1.2's spares, whole and release sign-off, SIGNOFF PASS; own checks fail only on the listed top reach
     - +24.2
     - 0
     - +6.8
     - 0
     - 0
     - no cell added, moved, removed or resized; V5 to M9 unchanged; 37 nets routed; abstract equal but for pin order
   * - `r18 <r18_release_1.3_clean_rebuild.rst>`_
     - 32210d1
     - embc_bank_spares, embc_cluster_metal
     - make signoff and make handoff from a fresh clone, SIGNOFF PASS at both
     - +69.7 (bank), +24.2 (top)
     - 0
     - +8.6 (bank), +6.8 (top)
     - 0
     - 0
     - every final DEF byte-equal; only failure the listed top reach; 112 min; handoff 108 files, 8 misses of releases 1.0 to 1.2's runs
   * - `r19 <r19_release_1.4.rst>`_
     - 8443c7b
     - embc_bank_spares, embc_cluster_14
     - release 1.4: three RTL faults of release 1.3 mended, the cluster laid out anew beside bank 1.2 with 50 spare islands, whole sign-off SIGNOFF PASS at both levels; own checks fail only on the listed top reach
     - +69.7 (bank), +63.3 (top)
     - 0
     - +8.6 (bank), +8.1 (top)
     - 0
     - 0
     - 468.072 x 212.49 um, release 1.3's pins; 1,395 top cells beyond 20 um of an island
   * - `r20 <r20_release_1.4_clean_rebuild.rst>`_
     - b0137d6
     - embc_bank_spares, embc_cluster_14
     - make signoff from a fresh clone, SIGNOFF PASS at both levels
     - +69.7 (bank), +63.3 (top)
     - 0
     - +8.6 (bank), +8.1 (top)
     - 0
     - 0
     - final DEFs byte-equal to r19's; only failure the listed top reach; 79 min
   * - `r21 <r21_release_1.4_island_sites.rst>`_
     - 5332330
     - embc_cluster_14
     - release 1.4 laid out again with 41 island sites kept free in the spine from placement on; whole and release sign-off SIGNOFF PASS; every own check passes, the top's spare reach among them
     - +75.9 (top)
     - 0
     - +6.6 (top)
     - 0
     - 0
     - 43 islands, every top cell within 19.9 um of one; handoff 39 files, one miss (timing model, 5.88 ps)
