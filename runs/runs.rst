Runs
====

One row a run that decided something. Slack is at SS with 5% derates, 10% on the buffer macros and 40 ps of setup uncertainty. Before the clock tree, clocks are ideal and wires are estimated from placement. Hold is at SS in these flow reports and becomes an FF figure at sign-off.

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
     - Cells
     - Utilization
     - Record
   * - first synthesis
     - ``mshr_bank``
     - synthesis
     -
     -
     -
     -
     -
     - 27,227 (4 entries), 30,360 (8 entries)
     -
     - 01_partition_size
   * - planned outline
     - ``mshr_bank``
     - placement
     - +95.0
     - 0
     - +12.6
     -
     -
     - 26,559
     - 72.0% of 42 by 150 um
     - 02_placement
   * - outline at 54%
     - ``mshr_bank``
     - placement
     - +109.2
     - 0
     - +12.1
     -
     -
     - 26,778
     - 54.4% of 48 by 175 um
     - 02_placement
   * - outline at 54%
     - ``crumhorn_mshr``
     - placement
     - +93.6
     - 0
     - +11.6
     -
     -
     - 24,951
     - 78.6% of the die, partitions included
     - 02_placement
   * - bench, ten runs
     - ``crumhorn_mshr``
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
     - 03_stray_fill_beat
   * - first back end
     - ``mshr_bank``
     - clock tree
     - +9.1
     - 0
     - +8.5
     -
     -
     - 30,807
     - 59.2%
     - 04_back_end_first_pass
   * - first back end
     - ``mshr_bank``
     - global route
     - +7.8
     - 0
     - +4.7
     - 0
     -
     - 30,809
     - 59.2%
     - 04_back_end_first_pass
   * - first back end
     - ``mshr_bank``
     - detailed route, stopped in pass 3
     -
     -
     -
     -
     - 831
     -
     -
     - 04_back_end_first_pass
   * - first back end
     - ``crumhorn_mshr``
     - clock tree
     - +6.1
     - 0
     - +5.2
     -
     -
     - 34,721
     - 79.6%
     - 04_back_end_first_pass
   * - first back end
     - ``crumhorn_mshr``
     - global route, stopped
     -
     -
     -
     - not converged
     -
     -
     -
     - 04_back_end_first_pass
   * - band 88 rows, column 30 um, density 0.4
     - ``crumhorn_mshr``
     - global route at placement
     - +75.1
     - 0
     - +11.7
     - 9,820
     -
     - 24,600
     -
     - 05_top_band_and_clock
   * - band 150 rows, column 60 um
     - ``crumhorn_mshr``
     - global route at placement
     - +40.7
     - 0
     - +11.9
     - 0
     -
     - 24,223
     -
     - 05_top_band_and_clock
   * - tree with insertion delays, chains by clock leaf, clock tree views
     - ``crumhorn_mshr``
     - clock tree
     - -0.8
     - -0.8
     - +1.8
     -
     -
     - 29,748
     -
     - 05_top_band_and_clock
   * - same, a quarter and a tenth kept
     - ``crumhorn_mshr``
     - global route, stopped
     -
     -
     -
     - not converged in the incremental route
     -
     -
     -
     - 05_top_band_and_clock
   * - detailed route from the first pass
     - ``mshr_bank``
     - detailed route
     -
     -
     -
     -
     - 0 markers after pass 7
     -
     -
     - 06_partition_routed
   * - final with fillers of every flavour
     - ``mshr_bank``
     - final, extracted
     - +52.1
     - 0
     - +1.5
     -
     -
     - 30,809
     - 59.2%
     - 06_partition_routed
   * - first sign-off run
     - ``mshr_bank``
     - sign-off, FAIL on mutants, gatesim and record
     - +52.1
     - 0
     - +2.0 (FF)
     -
     - 0
     - 30,809
     - 59.2%
     - 06_partition_routed
   * - placed again on the routed partition views
     - ``crumhorn_mshr``
     - clock tree
     - +3.1
     - 0
     - +3.3
     -
     -
     - 27,795
     -
     - 05_top_band_and_clock
   * - a fifth and a twentieth kept
     - ``crumhorn_mshr``
     - global route
     - +19.8
     - 0
     - -31.7
     - 0
     -
     - 27,814
     -
     - 05_top_band_and_clock
   * - sign-off with the macro model's path match, recorded
     - ``mshr_bank``
     - sign-off, FAIL on mutants only
     - +52.1
     - 0
     - +2.0 (FF)
     -
     - 0
     - 30,809
     - 59.2%
     - 06_partition_routed
   * - detailed route on the routed partition views
     - ``crumhorn_mshr``
     - detailed route, stopped after pass 0
     -
     -
     -
     -
     - 25,622
     - 27,814
     -
     - 07_top_route_and_flat_timing
   * - flat timing, top at global route
     - both
     - flat timing on estimates
     - -34.1 (SS)
     -
     - -28.4 (FF)
     -
     -
     -
     -
     - 07_top_route_and_flat_timing
   * - full sign-off of the routed partition, every mode
     - ``mshr_bank``
     - ``signoff run``, SIGNOFF PASS
     - +52.1
     - 0
     - +2.0 (FF)
     -
     - 0
     - 30,809
     - 59.2%
     - signoff/mshr_bank.txt
   * - global route, 200-row band, M2 30% kept
     - ``crumhorn_mshr``
     - global route
     - +13.1
     - 0
     - -107.7
     - 0
     -
     - 28,512
     - 61.1%
     - 08_top_band_layers_and_route
   * - hold repair on the global routes
     - ``crumhorn_mshr``
     - global route, hold repaired
     - -7.9
     - -7.9
     - +5.9
     - 0
     -
     - 29,210
     - 61.1%
     - 08_top_band_layers_and_route
   * - detailed route, 200-row band, 12 threads
     - ``crumhorn_mshr``
     - detailed route, first pass
     -
     -
     -
     -
     - 17,822
     - 29,210
     -
     - 08_top_band_layers_and_route
   * - scratch global routes: band-only adjustments, density 0.6, 250-row band
     - ``crumhorn_mshr``
     - global route
     -
     -
     -
     - band-only: unfinished after 10 to 29 extra iterations; 0.6 and 250 rows: 0
     -
     -
     -
     - 08_top_band_layers_and_route
   * - final database and GDS of the first-pass route
     - ``crumhorn_mshr``
     - final, GDS
     - -79.5
     - -1,400
     - -11.7 (SS and FF)
     -
     - 17,822
     - 29,210 and fill
     - 61.1%
     - 08_top_band_layers_and_route
   * - sign-off in every mode, first-pass layout
     - ``crumhorn_mshr``
     - sign-off
     - -79.5 (SS)
     -
     - -27.2 (FF)
     -
     - 2,659 shorts, 679 in the GDS
     - 29,210 and fill
     -
     - 09_top_signoff_and_sparser_band
   * - own drop check, supply pins in 5.4 um pieces
     - ``crumhorn_mshr``
     - static drop: VDD 0.86%, VSS 1.26% (4.24% and 5.31% with whole pins)
     -
     -
     -
     -
     -
     -
     -
     - 09_top_signoff_and_sparser_band
   * - flat timing, extracted layouts of both levels
     - both
     - sign-off netlists
     - -79.5 (SS)
     -
     - -67.4 (FF)
     -
     -
     -
     -
     - 09_top_signoff_and_sparser_band
   * - scratch global routes and hold: M2 kept 50%, density 0.4 and 0.25
     - ``crumhorn_mshr``
     - hold on global routes
     - -22.5 (0.4), -0.6 (0.25)
     - -331.4, -0.6
     - -21.0, +10.0
     - 0
     -
     - 29,657, 30,019
     -
     - 09_top_signoff_and_sparser_band
   * - density 0.25, M2 kept 50%: detailed route, first pass (6 threads, 67 min)
     - ``crumhorn_mshr``
     - detailed route
     -
     -
     -
     -
     - 13,721
     - 30,019
     - 61.1%
     - 09_top_signoff_and_sparser_band
   * - density 0.25, M2 kept 50%: final database and GDS
     - ``crumhorn_mshr``
     - final, GDS
     - -32.5
     - -86.4
     - -1.6 (SS and FF)
     -
     - 13,721
     - 30,019 and fill
     - 61.1%
     - 09_top_signoff_and_sparser_band
   * - clock rules taken off before the detailed route: first pass (6 threads, 24 min)
     - ``crumhorn_mshr``
     - detailed route
     -
     -
     -
     -
     - 9,576
     - 30,019
     - 61.1%
     - 09_top_signoff_and_sparser_band
   * - clock rules off: final database and GDS
     - ``crumhorn_mshr``
     - final, GDS
     - -36.9
     - -135.1
     - -2.2 (SS and FF)
     -
     - 9,576
     - 30,019 and fill
     - 61.1%
     - 09_top_signoff_and_sparser_band
   * - sign-off in every mode, density 0.25, clock rules kept
     - ``crumhorn_mshr``
     - sign-off
     - -32.5 (SS)
     -
     - -1.6 (FF)
     -
     - 1,568 shorts, 565 in the GDS
     - 30,019 and fill
     -
     - 09_top_signoff_and_sparser_band
   * - sign-off in every mode, clock rules off
     - ``crumhorn_mshr``
     - sign-off
     - -36.9 (SS)
     -
     - -2.2 (FF)
     -
     - 6,318 checker markers, 1,142 shorts, 517 in the GDS
     - 30,019 and fill
     -
     - 09_top_signoff_and_sparser_band
   * - flat timing, last layout of both levels
     - both
     - sign-off netlists
     - -36.9 (SS)
     -
     - -42.8 (FF)
     -
     -
     -
     -
     - 09_top_signoff_and_sparser_band
   * - clock stage cutting leaves over 45 um (scratch)
     - ``crumhorn_mshr``
     - hold repair on global routes
     - -24.0
     - -29.2
     - +8.3
     -
     -
     - 30,087
     - 61.1%
     - 10_top_full_route_and_routed_round
   * - whole detailed route, clock rules off
     - ``crumhorn_mshr``
     - final
     - -35.9
     - -138.4
     - -1.4
     -
     - 0 router markers after 5 passes
     - 30,019 and fill
     - 61.1%
     - 10_top_full_route_and_routed_round
   * - routed timing round: clock driver copies, new whole route
     - ``crumhorn_mshr``
     - round (off the GDS path)
     - -44.2
     - -92.6
     - -41.5
     -
     - 0 router markers after 7 passes
     - 31,569 and fill
     - 61.2%
     - 10_top_full_route_and_routed_round
   * - flat timing, whole route of the top
     - both
     - sign-off netlists
     - -35.9 (SS)
     -
     - -42.7 (FF)
     -
     -
     -
     -
     - 10_top_full_route_and_routed_round
   * - sign-off in every mode, whole route
     - ``crumhorn_mshr``
     - sign-off
     - -35.9 (SS)
     -
     - -1.4 (FF)
     -
     - 0; routing, DRC and LVS pass
     - 30,019 and fill
     -
     - 10_top_full_route_and_routed_round
   * - placement regions, density 0.5 (scratch)
     - ``crumhorn_mshr``
     - global route
     - -141.1 (placement)
     - -4,795
     -
     - 147 after 3 extra iterations; not converged after 25
     -
     -
     -
     - 11_top_by_data_flow
   * - placement regions, density 0.35
     - ``crumhorn_mshr``
     - placement
     - -60.0
     - -699
     - +11.6
     -
     -
     - 26,602
     - 60.9%
     - 11_top_by_data_flow
   * - clock trunk and taps
     - ``crumhorn_mshr``
     - clock tree
     - +1.5
     - 0
     - +3.8
     -
     -
     - 29,833
     - 61.2%
     - 11_top_by_data_flow
   * - global route, trunk and regions
     - ``crumhorn_mshr``
     - global route
     - -28.5
     - -31.1
     - -91.7
     - 0
     -
     - 30,014
     - 61.3%
     - 11_top_by_data_flow
   * - hold on new global routes
     - ``crumhorn_mshr``
     - hold
     - -156.7
     - -5,375
     - -9.2
     - 0
     -
     - 31,330
     - 61.3%
     - 11_top_by_data_flow
   * - gate delays and setup repair at the hold stage (scratch)
     - ``crumhorn_mshr``
     - hold
     - -76.7
     - -105.8
     - +3.2
     - 0
     -
     - 31,039
     - 61.3%
     - 11_top_by_data_flow
   * - input buffers left free (scratch)
     - ``crumhorn_mshr``
     - hold
     - -39.2
     - -506.4
     - +6.2
     - 0
     -
     - 30,720
     - 61.3%
     - 11_top_by_data_flow
   * - detailed route, regions and clock trunk (6 threads, 85 min)
     - ``crumhorn_mshr``
     - detailed route
     - -162.6
     - -11,574
     - -7.9
     - 0
     - 0 after 8 passes
     - 31,330 and fill
     - 61.3%
     - 11_top_by_data_flow
   * - sign-off, timing, clock and electrical checks
     - ``crumhorn_mshr``
     - sign-off
     - -162.6 (SS)
     -
     - -7.9 (FF)
     -
     - not run
     -
     -
     - 11_top_by_data_flow
   * - routed ECO on the extracted wires
     - ``crumhorn_mshr``
     - detailed route, stopped
     - +5.9 (repair)
     -
     - +5.0 (repair)
     -
     - 882,909 at 30% of pass 0
     -
     -
     - 11_top_by_data_flow
   * - flat timing, func at SS
     - both
     - sign-off netlists
     - -162.6
     -
     - +12.4
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - partition views from the final SPEF
     - ``mshr_bank``
     - views
     -
     -
     -
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - bench, fill stage over each pair of partitions
     - ``crumhorn_mshr``
     - RTL, 14 of 14 runs
     -
     -
     -
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - flat timing, every mode at FF
     - both
     - sign-off netlists
     - +130.0 (func)
     -
     - -9.4 (func, bist), -3.5 (shift)
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - scan shift and size checks on the new route
     - both
     - own checks
     -
     -
     -
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - CI on a clean clone, empty HOME (785 s, 9 of 9 steps)
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 11_top_by_data_flow
   * - partition sign-off again, signoff 1.6d
     - ``mshr_bank``
     - sign-off
     - +52.1
     -
     - +2.0 (FF)
     -
     - DRC pass
     - 30,809
     -
     - gatesim 0 of 22 from all ones (bench's time-0 fall); SIGNOFF PASS, 29 checks, after commit 744bf14; 12_routed_eco_and_start_from_ones
   * - routed ECO again on the build of commit 024ba47, without a whole global route
     - ``crumhorn_mshr``
     - ECO detailed route, pass 0
     -
     -
     -
     -
     - 342,839 at 20%, 882,909 at 30% with an extraction in the session; 1,862 and 4,475 without
     -
     -
     - 12_routed_eco_and_start_from_ones
   * - top, build of commit 4b79214, detailed route
     - ``crumhorn_mshr``
     - detailed route
     - -69.3
     - -1,204
     - -13.3
     - 0
     - 0 after 7 passes, 78 min
     - 30,720
     - 61.3%
     - 12_routed_eco_and_start_from_ones
   * - routed ECO, first run (commit 4b79214)
     - ``crumhorn_mshr``
     - ECO detailed route, pass 2
     -
     -
     -
     -
     - stopped by DRT-1231 after 58 min
     -
     -
     - 12_routed_eco_and_start_from_ones
   * - full sign-off of the route before the ECO (8 cores, 3,568 s)
     - ``crumhorn_mshr``
     - sign-off
     - -60.5
     -
     - -13.3 (FF), -2.7 (SS)
     -
     - DRC pass, LVS pass
     -
     -
     - SIGNOFF FAIL, 23 checks passed; runs/signoff/crumhorn_mshr_4b79214_route.txt; 12_routed_eco_and_start_from_ones
   * - flat timing of the route before the ECO
     - both
     - flat, extracted
     - -60.5 (func SS); +77.1 across
     -
     - -16.6 (func FF), -13.6 (shift FF) across
     -
     -
     -
     -
     - 12_routed_eco_and_start_from_ones
   * - routed ECO, second run (commit e20f92e), on the way to the GDS
     - ``crumhorn_mshr``
     - final
     - -44.9
     - -550.5
     - +1.3
     -
     - 0 after 5 passes, 60 min
     - 30,904
     - 61.3%
     - 12_routed_eco_and_start_from_ones
   * - full sign-off after the routed ECO (14 cores, about 2,980 s)
     - ``crumhorn_mshr``
     - sign-off
     - -22.5
     -
     - -1.3 (FF), -0.6 (TT)
     -
     - DRC pass, LVS pass
     - 30,904
     - 61.3%
     - SIGNOFF FAIL, 26 checks passed (levels failed: partition GDS rewritten); runs/signoff/crumhorn_mshr.txt; 12_routed_eco_and_start_from_ones
   * - flat timing after the routed ECO
     - both
     - flat, extracted
     - -17.3 (func SS); +57.4 across
     -
     - -19.5 (func FF), -15.9 (shift FF) across
     -
     -
     -
     -
     - runs/flat_timing/; 12_routed_eco_and_start_from_ones
   * - CI on a clean clone, empty HOME (838 s, 9 of 9 steps), commit 5f5cf98
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - bench, coverage 100% (911/393 top, 551/253 partition), mutants 28 of 30 and 20 of 20; 12_routed_eco_and_start_from_ones
   * - partition from an empty build folder, commit bbdc900 (6 threads, about 20 min)
     - ``mshr_bank``
     - final
     - +52.1
     - 0
     - +1.5
     -
     -
     - 149,806 with fill
     - 59.2%
     - 13_clock_balance_on_global_routes
   * - full partition sign-off of that build (6 cores)
     - ``mshr_bank``
     - sign-off
     - +52.1
     -
     - +2.0 (FF)
     -
     - DRC pass, LVS pass
     -
     -
     - SIGNOFF PASS, 29 checks passed; runs/signoff/mshr_bank.txt; 13_clock_balance_on_global_routes
   * - top hold stage, balance on the global routes, first run
     - ``crumhorn_mshr``
     - hold stage (stopped)
     -
     -
     -
     -
     -
     -
     -
     - signal 8 in the detailed placer at the first delay buffer; 13_clock_balance_on_global_routes
   * - top hold stage, partition delays in front of their pin drivers
     - ``crumhorn_mshr``
     - hold stage
     - -26.9
     -
     -
     -
     -
     - 30,115
     -
     - west taps delayed twice (698 to 711 ps against 598.9); not taken; 13_clock_balance_on_global_routes
   * - top hold stage, partition delays at their clock pins (committed step)
     - ``crumhorn_mshr``
     - hold stage
     - -15.7
     - -59
     - +9.9
     -
     -
     - 30,323
     - 61.3%
     - taps and partitions 585.8 to 625.1 ps at SS (489.0 to 598.9 before); 13_clock_balance_on_global_routes
   * - top detailed route, build of commit 8ba52d8 (6 threads, 33 min)
     - ``crumhorn_mshr``
     - detailed route, extracted
     - -124.1
     -
     - -28.8
     -
     - 0 after 5 passes
     - 30,323
     - 61.3%
     - 13_clock_balance_on_global_routes
   * - top routed ECO and final, build of commit 8ba52d8 (26 min)
     - ``crumhorn_mshr``
     - final
     - -116.4
     - -1,015
     - +0.5
     -
     - 0 after 5 passes
     - 31,666
     - 61.4%
     - 1,226 hold buffers; 13_clock_balance_on_global_routes
   * - full top sign-off, build of commit 8ba52d8 (14 cores, 1,335 s)
     - ``crumhorn_mshr``
     - sign-off
     - -116.4
     -
     - +0.5 (FF)
     -
     - DRC pass, LVS pass
     - 31,666
     - 61.4%
     - SIGNOFF FAIL, 25 checks passed (slack, electrical, stale levels row; ir 'tool:'); runs/signoff/crumhorn_mshr.txt; 13_clock_balance_on_global_routes
   * - own checks on the top of commit 8ba52d8
     - both
     - final
     -
     -
     -
     -
     -
     -
     -
     - scan shift 36 chains, macro read, size pass; top_ir.py 0.83% and 1.05%; 13_clock_balance_on_global_routes
   * - CI on a clean clone, empty HOME (621 s, 9 of 9 steps), commit 8ba52d8
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 13_clock_balance_on_global_routes
   * - partition from an empty build folder, commit 0a4222f (working folder and clean checkout)
     - ``mshr_bank``
     - final
     - +52.1
     - 0
     - +1.5
     -
     - clean
     - 30,809 (149,806 with fill)
     - 59.2%
     - 14_east_column_and_routed_eco_rounds
   * - top, L2 read-hold flags in the east column, commit 0a4222f
     - ``crumhorn_mshr``
     - hold stage
     - +1.3
     - 0
     - -11.1
     -
     -
     - 31,313
     - 61.3%
     - 14_east_column_and_routed_eco_rounds
   * - top route, commit 0a4222f, extracted
     - ``crumhorn_mshr``
     - detailed route
     - -112.7
     - -4,938
     - -20.2
     -
     - clean after 6 passes
     - 31,313
     - 61.3%
     - 14_east_column_and_routed_eco_rounds
   * - top routed ECO round 1 (one delay buffer on the L2 tap), commit 0a4222f
     - ``crumhorn_mshr``
     - routed ECO
     - -144.6
     - -4,962
     - -23.4
     -
     - clean after 5 passes
     - 31,863
     - 61.4%
     - 14_east_column_and_routed_eco_rounds
   * - top routed ECO round 2, final, commit 0a4222f
     - ``crumhorn_mshr``
     - final
     - -42.7
     - -172
     - +4.9
     -
     - clean after 6 passes
     - 31,931
     - 61.4%
     - 14_east_column_and_routed_eco_rounds
   * - make signoff, clean checkout of commit 0a4222f: partition sign-off
     - ``mshr_bank``
     - final
     - +52.1
     -
     - +2.0 (FF)
     -
     - DRC pass, LVS pass
     - 30,809
     - 59.2%
     - SIGNOFF PASS, 29 checks; runs/signoff/mshr_bank.txt; 14_east_column_and_routed_eco_rounds
   * - make signoff, clean checkout of commit 0a4222f: top sign-off
     - ``crumhorn_mshr``
     - final
     - -42.7
     -
     - +4.9 (FF)
     -
     - DRC pass, LVS pass
     - 31,931
     - 61.4%
     - SIGNOFF FAIL, 25 checks passed (setup 10 endpoints, slew, clock slew and port skew, record; ir 'tool:'); runs/signoff/crumhorn_mshr.txt; 14_east_column_and_routed_eco_rounds
   * - own checks, four-state check and flat timing on the clean checkout's build of commit 0a4222f
     - both
     - final
     - -42.7 flat
     -
     - -0.2 (FF, across a boundary)
     -
     -
     -
     -
     - own checks pass; flat timing: budgets overrun (up to 885.4 ps of 600); runs/flat_timing/; 14_east_column_and_routed_eco_rounds
   * - hand-off views of both levels, commit 0a4222f
     - both
     - final
     -
     -
     -
     -
     -
     -
     -
     - every view written, pin order equals doc/pin_order.csv; 14_east_column_and_routed_eco_rounds
   * - top, answer registers in the east column and three ECO rounds, commit d8329f0
     - ``crumhorn_mshr``
     - routed ECO round 1
     - -14.3
     - -45
     - +6.3
     -
     - clean
     - 31,393
     - 61.4%
     - hold stage -36.6 ps, route -57.8 ps; round 2 (started again after the out-of-memory killer stopped it) -27.4 ps, hold +6.3 ps; round 3 stopped; 14_east_column_and_routed_eco_rounds
   * - CI on a clean clone, empty HOME (617 s, 9 of 9 steps), commit 21b4ba1
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 14_east_column_and_routed_eco_rounds
   * - top, routed ECO with placement estimates for changed nets, one round outside make on the ECO database of commit d8329f0
     - ``crumhorn_mshr``
     - routed ECO round 2
     - -13.6
     - -43
     - +6.4
     -
     - clean
     - 31,418
     - 61.4%
     - repairs read +5.4 ps; the same round without the estimates -27.4 ps; 15_routed_eco_estimates_and_clock_repairs
   * - top, routed ECO first round with estimates, leaf copies and port register delays, no chain moved, commit 3e53342 (route of d8329f0)
     - ``crumhorn_mshr``
     - routed ECO round 1 (round 2 stopped)
     - -12.9
     - -17
     - +2.0
     -
     - clean
     - 31,401
     - 61.4%
     - worst ``gen_input[3]`` slot select clocked at 618.0 ps behind six stacked leaf delays; 15_routed_eco_estimates_and_clock_repairs
   * - top, routed ECO with clock repairs, commit bec3d7d
     - ``crumhorn_mshr``
     - routed ECO, three rounds, final
     - +5.9
     - 0
     - +6.1
     -
     - clean
     - 31,415
     - 61.4%
     - rounds -8.2, +3.2, +5.9 ps; SIGNOFF FAIL, 25 passed: setup met, hold -11.7 ps at SS and -11.1 ps at FF into ``u_bank3``, 16 slew pins at SS, clock slew 83.2 ps at TT; 15_routed_eco_estimates_and_clock_repairs
   * - top, one more ECO round outside make with the constraints read after the SPEF (commit de75443), on the final ECO database of bec3d7d
     - ``crumhorn_mshr``
     - routed ECO round 4, final, GDS
     - +5.9
     - 0
     - +3.7
     -
     - not checked
     - 31,852
     - 61.4%
     - 437 hold buffers; ``signoff run --only slack,electrical,clocks``: setup and hold met in every mode and corner, slew and clock slew as before; 15_routed_eco_estimates_and_clock_repairs
   * - partition sign-off, working build of commit bec3d7d
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     -
     -
     - clean
     - 30,809
     - 59.2%
     - SIGNOFF PASS, 29 checks; 15_routed_eco_estimates_and_clock_repairs
   * - make signoff from a clean checkout (commit 8fae6b1, brought to bec3d7d before its top's ECO stage)
     - both
     - routed ECO round 2 (killed)
     - -8.2
     - -13
     - -16.5
     -
     -
     - 31,406
     - 61.4%
     - equal to the working build at every stage to its first ECO round; its second round was stopped by the out-of-memory killer; 15_routed_eco_estimates_and_clock_repairs
   * - CI on a clean clone, empty HOME (687 s, 9 of 9 steps), commit c7ef548
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 15_routed_eco_estimates_and_clock_repairs
   * - CI on a clean clone, empty HOME (656 s, 9 of 9 steps), commit 8e6b39a
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 15_routed_eco_estimates_and_clock_repairs
   * - make signoff from a clean checkout (commit f5422e4, brought to f46ee46 before the top's hold stage): partition
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +2.0
     -
     - clean
     - 30,809
     - 59.2%
     - SIGNOFF PASS, 29 checks; 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top hold stage, first try
     - ``crumhorn_mshr``
     - hold stage (stopped)
     -
     -
     -
     - GRT-0116 in an incremental route
     -
     -
     -
     - one gcell over the shared file, capacity 23, usage 24; 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top hold stage, whole global route after the congested incremental one, without new estimates
     - ``crumhorn_mshr``
     - hold stage (stopped)
     -
     -
     - -153.2
     - 0
     -
     -
     -
     - hold repair read 2,051 endpoints on stale parasitics; 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top hold stage with new estimates (commit f46ee46)
     - ``crumhorn_mshr``
     - hold stage
     - -49.8
     - -272
     - +6.6
     - 0
     -
     - 31,760
     - 61.4%
     - 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top detailed route
     - ``crumhorn_mshr``
     - detailed route, extracted
     - -49.4
     - -1,190
     - -8.4
     -
     - clean after 6 passes, 40 min
     - 31,760
     - 61.4%
     - 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top routed ECO, three rounds
     - ``crumhorn_mshr``
     - routed ECO
     - +13.9
     - 0
     - +4.9
     -
     - clean
     - 32,297
     - 61.4%
     - rounds -18.8, -34.9, +13.9 ps; slew repair 297, 36, 7 buffers; DRT-1231 retry ran once; 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: top sign-off
     - ``crumhorn_mshr``
     - sign-off
     - +13.9
     - 0
     - +4.9
     -
     - clean
     - 32,297
     - 61.4%
     - SIGNOFF FAIL, 26 passed: setup, hold and slew met; failed only on 18 stale pending rows (removed); open: clock slew 94.2 ps at TT, drop 'tool:' rows; 16_partition_pin_slew_and_extracted_slew_repair
   * - same run: four-state, own checks and flat timing
     - both
     - own checks
     - +13.9
     -
     - -5.3 (flat, SS)
     -
     -
     -
     -
     - own checks pass; flat: budgets overrun up to 842.4 ps of 600, hold -5.3 ps across a boundary; 16_partition_pin_slew_and_extracted_slew_repair
   * - CI on a clean clone, empty HOME (626 s, 9 of 9 steps), commit bf18ae8
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 16_partition_pin_slew_and_extracted_slew_repair
   * - probes on the final database of run record 16: clock leaves, flat hold by partition, budget paths
     - ``crumhorn_mshr``
     - sign-off outputs
     -
     -
     -
     -
     -
     -
     -
     - leaf 8 pins over 56.6 by 11.3 um at 94.2 ps (TT); partition 4 only boundary miss; budget paths through BUFx2/BUFx3; 17_slow_clock_leaves_and_partition_balance
   * - trial of the new ECO clock repairs on the route of run record 16, no routing
     - ``crumhorn_mshr``
     - ECO repairs only
     -
     -
     -
     -
     -
     -
     -
     - first rule cut 40 clock nets, trunk too; leaf-only rule cut 3 leaves, took 1 buffer in front of partition 4; 17_slow_clock_leaves_and_partition_balance
   * - ``make -j2 THREADS=6 signoff`` in a clean checkout of commit e59c3db, build folder of record 16: partition sign-off
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +2.0
     -
     - clean
     - 30,809
     - 58.6%
     - SIGNOFF PASS, 29 checks; 17_slow_clock_leaves_and_partition_balance
   * - same checkout: partition, ``signoff run --release``
     - ``mshr_bank``
     - sign-off, release bars
     - +52.1
     - 0
     - +2.0
     -
     - clean
     - 30,809
     - 58.6%
     - SIGNOFF PASS, 29 checks; 17_slow_clock_leaves_and_partition_balance
   * - same run: routed ECO, three rounds
     - ``crumhorn_mshr``
     - routed ECO
     - +14.0
     - 0
     - +5.9
     -
     - clean
     - 32,438
     - 61.4%
     - rounds -42.4, -65.3, +14.0 ps; round 1 left 568 markers, round 2 none; 17_slow_clock_leaves_and_partition_balance
   * - same run: top sign-off
     - ``crumhorn_mshr``
     - sign-off
     - +14.0
     - 0
     - +5.9
     -
     - clean
     - 32,438
     - 61.4%
     - SIGNOFF OPEN, 28 passed; open: clock slew 62.1 ps at TT (2 pins), drop 'tool:' rows; 17_slow_clock_leaves_and_partition_balance
   * - same run: four-state, own checks and flat timing
     - both
     - own checks
     - +14.0
     -
     - -9.1 (flat, FF)
     -
     -
     -
     -
     - own checks pass; flat: hold -2.3 ps at SS and -9.1 ps at FF (-6.0 across a boundary), budgets overrun up to 832.6 ps of 600; 17_slow_clock_leaves_and_partition_balance
   * - same checkout: top, ``signoff run --release``
     - ``crumhorn_mshr``
     - sign-off, release bars
     - +14.0
     - 0
     - +5.9
     -
     - clean
     - 32,438
     - 61.4%
     - SIGNOFF FAIL, 28 passed; failed: ir and clocks, the open rows (an open item fails the release bars); 17_slow_clock_leaves_and_partition_balance
   * - CI on a clean clone, empty HOME (644 s, 9 of 9 steps), commit e59c3db
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 17_slow_clock_leaves_and_partition_balance
   * - trial of commit 7f84434 (slow leaf within 30 um cut at half the span) on the routed database of the e59c3db build, repairs only, no route
     - ``crumhorn_mshr``
     - ECO repairs only
     -
     -
     -
     -
     -
     -
     -
     - cut the two leaves left whole (65.8 and 68.7 ps at SS) into 2 groups each; 17_slow_clock_leaves_and_partition_balance
   * - CI on a clean clone, empty HOME (724 s, 9 of 9 steps), commit 7f84434
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 17_slow_clock_leaves_and_partition_balance
   * - trial of the partitions' balance on the detailed route of the e59c3db build, ECO repairs only, no route (one BUFx4 per partition: 226 hold buffers against 224; FF-only count of commit 04019e7: 65; two-cell mix of commit b5f75d3 at 8 ps: 83)
     - ``crumhorn_mshr``
     - ECO repairs only
     - +7.6 (mix)
     -
     - +5.0 (mix)
     -
     -
     -
     -
     - partitions -2.6 to +5.7 ps at SS and +0.6 to +6.9 at FF from the top's registers (partition 4 -45.4/-6.0), from -65.7 to -18.6 and -28.3 to +8.0; 18_partition_balance_at_both_corners_and_budget_views
   * - ``make -j2 THREADS=6 signoff`` at commit 04019e7, stopped in the first ECO round's detailed route
     - ``crumhorn_mshr``
     - routed ECO round 1 (stopped)
     -
     -
     -
     -
     -
     -
     -
     - partitions -45.4 to -11.6 ps at SS and -9.3 to +2.4 at FF after the round's balance; 18_partition_balance_at_both_corners_and_budget_views
   * - trial: top from the e59c3db scan netlist to global route with the budget view (scan ports held too)
     - ``crumhorn_mshr``
     - global route
     - -281.6 on the budget view; -39.5 to -58.3 on the own view, placement estimates
     - -173,811.0 (budget view)
     - -64.9
     -
     -
     - 29,966
     - 61.3%
     - L2 read, BIST and shared-file response ports none over budget (l2rd_valid was +390.9); 18_partition_balance_at_both_corners_and_budget_views
   * - trial: the same to the hold stage, budget view with scan ports
     - ``crumhorn_mshr``
     - hold stage
     - -43.5 on the own view (+24.3 without the budget view)
     -
     - +8.2
     -
     -
     - 31,249
     - 61.4%
     - scan_out up to +223.0 over; 18_partition_balance_at_both_corners_and_budget_views
   * - trial: the same to the hold stage, budget view without scan ports (as committed in a27ef5d)
     - ``crumhorn_mshr``
     - hold stage
     - -17.0 on the own view
     -
     - -16.0
     -
     -
     - 31,132
     - 61.5%
     - SLVT 19.5%; bank outputs up to +100.9 over with the clock offsets; 18_partition_balance_at_both_corners_and_budget_views
   * - CI on a clean clone, empty HOME (738 s, 9 of 9 steps), commit a27ef5d
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 18_partition_balance_at_both_corners_and_budget_views
   * - ``make -j2 THREADS=6 signoff`` in a clean checkout of commit b5f75d3 (build folder of run record 17), routed ECO in three rounds
     - ``crumhorn_mshr``
     - routed ECO, final, sign-off
     - +5.1 (rounds -9.1, -29.7, +5.1)
     - 0.0
     - +5.1
     -
     - 0 markers
     - 32,253
     - 61.4%
     - sign-off setup +5.05 ps, hold +5.07 ps, clock slew 53.7 ps at TT; SIGNOFF FAIL 28 passed (clock slew pending rows with nothing under them; 'tool:' drop rows open); partition SIGNOFF PASS 29; flat hold +2.9 ps at SS, -8.4 ps at FF; 18_partition_balance_at_both_corners_and_budget_views
   * - ``signoff run`` at the top on the databases of the b5f75d3 build, clean clone of commit a9317e7 (clock slew pending rows removed)
     - ``crumhorn_mshr``
     - sign-off
     - +5.05
     -
     - +5.07
     -
     -
     - 32,253
     -
     - SIGNOFF OPEN, 29 passed, open only the two 'tool:' drop rows (4.2336% and 5.2936%); 18_partition_balance_at_both_corners_and_budget_views
   * - ``signoff run --release`` at the partition on the b5f75d3 build
     - ``mshr_bank``
     - sign-off
     -
     -
     -
     -
     -
     -
     -
     - SIGNOFF PASS, 29 passed; the top's release run was stopped by the out-of-memory killer and not run again; 18_partition_balance_at_both_corners_and_budget_views
   * - CI on a clean clone, empty HOME (657 s, 9 of 9 steps), commit 0c78e83
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 18_partition_balance_at_both_corners_and_budget_views
   * - CI on a clean clone, empty HOME (603 s, 9 of 9 steps), commit 3216e2f
     - both
     - function, flow to placement, synthesis
     -
     -
     -
     -
     -
     -
     -
     - 19_balance_swaps_hold_margin_and_top_grid
   * - CI on a clean clone, empty HOME (630 s, 10 of 10 steps with ``make test-checks``), commit 732f01b
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     - 19_balance_swaps_hold_margin_and_top_grid
   * - ``make -j2 THREADS=6 signoff`` in a clean checkout of commit 83979f8 on an empty build folder, stopped by a machine shutdown
     - ``crumhorn_mshr``
     - detailed route (stopped)
     - -44.6 (hold stage, budget view)
     - -79,164
     - -20.7
     -
     - 1,311 after the second pass
     - 31,029
     -
     - hold stage's real setup -45.8 ps on the own view; 19_balance_swaps_hold_margin_and_top_grid
   * - ``make -j2 THREADS=6 signoff`` in a clean checkout of commit cf6cc16 on an empty build folder
     - ``mshr_bank``
     - final, views, sign-off
     - +52.1
     - 0.0
     - +1.5 (+2.0 at sign-off)
     - 0
     - 0
     - 30,809 and fill
     - 59.2%
     - SIGNOFF PASS, 29 passed, 17.04 mW; 19_balance_swaps_hold_margin_and_top_grid
   * - the same, the top to its hold stage on the budget view
     - ``crumhorn_mshr``
     - hold stage
     - -41.4 (budget view)
     - -82,364.6
     - -17.7
     - 0
     -
     - 31,158
     - 61.5%
     - placement -105.6, clock tree -50.4, global route -126.9 ps; 19_balance_swaps_hold_margin_and_top_grid
   * - the same, the top's detailed route and routed ECO in three rounds
     - ``crumhorn_mshr``
     - routed ECO, final, sign-off
     - -4.5 (rounds -47.7, -15.7, -4.5)
     - -10.6
     - +5.4
     -
     - 0 markers
     - 32,866
     - 61.6%
     - sign-off setup -4.46 ps at SS (5 endpoints, func and bist), hold met, 6 pins up to 4.7 ps over the slew limit; flat setup -16.1 ps at SS, flat hold -4.3 ps at FF (func, bist), from flat timing sessions beside the make; the make itself was stopped in its flat timing step (func and bist at SS done, equal); SIGNOFF FAIL 26 passed; 19_balance_swaps_hold_margin_and_top_grid
   * - grid trials on the top's placed database of the cf6cc16 build, ``signoff run --only ir``
     - ``crumhorn_mshr``
     - placement (trials)
     -
     -
     -
     -
     -
     -
     -
     - drop 4.233% and 5.2916% as built, 1.2904% and 1.7657% with M8 and M9 2.0 um at 6.25 um and M7 over the partitions' pins (commit c51f78f); 19_balance_swaps_hold_margin_and_top_grid
   * - CI on a clean clone, empty HOME (687 s, 10 of 10 steps), commit cccf35b
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     - 19_balance_swaps_hold_margin_and_top_grid
   * - constraint check with the shift mode, each level's placement of the c875c3a build
     - both
     - placement
     -
     -
     -
     -
     -
     -
     -
     - old shift constraint (``scan_en`` held at 1): 2,695 of 5,050 partition registers and 5,737 of 6,827 top registers unclocked; current constraints pass in func, bist, shift and flow; 20_shift_mode_timing_every_register
   * - ``make -j2 THREADS=6`` from an empty build folder at commit c875c3a, partition
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +1.5
     -
     - 0
     - 30,809
     - 59.2%
     - SIGNOFF PASS 29 after the record was renewed (exceptions 3, timed endpoints 37,532); shift setup +6.68 ns at SS, hold +2.0 ps at FF; 20_shift_mode_timing_every_register
   * - ``make -j2 THREADS=6`` from an empty build folder at commit c875c3a, top
     - ``crumhorn_mshr``
     - detailed route, then the routed ECO's first round to its repairs
     - -108.7
     - -5,454.6
     - -33.4
     - 0
     - 0 markers after the detailed route
     - 31,062
     - 61.5%
     - placement and tree as run record 19; global route -152.8 ps after repair with the grid of c51f78f; hold stage -38.8 ps; figures on the detailed route's extracted wires (hold at FF); the first ECO round's repairs read +5.9 ps on estimates and were not routed; not carried to sign-off in this record; 20_shift_mode_timing_every_register
   * - CI on a clean clone, empty HOME (983 s beside the partition's flow, 10 of 10 steps), commit ed8f16f
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     - the new bad case ``sdc_shift_scan_en_held`` fails as expected; 20_shift_mode_timing_every_register
   * - bench ``+test=bist`` for the interface's BIST run length, RTL of commit c875c3a
     - ``crumhorn_mshr``
     - function
     -
     -
     -
     -
     -
     -
     -
     - 2,980 cycles by ``BIST_STATUS`` from an idle unit (third run); first run 3,047 with a load outstanding in each bank, 3,058 to its read-back; 20_shift_mode_timing_every_register
   * - ``make -j2 THREADS=6 signoff`` continued in the c875c3a clone at commit d1d05c7, stopped at 23:55
     - ``crumhorn_mshr``
     - routed ECO, first round
     - +5.9 (estimates)
     -
     - -19.5 (estimates)
     -
     - first incremental pass at 10%, 0 violations
     - 32,411
     -
     - stopped in the first round's detailed route, with the partition's repeat sign-off at its routing and DRC checks after 10 passed; 20_shift_mode_timing_every_register
   * - CI on a clean clone, empty HOME (837 s, 10 of 10 steps), commit 42470fc
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 20_shift_mode_timing_every_register
   * - CI on a clean clone, empty HOME (971 s, 10 of 10 steps), commit 2a9ac6b
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     - 21_top_routed_eco_with_shift_timing
   * - ``make -j2 THREADS=6 signoff`` continued in the c875c3a clone at commit 2a9ac6b, partition
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +1.5
     -
     - 0
     - 30,809
     - 59.2%
     - SIGNOFF PASS 29, as in run record 20; 21_top_routed_eco_with_shift_timing
   * - ``make -j2 THREADS=6 signoff`` continued in the c875c3a clone at commit 2a9ac6b, top
     - ``crumhorn_mshr``
     - routed ECO (3 rounds), final, sign-off
     - -56.9
     - -2,099.6
     - +4.0
     - 0
     - 0 markers after each round; sign-off DRC passed
     - 32,678
     - 61.6%
     - rounds read +5.9, +5.1, +12.1 ps on estimates and -60.7, -42.9, -56.9 ps extracted; sign-off: setup -56.9 ps at SS on 63 endpoints (func, bist), shift +6.20 ns, hold +14.5 ps SS / +4.0 ps FF, slew met, drop 1.29% / 1.77%; SIGNOFF FAIL 27 passed (electrical on the six stale slew rows only; record on setup slack, exceptions 4 to 3, timed endpoints 57,105 to 64,114; slack open); 21_top_routed_eco_with_shift_timing
   * - flat timing on the sign-off outputs of the same make
     - both
     - sign-off outputs
     - -56.9
     -
     - -14.7
     -
     -
     -
     -
     - hold -14.7 ps at SS and -3.6 ps at FF into ``u_bank6`` (func, bist, shift); 1,009 port budget lines over in func at SS; shift setup +4.43 ns; 21_top_routed_eco_with_shift_timing
   * - CI on a clean clone, empty HOME (874 s, 10 of 10 steps), commit 8d54c7d
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 21_top_routed_eco_with_shift_timing
   * - what-if timing on the sign-off outputs of run record 21 (``sta`` with assigned clock buffer delays, top with views and flat)
     - both
     - sign-off outputs
     - -7.7
     -
     - -2.5
     -
     -
     -
     -
     - ``tap_l2`` +60 ps and one buffer out in front of partition 6: top and flat setup -7.7 ps at SS, flat hold +3.7 ps SS / -2.5 ps FF, worst budget 759.9 ps; other trials in the record; 22_closing_eco_round
   * - closing round's repairs without routing on run record 21's last round (``6_2_drt``), commit feb31ad's script
     - ``crumhorn_mshr``
     - repairs on the extracted wires
     - +13.4
     - 0
     - +5.0
     -
     -
     - 32,721
     - 61.6%
     - 3 buffers in front of ``tap_l2``, 1 taken out in front of partition 6, 41 hold buffers, 12 swaps of 382 tried; 22_closing_eco_round
   * - ``signoff run signoff/crumhorn_mshr.toml --only exceptions,constrained --record -j 3`` on run record 21's final database
     - ``crumhorn_mshr``
     - record
     -
     -
     -
     -
     -
     -
     -
     - exceptions 3, timed endpoints 64,114 written to runs/signoff.csv (commit 8da1c18), 62 minutes; 22_closing_eco_round
   * - ``make -j2 THREADS=6 signoff`` in the feb31ad clone on the build folder of run record 21, partition
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +1.5
     -
     - 0
     - 30,809
     - 59.2%
     - SIGNOFF PASS 29, as in run records 20 and 21; 22_closing_eco_round
   * - ``make -j2 THREADS=6 signoff`` in the feb31ad clone on the build folder of run record 21, top
     - ``crumhorn_mshr``
     - routed ECO closing round, final, sign-off
     - +12.2
     - 0
     - +4.9
     - 0
     - 0 markers; sign-off DRC passed
     - 32,721
     - 61.6%
     - closing round read +13.4 ps on its repairs and +12.2 ps extracted (from -56.9); sign-off: setup +12.2 ps at SS, shift +6.26 ns, hold +21.6 ps SS / +4.9 ps FF, drop 1.29% / 1.77%; SIGNOFF FAIL 29 passed, slack failing only on the two setup rows of signoff/pending that had nothing under them; 22_closing_eco_round
   * - flat timing on the sign-off outputs of the same make
     - both
     - sign-off outputs
     - +12.2
     -
     - -2.7
     -
     -
     -
     -
     - hold +1.4 ps at SS, -2.7 ps at FF into ``u_bank1`` (func, bist, shift); 1,131 port budget lines over in func at SS, worst 762.8 ps of 600; shift setup +4.43 ns; 22_closing_eco_round
   * - CI on a clean clone, empty HOME (957 s, 10 of 10 steps), commit 3083735
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 22_closing_eco_round
   * - ``signoff run`` at the top again on the same final database, the two setup rows of signoff/pending removed
     - ``crumhorn_mshr``
     - sign-off
     - +12.2
     - 0
     - +4.9
     - 0
     - sign-off DRC passed
     - 32,721
     - 61.6%
     - SIGNOFF PASS 30; 22_closing_eco_round
   * - CI on a clean clone, empty HOME (883 s, 10 of 10 steps), commit 64eaef1
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 22_closing_eco_round
   * - CI on a clean clone, empty HOME (955 s, 10 of 10 steps), commit f9f80c6
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 22_closing_eco_round
   * - scratch ``sta`` sessions on the sign-off outputs of run record 22 (top with views, flat, partition alone in shift at FF)
     - both
     - sign-off outputs
     -
     -
     - -2.7
     -
     -
     -
     -
     - ``scan_en`` to the partitions along 30 slew buffers, 2,853.0 ps share; views read partition input hold 17.6 to 20.8 ps above flat at FF (668 inputs); bank 0's ``scan_in[3]`` 762.8 ps behind a BUFx3 with 86 ps slew; 23_closing_round_feed_and_flat_hold
   * - feed buffer trial on placement estimates of run record 22's last round (``6_2_drt``), six buffers
     - ``crumhorn_mshr``
     - repairs on the extracted wires
     -
     -
     -
     -
     -
     -
     -
     - ``scan_en`` shares 567 to 673 ps with BUFx12f_ASAP7_75t_SL, 597 to 765 ps with BUFx8_ASAP7_75t_L; 23_closing_round_feed_and_flat_hold
   * - closing round's repairs without routing on ``6_2_drt``, commit 8a617cb's script (and 3aac342's, the same)
     - ``crumhorn_mshr``
     - repairs on the extracted wires
     - +13.4
     - 0
     - +5.0
     -
     -
     - 33,188
     - 61.6%
     - 3 buffers in front of ``tap_l2``, 1 out in front of partition 6, 9 feed buffers, 499 hold buffers, 2 budget swaps (bank 0's ``scan_in[3]`` 758.6 to 723.5 ps at the top), 12 setup swaps; 23_closing_round_feed_and_flat_hold
   * - ``make -j2 THREADS=6 signoff`` in the 8a617cb clone on the build folder of run records 21 and 22, top, stopped in the hand-off
     - ``crumhorn_mshr``
     - routed ECO closing round, final
     - +10.5
     - 0
     - +4.3
     - 0
     - 0 markers
     - 33,188
     - 61.6%
     - repairs +13.4 / +5.0 ps, extracted +10.5 / +5.0 ps; flat timing of the final SPEF lost the feed nets' nodes (warning 1652, feed nets named as their buffers); stopped at 16:09; 23_closing_round_feed_and_flat_hold
   * - ``make -j2 THREADS=6 signoff`` in the 88b7ff6 clone on the same build folder, partition
     - ``mshr_bank``
     - sign-off
     - +52.1
     - 0
     - +2.0
     -
     - 0
     - 30,809
     - 59.2%
     - SIGNOFF PASS 29; 23_closing_round_feed_and_flat_hold
   * - the same make, top, after the feed nets of the closing round's database were renamed as commit 88b7ff6 names them
     - ``crumhorn_mshr``
     - final, sign-off
     - +10.5
     - 0
     - +5.0
     - 0
     - 0 markers; sign-off DRC passed
     - 33,188
     - 61.6%
     - SIGNOFF PASS 30: setup +10.5 ps at SS, shift +6.25 ns, hold +21.1 ps SS / +5.0 ps FF, drop 1.29% / 1.77%; 23_closing_round_feed_and_flat_hold
   * - flat timing on the sign-off outputs of the same make
     - both
     - sign-off outputs
     - +10.5
     -
     - +3.7
     -
     -
     -
     -
     - setup +10.5 ps SS, hold +9.6 ps SS / +3.7 ps FF in every mode; 1,133 budget lines over in func at SS, worst 731.5 ps; ``scan_en`` in shift up to 762.3 ps; 23_closing_round_feed_and_flat_hold
   * - CI on a clean clone, empty HOME (833 s, 10 of 10 steps), commit d8acdcc
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 23_closing_round_feed_and_flat_hold
   * - CI on a clean clone, empty HOME (843 s, 10 of 10 steps), commit 4c5e7ec
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 23_closing_round_feed_and_flat_hold
   * - CI on a clean clone, empty HOME (911 s, 10 of 10 steps), commit d269983
     - both
     - function, flow to placement, synthesis, own checks' bad cases
     -
     -
     -
     -
     -
     -
     -
     -
     - 23_closing_round_feed_and_flat_hold
