r15: partitions signed off, top tree and balance reworked
=========================================================

Run r15 took the changes of the r14 trials through the flow and added a setup repair after the partitions' whole reroute, a rework of the top's clock tree and a longer balance at the top. It is not a clean-checkout run. The build folder of r13 (a clean clone of ebe5ba6 built into an empty folder) was copied, and ``make`` reran every stage whose inputs had changed, at 8 threads per OpenROAD run:

.. list-table::
   :header-rows: 1

   * - commit
     - ``make`` target
     - stages rerun
   * - fbe20ef
     - ``lane-final hub-final lane-views hub-views``
     - lane and hub ECO, whole reroute, final, GDS and views
   * - 2d05044
     - ``signoff``
     - top from its tree stage to views, sign-off of every level
   * - 378023c
     - ``top-final top-views``
     - top ECO, whole reroute (new for the top), final, GDS and views
   * - cae7ae1
     - ``signoff run signoff/bert_top.toml``, then ``make -k`` of the own checks and ``make view-compare``
     - none; sign-off of the top and every own check on the final databases

The commits between them change only the top's scripts, the Makefile's top rules, signoff/pending and the own checks' logs, so the partitions' stage hashes stayed the same and their databases were not rebuilt. The first ``make signoff`` at 6d8d148 stopped when the hub's sign-off failed on its stale pending row, and was started again at 2d05044 with the row removed. The top's sign-off of 2d05044 failed (drc), so ``make`` did not reach the own checks. The lane's and the hub's sign-off runs of 2d05044 stand, since nothing of theirs changed after it.

Lane
----

The ECO takes a ``BUFx2`` SLVT delay cell where an endpoint has 20 to 90 ps of setup slack (r14 trial) and keeps 25 ps of hold on paths from input ports. After the whole reroute the final stage found the PHY paths at +1.8 ps, under its 5 ps setup margin, and gave two input buffers the SLVT flavour, which needs no new wire. The PHY paths keep 1.4 ps of setup at SS.

.. list-table:: Lane, sign-off on the final database (ps)
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup at SS
     - +1.4
     - +1.4
   * - hold at FF
     - -5.8 (``phy_valid`` to ``in_valid_reg``)
     - +3.5
   * - verdict
     - OPEN, 27 passed
     - PASS, 29 passed, and PASS with ``--release``

Hub
---

The 25 ps input margin put 15 delay cells where r13 put 9 and cleared the four bank read data paths. The whole reroute then left ``u_regs.addr_q[7]_reg`` to ``reg_rdata[12]_reg`` at -4.1 ps at SS, as in the trial. The final stage's flavour swap took five cells on it (``INVx2``, two ``BUFx12f`` repeaters, ``OA22x2``, ``AOI21x1``) to SLVT and the flow read +6.0 ps, with hold at FF unchanged at +9.1 ps::

  finish: _14816_ from INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_SL for setup
  finish: 5 cells took the SLVT flavour for setup
  final          SS  setup WNS      6.0 ps  TNS        0.0 ps  hold WNS     28.5 ps

.. list-table:: Hub, sign-off on the final database (ps)
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - setup at SS
     - +5.4
     - +6.4
   * - hold at FF
     - -1.4 (4 bank read data endpoints)
     - +0.2
   * - verdict
     - OPEN, 27 passed
     - PASS, 29 passed, and PASS with ``--release``

The hub's hold passes by 0.2 ps. Sign-off reads these paths about 25 ps worse than the ECO's estimate, so the margin is used up.

Top
---

Three changes went into the step after the tree:

- A leaf whose registers lie in groups more than 40 um apart gets a copy of its buffer for each further group. The leaf of ``top_ack_reg`` split into groups of 2, 1 and 6 registers, and two other leaves into 1 and 7 and into 2, 1 and 2.
- The top's registers take delay stages at the clock port until they stand 370 ps after the partition clock pins on placement estimates (two stages, 366.1 ps).
- Captures at a partition clock pin take 30 ps more setup uncertainty in that step alone, the derate that the partitions' views leave out, and setup is repaired with it (-23.3 to +10.5 ps on estimates).

The balance stage now runs five rounds, four with delay stages and the last with buffer sizes, and reroutes every net within 0.5 um of the changed nets' guides. The pins came to within 6.6 ps in the flow's extraction, after 12.0 ps in r13::

  balance: round 1: partition clock pins routed at 150.9 158.8 129.8 158.9 132.5 ps, spread 29.1 ps
  balance: round 5: partition clock pins extracted at 189.7 189.4 185.8 183.1 186.2 ps, spread 6.6 ps

The pins do not settle faster because each round's delay stage sits in front of a leaf buffer on the partition trunk, and the trunk, rerouted as a neighbour, moves every pin again.

The ECO then put 31 hold cells and one buffer beside lane 2's ``scan_out[5]`` pin, routed while every other wire was held. Sign-off of that top (2d05044) passed clocks, slack and levels, and found 12 routing markers at five places (corner spacing, end-of-line keep-out and spacing on M2 and M4) with two DRC rule failures at the same places, none of which the router had reported. The top's final stage therefore takes a whole reroute of the ECO's database since 378023c, as the partitions' do.

The whole reroute took 11,742 nets from their guides and ended with 0 markers. Sign-off of the rerouted top (cae7ae1) read 0 routing markers and passed drc, clocks, slack and levels, and is open on electrical alone::

  SIGNOFF OPEN bert_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

 One pin stays over the slew limit. The ECO buffers a partition pin's net only where its own timer reads the pin over 320 ps, and it read lane 2's ``scan_out[6]`` under the limit, so only ``scan_out[5]`` got a buffer, while sign-off reads the first repeater of ``scan_out[6]`` at 347.1 ps::

  fail slew/func/SS: 1 pins over; worst wire5255/A 0.3471 ns (at most 0.32)

.. list-table:: Top, sign-off on the final database
   :header-rows: 1

   * - figure
     - r13
     - r15 before the reroute (2d05044)
     - r15 (cae7ae1)
   * - setup at SS (ps)
     - +21.1
     - +17.9
     - +14.0
   * - hold at FF (ps)
     - +19.6
     - +15.5
     - +16.6
   * - routing markers
     - 1
     - 12
     - 0
   * - drc
     - pass
     - 2 rules failed
     - pass
   * - clock pins over 60 ps at TT
     - 7 (169 ps)
     - 0
     - 0
   * - pins over the 320 ps slew limit at SS
     - 2 (386.5 ps)
     - 1 (344.5 ps)
     - 1 (347.1 ps)
   * - verdict
     - OPEN, 25 passed
     - FAIL, 25 passed
     - OPEN, 29 passed (electrical)

Own checks
----------

The own checks ran with ``make -k`` at cae7ae1 on the final databases of every level, and ``make view-compare`` after them.

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r15
   * - ``make flat-timing``, func SS
     - FAIL: setup -9.6 ps, pins spread 11.8 ps, top's port registers 324.2 ps after the pins
     - FAIL: pins spread 7.9 ps against 5; setup +2.5 ps, hold +26.4 ps, top's port registers 346.1 ps after the pins
   * - ``make flat-timing``, func FF, shift SS and FF
     - PASS
     - PASS, hold +8.1 ps at FF
   * - ``make idle-power``
     - FAIL, 16.8%
     - FAIL, 16.9% (5.42 of 32.03 mW), ungated tree buffers 3.97 mW
   * - ``make view-compare``
     - FAIL, the views pass the register bus to lane 2 where flat timing misses it
     - PASS, the views read at most 44.4 ps more setup and 60.9 ps more hold slack than flat timing, and flat timing misses nothing
   * - ``make vt-share``
     - PASS, SLVT 17.6%, 14.9%, 13.3%
     - PASS, SLVT 17.7%, 14.9%, 13.7%
   * - ``make scan-shift-LEVEL``
     - PASS at every level
     - PASS at every level (16, 24 and 100 chains)
   * - ``make reset-xsim``
     - PASS
     - PASS, 11 outputs over 537 ``core_clk`` cycles
   * - ``make bank-latency``
     - PASS
     - PASS, four edges for every bank

Flat timing on the top before its whole reroute (2d05044) read setup +6.5 ps, pins spread over 9.2 ps and the top's port registers 332.3 ps after the pins; the reroute moved the top's registers to 346.1 ps and the pins to 7.9 ps.

The worst flat setup path is still the register bus to lane 2, now at +2.5 ps (``reg_addr[6]_reg`` to ``u_lane2/u_regs.request_addr[6]_reg``).

Not run or not met
------------------

- The top's electrical check is open on one pin (above). A fix is a slew margin on the ECO's partition-pin buffers. It was not made in this run, since the ECO script is shared with the partitions and a change to it reruns their ECO and whole reroute (about 100 minutes for the hub).
- Flat timing: the partition clock pins spread over 7.9 ps against 5. Putting the balance's delay stages between each leaf buffer and its partition pin, off the trunk, would leave the trunk's wires alone between rounds. Not tried.
- Idle power stays at 16.9% against 15%. The tree was not changed in this run, and the three attempts of earlier runs stand (``runs/r07_idle_power.rst``, ``runs/r10_gated_rtl_routed_eco.rst``, ``runs/r12_routed_clock_fixes.rst``).
- The top's mutants check read 85% in control logic, with mutant 93 left undecided while the machine was loaded, as in r13's ``make signoff``. It was proved equivalent in r12 and in r13's release run.
- The hub's hold passes by 0.2 ps and the lane's PHY paths keep 1.4 ps of setup, so neither has room for a later change at its ports.
- ``signoff run signoff/NAME.toml --release`` ran at cae7ae1 on the lane and the hub only, and both read SIGNOFF PASS with 29 checks passed; the top, open on one item, had no release run. ``runs/signoff.csv`` still holds r12's figures, which every ``record`` check of r15 found within its tolerance.
