module top_axil_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset_sync,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_accept;
  logic read_accept;
  logic waiting;
  logic idle;
  logic strobe_error;
  logic finish;
  logic finish_write;
  logic finish_read;
  logic error;

  assign s_axil_awready = write_accept;
  assign s_axil_wready = write_accept;
  assign s_axil_arready = read_accept;

  assign idle = !write_accept && !read_accept && !waiting && !s_axil_bvalid && !s_axil_rvalid;
  assign strobe_error = s_axil_wstrb != 4'b1111;

  // accept one access, write first
  // ready is decided from core_reset_sync, which leads the register bridge
  // reset by two core_clk edges. ready is then never high at an edge where the
  // bridge is in reset.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      write_accept <= idle && !core_reset_sync && s_axil_awvalid && s_axil_wvalid;
      read_accept <= idle && !core_reset_sync && !(s_axil_awvalid && s_axil_wvalid) && s_axil_arvalid;
    end
  end

  // request payload, held until the next access
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[15:2];
      request_wdata <= s_axil_wdata;
    end else if (read_accept) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[15:2];
    end
  end

  // core reset clears the bridge copy of the toggle, and this side clears its own to match
  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset_sync) begin
      request_toggle <= 1'b0;
    end else if (read_accept || (write_accept && !strobe_error)) begin
      request_toggle <= !request_toggle;
    end
  end

  // completion
  assign error = core_reset_sync || (write_accept && strobe_error);
  assign finish = (write_accept && error)
    || (read_accept && core_reset_sync)
    || (waiting && (core_reset_sync || response_toggle == request_toggle));
  assign finish_write = finish && (write_accept || (waiting && request_write));
  assign finish_read = finish && (read_accept || (waiting && !request_write));

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (waiting || write_accept || read_accept) && !finish;
    end
  end

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (finish_write) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= error ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else if (finish_read) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= error ? SLVERR : OKAY;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (finish_read) begin
      s_axil_rdata <= response_rdata;
    end
  end

endmodule
