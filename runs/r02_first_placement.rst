r02: first placement of every level
===================================

All three levels were built from a clean build folder with ``make -j3 all THREADS=4`` at commit 2e88cb1, through synthesis, floorplan, scan swap, power grid, global placement, scan stitch and detailed placement. The run took 3 minutes 20 seconds. Timing is at the SS corner with ideal clocks, the SDC's derates and 27 ps of setup uncertainty. The top was placed with the partitions as macros, timed through views written from the placed partitions.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - cells placed
     - WNS (ps)
     - TNS (ps)
     - scan chains
   * - lane
     - 101.41 x 94.50
     - 54.5%
     - 16,422 synthesized
     - +17.2
     - 0
     - 16 of 171 to 172 flops
   * - hub
     - 42.93 x 195.00
     - 52.5%
     - 15,504 synthesized
     - +27.9
     - 0
     - 24 of 218 to 219 flops
   * - top
     - 279.77 x 207.09
     - 83.0% with macros
     - 5,058 synthesized
     - +22.4
     - 0
     - 11 on core_clk and 1 on axi_clk

Every level meets the placement target (WNS no worse than -44 ps). An earlier placement of the top failed by 0.9 ps on ``core_reset_reg``, which drove all five partitions from one flop:

::

  Startpoint: u_reset.core_reset_reg
  Endpoint: u_lane2 (core_reset)
  slack (VIOLATED)  -0.9

The RTL was changed to give each partition its own last reset stage at the top and to register the reset at each partition boundary, so the reset tree starts inside the partition. The lane's worst path is now from that boundary register to the configuration registers (+17.2 ps). The top's aspect ratio is 1.35:1, against about 1.3:1 planned, because the hub is wider than planned (r01) and the lanes are 101 um wide. The east strip is about 10 um wide, half the planned 20 um, since the top has fewer cells than estimated.

Not checked in this run: clock tree, routing and IR drop. The top's view of the partitions has no clock tree, so its figures are estimates.

.. image:: ../doc/images/top_place.png
