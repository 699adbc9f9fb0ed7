module lane_checkers (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        in_valid,
  input  logic [9:0]  in_word,
  input  logic        valid,
  input  logic [9:0]  stream,
  input  logic        code_error,
  input  logic        raw,
  input  logic        invert,
  input  logic [7:0]  enable,
  input  logic [7:0]  lock_run,
  input  logic [7:0]  unlock_errors,
  input  logic [7:0]  unlock_window,
  input  logic [79:0] pattern,
  input  logic        committed,
  input  logic        restart_hunt,
  input  logic        pattern_commit,
  input  logic        realign,
  output logic [3:0]  checked_bits,
  output logic [3:0]  bit_errors,
  output logic        checked_locked,
  output logic        locked,
  output logic [2:0]  active_checker,
  output logic        lock_lost,
  output logic        pending
);

  localparam int SCRAMBLER = 5;
  localparam int D102 = 6;
  localparam int CUSTOM = 7;

  localparam logic [7:0] RAW_CHECKERS = 8'b1001_1111;
  localparam logic [7:0] DECODED_CHECKERS = 8'b0111_1111;

  // PRBS7, PRBS9, PRBS15, PRBS23 and PRBS31
  localparam logic [159:0] PRBS_POLYNOMIALS = {32'h9000_0001, 32'h0084_0001, 32'h0000_C001, 32'h0000_0221, 32'h0000_00C1};

  logic             control;
  logic             seed;
  logic             usable;
  logic [7:0]       eligible;
  logic             restart_pending;
  logic             commit_pending;
  logic             clear;
  logic             hold;
  logic [7:0]       active;
  logic [7:0]       step;
  logic [7:0]       follow;
  logic [7:0]       request;
  logic             taken;
  logic [7:0]       winner;
  logic [2:0]       winner_index;
  logic             grant;
  logic [7:0][9:0]  mismatch;
  logic [9:0]       selected;
  logic [3:0]       selected_count;
  logic             checked;
  logic             errored;
  logic [7:0]       window_count;
  logic [7:0]       error_count;
  logic             window_end;
  logic             unlock;
  logic             locked_next;

  // checker input, already inverted where set
  assign control = !raw && stream[8];
  assign seed = control && stream[7:0] == (8'h1C ^ {8{invert}});
  assign usable = raw || !code_error;
  assign eligible = enable & (raw ? RAW_CHECKERS : DECODED_CHECKERS);

  // restarts
  // a command, a lock lost on a symbol and a realignment restart the hunt before
  // the next symbol, and a commit restarts the custom checker alone unless it is locked
  assign clear = restart_pending || (commit_pending && locked && active[CUSTOM]);
  assign hold = locked && !clear;
  assign pending = restart_pending || commit_pending;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      step[i] = valid && eligible[i] && (!hold || active[i]);
      follow[i] = hold && active[i];
    end
  end

  // checkers
  for (genvar i = 0; i < 5; i++) begin : g_prbs
    lane_prbs_checker #(
      .POLYNOMIAL (PRBS_POLYNOMIALS[32*i +: 32])
    ) u_checker (
      .clk          (clk),
      .core_reset   (core_reset),
      .raw          (raw),
      .step         (step[i]),
      .usable       (usable),
      .follow       (follow[i]),
      .clear        (clear),
      .lock_run     (lock_run),
      .stream       (stream),
      .lock_request (request[i]),
      .mismatch     (mismatch[i])
    );
  end

  lane_scrambler_checker u_scrambler (
    .clk          (clk),
    .core_reset   (core_reset),
    .step         (step[SCRAMBLER]),
    .usable       (usable),
    .control      (control),
    .seed         (seed),
    .follow       (follow[SCRAMBLER]),
    .clear        (clear),
    .lock_run     (lock_run),
    .stream       (stream[7:0]),
    .lock_request (request[SCRAMBLER]),
    .mismatch     (mismatch[SCRAMBLER][7:0])
  );

  assign mismatch[SCRAMBLER][9:8] = 2'b00;

  lane_d102_checker u_d102 (
    .clk          (clk),
    .core_reset   (core_reset),
    .step         (step[D102]),
    .usable       (usable),
    .follow       (follow[D102]),
    .clear        (clear),
    .lock_run     (lock_run),
    .stream       (stream[7:0]),
    .lock_request (request[D102]),
    .mismatch     (mismatch[D102][7:0])
  );

  assign mismatch[D102][9:8] = 2'b00;

  // the custom checker compares only after a commit, and a commit restarts its hunt
  lane_custom_checker u_custom (
    .clk          (clk),
    .core_reset   (core_reset),
    .capture      (in_valid && raw && enable[CUSTOM] && committed),
    .word         (in_word ^ {10{invert}}),
    .step         (step[CUSTOM]),
    .follow       (follow[CUSTOM]),
    .restart      (unlock || realign || restart_hunt || pattern_commit),
    .lock_run     (lock_run),
    .pattern      (pattern),
    .stream       (stream),
    .lock_request (request[CUSTOM]),
    .mismatch     (mismatch[CUSTOM])
  );

  // lock arbitration, lowest index first
  always_comb begin
    taken = 1'b0;
    for (int i = 0; i < 8; i++) begin
      winner[i] = request[i] && !taken;
      taken = taken || request[i];
    end
  end

  assign grant = !hold && |request;

  always_comb begin
    winner_index = '0;
    for (int i = 0; i < 8; i++) begin
      winner_index |= winner[i] ? 3'(i) : 3'd0;
    end
  end

  // active checker result
  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected |= active[i] ? mismatch[i] : 10'd0;
    end
  end

  always_comb begin
    selected_count = '0;
    for (int i = 0; i < 10; i++) begin
      selected_count += 4'(selected[i]);
    end
  end

  assign checked = valid && hold && usable && !(active[SCRAMBLER] && control);
  assign errored = checked && selected != 10'd0;

  // unlock on error density
  // a window of zero spans 256 checked symbols, and a block longer than a new window ends at once
  assign window_end = {1'b0, window_count} + 9'd1 >= {unlock_window == 8'd0, unlock_window};
  assign unlock = errored && {1'b0, error_count} + 9'd1 >= {1'b0, unlock_errors};

  // the counts rest at zero until a lock is taken
  always_ff @(posedge clk) begin
    if (core_reset || !locked || (checked && window_end)) begin
      window_count <= '0;
      error_count <= '0;
    end else if (checked) begin
      window_count <= window_count + 8'd1;
      error_count <= error_count + 8'(errored);
    end
  end

  // lock state
  // a realignment drops the lock after the symbol that brought it, even one just taken
  assign locked_next = !realign && (grant || (hold && !unlock));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      locked <= 1'b0;
      active <= '0;
      active_checker <= '0;
      lock_lost <= 1'b0;
      restart_pending <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      locked <= locked_next;
      lock_lost <= (locked && clear) || unlock || (realign && (grant || hold));
      restart_pending <= unlock || realign || restart_hunt;
      commit_pending <= pattern_commit;
      if (grant) begin
        active <= winner;
      end
      if (!locked_next) begin
        active_checker <= '0;
      end else if (grant) begin
        active_checker <= winner_index;
      end
    end
  end

  // checked symbol
  always_ff @(posedge clk) begin
    if (core_reset) begin
      checked_bits <= '0;
      bit_errors <= '0;
      checked_locked <= 1'b0;
    end else begin
      checked_bits <= checked ? (raw ? 4'd10 : 4'd8) : 4'd0;
      bit_errors <= checked ? selected_count : 4'd0;
      checked_locked <= valid && hold;
    end
  end

endmodule
