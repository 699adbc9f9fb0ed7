module lane_regs (
  input  logic              clk,
  input  logic              register_clk,
  input  logic              core_reset,

  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              reg_ack,
  output logic              write_pending,
  output logic              busy,

  output logic              lane_enable,
  output logic              cfg_raw,
  output logic              cfg_invert,
  output logic [7:0]        cfg_checkers,
  output logic [7:0]        cfg_align_run,
  output logic [7:0]        cfg_loss_errors,
  output logic [7:0]        cfg_loss_window,
  output logic [7:0]        cfg_lock_run,
  output logic [7:0]        cfg_unlock_errors,
  output logic [7:0]        cfg_unlock_window,
  output logic [15:0]       idle_limit,
  output logic [7:0]        burst_gap,
  output logic [9:0]        cfg_marker_raw,
  output logic [7:0]        cfg_marker_k,
  output logic [47:0]       preset_value,
  output logic [79:0]       cfg_pattern,
  output logic              cfg_committed,

  output logic              clear_counters,
  output logic              clear_histogram,
  output logic              preset_counters,
  output logic              restart_align,
  output logic              restart_hunt,
  output logic              pattern_commit,

  input  logic [3:0]        status_phase,
  input  logic              status_aligned,
  input  logic              status_locked,
  input  logic [2:0]        status_checker,
  input  logic              status_committed,
  input  logic              status_running,
  input  logic              align_lost,
  input  logic              lock_lost,

  input  logic [4:0][47:0]  snapshot_count,
  input  logic [4:0]        snapshot_saturated,
  input  logic [15:0][31:0] snapshot_bins
);

  localparam logic [7:0] LANE_CTRL = 8'h00;
  localparam logic [7:0] LANE_ALIGN = 8'h01;
  localparam logic [7:0] LANE_LOCK = 8'h02;
  localparam logic [7:0] LANE_IDLE = 8'h03;
  localparam logic [7:0] LANE_BURST = 8'h04;
  localparam logic [7:0] LANE_MARKER = 8'h05;
  localparam logic [7:0] PRESET_LO = 8'h06;
  localparam logic [7:0] PRESET_HI = 8'h07;
  localparam logic [7:0] PATTERN0 = 8'h08;
  localparam logic [7:0] PATTERN1 = 8'h09;
  localparam logic [7:0] PATTERN2 = 8'h0A;
  localparam logic [7:0] PATTERN_COMMIT = 8'h0B;
  localparam logic [7:0] LANE_CLEAR = 8'h0C;
  localparam logic [7:0] LANE_STATUS = 8'h10;
  localparam logic [7:0] LANE_STICKY = 8'h11;
  localparam logic [7:0] LOCK_LOSS_COUNT = 8'h12;
  localparam logic [7:0] REALIGN_COUNT = 8'h13;

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        write_strobe;
  logic        read_strobe;
  logic        ctrl_write;
  logic        clear_write;
  logic        sticky_write;
  logic        mode_change;
  logic [79:0] pattern_staged;
  logic        sticky_align_lost;
  logic        sticky_lock_lost;
  logic [15:0] lock_loss_count;
  logic [15:0] realign_count;
  logic [2:0]  snapshot_index;
  logic [47:0] snapshot_selected;
  logic        snapshot_flag;
  logic [31:0] read_value;

  // request register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  assign write_strobe = request && request_write;
  assign read_strobe = request && !request_write;
  assign write_pending = write_strobe;
  assign busy = request || reg_ack;

  assign ctrl_write = write_strobe && request_addr == LANE_CTRL;
  assign clear_write = write_strobe && request_addr == LANE_CLEAR;
  assign sticky_write = write_strobe && request_addr == LANE_STICKY;
  assign mode_change = request_data[1] != cfg_raw || request_data[15:8] != cfg_checkers;

  // configuration
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      lane_enable <= 1'b1;
      cfg_raw <= 1'b0;
      cfg_invert <= 1'b0;
      cfg_checkers <= 8'hFF;
      cfg_align_run <= 8'h10;
      cfg_loss_errors <= 8'h04;
      cfg_loss_window <= 8'h40;
      cfg_lock_run <= 8'h10;
      cfg_unlock_errors <= 8'h08;
      cfg_unlock_window <= 8'h40;
      idle_limit <= 16'h0100;
      burst_gap <= 8'h04;
      cfg_marker_raw <= 10'h17C;
      cfg_marker_k <= 8'hBC;
      preset_value <= '0;
      pattern_staged <= '0;
    end else if (write_strobe) begin
      case (request_addr)
        LANE_CTRL: begin
          lane_enable <= request_data[0];
          cfg_raw <= request_data[1];
          cfg_invert <= request_data[2];
          cfg_checkers <= request_data[15:8];
        end
        LANE_ALIGN: begin
          cfg_align_run <= request_data[7:0];
          cfg_loss_errors <= request_data[15:8];
          cfg_loss_window <= request_data[23:16];
        end
        LANE_LOCK: begin
          cfg_lock_run <= request_data[7:0];
          cfg_unlock_errors <= request_data[15:8];
          cfg_unlock_window <= request_data[23:16];
        end
        LANE_IDLE: begin
          idle_limit <= request_data[15:0];
        end
        LANE_BURST: begin
          burst_gap <= request_data[7:0];
        end
        LANE_MARKER: begin
          cfg_marker_raw <= request_data[9:0];
          cfg_marker_k <= request_data[23:16];
        end
        PRESET_LO: begin
          preset_value[31:0] <= request_data;
        end
        PRESET_HI: begin
          preset_value[47:32] <= request_data[15:0];
        end
        PATTERN0: begin
          pattern_staged[31:0] <= request_data;
        end
        PATTERN1: begin
          pattern_staged[63:32] <= request_data;
        end
        PATTERN2: begin
          pattern_staged[79:64] <= request_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // committed pattern
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      cfg_pattern <= '0;
      cfg_committed <= 1'b0;
    end else if (write_strobe && request_addr == PATTERN_COMMIT && request_data[0]) begin
      cfg_pattern <= pattern_staged;
      cfg_committed <= 1'b1;
    end
  end

  // command pulses
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      clear_counters <= 1'b0;
      clear_histogram <= 1'b0;
      restart_align <= 1'b0;
      restart_hunt <= 1'b0;
      preset_counters <= 1'b0;
      pattern_commit <= 1'b0;
    end else begin
      clear_counters <= clear_write && request_data[0];
      clear_histogram <= clear_write && request_data[1];
      restart_align <= clear_write && request_data[2];
      restart_hunt <= (clear_write && request_data[3]) || (ctrl_write && mode_change);
      preset_counters <= clear_write && request_data[4];
      pattern_commit <= write_strobe && request_addr == PATTERN_COMMIT && request_data[0];
    end
  end

  // sticky flags and event counts
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      sticky_align_lost <= 1'b0;
      sticky_lock_lost <= 1'b0;
    end else begin
      sticky_align_lost <= align_lost || (sticky_align_lost && !(sticky_write && request_data[0]));
      sticky_lock_lost <= lock_lost || (sticky_lock_lost && !(sticky_write && request_data[1]));
    end
  end

  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      lock_loss_count <= '0;
      realign_count <= '0;
    end else begin
      if (lock_lost && !(&lock_loss_count)) begin
        lock_loss_count <= lock_loss_count + 16'd1;
      end
      if (align_lost && !(&realign_count)) begin
        realign_count <= realign_count + 16'd1;
      end
    end
  end

  // read multiplexer
  assign snapshot_index = request_addr[3:1];
  assign snapshot_selected = snapshot_count[snapshot_index];
  assign snapshot_flag = snapshot_saturated[snapshot_index];

  always_comb begin
    read_value = '0;
    case (request_addr)
      LANE_CTRL: read_value = {16'd0, cfg_checkers, 5'd0, cfg_invert, cfg_raw, lane_enable};
      LANE_ALIGN: read_value = {8'd0, cfg_loss_window, cfg_loss_errors, cfg_align_run};
      LANE_LOCK: read_value = {8'd0, cfg_unlock_window, cfg_unlock_errors, cfg_lock_run};
      LANE_IDLE: read_value = {16'd0, idle_limit};
      LANE_BURST: read_value = {24'd0, burst_gap};
      LANE_MARKER: read_value = {8'd0, cfg_marker_k, 6'd0, cfg_marker_raw};
      PRESET_LO: read_value = preset_value[31:0];
      PRESET_HI: read_value = {16'd0, preset_value[47:32]};
      PATTERN0: read_value = pattern_staged[31:0];
      PATTERN1: read_value = pattern_staged[63:32];
      PATTERN2: read_value = {16'd0, pattern_staged[79:64]};
      LANE_STATUS: read_value = {18'd0, status_running, status_committed, 1'b0, status_checker, 2'd0, status_locked, status_aligned, status_phase};
      LANE_STICKY: read_value = {30'd0, sticky_lock_lost, sticky_align_lost};
      LOCK_LOSS_COUNT: read_value = {16'd0, lock_loss_count};
      REALIGN_COUNT: read_value = {16'd0, realign_count};
      default: begin
        if (request_addr[7:4] == 4'h3) begin
          read_value = snapshot_bins[request_addr[3:0]];
        end else if (request_addr[7:4] == 4'h2 && snapshot_index < 3'd5) begin
          if (request_addr[0]) begin
            read_value = {snapshot_flag, 15'd0, snapshot_selected[47:32]};
          end else begin
            read_value = snapshot_selected[31:0];
          end
        end
      end
    endcase
  end

  // response, two cycles after the request at the pins
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      reg_rdata <= '0;
    end else if (read_strobe) begin
      reg_rdata <= read_value;
    end
  end

endmodule
