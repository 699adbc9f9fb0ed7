r13: closing run and release 1.0
================================

This is the closing run of the project and the run of release 1.0. A clean clone of commit ebe5ba6 was built into an empty build folder with one command, ``make -j3 signoff``. It took every level to GDS and views, ran ``signoff run`` on the lane, the hub and the top, and then every own check. Each OpenROAD run used 8 threads, the count that the Makefile pins for every level. The run started at 02:17 UTC and ended at 07:12, after 4 hours 55 minutes, beside trial runs at low priority (``nice``) that used the cores it left idle. ``signoff run signoff/NAME.toml --release`` then ran on each level from a worktree of the same commit on the same build folder, where the lock is compared.

Every database of the run equals the one that run r12 built from the same scripts. The detailed routes, whole reroutes and final databases of every level compare equal byte for byte with r12's (``cmp``), and the GDS files differ only in the date in their header. The figures are therefore those of r12, the causes in the record of r12 stand, and the ``record`` check of each sign-off run found its figures within 2% of ``runs/signoff.csv``, which holds r12's.

Sign-off
--------

In the clone the lock is not compared (``N/A lock: there is no ../shared/lock``), so each level of ``make signoff`` passes one check fewer than r12. The release runs compare it and pass it.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - what is open
   * - ``bert_lane``
     - OPEN, 27 passed
     - FAIL, 28 passed, slack failed
     - hold -5.8 ps at FF, ``phy_valid`` to ``in_valid_reg``, both modes
   * - ``bert_hub``
     - OPEN, 27 passed
     - FAIL, 28 passed, slack failed
     - hold -1.4 ps at FF on 4 endpoints, ``bank3_rdata`` to ``u_capture.bank_data``, both modes
   * - ``bert_top``
     - OPEN, 25 passed
     - FAIL, 26 passed, routing, clocks, electrical and levels failed
     - 1 corner-spacing marker on M4; 2 pins over the 320 ps slew limit at SS (386.5 ps); clock slew 169 ps at TT at 7 of 1,855 clock pins; the partitions' runs

Setup and hold are met at every corner of the top (+21.1 ps and +19.6 ps). A release run admits no pending row, so every open item of a level fails it, and the top's ``levels`` check fails while a partition's run is not SIGNOFF PASS. The release runs' lines:

::

  SIGNOFF FAIL bert_lane (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL bert_hub (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL bert_top (not signed off): 26 passed; failed: routing, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The mutants check of the top read 85% in control logic in ``make signoff`` and 90% in the release run, against 70%, with 93.3% of all mutants caught in both. The difference is mutant 93 (``run != 8'hFF`` stuck at 1 in the custom checker's run count), which the release run proved equivalent, as r12 did, while in ``make signoff`` it was left undecided and counted as a survivor. That run shared the machine with the top's views, the own checks and the release runs of the partitions, which is the likely reason why the proof did not finish. Every other figure of the sign-off runs is the same in both.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make reset-xsim``
     - PASS, 11 control outputs known in every cycle over 537 ``core_clk`` cycles after both resets at their minimum length
   * - ``make scan-shift-LEVEL``
     - PASS at every level, 16 chains of at most 172 flops in the lane, 24 of at most 219 in the hub, 100 at the top
   * - ``make bank-latency``
     - PASS, four edges from request to data for every bank (proof 30 s)
   * - ``make vt-share``
     - PASS, SLVT 17.6% lane, 14.9% hub, 13.3% top
   * - ``make flat-timing``
     - FAIL in func at SS only: setup -9.6 ps (``reg_wdata[30]_reg`` to ``u_lane2/u_regs.request_data[30]_reg``), partition clock pins over 11.8 ps against 5, the top's port registers 324.2 ps after them against 350 +- 10; hold met in both modes (+7.7 ps at FF)
   * - ``make idle-power``
     - FAIL, 16.8% of full load (5.37 of 31.90 mW of standard-cell power) against 15%, every pin annotated
   * - ``make views``
     - every hand-off file of every level present
   * - ``make view-compare`` (run after ``make signoff`` in the same clone)
     - FAIL, the views pass the register bus to lane 2 at SS (+21.1 ps) where flat timing misses it; its table equals r12's line for line

``make signoff`` ended with ``make signoff: an own check failed``, as flat timing and idle power fail. It printed no dropped repair, since no ECO or balance session of this run dropped one.

Open items
----------

Every row of ``signoff/pending`` stays, with the figures of r12, which this run repeated. The causes are in the record of r12, and ``runs/r14_eco_trials.rst`` tries fixes for four of them on this run's databases.

.. list-table::
   :header-rows: 1

   * - row
     - attempts so far
   * - ``bert_lane:slack``
     - r10 (ECO delay cells), r11 (port branches of the tree), r12 (trim, delay stages at the clock pin, 15 ps input margin); r14 trial passes it
   * - ``bert_hub:slack``
     - r11 (ECO, dropped), r12 (ECO kept by a whole reroute, 15 ps input margin); r14 trial
   * - ``bert_top:routing``
     - r12 (M7 bands for the r11 short); r14 trial of a whole reroute clears it
   * - ``bert_top:electrical``
     - r12 (upsizing); r14 trial of a pin buffer clears it
   * - ``bert_top:clocks``
     - r11, r12 (leaf move); the r14 trial found the cause
   * - ``bert_top:levels``
     - follows the partitions
   * - ``flat_timing``
     - r11, r12 (balance stage)
   * - ``idle_power``
     - r07, r10 (gated RTL), r11, r12 (breakdown)
   * - ``view_compare``
     - r11, r12

No row has had three well-founded attempts that all missed, except the lane's hold and idle power, and the lane's hold has a fix in trial.

Not run or not checked
----------------------

* The bench of the hub's register port (``tb/hub_port_tb.sv``) landed after the release commit and is not part of these runs. ``runs/mutant_tests.rst`` records it.
* The changes of ``runs/r14_eco_trials.rst`` landed after the release commit. They were tried on copies of this run's databases and have not been through a full run.
