r12: clock fixes on the routed databases, the partitions' whole reroute, and the hand-off scripts
==============================================================================================

Run r11 left every level open on misses that traced back to the clock trees and to the ECO stage: hold at the partitions' input ports, a dropped ECO on the hub, clock slew and a short at the top, insertion delays off their target and the top's partition clock pins spread over 30 ps. This run kept the r11 databases up to detailed routing where the flow in front of them had not changed, and rebuilt from there: the lane from a new stage after its route, the hub from its ECO, and the top from its clock tree on the partitions' new views. It is not the closing run of the project: ``make signoff`` was not run from a clean checkout, and the own checks and ``signoff run`` were started one by one on the databases below.

Partitions
----------

ECO without a held-wire route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hub's ECO of r11 left 4 markers after its third session and was dropped. Both partitions now take a whole detailed route after their ECO (``reroute``), so the ECO keeps its repair whatever markers its own route would leave. Its held-wire route was then left out on these levels: on the hub it grew past 37 GB in its fourth iteration and was killed by the kernel twice (``Out of memory: Killed process 11026 (openroad.bin) ... anon-rss:36927728kB``), and the reroute takes every net again anyway. The ECO of each partition now writes its repaired database with global routes for the changed nets, and the reroute routes all of them from their guides.

A repair that the top's ECO drops is now printed by the stage, named in ``build/top/eco_dropped``, and printed again at the end of ``make signoff``, which also runs every own check before it fails. The top balance stage below does the same with ``balance_dropped``.

The wire-shape loop that ``route_neighbours`` and ``nets_at_markers`` repeated is one procedure (``nets_with_shapes`` in ``flow/eco_routing.tcl``), and the ECO's sessions free nets and their neighbours through ``free_nets`` and ``free_with_neighbours``.

Port registers of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the lane's routed database the port registers sat 11.6 ps after the mean of all registers at SS and 9.1 ps at FF, most of them behind chains of BUFx16f delay buffers and no gate. A new stage ``trim`` takes a chain buffer out on the extracted clock while every register below it lies more than half a stage (7 ps) after the mean and port registers are among them:

::

  trim: delaybuf_32_core_clk comes out, its 143 registers (140 port registers) 8.8 ps or more after the mean of 326.5 ps
  trim: delaybuf_38_core_clk comes out, its 68 registers (51 port registers) 9.9 ps or more after the mean of 325.8 ps
  trim: delaybuf_49_core_clk comes out, its 5 registers (5 port registers) 12.7 ps or more after the mean of 325.4 ps
  trim: delaybuf_24_core_clk comes out, its 10 registers (2 port registers) 13.4 ps or more after the mean of 325.4 ps
  trim: delaybuf_14_core_clk comes out, its 32 registers (1 port registers) 13.5 ps or more after the mean of 325.3 ps

The ECO then measures the port registers on the extracted clock and adds SLVT delay stages at the clock pin while they sit more than 5 ps before the 350 ps target (``eco: core_clk port registers at 357.5 ps after 2 more delay stages``), and keeps 15 ps of hold on paths from the inputs, 5 ps elsewhere.

.. list-table:: Lane clock on the routed database, flow extraction (ps)
   :header-rows: 1

   * - database
     - port registers SS
     - mean SS
     - port registers off the mean SS / FF
     - skew SS / FF
   * - route (r11 and r12)
     - 338.1
     - 326.5
     - 21.5 / 16.6
     - 43.5 / 31.7
   * - reroute, r11
     - 338.3
     - 326.7
     - 21.6 / 16.5
     - 43.2 / 31.3
   * - reroute, r12
     - 356.5
     - 354.9
     - 16.4 / 10.6
     - 37.5 / 25.2

The hold miss on ``phy_valid`` to ``in_valid_reg`` stays. Its capture register is at the mean now, but the sign-off budgets count from a register near the mean with the 5% derate on both clock paths, which takes about 35 ps of the PHY window at SS and 22 ps at FF, and the ECO found the SS setup slack of the PHY paths under the 24 ps that an SLVT delay cell needs (``eco: no delay cell at in_word[6]_reg/D, its setup slack is 21.2 ps``). Its data path runs through an RVT ``AND3x1`` whose delay grows 2.5 times from FF to SS, where the clock's grows 1.5 times.

Hub
~~~

The hub's ECO upsized the two AO21x1 drivers over the slew limit and put 9 delay cells on hold endpoints; the rest of its hold misses in r11 lie on paths from ``scan_in`` and ``trigger_in``. Sign-off picks its own reference register for the port budgets: in r11 it took ``u_deskew.g_lane[0].u_queue.entry[34][1]_reg`` at 319.8 ps (SS, early), where the flow's timer took ``log_entry[113]_reg`` at 340.7 ps, so the flow read ``scan_in[8]`` to ``capture_post[28]_reg/SI`` at +15.1 ps and sign-off at -5.9 ps. The 15 ps kept on input paths does not cover that difference. The hub was not given the trim stage in this run, because its ECO had started on its routed database.

Top
---

Clock leaves
~~~~~~~~~~~~

The 23 clock pins over 60 ps of r11 lay behind one leaf buffer of the top's register tree:

::

  clkbuf_1_0_0_core_clk_regs (BUFx12f_ASAP7_75t_SL) at 238.9 206.3 um, 14 registers at x 274 to 284, y 133 to 154 um
  m_axis_tvalid_reg/CLK   slew 173.3 ps (SS)   wire 51.9 ps

The tree builder places branch buffers on the points of its H-tree, and a point over a partition is legalized to the north margin, 101 um from the registers. After the tree, a leaf buffer more than 15 um from the centre of its registers now moves there, with SLVT delay stages in front of it until its registers arrive within 7 ps of their old arrival (one stage on this leaf). Two leaves moved.

Partition pin access
~~~~~~~~~~~~~~~~~~~~

On the r11 route every partition pin was reached in its own layer from outside the partition (706 of the hub's M6 pins, 142 of each lane's), except the hub's ``readout_data[61]``, which the router reached from M7 over the hub. Its via landed in the hub's M6 obstruction between two pins, which is the short. M7 is now blocked over a 1 um band inside each partition edge along the spans of its M6 pins (74 bands).

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

A new stage ``balance`` takes the top's routed database and balances the five partition clock pins on the extracted clock in three sessions. Trials on the r11 route showed that placement estimates of new or moved nets on a routed database were 20 ps or more off the extraction, while resizing a buffer on its extracted nets was within 1 ps, so the first two sessions add SLVT delay stages in front of the early pins' buffers by the measured shortfall and the third only resizes the buffers. On the r11 route the trial took the spread from 30.3 ps to 14.8, 12.4 and 8.0 ps after the three sessions.

Results
-------

The stages ran at 8 threads each, the lane's and the hub's side by side. The hub's reroute took 90 minutes and 11.5 GB, the lane's 29 minutes and 10.0 GB, the top's detailed route 24 minutes and 11.6 GB, and the top's three balance sessions 3.3, 2.7 and 1.2 minutes.

.. list-table:: Flow figures, own extraction (ps)
   :header-rows: 1

   * - level, stage
     - setup WNS SS
     - hold WNS FF
     - markers
   * - lane, whole reroute after the ECO
     - +3.3
     - -6.8
     - 0
   * - hub, whole reroute after the ECO
     - +5.2
     - +7.7
     - 0
   * - top, detailed route
     - -1.0
     - +18.9
     - 0
   * - top, final (balance, then an ECO that changed nothing)
     - +21.1
     - +18.9
     - 0

The top's ECO found two pins over the slew limit behind a pin of lane 2 and no driver it could upsize; its repair changed no net, and the stage then stopped in the router with DRT-0626 on an empty net list. It now passes the routed database on when its repair changes nothing. That check comes before the branch that the partitions take, so their ECO stamps were written again for the new script instead of running their ECOs again, whose repairs had changed 276 and 216 nets.

Sign-off (``signoff run`` on each level; lane and hub recorded with ``--record``, the top's figures recorded by its first run):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS
     - hold FF
     - open
   * - lane
     - OPEN, 28 pass
     - +1.4
     - -5.8 (1 endpoint, ``phy_valid`` to ``in_valid_reg``)
     - slack
   * - hub
     - OPEN, 28 pass
     - +5.4
     - -1.4 (4 endpoints, ``bank3_rdata`` to ``u_capture.bank_data``)
     - slack
   * - top
     - OPEN, 26 pass (its first run read FAIL, 25 pass, before the electrical row was listed)
     - +21.1
     - +19.6
     - electrical, routing, clocks, levels

On the top:

::

  fail slew/func/SS: 2 pins over; worst wire5252/A 0.3865 ns (at most 0.32), wire5253/A 0.3391 ns (at most 0.32)
  fail rules/Corner_Spacing/M4: 1 ... net2686 and partition_clock_trunk at 122.876 9.684 um
  fail slew/func/TT: 169 ps (at most 60), top_ack_reg/CLK; 7 of 1855 pins over

The two slew misses are the first repeaters of lane 2's ``scan_out[6]`` and ``scan_out[5]``, which stand near the top's south edge 95 um below the lane's pins, so the lane's output drivers drive about 120 um of wire; the ECO found no stronger driver, since the pins' drivers lie inside the partition. The short of r11 is gone, and clock slew fell from 23 pins (worst 186.2 ps) to 7 (169 ps). The 7 pins lie behind ``clkbuf_1_1_0_core_clk_regs``, which stands 62 um from the centre of its 10 loads; one of them is a clock gate, so the leaf move after the tree passed it by. The corner-spacing marker lies on ``partition_clock_trunk``, which the balance stage routed again while every other net held its wires.

Own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL in func SS: setup -9.6 ps (``reg_wdata[30]_reg`` to ``u_lane2/u_regs.request_data[30]_reg``); the pins spread over 11.8 ps against 5, and the top's port registers sit 324.2 ps after them against 350 +- 10. The lanes reach their port registers 344.0 to 347.1 ps after their pins (r11: 327.2 to 328.7) and the hub 345.8 ps. Hold passes at FF in both modes (r11: -1.1 ps), and func FF, shift SS and shift FF pass.
   * - ``make idle-power``
     - FAIL, 16.8% (5.37 of 31.90 mW) against 15% (r11: 17.2%); the lanes' tree buffers under no gate fell from 1.87 to 1.74 mW with the 20 chain buffers that the trim took out
   * - ``make vt-share``
     - PASS, SLVT 17.6% lane, 14.9% hub, 13.3% top
   * - ``make scan-shift-lane``, ``-hub``, ``-top``
     - PASS, 16, 24 and 100 chains
   * - ``make reset-xsim``
     - PASS, 11 outputs over 537 cycles
   * - ``make bank-latency``
     - PASS
   * - ``make check-floorplan-lane``, ``-hub``, ``-top``
     - PASS, 44, 49 and 142 items

The balance stage raised every partition pin to the latest one, about 20 ps above the arrival that the top's registers were balanced to, so the top's own port registers now sit 26 ps early against the pins. Its target must be the top registers' arrival less 350 ps, which needs the pins to move both ways.

A trial of the small delay-chain cells on the lane's placement (not in the flow) swapped its 62 BUFx16f chain buffers for BUFx2 and BUFx4 in SLVT and kept the tree stage's trim: the chains came out slower than the estimate of a like delay, the trim took 17 buffers out, and the skew rose from 41.9 to 72.1 ps at SS. The chains must be rebuilt to their delay, not swapped cell for cell.

Idle power
----------

``make idle-power`` now breaks each window down by level and by part of the clock network. On the r11 databases (``idle_power.tcl`` on the r11 activity files):

.. list-table:: Standard-cell power by part, run r11 netlists (mW)
   :header-rows: 1

   * - part
     - idle
     - full load
   * - clock buffers under no gate, lanes / hub / top
     - 1.87 / 1.18 / 1.01
     - 1.87 / 1.18 / 1.01
   * - clock buffers under a gate, all levels
     - 0.66
     - 11.44
   * - clock gates
     - 0.12
     - 0.67
   * - registers under a gate
     - 0.20
     - 5.90
   * - registers under no gate
     - 0.10
     - 0.10
   * - hold buffers
     - 0.01
     - 0.25
   * - logic
     - 0.37
     - 9.65
   * - total
     - 5.51
     - 32.06

The tree buffers under no gate draw 4.05 of the 5.51 mW at idle. Most of them are the tree builder's delay chains, which it builds of its root cell, BUFx16f: 62 in the lane and 98 in the hub in r11. A gate higher in the tree would not stop them, since they balance the gated branches against the free ones. The fix that follows from this is to build the chains of a small SLVT buffer, whose delay into one more stage is within about 1 ps of the BUFx16f stage's at SS, and to trim them again. It changes the tree stage of every level and was not built in this run; no gating architecture was changed, so no design review was held.

Surviving mutants
-----------------

The nine survivors of r11 were run again with a bench copy that records every top-level output on every cycle, over all twelve runs and a randomized register and traffic run with two seeds. No output differed on any cycle for any of them, and no bench check was added, since a check that passes under the mutant would not kill it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench cannot kill it
   * - lane 15, scan enable of ``u_datapath_gate`` inverted
     - every datapath register changes only on a condition already in ``datapath_enable``, so a free or gated clock gives the same state; it shows in idle power and in the netlist's scan shift
   * - lane 26, ``partition_reset`` constant in ``field_locked``
     - ``lane_field[15]`` differs only during reset and the cycle after, while ``lane_field_valid`` is 0
   * - lane 96, ``u_d102.reference_valid`` stuck at 1
     - equivalent: ``reference_valid`` is 0 only while ``run`` is 0, where the next state and ``lock_request`` are the same
   * - hub 30, ``lost != 32'hFFFF_FFFF`` stuck at 1
     - needs 2^32 lost entries
   * - hub 95, ``core_reset`` constant in ``reg_ack``
     - the stray acknowledge ends before the bridge first samples ``partition_ack`` after reset
   * - top 9, bit 24 of ``trigger_index``
     - needs a trigger after 2^24 captured words (16.8 million cycles)
   * - top 28, scan enable of ``u_lane3.u_bank_gate`` stuck at 1
     - lane 3's bank acts only on a request, which ``bank_wake`` precedes; it shows in idle power
   * - top 102, ``partition_reset`` constant in ``snapshot_take``
     - equivalent: the extra snapshot copies counters that were cleared on the edge before
   * - top 106, ``selected_full`` stuck at 0
     - differs only once a bin reaches FFFF_FFFEh

The scores stay at 93.3% (lane and top) and 96.7% (hub), 95%, 95% and 90% in control logic. The bench holds ``scan_en`` and ``test_mode`` low in every run, accesses only lane 1's ``LANE_CTRL`` right after core reset, and has no run at the saturation of ``LOG_LOST``, the histogram bins or ``CAPTURE_TRIGGER``.

Hand-off
--------

``make views`` checks that every level has its GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at SS and FF, and the constraints of both modes beside ``boundary.sdc``. ``make pin-tables`` writes ``doc/pin_orders.rst`` from the final DEFs (and refuses a missing file, a DEF without pins and a pin on no side, in ``make pin-tables-selftest``). ``make view-compare`` times the top on the partitions' views and flat, by interface. On the r11 databases the views read up to 41.0 ps more setup slack and 59.1 ps more hold slack than flat timing, and passed the register bus to lane 2 at +27.2 ps where flat timing failed it at -5.4 ps, so the check fails. On the r12 databases it fails again: the views read up to 70.5 ps more setup slack (the PHY ports at SS) and 61.1 ps more hold slack (hub to lane at SS) than flat timing, and pass the register bus to lane 2 at +21.1 ps where flat timing misses it by 9.6 ps. The views leave out the 5% derate on the partitions' own paths, the early output delays and the slew at the partition pins; ``doc/integration.rst`` lists them with the interface table.

Not run or not checked
----------------------

* ``make signoff`` from a clean checkout; the stages and checks above were started one by one.
* CI (``.ci/run`` on a clean clone, empty home) passed at commit 99d8022 in 15.5 minutes; the commits after it change documents and records only.
* The trim stage on the hub, the small-cell delay chains, and any change to the top's or the partitions' gating.
* ``duplicates`` on this run's changes lists the legalization block of ``flow/top_balance.tcl`` against ``flow/eco.tcl`` and the chain-buffer removal of ``flow/trim.tcl`` against the skew trim of ``flow/cts.tcl``. Both were left, since merging them changes the scripts that built this run's partitions.
