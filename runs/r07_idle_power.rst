r07: idle power, cause and a gating change held back
====================================================

The idle-power script (``make idle-power``) measured 31.6% of full load (9.03 of 28.53 mW) on placed netlists of lane, hub and top, wires estimated from the placement and no clock tree, against the 15% limit. The per-instance power of every flop and clock gate in the idle window shows that the datapath and bank gates work (about 9,000 lane flops draw 0.03 mW together), and that 335 of about 18,100 flops are still clocked every cycle:

.. list-table::
   :header-rows: 1

   * - level and module
     - flops clocked
     - idle mW
     - cause
   * - top register bridge
     - 175 of 255
     - 3.67
     - ``partition_rdata_q`` (160) and ``partition_ack_q`` (5) are copies loaded every cycle
   * - lanes, register file (four lanes)
     - 40
     - 0.93
     - single-bit command pulses and sticky flags, below the four flops that synthesis needs for a leaf gate
   * - hub capture control
     - 49 of 897
     - 1.01
     - state flags, read-tag pipeline and bank requests on the ungated clock
   * - hub deskew and event log
     - 26
     - 0.54
     - copies loaded every cycle, pointers on the ungated clock
   * - leaf gates on the ungated clock (lanes, hub, top)
     - about 140 gates
     - 1.33
     - every gate's clock pin toggles while its enable is low

A change to eight RTL files (``r07_idle_power_gating.patch`` beside this record, against commit 10a6833) loads the bridge copies only on an acknowledge, puts each lane's register file behind a third high-level gate opened by the request stage a cycle ahead, gates the hub's capture control, and loads the deskew and log copies only on a change. No port changes. Measured the same way:

.. list-table::
   :header-rows: 1

   * - basis
     - before
     - after
   * - placed netlists, no clock tree (``make idle-power`` method)
     - 31.6% (9.03 of 28.53 mW)
     - 8.1% (1.75 of 21.66 mW)
   * - synthesized netlists, no wires
     - 20.8%
     - 5.1%

With the change the bench passes its 16 runs (symbols_per_kcycle 4000, error_to_trigger_cycles 4), coverage passes, and the reset simulation, bank-latency proof, scan-shift simulation of every level and the model tests pass. Mutation testing fails its bar: 24 of 30 mutants caught (80%, at least 85 required), with survivors in the lane's partition reset of ``lane_realign``, the hub's trigger index, the scrambler and PRBS checkers' clear, a clock gate's scan enable and the AXI reset synchronizer. The change is therefore held back until the bench catches those mutants, and the routed databases of r08 come from the RTL without it. Its timing (the new gates' enables, the lane's register ports behind a high-level gate) has not been run through layout.
