r17: repeat build of release 1.1 on the present machine
=========================================================

Run r17 builds the tree of release 1.1 again, on a machine that replaced the one of run r16, for three ends: the stage times of a closing run, which r16's record did not keep; the tree-stage databases of release 1.1, against which the tree work of run r18 is judged; and the partitions' figures against r16's.

A clean clone of commit cad4b60 (the tree of 6a77607 with records only added) was built into an empty build folder with ``make -j3 signoff`` at the pinned 8 threads per OpenROAD run, from 02:17 UTC, at a lower priority than usual (nice 5). The tree-stage trials of run r18 ran beside it from 02:25 on, each at 8 threads, so the machine of 15 cores carried up to 24 threads at once and the stage times below are longer than those of a machine to itself. From 04:20 the build ran at the lowest priority, so that r18's partitions could reach their final databases in the session, and at 06:13 it was stopped in the hub's whole reroute (its first optimization pass, 1,368 markers), so the hub's and the top's later stages, their sign-off runs and the own checks were not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``bert_lane``
     - SIGNOFF PASS, 29 passed: setup +1.438 ps at SS, hold +3.498 ps at FF, power 27.624 mW, wire length 128,470 um, the figures of r16
   * - ``bert_hub``
     - detailed route ended with 0 markers; stopped in the whole reroute
   * - ``bert_top``
     - not reached

Stage times
-----------

Wall time from each stage's ``.time`` file (seconds, and minutes):

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - global route
     - detailed route
     - trim
     - ECO
     - whole reroute
   * - lane
     - 294 s
     - 54 s
     - 1,625 s (27 min)
     - 611 s (10 min)
     - 56 s
     - 1,641 s (27 min)
   * - hub
     - 224 s
     - 103 s
     - 6,515 s (109 min)
     -
     -
     -

The hub's detailed route is the longest stage of the build, four times the lane's; the top waits for the hub's views. The hub's whole reroute was stopped, and the top's stages were not reached, so their times are not in this record; r16 gave the top's whole reroute as 20 minutes, and the whole of r16 took 4 hours 18 minutes on its machine.

Not run
-------

- ``signoff run --record``: the lane's figures equal r16's, and ``runs/signoff.csv`` was not renewed from this run, which did not reach the hub's and the top's final databases; the next closing run renews it.
- The hub's ECO, whole reroute, final stage and views; every stage of the top; the sign-off runs of the hub and the top; the own checks.
