module bert_lane (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [9:0]  phy_symbol,
  input  logic        phy_valid,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        snapshot,

  input  logic        bank_wake,
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic [9:0]  bank_addr,
  input  logic [63:0] bank_wdata,
  output logic [63:0] bank_rdata,

  output logic [15:0] lane_field,
  output logic        lane_field_valid,
  output logic        lane_marker,
  output logic        lane_realign,
  output logic        lane_trigger
);

  // reset
  // the reset is registered at the boundary, so the port drives one flop and
  // the fan-out tree starts inside the partition
  logic partition_reset;

  always_ff @(posedge core_clk) begin
    partition_reset <= core_reset;
  end

  logic              datapath_clk;
  logic              bank_clk;
  logic              register_clk;
  logic              in_valid;
  logic [9:0]        in_word;
  logic              snapshot_take;
  logic              bank_awake;
  logic [15:0]       idle_count;
  logic [15:0]       idle_count_next;
  logic              idle_timer_open;
  logic              idle_open;
  logic              datapath_active;
  logic              command_pending;
  logic              datapath_enable;
  logic              bank_enable;
  logic              register_busy;
  logic              register_enable;

  logic              lane_enable;
  logic              cfg_raw;
  logic              cfg_invert;
  logic [7:0]        cfg_checkers;
  logic [7:0]        cfg_align_run;
  logic [7:0]        cfg_loss_errors;
  logic [7:0]        cfg_loss_window;
  logic [7:0]        cfg_lock_run;
  logic [7:0]        cfg_unlock_errors;
  logic [7:0]        cfg_unlock_window;
  logic [15:0]       idle_limit;
  logic [7:0]        burst_gap;
  logic [9:0]        cfg_marker_raw;
  logic [7:0]        cfg_marker_k;
  logic [47:0]       preset_value;
  logic [79:0]       cfg_pattern;
  logic              cfg_committed;
  logic              write_pending;
  logic              clear_counters;
  logic              clear_histogram;
  logic              preset_counters;
  logic              restart_align;
  logic              restart_hunt;
  logic              pattern_commit;

  logic              symbol_valid;
  logic [9:0]        symbol_word;
  logic              symbol_marker;
  logic [3:0]        symbol_bits;
  logic [3:0]        symbol_errors;
  logic              symbol_code_error;
  logic              symbol_disp_error;
  logic              symbol_locked;
  logic [3:0]        status_phase;
  logic              status_aligned;
  logic              status_locked;
  logic [2:0]        status_checker;
  logic              status_committed;
  logic              realign;
  logic              align_lost;
  logic              lock_lost;
  logic              frontend_busy;

  logic              statistics_busy;
  logic              burst_start;
  logic [4:0][47:0]  snapshot_count;
  logic [4:0]        snapshot_saturated;
  logic [15:0][31:0] snapshot_bins;

  logic [9:0]        field_word;
  logic              field_bit_error;
  logic              field_code_error;
  logic              field_disp_error;
  logic              field_locked;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // input register
  always_ff @(posedge core_clk) begin
    if (partition_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_valid && lane_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phy_valid) begin
      in_word <= phy_symbol;
    end
  end

  always_ff @(posedge core_clk) begin
    if (partition_reset) begin
      snapshot_take <= 1'b0;
      bank_awake <= 1'b0;
    end else begin
      snapshot_take <= snapshot;
      bank_awake <= bank_wake;
    end
  end

  always_ff @(posedge register_clk) begin
    if (partition_reset) begin
      lane_realign <= 1'b0;
    end else begin
      lane_realign <= realign;
    end
  end

  // idle timer
  assign idle_count_next = in_valid ? 16'd0 : idle_count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (partition_reset) begin
      idle_count <= '0;
      idle_timer_open <= 1'b1;
    end else if (in_valid || idle_timer_open) begin
      idle_count <= idle_count_next;
      idle_timer_open <= idle_count_next < idle_limit;
    end
  end

  assign idle_open = lane_enable && (idle_timer_open || idle_limit == 16'd0);

  // datapath clock gate
  // the frontend's event pulses keep the gate open for one more edge, which
  // ends them before the ungated registers that count them see a second cycle
  assign datapath_active = partition_reset || in_valid || frontend_busy || statistics_busy || realign || align_lost || lock_lost || idle_open;
  assign command_pending = clear_counters || clear_histogram || preset_counters || restart_align || restart_hunt || pattern_commit;
  assign datapath_enable = datapath_active || write_pending || command_pending;

  bert_clock_gate u_datapath_gate (
    .clk       (core_clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // bank clock gate
  assign bank_enable = partition_reset || bank_awake;

  bert_clock_gate u_bank_gate (
    .clk       (core_clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // register clock gate
  // the request stage of the register port stays on core_clk and opens this
  // gate a cycle ahead of the access, which keeps the port off the gate enable
  assign register_enable = partition_reset || register_busy || command_pending || snapshot_take || realign || lane_realign || align_lost || lock_lost;

  bert_clock_gate u_register_gate (
    .clk       (core_clk),
    .enable    (register_enable),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  lane_frontend u_frontend (
    .clk               (datapath_clk),
    .core_reset        (partition_reset),
    .in_word           (in_word),
    .in_valid          (in_valid),
    .out_valid         (symbol_valid),
    .out_word          (symbol_word),
    .out_marker        (symbol_marker),
    .out_bits          (symbol_bits),
    .out_errors        (symbol_errors),
    .out_code_error    (symbol_code_error),
    .out_disp_error    (symbol_disp_error),
    .out_locked        (symbol_locked),
    .phase             (status_phase),
    .aligned           (status_aligned),
    .locked            (status_locked),
    .active_checker    (status_checker),
    .committed         (status_committed),
    .realign           (realign),
    .align_lost        (align_lost),
    .lock_lost         (lock_lost),
    .busy              (frontend_busy),
    .cfg_raw           (cfg_raw),
    .cfg_invert        (cfg_invert),
    .cfg_checkers      (cfg_checkers),
    .cfg_align_run     (cfg_align_run),
    .cfg_loss_errors   (cfg_loss_errors),
    .cfg_loss_window   (cfg_loss_window),
    .cfg_lock_run      (cfg_lock_run),
    .cfg_unlock_errors (cfg_unlock_errors),
    .cfg_unlock_window (cfg_unlock_window),
    .cfg_marker_raw    (cfg_marker_raw),
    .cfg_marker_k      (cfg_marker_k),
    .cfg_pattern       (cfg_pattern),
    .cfg_committed     (cfg_committed),
    .restart_align     (restart_align),
    .restart_hunt      (restart_hunt),
    .pattern_commit    (pattern_commit)
  );

  lane_statistics u_statistics (
    .clk                (datapath_clk),
    .register_clk       (register_clk),
    .core_reset         (partition_reset),
    .burst_gap          (burst_gap),
    .preset_value       (preset_value),
    .clear_counters     (clear_counters),
    .clear_histogram    (clear_histogram),
    .preset_counters    (preset_counters),
    .symbol_valid       (symbol_valid),
    .symbol_bits        (symbol_bits),
    .symbol_errors      (symbol_errors),
    .symbol_code_error  (symbol_code_error),
    .symbol_disp_error  (symbol_disp_error),
    .burst_start        (burst_start),
    .busy               (statistics_busy),
    .snapshot           (snapshot_take),
    .snapshot_count     (snapshot_count),
    .snapshot_saturated (snapshot_saturated),
    .snapshot_bins      (snapshot_bins)
  );

  // lane field and events
  always_ff @(posedge datapath_clk) begin
    if (partition_reset) begin
      lane_field_valid <= 1'b0;
      lane_marker <= 1'b0;
      field_bit_error <= 1'b0;
      field_code_error <= 1'b0;
      field_disp_error <= 1'b0;
      field_locked <= 1'b0;
    end else begin
      lane_field_valid <= symbol_valid;
      lane_marker <= symbol_valid && symbol_marker;
      field_bit_error <= symbol_valid && symbol_bits != 4'd0 && symbol_errors != 4'd0;
      field_code_error <= symbol_valid && symbol_code_error;
      field_disp_error <= symbol_valid && symbol_disp_error;
      field_locked <= symbol_valid && symbol_locked;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (symbol_valid) begin
      field_word <= symbol_word;
    end
  end

  assign lane_field = {field_locked, burst_start, field_disp_error, field_code_error, field_bit_error, lane_field_valid, field_word};
  assign lane_trigger = burst_start;

  lane_regs u_regs (
    .clk                (core_clk),
    .register_clk       (register_clk),
    .core_reset         (partition_reset),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .write_pending      (write_pending),
    .busy               (register_busy),
    .lane_enable        (lane_enable),
    .cfg_raw            (cfg_raw),
    .cfg_invert         (cfg_invert),
    .cfg_checkers       (cfg_checkers),
    .cfg_align_run      (cfg_align_run),
    .cfg_loss_errors    (cfg_loss_errors),
    .cfg_loss_window    (cfg_loss_window),
    .cfg_lock_run       (cfg_lock_run),
    .cfg_unlock_errors  (cfg_unlock_errors),
    .cfg_unlock_window  (cfg_unlock_window),
    .idle_limit         (idle_limit),
    .burst_gap          (burst_gap),
    .cfg_marker_raw     (cfg_marker_raw),
    .cfg_marker_k       (cfg_marker_k),
    .preset_value       (preset_value),
    .cfg_pattern        (cfg_pattern),
    .cfg_committed      (cfg_committed),
    .clear_counters     (clear_counters),
    .clear_histogram    (clear_histogram),
    .preset_counters    (preset_counters),
    .restart_align      (restart_align),
    .restart_hunt       (restart_hunt),
    .pattern_commit     (pattern_commit),
    .status_phase       (status_phase),
    .status_aligned     (status_aligned),
    .status_locked      (status_locked),
    .status_checker     (status_checker),
    .status_committed   (status_committed),
    .status_running     (datapath_active),
    .align_lost         (align_lost),
    .lock_lost          (lock_lost),
    .snapshot_count     (snapshot_count),
    .snapshot_saturated (snapshot_saturated),
    .snapshot_bins      (snapshot_bins)
  );

  lane_bank u_bank (
    .clk        (bank_clk),
    .core_reset (partition_reset),
    .bank_req   (bank_req),
    .bank_write (bank_write),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

endmodule
