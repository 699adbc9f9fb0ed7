module top_readout_buffer (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic [63:0] readout_data,
  input  logic        readout_valid,
  input  logic        readout_last,
  output logic        readout_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int ENTRIES = 28;

  // a word that readout_ready lets the hub issue is written into an entry at
  // most twelve edges after the edge that registered ready, so ready asks for
  // that many free entries. the first word after ready rises reaches an entry
  // nine edges later, which the sixteen words left cover with room to spare,
  // so the stream has no gap while m_axis_tready is high
  localparam int READY_FREE = 12;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [63:0]        input_data;
  logic               input_last;
  logic               input_valid;
  logic [64:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ENTRIES-1:0] read_select;
  logic [64:0]        head;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic               nonempty;
  logic               pop;

  // input register
  always_ff @(posedge core_clk) begin
    if (readout_valid) begin
      input_data <= readout_data;
      input_last <= readout_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= readout_valid;
    end
  end

  // entries
  // written slot by slot, so that the read select's constant indexes do not
  // make synthesis build all 2**POINTER_BITS slots
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (input_valid && write_pointer == POINTER_BITS'(index)) begin
        entry[index] <= {input_last, input_data};
      end
    end
  end

  // nonempty is kept as its own register so that m_axis_tready, which
  // arrives late, passes one gate before the output register enables
  assign pop = nonempty && (!m_axis_tvalid || m_axis_tready);

  always_comb begin
    count_next = count;
    if (input_valid && !pop) begin
      count_next = count + 1'b1;
    end else if (!input_valid && pop) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
      nonempty <= 1'b0;
      readout_ready <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (input_valid || pop) begin
        count <= count_next;
        nonempty <= count_next != '0;
      end
      readout_ready <= count_next <= COUNT_BITS'(ENTRIES - READY_FREE);
    end
  end

  // stream output register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // a one-hot read select keeps the fan-out of each select bit to one word
  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      head = head | (entry[index] & {65{read_select[index]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      m_axis_tdata <= head[63:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_tlast <= head[64];
    end
  end

endmodule
