module lane_scrambler_checker (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       step,
  input  logic       usable,
  input  logic       control,
  input  logic       seed,
  input  logic       follow,
  input  logic       clear,
  input  logic [7:0] lock_run,
  input  logic [7:0] stream,
  output logic       lock_request,
  output logic [7:0] mismatch
);

  // scrambler as sent, x^16 + x^5 + x^4 + x^3 + 1 in Galois form, output from register 16
  localparam logic [31:0] GALOIS_POLYNOMIAL = 32'h0001_0039;
  localparam logic [15:0] GALOIS_SEED = 16'hFFFF;

  // the Galois output sequence obeys the reciprocal polynomial, so the Fibonacci
  // checker uses x^16 + x^13 + x^12 + x^11 + 1
  function automatic logic [31:0] reciprocal(logic [31:0] polynomial);
    logic [31:0] result;
    result = '0;
    for (int k = 0; k <= 16; k++) begin
      result[k] = polynomial[16-k];
    end
    return result;
  endfunction

  localparam logic [31:0] POLYNOMIAL = reciprocal(GALOIS_POLYNOMIAL);

  // Fibonacci state that continues like the Galois register from its seed
  // the Galois register gives the next 16 output bits and the recurrence run
  // backwards gives the 16 before them, register j holding the bit j steps back
  function automatic logic [15:0] fibonacci_seed(logic [15:0] galois_state);
    logic [31:0] sequence_bits;
    logic [15:0] galois;
    logic [15:0] result;
    logic        earlier;
    galois = galois_state;
    for (int t = 0; t < 16; t++) begin
      sequence_bits[t+16] = galois[15];
      galois = {galois[14:0], 1'b0} ^ (galois[15] ? GALOIS_POLYNOMIAL[15:0] : 16'h0000);
    end
    for (int t = 15; t >= 0; t--) begin
      earlier = sequence_bits[t+16];
      for (int k = 1; k < 16; k++) begin
        earlier ^= POLYNOMIAL[k] & sequence_bits[t+16-k];
      end
      sequence_bits[t] = earlier;
    end
    for (int j = 1; j <= 16; j++) begin
      result[j-1] = sequence_bits[16-j];
    end
    return result;
  endfunction

  localparam logic [15:0] SEED = fibonacci_seed(GALOIS_SEED);

  logic [15:0] state;
  logic [7:0]  history;
  logic [15:0] stepped;
  logic [15:0] advanced;
  logic [15:0] loaded;
  logic [7:0]  predicted;
  logic [7:0]  run;
  logic [7:0]  run_next;
  logic        match;
  logic        run_complete;

  lane_lfsr_step #(
    .ORDER      (16),
    .POLYNOMIAL (POLYNOMIAL),
    .SHIFT      (8)
  ) u_byte (
    .state     (state),
    .advanced  (stepped),
    .predicted (predicted)
  );

  // a restart clears the state before the symbol of the same cycle
  assign history = clear ? 8'd0 : state[7:0];
  assign advanced = clear ? '0 : stepped;
  assign loaded = {history, stream[0], stream[1], stream[2], stream[3], stream[4], stream[5], stream[6], stream[7]};

  // compare on data symbols only
  assign mismatch = stream ^ predicted;
  assign match = clear ? stream == 8'd0 : mismatch == 8'd0;
  assign run_complete = {1'b0, run} + 9'd1 >= {1'b0, lock_run};
  assign run_next = clear ? 8'd1 : run + 8'(run != 8'hFF);
  assign lock_request = step && usable && !control && !follow && (match ? run_complete : lock_run == 8'd0) && |loaded;

  // state
  // every K symbol moves the scrambler on by eight bits, and SR loads the seed
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= '0;
    end else if (step) begin
      if (seed) begin
        state <= SEED;
      end else if (control || !usable || follow) begin
        state <= advanced;
      end else begin
        state <= loaded;
      end
    end else if (clear) begin
      state <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= '0;
    end else if (step && !control && !follow) begin
      if (usable && match) begin
        run <= run_next;
      end else begin
        run <= '0;
      end
    end else if (clear) begin
      run <= '0;
    end
  end

endmodule
