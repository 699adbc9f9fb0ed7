r03: clock tree and global route of the lane and the hub
========================================================

The first clock trees were built on the lane and the hub with ``flow/cts.tcl`` (target 350 ps from the clock pin to the port registers at SS, SRAM clock pins hung on the register tree after the tree was built, two-corner repair). On the placement of commit a110582 the lane missed setup by 175 ps after the tree and by 197 ps after global routing, and every one of the worst paths ended at a clock-gate enable:

::

  Startpoint: core_reset (input port clocked by core_clk)
  Endpoint: u_datapath_gate.u_icg
    393.1  clock network delay (propagated)
    460.0  853.1 v input external delay
                   1097.1   data arrival time
  global_route   SS  setup WNS   -197.1 ps  TNS   -31100.3 ps

The reset arrived at the partition pin 460 ps after the mean clock arrival at the port registers and then went straight into the enable of the datapath gate, whose clock pin is high in the tree and sees the clock about 300 ps earlier than the registers do. The fix was in the RTL (commit f1f4a25): each partition registers ``core_reset`` at its boundary, so the reset port drives one flop and every gate enable starts at a register. The same stages on the placement of commit 2e88cb1:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - overflow
     - insertion at port registers, SS (ps)
     - skew, SS (ps)
   * - lane, before
     - global route
     - -197.1
     - -31,100
     - -23.6
     - 0
     -
     -
   * - lane
     - clock tree
     - +0.9
     - 0
     - -24.3
     -
     - 366.4
     - 49.8
   * - lane
     - global route
     - +4.7
     - 0
     - -19.8
     - 0
     -
     -
   * - hub
     - clock tree
     - +0.2
     - 0
     - -0.9
     -
     - 362.0
     - 52.5
   * - hub
     - global route
     - -4.6
     - -4.6
     - -6.8
     - 0
     -
     -

Global routing used 24% of the lane's routing resources and 34% of the hub's, with no overflow on any layer. The hub's remaining path runs from the ``reg_req`` pin into a leaf clock-gate enable, the gate opened by a register access a cycle ahead. The FF hold misses are left to the ECO stage after detailed routing. Both partitions' port registers sit about 15 ps above the 350 ps target and within 27 ps of their mean, inside the 44 ps (5% of the period) that sign-off allows.

The clock tree took 6 minutes on the lane and 3 on the hub at 4 threads, global routing 1 to 2 minutes. Detailed routing was started on both.
