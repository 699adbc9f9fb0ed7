module lane_bank (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic [9:0]  bank_addr,
  input  logic [63:0] bank_wdata,
  output logic [63:0] bank_rdata
);

  logic             request;
  logic             request_write;
  logic [9:0]       request_addr;
  logic [63:0]      request_data;
  logic             read_pending;
  logic [1:0]       read_select;
  logic [3:0][63:0] ram_rdata;

  // request register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= bank_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_req) begin
      request_write <= bank_write;
      request_addr <= bank_addr;
      request_data <= bank_wdata;
    end
  end

  // four macros, selected by the upper address bits
  for (genvar index = 0; index < 4; index++) begin : g_ram
    bert_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (request && request_addr[9:8] == 2'(index)),
      .we    (request_write),
      .addr  (request_addr[7:0]),
      .wdata (request_data),
      .rdata (ram_rdata[index])
    );
  end

  // read data register, loaded by reads only
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_select <= request_addr[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      bank_rdata <= ram_rdata[read_select];
    end
  end

endmodule
