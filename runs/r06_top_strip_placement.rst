r06: top logic kept in the east strip
=====================================

The top's first global route (r05) overflowed because its placer had spread the top's cells over the channels and margins. In that placement 3,342 of the top's 6,118 placed cells lay outside the east strip, among them 97 timebase registers in the north margin and the register bridge on both sides of the hub. Their nets crossed the partitions: 279 top-only nets crossed a vertical cut through the middle of the hub, where the north and south margins are the only horizontal passage, and 363 crossed a cut through lanes 1 and 3.

Two changes followed. A soft placement blockage now covers the core west of the east strip, so the global placer keeps the top's logic in the strip and repair and clock buffers may still stand along the routes. The margins grow from 6 to 10 um, since they carry every horizontal route that crosses a partition, and the strip is sized for 35% utilization of the synthesized cells (14.3 um). The die is 288.1 x 215.2 um, an aspect ratio of 1.34.

The top's front half now runs on the partitions' placed abstracts, so it no longer waits for their routes. A trial clock tree and global route on those abstracts gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - top cells outside the strip after placement, buffers included
     - 3,342 of 6,118
     - 1,116 of 6,028 (211 registers)
   * - global route overflow
     - 29,650
     - 0
   * - global route wire length
     -
     - 203,607 um
   * - core_clk skew at the top's registers, SS
     - 124.8 ps
     - 91.2 ps, 38.2 ps after leaf balancing
   * - core_clk port registers from their mean, SS
     - 64 ps
     - 63.9 ps, 20.9 ps after leaf balancing

The soft blockage does not hold every cell: 210 register-bus registers were still pulled towards the partitions' pins, and the tree, whose root stands over the hub, clocked them up to 80 ps before the strip. A top-only step after the tree (``flow/clock_balance.tcl``) now gives each leaf net whose registers all lie early a delay buffer per round until its mean is within 15 ps of the port registers' mean. It delayed 30 leaf nets in three rounds.

The setup and hold figures of this trial are not meaningful. The placed abstracts carry no clock latency inside the partitions, so every path to a partition pin is short by about 350 ps (setup WNS -231.8 ps at SS, and 2,219 hold buffers at the tree). The top is judged again on the partitions' routed views.
