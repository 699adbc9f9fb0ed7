r27: closing run of the head with the route repair in the balance stage and the ECO
===================================================================================

Run r27 is the closing run of the head of main, commit 3c7ec32: the RTL and constraints of the repairs since release 1.2 (README, section Repairs since release 1.2), the balance stage's setup repair of commit 0c454e2 and the ECO's of commit 87aec88, both of which size and swap cells and pins only on a routed database (``flow/route_repair.tcl``). It was built with one command, ``make -j3 signoff``, at the Makefile's pinned threads (8 for the lane, 14 for the hub and the top), at nice 5.

Build folder
------------

The build folder is run r26's. It started empty at 23:22 UTC on 31 December, under a clean clone of e5f7150 that was brought to 0c454e2 before any stage that 0c454e2 changes had run, and it was stopped at 04:43 UTC on 1 January with the lane signed off and the hub in its whole reroute. The machine kept the folder. At 05:24 UTC a clean clone of 3c7ec32 was pointed at it and ``make -j3 signoff`` was started. A stage runs again when the content of its inputs changes, so:

* kept from r26: the lane through its detailed route, trim, whole reroute and final stage; the hub through its detailed route (violations 8,295, 1,266, 973, 53, 9, 3, 3 and 0, as in r25); the top through placement, on the partitions' placed abstracts;
* run again because ``flow/eco.tcl`` and the ECO's input list changed: the ECO of the lane and of the hub. The lane's ECO database came out byte-identical to r26's (``cmp``), since the lane has no setup endpoint to repair, so the lane's reroute and final stage were not run again; its GDS, views and sign-off were, since their rules compare dates;
* run for the first time on this RTL from the hub's ECO on: the hub's whole reroute, final stage, GDS, views and sign-off, and the top from its tree stage on, on the partitions' final views.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
     - figures (sign-off)
   * - ``bert_lane``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%, 58.7% utilization, 0 routing markers; branches 99.0%, mutants 93.3% (95% in control logic)
   * - ``bert_hub``
     - SIGNOFF PASS, 29 passed, against the rows of run r24
     - SIGNOFF PASS, 29 passed
     - setup +7.7 ps at SS (r24: +2.6), hold +9.3 ps at FF, IR drop 0.52%, 64.4% utilization, 0 routing markers; branches 100%, mutants 96.7% (100% in control logic)

The ``--release`` runs each had an ``--out`` folder of their own (``build/signoff/release_lane``, ``build/signoff/release_hub``), at nice 15 and 4 cores beside the build.

The hub's ECO
-------------

The ECO's setup repair now ran to its end on the hub: 13 endpoints, 13 threshold-voltage swaps, no stop and no ``eco_dropped`` file, where runs r24, r25 and r26 dropped it after GRT-0703. The ECO's estimate read setup -0.0 ps at SS and hold +10.0 ps at FF after 72 hold buffers and 31, 16 and 4 delay cells or SLVT hold buffers in its rounds (r25: 21 and 6), and 284 nets changed (r25: 240). The whole reroute went through violations of 8,376, 1,267, 960, 38, 1, 1 and 0 in 8,097 s. The final stage deleted no cell and gave one driver the SLVT flavour for slew; the flow's report reads setup +12.7 ps at SS and hold +4.4 ps at FF. Before the build the same ECO was run on copies of r26's routed hub and lane (14 and 8 threads, scratch folder outside the build), with the same result.

The top
-------

Tree stage 423 s and its post-tree step 88 s (setup +5.1 ps at SS, hold +9.6 ps at FF). Global route 886 s: before its repair setup read -220.5 ps at SS on the register bus into ``u_lane2``; the repair took it to -2.4 ps with 69 buffers and 255 resized cells, and the hold repair that followed (1,371 endpoints) left -25.5 ps at SS and +26.2 ps hold at FF. The paths into the partitions are repaired again in the last balance round with 45 ps more uncertainty.

Detailed route 4,592 s (08:07 to 09:24 UTC), violations 5,258, 763, 581, 4 and 0. The flow's report read setup -0.6 ps at SS and hold +16.1 ps at FF, and three pins over the 320 ps slew limit at SS, ``wire6304/A`` at 329.2 ps, ``wire6303/A`` at 326.4 and ``wire6302/A`` at 321.6, which the ECO's slew repair is there to mend. The partition clock pins' balance began at 09:24.

Balance, five rounds (09:24 to 09:55 UTC; 630, 649, 57, 49 and 514 s). The first two put 15 and then 11 delay stages between the leaf buffers and the partition clock pins (extracted spread 33.4 and then 10.7 ps); rounds 3 and 4 found nothing to add. The last round resized four delay stages, which put the pins within 2.3 ps on its estimate, and read the paths into the partitions at -5.7 ps with 45 ps more uncertainty at their clock pins (``u_lane2/snapshot``). Its setup repair, ``repair_setup_on_routes`` inside the incremental global route on the detailed-routed database, ran to its end: one endpoint, one threshold-voltage swap, +15.5 ps. That is the repair that stopped with RSZ-0074 from a clean checkout of e5f7150; here it printed no RSZ or GRT error. The round routed 166 nets, and the extraction put the pins at 227.2, 229.1, 226.0, 226.7 and 227.4 ps (spread 3.1 ps). No round was dropped and no ``balance_dropped`` file was written.

ECO, 57 s. It put a BUFx12f beside three of lane 2's scan outputs whose loads read over 85% of the slew limit (the three pins of the detailed route over 320 ps), upsized three drivers for slew, inserted one hold buffer and 20 delay cells or SLVT hold buffers, and changed 56 nets. Its estimate read setup +12.9 ps at SS, so the setup repair had nothing to do, and hold +16.2 ps at FF. No repair was dropped and no ``eco_dropped`` file was written. The whole reroute began at 09:56.

Not run, when this record was last written
------------------------------------------

The top's whole reroute was running at 10:55 UTC, past its second pass (violations 5,164 and 749), at the end of the session's time for work. The top's final stage, GDS, views and sign-off, ``--release`` on the top, and the own checks of ``make signoff`` (flat timing, view-compare, idle power, vt-share, scan shift at every level, reset-xsim and bank-latency) have no result here. The build folder was left in place, and ``make -j3 signoff`` in it resumes from the stages whose inputs are unchanged, which now end at the top's ECO.
