Mutant tests for the survivors of r12
=====================================

The nine mutants that survived the benches in run r12 were taken up again, one by one, against the RTL at commit ebe5ba6. One of them, hub mutant 95, is now caught by a new bench of the hub's own register port. Of the other eight, two were shown to be equivalent, three need 2^24 to 2^32 events before they change anything, two change only the clock inside a partition, and one changes a partition output only while its valid is low. No RTL, simulation model or limit was changed.

Hub register port
-----------------

Mutant 95 sets the hub's ``reg_ack`` while its reset is held, so an acknowledge with no request comes out in the first cycle after the hub's reset register falls. In the full design the register bridge loads ``partition_ack`` only while it is busy, and it can be busy at the earliest from the cycle after the stray acknowledge, so the top-level bench cannot see it. The new bench ``tb/hub_port_tb.sv`` drives ``bert_hub`` alone and holds its register port to the partition port table of the interface chapter. From the first cycle after ``core_reset`` falls, each request must be acknowledged once within eight cycles, and ``reg_ack`` must not rise without one. The run also reads reset values, writes and reads back ``CAPTURE_POST`` and ``LOG_CTRL``, reads an undefined address, and resets the port with a read outstanding. It takes about 130 cycles. ``signoff/bert_hub.toml`` lists it as an extra bench.

Under sign-off the mutant fails it at once:

::

  95,control,caught,hub_port_tb.test=register_port,"rtl/hub/hub_regs.sv:162: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_regs.reg_ack"
  22000 ps, core edge 25: reg_ack with no request outstanding

Its other two checks were seen to fail on bad inputs in a scratch copy of the bench: an acknowledge limit of one cycle gives ``no reg_ack within 1 cycles of the request``, and a wrong reset value of ``DESKEW_CTRL`` gives ``hub register 1000 read 0000001f, expected 0000000f``. An extra bench counts for the coverage and mutants checks but not at a release, where the hub's control figure is again 95%.

The first access of the bench comes four cycles after the reset falls. A request presented at the first edge at which the hub samples ``core_reset`` low is dropped and never acknowledged, because the hub registers its reset once more at the boundary, and a scratch copy of the bench failed on it with ``no reg_ack within 8 cycles of the request``. The lanes register their reset in the same way. The bridge never sends a request that early, but the interface chapter does not say how soon after ``core_reset`` a partition takes a request.

Mutants left
------------

The saturation mutants cannot be reached by a test that keeps to the sign-off's bench rules. The design check fails on any hierarchical reference through ``dut`` and on ``bind``, so no counter can be loaded near its limit from the bench. ``LANE_CLEAR.preset`` loads only the five lane counters, and ``LOG_LOST``, the histogram bins and ``CAPTURE_TRIGGER`` have no preset. The bench simulates about 56,000 core cycles a second, so the 2^24 words that top mutant 9 needs would take about 300 s against the 40 s allowed for all runs together, and 2^32 events are out of reach.

The clock gate mutants (lane 15, top 28) change only a gated clock inside a partition, which no port shows and the bench may not probe. Run r12 found that every register behind a lane's datapath gate and bank gate loads only on a condition that the gate's enable already holds, so a free-running clock gives the same state. That was checked by simulation and is not proved. ``LANE_STATUS.running`` reads the datapath gate's enable, not its clock.

Lane mutant 96 holds ``reference_valid`` of the D10.2 checker at 1. That flag is 0 only where ``run`` is 0, and the first candidate byte then gives the same ``run``, reference and lock request whether it is taken as a match or as a new reference. A miter of the checker against the mutated copy, with every input free after one reset cycle, was proved with SymbiYosys (``abc pdr``) in a scratch folder. A deliberately wrong copy of the checker failed the same miter at step 2.

Top mutant 102 sets lane 1's ``snapshot_take`` during reset, so one snapshot is taken on the first edge after the lane's reset register falls. The counters, saturation flags and bins were cleared on the edge before, so it copies zeros over zeros. The register gate that it opens for that edge loads no register whose next value differs from its reset value.

Lane mutant 26 leaves ``field_locked`` out of reset. ``lane_field[15]`` then differs only during reset and in the cycle after it, while ``lane_field_valid`` is 0. The hub loads a field only with its valid, and the interface chapter defines the field's bits only for a symbol, so no check was added.

.. list-table::
   :header-rows: 1

   * - mutant
     - new test
     - result
   * - lane 15, scan enable of ``u_datapath_gate`` inverted
     - none
     - survives, the gated clock is seen at no port
   * - lane 26, ``partition_reset`` constant in ``field_locked``
     - none
     - survives, differs only while ``lane_field_valid`` is 0
   * - lane 96, ``u_d102.reference_valid`` stuck at 1
     - none
     - equivalent, proved on the checker alone
   * - hub 30, ``lost != 32'hFFFF_FFFF`` stuck at 1
     - none
     - survives, needs 2^32 lost entries
   * - hub 95, ``core_reset`` constant in ``reg_ack``
     - ``hub_port_tb``, ``test=register_port``
     - caught, outside a release
   * - top 9, bit 24 of ``trigger_index``
     - none
     - survives, needs 2^24 captured words
   * - top 28, scan enable of ``u_lane3.u_bank_gate`` stuck at 1
     - none
     - survives, the gated clock is seen at no port
   * - top 102, ``partition_reset`` constant in ``snapshot_take``
     - none
     - equivalent, by the reasoning above
   * - top 106, ``selected_full`` stuck at 0
     - none
     - survives, needs a bin at FFFF_FFFEh

Survivors of the repaired deskew and readout
--------------------------------------------

The sign-off command draws a level's mutants from its design, so the top's set changed with the hub's deskew repair and the top's readout buffer, while the lane's did not. On the RTL of commit 1f9adb8 the function checks (``signoff run ... --only lock,design,bench,coverage,mutants -j 4``, in a scratch output folder) read:

::

  hub: mutants_percent 96.7, control_mutants_percent 100.0 (95.0 at a release); survivor 30 (all)
  top: mutants_percent 93.3, control_mutants_percent 85.0; survivors 8 (all), 28 (all),
       93 (control), 101 (control), 105 (control)

Hub 30 is the mutant of the table above. Top 8, 28, 101 and 105 change the same lines in the same way as r12's top 9, 28, 102 and 106, so the reasons above hold for them. Top 93 is new to the top's draw:

- Top mutant 93 removes the saturation of the custom checker's ``run`` in lane 1, so that ``run`` would go from FFh to 00h. ``run`` counts only while the lane holds no lock (``advance && !follow``). When it reaches ``LOCK_RUN - 1`` with a candidate left, the checker requests lock, and the request is granted in that cycle, since the arbitration grants any request while no lock is held. The highest ``run`` reached while hunting is therefore ``LOCK_RUN - 1``, at most FEh, and the increment of the granting cycle gives at most FFh, after which the locked checker follows and ``run`` stands still. Every way out of that lock (an unlock on errors, a realignment, a restart command, a pattern commit) also restarts the custom checker, which clears ``run``. A write of a smaller ``LOCK_RUN`` while hunting completes the run at the next word. So the increment from FFh is never taken, and the mutant is equivalent. This is reasoning on the RTL of ``lane_checkers.sv`` and ``lane_custom_checker.sv``; it was not proved, and no test was added, since no input can tell the two apart.

.. list-table::
   :header-rows: 1

   * - mutant
     - new test
     - result
   * - top 93, saturation of ``u_custom.run`` removed
     - none
     - equivalent, by the reasoning above

Commands and scores
-------------------

Each run was started from the worktree's root, one at a time:

::

  nice -n 10 signoff run signoff/bert_lane.toml --only bench,mutants -j 2 --out build/so_lane_before
  nice -n 10 signoff run signoff/bert_hub.toml --only bench,mutants -j 2 --out build/so_hub_before
  nice -n 10 signoff run signoff/bert_hub.toml --only design,bench,coverage,mutants -j 2 --out build/so_hub_after
  nice -n 10 signoff run signoff/bert_top.toml --only bench,mutants -j 2 --out build/so_top

The hub's first run used the configuration without the extra bench. The lane's and the top's benches did not change, so their one run gives both figures. The scores are ``mutants_percent`` and ``control_mutants_percent`` from each ``report.json``.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - lane
     - 93.3
     - 95.0
     - 93.3
     - 95.0
   * - hub
     - 96.7
     - 95.0
     - 96.7
     - 100.0 (95.0 at a release)
   * - top
     - 93.3
     - 90.0
     - 93.3
     - 90.0

The hub's design, bench and coverage checks passed with the extra bench, at 100% of lines and branches. The extra bench adds one more build and a run of under a second for each mutant, and the hub's mutants check took 295 s against 237 s before, while a routing job ran on the same machine. Gate-level simulation, the other sign-off checks and CI were not run, since neither the RTL nor the design's own bench changed. The scratch benches and the miter are not kept in the repository.
