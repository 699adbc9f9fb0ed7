module hub_deskew #(
  parameter int DEPTH = 32
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic [3:0][15:0] lane_field,
  input  logic [3:0]       lane_field_valid,
  input  logic [3:0]       lane_marker,
  input  logic [3:0]       lane_realign,
  input  logic [63:0]      timebase,

  input  logic [3:0]       lanes,
  input  logic             auto_align,
  input  logic             align,
  input  logic [3:0]       overflow_clear,
  output logic             aligned,
  output logic [3:0]       overflow_sticky,
  output logic [3:0][7:0]  tap,

  output logic [63:0]      word,
  output logic             word_valid,
  output logic [63:0]      word_time
);

  logic [3:0][15:0] field;
  logic [3:0]       field_valid;
  logic [3:0]       marker;
  logic [3:0]       realign;
  logic [3:0][15:0] head;
  logic [3:0]       head_marker;
  logic [3:0]       filled;
  logic [3:0][7:0]  occupancy;
  logic [3:0]       overflow;
  logic [3:0]       marker_ready;
  logic [3:0]       skip;
  logic [3:0]       pop;
  logic             flush;
  logic [63:0]      heads;
  logic             form;
  logic             done;
  logic             restart;

  // lane inputs
  // each group loads only while it or its input is set, so that synthesis
  // gates it through the long idle stretches
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      field_valid <= '0;
    end else if (lane_field_valid != 4'h0 || field_valid != 4'h0) begin
      field_valid <= lane_field_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      realign <= '0;
    end else if (lane_realign != 4'h0 || realign != 4'h0) begin
      realign <= lane_realign;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_field_valid[lane]) begin
        field[lane] <= lane_field[lane];
        marker[lane] <= lane_marker[lane];
      end
    end
  end

  // delay lines
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hub_deskew_queue #(
      .DEPTH(DEPTH)
    ) u_queue (
      .core_clk(core_clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .enable(lanes[lane]),
      .push(field_valid[lane]),
      .push_entry({marker[lane], field[lane]}),
      .pop(pop[lane]),
      .skip(skip[lane]),
      .flush(flush),
      .head(head[lane]),
      .head_marker(head_marker[lane]),
      .filled(filled[lane]),
      .occupancy(occupancy[lane]),
      .overflow(overflow[lane])
    );

    assign marker_ready[lane] = filled[lane] && head_marker[lane];
    // while aligning, a queue whose head is no marker drops every entry
    // ahead of its first marker at once, so that a backlog held at a restart
    // does not delay the next marker
    assign skip[lane] = lanes[lane] && !aligned && filled[lane] && !head_marker[lane];
    assign heads[lane*16 +: 16] = lanes[lane] ? head[lane] : 16'h0000;
  end

  // the marker word is taken in the cycle that completes alignment, so that
  // a lane leading by DEPTH - 1 symbols does not overflow while it waits
  assign done = !aligned && lanes != 4'h0 && (marker_ready | ~lanes) == 4'hF;
  assign form = done || (aligned && lanes != 4'h0 && (filled | ~lanes) == 4'hF);
  assign pop = lanes & {4{form}};
  // a symbol that meets a full queue empties every queue
  assign flush = overflow != 4'h0;
  assign restart = align || overflow != 4'h0 || (auto_align && (realign & lanes) != 4'h0);

  // alignment
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      aligned <= 1'b0;
    end else begin
      aligned <= !restart && (aligned || done);
    end
  end

  // taps
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tap <= '0;
    end else if (done) begin
      for (int lane = 0; lane < 4; lane++) begin
        tap[lane] <= lanes[lane] ? occupancy[lane] : 8'h00;
      end
    end
  end

  // overflow flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow_sticky <= '0;
    end else if (overflow_clear != 4'h0 || overflow != 4'h0) begin
      overflow_sticky <= (overflow_sticky & ~overflow_clear) | overflow;
    end
  end

  // capture word and timestamp
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= form;
    end
  end

  always_ff @(posedge core_clk) begin
    if (form) begin
      word <= heads;
      word_time <= timebase;
    end
  end

endmodule
