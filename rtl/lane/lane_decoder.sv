module lane_decoder (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        valid,
  input  logic        acquire,
  input  logic [9:0]  select,
  input  logic [19:0] window,
  output logic [7:0]  data,
  output logic        control,
  output logic        code_error,
  output logic        disparity_error
);

  logic [9:0] symbol;
  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic [3:0] fghj_data;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic       six_k28;
  logic       valid_negative;
  logic       valid_positive;
  logic       middle_from_negative;
  logic       middle_from_positive;
  logic       end_from_negative;
  logic       end_from_positive;
  logic       four_ends_negative;
  logic       four_ends_positive;
  logic       disparity;

  // selected phase
  always_comb begin
    symbol = '0;
    for (int p = 0; p < 10; p++) begin
      symbol |= select[p] ? window[19-p -: 10] : 10'd0;
    end
  end

  // sub-blocks in code-table order, a and f leftmost
  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  lane_phase_check u_check (
    .symbol         (symbol),
    .valid_negative (valid_negative),
    .valid_positive (valid_positive),
    .code_error     (code_error)
  );

  // 5b/6b decode
  always_comb begin
    case (abcdei)
      6'b100111, 6'b011000: low_bits = 5'd0;
      6'b011101, 6'b100010: low_bits = 5'd1;
      6'b101101, 6'b010010: low_bits = 5'd2;
      6'b110001: low_bits = 5'd3;
      6'b110101, 6'b001010: low_bits = 5'd4;
      6'b101001: low_bits = 5'd5;
      6'b011001: low_bits = 5'd6;
      6'b111000, 6'b000111: low_bits = 5'd7;
      6'b111001, 6'b000110: low_bits = 5'd8;
      6'b100101: low_bits = 5'd9;
      6'b010101: low_bits = 5'd10;
      6'b110100: low_bits = 5'd11;
      6'b001101: low_bits = 5'd12;
      6'b101100: low_bits = 5'd13;
      6'b011100: low_bits = 5'd14;
      6'b010111, 6'b101000: low_bits = 5'd15;
      6'b011011, 6'b100100: low_bits = 5'd16;
      6'b100011: low_bits = 5'd17;
      6'b010011: low_bits = 5'd18;
      6'b110010: low_bits = 5'd19;
      6'b001011: low_bits = 5'd20;
      6'b101010: low_bits = 5'd21;
      6'b011010: low_bits = 5'd22;
      6'b111010, 6'b000101: low_bits = 5'd23;
      6'b110011, 6'b001100: low_bits = 5'd24;
      6'b100110: low_bits = 5'd25;
      6'b010110: low_bits = 5'd26;
      6'b110110, 6'b001001: low_bits = 5'd27;
      6'b001110, 6'b001111, 6'b110000: low_bits = 5'd28;
      6'b101110, 6'b010001: low_bits = 5'd29;
      6'b011110, 6'b100001: low_bits = 5'd30;
      6'b101011, 6'b010100: low_bits = 5'd31;
      default: low_bits = 5'd0;
    endcase
  end

  // 3b/4b decode
  // K28 after a positive disparity sends the complement of its negative-disparity
  // 4b code, so K28.1, K28.2, K28.5 and K28.6 decode from the inverted sub-block
  assign six_k28 = abcdei == 6'b001111 || abcdei == 6'b110000;
  assign fghj_data = abcdei == 6'b110000 ? ~fghj : fghj;

  always_comb begin
    case (fghj_data)
      4'b1011, 4'b0100: high_bits = 3'd0;
      4'b1001: high_bits = 3'd1;
      4'b0101: high_bits = 3'd2;
      4'b1100, 4'b0011: high_bits = 3'd3;
      4'b1101, 4'b0010: high_bits = 3'd4;
      4'b1010: high_bits = 3'd5;
      4'b0110: high_bits = 3'd6;
      default: high_bits = 3'd7;
    endcase
  end

  assign data = {high_bits, low_bits};
  assign control = !code_error && (six_k28 || ((low_bits == 5'd23 || low_bits == 5'd27 || low_bits == 5'd29 || low_bits == 5'd30) && (fghj == 4'b0111 || fghj == 4'b1000)));

  // running disparity after each sub-block
  always_comb begin
    six_ones = '0;
    for (int i = 0; i < 6; i++) begin
      six_ones += 3'(abcdei[i]);
    end
  end

  always_comb begin
    four_ones = '0;
    for (int i = 0; i < 4; i++) begin
      four_ones += 3'(fghj[i]);
    end
  end

  assign middle_from_negative = six_ones > 3'd3 || abcdei == 6'b000111;
  assign middle_from_positive = !(six_ones < 3'd3 || abcdei == 6'b111000);
  assign four_ends_positive = four_ones > 3'd2 || fghj == 4'b0011;
  assign four_ends_negative = four_ones < 3'd2 || fghj == 4'b1100;
  assign end_from_negative = four_ends_positive || (!four_ends_negative && middle_from_negative);
  assign end_from_positive = four_ends_positive || (!four_ends_negative && middle_from_positive);

  assign disparity_error = !code_error && (disparity ? !valid_positive : !valid_negative);

  // disparity restarts negative after a code error and when alignment is acquired
  always_ff @(posedge clk) begin
    if (core_reset) begin
      disparity <= 1'b0;
    end else if (valid) begin
      disparity <= !acquire && !code_error && (disparity ? end_from_positive : end_from_negative);
    end
  end

endmodule
