module lane_custom_checker (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        capture,
  input  logic [9:0]  word,
  input  logic        step,
  input  logic        follow,
  input  logic        restart,
  input  logic [7:0]  lock_run,
  input  logic [79:0] pattern,
  input  logic [9:0]  stream,
  output logic        lock_request,
  output logic [9:0]  mismatch
);

  logic [79:0]      candidates;
  logic             fresh;
  logic [79:0]      current;
  logic [79:0][9:0] window;
  logic [9:0]       expected;
  logic [9:0]       next_word;
  logic [127:0]     pick_valid;
  logic [127:0][9:0] pick_word;
  logic [79:0]      agree;
  logic             agree_valid;
  logic             advance;
  logic [79:0]      survivors;
  logic [79:0]      moved;
  logic [79:0]      earlier;
  logic [79:0]      lowest;
  logic [7:0]       run;
  logic [7:0]       run_next;
  logic             any_moved;
  logic             run_complete;

  // rotation r expects pattern bits r to r+9 in this word
  for (genvar r = 0; r < 80; r++) begin : g_rotation
    for (genvar i = 0; i < 10; i++) begin : g_bit
      assign window[r][i] = pattern[(r+i) % 80];
    end
  end

  // the 80 compares run on the input word a cycle ahead of the checker step, and a
  // word that was not compared is not stepped on
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int r = 0; r < 80; r++) begin
        agree[r] <= word == window[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      agree_valid <= 1'b0;
    end else begin
      agree_valid <= capture;
    end
  end

  assign advance = step && agree_valid;

  // a restart and an emptied set start again from every rotation, and a locked
  // checker keeps its one candidate whatever the word
  assign current = fresh ? '1 : candidates;
  assign survivors = current & (agree | {80{follow}});
  assign run_next = run + 8'(run != 8'hFF);

  // candidates moved on by one word
  assign moved = {survivors[69:0], survivors[79:70]};
  assign any_moved = |moved;

  // lowest surviving rotation
  // the OR of all lower candidates is built as a prefix tree, as a ripple chain
  // through 80 bits would not fit in the cycle
  always_comb begin
    earlier = moved << 1;
    for (int level = 0; level < 7; level++) begin
      earlier |= earlier << (1 << level);
    end
  end

  assign lowest = moved & ~earlier;
  assign run_complete = {1'b0, run} + 9'd1 >= {1'b0, lock_run};
  assign lock_request = advance && !follow && any_moved && run_complete;

  // next word of the lowest candidate, picked by a tree of two-way priority selects
  always_comb begin
    pick_valid = {48'd0, moved};
    pick_word = '0;
    for (int r = 0; r < 80; r++) begin
      pick_word[r] = window[r];
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 64; i++) begin
        if (i < (64 >> level)) begin
          pick_word[i] = pick_valid[2*i] ? pick_word[2*i] : pick_word[2*i+1];
          pick_valid[i] = pick_valid[2*i] || pick_valid[2*i+1];
        end
      end
    end
  end

  assign next_word = pick_word[0];

  // the expected word is registered one word ahead, so the compare and the bit
  // count of a locked word start from a register
  always_ff @(posedge clk) begin
    if (advance && (follow || run_complete)) begin
      expected <= next_word;
    end
  end

  assign mismatch = stream ^ expected;

  // a completed run keeps the lowest survivor alone, which is the lock unless the
  // set has emptied, and a locked checker moves its one candidate on
  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidates <= '0;
    end else if (advance) begin
      candidates <= run_complete ? lowest : moved;
    end
  end

  // the restart is decided in this cycle and acts before the next word
  always_ff @(posedge clk) begin
    if (core_reset || restart) begin
      fresh <= 1'b1;
      run <= '0;
    end else if (advance && !follow) begin
      fresh <= !any_moved;
      run <= any_moved ? run_next : 8'd0;
    end
  end

endmodule
