module lane_phase_check (
  input  logic [9:0] symbol,
  output logic       valid_negative,
  output logic       valid_positive,
  output logic       code_error
);

  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic       six_heavy;
  logic       six_light;
  logic       six_balanced;
  logic       six_seven_negative;
  logic       six_seven_positive;
  logic       six_alternate_negative;
  logic       six_alternate_positive;
  logic       six_control_seven;
  logic       six_k28;
  logic       four_after_negative;
  logic       four_after_positive;

  // sub-blocks in code-table order, a and f leftmost
  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6b codes of the data and control tables by disparity
  // a heavy code (four ones) starts from negative disparity and a light one from positive
  always_comb begin
    six_heavy = 1'b0;
    six_light = 1'b0;
    six_balanced = 1'b0;
    six_seven_negative = 1'b0;
    six_seven_positive = 1'b0;
    six_alternate_negative = 1'b0;
    six_alternate_positive = 1'b0;
    six_control_seven = 1'b0;
    six_k28 = 1'b0;
    case (abcdei)
      6'b100111, 6'b011101, 6'b101101, 6'b110101, 6'b111001, 6'b010111, 6'b011011, 6'b110011, 6'b101011: begin
        six_heavy = 1'b1;
      end
      6'b011000, 6'b100010, 6'b010010, 6'b001010, 6'b000110, 6'b101000, 6'b100100, 6'b001100, 6'b010100: begin
        six_light = 1'b1;
      end
      6'b111010, 6'b110110, 6'b101110, 6'b011110: begin
        six_heavy = 1'b1;
        six_control_seven = 1'b1;
      end
      6'b000101, 6'b001001, 6'b010001, 6'b100001: begin
        six_light = 1'b1;
        six_control_seven = 1'b1;
      end
      6'b001111: begin
        six_heavy = 1'b1;
        six_k28 = 1'b1;
      end
      6'b110000: begin
        six_light = 1'b1;
        six_k28 = 1'b1;
      end
      6'b110001, 6'b101001, 6'b011001, 6'b100101, 6'b010101, 6'b001101, 6'b110010, 6'b101010,
      6'b011010, 6'b100110, 6'b010110, 6'b001110: begin
        six_balanced = 1'b1;
      end
      6'b100011, 6'b010011, 6'b001011: begin
        six_balanced = 1'b1;
        six_alternate_negative = 1'b1;
      end
      6'b110100, 6'b101100, 6'b011100: begin
        six_balanced = 1'b1;
        six_alternate_positive = 1'b1;
      end
      // D.7 has a balanced code for each disparity
      6'b111000: begin
        six_seven_negative = 1'b1;
      end
      6'b000111: begin
        six_seven_positive = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // 4b codes by the disparity after the 6b sub-block
  // x.A7 follows D.17, D.18 and D.20 only after a negative and D.11, D.13 and D.14
  // only after a positive 6b sub-block, and there it replaces x.P7
  always_comb begin
    case (fghj)
      4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110: begin
        four_after_negative = 1'b1;
      end
      4'b1110: begin
        four_after_negative = !six_alternate_negative && !six_k28;
      end
      4'b0111: begin
        four_after_negative = six_alternate_negative || six_control_seven || six_k28;
      end
      default: begin
        four_after_negative = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (fghj)
      4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110: begin
        four_after_positive = 1'b1;
      end
      4'b0001: begin
        four_after_positive = !six_alternate_positive && !six_k28;
      end
      4'b1000: begin
        four_after_positive = six_alternate_positive || six_control_seven || six_k28;
      end
      default: begin
        four_after_positive = 1'b0;
      end
    endcase
  end

  // columns of the code tables
  assign valid_negative = (six_heavy && four_after_positive) || ((six_balanced || six_seven_negative) && four_after_negative);
  assign valid_positive = (six_light && four_after_negative) || ((six_balanced || six_seven_positive) && four_after_positive);
  assign code_error = !valid_negative && !valid_positive;

endmodule
