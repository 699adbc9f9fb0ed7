module top_regs (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  output logic        snapshot,
  output logic [3:0]  trigger_lanes,
  output logic        timebase_run,
  output logic        timebase_sync_load,
  output logic [63:0] timebase_preset,
  output logic        timebase_load,
  input  logic [63:0] timebase_snap,
  input  logic [31:0] timebase_sync_count
);

  localparam logic [31:0] ID = 32'h5442_4552;

  // equal to the hub's default deskew depth
  localparam int DESKEW_DEPTH = 48;

  // word addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH = 8'h02;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h03;
  localparam logic [7:0] ADDR_TRIG_CTRL = 8'h04;
  localparam logic [7:0] ADDR_TB_CTRL = 8'h05;
  localparam logic [7:0] ADDR_TB_PRESET_LO = 8'h06;
  localparam logic [7:0] ADDR_TB_PRESET_HI = 8'h07;
  localparam logic [7:0] ADDR_TB_CMD = 8'h08;
  localparam logic [7:0] ADDR_TB_SNAP_LO = 8'h09;
  localparam logic [7:0] ADDR_TB_SNAP_HI = 8'h0A;
  localparam logic [7:0] ADDR_TB_SYNC_COUNT = 8'h0B;

  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        write;

  assign write = reg_req && reg_write;

  // control registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scratch <= '0;
      trigger_lanes <= '0;
      timebase_run <= 1'b1;
      timebase_sync_load <= 1'b0;
      timebase_preset <= '0;
    end else if (write) begin
      case (reg_addr)
        ADDR_SCRATCH: scratch <= reg_wdata;
        ADDR_TRIG_CTRL: trigger_lanes <= reg_wdata[3:0];
        ADDR_TB_CTRL: {timebase_sync_load, timebase_run} <= reg_wdata[1:0];
        ADDR_TB_PRESET_LO: timebase_preset[31:0] <= reg_wdata;
        ADDR_TB_PRESET_HI: timebase_preset[63:32] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // commands
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snapshot <= 1'b0;
      timebase_load <= 1'b0;
    end else begin
      snapshot <= write && reg_addr == ADDR_SNAPSHOT && reg_wdata[0];
      timebase_load <= write && reg_addr == ADDR_TB_CMD && reg_wdata[0];
    end
  end

  // read
  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID;
      ADDR_PARAMS: read_value = 32'(DESKEW_DEPTH);
      ADDR_SCRATCH: read_value = scratch;
      ADDR_TRIG_CTRL: read_value = {28'b0, trigger_lanes};
      ADDR_TB_CTRL: read_value = {30'b0, timebase_sync_load, timebase_run};
      ADDR_TB_PRESET_LO: read_value = timebase_preset[31:0];
      ADDR_TB_PRESET_HI: read_value = timebase_preset[63:32];
      ADDR_TB_SNAP_LO: read_value = timebase_snap[31:0];
      ADDR_TB_SNAP_HI: read_value = timebase_snap[63:32];
      ADDR_TB_SYNC_COUNT: read_value = timebase_sync_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
