r26: the balance stage's setup repair on routed databases
=========================================================

From a clean checkout of e5f7150, ``make -j3 signoff`` stopped in the top's balance stage, in its last round, with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'snapshot_reg/QN' and net '_0056_' at grid (278445, 171855): found route to 1 pins, expected 2
  Error: top_balance.tcl, 355 RSZ-0074
  make: *** [Makefile:306: build/top/balance.odb] Error 1

The last round repairs setup on the paths into the partitions with 45 ps more uncertainty at the partition clock pins (``flow/top_balance.tcl``). Run r24 reached that round on the same inputs (its record ends with the pins within 0.8 ps, before the repair), and run r25 ended at the top's tree stage, so no run before this one had passed the round on the head.

Cause
-----

Read in the body of ``repair_timing`` of the installed OpenROAD 26Q2 and in the resizer's public sources: on a database with detailed routes ``repair_timing`` sets the parasitics source to detailed routing, and a buffering move then builds its tree from the global routes that the router holds. In a session that reads a routed database and starts an incremental global route, those routes are restored from the route guides; where a guide leaves a pin uncovered the router warns GRT-0304, the tree misses that load, and RSZ-0074 is an error that stops the whole repair. Threshold-voltage swaps, sizing and pin swaps build no tree.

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

Not run
-------

The top's balance stage has not run with this change: no build of the top reached it within this session. The ECO's setup repair on the top still makes buffering moves; where it stops, the ECO drops it and names it in ``build/top/eco_dropped``, as it did on the hub in runs r24 and r25 (GRT-0703).
