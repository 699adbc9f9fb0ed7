module lane_align (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       valid,
  input  logic       raw,
  input  logic       restart,
  input  logic [9:0] phase_error,
  input  logic [7:0] align_run,
  input  logic [7:0] loss_errors,
  input  logic [7:0] loss_window,
  output logic       acquire,
  output logic [9:0] select,
  output logic [3:0] phase,
  output logic       aligned,
  output logic       realign,
  output logic       align_lost
);

  logic [9:0][7:0] run;
  logic [9:0]      run_complete;
  logic [9:0]      candidate;
  logic [9:0]      earlier;
  logic [9:0]      below;
  logic            held_again;
  logic            stale;
  logic            stale_now;
  logic            holding;
  logic [9:0]      winner;
  logic [3:0]      winner_phase;
  logic            run_empty;
  logic            counting;
  logic            checking;
  logic [7:0]      block_count;
  logic [7:0]      error_count;
  logic            selected_error;
  logic            block_end;
  logic            loss;

  // a restart acts before the window of the same cycle
  assign holding = aligned && !restart;
  assign stale_now = stale || restart;
  assign counting = valid && !raw && !holding;
  assign checking = valid && !raw && holding;

  // acquisition
  // a run of zero is complete even on an errored window, so phase 0 is taken at once
  assign run_empty = align_run == 8'd0;

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      run_complete[p] = stale_now ? align_run <= 8'd1 : {1'b0, run[p]} + 9'd1 >= {1'b0, align_run};
      candidate[p] = phase_error[p] ? run_empty : run_complete[p];
    end
  end

  always_comb begin
    earlier = candidate << 1;
    for (int level = 0; level < 4; level++) begin
      earlier |= earlier << (1 << level);
    end
  end

  assign winner = candidate & ~earlier;

  // the held phase wins again when it is a candidate and no lower phase is one
  always_comb begin
    below = select >> 1;
    for (int level = 0; level < 4; level++) begin
      below |= below >> (1 << level);
    end
  end

  assign held_again = |(candidate & select) && !(|(candidate & below));

  assign acquire = counting && |candidate;

  always_comb begin
    winner_phase = '0;
    for (int p = 0; p < 10; p++) begin
      winner_phase |= winner[p] ? 4'(p) : 4'd0;
    end
  end

  // the run counters restart from zero after an acquisition or a restart, marked
  // stale instead of cleared so that the late acquire decision drives one register
  always_ff @(posedge clk) begin
    if (core_reset || acquire) begin
      stale <= 1'b1;
    end else begin
      stale <= stale_now && !counting;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 10; p++) begin
      if (core_reset) begin
        run[p] <= '0;
      end else if (counting) begin
        if (phase_error[p]) begin
          run[p] <= '0;
        end else if (stale_now) begin
          run[p] <= 8'd1;
        end else if (run[p] != 8'hFF) begin
          run[p] <= run[p] + 8'd1;
        end
      end
    end
  end

  // loss on error density
  // a window of zero spans 256 symbols, and a block longer than a new window ends at once
  assign selected_error = |(phase_error & select);
  assign block_end = {1'b0, block_count} + 9'd1 >= {loss_window == 8'd0, loss_window};
  assign loss = checking && selected_error && {1'b0, error_count} + 9'd1 >= {1'b0, loss_errors};

  // the counts rest at zero until alignment is acquired
  always_ff @(posedge clk) begin
    if (core_reset || !holding || (checking && block_end)) begin
      block_count <= '0;
      error_count <= '0;
    end else if (checking) begin
      block_count <= block_count + 8'd1;
      error_count <= error_count + 8'(selected_error);
    end
  end

  // phase and state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      select <= 10'd1;
      phase <= '0;
    end else if (acquire) begin
      select <= winner;
      phase <= winner_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      aligned <= 1'b0;
      realign <= 1'b0;
      align_lost <= 1'b0;
    end else begin
      aligned <= acquire || (holding && !loss);
      realign <= acquire && !held_again;
      align_lost <= loss;
    end
  end

endmodule
