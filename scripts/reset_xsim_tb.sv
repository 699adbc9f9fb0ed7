`timescale 1ps/1fs

module reset_xsim_tb;

  localparam real HALF_PERIOD = 444.4445;
  localparam int HANDSHAKE_LIMIT = 200;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [9:0]  phy_symbol [4];
  logic [3:0]  phy_valid = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        trig_in = 1'b0;
  logic        trig_out;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'b1111;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        timebase_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [99:0] scan_in = '0;
  logic [99:0] scan_out;

  bert_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_rst_n),
    .phy_lane0_symbol (phy_symbol[0]),
    .phy_lane0_valid  (phy_valid[0]),
    .phy_lane1_symbol (phy_symbol[1]),
    .phy_lane1_valid  (phy_valid[1]),
    .phy_lane2_symbol (phy_symbol[2]),
    .phy_lane2_valid  (phy_valid[2]),
    .phy_lane3_symbol (phy_symbol[3]),
    .phy_lane3_valid  (phy_valid[3]),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .trig_in          (trig_in),
    .trig_out         (trig_out),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .timebase_sync    (timebase_sync),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  // axi_clk toggles in the same step as every core_clk rise, so their rising
  // edges are aligned as at the block boundary.
  initial begin
    forever begin
      #(HALF_PERIOD) core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(HALF_PERIOD) core_clk = 1'b0;
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      phy_symbol[lane] = '0;
    end
  end

  // X and Z watch on the control outputs
  localparam int OUTPUTS = 11;
  string output_name [OUTPUTS] = '{
    "m_axis_tvalid", "m_axis_tlast", "trig_out", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
    "s_axil_arready", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp", "scan_out"};
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  bit watching = 1'b0;
  int cycle = 0;
  int failures = 0;

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(m_axis_tvalid);
      1: return $isunknown(m_axis_tlast);
      2: return $isunknown(trig_out);
      3: return $isunknown(s_axil_awready);
      4: return $isunknown(s_axil_wready);
      5: return $isunknown(s_axil_bvalid);
      6: return $isunknown(s_axil_arready);
      7: return $isunknown(s_axil_rvalid);
      8: return $isunknown(s_axil_bresp);
      9: return $isunknown(s_axil_rresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (watching) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(i)) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // register port
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    @(negedge axi_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge axi_clk);
    s_axil_bready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT || s_axil_bresp !== 2'b00) begin
      $display("FAIL write %h: no OKAY response within %0d axi_clk cycles (bresp %b)", address, HANDSHAKE_LIMIT, s_axil_bresp);
      failures++;
    end else begin
      $display("PASS write %h: OKAY after %0d axi_clk cycles", address, waited);
    end
  endtask

  task automatic axi_read(input logic [15:0] address, input logic [31:0] expected);
    int waited;
    @(negedge axi_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge axi_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge axi_clk);
    s_axil_rready = 1'b0;
    if (waited >= HANDSHAKE_LIMIT || s_axil_rresp !== 2'b00 || s_axil_rdata !== expected) begin
      $display("FAIL read %h: %h (rresp %b), expected %h with OKAY", address, s_axil_rdata, s_axil_rresp, expected);
      failures++;
    end else begin
      $display("PASS read %h: %h after %0d axi_clk cycles", address, s_axil_rdata, waited);
    end
  endtask

  int core_reset_cycles = 24;
  int axi_reset_cycles = 16;
  int idle_cycles = 400;

  // both resets from time zero, with every register unknown
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    $display("reset_xsim: core_rst_n low for %0d core_clk cycles, axi_rst_n low for %0d axi_clk cycles",
      core_reset_cycles, axi_reset_cycles);
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (axi_reset_cycles) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
    join
    watching = 1'b1;
    $display("reset_xsim: both resets released at core_clk cycle %0d, watching the control outputs", cycle);

    // lanes disabled, capture left disarmed
    repeat (40) @(posedge core_clk);
    axi_read(16'h0000, 32'h5442_4552);
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(16'h2000 + 16'h1000 * lane, 32'h0000_FF00);
    end
    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] == 0) begin
        $display("PASS %s: known in every cycle after reset", output_name[i]);
      end else begin
        $display("FAIL %s: X or Z in %0d cycles, first at cycle %0d", output_name[i], unknown_cycles[i], first_unknown[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("reset_xsim: PASS (%0d outputs over %0d core_clk cycles)", OUTPUTS, cycle);
    end else begin
      $display("reset_xsim: FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
