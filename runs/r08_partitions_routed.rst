r08: lane and hub routed, ECO stage, first sign-off runs
========================================================

Both partitions were carried by ``make`` from placement to detailed route at the flow of commit 03ca533, the lane at 4 threads and the hub at 8. The lane's floorplan had its upper SRAM row lifted by 0.96 um since r04. The lane then went through the ECO stage, fill, GDS and views (commit b1516c0). The hub's ECO (commit 093af22) ended with 1,294 DRC markers, so the hub's best database is its detailed route, which was finished without ECO (fill, GDS) in a scratch folder for sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - lane SS setup WNS / TNS (ps)
     - lane FF hold (ps)
     - hub SS setup WNS / TNS (ps)
     - hub FF hold (ps)
   * - clock tree
     - -1.6 / -1.6
     - -24.1
     - -3.8 / -4.7
     - -2.6
   * - global route (no overflow)
     - +2.3 / 0
     - -30.6
     - -1.6 / -1.6
     - -6.2
   * - detailed route (0 DRC markers)
     - +10.6 / 0
     - -30.7
     - -18.8 / -23.2
     - -9.0
   * - ECO, final
     - -21.2 / -119.6
     - -19.6
     - -31.4 / -243.5 (1,294 DRC markers)
     - -3.7

Detailed routing took 51 minutes and 8.4 GB for the lane at 4 threads, and 100 minutes and 12.0 GB for the hub at 8 threads. Insertion delay at the port registers at SS was 349 ps in the lane and 356 ps in the hub after routing, against the 350 ps target, with 61 and 53 ps of skew over all registers and the port registers within 29 and 28 ps of their mean.

The ECO stage failed twice before it ran through. The resizer stopped with RSZ-0074 in ``repair_design`` on the routed lane (``found route to 1 pins, expected 2``), since a routed database's loaded guides miss pins of local nets. Seven ``bin_count`` D pins were 0.2 to 1.95 ps over the 320 ps slew limit, all behind one AND3x1, so the stage now upsizes the driver of a net over its slew or load limit (AND3x1 to AND3x2 cleared all seven) and leaves ``repair_design`` out. The stage's setup repair was then enabled again, because with the extracted parasitics kept it ran clean on the routed hub (-18.8 to +7.2 ps in a trial, by pin swaps).

On the lane the ECO traded setup for hold. Hold repair put HB2 delay cells in front of twelve register-port inputs whose setup slack was at least 40 ps, but such a cell adds about 72 ps at SS, so ``reg_wdata`` to ``u_regs.request_data`` ended 21.2 ps short of setup. The threshold is now 90 ps (commit 6d1c0af), not yet run. The hold misses that remain are all on input ports (``phy_symbol``, ``phy_valid``, ``reg_wdata``): the input registers are clocked after the mean arrival at the port registers (253 ps against 205 ps at FF in one lane), and the minimum input delay is zero at that mean. The fix belongs in the tree, which should clock the input registers at the mean.

On the hub the ECO's detailed route met DRT-1231 (``Pin u_event_log.queue[2][11]_reg/D does not have access point``) after about 70 minutes, destroyed that net's wires and started again. Neither attempt's iterations removed the violations that the new cells cause in untouched wires (1,722, 1,298 and 1,294 in the first attempt, 3,016 down to 1,294 in the second), and the stage stopped after its sixth iteration with 1,292 metal spacing markers and 2 shorts, having run 133 minutes in 12.9 GB. The script file was also edited while the stage ran, and OpenROAD, which reads its script as it goes, stopped with an error after writing every output. The ECO's route must rip up the untouched wires that cross new or moved cells before it can serve the hub.

Sign-off of the lane (``signoff run signoff/bert_lane.toml --record``) passed 23 checks, among them equivalence, LVS, DRC, routing, placement, clocks, electrical, crossings, power (27.9 mW) and IR drop (0.33%). It failed these:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -23.8 ps at SS (12 endpoints), hold -10.9 ps at FF (10 endpoints)
     - the ECO's delay cells on register-port inputs, and input registers clocked late
   * - gatesim
     - workload fails from seeds 2 and 3
     - the ``bank_read_latency`` assertion in ``hub_capture`` fires from a random start state before reset reaches it
   * - coverage
     - 89.6% of lines, 84.0% of branches at the lane
     - lane code such as the counters' saturation is not reached when counted for the lane alone
   * - mutants
     - 9 of 30, 3 of 20 in control logic
     - the bench misses mutants of a single lane instance

The first lane sign-off run (without the hub's SRAM model) also showed that the lane's and hub's benches need both SRAM models, since they run the whole design.

The hub's routed database, finished without ECO, was signed off in a scratch configuration that differs from ``signoff/bert_hub.toml`` only in its database and GDS paths, without the function checks. It passed 20 checks, among them equivalence, LVS, DRC, routing, clocks, crossings, power (12.1 mW) and IR drop (0.44%), and failed two:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -18.8 ps at SS (2 endpoints), hold -13.1 ps at FF (29 endpoints)
     - the register read multiplexer (``addr_q`` to ``reg_rdata``, an AOI22x1 driving 20 fF), and ``timebase`` inputs to ``u_deskew.word_time``
   * - electrical
     - 40 pins over the 320 ps slew limit, worst 387 ps
     - not repaired, since the ECO did not complete

The hub's function checks (``signoff run signoff/bert_hub.toml --only lock,design,bench,coverage,mutants``) pass the bench and fail coverage (87.3% of lines and 80.1% of branches of the hub's code, among them the capture start and position logic of ``hub_capture``) and mutants (19 of 30, 9 of 20 in control logic). The top's function checks count only the top's own code (100% of lines, 26 of 30 mutants), so the partitions' gaps show only in these runs. The bench needs runs that reach the hub's and lane's uncovered code and catch their mutants.
