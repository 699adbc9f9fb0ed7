Integration notes
=================

Tatting-BERT is integrated as three hardened levels. The lane partition ``bert_lane`` is placed four times, the hub partition ``bert_hub`` once, and the top ``bert_top`` instantiates the five partitions and owns the pins of the block. Behaviour at the ports is specified in the interface chapter.

Hand-off views
--------------

Each level is built in ``build/LEVEL/``, where ``LEVEL`` is ``lane``, ``hub`` or ``top``, and its views are written to ``build/LEVEL/views/``. ``make views`` builds every file of the table for all three levels. The sign-off configurations ``signoff/bert_LEVEL.toml`` read the synthesized netlist, the final database and the GDS by these names, and the top's configuration reads the partitions' abstracts, GDS and timing views as hardened macros.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``synth.v``
     - synthesized netlist, before scan insertion
   * - ``final.odb``, ``final.def``
     - routed and filled database
   * - ``final.gds``
     - layout
   * - ``views/DESIGN.v``
     - final netlist, with scan
   * - ``views/DESIGN_SS.spef``, ``views/DESIGN_FF.spef``
     - extracted parasitics
   * - ``views/DESIGN.lef``
     - abstract
   * - ``views/DESIGN_SS.lib``, ``views/DESIGN_TT.lib``, ``views/DESIGN_FF.lib``
     - timing views at the slow, typical and fast corners
   * - ``views/DESIGN.sdc``
     - constraints as written by the timer
   * - ``views/DESIGN.func.sdc``, ``views/DESIGN.shift.sdc``, ``views/boundary.sdc``
     - constraints of the functional and the shift mode, copied from ``constraints/`` with the boundary constraints that each reads from its own folder

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make views``
     - the files above for every level
   * - ``make pin-tables``
     - the pin tables of each level, written from its ``final.def`` into ``doc/pin_orders.rst`` (``make pin-tables-selftest`` gives it bad DEFs, which it must refuse)
   * - ``make handoff-figures RUN=NAME``
     - the figures of section Hand-off figures for run ``NAME``, written into ``doc/handoff_figures.rst`` from the files that ``make signoff`` leaves in ``build/`` (``make handoff-figures-selftest`` leaves out each file in turn, which it must refuse)
   * - ``make view-compare``
     - the worst slack of each interface between the levels, timed on the partitions' views and flat, in ``build/checks/view_compare/compare.txt``

The mode constraints also source ``sdc.tcl`` of the sign-off command for ``at_mean_arrival``, so they must be read where that command is installed.

The top's sign-off accepts a partition only when the partition's own run has passed on the same GDS, so the top reads the partition's ``final.gds`` itself. Each timing view is written in a session that has only its own corner loaded, because with several corners loaded the fast view gets the slow clock-to-output delays and hides hold misses at the top. The views are written from the functional SDC read with the Tcl variable ``abstract_views`` set to 1. That leaves out the driving cell of the clock port, which ``write_timing_model`` would otherwise add to every arc of the view (about 25 ps).

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the partitions by their Liberty views. ``make view-compare`` times the top once with its final netlist and parasitics and the partitions' SS and FF views, and once flat with the final netlists and parasitics of every level (the flat timing run), both in the functional mode. It lists the worst setup and hold slack of every interface between the levels at each corner and fails when a session cannot run or when the views meet a check that flat timing misses. An interface is named by the partition pins that its paths cross, and every data pin of a partition belongs to one interface.

The views leave out:

* the 5% derate on the partitions' own paths, because ``write_timing_model`` writes the arcs without it. The setup and hold constraints of the partitions' inputs are therefore optimistic. On ``reg_wdata[26]`` of the lane in run r11 the view's setup constraint is -142.8 ps, which the lane's own paths give without derates, against -118.8 ps with them. The top derates the clock-to-output delays of the views as cell delays.
* the early delays of the partitions' outputs. Each output has one clock-to-output arc, from its latest path, and the top uses it for hold too.
* the slew at the partitions' pins. The input constraints are single values, and the views are written with an ideal edge at the clock pin.
* the partitions' registers in the mean clock arrival from which the top's port budgets count. At SS in run r11 the mean was 494.5 ps on the views and 476.1 ps flat.
* every path inside a partition, and the shift mode, since the views are written from the functional constraints.
* slew and capacitance limits on the partitions' pins, which the top's SDC covers with its own 320 ps transition limit.
* SRAM timing beyond a typical view. The SRAM masters have a typical Liberty view only, derated by 10% at every corner, so every figure on a path through an SRAM, inside the views too, is an estimate.

The worst slack of each interface, flat and on the views, and the views' largest optimism are in the Flat timing part of the Hand-off figures section, from the run named there. The top's tree step repairs setup into the partitions with 30 ps more uncertainty for this reason, and the last round of its balance stage repairs them again on the routed database's extraction with 45 ps more, since the balance stage moves the launching registers' clock (in run r20 flat timing read the register bus and the reset into lane 2 at -3.8 ps where the views read about +30 ps). The partition boundaries are judged by flat timing, and the views serve for the top's own paths.

Hand-off figures
----------------

.. include:: handoff_figures.rst

Constraints
-----------

Every SDC is in ps and fF, the units of the ASAP7 libraries. It defines the mode's clocks and their uncertainty, sets the mode by case analysis, sources ``boundary.sdc`` from its own folder for derates, drivers and loads, and then sets the port budgets against the mean clock arrival at the registers. The SDC must be read in place, because it finds ``boundary.sdc`` beside itself.

.. list-table:: Clocks
   :header-rows: 1

   * - mode
     - clock
     - source ports
     - period
   * - func
     - ``core_clk``
     - ``core_clk``
     - 888.889 ps
   * - func
     - ``axi_clk`` (top only)
     - ``axi_clk``
     - 1777.778 ps
   * - shift
     - ``scan_clk``
     - ``core_clk``, and ``axi_clk`` at the top
     - 10,000 ps

``core_clk`` and ``axi_clk`` have aligned rising edges at the block boundary and are timed together as one synchronous pair, with no exception between them. Every clock has an uncertainty of 27 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early and late. The SRAM masters (``fakeram_256x64`` and ``fakeram_256x128``) have a typical view only and are derated by 10% early and late, so every figure on an SRAM path is an estimate.

.. list-table:: Case analysis
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode`` (top)
     - 0
     - 1
   * - ``core_rst_n``, ``axi_rst_n`` (top)
     - free
     - 1, held inactive by the tester

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF. ``core_rst_n`` and ``axi_rst_n`` enter at the asynchronous clear of their two-stage reset synchronizers, and ``timebase_sync`` enters a two-stage synchronizer. Each of these inputs has ``set_max_delay -ignore_clock_latency 400`` to its first stage and no hold or removal check. The bound keeps the wire short, and the synchronizer takes care of the timing. The reset bypass of ``test_mode`` is not timed, because the shift mode holds both resets and there is no capture mode.

The port budgets count from the mean clock arrival at the level's registers. ``at_mean_arrival`` from the sign-off procedures gives ``-clock`` alone before the clock tree is built, and adds the register nearest the mean as ``-reference_pin`` once ``clock_tree_built`` is set. The flow therefore reads the SDC again after clock tree synthesis, with ``clock_tree_built`` set to 1, before it repairs timing.

Clock insertion target
----------------------

Every partition meets one insertion delay of 350 ps at the slow corner, measured from its clock pin to the mean arrival at its port registers, within 10 ps. The top delivers ``core_clk`` to the five partition clock pins within 5 ps of each other and balances its own registers to the pins' arrival plus 350 ps. The ``axi_clk`` tree is built to the ``core_clk`` arrival at the crossing registers. Port registers of all levels then have the same arrival in flat timing, and the budgets below add up.

The target is set by the hub, whose clock pin is at the middle of its 195 um north edge and whose deepest registers sit in the south delay lines and the south bank ports. Its estimate uses stage delays timed at the slow corner with RVT cells:

.. list-table::
   :header-rows: 1

   * - stage
     - hub
     - lane
   * - trunk (``BUFx12f_ASAP7_75t_R`` on M5, 190 um in the hub, 100 um in the lane)
     - 126 ps
     - 60 ps
   * - high-level gate (``ICGx1_ASAP7_75t_R`` into one buffer)
     - 43 ps
     - 43 ps
   * - two levels of cluster buffers
     - 90 ps
     - 90 ps
   * - leaf gate from synthesis and its buffer
     - 90 ps
     - 90 ps
   * - total
     - 349 ps
     - 283 ps

The lane reaches the target with delay buffers in its trunk. Lowering the target would need a shorter hub trunk, which the clock pin's place does not allow. Each partition's run reports its measured insertion delay, and the flat timing run checks the arrivals against each other.

Clock network power
-------------------

The clock network of each level by part, as ``make LEVEL-clock-power STAGE=final`` reports it on run r21's final databases with their extraction, at TT with every clock net toggling at its clock's rate, so that a gate counts as open. The lane's rows are for one lane. Under no gate, the tree's delay chains are small SLVT stages in the partitions; the top keeps the tree builder's chains of BUFx16f (0.458 mW), which a later run can rebuild as in the partitions. The idle power by level and part, from the idle window of ``make idle-power``, is in the Power part of the Hand-off figures section.

.. list-table:: Clock network power by part at TT, each clock edge toggling, run r21 (mW; one lane)
   :header-rows: 1

   * - level
     - part
     - under a gate
     - under no gate
   * - lane
     - SRAM clock buffers
     - 0.054 (5 cells)
     - -
   * - lane
     - clock gates
     - 0.178 (73 cells)
     - 0.019 (6 cells)
   * - lane
     - clock input buffers
     - -
     - 0.012 (1 cell)
   * - lane
     - delay chains
     - 0.211 (29 cells)
     - 0.102 (25 cells)
   * - lane
     - dummy loads
     - 0.582 (245 cells)
     - 0.000 (1 cell)
   * - lane
     - leaf buffers
     - 1.352 (158 cells)
     - -
   * - lane
     - port delay stages
     - -
     - 0.007 (4 cells)
   * - lane
     - register branches
     - 0.034 (3 cells)
     - 0.013 (1 cell)
   * - lane
     - root and trunk
     - 3.333 (330 cells)
     - 0.091 (6 cells)
   * - hub
     - SRAM clock buffers
     - 0.017 (1 cell)
     - -
   * - hub
     - clock gates
     - 0.230 (220 cells)
     - 0.107 (37 cells)
   * - hub
     - clock input buffers
     - -
     - 0.012 (1 cell)
   * - hub
     - delay chains
     - 0.113 (16 cells)
     - 0.392 (62 cells)
   * - hub
     - dummy loads
     - 0.140 (342 cells)
     - 0.004 (2 cells)
   * - hub
     - leaf buffers
     - 0.047 (3 cells)
     - 0.105 (9 cells)
   * - hub
     - port delay stages
     - -
     - 0.004 (2 cells)
   * - hub
     - register branches
     - 0.024 (2 cells)
     - 0.013 (1 cell)
   * - hub
     - root and trunk
     - 2.979 (979 cells)
     - 0.105 (6 cells)
   * - top
     - clock gates
     - -
     - 0.113 (72 cells)
   * - top
     - clock input buffers
     - -
     - 0.013 (2 cells)
   * - top
     - clock net repair
     - -
     - 0.087 (6 cells)
   * - top
     - delay chains
     - -
     - 0.458 (35 cells)
   * - top
     - dummy loads
     - 0.068 (134 cells)
     - 0.016 (4 cells)
   * - top
     - leaf buffers
     - -
     - 0.214 (17 cells)
   * - top
     - partition trunk
     - -
     - 0.106 (16 cells)
   * - top
     - port delay stages
     - -
     - 0.039 (32 cells)
   * - top
     - register branches
     - -
     - 0.017 (2 cells)
   * - top
     - root and trunk
     - 1.103 (296 cells)
     - 0.212 (18 cells)
   * - lane
     - all clock buffers and gates
     - 5.744
     - 0.245
   * - hub
     - all clock buffers and gates
     - 3.549
     - 0.742
   * - top
     - all clock buffers and gates
     - 1.171
     - 1.276

Port budgets
------------

Method
~~~~~~

Every path between two levels starts and ends at a register and is split into four parts that together fill the period less the setup uncertainty, 861.9 ps:

* the driving level's share, from the mean clock arrival to its output pin,
* the top-level wire, with its repeaters,
* a skew reserve of 30 ps, which covers the 10 ps tolerance of each partition's insertion delay and the 5 ps tolerance of the top's pin arrivals on both ends,
* the receiving level's share, from its input pin to the register, setup included.

A partition's output delay is the sum of the three parts outside it (wire, skew reserve and receiving share), and its input delay the sum of the driving share, the wire and the skew reserve. A path that starts at a top port uses the top's port budget in place of the driving share. Every ``-min`` delay is zero, so each level repairs hold as if the data changed at the mean clock arrival itself.

Top-level wires
~~~~~~~~~~~~~~~

The wire estimates were made on the first outline of the specification. The table gives the outline in use (run r06 of the run table), whose margins are 10 um wide.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x (um)
     - y (um)
   * - ``u_lane0``
     - R0
     - 10.0 to 111.4
     - 110.5 to 205.0
   * - ``u_lane1``
     - MY
     - 166.4 to 267.8
     - 110.5 to 205.0
   * - ``u_lane2``
     - MX
     - 10.0 to 111.4
     - 10.0 to 104.5
   * - ``u_lane3``
     - R180
     - 166.4 to 267.8
     - 10.0 to 104.5
   * - ``u_hub``
     - R0
     - 117.5 to 160.4
     - 10.0 to 205.0
   * - east strip
     -
     - 273.8 to 288.1
     - 0 to 215.2

A top-level route costs 50 ps for the buffers at its two ends and 0.9 ps per um of length. The per-um figure comes from a chain of ``BUFx4_ASAP7_75t_R`` repeaters 100 um apart, timed at the slow corner with the platform's M4 resistance and capacitance (20 ohm and 0.19 fF per um) and the 5% derate, which gave 0.93 ps per um. ``BUFx12f_ASAP7_75t_R`` repeaters gave 0.43 ps per um, so the figure holds for any mid-size repeater. These estimates are replaced by the wire delays of the first top-level placement.

The top's registers that drive or receive partition ports (register bus, snapshot, trigger and readout buffer) stand in the middle third of the east strip. No route between them and a partition pin is then longer than about 300 um. The AXI4-Lite side of the register port stays at the strip's north end.

.. list-table:: Paths between levels (worst instance)
   :header-rows: 1

   * - path
     - route
     - length
     - wire estimate
     - driving share
     - receiving share
     - wire allowed
   * - PHY port to lane input register
     - west edge along the north margin to the PHY pins of ``u_lane1``
     - 250 um
     - 275 ps
     - 320 ps (top budget)
     - 202 ps
     - 310 ps
   * - ``lane_trigger`` to top ``trig_out`` register
     - north edge of ``u_lane0`` to the strip
     - 260 um
     - 284 ps
     - 252 ps
     - 120 ps
     - 460 ps
   * - top register bus and snapshot to partition
     - strip to the register pins of ``u_lane2``
     - 300 um
     - 320 ps
     - 150 ps
     - 252 ps
     - 430 ps
   * - partition register response to top
     - register pins of ``u_lane2`` to the strip
     - 300 um
     - 320 ps
     - 252 ps
     - 150 ps
     - 430 ps
   * - top reset pipeline to partition
     - strip to the reset pin of ``u_lane2``, first in its register pin row facing the south margin
     - 310 um
     - 330 ps
     - 150 ps
     - 252 ps
     - 430 ps
   * - hub bank request to lane, lane read data and lane field to hub
     - across the 6 um channel, and around the hub's corner for the field
     - 50 um
     - 95 ps
     - 352 ps
     - 352 ps
     - 128 ps
   * - timebase, trigger and readout ready to hub, hub readout to top
     - strip to the hub's north edge along the margin, and to its east edge through the channel between lanes 1 and 3
     - 175 um
     - 208 ps
     - 150 ps (top), 252 ps (hub)
     - 252 ps (hub), 150 ps (top)
     - 430 ps
   * - top scan port to partition chain, in the functional mode
     - south edge to the scan pins of ``u_lane0``, over ``u_lane2`` on M7
     - 115 um
     - 154 ps
     - 100 ps (top budget)
     - 352 ps
     - 380 ps

``core_reset`` has the register bus's shares, because both partitions register it at the boundary into one flop, from which their own reset trees start. The top's ``partition_reset_copy`` registers stand in the east strip with its other port registers, so a reset route is as long as a register bus route. The lane's PHY share is the smallest, because ``phy_symbol`` and ``phy_valid`` go only to the input register.

Budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the budgets of ``signoff/bert_lane.toml`` and ``signoff/bert_hub.toml`` and of the partitions' SDC, against the mean arrival at the partition's own port registers. The minimum delay is zero on every port.

.. list-table:: Functional mode
   :header-rows: 1

   * - level
     - ports
     - direction
     - maximum delay
   * - lane
     - ``phy_symbol``, ``phy_valid``
     - in
     - 660 ps
   * - lane, hub
     - ``core_reset``
     - in
     - 610 ps
   * - lane, hub
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, and ``snapshot`` in the lane
     - in
     - 610 ps
   * - lane, hub
     - ``reg_rdata``, ``reg_ack``
     - out
     - 610 ps
   * - lane
     - ``lane_trigger``
     - out
     - 610 ps
   * - lane
     - ``bank_wake``, ``bank_req``, ``bank_write``, ``bank_addr``, ``bank_wdata``
     - in
     - 510 ps
   * - lane
     - ``bank_rdata``, ``lane_field``, ``lane_field_valid``, ``lane_marker``, ``lane_realign``
     - out
     - 510 ps
   * - hub
     - ``laneN_field``, ``laneN_field_valid``, ``laneN_marker``, ``laneN_realign``, ``bankN_rdata``
     - in
     - 510 ps
   * - hub
     - ``bankN_wake``, ``bankN_req``, ``bankN_write``, ``bankN_addr``, ``bankN_wdata``
     - out
     - 510 ps
   * - hub
     - ``timebase``, ``trigger_in``, ``readout_ready``
     - in
     - 610 ps
   * - hub
     - ``readout_data``, ``readout_valid``, ``readout_last``
     - out
     - 610 ps
   * - lane, hub
     - ``scan_in``
     - in
     - 510 ps
   * - lane, hub
     - ``scan_out``
     - out
     - 510 ps

The scan ports carry no data in the functional mode. They keep a budget there so that every endpoint stays constrained without an exception, since the scan flop's scan input is timed whatever its enable.

In the shift mode every port of a partition has 5,400 ps each way against ``scan_clk``. Two such budgets leave 4,573 ps to each partition and 827 ps to the wire and skew reserve between two levels, out of the 9,973 ps of the shift period.

Budgets of the top
~~~~~~~~~~~~~~~~~~

The functional budgets of the top are those of the specification. The top's scan ports and, in the shift mode, all of its ports are set here.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``phy_laneN_symbol``, ``phy_laneN_valid``
     - ``core_clk``
     - 320 ps in
     - 2,000 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - ``core_clk``
     - 440 ps each way
     - 2,000 ps
   * - ``trig_in``, ``trig_out``
     - ``core_clk``
     - 480 ps each way
     - 2,000 ps
   * - ``s_axil_*``
     - ``axi_clk``
     - 800 ps each way
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``, ``scan_clk`` in shift
     - 100 ps each way
     - 2,000 ps
   * - ``core_rst_n``, ``axi_rst_n``, ``timebase_sync``
     - none
     - 400 ps bound to the synchronizer
     - ``timebase_sync`` bounded, resets held

Pin orders
----------

Pins are listed along each edge in the partition's own orientation (R0), from west to east on horizontal edges and from south to north on vertical edges. Buses run least significant bit first unless marked MSB first, and two buses interleaved bit by bit begin with the first named. The mirrored lanes reverse the order in die coordinates. The pins of a row are spread evenly over the tracks of its span. The tables are written from the final DEF of each level by ``make pin-tables``.

Lane partition
~~~~~~~~~~~~~~

.. include:: pin_orders.rst
   :start-after: .. pins of bert_lane
   :end-before: .. end of bert_lane

On the north edge the PHY pins take the west quarter of the logic, the register bus runs from 0.3 of the logic width to the SRAM columns, and the events stand above the SRAM columns. The scan pins stand on the south edge under the logic. On the east edge, which faces the hub, the write data takes the south half and the rest of the bank port the north half below the logic band, with ``core_clk`` in the middle. The register bus and the events face the north margin of lanes 0 and 1 and the south margin of lanes 2 and 3, where they run to the east strip. The lane field leaves at the corner next to the hub.

Hub partition
~~~~~~~~~~~~~

.. include:: pin_orders.rst
   :start-after: .. pins of bert_hub
   :end-before: .. end of bert_hub

The register bus takes the west half of the north edge and the trigger and the timebase the east half, with ``core_clk`` in the middle. Each hub pin stands straight across the channel from the lane pin that it joins, so the groups of lanes 0 and 1 keep the lane's order and the groups of lanes 2 and 3, whose lanes are mirrored about the x axis, run in reverse. The readout pins face the channel between lanes 1 and 3.

Top
~~~

.. include:: pin_orders.rst
   :start-after: .. pins of bert_top
   :end-before: .. end of bert_top

The PHY pins of each lane face the lane across the west margin, with lane 0 northmost. The clocks, resets and ``timebase_sync`` stand on the north edge above the hub, and the AXI4-Lite port at its east end. The AXI4-Stream port and the triggers face the channel between lanes 1 and 3 on the east edge. The test controls and every scan chain stand on the south edge, in the order of lane 0, lane 2, the hub, lane 1, lane 3 and the top.

Supply feed
-----------

The top carries its supply mesh on M8 and M9 and is fed at modelled bump sites on M9, each a 16 um pad over the middle of an M9 strap of its own rail. The sites stand in 14 columns and five rows. VDD columns stand at x = 7.47 um and every 43.2 um after it, VSS columns at x = 25.87 um and every 43.2 um after it, so the rails alternate, and the rows stand at y = 20.7 um and every 41.4 um after it, 70 sites in all on the 288.4 by 215.2 um die. The sign-off configuration feeds each site at three points on its strap, at its centre and 6 um to either side.

The partitions are fed through their M6 supply pins. Static IR drop is shared as 1% inside each partition and 2% in the top, with 3 mW for each SRAM.

Integrator's part
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - what the block assumes
   * - clocks
     - ``core_clk`` at 888.889 ps and ``axi_clk`` at twice that period, with aligned rising edges at the block's pins, timed as one synchronous pair. Skew between the two pins and jitter must fit in the 27 ps setup and 8 ps hold uncertainty of the constraints. Each clock pin is driven like ``BUFx2_ASAP7_75t_R``.
   * - resets
     - ``core_rst_n`` and ``axi_rst_n`` are asserted asynchronously, in any order, and held low for at least 24 ``core_clk`` and 16 ``axi_clk`` cycles with both clocks running. They are released synchronously inside the block.
   * - functional use
     - ``scan_en`` and ``test_mode`` tied or driven low.
   * - test
     - ``test_mode`` high, both resets held high by the tester, ``scan_en`` high to shift at up to a 10 ns period on ``core_clk`` and ``axi_clk``, 100 chains of at most 219 flops from ``scan_in[99:0]`` to ``scan_out[99:0]``. There is no capture mode and no test compression.
   * - port timing
     - the budgets of the top in section Budgets of the top, counted from the mean clock arrival at the top's port registers, with every input driven like ``BUFx2_ASAP7_75t_R`` and 10 fF on every output.
   * - supply
     - VDD and VSS delivered on M9 at the bump sites of section Supply feed, or the static IR drop analysis repeated for the chip's own bumps, since the 2% of the top was measured with those sites.
