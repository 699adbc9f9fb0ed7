module lane_counter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        preset,
  input  logic [47:0] preset_value,
  input  logic [3:0]  increment,
  output logic [47:0] value,
  output logic        saturated
);

  logic [15:0] low;
  logic [31:0] high;
  logic        carry;
  logic [16:0] low_sum;
  logic [31:0] high_sum;
  logic        overflow;

  // the high half takes the low carry one cycle later, and the value counts a
  // pending carry as already added. with increments of at most ten the low half
  // never carries twice in a row, so the overflow test ignores a pending carry
  assign low_sum = {1'b0, low} + {13'd0, increment};
  assign high_sum = high + {31'd0, carry};
  assign overflow = (&high) && low_sum[16];

  assign value = {high_sum, low};

  // at an overflow the high half is already all ones and takes no carry
  always_ff @(posedge clk) begin
    if (core_reset || clear) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
      saturated <= 1'b0;
    end else if (preset) begin
      low <= preset_value[15:0];
      high <= preset_value[47:16];
      carry <= 1'b0;
      saturated <= 1'b0;
    end else begin
      high <= high_sum;
      if (overflow) begin
        low <= '1;
        carry <= 1'b0;
        saturated <= 1'b1;
      end else begin
        low <= low_sum[15:0];
        carry <= low_sum[16];
      end
    end
  end

endmodule
