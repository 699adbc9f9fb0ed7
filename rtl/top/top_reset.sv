module top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic core_reset_sync,
  output logic core_reset,
  output logic [4:0] partition_reset,
  output logic axi_reset
);

  logic core_rst_n_sync;
  logic core_reset_assert;
  logic core_reset_stage;
  logic axi_rst_n_sync;
  logic axi_reset_assert;

  // core domain
  bert_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  // the synchronizer asserts asynchronously. two plain flops follow it, and
  // only their output is used by any logic
  always_ff @(posedge core_clk) begin
    core_reset_assert <= !core_rst_n_sync;
    core_reset_sync <= core_reset_assert;
  end

  // pipeline to the partitions
  // each partition gets its own last stage so that no flop drives two
  // partitions across the die. keep stops synthesis merging the copies
  always_ff @(posedge core_clk) begin
    core_reset_stage <= core_reset_sync;
    core_reset <= core_reset_stage;
  end

  (* keep *) logic [4:0] partition_reset_copy;

  always_ff @(posedge core_clk) begin
    partition_reset_copy <= {5{core_reset_stage}};
  end

  assign partition_reset = partition_reset_copy;

  // axi domain
  bert_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_rst_n_sync)
  );

  always_ff @(posedge axi_clk) begin
    axi_reset_assert <= !axi_rst_n_sync;
    axi_reset <= axi_reset_assert;
  end

endmodule
