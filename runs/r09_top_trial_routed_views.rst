r09: top clock tree and global route on the lane's routed views
===============================================================

The top's back half was tried outside ``make`` on its placement of r06, with the lane's final views and views written from the hub's routed database before its ECO (the LEF of both equals the placed abstract that the top was placed on). It decided the top's slew limit and its repair options.

The partition clock pins arrived at about 164 ps at SS, so the top's registers were built to 514.2 ps. Leaf balancing (``flow/clock_balance.tcl``) delayed 30 leaf nets in three rounds and brought the core_clk skew at the top's registers from 91.2 to 38.2 ps and the port registers from 63.9 to 20.9 ps of their mean. axi_clk stayed within 10.8 ps.

Global routing had no overflow, but setup missed by 101.5 ps at SS on the register bus:

::

  reg_wdata[22]_reg/QN   83.1   662.9
  wire2858/Y             49.1   733.2   (BUFx16f, 90 fF)
  u_lane2/reg_wdata[22] 586.2  1319.4   slew 1766 ps
  slack                         -101.5

The partitions' timing views set no slew limit on their pins, so neither electrical nor setup repair buffered the nets to them, and setup repair had taken out repeaters (RSZ-0059, 9 removed). A design-wide 320 ps limit in the top's constraints made repair buffer 194 nets, and setup came to -12.9 ps. Setup repair at the top now also keeps its repeaters (``-skip_buffer_removal``), which left -26.6 ps and some partition pins still at 590 to 670 ps of slew after the incremental global route. Those nets need repeaters along their routed length, which the next run must give them (a wire-length limit for the top's repair, or repeaters placed along the margins). A first detailed route of the trial was stopped to leave the cores to the sign-off runs, and a second one, on the global route with the kept repeaters, ran through (below).

.. list-table::
   :header-rows: 1

   * - variant
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
     - slew repairs at global route
   * - r06 flow
     - -101.5 / -118.4
     - +10.1
     - 75 nets
   * - 320 ps limit on every pin
     - -12.9 / -12.9
     - +10.1
     - 194 nets
   * - and repeaters kept in setup repair
     - -26.6 / -55.5
     - +10.1
     - 194 nets

The flat timing script ran on the lane's final netlist and SPEF, the hub's routed netlist and SPEF before its ECO, and the top's trial clock tree of this record with placement estimates (the clock tree predates the slew limit). The figures are estimates:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - verdict
   * - func SS
     - -237.6 (``reg_wdata[26]`` to ``u_lane2``)
     - -6.5 (``u_lane1/reg_rdata[20]`` to the bridge)
     - FAIL, also insertion
   * - func FF
     - +102.3
     - +8.0
     - PASS
   * - shift SS
     - +328.3
     - -6.5
     - FAIL
   * - shift FF
     - +364.0
     - +8.0
     - PASS

The lanes reach their port registers 337.6 to 339.9 ps after their clock pins, just outside the 350 +- 10 ps target, and the top's partition clock pins spread over 14.0 ps against 5.

The idle-power script ran on the same inputs. The gate-level bench read out 2,513 words in the workload window and none in the idle window, every pin was annotated, and the standard cells drew 7.02 mW idle against 32.53 mW at full load, a ratio of 21.6% against the 15% limit (estimate, the top's wires from its placement). The placed estimate of r07 was 31.3%; the clock trees raised full load more than idle.

The trial's detailed route took 42 minutes and 10.2 GB at 4 threads and ended with no DRC markers, at +5.7 ps setup and -10.1 ps hold at SS and -2.5 ps hold at FF, with its own extraction. The extracted clock came out faster than the flow's estimate: the top's core_clk registers moved from a mean of 547 ps at global route to 469 ps, with 57 ps of skew and the port registers within 36 ps of their mean. The picture is ``doc/images/top_route_trial.png``. The trial was finished (fill) and its views written, and flat timing ran again, now with extracted parasitics at every level (the hub's before its ECO):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - -116.9 (``reg_wdata[2]`` to ``u_lane2``)
     - -9.0
   * - func FF
     - +178.0
     - -2.5
   * - shift SS
     - +325.5
     - -9.0
   * - shift FF
     - +362.8
     - -2.5

The insertion items fail too: the top's port registers sit 327.5 ps after the partition clock pins (350 +- 10 ps), the partition clock pins spread over 28.2 ps, and the lanes reach their port registers 337 to 340 ps after their pins. The top's clock tree must be built to the extracted arrival, and the register bus to lanes 0 and 2 needs repeaters along its length.
