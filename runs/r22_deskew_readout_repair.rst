r22: layout of the deskew and readout repairs
=============================================

Run r22 builds the RTL and constraint changes after release 1.2: every queue emptied on an overflow, the skip to the first marker while aligning, the 28-word readout buffer and the 610 ps ``core_reset`` budget of both partitions (README, section After release 1.2). A clean clone of 6f3a449 started ``make lane-views`` at 17:29 UTC; the hub was started with ``make hub-views`` once its RTL was committed, and restarted twice before its tree stage, as below. The top was not built. The run is not a release.

Hub restarts
------------

- e937525: the hub's global placement stopped with ``core_clk has 6339 flops, more than 24 chains of 250``. The marker search reads every slot of a queue, and the pointer-indexed write then made synthesis build 64 slots of 17 bits for a 6-bit pointer (1,088 flops a queue instead of 816). 274e407 writes the slots one by one.
- 274e407: placement read ``worst slack max -251.0`` on ``u_queue.read_pointer[2]_reg`` to ``u_queue.count[5]_reg``, through a chain of about 40 cells that the for loop's priority built. a869e22 builds the search in log depth from registered slot masks; placement then read +19.2 ps with the worst path in the register port, and global route +5.1 ps after repair. A random comparison of the queue against a queue model (200,000 cycles, 1,104 of them full) showed no difference before the restart.
- The top's readout buffer went from 32 to 28 words (a953044) before the top's floorplan, since at 32 its ``core_clk`` flops (2,817) would not fit its 11 scan chains of 250.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - figures
   * - lane
     - views; ``signoff run`` on the build without GDS
     - flow report at final: setup +17.3 ps at SS, hold +4.9 ps at FF (r21: the same). Sign-off: every check that it ran passed, setup +2.1 ps, hold +9.4 ps, record against r21's rows, mutants; ``drc`` and ``lvs`` ended in ERROR with ``there is no file build/lane/final.gds``, since ``make lane-views`` does not stream the GDS
   * - hub
     - views
     - 21,481 cells and 5,635 flops after synthesis; flow report at final: setup +5.2 ps at SS, hold +0.4 ps at FF; detailed route and whole reroute took about 2 h 10 min and 1 h 35 min beside the lane's reroute and the bench builds. Not signed off
   * - top
     - synthesis only, of e937525's 32-word buffer
     - not built on the final RTL

Not run
-------

Sign-off of the hub and the top, flat timing, idle power, view-compare, scan shift, reset-xsim and bank-latency were not run on the repaired RTL. The session ended before the top could be built; the next ``make signoff`` from a clean checkout builds every level.

Sign-off of the clone at 9d79f8b
--------------------------------

``make -j3 signoff`` ran in the same clone from 05:54 UTC on the next day. The lane read SIGNOFF PASS, 29 passed. The hub read SIGNOFF FAIL, 26 passed:

::

  fail die_area_um2: 9645.5 (at most 8420)
  fail slew/func/TT: 65.725 ps (at most 60), u_capture.bank_data[216]_reg/CLK; 6 of 5635 pins over
  fail synth_cells: 21481, recorded as 15315 (within 306)
  figures: ... setup_slack_ns=0.000742 hold_slack_ns=0.00392 ...

The marker search over every slot of the four queues made the hub 40% larger, and the floorplan, sized at 52% utilization, grew past the die-area goal. The top's run was stopped in detailed routing. Commit 749c165 keeps the slot of the one marker that a queue can hold (markers come more than ``DESKEW_DEPTH`` plus the skew apart): 16,049 cells after synthesis, die 43.362 x 195.0 um (8,455.6 um2), still over the goal by 0.4%. Its global route reads setup -17.7 ps at SS and hold -6.2 ps at FF before the later stages. Not run on it: layout past global route and sign-off.

Stage times: the hub's detailed route took 8,675 s and its whole reroute 8,534 s, against 85 and 57 minutes in r21.
