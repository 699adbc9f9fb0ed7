r20: closing run with the routed balance of the top's port registers
=====================================================================

Run r20 is the second closing run of the small delay chains of run r18, after r19 (``runs/r19_closing_small_delay_chains.rst``) failed at the hub and the top. A clean clone of commit 7557109 was built into an empty build folder with one command, ``make -j3 signoff``, started at 15:37 UTC. At 17:08 commit 967b236, which changes only ``flow/top_balance.tcl``, was brought into the clone (``git pull --ff-only``); the top's balance stage is the only stage that reads that file, and it started after 19:00, so every stage ran as a clean run of 967b236 would run it. The Makefile pins 8 threads for the lane and, from this run on, 14 for the hub and the top.

Result: every level reads SIGNOFF PASS, but the run is not a release. The lane reads SIGNOFF PASS; the hub reads SIGNOFF PASS once ``runs/signoff.csv`` holds this run's figures (its only failed item in ``make signoff`` was the record against r12's power); the top failed in ``make signoff`` only on ``levels``, which read the hub's first report, and reads SIGNOFF PASS, 30 passed, on a run after the hub's renewal, also with ``--release``. Flat timing fails at SS on a register bus path and a reset path from the top into lane 2 (setup -3.8 ps), which the partitions' views pass by 29.5 and 30.8 ps. Release 1.1 stays the release. This is the second of the three attempts that the job allows (r18 and r19 were the first).

Changes against r19
-------------------

Each change was tried by hand on r19's databases: the ECO's before the run started, the top's tree and balance while the run built the partitions. A CI run (``.ci/run`` on a clean clone, empty home) passed on 7557109 and on af2cd03, the commit of this record's first version.

- The hub's ECO (``flow/eco.tcl``). The hold rounds put a BUFx2 SLVT delay cell on any hold endpoint with 20 ps of setup slack, taking about 16 ps at SS. On the ``timebase`` inputs into ``u_deskew.word_time`` the cell stands at the end of a 10 to 12 fF wire: inserted on r19's routed hub at ``u_deskew.word_time[9]_reg/D``, whose slew is 73.6 ps at SS, it took 30.7 ps (setup 33.0 to 2.3 ps; hold 15.5 to 31.0 ps). A delay cell now asks for half a ps more setup slack for each ps of the endpoint's slew over 20 ps. On r19's routed hub the ECO then ends at +3.8 ps at SS against -5.9 ps. The ECO also repairs slew against a limit 3% under the timer's (310.4 ps): it upsized 7 drivers for 11 pins against 2, among them ``_16690_`` and ``_16764_``, which drive the two pins that sign-off read at 320.8 and 320.1 ps in r19.
- The top keeps the tree builder's delay chains (``flow/cts.tcl``). This was the next step that r19's record proposed. A global route of the top's tree with the chains kept (r19's placed top and partition views) then read the same spread as r19: the port registers 88.8 ps from the mean of the registers against 89.7 ps. The chains were not the cause, and the change stays in this run only because the run had started with it; it costs idle power (see Power).
- The top's balance stage (``flow/top_balance.tcl``). The port registers that the top's ungated register subtree (net ``core_clk_regs``) clocks stood 60 to 80 ps before the other port registers on r19's routed top (``hub_trigger_reg`` and four more at 490 ps, the reset synchronizers at 468 ps, against a mean of 549 ps), while the tree stage's estimate had them 6 ps early. Each round but the last now measures on the extraction: the subtree takes BUFx2 delay stages in front of its first buffer by its shortfall against the other port registers less 5 ps, and the partition pins' target rises so that the port registers stand at the common insertion (350 ps) after the pins' mean. Preview on r19's routed top, partitions and views (balance rounds, ECO, whole reroute and final stage, 4 threads): the subtree from 483.8 to 550.0 ps against 556.2 ps after four stages, the pins from 151.4 to 160.3 ps to 210.7 to 213.0 ps (spread 2.4 ps), the port registers 344.9 ps after the pins' mean; on the final database the port registers 20.8 ps from the mean at SS and 38.3 ps at FF (r19: 82.5 ps at SS), setup +15.2 ps, hold +5.6 ps.
- Threads: the hub's detailed route gave the same markers in each iteration at 14 threads as at 8, and its routed database equals r19's byte for byte (``cmp``); the route took 91 min against 122 min.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level or check
     - verdict
     - figures and failed items, as the run printed them
   * - ``bert_lane``
     - SIGNOFF PASS, 28 passed; with ``--release`` SIGNOFF PASS, 29 passed
     - setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%, port registers 18.8 ps from their mean; the final database equals r19's byte for byte (``cmp``)
   * - ``bert_hub``
     - SIGNOFF FAIL in ``make signoff``: only ``record`` (power 11.653 mW against r12's 12.222 mW, within 0.244); SIGNOFF PASS, 28 passed, in the ``--record`` run that renewed its rows of ``runs/signoff.csv``, and SIGNOFF PASS, 29 passed, with ``--release``
     - setup +4.3 ps at SS, hold +9.0 ps at FF, IR drop 0.54%, port registers 24.1 ps from their mean, 0 routing markers, mutants 96.7% (100% in control logic). The two ``timebase`` paths of r19 meet, and no pin is over the slew limit
   * - ``bert_top``
     - SIGNOFF FAIL in ``make signoff``, 29 passed; failed: ``levels`` (the hub's report of ``make signoff`` says FAIL); SIGNOFF PASS, 30 passed, run again after the hub's record renewal, and SIGNOFF PASS, 30 passed, with ``--release``
     - setup +17.1 ps at SS, hold +9.4 ps at FF, IR drop 1.88%; ``core_clk`` port registers 20.6 ps from their mean at SS against 44.4 ps (r19: 59.9 ps), worst clock pin 18.7 ps at TT, worst slew 286.8 ps; record 17 of 17 within 2% of r12's figures; mutants 93.3% (85% in control logic), 0 routing markers
   * - ``make flat-timing``
     - FAIL, func SS
     - setup -3.8 ps, TNS -7.7 ps: ``reg_wdata[30]_reg`` (top) to ``u_lane2/u_regs.request_data[30]_reg/D`` and ``core_reset_reg`` to ``u_lane2/partition_reset_reg/D`` (reset, -3.9 ps by the TNS); hold +29.3 ps. Partition clock pins within 2.0 ps at SS; the partitions reach their port registers 346.3 to 347.2 ps after their pins and the top's 343.1 ps after the pins' mean (r19: 363.6 ps). func FF (setup +203.1, hold +4.4 ps), shift SS and shift FF pass
   * - ``make view-compare``
     - FAIL
     - the views pass what flat timing misses: reset and register bus from the top into the partitions, setup at SS flat -3.8 ps, views +30.8 and +29.5 ps
   * - reset-xsim, scan shift at every level, vt-share, bank-latency
     - PASS
     -
   * - ``make idle-power``
     - PASS
     - idle 4.054 mW, full load 30.401 mW of standard-cell power, 13.34% against 15% (r19: 3.853 of 30.218 mW, 12.75%; release 1.1: 17.0%); 377,743 of 377,743 pins annotated. The 0.201 mW more idle power than r19 is about what the top's kept chains drew at the tree stage in r19's preview (0.249 mW, placement estimate); no breakdown by part was run on r20

The failing path, read in flat timing: the top's register launches at 545.3 ps, 24 ps after the mean of the top's port registers, and lane 2's register captures at 487.6 ps, 36 ps before the mean of lane 2's port registers; the data crosses the top in eight repeaters (five of them BUFx16f in RVT) over 549 ps, and 170 ps more in lane 2's own hold buffers on its input. The top's ECO and final stage read the path on the partitions' views, which leave out the lane's derate and its input slew (integration notes, section Timing views against flat timing), so neither saw it.

Stage times
-----------

Hub (14 threads): detailed route 5,468 s (91 min; r19 at 8 threads: 122 min), ECO 57 s, whole reroute 4,794 s (80 min; r19: 106 min); its views were written at 18:42. Lane (8 threads): detailed route 1,941 s, reroute 1,656 s. Top (14 threads): tree 151 s, global route 238 s, detailed route 1,464 s, balance rounds 333 s to 226 s each, ECO 33 s (nothing violated, database passed unchanged), whole reroute 1,520 s; its final database at 19:51, its sign-off ended at 20:21. Beside the run, from 15:45 to 18:15, ran the previews above (2 and 4 threads) and a CI run of 7557109 (at the lowest priority; it passed in 74 minutes).

The top's balance
-----------------

Round by round on the run's routed top (SS)::

  round 1  pins 147.1 154.8 128.1 157.0 131.0 ps; port registers 380.9 ps after the pins' mean;
           8 under core_clk_regs at 483.7 ps, 90 others at 528.1 ps;
           core_clk_regs takes 2 stages, pins wanted at 177.3 ps or later, 10 pin stages
  round 2  pins 180.1 175.3 176.6 177.6 180.8 ps; port registers 350.7 ps after the pins' mean;
           core_clk_regs at 518.2 ps against 529.7 ps: no stage
  round 5  pins resized to 178.9 178.2 179.3 177.9 178.1 ps, spread 1.4 ps

Record and release runs
-----------------------

``runs/signoff.csv`` was renewed for ``bert_lane`` and ``bert_hub`` with ``signoff run ... --record`` on this run's build (both SIGNOFF PASS, the record item not applicable while it writes); the top's rows stay r12's, against which the top's record item passed (17 of 17). ``signoff run signoff/bert_lane.toml --release`` reads SIGNOFF PASS. ``signoff run signoff/bert_hub.toml --release`` reads SIGNOFF PASS, 29 passed, with its record item against the renewed rows. The summary of ``make signoff`` did not read the hub's report, since the hub's sign-off was being run again into its own folder at that moment (after the record renewal, so that the top's ``levels`` check reads it); it read the lane SIGNOFF PASS and the top SIGNOFF FAIL, and failed on flat timing in any case. Then the hub's sign-off ran again into its own folder (SIGNOFF PASS, 29 passed) and the top's after it: ``bert_top`` reads SIGNOFF PASS, 30 passed, with the figures above.

Not run
-------

- A fix of the flat-timing failure: the run's figures came after 20:00, and a fix changes the top's ECO or final stage, which every level's final stage reads.
- ``make handoff-figures`` and ``make pictures``: there is no release, and the documents keep release 1.1's figures and pictures.

Next steps
----------

- Paths from the top into the partitions need the margin that the views leave out: the top's ECO and final stage should repair setup on them against flat timing's figure, or with an uncertainty that covers the views' optimism on that interface (33.3 ps here, on the register bus into the lanes), as the tree step already does with 30 ps.
- The top's kept chains are not needed for its port registers (the balance stage places them), and cost idle power; the tree stage can rebuild them again as in the partitions.
- Then the third and last attempt: one more closing run, first thing in a session.

