module bert_hub #(
  parameter int DESKEW_DEPTH = 48
) (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic [15:0] lane0_field,
  input  logic        lane0_field_valid,
  input  logic        lane0_marker,
  input  logic        lane0_realign,

  input  logic [15:0] lane1_field,
  input  logic        lane1_field_valid,
  input  logic        lane1_marker,
  input  logic        lane1_realign,

  input  logic [15:0] lane2_field,
  input  logic        lane2_field_valid,
  input  logic        lane2_marker,
  input  logic        lane2_realign,

  input  logic [15:0] lane3_field,
  input  logic        lane3_field_valid,
  input  logic        lane3_marker,
  input  logic        lane3_realign,

  output logic        bank0_wake,
  output logic        bank0_req,
  output logic        bank0_write,
  output logic [9:0]  bank0_addr,
  output logic [63:0] bank0_wdata,
  input  logic [63:0] bank0_rdata,

  output logic        bank1_wake,
  output logic        bank1_req,
  output logic        bank1_write,
  output logic [9:0]  bank1_addr,
  output logic [63:0] bank1_wdata,
  input  logic [63:0] bank1_rdata,

  output logic        bank2_wake,
  output logic        bank2_req,
  output logic        bank2_write,
  output logic [9:0]  bank2_addr,
  output logic [63:0] bank2_wdata,
  input  logic [63:0] bank2_rdata,

  output logic        bank3_wake,
  output logic        bank3_req,
  output logic        bank3_write,
  output logic [9:0]  bank3_addr,
  output logic [63:0] bank3_wdata,
  input  logic [63:0] bank3_rdata,

  input  logic [63:0] timebase,
  input  logic        trigger_in,

  output logic [63:0] readout_data,
  output logic        readout_valid,
  output logic        readout_last,
  input  logic        readout_ready
);

  // reset
  // the reset is registered at the boundary, so the port drives one flop and
  // the fan-out tree starts inside the partition
  logic partition_reset;

  always_ff @(posedge core_clk) begin
    partition_reset <= core_reset;
  end

  logic [3:0][15:0] lane_field;
  logic [3:0]       lane_field_valid;
  logic [3:0]       lane_marker;
  logic [3:0]       lane_realign;
  logic [3:0]       bank_wake;
  logic [3:0]       bank_req;
  logic [3:0]       bank_write;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  logic [3:0]       deskew_lanes;
  logic             deskew_auto;
  logic             deskew_align;
  logic [3:0]       deskew_overflow_clear;
  logic             deskew_aligned;
  logic [3:0]       deskew_overflow;
  logic [3:0][7:0]  deskew_tap;
  logic [63:0]      word;
  logic             word_valid;
  logic [63:0]      word_time;

  logic             capture_arm;
  logic             capture_arm_request;
  logic             capture_start_on_trigger;
  logic             capture_stop_after_post;
  logic             capture_trig_in;
  logic [3:0]       capture_lanes;
  logic [31:0]      capture_post;
  logic             capture_overrun_clear;
  logic [7:0]       capture_status;
  logic             capture_overrun;
  logic [31:0]      capture_words;
  logic [31:0]      capture_dropped;
  logic [31:0]      capture_trigger;

  logic             log_enable;
  logic [3:0]       log_lanes;
  logic             log_pop;
  logic             log_clear;
  logic [8:0]       log_entries;
  logic             log_entry_valid;
  logic [31:0]      log_lost;
  logic [127:0]     log_entry;
  logic             log_pop_done;

  // chains are stitched by the flow after placement
  assign scan_out = '0;

  // lane and bank ports
  assign lane_field = {lane3_field, lane2_field, lane1_field, lane0_field};
  assign lane_field_valid = {lane3_field_valid, lane2_field_valid, lane1_field_valid, lane0_field_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};
  assign lane_realign = {lane3_realign, lane2_realign, lane1_realign, lane0_realign};
  assign bank_rdata = {bank3_rdata, bank2_rdata, bank1_rdata, bank0_rdata};

  assign bank0_wake = bank_wake[0];
  assign bank0_req = bank_req[0];
  assign bank0_write = bank_write[0];
  assign bank0_addr = bank_addr[0];
  assign bank0_wdata = bank_wdata[0];

  assign bank1_wake = bank_wake[1];
  assign bank1_req = bank_req[1];
  assign bank1_write = bank_write[1];
  assign bank1_addr = bank_addr[1];
  assign bank1_wdata = bank_wdata[1];

  assign bank2_wake = bank_wake[2];
  assign bank2_req = bank_req[2];
  assign bank2_write = bank_write[2];
  assign bank2_addr = bank_addr[2];
  assign bank2_wdata = bank_wdata[2];

  assign bank3_wake = bank_wake[3];
  assign bank3_req = bank_req[3];
  assign bank3_write = bank_write[3];
  assign bank3_addr = bank_addr[3];
  assign bank3_wdata = bank_wdata[3];

  // partition blocks
  hub_regs u_regs (
    .core_clk(core_clk),
    .core_reset(partition_reset),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .deskew_lanes(deskew_lanes),
    .deskew_auto(deskew_auto),
    .deskew_align(deskew_align),
    .deskew_overflow_clear(deskew_overflow_clear),
    .deskew_aligned(deskew_aligned),
    .deskew_overflow(deskew_overflow),
    .deskew_tap(deskew_tap),
    .capture_arm(capture_arm),
    .capture_arm_request(capture_arm_request),
    .capture_start_on_trigger(capture_start_on_trigger),
    .capture_stop_after_post(capture_stop_after_post),
    .capture_trig_in(capture_trig_in),
    .capture_lanes(capture_lanes),
    .capture_post(capture_post),
    .capture_overrun_clear(capture_overrun_clear),
    .capture_status(capture_status),
    .capture_overrun(capture_overrun),
    .capture_words(capture_words),
    .capture_dropped(capture_dropped),
    .capture_trigger(capture_trigger),
    .log_enable(log_enable),
    .log_lanes(log_lanes),
    .log_pop(log_pop),
    .log_clear(log_clear),
    .log_entries(log_entries),
    .log_entry_valid(log_entry_valid),
    .log_lost(log_lost),
    .log_entry(log_entry),
    .log_pop_done(log_pop_done)
  );

  hub_deskew #(
    .DEPTH(DESKEW_DEPTH)
  ) u_deskew (
    .core_clk(core_clk),
    .core_reset(partition_reset),
    .scan_en(scan_en),
    .lane_field(lane_field),
    .lane_field_valid(lane_field_valid),
    .lane_marker(lane_marker),
    .lane_realign(lane_realign),
    .timebase(timebase),
    .lanes(deskew_lanes),
    .auto_align(deskew_auto),
    .align(deskew_align),
    .overflow_clear(deskew_overflow_clear),
    .aligned(deskew_aligned),
    .overflow_sticky(deskew_overflow),
    .tap(deskew_tap),
    .word(word),
    .word_valid(word_valid),
    .word_time(word_time)
  );

  hub_capture u_capture (
    .core_clk(core_clk),
    .core_reset(partition_reset),
    .scan_en(scan_en),
    .word(word),
    .word_valid(word_valid),
    .trigger_in(trigger_in),
    .arm(capture_arm),
    .arm_request(capture_arm_request),
    .start_on_trigger(capture_start_on_trigger),
    .stop_after_post(capture_stop_after_post),
    .trig_in_enable(capture_trig_in),
    .trigger_lanes(capture_lanes),
    .post(capture_post),
    .overrun_clear(capture_overrun_clear),
    .status(capture_status),
    .overrun_sticky(capture_overrun),
    .words(capture_words),
    .dropped(capture_dropped),
    .trigger_index(capture_trigger),
    .bank_wake(bank_wake),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_ready(readout_ready)
  );

  hub_event_log u_event_log (
    .core_clk(core_clk),
    .core_reset(partition_reset),
    .scan_en(scan_en),
    .word(word),
    .word_valid(word_valid),
    .word_time(word_time),
    .enable(log_enable),
    .lanes(log_lanes),
    .pop(log_pop),
    .clear(log_clear),
    .entries(log_entries),
    .entry_valid(log_entry_valid),
    .lost(log_lost),
    .entry(log_entry),
    .pop_done(log_pop_done)
  );

endmodule
