module top_trigger (
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic [3:0] lane_trigger,
  input  logic [3:0] trigger_lanes,
  input  logic       trig_in,
  output logic       trig_out,
  output logic       hub_trigger
);

  // lane_trigger comes straight from the lane output registers with no
  // stage in between, because trig_out must rise one edge after them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trig_out <= 1'b0;
      hub_trigger <= 1'b0;
    end else begin
      trig_out <= (lane_trigger & trigger_lanes) != 4'b0;
      hub_trigger <= trig_in;
    end
  end

endmodule
