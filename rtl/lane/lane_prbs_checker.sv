module lane_prbs_checker #(
  parameter logic [31:0] POLYNOMIAL = 32'h0000_00C1
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       raw,
  input  logic       step,
  input  logic       usable,
  input  logic       follow,
  input  logic       clear,
  input  logic [7:0] lock_run,
  input  logic [9:0] stream,
  output logic       lock_request,
  output logic [9:0] mismatch
);

  function automatic int degree(logic [31:0] polynomial);
    int result;
    result = 0;
    for (int k = 1; k < 32; k++) begin
      if (polynomial[k]) begin
        result = k;
      end
    end
    return result;
  endfunction

  localparam int ORDER = degree(POLYNOMIAL);

  logic [ORDER-1:0] state;
  logic [ORDER-1:0] word_advanced;
  logic [ORDER-1:0] byte_advanced;
  logic [ORDER-1:0] advanced;
  logic [ORDER-1:0] word_loaded;
  logic [ORDER-1:0] byte_loaded;
  logic [ORDER-1:0] loaded;
  logic [9:0]       predicted;
  logic [9:0]       mask;
  logic [9:0]       difference;
  logic [9:0]       compared;
  logic [7:0]       run;
  logic [7:0]       run_next;
  logic             match;
  logic             run_complete;

  lane_lfsr_step #(
    .ORDER      (ORDER),
    .POLYNOMIAL (POLYNOMIAL),
    .SHIFT      (10)
  ) u_word (
    .state     (state),
    .advanced  (word_advanced),
    .predicted (predicted)
  );

  lane_lfsr_step #(
    .ORDER      (ORDER),
    .POLYNOMIAL (POLYNOMIAL),
    .SHIFT      (8)
  ) u_byte (
    .state     (state),
    .advanced  (byte_advanced),
    .predicted ()
  );

  // a restart clears the state before the symbol of the same cycle
  assign advanced = clear ? '0 : (raw ? word_advanced : byte_advanced);

  // received bits, the newest in register 1
  for (genvar j = 0; j < ORDER; j++) begin : g_load
    if (j < 8) begin : g_byte_bit
      assign byte_loaded[j] = stream[7-j];
    end else begin : g_byte_shift
      assign byte_loaded[j] = state[j-8] && !clear;
    end
    if (j < 10) begin : g_word_bit
      assign word_loaded[j] = stream[9-j];
    end else begin : g_word_shift
      assign word_loaded[j] = state[j-10] && !clear;
    end
  end

  assign loaded = raw ? word_loaded : byte_loaded;

  // compare
  // after a restart the prediction is zero, and the selected mismatch of a locked
  // checker never sees a restart, so the restart stays out of the bit error path
  assign mask = raw ? 10'h3FF : 10'h0FF;
  assign difference = stream ^ predicted;
  assign mismatch = difference & mask;
  assign compared = clear ? stream : difference;
  assign match = compared[7:0] == 8'd0 && (!raw || compared[9:8] == 2'd0);
  assign run_complete = {1'b0, run} + 9'd1 >= {1'b0, lock_run};
  assign run_next = run + 8'(run != 8'hFF);
  assign lock_request = step && usable && !follow && (match ? run_complete : lock_run == 8'd0) && |loaded;

  // state
  // a symbol with a code error moves the state on by its prediction
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= '0;
    end else if (step) begin
      if (follow || !usable) begin
        state <= advanced;
      end else begin
        state <= loaded;
      end
    end else if (clear) begin
      state <= '0;
    end
  end

  // after a restart the run needs no clearing, as matches on a zero state never lock
  // and the first nonzero word ends the run
  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= '0;
    end else if (step && !follow) begin
      if (usable && match) begin
        run <= run_next;
      end else begin
        run <= '0;
      end
    end
  end

endmodule
