module top_register_bridge (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             core_reset_sync,
  input  logic             axi_reset,

  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:2]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             response_toggle,
  output logic [31:0]      response_rdata,

  output logic [4:0]       partition_req,
  input  logic [4:0]       partition_ack,
  input  logic [4:0][31:0] partition_rdata,
  output logic             top_req,
  input  logic             top_ack,
  input  logic [31:0]      top_rdata,
  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata
);

  // target bits: lanes 0 to 3, hub, top, unmapped
  localparam int HUB = 4;
  localparam int TOP = 5;
  localparam int UNMAPPED = 6;

  logic             request_seen;
  logic             busy;
  logic             start;
  logic             mapped;
  logic [6:0]       decoded;
  logic [6:0]       target;
  logic             unmapped_ack;
  logic [4:0]       partition_ack_q;
  logic [4:0][31:0] partition_rdata_q;
  logic [6:0]       source_ack;
  logic             done;
  logic [31:0]      selected_rdata;

  // region decode
  assign mapped = !request_address[15] && request_address[11:10] == 2'b00;

  always_comb begin
    decoded = '0;
    if (!mapped) begin
      decoded[UNMAPPED] = 1'b1;
    end else begin
      case (request_address[14:12])
        3'd0: decoded[TOP] = 1'b1;
        3'd1: decoded[HUB] = 1'b1;
        3'd2: decoded[0] = 1'b1;
        3'd3: decoded[1] = 1'b1;
        3'd4: decoded[2] = 1'b1;
        3'd5: decoded[3] = 1'b1;
        default: decoded[UNMAPPED] = 1'b1;
      endcase
    end
  end

  // a new request is a toggle change, taken only once the previous access
  // has been answered and while neither side is in reset
  assign start = request_toggle != request_seen && !busy && !axi_reset && !core_reset_sync;

  // register bus requests
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partition_req <= '0;
      top_req <= 1'b0;
      unmapped_ack <= 1'b0;
      target <= '0;
      reg_write <= 1'b0;
      reg_addr <= '0;
    end else begin
      if (start || partition_req != 5'b0 || top_req || unmapped_ack) begin
        partition_req <= start ? decoded[4:0] : 5'b0;
        top_req <= start && decoded[TOP];
        unmapped_ack <= start && decoded[UNMAPPED];
      end
      if (start) begin
        target <= decoded;
        reg_write <= request_write;
        reg_addr <= request_address[9:2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_wdata <= request_wdata;
    end
  end

  // partition responses, registered on arrival
  // a partition answers only while busy, so neither register is clocked
  // between accesses. the read data is loaded on busy rather than on the
  // acknowledge, which crossed the die to the data's clock gate too late
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      partition_ack_q <= '0;
    end else if (busy) begin
      partition_ack_q <= partition_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy) begin
      partition_rdata_q <= partition_rdata;
    end
  end

  assign source_ack = {unmapped_ack, top_ack, partition_ack_q};
  assign done = busy && (source_ack & target) != 7'b0;

  always_comb begin
    selected_rdata = top_rdata & {32{target[TOP]}};
    for (int source = 0; source <= HUB; source++) begin
      selected_rdata = selected_rdata | (partition_rdata_q[source] & {32{target[source]}});
    end
  end

  // an axi reset clears the toggles but not busy. an access already on the
  // bus is acknowledged within the minimum axi_rst_n length, and its response
  // is dropped because the toggle is held at zero until then
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (axi_reset) begin
        request_seen <= 1'b0;
      end else if (start) begin
        request_seen <= request_toggle;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (axi_reset) begin
        response_toggle <= 1'b0;
      end else if (done) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (done && !axi_reset) begin
      response_rdata <= selected_rdata;
    end
  end

endmodule
