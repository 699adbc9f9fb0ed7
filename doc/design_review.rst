Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each fault below was shown with a concrete failing case. The plan was fixed as the table states, and each row names the bench run (``+test=NAME`` of the top-level testbench) or the script that covers it. A second reading of the plan, made later against the requirements alone, added the cases S1 to S6.

Faults of the first review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After ``core_rst_n`` with lanes disabled and capture disarmed, every large clock gate is closed, so synchronous resets never reach the capture pointers, log pointer, checker lock and counters.
     - high
     - Every high-level gate is held open while its domain's reset is asserted. The minimum ``core_rst_n`` length covers the synchronizer, the assertion stages, the reset pipeline, one gate latency and the deepest pipeline.
     - ``gating`` (reset at minimum length with lanes disabled and capture disarmed, then capture and counters from the first cycle), four-state reset simulation (``make reset-xsim``)
   * - R2
     - Register accesses to gated regions act on a stopped clock, a log read returns a stale entry, and the first symbol after idle is lost when the gate wakes from a registered idle flag.
     - high
     - Configuration, clear, snapshot and status registers are on the ungated clock. Gates open from a register access decoded a cycle ahead and from the ungated input valid.
     - ``gating``, ``event_log`` (log read while idle), ``registers`` (clear and configure while idle)
   * - R3
     - A gate closing on an idle time-out freezes valid symbols in a delay line, and a bank gate opening with its first read request misses word 0.
     - high
     - A gate closes only with no valid symbol in flight, a woken delay line is empty, and a bank gate opens at least two cycles before its first request.
     - ``gating`` (capture across a link drop and a wake), ``capture`` (several banks drained after idle, every word checked)
   * - R4
     - A request held for one ``axi_clk`` cycle is seen on two ``core_clk`` edges, and a one-cycle response on an aligned edge is missed, so pops act twice and reads hang.
     - high
     - Every crossing is a level held until acknowledged (toggle request and acknowledge).
     - ``registers`` (responses in both ``core_clk`` phases, pop and write-one-to-clear registers acting once)
   * - R5
     - The AXI4-Lite port accepts writes during ``core_rst_n`` and loses them, a read in flight at core reset never completes, and a short ``axi_rst_n`` lets a stale response complete a new read.
     - high
     - The synchronized core reset reaches the AXI side as a timed path. During core reset the port accepts nothing, accepted accesses complete with SLVERR, either reset clears the request state on both sides, and ``axi_rst_n`` has a minimum length of one register-bus round trip.
     - ``resets`` (each reset alone in mid-traffic, an access in the first cycle after each reset, both resets at minimum length from a random start in every cycle of a register transfer)
   * - R6
     - Raw PRBS7 and the raw custom pattern never hold alignment, and D10.2 decodes as D21.5 at odd phases, so a byte checker locks on half the links.
     - high
     - Raw-mode checkers take the unaligned word, alignment is frozen in raw mode and code and disparity errors are kept out of bursts, log and trigger. The D10.2 checker accepts either polarity, and the custom checker searches the 80 rotations.
     - ``checkers_raw``, ``alignment`` (D10.2 at odd and even phases)
   * - R7
     - The trigger latency had no reference edge, and with gapped valid the planned stages measure 8 to 13 cycles.
     - medium
     - Latency counts from the edge that samples the last bit of the erroneous aligned symbol. Every phase ends inside the current word, and lane events go straight to the top trigger register, four stages against the limit of seven.
     - ``trigger_latency`` (figure ``error_to_trigger_cycles`` at several phases with gapped valid, held to the limit by the top's sign-off goal)
   * - R8
     - The trigger and timestamps use undeskewed time while capture uses deskewed time, so a capture that stops soon after the trigger loses the symbol that caused it.
     - medium
     - Error flags travel through the delay lines in the lane field, so capture triggering and log entries use deskewed time, and ``trig_out`` stays undelayed. Taps are readable, and the interface specification states each time base.
     - ``deskew`` (triggered capture at maximum skew with the erroneous symbol at its specified position)
   * - R9
     - The single-port SRAMs have no stated outcome where writer and reader meet, four lanes contend for the event-log port, and the kit model ORs a rewrite into the old word.
     - medium
     - Overrun stops the writer with a sticky flag, a dropped-word count and ``tlast`` on the last good word. A partial bank is drained at disarm. The log writes one shared entry per cycle behind a queue with a lost-event counter, and pops use the port only in a cycle with no write. The SRAM models overwrite.
     - ``capture`` (back-pressure to overrun and recovery, disarm with a partial bank), ``event_log`` (bursts on four lanes in one cycle), ``workload`` (ring wrap)
   * - R10
     - 48-bit counters and multi-word settings tear through the 32-bit port, and counters read over hundreds of cycles never give one BER.
     - medium
     - One snapshot copies every counter and bin of all lanes at one edge, counters saturate with a sticky flag, a preset reaches the carries, and the 80-bit pattern takes effect on a commit write.
     - ``registers`` (snapshot during traffic, preset near the 2^32 and 2^48 carries), ``checkers_raw`` (pattern change under traffic)
   * - R11
     - The SRAMs have only a typical view, so a 5% derate on them fails the constraint check.
     - medium
     - 10% derates on the SRAM instances, found by master name. Figures on SRAM paths are estimates.
     - ``signoff run --early`` on every level in CI, and the full timing runs
   * - R12
     - Equal trunks to the partition clock pins do not give equal arrival at the port registers, so a hub-to-lane bank path fails in flat timing while both partitions pass.
     - medium
     - One common insertion target from clock pin to port registers for every partition, the top balanced to it, ``axi_clk`` built to the ``core_clk`` arrival at the crossing registers, and the hub's clock pin at the middle of its north edge.
     - flat timing across the levels (``make flat-timing``), which also measures each partition's insertion delay against the target. It has run only on placed databases so far and is listed as open in the pending list

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - id
     - case
     - outcome
     - change
     - covered by
   * - S1
     - Delay lines with fixed taps pair the wrong symbols once valid has gaps, because a skew of three symbols spans four or five cycles.
     - fixed
     - Each delay line is a symbol queue written on valid. After marker alignment a word is formed only when every enabled queue holds a symbol. A stopped lane leads to overflow and realignment.
     - ``deskew`` (independent gaps per lane, maximum skew)
   * - S2
     - A dead lane sending 10'h000 gives every Fibonacci checker an all-zero state, which predicts zeros and locks on a perfect link.
     - fixed
     - No LFSR checker locks with an all-zero state, and the custom checker does not lock before a pattern is committed.
     - ``checkers_raw`` and ``checkers_decoded`` (constant zero in both modes)
   * - S3
     - A reset synchronizer output that asserts asynchronously reaches live registers of the other domain, so one register clears and its neighbour does not and the bus hangs.
     - fixed
     - Each synchronized reset passes two further flops without asynchronous reset before any use, and only that output crosses. The minimum reset lengths include these stages.
     - ``resets`` (resets at minimum length in every cycle of a transfer), crossing check of the sign-off run
   * - S4
     - A locked checker never recovers from a bit slip that makes alignment skip a symbol.
     - fixed
     - Lock is dropped on realignment and at a programmable error density, the checkers reseed, and lock losses are counted. The deskew realigns after a lane realigns.
     - ``alignment`` (slips in both directions)
   * - S5
     - The DP scrambler checker compares K symbols as data and ignores SR, so a clean DisplayPort stream counts errors.
     - fixed
     - The checker receives the K flag. K symbols advance the scrambler without comparison, and SR loads FFFFh.
     - ``checkers_decoded`` (stream with BS and SR)
   * - S6
     - A capture whose length is a multiple of 1,024 words never sends ``tlast``, because the full bank has drained before the disarm.
     - fixed
     - The newest captured word is held back until another word is written or the capture ends, so the last word always carries ``tlast``.
     - ``capture`` (lengths 1,023, 1,024 and 1,025)

Changes found by layout runs
----------------------------

The change below came from a run, not from a review. It keeps the requirements' channel limit and layer assignment, and it has not yet had the independent review that the requirements ask for a change of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Over a partition the top can route only on M7, which is vertical. With 6 um margins and the top's logic spread over the channels and margins by the placer, 279 top nets crossed the hub from side to side and the top's global route ended with 29,650 overflowed edges (run r05).
     - high
     - The margins are 10 um wide and the channels stay at 6 um. A soft placement blockage keeps the top's logic in the east strip, and repair and clock buffers may still stand along the routes.
     - run r06 (no overflow at global route), ``make check-floorplan-top`` (margins, channels)
