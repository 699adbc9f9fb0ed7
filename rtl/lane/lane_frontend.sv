module lane_frontend (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [9:0]  in_word,
  input  logic        in_valid,

  output logic        out_valid,
  output logic [9:0]  out_word,
  output logic        out_marker,
  output logic [3:0]  out_bits,
  output logic [3:0]  out_errors,
  output logic        out_code_error,
  output logic        out_disp_error,
  output logic        out_locked,

  output logic [3:0]  phase,
  output logic        aligned,
  output logic        locked,
  output logic [2:0]  active_checker,
  output logic        committed,
  output logic        realign,
  output logic        align_lost,
  output logic        lock_lost,
  output logic        busy,

  input  logic        cfg_raw,
  input  logic        cfg_invert,
  input  logic [7:0]  cfg_checkers,
  input  logic [7:0]  cfg_align_run,
  input  logic [7:0]  cfg_loss_errors,
  input  logic [7:0]  cfg_loss_window,
  input  logic [7:0]  cfg_lock_run,
  input  logic [7:0]  cfg_unlock_errors,
  input  logic [7:0]  cfg_unlock_window,
  input  logic [9:0]  cfg_marker_raw,
  input  logic [7:0]  cfg_marker_k,
  input  logic [79:0] cfg_pattern,
  input  logic        cfg_committed,
  input  logic        restart_align,
  input  logic        restart_hunt,
  input  logic        pattern_commit
);

  logic [9:0]  previous;
  logic [19:0] window;
  logic [9:0]  phase_error;
  logic        acquire;
  logic [9:0]  select;
  logic [7:0]  decoded_data;
  logic        decoded_control;
  logic        decoded_code_error;
  logic        decoded_disparity_error;

  logic [9:0]  inversion;
  logic [9:0]  in_stream;
  logic        e1_valid;
  logic [9:0]  e1_stream;
  logic [9:0]  e1_word;
  logic        e1_code_error;
  logic        e1_disparity_error;
  logic        e1_aligned;
  logic        e1_marker;
  logic        checkers_pending;

  // receive window
  always_ff @(posedge clk) begin
    if (core_reset) begin
      previous <= '0;
    end else if (in_valid) begin
      previous <= in_word;
    end
  end

  assign window = {in_word, previous};

  // phase checks and alignment
  for (genvar p = 0; p < 10; p++) begin : g_phase
    lane_phase_check u_check (
      .symbol         (window[19-p -: 10]),
      .valid_negative (),
      .valid_positive (),
      .code_error     (phase_error[p])
    );
  end

  lane_align u_align (
    .clk         (clk),
    .core_reset  (core_reset),
    .valid       (in_valid),
    .raw         (cfg_raw),
    .restart     (restart_align),
    .phase_error (phase_error),
    .align_run   (cfg_align_run),
    .loss_errors (cfg_loss_errors),
    .loss_window (cfg_loss_window),
    .acquire     (acquire),
    .select      (select),
    .phase       (phase),
    .aligned     (aligned),
    .realign     (realign),
    .align_lost  (align_lost)
  );

  // main decoder at the phase held before this window
  lane_decoder u_decoder (
    .clk             (clk),
    .core_reset      (core_reset),
    .valid           (in_valid),
    .acquire         (acquire),
    .select          (select),
    .window          (window),
    .data            (decoded_data),
    .control         (decoded_control),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error)
  );

  // E1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= in_valid;
    end
  end

  // the checkers take the inverted bits, and the received word is restored for the lane field
  assign inversion = {{2{cfg_invert && cfg_raw}}, {8{cfg_invert}}};

  assign in_stream = inversion ^ (cfg_raw ? in_word : {1'b0, decoded_control, decoded_data});

  always_ff @(posedge clk) begin
    if (in_valid) begin
      e1_stream <= in_stream;
      e1_code_error <= decoded_code_error;
      e1_disparity_error <= decoded_disparity_error;
      e1_aligned <= aligned && !restart_align && !cfg_raw;
    end
  end

  // checkers, registered at E2
  lane_checkers u_checkers (
    .clk            (clk),
    .core_reset     (core_reset),
    .in_valid       (in_valid),
    .in_word        (in_word),
    .valid          (e1_valid),
    .stream         (e1_stream),
    .code_error     (e1_code_error),
    .raw            (cfg_raw),
    .invert         (cfg_invert),
    .enable         (cfg_checkers),
    .lock_run       (cfg_lock_run),
    .unlock_errors  (cfg_unlock_errors),
    .unlock_window  (cfg_unlock_window),
    .pattern        (cfg_pattern),
    .committed      (cfg_committed),
    .restart_hunt   (restart_hunt),
    .pattern_commit (pattern_commit),
    .realign        (realign),
    .checked_bits   (out_bits),
    .bit_errors     (out_errors),
    .checked_locked (out_locked),
    .locked         (locked),
    .active_checker (active_checker),
    .lock_lost      (lock_lost),
    .pending        (checkers_pending)
  );

  // E2
  assign e1_word = e1_stream ^ inversion;
  assign e1_marker = cfg_raw ? e1_word == cfg_marker_raw : e1_word[8] && e1_word[7:0] == cfg_marker_k;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_code_error <= 1'b0;
      out_disp_error <= 1'b0;
      committed <= 1'b0;
    end else begin
      out_valid <= e1_valid;
      out_marker <= e1_valid && e1_marker;
      out_code_error <= e1_valid && e1_aligned && e1_code_error;
      out_disp_error <= e1_valid && e1_aligned && e1_disparity_error;
      committed <= cfg_committed;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      out_word <= e1_word;
    end
  end

  // a registered restart needs one more edge
  assign busy = e1_valid || out_valid || checkers_pending;

endmodule
