r10: gated RTL through routing, and an ECO that routes only what it changed
============================================================================

The idle-power gating of r07 went into the RTL (commit a93a920) together with bench checks that catch the mutants it had let through, and both partitions were built again by ``make`` from synthesis. The hub's first clock-tree run stopped at once:

::

  Error: cts.tcl, 204 invalid command name "NULL"

The hub's new capture-control gate made the tree builder put dummy loads on an SRAM's clock net, and the script traced through a buffer whose output drives nothing. It now skips such buffers (commit e8e17cd), and both partitions ran again from their clock trees.

.. list-table::
   :header-rows: 1

   * - stage
     - lane SS setup WNS / TNS (ps)
     - lane FF hold (ps)
     - hub SS setup WNS / TNS (ps)
     - hub FF hold (ps)
   * - global route (no overflow)
     - +1.1 / 0
     - -28.7
     - -6.3 / -8.5
     - -4.9
   * - detailed route (0 DRC markers)
     - +9.5 / 0
     - -32.4
     - +0.4 / 0
     - -5.3

Detailed routing took 45 minutes and 8.6 GB for the lane at 4 threads, and 81 minutes and 12.0 GB for the hub at 8 threads. At SS the lane's port registers sit at 342 ps after the ECO stage's extraction, the hub's at 386 ps in the global route's estimate, against the 350 ps target.

The lane's remaining hold misses are on its input ports (``phy_symbol`` to ``in_word``, ``reg_wdata`` to ``u_regs.request_data``). Their setup slack at SS is 20 to 48 ps, and the smallest delay cell adds about 72 ps there, so hold repair leaves them (RSZ-0064).

ECO stage
---------

The ECO of r08 took 40 minutes on the lane and failed on the hub. Its first iteration rerouted every net of the design. Experiments on the lane's routed database of r08 (69 hold buffers and one upsized gate, 144 changed nets) and on this run's databases gave:

.. list-table::
   :header-rows: 1

   * - variant
     - first iteration
     - end
   * - fresh global route (r08)
     - 14.5 min, 566 markers
     - 0 markers after 40 min on the lane; 1,294 on the hub
   * - routed database's guides kept
     - 14.5 min, 557 markers
     - stopped, no gain
   * - untouched nets held as special nets
     - 1.9 min, 101 markers
     - signal 11 in ``dbITerm::setAccessPoint`` as the router wrote its access points
   * - special nets, stored access points (``-no_pin_access``)
     - assertion in ``GuideProcessor::coverPins`` on the new cells
     - stopped
   * - special nets, ``pin_access`` run before
     - 12 min, 512 markers
     - stopped
   * - untouched nets as obstructions, their pins disconnected
     - lane (60 nets): 36 markers
     - lane: 0 markers in 4.4 min, but sign-off's routing check found one M2 corner spacing between a rerouted net and a held one
   * - obstructions, nets at markers released in further rounds
     - hub (149 nets): 22 markers after 8 iterations
     - hub: 57 and then 1,699 markers in rounds 2 and 3, since the router's second run in a session starts from its own state
   * - obstructions, neighbours along the repaired nets' guides rerouted too
     - lane 734 nets: 3,079; hub 3,496 nets: 9,022
     - lane: 1 corner spacing marker after 46 iterations (23 min); hub: 28 markers after 6 iterations, each stubborn iteration 7 min

The stage (commit of this record) now keeps the routed database's guides, estimates only changed nets from placement, holds every untouched net as obstructions with its pins disconnected, reroutes the repaired nets and the neighbours inside their global routes, and stops the router after its sixth iteration. A repair that leaves DRC markers is dropped, and the routed database passes unchanged with its misses. With that rule the lane's repair (60 nets, 1 corner spacing marker against an obstruction) was dropped, and the lane's final database is its detailed route.

Under the final rule the hub's repair (149 nets, 16 upsized drivers of slew misses, 3,347 neighbours) ended with 28 markers after its sixth iteration and 30 minutes, and was dropped as well. Both partitions' final databases are therefore their detailed routes. The stage did not run clean on any database here, so an ECO that stands is still to be shown. The router does not judge corner spacing against obstructions, and a database copied by the stage kept its old date, so that make ran the stage again on every call until make touched its outputs.

Partition sign-off
------------------

``signoff run`` ran in full on both partitions' final databases and was recorded (``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - hub
   * - checks passed
     - 26 of 27
     - 25 of 27
   * - setup WNS at SS (ps)
     - +9.5
     - -3.7 (9 endpoints, ``timebase`` to ``u_deskew.word_time``)
   * - hold WNS at FF (ps)
     - -30.6 (46 endpoints, input ports)
     - -2.0 (2 endpoints, ``reg_req`` to ``u_regs.req_q``)
   * - slew
     - pass
     - 16 pins over 320 ps, worst 393 ps
   * - insertion at the port registers, SS (ps)
     - 332
     - 365
   * - port registers from their mean (ps)
     - 29
     - 24
   * - utilization after routing
     - 58.8%
     - 64.9%
   * - power, IR drop
     - 27.7 mW, 0.31%
     - 12.3 mW, 0.55%
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Routing, DRC, LVS, equivalence, crossings, clocks and gate-level simulation pass at both. Gate-level simulation first failed at the lane from seeds 2 and 3 (``hub_capture.sv:362: Assertion failed in ... bank_read_latency`` at 4 ns), since the reset pulse was shorter than the property's four-cycle history. The property now also needs ``check_armed`` four cycles back (commit f10ddf0), written without an implication, which the formal reader rejected (commit 61f958a). The hub's netlist stayed the same. The scan-shift simulation flushed every chain of both final netlists, and the floorplan check passed both placements.

Top
---

The top's first global route on the partitions' final views missed setup by 259.5 ps at SS:

::

  u_lane2/reg_ack       500.3   746.4
  wire3590/Y            142.0   978.7
  _7745_/Y (OR5x2)       62.3  1139.4
  wire3724/Y            192.5  1416.3
  clone_1__7817_/ENA     64.5  1480.9   (clock at 1328.7)
  slack                        -259.5

The r07 gating loaded the bridge's 160 read-data flops on the raw acknowledge of any partition, so that acknowledge crossed the die to a clock gate that sits early in the tree. The data now loads while the bridge is busy (commit af6f86a), which still stops those flops between accesses. The same run showed that the top's leaf balancing of r06 had become harmful: the tree step alone gave 54.8 ps of skew and +3.6 ps of setup, and the balancing made them 177.4 ps and -66.9 ps by delaying 39 leaves by more than their gap. The top's post-tree step now only adds repeaters on nets over 100 um and repairs hold (commit 246a663). The reset copies for each partition (``partition_reset_copy``) are still merged into one register by synthesis despite their ``keep``, which cost 140 to 159 ps on the reset inputs of lanes 0 and 2 and the hub in that first global route.

With both changes the top ran through ``make`` on the partitions' final views (the LEFs equal to the placed abstracts):

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - core_clk skew at SS (ps)
   * - tree and repeaters
     - +2.5 / 0
     - +14.1
     - -0.7
     - 54.8
   * - global route (no overflow)
     - +12.1 / 0
     - +26.8
     - +5.7
     - 116.5
   * - detailed route (1 DRC marker)
     - +16.7 / 0
     - -10.2
     - -19.3
     - 107.0
   * - ECO (0 DRC markers)
     - +2.0 / 0
     - -1.1
     - -1.2
     - 121.9

Detailed routing took 61 minutes and 9.8 GB at 4 threads, and its stubborn iterations ran to the 48th on one M2 spacing marker between VSS and a delay net of the tree (``delaynet_31_core_clk``). The ECO repaired hold and slew on 52 nets, rerouted them with 697 neighbours in 12.3 minutes, ended with no markers and stood: it is the first repair of the stage that was kept. Eleven slew misses remain at partition pins and bridge registers that have no stronger cell. The figures of this table come from the flow's own extraction. At the route the top's port registers sat at 488 ps at SS, within 40.1 ps of their mean.

Own checks on the final netlists
--------------------------------

Flat timing (``make flat-timing``) read the final netlists of all three levels with their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - -28.9 (``reg_wdata[14]`` to ``u_lane2/u_regs.request_data[14]``)
     - -1.1
   * - func FF
     - +211.9
     - -12.6 (``u_lane3/reg_rdata[2]`` to the bridge)
   * - shift SS
     - +343.2
     - -5.2
   * - shift FF
     - +367.6
     - -12.6

Against r09 (-116.9 ps) the register bus to lane 2 gained 88 ps from the repeaters. The insertion items still fail: the lanes reach their port registers 330 to 332 ps after their clock pins and the hub 361 ps (350 +- 10 ps), and the partition clock pins spread over 23.0 ps (limit 5). The SLVT share is 16.9% at the lane, 13.6% at the hub and 14.4% at the top. The reset simulation, the bank-latency proof's cover task, the scan-shift simulation of lane and hub and the floorplan checks of lane and hub passed.

The top's full sign-off run on its final database (``signoff run signoff/bert_top.toml --record``) passed 20 checks, among them equivalence, crossings, exceptions, grid, macros, power, gate-level simulation, coverage and mutants (28 of 30). It failed on routing (11 corner spacing and end-of-line markers between rerouted and held nets, the limit of the held-wire ECO), on LVS and DRC, where lanes 1 to 3 appear away from their places in the GDS (``u_lane1 (bert_lane) is not at its place in the GDS``), so that the streaming of flipped partitions must be mended, on IR drop (``power.sources: ['M9', 15.0, 14.7] lies on no wire of VDD``), on slack (hold -1.2 ps), slew (11 pins) and clock slew (303.8 ps behind the bridge's read-data gate), and on structure, which now passes (``--only structure``) with the AXI port's constant and ignored bits listed. Idle power on the final netlists with extracted parasitics (``make idle-power``, every pin annotated) came to 17.8% of full load, 5.75 of 32.26 mW of standard-cell power, against 21.6% in r09 without the gating and the 15% limit. The placed estimate of r07 (8.1%) did not hold once the clock trees were built. The top's scan-shift simulation and floorplan check did not run this session.

RTL freeze
----------

The RTL is frozen at commit af6f86a, the bridge change above. Lane: die 101.628 x 94.500 um, core 101.088 x 93.960 um, 58.8% after routing. Hub: die 42.768 x 195.000 um, core 42.228 x 194.400 um, 64.9%. Top: die 288.414 x 215.190 um (1.34:1), core 287.874 x 214.650 um, 78.5% with the partitions counted as macros.

