module lane_histogram (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              clear,
  input  logic              increment,
  input  logic [3:0]        bin,
  output logic [15:0][31:0] bin_count
);

  logic        request;
  logic [3:0]  request_bin;
  logic [31:0] stored_value;
  logic [31:0] read_value;
  logic        read_full;
  logic [31:0] selected;
  logic        selected_full;
  logic [31:0] updated;

  // read stage, forwarding the update of the same bin in flight
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= increment;
    end
  end

  // the saturation test is made here, so the write stage holds only the
  // incrementer. a forwarded bin is full when the update in flight fills it
  assign stored_value = bin_count[bin];

  always_comb begin
    if (clear) begin
      read_value = '0;
      read_full = 1'b0;
    end else if (request && request_bin == bin) begin
      read_value = updated;
      read_full = selected_full || selected == 32'hFFFF_FFFE;
    end else begin
      read_value = stored_value;
      read_full = &stored_value;
    end
  end

  always_ff @(posedge clk) begin
    if (increment) begin
      request_bin <= bin;
      selected <= read_value;
      selected_full <= read_full;
    end
  end

  // write stage
  assign updated = selected_full ? selected : selected + 32'd1;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (core_reset || clear) begin
        bin_count[index] <= '0;
      end else if (request && request_bin == index[3:0]) begin
        bin_count[index] <= updated;
      end
    end
  end

endmodule
