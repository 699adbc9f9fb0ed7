Tatting-BERT specification
==========================

Tatting-BERT is the four-lane DisplayPort 8b/10b compliance and bit-error-rate analyzer of the protocol analyzer ASIC. It takes one 10-bit symbol and a valid per lane in every ``core_clk`` cycle from the PHY elastic buffer, finds symbol alignment without a training sequence, decodes and checks every lane against the common compliance patterns, counts errors, deskews the lanes, captures a 64-bit four-lane word per cycle into 16 SRAMs and streams the capture out over AXI4-Stream. It is built in ASAP7 at 1.125 GHz. The ports and registers are specified in the interface chapter, and the review of this plan in the design review chapter.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells after synthesis
     - SRAMs
   * - lane partition
     - ``bert_lane``
     - ``u_lane0`` to ``u_lane3``
     - 16,492 each
     - four ``fakeram_256x64``, the capture bank
   * - hub partition
     - ``bert_hub``
     - ``u_hub``
     - 15,771
     - one ``fakeram_256x128``, the event log
   * - top
     - ``bert_top``
     -
     - 6,407
     -

The lane partition is placed four times, so the design holds about 88,000 cells, SRAMs not counted. The counts are those of run r24 with ``DESKEW_DEPTH`` at its maximum of 48. The plan estimated 19,000 cells for each lane, 19,000 for the hub and 9,000 for the top, about 104,000 in all, and the design came out smaller because synthesis folds most register enables into leaf clock gates instead of multiplexers and the top's readout buffer and register bridge are smaller than planned.

Data flow
---------

Throughput is one symbol per lane per cycle, 4.5 Gsym/s across the four lanes against the 3.24 Gsym/s of HBR3, with no back-pressure toward the PHY. The capture path writes one word every cycle while the readout drains another bank at one word per cycle.

Lane partition
~~~~~~~~~~~~~~

The lane samples the PHY word into its input register (E0) and keeps the previous valid word beside it, so that the 20-bit window holds every phase of the symbol that ends in the current word. Ten phase checkers look for 8b/10b code errors at every bit offset, and the alignment logic picks the lowest phase that stays free of code errors for ``ALIGN_RUN`` symbols. The main decoder decodes the selected phase with running disparity carried from symbol to symbol in the same cycle, and registers the byte, the K flag and the code and disparity errors (E1).

Eight checkers hunt in parallel until one locks. PRBS7, PRBS9, PRBS15, PRBS23 and PRBS31 run in either mode. The 80-bit custom checker runs in raw mode, where alignment is frozen and the checkers take the unaligned word. The DP scrambler and D10.2 checkers run on decoded bytes. Each PRBS checker is a Fibonacci LFSR that is loaded from the received bits while hunting and advanced by one symbol per cycle with a power of its transition matrix (T^10 raw, T^8 decoded). The bit order and register numbering follow the conventions section of "Analyseverfahren spart Rechenzeit: Polynome schneller auf Primitivität prüfen" (LSB first, register 1 newest). The compare result is registered at E2.

The statistics block counts symbols, bits checked, bit errors, code errors and disparity errors in 48-bit saturating counters, tracks bursts and fills a 16-bin burst-length histogram. It registers the lane field and the burst-start event at E3. The lane also holds capture bank N, four ``fakeram_256x64`` macros written and read only by the hub.

Hub partition
~~~~~~~~~~~~~

Each lane field enters a symbol queue of ``DESKEW_DEPTH`` entries, written on valid. Once every enabled queue holds a marker at its head, the hub pops one symbol from every enabled lane in each cycle in which all have one and assembles the 64-bit capture word, lane 0 in bits 15:0. The crossbar writes capture words into the filling bank and reads the draining bank in a ring of four banks, one per lane. The event log writes one 128-bit entry, the timebase and the capture word, in each cycle whose capture word holds a burst start.

``DESKEW_DEPTH`` is the sizing parameter of the design: 32 is planned and 16 to 48 is accepted. It sets the tolerated skew (``DESKEW_DEPTH - 1`` symbols) and leaves throughput unchanged. Its value is set at the first synthesis to bring the hub nearest its cell estimate.

Top
~~~

The top holds the AXI4-Lite slave on ``axi_clk``, the toggle handshake into ``core_clk``, the register bus to the five partitions, the readout buffer in front of ``m_axis``, the 64-bit timebase with its ``timebase_sync`` synchronizer, the trigger logic, the reset synchronizers and the scan and test control.

Latencies
---------

Latencies are counted in ``core_clk`` edges, from the edge named in the table to the edge that registers the result.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - stages
     - cycles
     - limit
   * - bank read
     - edge that registers the request in the hub's bank output register
     - lane input, SRAM, lane output, hub input
     - 4, identical for every bank
     - 8
   * - lane error to ``trig_out``
     - edge that samples the last bit of the erroneous aligned symbol (raw mode: the word holding the bad bit)
     - decode, check, lane event output, ``trig_out`` register
     - 4
     - 7

The trigger uses undeskewed time. Capture triggering, capture marking and the event log use deskewed time.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - mode
   * - ``core_clk``
     - ``core_clk``
     - 888.889 ps
     - func
   * - ``axi_clk``
     - ``axi_clk`` (top only)
     - 1777.778 ps
     - func
   * - ``scan_clk``
     - ``core_clk`` and ``axi_clk``
     - 10 ns
     - shift

``axi_clk`` is ``core_clk`` divided by two in the chip clock generator, with rising edges aligned with every other ``core_clk`` rising edge at the block boundary. The two clocks are timed as a synchronous pair, and no signal crosses between them as a one-cycle pulse. ``timebase_sync`` is asynchronous and enters through a two-stage synchronizer. ``trig_in`` is synchronous to ``core_clk``. Uncertainty is 27 ps for setup and 8 ps for hold on every clock. Derates are 5% early and late, and 10% on the SRAM instances, whose Liberty is a typical view only, so every figure on an SRAM path is an estimate.

Clock tree
~~~~~~~~~~

The top tree starts at ``core_clk`` above the hub. Every partition meets one common insertion-delay target from its clock pin to its port registers, and the top balances its own registers to the same arrival, so the partitions' port budgets add up in flat timing. The ``axi_clk`` tree is built to the ``core_clk`` arrival at the crossing registers. The SRAM clock pins are balanced against the registers that launch and capture their data.

Clock gating
~~~~~~~~~~~~

In each lane a gate high in the tree stops the datapath (decoders, checkers, counters and histogram) while the lane is disabled or has had no valid symbol for ``LANE_IDLE`` cycles, and a second gate stops the bank interface and SRAM clocks while the hub does not hold ``bank_wake``. A third gate stops the lane's configuration, clear, snapshot and status registers between register accesses. The request stage of the lane's register port stays on the ungated clock and opens this gate a cycle before the access acts, and the datapath's event pulses and the snapshot open it too. The hub gates each delay line with its lane, the capture write side while disarmed, the read side while idle and the event log while no event is pending. The hub's capture control, with its counts and flags, runs while capture is armed or requested, while words are unsent and for one edge after each of its pulses, and its registers stay readable while it is stopped. Leaf gates from synthesis (``ICGx1`` on register enables) come under these. The register files of the hub and the top sit on the ungated clock under leaf gates only. A gate opens from the ungated input valid, from a register access to its region decoded a cycle ahead, from reset, and at least two cycles before the first request to a bank. It closes only when no valid symbol is in flight in its pipeline or delay line.

The idle state (lanes idle, capture disarmed, registers polled over AXI4-Lite) must draw at most 15% of the full-load standard-cell power. Full load is the sustained workload: every lane valid every cycle with a locked checker and injected errors, capture armed and streaming out with ``m_axis_tready`` high.

Resets
------

Each clock domain has its own reset port, asserted asynchronously and released through a reset synchronizer in the top. Each synchronized reset passes two further flops without an asynchronous reset before any use, so that both of its edges are synchronous, and only that output crosses to the other domain, where it is timed as a synchronous path. The core reset is then pipelined to the partitions. All other registers use synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. Every high-level clock gate is held open while its domain's reset is asserted. The minimum reset lengths and the effect of each reset alone are given in the interface chapter.

Floorplan
---------

The hub sits in the middle of the die, so that all sixteen bank SRAMs are the same distance from the crossbar. The lanes stand two by two around it, lanes 0 and 2 west of the hub and lanes 1 and 3 east of it, each placed so that its bank faces the hub.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_lane0``
     - R0
     - north-west
   * - ``u_lane1``
     - MY
     - north-east
   * - ``u_lane2``
     - MX
     - south-west
   * - ``u_lane3``
     - R180
     - south-east
   * - ``u_hub``
     - R0
     - middle

Over a partition the top routes only on M7, which is vertical, so every horizontal top-level route runs in a channel or a margin. The lane's PHY input pins and its event output pins are on its north edge, which faces the north margin for lanes 0 and 1 and the south margin for lanes 2 and 3. The symbols come from the west edge along these margins, and the events run along them to the top logic strip at the east edge. That strip also holds the readout, which leaves the hub eastward through the channel between lanes 1 and 3, the trigger, the timebase and, at its north end, the AXI4-Lite port logic.

Inside a lane the four SRAMs stand in two columns of two against the hub-facing edge, the columns' pin edges facing a shared pin channel that holds the bank interface registers. Inside the hub the four delay lines sit in the quadrants next to their lanes, the crossbar in the middle and the event log SRAM on the east side with its pins facing the logic. The clock pin of each lane is at the middle of its hub-facing edge, and the hub's at the middle of its north edge.

First outline
~~~~~~~~~~~~~

The first outline is derived from the cell estimates and the starting utilization, 54% in the lane and 52% in the hub. A lane holds four 16.72 x 42 um SRAMs (2,809 um2) and about 2,100 um2 of cells, which at 54% gives about 96 x 94.5 um. The hub's 34 x 195 um holds its 16.72 x 84 um SRAM and its cells at 52%. With 6 um channels and margins and a 20 um east strip, the die is about 270 x 207 um, an aspect ratio of 1.30:1. Channels never exceed 12 um. The first synthesis put the hub's cells at 15,500 with ``DESKEW_DEPTH`` at 48, so the hub is 42.9 um wide at 52%, and the lane's 16,400 cells give 101.4 x 94.5 um at 54%. The top's first global route overflowed in the 6 um margins (run r05 of the run table), so the margins are now 10 um wide, while the channels stay at 6 um. The top's logic is kept in the east strip by a soft placement blockage over the rest of the core, and the strip is sized for 35% utilization of the synthesized cells, 14.3 um. The die in use is 288.1 x 215.2 um, an aspect ratio of 1.34:1 (run r06).

Power
-----

Partitions use M1 to M6 for signals and power: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The top routes signals on M1 to M7 and carries its mesh on M8 and M9, joined to the partitions' M6 pins by via stacks. Static IR drop is held to 3% per rail at 3 mW per SRAM, shared as 1% inside each partition and 2% in the top, fed at bump sites modelled over the die. SLVT is at most 35% of cells at every level.

Test
----

Every level has full scan with chains of at most 250 flops. Flops are swapped to ``SDFHx1`` after the floorplan and stitched by location after global placement. A chain never spans the ``core_clk`` and ``axi_clk`` trees and never ends on a synchronizer's first stage. Each partition's chains are brought to top ports: 16 per lane, 24 for the hub and 12 for the top, 100 in all. Clock gates are ``ICGx1`` with the test enable on ``scan_en``, and ``test_mode`` bypasses the reset synchronizers.

Verification
------------

The reference model (``model/``) is bit-exact at the level of symbols, fields and capture words, and is checked by its own tests against hand-worked cases from the 8b/10b tables and the LFSR article. The self-checking top-level testbench (``tb/``) is written from this specification and the interface chapter. Its runs and the review faults that they cover are listed in the design review chapter. The sustained workload run prints the readout throughput as ``FIGURE symbols_per_kcycle`` and gives the activity for power, and the trigger run prints ``FIGURE error_to_trigger_cycles``.
