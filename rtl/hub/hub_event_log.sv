module hub_event_log (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [63:0]  word,
  input  logic         word_valid,
  input  logic [63:0]  word_time,

  input  logic         enable,
  input  logic [3:0]   lanes,
  input  logic         pop,
  input  logic         clear,
  output logic [8:0]   entries,
  output logic         entry_valid,
  output logic [31:0]  lost,
  output logic [127:0] entry,
  output logic         pop_done
);

  logic [3:0]   burst_start;
  logic         make;
  logic         room;
  logic         accept;
  logic         refused;
  logic [127:0] queue [4];
  logic [1:0]   queue_write_pointer;
  logic [1:0]   queue_read_pointer;
  logic [2:0]   queue_count;
  logic [7:0]   memory_write_pointer;
  logic [7:0]   memory_read_pointer;
  logic [8:0]   memory_count;
  logic         pop_pending;
  logic         memory_read;
  logic         memory_write;
  logic         empty_pop;
  logic         read_done;
  logic [127:0] memory_rdata;
  logic         log_clk;

  // entries
  assign burst_start = {word[62], word[46], word[30], word[14]};
  assign make = word_valid && enable && (burst_start & lanes) != 4'h0;
  assign room = queue_count != 3'd4;
  assign accept = make && room && !clear && !entries[8];

  // memory port
  // a pop goes ahead of the queue, whose entry waits a cycle, so that entries
  // arriving every cycle cannot hold a pop and its acknowledge back
  assign memory_read = pop_pending && memory_count != 9'h000;
  assign memory_write = !memory_read && queue_count != 3'd0;
  assign empty_pop = pop_pending && memory_count == 9'h000 && queue_count == 3'd0;
  assign pop_done = read_done || empty_pop;

  bert_clock_gate u_log_gate (
    .clk(core_clk),
    .enable(core_reset || clear || make || queue_count != 3'd0 || pop_pending),
    .scan_en(scan_en),
    .gated_clk(log_clk)
  );

  // queue
  // the free slot takes any capture word while the clock runs, and only an
  // accepted entry moves the pointer, which keeps the 512 enables shallow
  always_ff @(posedge log_clk) begin
    if (word_valid && enable && room) begin
      queue[queue_write_pointer] <= {word, word_time};
    end
  end

  bert_sram_256x128 u_memory (
    .clk(log_clk),
    .ce(memory_read || memory_write),
    .we(memory_write),
    .addr(memory_write ? memory_write_pointer : memory_read_pointer),
    .wdata(queue[queue_read_pointer]),
    .rdata(memory_rdata)
  );

  // pointers and counts
  always_ff @(posedge log_clk) begin
    if (core_reset || clear) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      memory_write_pointer <= '0;
      memory_read_pointer <= '0;
      memory_count <= '0;
      entries <= '0;
    end else begin
      if (accept) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (memory_write) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
        memory_write_pointer <= memory_write_pointer + 1'b1;
      end
      if (memory_read) begin
        memory_read_pointer <= memory_read_pointer + 1'b1;
      end
      case ({accept, memory_write})
        2'b10: queue_count <= queue_count + 1'b1;
        2'b01: queue_count <= queue_count - 1'b1;
        default: ;
      endcase
      case ({memory_write, memory_read})
        2'b10: memory_count <= memory_count + 1'b1;
        2'b01: memory_count <= memory_count - 1'b1;
        default: ;
      endcase
      case ({accept, memory_read})
        2'b10: entries <= entries + 1'b1;
        2'b01: entries <= entries - 1'b1;
        default: ;
      endcase
    end
  end

  // lost entries
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      refused <= 1'b0;
    end else begin
      refused <= make && !accept && !clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || clear) begin
      lost <= '0;
    end else if (refused && lost != 32'hFFFF_FFFF) begin
      lost <= lost + 1'b1;
    end
  end

  // pops
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pop_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      pop_pending <= pop || (pop_pending && !memory_read && !empty_pop);
      read_done <= memory_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || clear) begin
      entry_valid <= 1'b0;
    end else if (read_done) begin
      entry_valid <= 1'b1;
    end else if (empty_pop) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry <= '0;
    end else if (read_done) begin
      entry <= memory_rdata;
    end
  end

endmodule
