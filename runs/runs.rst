Run table
=========

One row per run that reached a stage worth recording. WNS and TNS are setup figures at the SS corner, hold is the worst hold slack at the FF corner, both in ps. Area is the standard-cell area in um2, SRAMs excluded. Placed figures use ideal clocks and estimated wires, so hold is not meaningful before the clock tree. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - r01_synthesis_sizing
     - c496249
     - hub
     - synthesis
     -
     -
     -
     -
     -
     - 15,501 (12,479 at depth 32)
     - 2,916
   * - r02_first_placement
     - 2e88cb1
     - lane
     - placement
     - +17.2
     - 0
     -
     -
     -
     - 16,422
     - 2,428
   * - r02_first_placement
     - 2e88cb1
     - hub
     - placement
     - +27.9
     - 0
     -
     -
     -
     - 15,504
     - 3,098
   * - r02_first_placement
     - 2e88cb1
     - top
     - placement
     - +22.4
     - 0
     -
     -
     -
     - 5,058
     - 1,366
   * - r03_clock_tree_lane_hub
     - 2e88cb1
     - lane
     - global route
     - +4.7
     - 0
     - -19.8
     - 0
     -
     - 16,422
     -
   * - r03_clock_tree_lane_hub
     - 2e88cb1
     - hub
     - global route
     - -4.6
     - -4.6
     - -6.8
     - 0
     -
     - 15,504
     -
   * - r04_lane_detailed_route
     - 2e88cb1
     - lane
     - detailed route
     - +18.1
     - 0
     - -22.7
     - 0
     - 2
     - 16,422
     -
   * - r05_top_global_route
     - 4828790
     - top
     - global route, stopped
     - -227
     -
     - +0.4
     - 29,650
     -
     - 5,058
     -
   * - r06_top_strip_placement
     - 03ca533
     - top
     - global route on placed abstracts
     - (not meaningful)
     -
     -
     - 0
     -
     - 6,028
     - 1,157
   * - r08_partitions_routed
     - 03ca533
     - lane
     - detailed route
     - +10.6
     - 0
     - -30.7
     - 0
     - 0
     - 17,022 placed
     - 2,756
   * - r08_partitions_routed
     - b1516c0
     - lane
     - ECO and final
     - -21.2
     - -119.6
     - -19.6
     - 0
     - 0
     -
     -
   * - r08_partitions_routed
     - 03ca533
     - hub
     - detailed route
     - -18.8
     - -23.2
     - -9.0
     - 0
     - 0
     - 16,762 placed
     -
   * - r09_top_trial_routed_views
     - 6d1c0af
     - top
     - global route, trial
     - -26.6
     - -55.5
     - +10.1
     - 0
     -
     -
     -
   * - r08_partitions_routed
     - 093af22
     - hub
     - ECO
     - -31.4
     - -243.5
     - -3.7
     - 0
     - 1,294
     -
     -
   * - r09_top_trial_routed_views
     - 6d1c0af
     - top
     - detailed route, trial
     - +5.7
     - 0
     - -2.5
     - 0
     - 0
     -
     -
   * - r10_gated_rtl_routed_eco
     - e8e17cd
     - lane
     - detailed route, final
     - +9.5
     - 0
     - -30.6
     - 0
     - 0
     - 19,658
     - 2,728
   * - r10_gated_rtl_routed_eco
     - e8e17cd
     - hub
     - detailed route, final
     - -3.7
     - -13.6
     - -2.0
     - 0
     - 0
     - 23,257
     - 3,873
   * - r10_gated_rtl_routed_eco
     - 0f18aae
     - hub
     - ECO, dropped
     -
     -
     -
     -
     - 28
     -
     -
   * - r10_gated_rtl_routed_eco
     - a93a920
     - top
     - global route
     - -229.6
     - -524.0
     - -9.4
     - 0
     -
     -
     -
   * - r10_gated_rtl_routed_eco
     - 246a663
     - top
     - global route
     - +12.1
     - 0
     - +5.7
     - 0
     -
     -
     -
   * - r10_gated_rtl_routed_eco
     - 246a663
     - top
     - detailed route
     - +16.7
     - 0
     - -19.3
     - 0
     - 1
     -
     -
   * - r10_gated_rtl_routed_eco
     - 246a663
     - top
     - ECO, final
     - +2.0
     - 0
     - -1.2
     - 0
     - 0
     -
     -
   * - r11_slvt_tree_budgets
     - f4606bf
     - lane
     - detailed route, 25 ps minimum input delay, refused by sign-off
     - +18.0
     - 0
     - +0.8
     - 0
     - 0
     -
     -
   * - r11_slvt_tree_budgets
     - 0bf5600
     - lane
     - global route
     - +2.5
     - 0
     - -14.7
     - 0
     -
     -
     -
   * - r11_slvt_tree_budgets
     - 0bf5600
     - lane
     - detailed route
     - +13.5
     - 0
     - -20.9
     - 0
     - 0
     -
     -
   * - r11_slvt_tree_budgets
     - 04ed67b
     - lane
     - ECO, three sessions
     - +7.1
     - 0
     - -1.1
     - 0
     - 0 (66 in sign-off)
     -
     -
   * - r11_slvt_tree_budgets
     - 74ee291
     - lane
     - whole reroute, final
     - +9.3
     - 0
     - -3.6
     - 0
     - 0
     -
     - 2,727
   * - r11_slvt_tree_budgets
     - cb621b3
     - hub
     - global route
     - +10.2
     - 0
     - +8.8
     - 0
     -
     -
     -
   * - r11_slvt_tree_budgets
     - cb621b3
     - hub
     - detailed route, final (ECO dropped)
     - -1.2
     - -1.2
     - -1.1
     - 0
     - 0
     -
     - 3,854
   * - r11_slvt_tree_budgets
     - 74ee291
     - top
     - global route
     - +6.6
     - 0
     - +2.8
     - 0
     -
     -
     -
   * - r11_slvt_tree_budgets
     - 74ee291
     - top
     - detailed route, final (ECO passed it on)
     - +27.2
     - 0
     - +13.6
     - 0
     - 1
     -
     -
   * - r12_routed_clock_fixes
     - 44dfdaf
     - lane
     - whole reroute after trim and ECO, final
     - +3.3
     - 0
     - -6.8
     - 0
     - 0
     -
     - 2,729
   * - r12_routed_clock_fixes
     - 44dfdaf
     - hub
     - whole reroute after the ECO, final
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     -
     - 3,862
   * - r12_routed_clock_fixes
     - f5eb68c
     - top
     - detailed route
     - -1.0
     - -1.0
     - +18.9
     - 0
     - 0
     -
     -
   * - r12_routed_clock_fixes
     - f5eb68c
     - top
     - balance and ECO (nothing changed), final
     - +21.1
     - 0
     - +18.9
     - 0
     - 0
     -
     - 1,719
   * - r13_closing_release
     - ebe5ba6
     - lane
     - make signoff from a clean clone, final
     - +3.3
     - 0
     - -6.8
     - 0
     - 0
     -
     - 2,729
   * - r13_closing_release
     - ebe5ba6
     - hub
     - make signoff from a clean clone, final
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     -
     - 3,862
   * - r13_closing_release
     - ebe5ba6
     - top
     - make signoff from a clean clone, final
     - +21.1
     - 0
     - +18.9
     - 0
     - 0
     -
     - 1,719
   * - r14_eco_trials
     - 932950c
     - lane
     - trial: ECO with BUFx2 delay cells, whole reroute, final
     - +3.2
     - 0
     - +0.3
     - 0
     - 0
     -
     -
   * - r14_eco_trials
     - d2c4337
     - hub
     - trial: ECO with 25 ps input margin, whole reroute, final
     - -4.1
     - -4.1
     - +9.1
     - 0
     - 0
     -
     -
   * - r14_eco_trials
     - 188e413
     - top
     - trial: ECO with pin buffers, final
     - +21.1
     - 0
     - +18.9
     - 0
     - 0
     -
     -
   * - r14_eco_trials
     - 188e413
     - top
     - trial: pin buffers and a whole reroute, final
     - +24.0
     - 0
     - +19.4
     - 0
     - 0
     -
     -
   * - r15_partitions_signed_off
     - fbe20ef
     - lane
     - ECO, whole reroute, final (SLVT swap), SIGNOFF PASS
     - +1.8
     - 0
     - +2.2
     - 0
     - 0
     -
     - 2,732
   * - r15_partitions_signed_off
     - fbe20ef
     - hub
     - ECO, whole reroute, final (SLVT swap), SIGNOFF PASS
     - +6.0
     - 0
     - +9.1
     - 0
     - 0
     -
     - 3,863
   * - r15_partitions_signed_off
     - 2d05044
     - top
     - tree to final, held-wire ECO route; sign-off found 12 routing markers
     - +30.9
     - 0
     - +15.5
     - 0
     - 0
     -
     -
   * - r15_partitions_signed_off
     - 378023c
     - top
     - ECO, whole reroute, final, SIGNOFF OPEN (1 slew pin)
     - +26.4
     - 0
     - +16.6
     - 0
     - 0
     -
     - 1,728
   * - r16_closing_clean_checkout
     - 0192917
     - lane
     - release 1.1: clean-checkout ``make signoff``, final database equal to r15's, SIGNOFF PASS (also ``--release``)
     - +1.8
     - 0
     - +2.2
     - 0
     - 0
     - 19,741
     - 2,732
   * - r16_closing_clean_checkout
     - 0192917
     - hub
     - release 1.1: clean-checkout ``make signoff``, final database equal to r15's, SIGNOFF PASS (also ``--release``)
     - +6.0
     - 0
     - +9.1
     - 0
     - 0
     - 23,128
     - 3,863
   * - r16_closing_clean_checkout
     - 0192917
     - top
     - release 1.1: balance at the partition pins (1.7 ps), ECO with pin-slew margin, whole reroute, final, SIGNOFF PASS (also ``--release``)
     - +29.4
     - 0
     - +17.1
     - 0
     - 0
     - 10,758
     - 1,727
   * - r17_release_1_1_repeat
     - cad4b60
     - lane
     - release 1.1 built again on the present machine, final database as r16's figures give, SIGNOFF PASS (setup +1.4, hold +3.5 in sign-off)
     - +1.8
     - 0
     - +2.2
     - 0
     - 0
     -
     -
   * - r17_release_1_1_repeat
     - cad4b60
     - hub
     - release 1.1 built again, detailed route 0 markers; stopped in the whole reroute
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r18_tree_small_delay_chains
     - 966372a
     - lane
     - delay chains of small stages; final database, 0.245 mW under no gate against 0.454, SIGNOFF PASS (setup +2.1, hold +9.4 in sign-off)
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     -
     -
   * - r18_tree_small_delay_chains
     - 966372a
     - hub
     - delay chains of small stages; global route (0.748 mW under no gate at the tree stage against 1.288), detailed route to its last passes
     - -4.0
     - -5.2
     - +6.3
     - 0
     -
     -
     -
   * - r19_closing_small_delay_chains
     - de6414e
     - lane
     - closing run, ``make -j3 signoff`` from a clean clone; final database equal to r18's, SIGNOFF PASS (setup +2.1, hold +9.4 in sign-off)
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     -
     -
   * - r19_closing_small_delay_chains
     - de6414e
     - hub
     - closing run; final database, SIGNOFF FAIL (setup -6.7 on two ``timebase`` inputs, slew 320.8 ps against 320, record item against r12's power); hold +8.8 in sign-off
     - -4.7
     - -5.8
     - +8.8
     - 0
     - 0
     -
     -
   * - r19_closing_small_delay_chains
     - de6414e
     - top
     - closing run; final database, SIGNOFF FAIL (port registers 59.9 ps from their mean against 44.4, hub level FAIL); idle power 12.75% of full load, flat timing FAIL on the top's insertion (363.6 ps)
     - +38.9
     - 0
     - +19.2
     - 0
     - 0
     -
     -
   * - r20_closing_port_register_balance
     - 7557109, 967b236
     - lane
     - closing run, ``make -j3 signoff`` from a clean clone; final database equal to r19's, SIGNOFF PASS, also with ``--release``
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     -
     -
   * - r20_closing_port_register_balance
     - 7557109, 967b236
     - hub
     - closing run; final database, SIGNOFF PASS with its record renewed (setup +4.3, hold +9.0 in sign-off)
     - +5.4
     - 0
     - +9.0
     - 0
     - 0
     -
     -
   * - r20_closing_port_register_balance
     - 7557109, 967b236
     - top
     - closing run; final database, SIGNOFF PASS after the hub's record renewal (``levels`` only failed before it; setup +17.1, hold +9.4, port registers 20.6 ps from their mean in sign-off); flat timing FAIL at func SS (-3.8 ps, top into lane 2)
     - +28.5
     - 0
     - +2.9
     - 0
     - 0
     -
     -
   * - r21_closing_partition_input_margin
     - 8a4a5be, 65d2e16
     - lane
     - closing run, release 1.2, ``make -j3 signoff`` from a clean clone; final database equal to r20's, SIGNOFF PASS, also with ``--release``
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     -
     -
   * - r21_closing_partition_input_margin
     - 8a4a5be, 65d2e16
     - hub
     - closing run, release 1.2; final database equal to r20's, SIGNOFF PASS, also with ``--release`` (setup +4.3, hold +9.0 in sign-off)
     - +5.4
     - 0
     - +9.0
     - 0
     - 0
     -
     -
   * - r21_closing_partition_input_margin
     - 8a4a5be, 65d2e16
     - top
     - closing run, release 1.2; final database, SIGNOFF PASS (setup +17.8, hold +10.4, port registers 21.1 ps from their mean in sign-off); flat timing PASS (setup +14.5 at SS, hold +5.4 at FF); idle power 13.34% of full load
     - +29.0
     - 0
     - +3.8
     - 0
     - 0
     -
     -
   * - r22_deskew_readout_repair
     - 6f3a449 to a869e22
     - lane
     - final database and views; sign-off without GDS passed every check it ran (setup +2.1, hold +9.4)
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     -
     -
   * - r22_deskew_readout_repair
     - a869e22
     - hub
     - final database and views of the repaired deskew; not signed off
     - +5.2
     - 0
     - +0.4
     - 0
     - 0
     - 21,481 after synthesis
     -
   * - r24_closing_compact_deskew
     - 1f9adb8, 19d50d7
     - lane
     - closing run of the compact deskew queues, ``make -j3 signoff`` from a clean clone; final database equal to r22's, SIGNOFF PASS
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     - 16,492 after synthesis
     -
   * - r24_closing_compact_deskew
     - 1f9adb8
     - hub
     - detailed route; the ECO stopped with GRT-0703 in its setup repair; not signed off
     - +9.8
     - 0
     - +2.2
     - 0
     - 0
     - 15,771 after synthesis
     -
   * - r24_closing_compact_deskew
     - fb73f8a, 3ad1c33
     - hub
     - ECO with its setup repair dropped, whole reroute, final stage of 3ad1c33 (one floating hold buffer deleted, one driver SLVT for slew); SIGNOFF PASS with ``--record``, again in ``make signoff``'s folder and with ``--release`` on the renewed rows (setup +2.6, hold +4.7 in sign-off)
     - +12.3
     - 0
     - +4.7
     - 0
     - 0
     - 15,771 after synthesis
     - 8,297.6 um2 die
   * - r25_closing_head_new_machine
     - 6ca947c
     - lane
     - closing run of the head on a new machine, ``make -j3 signoff`` from a clean clone; SIGNOFF PASS, 29 passed
     - +17.3
     - 0
     - +4.9
     - 0
     - 0
     - 16,492 after synthesis
     -
   * - r25_closing_head_new_machine
     - 6ca947c
     - hub
     - figures equal to r24's; SIGNOFF PASS, 29 passed, against r24's rows
     - +12.3
     - 0
     - +4.7
     - 0
     - 0
     - 15,771 after synthesis
     - 8,297.6 um2 die
   * - r26_balance_repair_stop
     - 0c454e2
     - route repair case (``tests/cases/``)
     - routed at 4 threads, then the balance stage's setup repair inside an incremental global route; with buffering it stops with RSZ-0074
     - -872.4 (from -1270.1, at a 300 ps period)
     -
     -
     -
     - 0
     -
     -
   * - r26_balance_repair_stop
     - 0c454e2
     - top, preview on the partitions' placed abstracts (6 threads)
     - balance round 1; the last round run on round 1's database repairs 44 cells and goes on to its route (killed out of memory), where the round of e5f7150 stops with RSZ-0074
     - -217.2 (paths into the partitions, 45 ps more uncertainty)
     -
     -
     -
     - 0 after detailed route
     -
     -
   * - r27_closing_head_route_repair
     - 3c7ec32
     - lane
     - sign-off, SIGNOFF PASS, 29 passed, also with ``--release``
     - +2.1
     - 0
     - +9.4
     - 0
     - 0
     - 16,492 after synthesis
     -
   * - r27_closing_head_route_repair
     - 3c7ec32
     - hub
     - sign-off, SIGNOFF PASS, 29 passed, also with ``--release``; the ECO's setup repair ran to its end
     - +7.7
     - 0
     - +9.3
     - 0
     - 0
     - 15,771 after synthesis
     - 8,297.6 um2 die
   * - r27_closing_head_route_repair
     - 3c7ec32
     - top
     - whole reroute after the ECO; the balance stage and the ECO dropped no repair
     - +12.9 (ECO estimate)
     -
     -
     -
     -
     - 6,407 after synthesis
     -

Stage times of the closing runs
-------------------------------

Wall time of each level's detailed route and of its whole reroute after the ECO, with the whole build, so that the length of a closing run can be planned. Each OpenROAD run uses the level's pinned thread count (8 for every level up to r19; from r20 14 for the hub and the top), and ``make -j3`` runs the lane and the hub side by side. The times of r17 were taken with other runs beside it on the same 15 cores, so they are longer than a machine to itself gives.

.. list-table::
   :header-rows: 1

   * - run
     - release
     - level
     - detailed route
     - reroute
     - whole build
   * - r16_closing_clean_checkout
     - 1.1
     - every level
     - not kept
     - not kept (top: 20 min)
     - 4 h 18 min, ``make -j3 signoff``
   * - r17_release_1_1_repeat
     - 1.1
     - lane
     - 27 min
     - 27 min
     - lane to SIGNOFF PASS in about 3 h, beside the tree trials of r18
   * - r17_release_1_1_repeat
     - 1.1
     - hub
     - 109 min
     - stopped
     - stopped at 06:13, beside r18
   * - r18_tree_small_delay_chains
     - after 1.1
     - lane
     - 32 min
     - 29 min
     - beside r17
   * - r19_closing_small_delay_chains
     - after 1.1
     - every level
     - lane 31 min, hub 122 min, top 30 min
     - lane 32 min, hub 106 min, top 23 min
     - 5 h 42 min, ``make -j3 signoff``, with a 4-thread preview of the top beside it
   * - r20_closing_port_register_balance
     - after 1.1
     - every level; hub and top at 14 threads
     - lane 32 min, hub 91 min, top 24 min
     - lane 28 min, hub 80 min, top 25 min
     - 4 h 44 min to the top's sign-off (15:37 to 20:21), ``make -j3 signoff``, with previews and a CI run beside it
   * - r21_closing_partition_input_margin
     - 1.2
     - every level; hub and top at 14 threads
     - lane 32 min, hub 85 min, top 15 min
     - lane 27 min, hub 57 min, top 15 min
     - 3 h 30 min to the top's sign-off and 3 h 44 min to the end of ``make -j3 signoff`` (21:31 to 01:15), with a 4-thread preview of the top and the lane's and hub's record and release runs beside it
   * - r24_closing_compact_deskew
     - after 1.2
     - lane and hub; hub at 14 threads
     - lane 69 min, hub 224 min
     - lane 82 min, hub 180 min (next session, 21:18 to 00:15)
     - stopped at the hub's ECO at 18:29 (started 14:22), ``make -j3 signoff``, with the bench and mutant runs of 1f9adb8 beside it for its first 25 minutes; resumed twice (19:17 and 21:16), the top started again at 00:40
   * - r27_closing_head_route_repair
     - after 1.2
     - every level; hub and top at 14 threads
     - lane 136 min, hub 203 min (both r26's, with other runs beside them), top 77 min
     - lane 134 min (r26's), hub 135 min
     - resumed r26's build folder at 05:24 with 3c7ec32; hub views at 07:44, the top's balance and ECO done at 09:56; the top's whole reroute was running when the run was last recorded
