r24: closing run of the compact deskew queues
=============================================

Run r24 is the closing run of the repaired deskew and readout (README, section After release 1.2) with the hub's deskew queues of commit 1f9adb8, which keep the slot of the one marker that a queue can hold and no marker bit in any entry. A clean clone of 1f9adb8 was built into an empty build folder with one command, ``make -j3 signoff``, started at 14:22 UTC, at the Makefile's pinned threads (8 for the lane, 14 for the hub and the top). Commit 19d50d7, which removes the pending list and changes only documents and records besides, was brought into the clone at 18:40, before any sign-off run read the pending list; no flow stage reads those files.

Result so far: not a release. The lane and the hub read SIGNOFF PASS, also with ``--release``. The hub's ECO stopped with an error in its setup repair; with that repair dropped (commit fb79154) the hub was rerouted, and with the final stage of commit 3ad1c33 it reads SIGNOFF PASS, 28 passed, in ``signoff run --record``, which wrote its rows of ``runs/signoff.csv``. The top was still being built when this record was last written (section The hub's reroute and sign-off), so the top, flat timing, idle power and the other own checks have no result here.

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

Commit fb79154 makes the ECO catch a setup repair that the global router stops, print it and name it in ``build/LEVEL/eco_dropped``, and go on with the hold repair and the whole reroute. On a copy of r24's routed hub (4 threads, scratch folder) it ended at setup -0.0 ps at SS and hold +10.0 ps at FF by its estimate, with 75 hold buffers and 27 delay cells or SLVT hold buffers in three rounds. The clone was brought to 7ce43cb and ``make -j3 signoff`` was started again at 19:17 UTC. The lane's ECO ran again, since its script changed, and its database equals r22's byte for byte (``cmp``), so its later stages stand. The hub's ECO wrote the same figures as the trial and printed ``WARNING hub: eco: the setup repair stopped with 'GRT-0703' and is dropped, so its endpoints are not repaired``; its whole reroute started at 19:21. That session ended before the reroute did.

The hub's reroute and sign-off
------------------------------

In the next session the clone was gone from the machine and its build folder was not. A new clone of fb73f8a was linked to the same build folder and ``make -j3 signoff`` started at 21:16 UTC. The stage hashes matched up to the hub's ECO, so the hub's whole reroute started again from the ECO's database at 21:18. The lane's abstract, GDS, views and sign-off ran again, since the copies of the constraint files in each level's views folder are made by date; the lane read SIGNOFF PASS, 29 passed, again, and then ``--record`` (no row changed) and ``--release``, SIGNOFF PASS, 29 passed.

The hub's whole reroute took 10,789 s (21:18 to 00:15), with nothing else at 14 threads beside it: passes of 27.7, 37.9, 35.6, 26.7, 21.8, 7.0, 4.5 and 14.4 minutes, violations 5,977, 1,136, 826, 27, 8, 4, 4 and 0. The flow's report read setup +12.3 ps at SS and hold +4.7 ps at FF; the final stage gave no cell the SLVT flavour. Sign-off read SIGNOFF FAIL, 26 passed, with setup +2.6 ps at SS and hold +4.7 ps at FF:

::

  FAIL  structure    5 of 6 items passed
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold3056.A
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst _16290_/A 0.3205 ns (at most 0.32)
  FAIL  record       13 of 16 items passed
          fail power_mw: 12.212, recorded as 11.653 (within 0.233)
          fail synth_cells: 15771, recorded as 15315 (within 306)
          fail timed_endpoints: 22008, recorded as 22656 (within 453)

hold3056 is an HB3xp67 hold buffer of the global route stage on the ``core_reset`` path. In the routed database its input and output are on nets; in the ECO's database neither pin is on a net, so the setup repair that the global router stopped had already moved the buffer's loads to its input net when it stopped, and left the cell. Sign-off's equivalence check passed, so the logic is whole; the cell floats. The slew of 320.5 ps is at the one load of an RVT AO21x1 (``_16282_``) over a long wire, which the ECO had read under its 310.4 ps margin before the reroute. The record item fails because the repaired RTL has other figures than release 1.2's rows.

Commit 3ad1c33 mends both in the final stage, on the routed database and without new wires: a cell with no signal pin on a net is deleted before the fillers, and the driver of a net whose load reads over 97% of the slew limit takes the SLVT flavour, of the same layout, unless the hold slack through it is under 15 ps. On a copy of the rerouted hub (4 threads, scratch folder) the stage deleted hold3056 and swapped ``_16282_`` to AO21x1 in SLVT, with setup and hold in its report unchanged; the hub's timing views of that copy differ from the earlier ones only in their cell area line, and its LEF is the same. The top, which had reached its global route on the hub's earlier views, was stopped at about 00:40; the clone was brought to 3ad1c33 and ``make -j3 signoff`` started again, so the lane's and the hub's final stages ran again and the top began again at its tree stage on the new views. The lane's final stage deleted and swapped nothing. The hub's sign-off in ``make signoff`` then read SIGNOFF FAIL on the record item alone (28 passed; structure and electrical pass, worst slew under the limit); ``signoff run signoff/bert_hub.toml --record`` on the same build read SIGNOFF PASS, 28 passed, and wrote the hub's rows (setup +2.6 ps, hold +4.7 ps, 15,771 cells, die 8,297.6 um2, 12.212 mW), committed as 0d433ec. On the tree of 0d433ec the hub's sign-off, run again into ``make signoff``'s folder so that the top's levels check reads it, and ``--release`` each read SIGNOFF PASS, 29 passed (02:59 UTC).

Stage times
-----------

Lane (8 threads): tree 744 s (beside the bench and mutant runs of 1f9adb8), detailed route 4,169 s, trim 1,116 s, whole reroute 4,922 s. Hub (14 threads): tree 600 s, global route 370 s, detailed route 13,438 s (3 h 44 min; r21: 85 min, r22: 2 h 25 min), with the lane's stages beside it for all but its last 40 minutes. Its optimization passes took 27, 50, 51 and 35 minutes, and the violations went 8,295, 1,266, 973, 53 and then to 0, where r22's hub went 10,575, 1,959, 1,435 and 27. Why the passes took longer was not traced: the die is 0.5% narrower than release 1.2's, and no congestion map was read.

In the next session: hub whole reroute 10,789 s (r21: 3,437 s), final stage 86 s, views 38 to 45 s per corner. The lane's stages in the first session took 2.1 to 3.0 times r21's for a database that equals r21's byte for byte (detailed route 4,169 s against 1,945 s, whole reroute 4,922 s against 1,647 s), with the hub's route at 14 threads beside them as in r21; so the machine, not only the hub's die, made this run slower. That was not traced further.

Not run, when this record was last written
------------------------------------------

The top's stages were running: at 02:59 UTC its balance stage had put its five partition clock pins within 0.8 ps (199.5 to 200.3 ps) in round 5, and its ECO, whole reroute, final stage and views were to follow. The top's sign-off, flat timing, idle power, view-compare, scan shift, reset-xsim, vt-share and bank-latency have no result here; the top's rows of ``runs/signoff.csv`` are release 1.2's.
