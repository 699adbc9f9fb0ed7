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

  logic [16:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    empty;
  logic                    line_clk;

  // slot masks, kept beside the pointers
  logic [DEPTH-1:0]        held;
  logic [DEPTH-1:0]        from_head;
  logic [DEPTH-1:0]        held_next;
  logic [DEPTH-1:0]        from_head_next;
  logic [DEPTH-1:0]        write_slot;
  logic [DEPTH-1:0]        read_slot;
  logic [DEPTH-1:0]        from_write;

  // first marker
  logic [DEPTH-1:0]        held_marker;
  logic [DEPTH-1:0]        upper_from;
  logic [DEPTH-1:0]        any_from;
  logic [DEPTH-1:0]        first_from;
  logic [DEPTH-1:0]        first_slot;
  logic                    upper_found;
  logic                    marker_found;
  logic [POINTER_BITS-1:0] first_marker;
  logic [COUNT_BITS-1:0]   count_from_marker;

  assign full = count == FULL;
  assign overflow = push && enable && full && !pop && !skip;
  assign empty = core_reset || !enable || flush;
  assign filled = count != '0;
  assign head = entry[read_pointer][15:0];
  assign next_pointer = read_pointer == LAST ? '0 : read_pointer + 1'b1;
  assign occupancy = 8'(count);

  // bit j set when bits has a set bit at or below j, in log depth
  function automatic logic [DEPTH-1:0] at_or_above_lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] prefix;
    prefix = bits;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix;
  endfunction

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_slot[slot] = write_pointer == POINTER_BITS'(slot);
      read_slot[slot] = read_pointer == POINTER_BITS'(slot);
      from_write[slot] = POINTER_BITS'(slot) >= write_pointer;
      held_marker[slot] = held[slot] && entry[slot][16];
    end
  end

  // first marker in arrival order: held slots from the head up come before
  // the slots below the head
  assign upper_from = at_or_above_lowest(held_marker & from_head);
  assign any_from = at_or_above_lowest(held_marker);
  assign upper_found = upper_from[DEPTH-1];
  assign marker_found = any_from[DEPTH-1];
  assign first_from = upper_found ? upper_from : any_from;
  assign first_slot = first_from & ~(first_from << 1);

  always_comb begin
    first_marker = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      first_marker = first_marker | (first_slot[slot] ? POINTER_BITS'(slot) : '0);
    end
  end

  // entries from the first marker to the tail; the first marker is never at
  // the write pointer, since a skip comes only with a head that is no marker
  assign count_from_marker = first_marker < write_pointer
      ? COUNT_BITS'(write_pointer - first_marker)
      : COUNT_BITS'(DEPTH) - COUNT_BITS'(first_marker - write_pointer);

  // storage, clocked only when a symbol arrives
  bert_clock_gate u_line_gate (
    .clk(core_clk),
    .enable(core_reset || (push && enable)),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  // a full line still stores the symbol, over its head, to keep the pop
  // decision off the write enable. the overflow empties the line, and a skip
  // leaves the head behind. slots are written one by one, since the marker
  // search reads every slot and a pointer-indexed write would then be built
  // for all 2**POINTER_BITS slots
  always_ff @(posedge line_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_slot[slot]) begin
        entry[slot] <= push_entry;
      end
    end
  end

  // slot masks
  always_comb begin
    if (skip && marker_found) begin
      held_next = held & (upper_found ? first_from | ~from_head : first_from & ~from_head);
      from_head_next = first_from;
    end else if (skip) begin
      held_next = '0;
      from_head_next = from_write;
    end else if (pop) begin
      held_next = held & ~read_slot;
      from_head_next = read_pointer == LAST ? '1 : from_head & ~read_slot;
    end else begin
      held_next = held;
      from_head_next = from_head;
    end
    if (push) begin
      held_next = held_next | write_slot;
    end
  end

  // pointers. a queue is emptied when any lane's queue overflows, so that
  // every marker held for alignment is given up and the next ones are taken.
  // a skip drops every entry ahead of the first marker, or every entry if
  // the queue holds none, and keeps a symbol that arrives in the same cycle
  always_ff @(posedge core_clk) begin
    if (empty) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      held <= '0;
      from_head <= '1;
    end else begin
      held <= held_next;
      from_head <= from_head_next;
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (skip) begin
        read_pointer <= marker_found ? first_marker : write_pointer;
        count <= (marker_found ? count_from_marker : '0) + COUNT_BITS'(push);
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

  // head marker, registered to keep the read mux out of the alignment decision
  always_ff @(posedge core_clk) begin
    if (empty) begin
      head_marker <= 1'b0;
    end else if (skip) begin
      head_marker <= marker_found || push_entry[16];
    end else if (pop) begin
      head_marker <= count > COUNT_BITS'(1) ? entry[next_pointer][16] : push_entry[16];
    end else if (!filled) begin
      head_marker <= push_entry[16];
    end
  end

endmodule
