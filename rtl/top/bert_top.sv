module bert_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic [9:0]  phy_lane0_symbol,
  input  logic        phy_lane0_valid,
  input  logic [9:0]  phy_lane1_symbol,
  input  logic        phy_lane1_valid,
  input  logic [9:0]  phy_lane2_symbol,
  input  logic        phy_lane2_valid,
  input  logic [9:0]  phy_lane3_symbol,
  input  logic        phy_lane3_valid,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        trig_in,
  output logic        trig_out,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        timebase_sync,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [99:0] scan_in,
  output logic [99:0] scan_out
);

  logic             core_reset_sync;
  logic             core_reset;
  logic [4:0]       partition_reset;
  logic             axi_reset;

  logic             request_toggle;
  logic             request_write;
  logic [15:2]      request_address;
  logic [31:0]      request_wdata;
  logic             response_toggle;
  logic [31:0]      response_rdata;

  logic [4:0]       partition_req;
  logic [4:0]       partition_ack;
  logic [4:0][31:0] partition_rdata;
  logic             top_req;
  logic             top_ack;
  logic [31:0]      top_rdata;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;

  logic             snapshot;
  logic [3:0]       trigger_lanes;
  logic             timebase_run;
  logic             timebase_sync_load;
  logic [63:0]      timebase_preset;
  logic             timebase_load;
  logic [63:0]      timebase;
  logic [63:0]      timebase_snap;
  logic [31:0]      timebase_sync_count;
  logic             hub_trigger;
  logic [3:0]       lane_trigger;

  logic [63:0]      readout_data;
  logic             readout_valid;
  logic             readout_last;
  logic             readout_ready;

  logic [15:0]      lane0_field;
  logic             lane0_field_valid;
  logic             lane0_marker;
  logic             lane0_realign;
  logic             bank0_wake;
  logic             bank0_req;
  logic             bank0_write;
  logic [9:0]       bank0_addr;
  logic [63:0]      bank0_wdata;
  logic [63:0]      bank0_rdata;

  logic [15:0]      lane1_field;
  logic             lane1_field_valid;
  logic             lane1_marker;
  logic             lane1_realign;
  logic             bank1_wake;
  logic             bank1_req;
  logic             bank1_write;
  logic [9:0]       bank1_addr;
  logic [63:0]      bank1_wdata;
  logic [63:0]      bank1_rdata;

  logic [15:0]      lane2_field;
  logic             lane2_field_valid;
  logic             lane2_marker;
  logic             lane2_realign;
  logic             bank2_wake;
  logic             bank2_req;
  logic             bank2_write;
  logic [9:0]       bank2_addr;
  logic [63:0]      bank2_wdata;
  logic [63:0]      bank2_rdata;

  logic [15:0]      lane3_field;
  logic             lane3_field_valid;
  logic             lane3_marker;
  logic             lane3_realign;
  logic             bank3_wake;
  logic             bank3_req;
  logic             bank3_write;
  logic [9:0]       bank3_addr;
  logic [63:0]      bank3_wdata;
  logic [63:0]      bank3_rdata;

  // resets
  top_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .core_reset_sync (core_reset_sync),
    .core_reset      (core_reset),
    .partition_reset (partition_reset),
    .axi_reset       (axi_reset)
  );

  // register port
  top_axil_slave u_axil_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .core_reset_sync (core_reset_sync),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata)
  );

  top_register_bridge u_register_bridge (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_reset_sync (core_reset_sync),
    .axi_reset       (axi_reset),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .partition_req   (partition_req),
    .partition_ack   (partition_ack),
    .partition_rdata (partition_rdata),
    .top_req         (top_req),
    .top_ack         (top_ack),
    .top_rdata       (top_rdata),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata)
  );

  top_regs u_regs (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .reg_req             (top_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (top_rdata),
    .reg_ack             (top_ack),
    .snapshot            (snapshot),
    .trigger_lanes       (trigger_lanes),
    .timebase_run        (timebase_run),
    .timebase_sync_load  (timebase_sync_load),
    .timebase_preset     (timebase_preset),
    .timebase_load       (timebase_load),
    .timebase_snap       (timebase_snap),
    .timebase_sync_count (timebase_sync_count)
  );

  // timebase
  top_timebase u_timebase (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .timebase_sync (timebase_sync),
    .run           (timebase_run),
    .sync_load     (timebase_sync_load),
    .load          (timebase_load),
    .preset        (timebase_preset),
    .snapshot      (snapshot),
    .timebase      (timebase),
    .snap          (timebase_snap),
    .sync_count    (timebase_sync_count)
  );

  // trigger
  top_trigger u_trigger (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .lane_trigger  (lane_trigger),
    .trigger_lanes (trigger_lanes),
    .trig_in       (trig_in),
    .trig_out      (trig_out),
    .hub_trigger   (hub_trigger)
  );

  // readout
  // the buffer takes the synchronized reset two stages ahead of the
  // partitions to drop m_axis_tvalid as early as the reset allows
  top_readout_buffer u_readout_buffer (
    .core_clk      (core_clk),
    .core_reset    (core_reset_sync),
    .readout_data  (readout_data),
    .readout_valid (readout_valid),
    .readout_last  (readout_last),
    .readout_ready (readout_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // lanes
  bert_lane u_lane0 (
    .core_clk         (core_clk),
    .core_reset       (partition_reset[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .phy_symbol       (phy_lane0_symbol),
    .phy_valid        (phy_lane0_valid),
    .reg_req          (partition_req[0]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (partition_rdata[0]),
    .reg_ack          (partition_ack[0]),
    .snapshot         (snapshot),
    .bank_wake        (bank0_wake),
    .bank_req         (bank0_req),
    .bank_write       (bank0_write),
    .bank_addr        (bank0_addr),
    .bank_wdata       (bank0_wdata),
    .bank_rdata       (bank0_rdata),
    .lane_field       (lane0_field),
    .lane_field_valid (lane0_field_valid),
    .lane_marker      (lane0_marker),
    .lane_realign     (lane0_realign),
    .lane_trigger     (lane_trigger[0])
  );

  bert_lane u_lane1 (
    .core_clk         (core_clk),
    .core_reset       (partition_reset[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .phy_symbol       (phy_lane1_symbol),
    .phy_valid        (phy_lane1_valid),
    .reg_req          (partition_req[1]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (partition_rdata[1]),
    .reg_ack          (partition_ack[1]),
    .snapshot         (snapshot),
    .bank_wake        (bank1_wake),
    .bank_req         (bank1_req),
    .bank_write       (bank1_write),
    .bank_addr        (bank1_addr),
    .bank_wdata       (bank1_wdata),
    .bank_rdata       (bank1_rdata),
    .lane_field       (lane1_field),
    .lane_field_valid (lane1_field_valid),
    .lane_marker      (lane1_marker),
    .lane_realign     (lane1_realign),
    .lane_trigger     (lane_trigger[1])
  );

  bert_lane u_lane2 (
    .core_clk         (core_clk),
    .core_reset       (partition_reset[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .phy_symbol       (phy_lane2_symbol),
    .phy_valid        (phy_lane2_valid),
    .reg_req          (partition_req[2]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (partition_rdata[2]),
    .reg_ack          (partition_ack[2]),
    .snapshot         (snapshot),
    .bank_wake        (bank2_wake),
    .bank_req         (bank2_req),
    .bank_write       (bank2_write),
    .bank_addr        (bank2_addr),
    .bank_wdata       (bank2_wdata),
    .bank_rdata       (bank2_rdata),
    .lane_field       (lane2_field),
    .lane_field_valid (lane2_field_valid),
    .lane_marker      (lane2_marker),
    .lane_realign     (lane2_realign),
    .lane_trigger     (lane_trigger[2])
  );

  bert_lane u_lane3 (
    .core_clk         (core_clk),
    .core_reset       (partition_reset[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .phy_symbol       (phy_lane3_symbol),
    .phy_valid        (phy_lane3_valid),
    .reg_req          (partition_req[3]),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (partition_rdata[3]),
    .reg_ack          (partition_ack[3]),
    .snapshot         (snapshot),
    .bank_wake        (bank3_wake),
    .bank_req         (bank3_req),
    .bank_write       (bank3_write),
    .bank_addr        (bank3_addr),
    .bank_wdata       (bank3_wdata),
    .bank_rdata       (bank3_rdata),
    .lane_field       (lane3_field),
    .lane_field_valid (lane3_field_valid),
    .lane_marker      (lane3_marker),
    .lane_realign     (lane3_realign),
    .lane_trigger     (lane_trigger[3])
  );

  // hub
  bert_hub u_hub (
    .core_clk          (core_clk),
    .core_reset        (partition_reset[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[87:64]),
    .scan_out          (scan_out[87:64]),
    .reg_req           (partition_req[4]),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (partition_rdata[4]),
    .reg_ack           (partition_ack[4]),
    .lane0_field       (lane0_field),
    .lane0_field_valid (lane0_field_valid),
    .lane0_marker      (lane0_marker),
    .lane0_realign     (lane0_realign),
    .lane1_field       (lane1_field),
    .lane1_field_valid (lane1_field_valid),
    .lane1_marker      (lane1_marker),
    .lane1_realign     (lane1_realign),
    .lane2_field       (lane2_field),
    .lane2_field_valid (lane2_field_valid),
    .lane2_marker      (lane2_marker),
    .lane2_realign     (lane2_realign),
    .lane3_field       (lane3_field),
    .lane3_field_valid (lane3_field_valid),
    .lane3_marker      (lane3_marker),
    .lane3_realign     (lane3_realign),
    .bank0_wake        (bank0_wake),
    .bank0_req         (bank0_req),
    .bank0_write       (bank0_write),
    .bank0_addr        (bank0_addr),
    .bank0_wdata       (bank0_wdata),
    .bank0_rdata       (bank0_rdata),
    .bank1_wake        (bank1_wake),
    .bank1_req         (bank1_req),
    .bank1_write       (bank1_write),
    .bank1_addr        (bank1_addr),
    .bank1_wdata       (bank1_wdata),
    .bank1_rdata       (bank1_rdata),
    .bank2_wake        (bank2_wake),
    .bank2_req         (bank2_req),
    .bank2_write       (bank2_write),
    .bank2_addr        (bank2_addr),
    .bank2_wdata       (bank2_wdata),
    .bank2_rdata       (bank2_rdata),
    .bank3_wake        (bank3_wake),
    .bank3_req         (bank3_req),
    .bank3_write       (bank3_write),
    .bank3_addr        (bank3_addr),
    .bank3_wdata       (bank3_wdata),
    .bank3_rdata       (bank3_rdata),
    .timebase          (timebase),
    .trigger_in        (hub_trigger),
    .readout_data      (readout_data),
    .readout_valid     (readout_valid),
    .readout_last      (readout_last),
    .readout_ready     (readout_ready)
  );

  // the top's own chains are stitched by the flow after placement
  assign scan_out[99:88] = '0;

endmodule
