r05: first clock tree and global route of the top
=================================================

The top was carried from its placement to global routing with the partitions as hard macros taken from their routed views (abstract, SS/TT/FF Liberty, GDS). The partition databases of this run were routed from the placement before the partition reset was registered at the boundary (r03), so their setup figures are not the current ones.

The clock tree put the five partition clock pins at 160.0 to 161.8 ps and the top's own registers at a mean of 515.9 ps against a target of 510.9 ps, but with 124.8 ps of skew, and the top's port registers lie 64 ps from their mean, over the 44 ps (5% of the period) that sign-off allows.

Global routing did not converge. After about 30 minutes of overflow iterations the run was stopped, and a diagnostic pass of five iterations ended with 29,650 overflowed edges:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow
   * - M2
     - 13,480
   * - M3
     - 8,214
   * - M4
     - 4,860
   * - M6
     - 1,795
   * - M7
     - 18 (2% used)

Nearly all of it lies over lanes 1 and 3 and over the hub, where the partitions use M1 to M6 and leave no capacity below M7. M7 is vertical, so every horizontal top-level route must run in a channel or a margin, and the 6 um channels and margins cannot carry the symbol buses, the register bus, the lane events and the readout. This is a floorplan and layer-plan fault, not a routing setting. The fixes to weigh are wider channels and margins (up to the 12 um the specification allows), a partition routing limit of M5 that leaves M6 free for horizontal top routes over the partitions, or both. The plan's layer assignment (partitions M1 to M6) would then change, which needs the review that the requirements ask for.

The ECO stage could not repair the routed partitions: the resizer stopped with RSZ-0074 (a net could not be rebuilt from its global routes) or crashed (signal 11 in setup repair), so the partitions were finished from their routed databases. No GDS or views of the top exist.
