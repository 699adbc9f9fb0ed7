r26: the balance stage's setup repair on routed databases
=========================================================

From a clean checkout of e5f7150, ``make -j3 signoff`` stopped in the top's balance stage, in its last round, with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'snapshot_reg/QN' and net '_0056_' at grid (278445, 171855): found route to 1 pins, expected 2
  Error: top_balance.tcl, 355 RSZ-0074
  make: *** [Makefile:306: build/top/balance.odb] Error 1

The last round repairs setup on the paths into the partitions with 45 ps more uncertainty at the partition clock pins (``flow/top_balance.tcl``). Run r24 reached that round on the same inputs (its record ends with the pins within 0.8 ps, before the repair), and run r25 ended at the top's tree stage, so no run before this one had passed the round on the head.

Cause
-----

Read in the body of ``repair_timing`` of the installed OpenROAD 26Q2 and in the resizer's public sources: on a database with detailed routes ``repair_timing`` sets the parasitics source to detailed routing, and a buffering move then builds its tree from the global routes that the router holds. In a session that reads a routed database and starts an incremental global route, those routes are restored from the route guides; where a restored route misses a load, the tree misses it too, and RSZ-0074 is an error that stops the whole repair. Threshold-voltage swaps, sizing and pin swaps build no tree. Which routes miss a load, and why, was not traced: the router warned GRT-0304 ("Fail to restore routing segments from guides ... pins are not covered") on 13 nets of the route repair case during the repair without buffering, and printed no GRT message in the runs on the top below.

The route repair case
---------------------

To see the stop outside the top, ``scripts/route_repair_test.sh`` synthesizes a small registered datapath of our own (``tests/cases/route_repair_case.v``, a 16 x 16 multiply and a shifted exclusive-or) to the flow's cells, places and routes it in one session at 4 threads (0 routing violations), and in a second session reads the routed database, starts an incremental global route and runs a setup repair at a 300 ps period (``tests/cases/route_repair_case.sdc``). The whole test takes about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - repair
     - moves
     - result
   * - ``repair_timing -setup -skip_buffer_removal`` (the balance stage's repair up to e5f7150; ``tests/cases/route_repair_buffering.tcl``)
     - VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
     - stopped in its first pass with RSZ-0074 at ``_2794_/Y``, net ``_0408_``, route to 1 of 4 loads, after warnings RSZ-0075 that makeBufferedNet failed for other drivers
   * - ``repair_setup_on_routes`` (``flow/route_repair.tcl``: also ``-skip_buffering -skip_gate_cloning``)
     - VTSwapSpeed SizeUpMove SwapPinsMove
     - ran to its end: worst slack -1270.1 to -872.4 ps, 765 cells resized (691 threshold-voltage swaps), 126 pin swaps; GRT-0304 on 13 nets, no stop

The test was run three times in this session; each run printed the same verdicts and the same starting slack. With ``flow/route_repair.tcl`` replaced by the buffering repair the test reads FAIL, so it can fail.

Change
------

Commit 0c454e2: the balance stage's last round repairs with ``repair_setup_on_routes``; a repair that stops all the same is caught, printed and appended to ``build/top/balance_dropped``, which the stage and ``make signoff`` print, and the round goes on with the moves made before the stop. A round whose reroute leaves markers appends to that file as well. ``make route-repair-test`` runs in ``make ci``.

The repair no longer inserts buffers or clones cells on the paths into the partitions. Where sizing and swaps leave such a path short of the 45 ps margin, the stage prints its slack, the ECO's setup repair (with every move, 5 ps margin, on the constraints as they are) follows, and flat timing judges the result.

Builds of this session
----------------------

A clean clone of e5f7150, brought to 0c454e2 before any of its top stages after placement had run, was started with ``make -j3 signoff`` into an empty build folder at 23:22 UTC, at the Makefile's pinned threads, with the lane's OpenROAD runs at nice 10 and the hub's at nice 5. When this record was written at 04:45 UTC the lane was past its whole reroute, in its final stages and sign-off, and the hub in its whole reroute after the ECO; every hub figure read so far equals r25's (detailed route violations 8,295, 1,266, 973, 53, 9, 3, 3 and 0; the ECO's setup repair dropped with GRT-0703 again), with a detailed route of 12,192 s beside the runs below; from r25's times the hub reaches its views about 5 h 20 min after the start and the top needs about 3 h more, past the end of this session.

To reach the balance stage sooner, a preview of the top was built from the same clone's top placement on the partitions' placed abstracts in place of their final views (``views_top`` set to the placed abstracts on the make command line, 6 threads, nice 0, a build folder of its own). Its figures are not the head's, since the abstracts carry placement estimates, and the copies of the abstracts' LEF stood for the routed LEF in the check that the two are equal. The tree stage started at about 01:00 UTC, the detailed route ended with 0 violations, and round 1 of the balance stage took 1,125 s. Since rounds 2 to 5 would have ended after this session's limit, the last round was run on round 1's database in two sessions side by side (6 threads each, scratch folders): once with the balance script of e5f7150 and once with that of 0c454e2. Both read the partition pins at 391.2, 215.8, 194.6, 234.6 and 213.7 ps, resized the hub's delay stage to BUFx10 (pins within 42.7 ps) and read the paths into the partitions at -217.2 ps with the 45 ps more uncertainty (``u_lane1/phy_valid``), so both started the setup repair on 89 endpoints:

.. list-table::
   :header-rows: 1

   * - script
     - moves
     - result
   * - e5f7150
     - VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'reg_wdata\[9\]_reg/QN' and net '_0469_' ... found route to 1 pins, expected 2``, then ``Error: top_balance_e5f7150.tcl, 355 RSZ-0074``, exit 1 after 76 s: the failure of the clean checkout, on another net
   * - 0c454e2
     - VTSwapSpeed SizeUpMove SwapPinsMove
     - 44 cells resized (33 up, 6 up to a matching footprint, 5 threshold-voltage swaps), worst path into the partitions still -217.2 ps; the round went on to route 2,015 nets with 1,966 neighbours while 15,070 held their wires. That session was killed by the kernel's out-of-memory killer at 04:26 UTC in the first pass of its detailed route (14.9 GB resident, beside the hub's reroute, the preview's round 3 and the lane's sign-off), so the round's route has no result

The preview's own rounds went on in ``make`` (round 3 ended at 04:38 UTC) and could not reach round 5 within this session. The full build and the preview were stopped at 04:43 UTC, at the end of the session's work.

``.ci/run`` on a clean clone of b5a4d1e with an empty HOME passed (75 min beside the builds above, at nice 10); the route repair test printed the verdicts of the table above.

Not run
-------

The top's balance stage has not run with this change on the partitions' final views: no such build of the top reached it within this session, so the preview above is the only run of the changed round on the top. The ECO's setup repair on the top still makes buffering moves; where it stops, the ECO drops it and names it in ``build/top/eco_dropped``, as it did on the hub in runs r24 and r25 (GRT-0703).

Later commits
-------------

Commit 87aec88 gives the ECO's setup repair the same limit. Commit 3c7ec32 takes the route repair case, its scripts and ``make route-repair-test`` out of the tree and CI; they stand at commit 0c454e2.
