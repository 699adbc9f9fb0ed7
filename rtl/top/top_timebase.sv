module top_timebase (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        timebase_sync,
  input  logic        run,
  input  logic        sync_load,
  input  logic        load,
  input  logic [63:0] preset,
  input  logic        snapshot,
  output logic [63:0] timebase,
  output logic [63:0] snap,
  output logic [31:0] sync_count
);

  logic sync_level;
  logic sync_previous;
  logic sync_rise;
  logic load_now;
  logic low_full;

  // sync pulse
  bert_sync u_sync (
    .clk      (core_clk),
    .data_in  (timebase_sync),
    .data_out (sync_level)
  );

  always_ff @(posedge core_clk) begin
    sync_previous <= sync_level;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_rise <= 1'b0;
    end else begin
      sync_rise <= sync_level && !sync_previous && sync_load;
    end
  end

  assign load_now = load || sync_rise;

  // counter
  // the upper half counts on a registered flag that the lower half is all
  // ones. no 64-bit carry chain sits in one cycle, and the value stays exact
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      timebase <= '0;
      low_full <= 1'b0;
    end else if (load_now) begin
      timebase <= preset;
      low_full <= preset[31:0] == 32'hFFFF_FFFF;
    end else if (run) begin
      timebase[31:0] <= timebase[31:0] + 32'd1;
      low_full <= timebase[31:0] == 32'hFFFF_FFFE;
      if (low_full) begin
        timebase[63:32] <= timebase[63:32] + 32'd1;
      end
    end
  end

  // sync loads
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_count <= '0;
    end else if (sync_rise) begin
      sync_count <= sync_count + 32'd1;
    end
  end

  // snapshot
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snap <= '0;
    end else if (snapshot) begin
      snap <= timebase;
    end
  end

endmodule
