r04: first detailed route of the lane
=====================================

The lane of r03 was routed in detail with ``flow/detail_route.tcl`` at 4 threads. The run took 87 minutes and 8.4 GB, and stopped after its 64 iterations with two markers left:

::

  violation type: Metal Spacing
    srcs: inst:u_bank.g_ram\[2\].u_sram.u_ram net:u_bank.g_ram\[3\].u_sram.rdata\[0\]
    bbox = (84.4220, 42.2880) - (84.4460, 42.3360) on Layer M4
  violation type: Metal Spacing
    srcs: inst:u_bank.g_ram\[0\].u_sram.u_ram net:u_bank.g_ram\[1\].u_sram.rdata\[0\]
    bbox = (68.1980, 42.2880) - (68.2220, 42.3360) on Layer M4

Both markers sit where the two SRAMs of a column abut. The upper SRAM's lowest pin (``rd_out[0]``, 0.048 um above its bottom edge) is reached on M4 right against the top edge of the SRAM below, and no route to it keeps the M4 spacing. The floorplan was changed to lift the upper row of SRAMs by 0.96 um (20 M4 pitches), which moves that pin away from the lower macro and costs about one row of the logic band. The lane's front half with the new floorplan passes the floorplan and scan check (44 items), and has not yet been routed.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
     - DRC markers
   * - global route (r03)
     - +4.7
     - +1.7
     - +100.7
     - -19.8
     -
   * - detailed route
     - +18.1
     - -5.7
     - +108.6
     - -22.7
     - 2

The worst setup paths after routing are the PHY and register-bus inputs (``phy_symbol[5]`` to ``in_word[5]_reg``, +18.1 ps). The hold misses were to be mended by the ECO stage, which read the routed database and its SPEF and then stopped with a segmentation fault (exit 139) after warnings that SPEF pins of the SRAM clock nets (``sram_clock_2:12``) were not found in the database. The ECO stage, fill, GDS and views have therefore not run on any level. The flow scripts of this run were those of the working tree at the start of the clock tree, which the commit that added the back half of the flow contains with later changes.
