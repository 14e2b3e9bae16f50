module prach_power (
    input  wire        clk,
    input  wire        rst,
    input  wire        bin_valid,
    input  wire [5:0]  bin_tag,
    input  wire [55:0] bin_data,
    output wire        power_valid,
    output wire [5:0]  power_tag,
    output wire [55:0] power_data,
    output wire        busy
);

  reg [2:0]  valid_pipe;
  reg [17:0] tag_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 3'd0;
      tag_pipe <= 18'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], bin_valid};
      tag_pipe <= {tag_pipe[11:0], bin_tag};
    end
  end

  assign power_valid = valid_pipe[2];
  assign power_tag = tag_pipe[17:12];
  assign busy = |valid_pipe;

  // I^2 + Q^2 is the real part of (I + jQ)(I - jQ)
  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : square
      reg signed [13:0] bin_i;
      reg signed [13:0] bin_q;
      reg signed [14:0] minus_q;
      wire [28:0] sum_i;
      wire [28:0] sum_q;

      always @(posedge clk) begin
        bin_i <= bin_data[28*lane+27 -: 14];
        bin_q <= bin_data[28*lane+13 -: 14];
        minus_q <= -$signed(bin_data[28*lane+13 -: 14]);
      end

      prach_complex_multiplier #(
          .DATA_WIDTH(14),
          .COEF_WIDTH(15),
          .SUM_WIDTH(29),
          .ROUND(0),
          .SHIFT(0)
      ) u_multiplier (
          .clk(clk),
          .data_i(bin_i),
          .data_q(bin_q),
          .coef_c({bin_i[13], bin_i}),
          .coef_s(minus_q),
          .product_i(sum_i),
          .product_q(sum_q)
      );

      assign power_data[28*lane+27 -: 28] = sum_i[27:0];
    end
  endgenerate

endmodule
