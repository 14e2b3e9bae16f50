module bank_model #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [WIDTH-1:0] wdata,
    output reg  [WIDTH-1:0] rdata
);

  reg [WIDTH-1:0] memory [0:255];
  integer word;

  // read data is valid only in the cycle after a read, so any other cycle shows noise
  always @(posedge clk) begin
    if (ce && we)
      memory[addr] <= wdata;
    if (ce && !we) begin
      rdata <= memory[addr];
    end else begin
      for (word = 0; word < WIDTH / 32; word = word + 1)
        rdata[32*word +: 32] <= $random;
    end
  end

endmodule
