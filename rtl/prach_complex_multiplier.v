module prach_complex_multiplier #(
    parameter DATA_WIDTH = 16,
    parameter COEF_WIDTH = 12,
    parameter SUM_WIDTH = 28,
    parameter ROUND = 0,
    parameter SHIFT = 0
) (
    input  wire                               clk,
    input  wire signed [DATA_WIDTH-1:0]       data_i,
    input  wire signed [DATA_WIDTH-1:0]       data_q,
    input  wire signed [COEF_WIDTH-1:0]       coef_c,
    input  wire signed [COEF_WIDTH-1:0]       coef_s,
    output reg  signed [SUM_WIDTH-SHIFT-1:0]  product_i,
    output reg  signed [SUM_WIDTH-SHIFT-1:0]  product_q
);

  localparam DIGITS = (COEF_WIDTH + 1) / 2;
  localparam ROWS = 2 * DIGITS + 3;
  localparam LEVELS = reduction_levels(ROWS);

  function integer rows_after;
    input integer rows;
    input integer levels;
    integer level;
    begin
      rows_after = rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function integer reduction_levels;
    input integer rows;
    integer count;
    begin
      reduction_levels = 0;
      count = rows;
      while (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        reduction_levels = reduction_levels + 1;
      end
    end
  endfunction

  // every row drops its sign extension, which leaves one constant row
  function [SUM_WIDTH-1:0] constant_row;
    input integer round;
    integer digit;
    begin
      constant_row = round;
      for (digit = 0; digit < 2 * DIGITS; digit = digit + 1)
        constant_row = constant_row - ({{(SUM_WIDTH-1){1'b0}}, 1'b1} << (2 * (digit % DIGITS) + DATA_WIDTH));
    end
  endfunction

  // booth digit of y[2k+1:2k-1] times x, as inverted magnitude bits and a carry-in
  function automatic [DATA_WIDTH+1:0] booth_row;
    input [DATA_WIDTH-1:0] x;
    input [2:0] bits;
    input negate;
    reg one;
    reg two;
    reg negative;
    reg [DATA_WIDTH:0] magnitude;
    begin
      one = bits[1] ^ bits[0];
      two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      negative = bits[2] ^ negate;
      magnitude = {DATA_WIDTH+1{one}} & {x[DATA_WIDTH-1], x};
      magnitude = magnitude | ({DATA_WIDTH+1{two}} & {x, 1'b0});
      booth_row = {negative, magnitude ^ {DATA_WIDTH+1{negative}}};
    end
  endfunction

  function automatic [SUM_WIDTH-1:0] spread;
    input [DIGITS-1:0] bits;
    integer digit;
    begin
      spread = {SUM_WIDTH{1'b0}};
      for (digit = 0; digit < DIGITS; digit = digit + 1)
        spread[2*digit] = bits[digit];
    end
  endfunction

  wire signed [2*DIGITS-1:0] c_wide = coef_c;
  wire signed [2*DIGITS-1:0] s_wide = coef_s;
  wire [2*DIGITS:0] c_bits = {c_wide, 1'b0};
  wire [2*DIGITS:0] s_bits = {s_wide, 1'b0};

  wire [2*DIGITS-1:0] negative_i;
  wire [2*DIGITS-1:0] negative_q;
  wire [SUM_WIDTH-1:0] rows_i [0:ROWS-1];
  wire [SUM_WIDTH-1:0] rows_q [0:ROWS-1];

  genvar digit;
  genvar level;
  genvar group;
  genvar row;

  // partial product rows
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial
      wire [DATA_WIDTH+1:0] i_times_c = booth_row(data_i, c_bits[2*digit +: 3], 1'b0);
      wire [DATA_WIDTH+1:0] q_times_s = booth_row(data_q, s_bits[2*digit +: 3], 1'b1);
      wire [DATA_WIDTH+1:0] i_times_s = booth_row(data_i, s_bits[2*digit +: 3], 1'b0);
      wire [DATA_WIDTH+1:0] q_times_c = booth_row(data_q, c_bits[2*digit +: 3], 1'b0);

      assign rows_i[digit] = {~i_times_c[DATA_WIDTH], i_times_c[DATA_WIDTH-1:0]} << (2 * digit);
      assign rows_i[DIGITS+digit] = {~q_times_s[DATA_WIDTH], q_times_s[DATA_WIDTH-1:0]} << (2 * digit);
      assign rows_q[digit] = {~i_times_s[DATA_WIDTH], i_times_s[DATA_WIDTH-1:0]} << (2 * digit);
      assign rows_q[DIGITS+digit] = {~q_times_c[DATA_WIDTH], q_times_c[DATA_WIDTH-1:0]} << (2 * digit);

      assign negative_i[digit] = i_times_c[DATA_WIDTH+1];
      assign negative_i[DIGITS+digit] = q_times_s[DATA_WIDTH+1];
      assign negative_q[digit] = i_times_s[DATA_WIDTH+1];
      assign negative_q[DIGITS+digit] = q_times_c[DATA_WIDTH+1];
    end
  endgenerate

  assign rows_i[2*DIGITS] = spread(negative_i[DIGITS-1:0]);
  assign rows_i[2*DIGITS+1] = spread(negative_i[2*DIGITS-1:DIGITS]);
  assign rows_i[2*DIGITS+2] = constant_row(ROUND);
  assign rows_q[2*DIGITS] = spread(negative_q[DIGITS-1:0]);
  assign rows_q[2*DIGITS+1] = spread(negative_q[2*DIGITS-1:DIGITS]);
  assign rows_q[2*DIGITS+2] = constant_row(ROUND);

  // carry-save reduction
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam INPUTS = rows_after(ROWS, level);
      localparam GROUPS = INPUTS / 3;
      localparam OUTPUTS = rows_after(ROWS, level + 1);

      wire [SUM_WIDTH-1:0] in_i [0:INPUTS-1];
      wire [SUM_WIDTH-1:0] in_q [0:INPUTS-1];
      wire [SUM_WIDTH-1:0] out_i [0:OUTPUTS-1];
      wire [SUM_WIDTH-1:0] out_q [0:OUTPUTS-1];

      for (row = 0; row < INPUTS; row = row + 1) begin : source
        if (level == 0) begin : first
          assign in_i[row] = rows_i[row];
          assign in_q[row] = rows_q[row];
        end else begin : later
          assign in_i[row] = reduce[level-1].out_i[row];
          assign in_q[row] = reduce[level-1].out_q[row];
        end
      end

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [SUM_WIDTH-1:0] a_i = in_i[3*group];
        wire [SUM_WIDTH-1:0] b_i = in_i[3*group+1];
        wire [SUM_WIDTH-1:0] c_i = in_i[3*group+2];
        wire [SUM_WIDTH-1:0] a_q = in_q[3*group];
        wire [SUM_WIDTH-1:0] b_q = in_q[3*group+1];
        wire [SUM_WIDTH-1:0] c_q = in_q[3*group+2];

        assign out_i[2*group] = a_i ^ b_i ^ c_i;
        assign out_i[2*group+1] = ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1;
        assign out_q[2*group] = a_q ^ b_q ^ c_q;
        assign out_q[2*group+1] = ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1;
      end

      for (row = 3 * GROUPS; row < INPUTS; row = row + 1) begin : pass
        assign out_i[row-GROUPS] = in_i[row];
        assign out_q[row-GROUPS] = in_q[row];
      end
    end
  endgenerate

  reg [SUM_WIDTH-1:0] sum_i;
  reg [SUM_WIDTH-1:0] carry_i;
  reg [SUM_WIDTH-1:0] sum_q;
  reg [SUM_WIDTH-1:0] carry_q;
  wire [SUM_WIDTH-1:0] total_i = sum_i + carry_i;
  wire [SUM_WIDTH-1:0] total_q = sum_q + carry_q;

  always @(posedge clk) begin
    sum_i <= reduce[LEVELS-1].out_i[0];
    carry_i <= reduce[LEVELS-1].out_i[1];
    sum_q <= reduce[LEVELS-1].out_q[0];
    carry_q <= reduce[LEVELS-1].out_q[1];
  end

  always @(posedge clk) begin
    product_i <= total_i[SUM_WIDTH-1:SHIFT];
    product_q <= total_q[SUM_WIDTH-1:SHIFT];
  end

endmodule
