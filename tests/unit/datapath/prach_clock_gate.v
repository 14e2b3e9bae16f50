module prach_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

  reg open;

  always @(*) begin
    if (!clk)
      open = enable || test_enable;
  end

  assign gated_clk = clk && open;

endmodule
