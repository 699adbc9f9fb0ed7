// A small registered datapath for the route repair test: a 16 x 16 multiply
// and a shifted exclusive-or, whose product bits drive several loads, so that
// a setup repair at a short clock period finds nets to buffer.
module route_repair_case (
  input  wire        clk,
  input  wire [15:0] a,
  input  wire [15:0] b,
  input  wire [3:0]  sel,
  output reg  [31:0] y
);
  reg [15:0] ra;
  reg [15:0] rb;
  reg [3:0]  rs;
  wire [31:0] product = ra * rb;
  wire [31:0] mixed = {ra, rb} ^ {rb, ra};
  always @(posedge clk) begin
    ra <= a;
    rb <= b;
    rs <= sel;
    y  <= rs[0] ? product + mixed : product - (mixed >> rs[3:1]);
  end
endmodule
