r25: closing run of the head on a new machine
=============================================

Run r25 is the closing run of the head of main, commit 6ca947c, which holds the repairs since release 1.2 (README, section Repairs since release 1.2). The machine of run r24 had been replaced and its build folder was gone, so the partitions could not stand from r24 and every level was built again. A clean clone of 6ca947c was built into an empty build folder with one command, ``make -j3 signoff``, started at 06:22 UTC, at the Makefile's pinned threads (8 for the lane, 14 for the hub and the top). The lane's OpenROAD runs were lowered to nice 5 while the hub's ran, since the hub's stages are the longest path of the build; the niceness changes no result.

Result: not a release. The lane reads SIGNOFF PASS, 29 passed, in ``make signoff``'s own run, and its record item passed against the rows of release 1.2. The hub's final database and views were written at 11:44 UTC, and its sign-off in ``make signoff`` read SIGNOFF PASS, 29 passed, against the rows that run r24 wrote; the top was at its tree stage when this record was written at 12:05 UTC, within the session's limit. The top, flat timing, idle power and the other own checks have no result here.

Repeat of run r24
-----------------

At the same commit and thread counts every figure that both runs report is the same. The hub's detailed route went through violations of 8,295, 1,266, 973, 53, 9, 3, 3 and 0 and read setup +9.8 ps at SS and hold +2.2 ps at FF; its ECO dropped the setup repair with GRT-0703 again (``build/hub/eco_dropped``), read setup -0.0 ps and hold +10.0 ps by its estimate with 21 and then 6 delay cells or SLVT hold buffers, and changed 240 nets; after the whole reroute and the final stage, which deleted ``hold3056`` again, the flow's report reads setup +12.3 ps at SS and hold +4.7 ps at FF, r24's figures. The databases of r24 were gone, so no byte comparison was made.

Stage times
-----------

Lane (8 threads, nice 5 beside the hub): tree 682 s, global route 84 s, detailed route 6,450 s, trim 930 s, ECO 69 s, whole reroute 5,222 s, final 91 s. Hub (14 threads): tree 506 s, global route 413 s, detailed route 9,647 s (r24: 13,438 s; passes of 20.5, 38.0, 33.9, 22.9, 20.5, 4.2, 1.0 and 16.1 minutes, the fifth on about 1.5 cores for its last few markers), ECO 97 s, whole reroute 8,315 s (r24: 10,789 s), final 82 s. The trial below ran beside the hub's route and reroute from 08:44 to 09:31.

A trial of a reroute that keeps the ECO's untouched wires
---------------------------------------------------------

The hub's whole reroute after the ECO took 10,789 s in run r24, longer than any other stage but the detailed route, for an ECO that changes 240 nets. The ECO already takes out the wires of every net whose pins changed or moved and leaves every other net's wires in place (``flow/eco.tcl``, ``pin_signatures``). A trial on a copy of this run's lane ECO database (4 threads, nice 5, scratch folder outside the build) ran the reroute without its first step, so that the router read the ECO's database with the untouched nets' wires kept. Its track assignment took 85,364 vertical and 60,565 horizontal wires, the same counts as the whole reroute of the same database in ``build/lane/reroute.log``, where every wire had been taken out: the router took every net again from its guides and kept none of the wires. The trial was stopped after 47 minutes of its route to give the cores to the hub's reroute, without a result of its own. So the OpenROAD of this machine does not route only the changed nets of a database that it reads, as the held-wire procedures of ``flow/eco_routing.tcl`` already state, and the whole reroute stays.

Why the run does not end in one session
---------------------------------------

From an empty build folder on this machine the hub reaches its views about 5 h 20 min after the start, and the top's stages took about 3 hours more in r24 on a machine of the same speed. A closing run of every level therefore does not end within one session here; it ends only where a session finds the build folder of the one before, as r24's second session did. The hub's detailed route and its whole reroute are 3 h 40 min of it; the trial above shows that the router cannot shorten the reroute by keeping wires.

Not run, when this record was last written
------------------------------------------

The top was at its tree stage on the partitions' final views. Not run: the top's layout and sign-off, ``--release`` at any level, flat timing, view-compare, idle power, vt-share, scan shift, reset-xsim and bank-latency. ``runs/signoff.csv`` was not changed.
