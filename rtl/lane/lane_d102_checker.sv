module lane_d102_checker (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       step,
  input  logic       usable,
  input  logic       follow,
  input  logic       clear,
  input  logic [7:0] lock_run,
  input  logic [7:0] stream,
  output logic       lock_request,
  output logic [7:0] mismatch
);

  // D10.2 decodes as D21.5 at odd phases
  localparam logic [7:0] EVEN_BYTE = 8'h4A;
  localparam logic [7:0] ODD_BYTE = 8'hB5;

  logic       reference_valid;
  logic       reference_odd;
  logic       reference_current;
  logic [7:0] run;
  logic [7:0] run_next;
  logic       match;
  logic       candidate;
  logic       run_complete;

  // a restart takes effect before the symbol of the same cycle
  assign reference_current = reference_valid && !clear;
  assign run_next = run + 8'(run != 8'hFF);

  assign mismatch = stream ^ (reference_odd ? ODD_BYTE : EVEN_BYTE);
  assign match = reference_current && mismatch == 8'd0;
  assign candidate = stream == EVEN_BYTE || stream == ODD_BYTE;
  assign run_complete = {1'b0, run} + 9'd1 >= {1'b0, lock_run};
  assign lock_request = step && usable && !follow && (match ? run_complete : candidate && lock_run <= 8'd1);

  // the first candidate byte becomes the reference
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reference_valid <= 1'b0;
      reference_odd <= 1'b0;
      run <= '0;
    end else if (step && !follow) begin
      if (usable && match) begin
        run <= run_next;
      end else if (usable && candidate) begin
        reference_valid <= 1'b1;
        reference_odd <= stream[0];
        run <= 8'd1;
      end else begin
        reference_valid <= 1'b0;
        run <= '0;
      end
    end else if (clear) begin
      reference_valid <= 1'b0;
      run <= '0;
    end
  end

endmodule
