module hub_deskew_queue #(
  parameter int DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        push,
  input  logic [16:0] push_entry,
  input  logic        pop,
  input  logic        skip,
  input  logic        flush,
  output logic [15:0] head,
  output logic        head_marker,
  output logic        filled,
  output logic [7:0]  occupancy,
  output logic        overflow
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic [15:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    empty;
  logic                    line_clk;

  // markers on a lane come more than DEPTH symbols apart, so a queue holds
  // at most one, and its slot is kept instead of a marker bit in every entry
  logic                    marker_held;
  logic [POINTER_BITS-1:0] marker_slot;
  logic [COUNT_BITS-1:0]   count_from_marker;

  assign full = count == FULL;
  assign overflow = push && enable && full && !pop && !skip;
  assign empty = core_reset || !enable || flush;
  assign filled = count != '0;
  assign head = entry[read_pointer];
  assign next_pointer = read_pointer == LAST ? '0 : read_pointer + 1'b1;
  assign occupancy = 8'(count);

  // entries from the marker to the tail; the marker is never at the write
  // pointer, since a skip comes only with a head that is no marker
  assign count_from_marker = marker_slot < write_pointer
      ? COUNT_BITS'(write_pointer - marker_slot)
      : COUNT_BITS'(DEPTH) - COUNT_BITS'(marker_slot - write_pointer);

  // storage, clocked only when a symbol arrives
  bert_clock_gate u_line_gate (
    .clk(core_clk),
    .enable(core_reset || (push && enable)),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  // a full line still stores the symbol, over its head, to keep the pop
  // decision off the write enable. the overflow empties the line, and a skip
  // leaves the head behind
  always_ff @(posedge line_clk) begin
    if (push) begin
      entry[write_pointer] <= push_entry[15:0];
    end
  end

  // pointers. a queue is emptied when any lane's queue overflows, so that
  // every marker held for alignment is given up and the next ones are taken.
  // a skip drops every entry ahead of the marker, or every entry if the
  // queue holds none, and keeps a symbol that arrives in the same cycle
  always_ff @(posedge core_clk) begin
    if (empty) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (skip) begin
        read_pointer <= marker_held ? marker_slot : write_pointer;
        count <= (marker_held ? count_from_marker : '0) + COUNT_BITS'(push);
      end else begin
        if (pop) begin
          read_pointer <= next_pointer;
        end
        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end
  end

  // marker slot
  always_ff @(posedge core_clk) begin
    if (empty) begin
      marker_held <= 1'b0;
      marker_slot <= '0;
    end else if (push && push_entry[16]) begin
      marker_held <= 1'b1;
      marker_slot <= write_pointer;
    end else if (pop && !skip && read_pointer == marker_slot) begin
      marker_held <= 1'b0;
    end
  end

  // head marker, registered to keep the slot compare out of the alignment
  // decision. after a pop the new head is the marker when it sits in the
  // marker's slot, or is the symbol that arrives at an empty queue
  always_ff @(posedge core_clk) begin
    if (empty) begin
      head_marker <= 1'b0;
    end else if (skip) begin
      head_marker <= marker_held || push_entry[16];
    end else if (pop) begin
      head_marker <= count > COUNT_BITS'(1) ? marker_held && marker_slot == next_pointer
                                             : push_entry[16];
    end else if (!filled) begin
      head_marker <= push_entry[16];
    end
  end

endmodule
