module lane_statistics (
  input  logic              clk,
  input  logic              register_clk,
  input  logic              core_reset,

  input  logic [7:0]        burst_gap,
  input  logic [47:0]       preset_value,
  input  logic              clear_counters,
  input  logic              clear_histogram,
  input  logic              preset_counters,

  input  logic              symbol_valid,
  input  logic [3:0]        symbol_bits,
  input  logic [3:0]        symbol_errors,
  input  logic              symbol_code_error,
  input  logic              symbol_disp_error,
  output logic              burst_start,
  output logic              busy,

  input  logic              snapshot,
  output logic [4:0][47:0]  snapshot_count,
  output logic [4:0]        snapshot_saturated,
  output logic [15:0][31:0] snapshot_bins
);

  logic              checked;
  logic              errored;
  logic              stage_valid;
  logic [3:0]        stage_bits;
  logic [3:0]        stage_errors;
  logic              stage_code_error;
  logic              stage_disp_error;
  logic              count_valid;
  logic [3:0]        count_bits;
  logic [3:0]        count_errors;
  logic              count_code_error;
  logic              count_disp_error;
  logic              in_burst;
  logic [7:0]        gap_count;
  logic [7:0]        gap_next;
  logic [15:0]       next_length;
  logic [15:0]       length_step;
  logic [3:0]        length_bin;
  logic              burst_end;
  logic [4:0][3:0]   increment;
  logic [4:0][47:0]  count;
  logic [4:0]        saturated;
  logic [15:0][31:0] bin_count;

  function automatic logic [3:0] floor_log2(input logic [15:0] length);
    floor_log2 = '0;
    for (int index = 1; index < 16; index++) begin
      if (length[index]) begin
        floor_log2 = index[3:0];
      end
    end
  endfunction

  // errored symbol
  assign checked = symbol_bits != 4'd0;
  assign errored = symbol_valid && ((checked && symbol_errors != 4'd0) || symbol_code_error || symbol_disp_error);

  // two count stages, level with the burst tracker and the histogram
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      stage_bits <= '0;
      stage_errors <= '0;
      stage_code_error <= 1'b0;
      stage_disp_error <= 1'b0;
    end else begin
      stage_valid <= symbol_valid;
      stage_bits <= symbol_valid ? symbol_bits : 4'd0;
      stage_errors <= (symbol_valid && checked) ? symbol_errors : 4'd0;
      stage_code_error <= symbol_valid && symbol_code_error;
      stage_disp_error <= symbol_valid && symbol_disp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_valid <= 1'b0;
      count_bits <= '0;
      count_errors <= '0;
      count_code_error <= 1'b0;
      count_disp_error <= 1'b0;
    end else begin
      count_valid <= stage_valid;
      count_bits <= stage_bits;
      count_errors <= stage_errors;
      count_code_error <= stage_code_error;
      count_disp_error <= stage_disp_error;
    end
  end

  assign busy = stage_valid || count_valid;

  // burst tracker
  // next_length is the length the burst reaches if the current symbol is
  // errored, which keeps the incrementer out of the bin encoder's path
  assign gap_next = gap_count + 8'd1;
  assign length_step = (&next_length) ? next_length : next_length + 16'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_burst <= 1'b0;
      gap_count <= '0;
      next_length <= '0;
      length_bin <= '0;
      burst_start <= 1'b0;
      burst_end <= 1'b0;
    end else begin
      burst_start <= errored && !in_burst;
      burst_end <= 1'b0;
      if (errored && !in_burst) begin
        // with a gap of zero every burst ends at its first symbol
        in_burst <= burst_gap != 8'd0;
        burst_end <= burst_gap == 8'd0;
        gap_count <= '0;
        next_length <= 16'd2;
        length_bin <= '0;
      end else if (errored) begin
        gap_count <= '0;
        next_length <= length_step;
        length_bin <= floor_log2(next_length);
      end else if (symbol_valid && in_burst) begin
        gap_count <= gap_next;
        next_length <= length_step;
        if (gap_next >= burst_gap) begin
          in_burst <= 1'b0;
          burst_end <= 1'b1;
        end
      end
    end
  end

  // counters
  assign increment[0] = {3'd0, count_valid};
  assign increment[1] = count_bits;
  assign increment[2] = count_errors;
  assign increment[3] = {3'd0, count_code_error};
  assign increment[4] = {3'd0, count_disp_error};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    lane_counter u_counter (
      .clk          (clk),
      .core_reset   (core_reset),
      .clear        (clear_counters),
      .preset       (preset_counters),
      .preset_value (preset_value),
      .increment    (increment[index]),
      .value        (count[index]),
      .saturated    (saturated[index])
    );
  end

  lane_histogram u_histogram (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (clear_histogram),
    .increment  (burst_end),
    .bin        (length_bin),
    .bin_count       (bin_count)
  );

  // snapshot copies
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      snapshot_count <= '0;
      snapshot_saturated <= '0;
      snapshot_bins <= '0;
    end else if (snapshot) begin
      snapshot_count <= count;
      snapshot_saturated <= saturated;
      snapshot_bins <= bin_count;
    end
  end

endmodule
