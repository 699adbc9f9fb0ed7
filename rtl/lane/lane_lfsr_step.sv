module lane_lfsr_step #(
  parameter int          ORDER = 7,
  parameter logic [31:0] POLYNOMIAL = 32'h0000_00C1,
  parameter int          SHIFT = 10
) (
  input  logic [ORDER-1:0] state,
  output logic [ORDER-1:0] advanced,
  output logic [SHIFT-1:0] predicted
);

  // a matrix is kept row after row, bit ORDER*row+column coupling register
  // column+1 into register row+1
  typedef logic [ORDER*ORDER-1:0] matrix_t;
  typedef logic [SHIFT*ORDER-1:0] rows_t;

  // register 1 takes the feedback row, the polynomial without its constant term,
  // and register j+1 takes register j
  function automatic matrix_t transition();
    matrix_t result;
    result = '0;
    result[ORDER-1:0] = POLYNOMIAL[ORDER:1];
    for (int row = 1; row < ORDER; row++) begin
      result[ORDER*row+row-1] = 1'b1;
    end
    return result;
  endfunction

  function automatic matrix_t multiply(matrix_t left, matrix_t right);
    matrix_t product;
    product = '0;
    for (int row = 0; row < ORDER; row++) begin
      for (int k = 0; k < ORDER; k++) begin
        if (left[ORDER*row+k]) begin
          product[ORDER*row +: ORDER] ^= right[ORDER*k +: ORDER];
        end
      end
    end
    return product;
  endfunction

  function automatic matrix_t identity();
    matrix_t result;
    result = '0;
    for (int row = 0; row < ORDER; row++) begin
      result[ORDER*row+row] = 1'b1;
    end
    return result;
  endfunction

  // T^SHIFT
  function automatic matrix_t advance_matrix();
    matrix_t power;
    power = identity();
    for (int count = 0; count < SHIFT; count++) begin
      power = multiply(transition(), power);
    end
    return power;
  endfunction

  // stream bit k is register 1 after k+1 steps, the first row of T^(k+1)
  function automatic rows_t output_rows();
    matrix_t power;
    rows_t   result;
    power = identity();
    for (int k = 0; k < SHIFT; k++) begin
      power = multiply(transition(), power);
      result[ORDER*k +: ORDER] = power[ORDER-1:0];
    end
    return result;
  endfunction

  localparam matrix_t ADVANCE = advance_matrix();
  localparam rows_t OUTPUT = output_rows();

  always_comb begin
    for (int row = 0; row < ORDER; row++) begin
      advanced[row] = ^(ADVANCE[ORDER*row +: ORDER] & state);
    end
    for (int k = 0; k < SHIFT; k++) begin
      predicted[k] = ^(OUTPUT[ORDER*k +: ORDER] & state);
    end
  end

endmodule
