Interface
=========

Tatting-BERT is seen from outside through five interfaces: the four PHY lanes, the AXI4-Stream readout, the trigger pins, the AXI4-Lite register port and the test pins. This chapter states what each port does and what every register holds, so that the block can be verified from it alone. Internal partition ports are given at the end for integration.

Conventions
-----------

Times are counted in ``core_clk`` cycles unless stated otherwise. An edge named E0, E1 and so on is a rising ``core_clk`` edge, counted from E0. A symbol is one 10-bit word presented on a lane with its valid high. Bit 0 of a symbol is the first bit on the wire, because DisplayPort sends LSB first. A register field marked RW reads back what was written, RO is read only, W is a command that reads as zero, and W1C clears the bits written with one. Reset values are given in the register tables. Undefined register addresses, and bits outside the listed fields, read as zero and ignore writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.125 GHz core clock. Every lane, hub and readout register runs on it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released synchronously inside the block.
   * - ``axi_clk``
     - in
     - 562.5 MHz register clock, ``core_clk`` divided by two, rising edges aligned with every other ``core_clk`` rising edge.
   * - ``axi_rst_n``
     - in
     - Register-port reset, active low, asserted asynchronously and released synchronously inside the block.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles
     - two synchronizer stages, two assertion stages, two reset pipeline stages to the partitions, one clock-gate latency, and the deepest pipeline cleared by a synchronous reset (the lane pipeline from input register to event output, four stages), rounded up with margin for the register-bus response path
   * - ``axi_rst_n``
     - 16 ``axi_clk`` cycles
     - one register-bus round trip (request toggle into the core domain, partition response, acknowledge toggle back) plus the two synchronizer and two assertion stages

What each reset does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every ``core_clk`` register returns to its reset value: configuration, counters, histograms, alignment and lock, delay lines (empty), capture (disarmed, banks empty), event log (empty), readout buffer (empty), timebase (zero). ``m_axis_tvalid`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls until the reset has been released. From the fourth ``core_clk`` edge after ``core_rst_n`` falls until the core side is out of reset, the AXI4-Lite port holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low. Every register, ``SCRATCH`` included, is on ``core_clk`` and returns to its reset value. An access that the port had already accepted completes with SLVERR, as soon as the AXI side sees the core reset, so a write that had reached its register just before may also be answered with SLVERR. AXI4-Lite response channels that are waiting for ``bready`` or ``rready`` keep their response.
   * - ``axi_rst_n`` alone
     - The AXI4-Lite port returns to idle: no response is pending, and ``bvalid`` and ``rvalid`` are low. A register access that had reached the core side is finished there (a write takes effect or not, depending on whether it reached the partition before the reset was seen in the core domain) and its response is discarded. ``bvalid`` and ``rvalid`` are low from the fifth ``axi_clk`` edge after ``axi_rst_n`` falls. The core side clears its request and acknowledge state. Nothing else in the core domain changes: traffic, capture and readout continue.

Both resets may be asserted in any order and overlap. No port accepts a transfer while the logic behind it is in reset. The first access accepted after a reset is served normally, including one presented in the first ``axi_clk`` cycle after ``axi_rst_n`` rises once the core side is out of reset.

PHY lanes
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``phy_laneN_symbol[9:0]`` (N = 0 to 3)
     - in
     - Received 10-bit word of lane N, bit 0 received first, on ``core_clk``.
   * - ``phy_laneN_valid``
     - in
     - The word is valid in this cycle. Valid may have gaps in any pattern (at HBR3 it is high in about 18 of 25 cycles).

Every valid word is accepted. There is no back-pressure toward the PHY.

Receive window and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps the current and previous valid words as a 20-bit window ``W[19:0] = {current, previous}``, where ``W[9:0]`` is the previous word and ``W[19:10]`` the current one, both in received bit order. The previous word is zero until the first valid word after reset. At phase ``p`` (0 to 9) the symbol is ``W[19-p:10-p]``. Phase 0 is the current word itself. Every phase ends inside the current word, so each symbol is decoded in the cycle that its last bit arrives.

Ten phase decoders check every phase of every window for an 8b/10b code error (a 10-bit value that is not a valid code in either running disparity). The alignment state machine works as follows:

* While not aligned, a run counter for each phase counts consecutive valid windows with no code error at that phase, and clears on an error. The lowest phase whose count reaches ``ALIGN_RUN`` is selected, and the lane is aligned.
* While aligned, code errors at the selected phase are counted in consecutive blocks of ``LOSS_WINDOW`` valid symbols. Blocks count from acquisition. When the count within one block reaches ``LOSS_ERRORS``, alignment is lost, the run counters restart from zero, and ``REALIGN_COUNT`` and the sticky ``align_lost`` flag are updated.
* The symbol after the one that completes ``ALIGN_RUN`` is the first aligned symbol. A window setting of 0 means 256, and an error limit of 0 acts as 1.
* In raw mode alignment is frozen: the phase and the aligned flag hold their values, and neither acquisition nor loss happens.
* ``LANE_CLEAR.restart_align`` drops alignment at once and restarts acquisition. This is not a loss, and it changes neither ``REALIGN_COUNT`` nor ``align_lost``.

When alignment is acquired at a phase different from the phase it last held, the lane reports a realignment to the hub (see Deskew) and drops checker lock.

Decoding
~~~~~~~~

In decoded mode the main decoder decodes the selected phase with standard IEEE 802.3 clause 36 8b/10b tables, with bits ``abcdei fghj`` at symbol bits 0 to 9 and the decoded byte ``HGFEDCBA`` with A at bit 0. Running disparity is carried from symbol to symbol and starts negative after reset, after alignment is acquired and after a code error. The main decoder also runs in raw mode, at the frozen phase, so the running disparity follows the raw words. A symbol has a disparity error when its code exists only for the other running disparity. A symbol with a code error has no disparity error and an undefined byte, and is not compared by any checker. LFSR checkers advance past it by prediction, and it breaks a hunting run. Code and disparity errors are counted only in decoded mode while aligned.

Checkers
~~~~~~~~

Every enabled checker of the lane's mode hunts in parallel. The first one to lock becomes the active checker, and the others stop. If several lock in the same cycle, the lowest checker index wins. Lock is dropped when the active checker sees ``UNLOCK_ERRORS`` or more errored symbols within one block of ``UNLOCK_WINDOW`` checked symbols, when the lane realigns, when the mode or the checker mask is written, and on ``LANE_CLEAR.restart_hunt``. Each loss of lock increments ``LOCK_LOSS_COUNT`` and sets the sticky ``lock_lost`` flag, and all enabled checkers hunt again.

.. list-table::
   :header-rows: 1

   * - index
     - checker
     - modes
     - rule
   * - 0
     - PRBS7
     - raw, decoded
     - x^7 + x^6 + 1
   * - 1
     - PRBS9
     - raw, decoded
     - x^9 + x^5 + 1
   * - 2
     - PRBS15
     - raw, decoded
     - x^15 + x^14 + 1
   * - 3
     - PRBS23
     - raw, decoded
     - x^23 + x^18 + 1
   * - 4
     - PRBS31
     - raw, decoded
     - x^31 + x^28 + 1
   * - 5
     - DP scrambler
     - decoded
     - x^16 + x^5 + x^4 + x^3 + 1, reset to FFFFh by SR
   * - 6
     - D10.2
     - decoded
     - byte 4Ah or B5h
   * - 7
     - custom
     - raw
     - the committed 80-bit pattern

The bit stream of a lane is the sequence of its symbol bits in received order: all ten bits of each raw word in raw mode, and the eight bits of each decoded data byte, bit 0 first, in decoded mode. ``LANE_CTRL.invert`` inverts every bit before the checkers. The lane field carries the word as received, before inversion.

PRBS checkers use the Fibonacci form. The state holds the last r bits of the stream, the newest bit in register 1 and the oldest in register r, and the next bit is the XOR of the registers named by the polynomial's terms (for PRBS7, registers 7 and 6). Each valid symbol advances the state by n bits (n = 10 raw, 8 decoded) with the n-th power of the transition matrix. While hunting, the state is loaded from the received bits and each symbol is compared with the prediction from the previous state. A checker locks after ``LOCK_RUN`` consecutive symbols with no mismatch, provided that its state is not all zeros. A restart of the hunt clears the state, so the first ceil(r/n) symbols after it cannot match and lock comes that much later. After lock the state advances on its own prediction and is no longer loaded from the received bits.

The DP scrambler checker predicts the scrambler's output for a data byte of zero. It uses the recurrence x^16 + x^13 + x^12 + x^11 + 1 in the Fibonacci form above, which generates the output of the scrambler in the table. While hunting, it is loaded from the received data bytes like the PRBS checkers. K symbols are not compared and not counted, but advance the scrambler by eight bits, except SR (K28.0), which loads the scrambler with FFFFh. The checker locks after ``LOCK_RUN`` consecutive data symbols with no mismatch and a nonzero state. The scrambler's output bit is register 16 of its Galois form, and byte bit 0 is scrambled first.

The D10.2 checker takes the first decoded byte that is 4Ah or B5h as its reference and locks after ``LOCK_RUN`` consecutive symbols equal to it. Both values are accepted, because D10.2 decodes as D21.5 at odd phases. A 4Ah or B5h byte that differs from the reference becomes the new reference with a run of one, and any other byte drops the reference.

The custom checker compares raw words with the 80-bit pattern, bit 0 first, repeated. While hunting, it keeps the set of the 80 rotations that agree with every word since the hunt began, moving each candidate by ten bits a word. It locks after ``LOCK_RUN`` consecutive words with at least one candidate left, on the lowest rotation that remains once the candidates have moved past the word that completes the run. When no candidate is left, the hunt starts again from all 80 rotations at the next word. It never locks before a pattern has been committed (``PATTERN_COMMIT``).

A checked symbol is a valid symbol compared by a locked checker (for the scrambler, a data symbol). Its bit errors are the number of mismatched bits. The PRBS and D10.2 checkers compare K symbols like data. Checkers hunt and lock whether or not the lane is aligned. ``LANE_STATUS.checker`` reads 0 while no checker is locked.

Counters and histogram
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - increment
   * - symbols
     - 48
     - 1 for every valid symbol while the lane is enabled
   * - bits checked
     - 48
     - 10 (raw) or 8 (decoded) for every checked symbol
   * - bit errors
     - 48
     - the bit errors of every checked symbol
   * - code errors
     - 48
     - 1 for every valid symbol with a code error, decoded mode, aligned
   * - disparity errors
     - 48
     - 1 for every valid symbol with a disparity error, decoded mode, aligned

A counter that would pass 2^48 - 1 stays there and sets its saturation flag, which clears only with the counter. Counters and the histogram are read through their snapshot copies only. ``LANE_CLEAR.preset`` loads all five counters with the 48-bit ``PRESET`` value, so that carries and saturation can be checked without waiting for them.

An errored symbol is a checked symbol with bit errors, or, in decoded mode while aligned, a valid symbol with a code or disparity error. A burst starts at an errored symbol outside a burst and ends when ``BURST_GAP`` consecutive valid symbols without error follow its last errored symbol. Its length is the number of valid symbols from its first to its last errored symbol. At the end of a burst, bin ``k`` of the histogram is incremented, where ``k`` is the floor of log2 of the length, at most 15. Bins are 32 bits and saturate at FFFF_FFFFh.

Snapshot
~~~~~~~~

A write of one to ``SNAPSHOT.take`` copies every counter, saturation flag and histogram bin of all four lanes, and the timebase, into their snapshot registers at one ``core_clk`` edge. Every copy includes the effect of exactly the symbols that all lanes sampled up to one common input edge. Snapshot registers keep their value until the next snapshot or a core reset. Clearing a counter does not change its snapshot.

Deskew
------

Each lane sends one 16-bit lane field per symbol to the hub, which deskews the four lanes in symbol queues of ``DESKEW_DEPTH`` entries (48) and assembles one 64-bit capture word from one symbol of each enabled lane, lane 0 in bits 15:0.

.. list-table:: Lane field
   :header-rows: 1

   * - bits
     - content
   * - 9:0
     - raw mode: the received word. Decoded mode: the byte in 7:0, the K flag in 8, zero in 9.
   * - 10
     - valid (one for every queued symbol, zero for a disabled lane)
   * - 11
     - bit error: the symbol was checked and had at least one bit error
   * - 12
     - code error (decoded mode, aligned)
   * - 13
     - disparity error (decoded mode, aligned)
   * - 14
     - burst start: the first errored symbol of a burst
   * - 15
     - locked: a checker was locked when the symbol was checked

Every valid symbol of an enabled lane is written into that lane's queue. A symbol is a marker when it equals ``LANE_MARKER.raw`` in raw mode, or is a K symbol whose byte equals ``LANE_MARKER.k`` in decoded mode. Markers on a lane must be more than ``DESKEW_DEPTH`` plus the skew apart (96 symbols or more suit every skew), so that alignment cannot pair markers of different periods.

Alignment of the queues starts on ``DESKEW_CMD.align``, after a core reset, and, when ``DESKEW_CTRL.auto`` is set, whenever an enabled lane realigns. While aligning, an enabled lane's queue whose head is not a marker drops, in one cycle, every entry ahead of its first marker, or every entry when it holds no marker. A symbol that arrives in that cycle is written as usual. A marker at the head is held there. When every enabled lane has a marker at its head, the queues are aligned, each lane's queue occupancy at that cycle is recorded in ``DESKEW_TAPn``, and reading starts. While aligned, one capture word is formed in every cycle in which every enabled queue holds at least one symbol, and one symbol is taken from each. A disabled lane's field is zero. The tolerated skew is ``DESKEW_DEPTH - 1`` symbols.

When a symbol arrives at a full queue, every queue is emptied, the lane's sticky overflow flag is set and the queues are no longer aligned. Alignment then restarts on the markers that arrive afterwards. A write of ``DESKEW_CTRL`` that changes ``lanes`` also restarts alignment, and a write that keeps the lane set does not. The queue of a lane outside ``lanes`` is held empty, so a lane put back starts empty. When a realignment restarts alignment, it is free whether the realigning lane's fields of the two symbols before its first aligned symbol are formed into capture words. The capture word that holds the markers is formed in the cycle alignment completes, and ``DESKEW_STATUS`` reads ``aligning`` once reset ends. A lane whose symbols stop holds back the others until its queue is empty and theirs fill, so a lane that stops for good leads to overflow. Capture words are formed only while aligned.

Capture and readout
-------------------

The capture writes capture words into a ring of four banks of 1,024 words, bank N in lane N's partition, and the readout drains the banks in the same order, one word per cycle while ``m_axis_tready`` is high.

* ``CAPTURE_CTRL.arm`` set to one starts a capture: the banks are emptied, bank 0 is the first to fill, and the counts clear. With ``start_on_trigger`` the first captured word is the trigger word (see Trigger), else the first capture word formed after arming.
* A capture ends when ``arm`` is written to zero, at overrun, and, with ``stop_after_post``, after ``CAPTURE_POST`` words following the trigger word have been written.
* A bank becomes ready to drain when it is full and a newer word has been written, or when the capture ends. The newest word of a capture is therefore held back until the next word is written or the capture ends, and the last word of a capture always leaves with ``m_axis_tlast`` high, whatever its position in a bank. A capture of zero words sends nothing.
* When the bank that the writer would move to has not been fully drained, the capture overruns: the writer stops, ``CAPTURE_STICKY.overrun`` is set, each further capture word formed while ``arm`` stays one is counted in ``CAPTURE_DROPPED``, and the last word written carries ``m_axis_tlast``.
* Arming again while a previous capture is still being drained takes effect when the drain finishes (``CAPTURE_STATUS.draining`` is zero), if ``arm`` is still one. Writing ``arm`` as one while a capture is armed does not start a new one.

.. list-table:: Readout stream
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``m_axis_tdata[63:0]``
     - out
     - capture word, lane 0 field in bits 15:0
   * - ``m_axis_tvalid``
     - out
     - AXI4-Stream valid
   * - ``m_axis_tlast``
     - out
     - last word of a capture
   * - ``m_axis_tready``
     - in
     - AXI4-Stream ready

Words leave in the order they were captured, with no gap while ``m_axis_tready`` is high and words are ready to drain. Each word is sent once.

Trigger
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``trig_in``
     - in
     - External trigger, synchronous to ``core_clk``, active high.
   * - ``trig_out``
     - out
     - High for one cycle for every cycle in which a lane of ``TRIG_CTRL.lanes`` starts a burst, in undeskewed time.

``trig_out`` rises at E4 when E0 is the edge that samples the last bit of the erroneous aligned symbol (in raw mode, the word holding the bad bit) and that symbol starts a burst. This latency is fixed at four cycles for every phase and valid pattern.

The capture trigger uses deskewed time: it is the first capture word that holds a burst start (bit 14) in a lane of ``CAPTURE_CTRL.lanes``, or, with ``CAPTURE_CTRL.trig_in``, whichever comes first of that word and the first capture word formed at least two cycles after the edge that samples ``trig_in`` high. ``CAPTURE_TRIGGER`` reads 0 both when no trigger has come and when the trigger was word 0, so ``CAPTURE_STATUS.started`` and the stream tell them apart. ``CAPTURE_TRIGGER`` holds the trigger word's index within the capture.

Event log
---------

The event log holds up to 256 entries of 128 bits. An entry is made in every cycle in which a capture word is formed that holds a burst start in a lane of ``LOG_CTRL.lanes`` while ``LOG_CTRL.enable`` is set, so bursts that start in the same deskewed cycle on several lanes share one entry. Entry bits 63:0 hold the timestamp, and bits 127:64 hold the capture word. The timestamp is the value of the timebase counter in the cycle before the edge at which the capture word is formed, which is the edge that the ``trig_in`` rule counts to. Entries pass through a queue of four, in which each waits at least until the next cycle. When four entries wait or the log holds 256 entries, a new entry is dropped and ``LOG_LOST`` counts it, even if an entry leaves the queue in that cycle.

Software reads the log by writing ``LOG_POP``: the oldest entry is moved into ``LOG_ENTRY0`` to ``LOG_ENTRY3`` and ``LOG_STATUS.entry_valid`` rises. A pop takes the log memory in a cycle in which no entry is written, and a queued entry then waits. While an entry arrives in every cycle, the queue absorbs two pops, and each further pop loses one entry. ``LOG_POP`` is acknowledged once the entry is in ``LOG_ENTRY0`` to ``LOG_ENTRY3``. ``LOG_STATUS.entries`` counts the memory and the queue together, and 256 is the limit of that total. A clear in the same cycle as a new entry wins, and that entry is not counted as lost. A pop of an empty log clears ``entry_valid``.

Timebase
--------

The timebase is a 64-bit counter on ``core_clk`` that increments every cycle while ``TB_CTRL.run`` is set. ``TB_CMD.load`` loads ``TB_PRESET``. ``timebase_sync`` is asynchronous and passes through a two-stage synchronizer. With ``TB_CTRL.sync_load`` set, a rising edge of the synchronized ``timebase_sync`` loads ``TB_PRESET`` into the timebase at the third edge after the edge at which the synchronizer's first stage samples it high, and increments ``TB_SYNC_COUNT``. ``timebase_sync`` must stay high and then low for at least two ``core_clk`` cycles each.

AXI4-Lite register port
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - write response
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - read data

The port serves one access at a time. A write is accepted when both ``awvalid`` and ``wvalid`` are high: ``awready`` and ``wready`` rise together for one cycle. A read is accepted with ``arready`` for one cycle. When a write and a read are both presented to an idle port in the same cycle, the write is accepted first. Address bits 1:0 are ignored. Offsets 400h to FFFh of each region, regions 6 and 7 and addresses from 8000h read as zero and ignore writes. The response is OKAY, or SLVERR when the core side was in reset at any time while the access was in flight, or when ``wstrb`` was not 4'b1111 (the write is then not performed). Register values reflect writes in the order accepted. Every access, including a read of a status register, has no side effect other than the one its table names.

Address map (byte addresses):

.. list-table::
   :header-rows: 1

   * - range
     - region
   * - 0000h to 03FFh
     - top
   * - 1000h to 13FFh
     - hub
   * - 2000h to 23FFh, 3000h to 33FFh, 4000h to 43FFh, 5000h to 53FFh
     - lanes 0 to 3

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``ID``
     - RO
     - 5442_4552h
     - identification
   * - 004h
     - ``PARAMS``
     - RO
     - 0000_0030h
     - 7:0 ``DESKEW_DEPTH``
   * - 008h
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software
   * - 00Ch
     - ``SNAPSHOT``
     - W
     -
     - 0 ``take``
   * - 010h
     - ``TRIG_CTRL``
     - RW
     - 0
     - 3:0 ``lanes`` whose burst starts drive ``trig_out``
   * - 014h
     - ``TB_CTRL``
     - RW
     - 1
     - 0 ``run``, 1 ``sync_load``
   * - 018h, 01Ch
     - ``TB_PRESET_LO``, ``TB_PRESET_HI``
     - RW
     - 0
     - preset value, bits 31:0 and 63:32
   * - 020h
     - ``TB_CMD``
     - W
     -
     - 0 ``load``
   * - 024h, 028h
     - ``TB_SNAP_LO``, ``TB_SNAP_HI``
     - RO
     - 0
     - timebase at the last snapshot
   * - 02Ch
     - ``TB_SYNC_COUNT``
     - RO
     - 0
     - 31:0 synchronization loads

Hub registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``DESKEW_CTRL``
     - RW
     - 0000_001Fh
     - 3:0 ``lanes`` enabled for deskew and capture, 4 ``auto``
   * - 004h
     - ``DESKEW_CMD``
     - W
     -
     - 0 ``align``
   * - 008h
     - ``DESKEW_STATUS``
     - RO
     - 0
     - 0 ``aligned``, 1 ``aligning``
   * - 00Ch
     - ``DESKEW_STICKY``
     - W1C
     - 0
     - 3:0 ``overflow`` by lane
   * - 010h to 01Ch
     - ``DESKEW_TAP0`` to ``DESKEW_TAP3``
     - RO
     - 0
     - 7:0 queue occupancy at alignment
   * - 020h
     - ``CAPTURE_CTRL``
     - RW
     - 0
     - 0 ``arm``, 1 ``start_on_trigger``, 2 ``stop_after_post``, 3 ``trig_in``, 7:4 ``lanes``
   * - 024h
     - ``CAPTURE_POST``
     - RW
     - 0
     - 31:0 words after the trigger word
   * - 028h
     - ``CAPTURE_STATUS``
     - RO
     - 0
     - 0 ``armed``, 1 ``started``, 2 ``ended``, 3 ``draining``, 5:4 ``write_bank``, 7:6 ``read_bank``
   * - 02Ch
     - ``CAPTURE_STICKY``
     - W1C
     - 0
     - 0 ``overrun``
   * - 030h
     - ``CAPTURE_WORDS``
     - RO
     - 0
     - words written in the current or last capture
   * - 034h
     - ``CAPTURE_DROPPED``
     - RO
     - 0
     - words dropped by overrun
   * - 038h
     - ``CAPTURE_TRIGGER``
     - RO
     - 0
     - index of the trigger word
   * - 040h
     - ``LOG_CTRL``
     - RW
     - 0
     - 0 ``enable``, 7:4 ``lanes``
   * - 044h
     - ``LOG_STATUS``
     - RO
     - 0
     - 8:0 ``entries``, 16 ``entry_valid``
   * - 048h
     - ``LOG_POP``
     - W
     -
     - 0 ``pop``
   * - 04Ch
     - ``LOG_CLEAR``
     - W
     -
     - 0 ``clear``: empty the log and queue, clear ``LOG_LOST`` and ``entry_valid``
   * - 050h
     - ``LOG_LOST``
     - RO
     - 0
     - 31:0 lost entries, saturating
   * - 060h to 06Ch
     - ``LOG_ENTRY0`` to ``LOG_ENTRY3``
     - RO
     - 0
     - popped entry, bits 31:0 in ``LOG_ENTRY0``

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 000h
     - ``LANE_CTRL``
     - RW
     - 0000_FF01h
     - 0 ``enable``, 1 ``raw``, 2 ``invert``, 15:8 ``checkers`` (bit 8 + index)
   * - 004h
     - ``LANE_ALIGN``
     - RW
     - 0040_0410h
     - 7:0 ``ALIGN_RUN`` (at least 1), 15:8 ``LOSS_ERRORS``, 23:16 ``LOSS_WINDOW``
   * - 008h
     - ``LANE_LOCK``
     - RW
     - 0040_0810h
     - 7:0 ``LOCK_RUN`` (at least 1), 15:8 ``UNLOCK_ERRORS``, 23:16 ``UNLOCK_WINDOW``
   * - 00Ch
     - ``LANE_IDLE``
     - RW
     - 0000_0100h
     - 15:0 cycles without valid before the datapath clock stops, 0 for never
   * - 010h
     - ``LANE_BURST``
     - RW
     - 0000_0004h
     - 7:0 ``BURST_GAP``
   * - 014h
     - ``LANE_MARKER``
     - RW
     - 00BC_017Ch
     - 9:0 ``raw``, 23:16 ``k``
   * - 018h, 01Ch
     - ``PRESET_LO``, ``PRESET_HI``
     - RW
     - 0
     - counter preset bits 31:0, and 47:32 in 15:0
   * - 020h, 024h, 028h
     - ``PATTERN0`` to ``PATTERN2``
     - RW
     - 0
     - staged pattern bits 31:0, 63:32 and 79:64
   * - 02Ch
     - ``PATTERN_COMMIT``
     - W
     -
     - 0 ``commit``: the staged pattern takes effect. If the custom checker is the active one, lock drops as a loss of lock. Otherwise only the custom checker hunts again.
   * - 030h
     - ``LANE_CLEAR``
     - W
     -
     - 0 ``counters``, 1 ``histogram``, 2 ``restart_align``, 3 ``restart_hunt``, 4 ``preset``: load every counter with ``PRESET`` and clear its saturation flag (when ``counters`` is also set, the counters clear instead)
   * - 040h
     - ``LANE_STATUS``
     - RO
     - 0
     - 3:0 ``phase``, 4 ``aligned``, 5 ``locked``, 10:8 ``checker``, 12 ``committed``, 13 ``running``
   * - 044h
     - ``LANE_STICKY``
     - W1C
     - 0
     - 0 ``align_lost``, 1 ``lock_lost``
   * - 048h
     - ``LOCK_LOSS_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 04Ch
     - ``REALIGN_COUNT``
     - RO
     - 0
     - 15:0, saturating
   * - 080h, 084h
     - ``SNAP_SYMBOLS_LO``, ``_HI``
     - RO
     - 0
     - bits 31:0; bits 47:32 in 15:0 and the saturation flag in 31
   * - 088h, 08Ch
     - ``SNAP_BITS_LO``, ``_HI``
     - RO
     - 0
     - bits checked, as above
   * - 090h, 094h
     - ``SNAP_BIT_ERRORS_LO``, ``_HI``
     - RO
     - 0
     - as above
   * - 098h, 09Ch
     - ``SNAP_CODE_ERRORS_LO``, ``_HI``
     - RO
     - 0
     - as above
   * - 0A0h, 0A4h
     - ``SNAP_DISP_ERRORS_LO``, ``_HI``
     - RO
     - 0
     - as above
   * - 0C0h to 0FCh
     - ``SNAP_HIST0`` to ``SNAP_HIST15``
     - RO
     - 0
     - histogram bins

The lane's datapath clock stops after ``LANE_IDLE`` cycles without a valid word, once no symbol is left in its pipeline, and starts again from the ungated valid input, so the first symbol after idle is processed like any other. The bank clock runs only while the hub holds ``bank_wake``. Register accesses, clears and snapshots act whether or not these clocks run.

A write of ``LANE_CTRL`` that changes ``raw`` or ``checkers`` drops lock. The counters do not clear on it. ``running`` is one while the lane's datapath clock runs.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - Scan shift enable. Also opens every clock gate.
   * - ``test_mode``
     - in
     - Held high during test: resets come straight from their ports, bypassing the synchronizers.
   * - ``scan_in[99:0]``, ``scan_out[99:0]``
     - in, out
     - Scan chains: 0 to 15 lane 0, 16 to 31 lane 1, 32 to 47 lane 2, 48 to 63 lane 3, 64 to 87 hub, 88 to 99 top.

In functional use ``scan_en`` and ``test_mode`` are low.

Partition ports
---------------

All partition ports are on ``core_clk`` and registered at both ends unless noted. ``core_reset`` is the synchronized, pipelined core reset, active high.

.. list-table:: Lane partition ``bert_lane``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``, ``core_reset``
     - in
     - clock and synchronous reset
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - scan
   * - ``phy_symbol[9:0]``, ``phy_valid``
     - in
     - PHY word, sampled straight into the input register
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - register request, one-cycle ``reg_req``, word address
   * - ``reg_rdata[31:0]``, ``reg_ack``
     - out
     - response, one-cycle ``reg_ack``
   * - ``snapshot``
     - in
     - snapshot pulse, reaching every partition on the same edge
   * - ``bank_wake``, ``bank_req``, ``bank_write``, ``bank_addr[9:0]``, ``bank_wdata[63:0]``
     - in
     - bank access from the hub
   * - ``bank_rdata[63:0]``
     - out
     - bank read data
   * - ``lane_field[15:0]``, ``lane_field_valid``, ``lane_marker``, ``lane_realign``
     - out
     - lane field to the hub
   * - ``lane_trigger``
     - out
     - burst start, undeskewed, to the top trigger

.. list-table:: Hub partition ``bert_hub``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``, ``core_reset``
     - in
     - clock and synchronous reset
   * - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, in, out
     - scan
   * - ``reg_*``
     - 
     - as for the lane
   * - ``laneN_field[15:0]``, ``laneN_field_valid``, ``laneN_marker``, ``laneN_realign``
     - in
     - lane fields
   * - ``bankN_wake``, ``bankN_req``, ``bankN_write``, ``bankN_addr[9:0]``, ``bankN_wdata[63:0]``, ``bankN_rdata[63:0]``
     - out, in
     - bank ports to lane N
   * - ``timebase[63:0]``
     - in
     - timebase from the top
   * - ``trigger_in``
     - in
     - registered ``trig_in`` from the top
   * - ``readout_data[63:0]``, ``readout_valid``, ``readout_last``, ``readout_ready``
     - out, out, out, in
     - readout words to the top's output buffer

A register request is acknowledged within eight cycles. A partition ignores a register request in the first cycle in which its ``core_reset`` is low, and the top sends none in that cycle. A bank read returns its data at the hub input register four edges after the edge that registers the request in the hub's output register, for every bank.

Every cycle in which ``readout_valid`` is high carries a word, which the top must take. The hub registers ``readout_ready`` and uses it only to stop new bank reads, so words already read still arrive in the cycle in which ``readout_ready`` is first low and in the six cycles after it. The top's readout buffer holds 28 words and asserts ``readout_ready`` only while at least 12 of them are free.
