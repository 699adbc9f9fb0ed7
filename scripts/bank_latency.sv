module bank_latency (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [63:0]      word,
  input  logic             word_valid,
  input  logic             trigger_in,
  input  logic             arm,
  input  logic             arm_request,
  input  logic             start_on_trigger,
  input  logic             stop_after_post,
  input  logic             trig_in_enable,
  input  logic [3:0]       trigger_lanes,
  input  logic [31:0]      post,
  input  logic             overrun_clear,
  input  logic             readout_ready
);

  logic [3:0]       bank_wake;
  logic [3:0]       bank_req;
  logic [3:0]       bank_write;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  hub_capture u_capture (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .word             (word),
    .word_valid       (word_valid),
    .trigger_in       (trigger_in),
    .arm              (arm),
    .arm_request      (arm_request),
    .start_on_trigger (start_on_trigger),
    .stop_after_post  (stop_after_post),
    .trig_in_enable   (trig_in_enable),
    .trigger_lanes    (trigger_lanes),
    .post             (post),
    .overrun_clear    (overrun_clear),
    .status           (),
    .overrun_sticky   (),
    .words            (),
    .dropped          (),
    .trigger_index    (),
    .bank_wake        (bank_wake),
    .bank_req         (bank_req),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .readout_data     (),
    .readout_valid    (),
    .readout_last     (),
    .readout_ready    (readout_ready)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bert_lane u_lane (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .scan_in          ('0),
      .scan_out         (),
      .phy_symbol       ('0),
      .phy_valid        (1'b0),
      .reg_req          (1'b0),
      .reg_write        (1'b0),
      .reg_addr         ('0),
      .reg_wdata        ('0),
      .reg_rdata        (),
      .reg_ack          (),
      .snapshot         (1'b0),
      .bank_wake        (bank_wake[lane]),
      .bank_req         (bank_req[lane]),
      .bank_write       (bank_write[lane]),
      .bank_addr        (bank_addr[lane]),
      .bank_wdata       (bank_wdata[lane]),
      .bank_rdata       (bank_rdata[lane]),
      .lane_field       (),
      .lane_field_valid (),
      .lane_marker      (),
      .lane_realign     (),
      .lane_trigger     ()
    );
  end

  // functional mode, in reset for at least eight cycles
  // The reset stays free after the eighth cycle, so every longer reset, the
  // specified 24 cycles among them, and any later reset are covered too.
  logic [3:0] cycle = '0;

  always_ff @(posedge core_clk) begin
    if (cycle != 4'd8) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_comb begin
    assume (!scan_en);
    if (cycle < 4'd8) begin
      assume (core_reset);
    end
  end

  // latency
  // A read that the hub registers in a bank output register at E0 is
  // followed through the lane: the word that the selected SRAM puts out
  // after E2 must be in the hub's input register of that bank after E4.
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    logic [4:1]       read = '0;
    logic [2:1][1:0]  macro;
    logic [63:0]      sram_word;
    logic [63:0]      expected;
    logic [3:0][63:0] macro_words;

    assign macro_words = g_lane[bank].u_lane.u_bank.ram_rdata;

    always_ff @(posedge core_clk) begin
      read[1] <= bank_req[bank] && !bank_write[bank] && !core_reset;
      read[4:2] <= read[3:1] & {3{!core_reset}};
      macro[1] <= bank_addr[bank][9:8];
      macro[2] <= macro[1];
      sram_word <= macro_words[macro[2]];
      expected <= sram_word;
    end

    always_comb begin
      if (read[4]) begin
        assert (u_capture.bank_data[bank] == expected);
      end
    end
  end

  // A read of bank 0 reaches the check within a short trace. The other
  // banks are read only after a thousand words have filled bank 0, too deep
  // to cover here.
  always_comb begin
    cover (g_check[0].read[4]);
  end

endmodule

// The SRAM is one register stage whose read word is left to the solver, so
// the proof covers every content. A write or an idle cycle leaves an
// unknown word at the output, as the simulation model does.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [63:0] content;

  always_ff @(posedge clk) begin
    rd_out <= content;
  end

endmodule
