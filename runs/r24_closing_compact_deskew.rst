r24: closing run of the compact deskew queues, stopped by the hub's ECO
======================================================================

Run r24 is the closing run of the repaired deskew and readout (README, section After release 1.2) with the hub's deskew queues of commit 1f9adb8, which keep the slot of the one marker that a queue can hold and no marker bit in any entry. A clean clone of 1f9adb8 was built into an empty build folder with one command, ``make -j3 signoff``, started at 14:22 UTC, at the Makefile's pinned threads (8 for the lane, 14 for the hub and the top). Commit 19d50d7, which removes the pending list and changes only documents and records besides, was brought into the clone at 18:40, before any sign-off run read the pending list; no flow stage reads those files.

Result: not a release. The lane read SIGNOFF PASS. The hub's ECO stopped with an error in its setup repair, so ``make`` ended there. With that repair dropped the run went on into the hub's whole reroute, which had not ended when the session did: the hub and the top were not signed off, and flat timing, idle power and the other own checks were not run.

Before this run
---------------

Run r23, a clean clone of b732ff8 (the slot search of run r22, whose hub failed its die-area goal in sign-off), was stopped in the hub's detailed route once that failure was known. Its lane stages equalled r22's byte for byte; the hub's placement mirrored 9,197 cells against r22's 9,195 from the same input at the same thread count, so the hub's place stage did not repeat exactly. That was not traced.

The compact queue of 749c165 floorplanned the hub to 43.362 x 195.000 um (8,455.6 um2), 0.4% over the goal of 8,420 um2 at the required starting utilization of 52%. Commit 1f9adb8 takes the head's marker flag after a pop from the kept marker slot, which removes the 48-to-1 read of each entry's marker bit and the bit itself, 192 flops in the four queues. Bench 16 of 16; hub mutants 96.7% (100% in control logic), top 93.3% (85.0%; ``runs/mutant_tests.rst``, section Survivors of the repaired deskew and readout).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - figures
   * - lane
     - ``signoff run``: SIGNOFF PASS, 29 passed
     - setup +2.1 ps at SS, hold +9.4 ps at FF, IR drop 0.31%; lines 100%, branches 99.0%, mutants 93.3% (95% in control logic). The final database equals r22's byte for byte (``cmp``), and r22's equals r21's, release 1.2's
   * - hub
     - detailed route; the ECO stopped with an error
     - 15,771 cells and 5,087 flops after synthesis; floorplan 42.552 x 195.000 um, 8,297.6 um2 against 8,420; global route setup +7.5 ps at SS, hold +5.1 ps at FF after repair; detailed route 0 markers, setup +9.8 ps at SS, hold +2.2 ps at FF in the flow's report, 64% utilization
   * - top
     - placement on the partitions' placed abstracts
     - 6,407 cells after synthesis; waits for the partitions' views

The hub's ECO
-------------

The ECO upsized eight drivers for slew (``_16305_/A`` read 320.2 ps against 320 after routing), added one delay stage at the clock pin (port registers 344.8 to 359.4 ps at SS against the 350 ps target) and started the setup repair with its 5 ps margin on 13 endpoints, the worst ``partition_reset_reg/D`` at -1.9 ps. Before any move the global router stopped:

::

  0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -1.886 | -1.9 | -1.9 | 13 | partition_reset_reg/D
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: eco.tcl, 312 GRT-0703

The path runs from the ``core_reset`` input, with the 610 ps input delay of the repaired budget, through two hold buffers to the boundary register. No earlier ECO repaired setup on a path from an input port of a partition. A trial on a copy of the routed hub that ended and restarted the incremental global route after the slew upsizes stopped with the same error, so the upsizes are not its cause. The cause was not found in this session.

Resumed with the dropped setup repair
-------------------------------------

Commit fb79154 makes the ECO catch a setup repair that the global router stops, print it and name it in ``build/LEVEL/eco_dropped``, and go on with the hold repair and the whole reroute. On a copy of r24's routed hub (4 threads, scratch folder) it ended at setup -0.0 ps at SS and hold +10.0 ps at FF by its estimate, with 75 hold buffers and 27 delay cells or SLVT hold buffers in three rounds. The clone was brought to 7ce43cb and ``make -j3 signoff`` was started again at 19:17 UTC. The lane's ECO ran again, since its script changed, and its database equals r22's byte for byte (``cmp``), so its later stages stand. The hub's ECO wrote the same figures as the trial and printed ``WARNING hub: eco: the setup repair stopped with 'GRT-0703' and is dropped, so its endpoints are not repaired``; its whole reroute started at 19:21. The session ended before the reroute did, so this record has no figure of the hub's reroute, final stage or sign-off.

Stage times
-----------

Lane (8 threads): tree 744 s (beside the bench and mutant runs of 1f9adb8), detailed route 4,169 s, trim 1,116 s, whole reroute 4,922 s. Hub (14 threads): tree 600 s, global route 370 s, detailed route 13,438 s (3 h 44 min; r21: 85 min, r22: 2 h 25 min), with the lane's stages beside it for all but its last 40 minutes. Its optimization passes took 27, 50, 51 and 35 minutes, and the violations went 8,295, 1,266, 973, 53 and then to 0, where r22's hub went 10,575, 1,959, 1,435 and 27. Why the passes took longer was not traced: the die is 0.5% narrower than release 1.2's, and no congestion map was read.

Not run
-------

The hub's ECO, whole reroute, final stage, views and sign-off, every stage of the top after placement, flat timing, idle power, view-compare, scan shift, reset-xsim, vt-share and bank-latency. ``runs/signoff.csv`` was not renewed.
