module hub_regs (
  input  logic            core_clk,
  input  logic            core_reset,

  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,
  output logic            reg_ack,

  output logic [3:0]      deskew_lanes,
  output logic            deskew_auto,
  output logic            deskew_align,
  output logic [3:0]      deskew_overflow_clear,
  input  logic            deskew_aligned,
  input  logic [3:0]      deskew_overflow,
  input  logic [3:0][7:0] deskew_tap,

  output logic            capture_arm,
  output logic            capture_arm_request,
  output logic            capture_start_on_trigger,
  output logic            capture_stop_after_post,
  output logic            capture_trig_in,
  output logic [3:0]      capture_lanes,
  output logic [31:0]     capture_post,
  output logic            capture_overrun_clear,
  input  logic [7:0]      capture_status,
  input  logic            capture_overrun,
  input  logic [31:0]     capture_words,
  input  logic [31:0]     capture_dropped,
  input  logic [31:0]     capture_trigger,

  output logic            log_enable,
  output logic [3:0]      log_lanes,
  output logic            log_pop,
  output logic            log_clear,
  input  logic [8:0]      log_entries,
  input  logic            log_entry_valid,
  input  logic [31:0]     log_lost,
  input  logic [127:0]    log_entry,
  input  logic            log_pop_done
);

  // word addresses
  localparam logic [7:0] ADDR_DESKEW_CTRL = 8'h00;
  localparam logic [7:0] ADDR_DESKEW_CMD = 8'h01;
  localparam logic [7:0] ADDR_DESKEW_STATUS = 8'h02;
  localparam logic [7:0] ADDR_DESKEW_STICKY = 8'h03;
  localparam logic [7:0] ADDR_DESKEW_TAP0 = 8'h04;
  localparam logic [7:0] ADDR_DESKEW_TAP1 = 8'h05;
  localparam logic [7:0] ADDR_DESKEW_TAP2 = 8'h06;
  localparam logic [7:0] ADDR_DESKEW_TAP3 = 8'h07;
  localparam logic [7:0] ADDR_CAPTURE_CTRL = 8'h08;
  localparam logic [7:0] ADDR_CAPTURE_POST = 8'h09;
  localparam logic [7:0] ADDR_CAPTURE_STATUS = 8'h0A;
  localparam logic [7:0] ADDR_CAPTURE_STICKY = 8'h0B;
  localparam logic [7:0] ADDR_CAPTURE_WORDS = 8'h0C;
  localparam logic [7:0] ADDR_CAPTURE_DROPPED = 8'h0D;
  localparam logic [7:0] ADDR_CAPTURE_TRIGGER = 8'h0E;
  localparam logic [7:0] ADDR_LOG_CTRL = 8'h10;
  localparam logic [7:0] ADDR_LOG_STATUS = 8'h11;
  localparam logic [7:0] ADDR_LOG_POP = 8'h12;
  localparam logic [7:0] ADDR_LOG_CLEAR = 8'h13;
  localparam logic [7:0] ADDR_LOG_LOST = 8'h14;
  localparam logic [7:0] ADDR_LOG_ENTRY0 = 8'h18;
  localparam logic [7:0] ADDR_LOG_ENTRY1 = 8'h19;
  localparam logic [7:0] ADDR_LOG_ENTRY2 = 8'h1A;
  localparam logic [7:0] ADDR_LOG_ENTRY3 = 8'h1B;

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        write;
  logic [31:0] read_value;

  // request register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign write = req_q && write_q;

  // configuration
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      deskew_lanes <= 4'hF;
      deskew_auto <= 1'b1;
      capture_arm <= 1'b0;
      capture_start_on_trigger <= 1'b0;
      capture_stop_after_post <= 1'b0;
      capture_trig_in <= 1'b0;
      capture_lanes <= '0;
      capture_post <= '0;
      log_enable <= 1'b0;
      log_lanes <= '0;
    end else if (write) begin
      case (addr_q)
        ADDR_DESKEW_CTRL: {deskew_auto, deskew_lanes} <= wdata_q[4:0];
        ADDR_CAPTURE_CTRL: {capture_lanes, capture_trig_in, capture_stop_after_post, capture_start_on_trigger, capture_arm} <= wdata_q[7:0];
        ADDR_CAPTURE_POST: capture_post <= wdata_q;
        ADDR_LOG_CTRL: {log_lanes, log_enable} <= {wdata_q[7:4], wdata_q[0]};
        default: ;
      endcase
    end
  end

  // commands
  // a write that changes the deskew lane set restarts alignment, as the
  // align command does, because the new lanes hold no matching markers yet
  assign deskew_align = write && ((addr_q == ADDR_DESKEW_CMD && wdata_q[0]) || (addr_q == ADDR_DESKEW_CTRL && wdata_q[3:0] != deskew_lanes));
  assign deskew_overflow_clear = {4{write && addr_q == ADDR_DESKEW_STICKY}} & wdata_q[3:0];
  assign capture_arm_request = write && addr_q == ADDR_CAPTURE_CTRL && wdata_q[0];
  assign capture_overrun_clear = write && addr_q == ADDR_CAPTURE_STICKY && wdata_q[0];
  assign log_pop = write && addr_q == ADDR_LOG_POP && wdata_q[0];
  assign log_clear = write && addr_q == ADDR_LOG_CLEAR && wdata_q[0];

  // read
  always_comb begin
    case (addr_q)
      ADDR_DESKEW_CTRL: read_value = {27'h0, deskew_auto, deskew_lanes};
      ADDR_DESKEW_STATUS: read_value = {30'h0, !deskew_aligned, deskew_aligned};
      ADDR_DESKEW_STICKY: read_value = {28'h0, deskew_overflow};
      ADDR_DESKEW_TAP0: read_value = {24'h0, deskew_tap[0]};
      ADDR_DESKEW_TAP1: read_value = {24'h0, deskew_tap[1]};
      ADDR_DESKEW_TAP2: read_value = {24'h0, deskew_tap[2]};
      ADDR_DESKEW_TAP3: read_value = {24'h0, deskew_tap[3]};
      ADDR_CAPTURE_CTRL: read_value = {24'h0, capture_lanes, capture_trig_in, capture_stop_after_post, capture_start_on_trigger, capture_arm};
      ADDR_CAPTURE_POST: read_value = capture_post;
      ADDR_CAPTURE_STATUS: read_value = {24'h0, capture_status};
      ADDR_CAPTURE_STICKY: read_value = {31'h0, capture_overrun};
      ADDR_CAPTURE_WORDS: read_value = capture_words;
      ADDR_CAPTURE_DROPPED: read_value = capture_dropped;
      ADDR_CAPTURE_TRIGGER: read_value = capture_trigger;
      ADDR_LOG_CTRL: read_value = {24'h0, log_lanes, 3'h0, log_enable};
      ADDR_LOG_STATUS: read_value = {15'h0, log_entry_valid, 7'h0, log_entries};
      ADDR_LOG_LOST: read_value = log_lost;
      ADDR_LOG_ENTRY0: read_value = log_entry[31:0];
      ADDR_LOG_ENTRY1: read_value = log_entry[63:32];
      ADDR_LOG_ENTRY2: read_value = log_entry[95:64];
      ADDR_LOG_ENTRY3: read_value = log_entry[127:96];
      default: read_value = 32'h0;
    endcase
  end

  // response
  // a pop is acknowledged once its entry is in LOG_ENTRY0 to LOG_ENTRY3
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (req_q && !log_pop) || log_pop_done;
      if (req_q && !write_q) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
