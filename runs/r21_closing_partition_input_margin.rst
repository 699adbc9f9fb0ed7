r21: closing run with a setup margin on the paths into the partitions
=====================================================================

Run r21 is the third closing run of the small delay chains of run r18, after r19 (``runs/r19_closing_small_delay_chains.rst``) and r20 (``runs/r20_closing_port_register_balance.rst``). A clean clone of commit 8a4a5be was built into an empty build folder with one command, ``make -j3 signoff``, started at 21:31 UTC. At 22:00 commit 65d2e16, which changes only ``flow/top_balance.tcl``, was brought into the clone (``git pull --ff-only``); the top's balance stage is the only stage that reads that file, and it started at 00:25, so every stage ran as a clean run of 65d2e16 would run it. The Makefile pins 8 threads for the lane and 14 for the hub and the top.

Result: release 1.2. Every level reads SIGNOFF PASS in ``make signoff`` and with ``--release``, every own check passes, flat timing meets setup and hold in both modes at SS and FF (the worst setup +14.5 ps at SS, on the reset into lane 2, which r20 read at -3.8 ps), and idle power is 13.34% of full load against 15% (4.054 of 30.401 mW; release 1.1: 17.0%). ``make signoff`` ran from 21:31 to 01:15 UTC (3 hours 44 minutes) and ended with each level's verdict SIGNOFF PASS and no failed own check. The lane's and the hub's final databases equal r20's byte for byte (``cmp``), and the top's equals that of the preview below. It is the third closing run of the small delay chains, and the first that meets every target.

Change against r20
------------------

r20 failed only on flat timing: at func SS the register bus and the reset from the top into lane 2 (``reg_wdata[30]_reg`` to ``u_lane2/u_regs.request_data[30]_reg/D`` and ``core_reset_reg`` to ``u_lane2/partition_reset_reg/D``) read -3.8 ps, where the partitions' views read +29.5 and +30.8 ps. The views leave out the 5% derate on the lane's own clock and input paths and the slew at its input pins (integration notes, section Timing views against flat timing), 33.3 and 34.6 ps on these two interfaces. The top's tree stage repairs setup into the partitions with 30 ps more uncertainty, and there the worst of them stood at +40.5 ps on the views with placement estimates; but the balance stage then gives the top's ungated register subtree delay stages, which launch the two registers later, and the last round's input read them at 28.7 and 29.8 ps. The top's ECO read the views only and found nothing to repair.

- The last balance round (``flow/top_balance.tcl``), on the round before's extraction, now reads the paths into the partitions with 45 ps more setup uncertainty at the partition clock pins (35 ps for the views' optimism, 10 ps for the whole reroute that follows; from the last round to the final stage these two paths moved by +2.2 and +1.2 ps in r20) and, where one misses, runs ``repair_timing -setup`` with that uncertainty before the round's legalization and route. The constraints of the later stages and of sign-off are unchanged.
- A cell that the round changed only in its threshold voltage keeps its nets' wires: the kit's LEF views of one cell in R, L and SL differ only in the implant layer. A first preview, which rerouted every net of a swapped cell, took the two long register bus nets and 300 neighbours into the round's route (409 nets, 479 markers after the router's first pass); with this rule the round routes the same 109 nets as r20's.

Preview on r20's round 4 database, its partitions and views (4 threads): the round found the two paths at -16.3 ps with the 45 ps, swapped two repeaters to SLVT and left them at +3.2 ps with it (on the views +50.4 ps for the reset and +53.8 ps or more for the register bus), routed 109 nets with 0 markers, and left the partition clock pins within 1.5 ps. The ECO, whole reroute and final stage followed as in the Makefile, and ``scripts/flat_timing.sh`` on r20's partitions and the preview's top read func SS setup +14.5 ps (lane 2's inputs +16.4 ps), hold +31.4 ps; func FF setup +203.1 ps, hold +5.4 ps (r20: +4.4 ps). The shift sessions were not run on the preview.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
     - figures, as the run printed them
   * - ``bert_lane``
     - SIGNOFF PASS, 29 passed; ``--record`` SIGNOFF PASS, 28 passed (the record item not applicable while it writes); ``--release`` SIGNOFF PASS, 29 passed
     - setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%, port registers 18.8 ps from their mean, worst clock pin 30.9 ps at TT, 0 routing markers; lines 100%, branches 99.0%, mutants 93.3% (95% in control logic)
   * - ``bert_hub``
     - SIGNOFF PASS, 29 passed; ``--record`` SIGNOFF PASS, 28 passed; ``--release`` SIGNOFF PASS, 29 passed
     - setup +4.3 ps at SS, hold +9.0 ps at FF, IR drop 0.54%, port registers 24.1 ps from their mean, worst clock pin 32.4 ps at TT, 0 routing markers; lines and branches 100%, mutants 96.7% (100% in control logic)
   * - ``bert_top``
     - SIGNOFF PASS, 30 passed (``levels`` and ``record`` among them, the record against r12's rows); ``--record`` SIGNOFF PASS, 29 passed; ``--release`` SIGNOFF PASS, 30 passed, with its record item against the renewed rows
     - setup +17.8 ps at SS, hold +10.4 ps at FF, IR drop 1.88%, ``core_clk`` port registers 21.1 ps from their mean at SS, worst clock pin 18.5 ps at TT, worst slew 287.3 ps at SS against 320 ps, 0 routing markers; lines 100%, branches 99.0%, mutants 93.3% (90% in control logic); the survivors of every level are those of r12
   * - ``make flat-timing``
     - PASS, four sessions
     - func SS: setup +14.5 ps (``core_reset_reg`` to ``u_lane2/partition_reset_reg/D``; lane 2's inputs +16.4 ps at the boundary), hold +31.4 ps; func FF: setup +203.1 ps, hold +5.4 ps; shift SS: hold +28.9 ps; shift FF: hold +5.1 ps. Partition clock pins within 2.1 ps at SS (12.8 ps at FF); the partitions reach their port registers 346.3 to 347.2 ps after their pins and the top's 343.1 ps after the pins' mean
   * - ``make view-compare``
     - PASS
     - the views read at most 51.0 ps more setup slack and 61.2 ps more hold slack than flat timing, and flat timing misses none of the checks; the two paths of r20 read +16.4 ps (reset) and +17.7 ps (register bus into the lanes) flat against +50.2 and +51.2 ps on the views
   * - ``make idle-power``
     - PASS
     - idle 4.054 mW, full load 30.401 mW of standard-cell power, 13.34% against 15%; 377,743 of 377,743 pins annotated; the same as r20 to the printed digit
   * - reset-xsim, scan shift at every level, vt-share, bank-latency
     - PASS
     - SLVT 17.5% lane, 14.9% hub, 13.7% top

Stage times
-----------

Lane (8 threads): tree 340 s, detailed route 1,945 s, trim 474 s, ECO 64 s, whole reroute 1,647 s. Hub (14 threads): tree 401 s, detailed route 5,125 s (85 min; r20: 91 min), ECO 36 s, whole reroute 3,437 s (57 min; r20: 80 min); its views were written at 00:05. Top (14 threads): tree 124 s, global route 174 s, detailed route 903 s, balance rounds 184 s, 18 s, 18 s, 18 s and 152 s, ECO 17 s (nothing violated, database passed unchanged), whole reroute 906 s; its final database at 00:47, its sign-off report at 01:01, and ``make signoff`` ended at 01:15 after the own checks. Beside the run ran the preview of the change (4 threads, 21:45 to 23:00) and, from 22:55, the lane's and the hub's record and release runs (4 cores each, one at a time).

Record and release runs
-----------------------

``runs/signoff.csv`` was renewed for every level with ``signoff run signoff/bert_LEVEL.toml --record`` on this run's build, each into a folder of its own. The lane's and the hub's rows came out equal to r20's, since their databases are the same; the top's rows, r12's until now, are r21's. The ``--release`` runs followed, each into a folder of its own: the lane's and the hub's read the pending list with its idle-power row, before commit 4f1cf5b removed it (the row named no check of the sign-off command); the top's read the tree of 4f1cf5b. The lane's and the hub's ``--release`` runs then ran again on the tree of 4f1cf5b with the renewed ``runs/signoff.csv``, beside each other at 6 cores each, and read SIGNOFF PASS, 29 passed, each.

Not run
-------

- The top's kept delay chains of the tree builder were not rebuilt as in the partitions: 35 BUFx16f under no gate draw 0.458 mW at TT with the clock toggling (``make top-clock-power STAGE=final``), and idle power meets its target without that.
- The preview of the change ran flat timing in the functional mode only; the closing run ran all four sessions.
- No trial of a margin other than 45 ps: the two paths needed two SLVT swaps, and every other path into the partitions had 50 ps or more on the views.
