module hub_capture (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic [63:0]      word,
  input  logic             word_valid,
  input  logic             trigger_in,

  input  logic             arm,
  input  logic             arm_request,
  input  logic             start_on_trigger,
  input  logic             stop_after_post,
  input  logic             trig_in_enable,
  input  logic [3:0]       trigger_lanes,
  input  logic [31:0]      post,
  input  logic             overrun_clear,
  output logic [7:0]       status,
  output logic             overrun_sticky,
  output logic [31:0]      words,
  output logic [31:0]      dropped,
  output logic [31:0]      trigger_index,

  output logic [3:0]       bank_wake,
  output logic [3:0]       bank_req,
  output logic [3:0]       bank_write,
  output logic [3:0][9:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata,

  output logic [63:0]      readout_data,
  output logic             readout_valid,
  output logic             readout_last,
  input  logic             readout_ready
);

  // ring positions, with the bank in bits 11:10 and the lap in bit 12
  logic [12:0]      write_position;
  logic [12:0]      read_position;
  logic [12:0]      newest;
  logic [2:0]       fill_bank;
  logic [12:0]      drain_limit;

  logic             trigger_q;
  logic             ready_q;
  logic             start_pending;
  logic             arming;
  logic             armed;
  logic             started;
  logic             ended;
  logic             overrun_stop;
  logic             trigger_found;
  logic             trigger_seen;
  logic [31:0]      post_remaining;
  logic             post_pending;
  logic             word_written;
  logic             trigger_written;
  logic             word_dropped;

  logic [3:0]       burst_start;
  logic             trigger_hit;
  logic             new_trigger;
  logic             accept;
  logic             blocked;
  logic             write;
  logic             overrun;
  logic             post_last;
  logic             post_end;
  logic             capture_end;
  logic             start;
  logic             unsent;
  logic             draining;
  logic             read;
  logic             last;
  logic [3:0]       write_here;
  logic [3:0]       read_here;

  logic [4:0]       tag_valid;
  logic [4:0][1:0]  tag_bank;
  logic [4:0]       tag_last;
  logic [3:0][63:0] bank_data;
  logic             write_clk;
  logic             read_clk;
  logic             control_enable;
  logic             control_clk;

  // control clock gate
  // trigger_q and ready_q go stale while the gate is closed. arming clears the
  // trigger and no read is due while nothing is unsent, so neither is used stale
  assign control_enable = core_reset || arm || arm_request || overrun_clear || start_pending || arming || armed || unsent
                          || word_written || trigger_written || word_dropped || post_pending || bank_wake != 4'h0
                          || bank_req != 4'h0 || readout_valid || readout_last;

  bert_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // port inputs
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      trigger_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      trigger_q <= trigger_in;
      ready_q <= readout_ready;
    end
  end

  // trigger in deskewed time
  assign burst_start = {word[62], word[46], word[30], word[14]};
  assign trigger_hit = word_valid && ((burst_start & trigger_lanes) != 4'h0 || (trig_in_enable && trigger_seen));
  assign new_trigger = !trigger_found && trigger_hit;

  // writer
  assign accept = armed && arm && word_valid && (!start_on_trigger || trigger_found || trigger_hit);
  assign blocked = write_position[12:10] - read_position[12:10] == 3'd4;
  assign write = accept && !blocked;
  assign overrun = accept && blocked;
  assign post_last = post_pending ? post_remaining == 32'h2 : post_remaining == 32'h1;
  assign post_end = write && stop_after_post && (new_trigger ? post == 32'h0 : trigger_found && post_last);
  assign capture_end = armed && (!arm || overrun || post_end);

  // capture state
  // a start waits for the previous capture to drain, then spends one cycle
  // in arming so that the banks wake two cycles before the first write
  assign start = start_pending && arm && !draining;

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      start_pending <= 1'b0;
      arming <= 1'b0;
      armed <= 1'b0;
      started <= 1'b0;
      ended <= 1'b0;
      overrun_stop <= 1'b0;
      trigger_found <= 1'b0;
      trigger_seen <= 1'b0;
    end else begin
      start_pending <= (arm_request && !arming && !armed) || (start_pending && arm && !start);
      arming <= start;
      armed <= arming || (armed && !capture_end);
      if (arming) begin
        started <= 1'b0;
        ended <= 1'b0;
        overrun_stop <= 1'b0;
        trigger_found <= 1'b0;
        trigger_seen <= 1'b0;
      end else begin
        if (write) begin
          started <= 1'b1;
        end
        if (capture_end) begin
          ended <= 1'b1;
        end
        if (overrun) begin
          overrun_stop <= 1'b1;
        end
        if (write && new_trigger) begin
          trigger_found <= 1'b1;
        end
        if (trigger_q) begin
          trigger_seen <= 1'b1;
        end
      end
    end
  end

  // write position
  always_ff @(posedge control_clk) begin
    if (core_reset || arming) begin
      write_position <= '0;
      fill_bank <= '0;
    end else if (write) begin
      write_position <= write_position + 1'b1;
      if (write_position[9:0] == 10'h000) begin
        fill_bank <= write_position[12:10];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (write) begin
      newest <= write_position;
    end
  end

  // counts follow their events by a cycle to keep the write decision off the
  // 32-bit carry chains, so the post count is read with its pending decrement
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      word_written <= 1'b0;
      trigger_written <= 1'b0;
      word_dropped <= 1'b0;
      post_pending <= 1'b0;
    end else begin
      word_written <= write;
      trigger_written <= write && new_trigger;
      word_dropped <= !arming && (overrun || (overrun_stop && arm && word_valid));
      post_pending <= write && trigger_found;
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_reset || arming) begin
      words <= '0;
      dropped <= '0;
      trigger_index <= '0;
    end else begin
      if (word_written) begin
        words <= words + 1'b1;
      end
      if (word_dropped) begin
        dropped <= dropped + 1'b1;
      end
      if (trigger_written) begin
        trigger_index <= words;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!trigger_found) begin
      post_remaining <= post;
    end else if (post_pending) begin
      post_remaining <= post_remaining - 1'b1;
    end
  end

  // overrun flag
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      overrun_sticky <= 1'b0;
    end else begin
      overrun_sticky <= (overrun_sticky && !overrun_clear) || overrun;
    end
  end

  // reader
  assign drain_limit = ended ? write_position : {fill_bank, 10'h000};
  assign read = ready_q && read_position != drain_limit;
  assign last = read_position == newest;
  assign unsent = read_position != write_position || tag_valid != 5'h00;
  assign draining = ended && unsent;

  always_ff @(posedge control_clk) begin
    if (core_reset || arming) begin
      read_position <= '0;
    end else if (read) begin
      read_position <= read_position + 1'b1;
    end
  end

  // read tags
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      tag_valid <= '0;
      tag_bank <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], read};
      tag_bank <= {tag_bank[3:0], read_position[11:10]};
      tag_last <= {tag_last[3:0], read && last};
    end
  end

  // crossbar
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_here[bank] = write && write_position[11:10] == bank[1:0];
      read_here[bank] = read && read_position[11:10] == bank[1:0];
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      bank_wake <= '0;
      bank_req <= '0;
      bank_write <= '0;
      bank_addr <= '0;
    end else begin
      bank_wake <= {4{start || arming || armed || unsent}};
      bank_req <= write_here | read_here;
      bank_write <= write_here;
      for (int bank = 0; bank < 4; bank++) begin
        if (write_here[bank]) begin
          bank_addr[bank] <= write_position[9:0];
        end else if (read_here[bank]) begin
          bank_addr[bank] <= read_position[9:0];
        end
      end
    end
  end

  // write data, clocked while armed
  // every new word is loaded into the writer's bank, written or not, so that
  // the 256 enables do not wait for the trigger and overrun decision
  bert_clock_gate u_write_gate (
    .clk(core_clk),
    .enable(core_reset || armed),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (word_valid && write_position[11:10] == bank[1:0]) begin
        bank_wdata[bank] <= word;
      end
    end
  end

  // read data, clocked while a read is in flight
  bert_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(core_reset || tag_valid != 5'h00),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (tag_valid[3] && tag_bank[3] == bank[1:0]) begin
        bank_data[bank] <= bank_rdata[bank];
      end
    end
    if (tag_valid[4]) begin
      readout_data <= bank_data[tag_bank[4]];
    end
  end

  // readout
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else begin
      readout_valid <= tag_valid[4];
      readout_last <= tag_last[4];
    end
  end

  // status
  assign status = {read_position[11:10], write_position[11:10], draining, ended, started, arming || armed};

  // bank read latency
  // a read registered in a bank output register at E0 has its data registered
  // from the bank input at E4, and no other cycle loads read data
  // the checks wait for the first reset, and the latency check until its
  // history lies after it, since before it the state is arbitrary.
  // check_armed has no load in the design, so synthesis removes it
  bit check_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      check_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    bank_read_latency : assert property (@(posedge core_clk) disable iff (core_reset || !check_armed)
      !$past(check_armed, 4) || (tag_valid[4] && tag_bank[4] == bank) == $past(bank_req[bank] && !bank_write[bank], 4));
    bank_one_request : assert property (@(posedge core_clk) disable iff (core_reset || !check_armed)
      !(write_here[bank] && read_here[bank]));
  end

endmodule
