module prach_ifft_stage #(
    parameter STAGE = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_tag,
    input  wire [29:0] in_lane0,
    input  wire [29:0] in_lane1,
    output wire        out_valid,
    output wire [5:0]  out_tag,
    output reg  [29:0] out_lane0,
    output reg  [29:0] out_lane1,
    output wire        busy
);

  localparam SPAN_BITS = 8 - STAGE;
  localparam DELAY = (STAGE == 1) ? 0 : (1 << SPAN_BITS);
  localparam EVEN = (STAGE % 2) == 0;
  localparam MULTIPLY = STAGE <= 5;
  localparam EIGHTH = STAGE == 6;
  localparam LATENCY = (MULTIPLY || EIGHTH) ? 4 : 2;
  localparam LANE1_LATE_IN = (STAGE >= 2 && STAGE <= 7) ? 2 : 0;
  localparam LANE1_DELAY = DELAY - LANE1_LATE_IN;
  localparam LIMIT = (STAGE == 8) ? 14 : 15;
  localparam PRODUCT_SHIFT = EVEN ? 11 : 10;
  localparam PRODUCT_ROUND = EVEN ? 1536 : 512;
  localparam PRODUCT_WIDTH = 28 - PRODUCT_SHIFT;

  localparam signed [17:0] HIGH = (18'sd1 <<< (LIMIT - 1)) - 18'sd1;
  localparam signed [17:0] LOW = -(18'sd1 <<< (LIMIT - 1));

  function automatic [14:0] saturate;
    input signed [17:0] value;
    begin
      if (value > HIGH)
        saturate = HIGH[14:0];
      else if (value < LOW)
        saturate = LOW[14:0];
      else
        saturate = value[14:0];
    end
  endfunction

  reg [6:0] position;

  always @(posedge clk) begin
    if (rst)
      position <= 7'd0;
    else if (in_valid)
      position <= position + 7'd1;
    else
      position <= 7'd0;
  end

  // commutator and butterfly control
  wire [29:0] operand_a;
  wire [29:0] operand_b;
  wire        pair_valid;
  wire [6:0]  pair_position;
  wire [5:0]  pair_tag;

  generate
    if (DELAY == 0) begin : direct
      assign operand_a = in_lane0;
      assign operand_b = in_lane1;
      assign pair_valid = in_valid;
      assign pair_position = position;
      assign pair_tag = in_tag;
    end else begin : commutator
      reg [30*DELAY-1:0] lane0_delay;
      reg                frame_valid;
      reg [6:0]          frame_position;
      reg [5:0]          frame_tag;
      wire [29:0]        lane1_late;

      wire swap = position[SPAN_BITS];
      wire [29:0] upper = swap ? lane1_late : in_lane0;
      wire start = in_valid && (position == DELAY - 1);

      // lane 1 of a multiplying stage arrives two cycles late, so its delay line is two words short
      if (LANE1_DELAY == 0) begin : lane1_direct
        assign lane1_late = in_lane1;
      end else if (LANE1_DELAY == 1) begin : lane1_single
        reg [29:0] lane1_delay;

        always @(posedge clk)
          lane1_delay <= in_lane1;

        assign lane1_late = lane1_delay;
      end else begin : lane1_shift
        reg [30*LANE1_DELAY-1:0] lane1_delay;

        always @(posedge clk)
          lane1_delay <= {lane1_delay[30*(LANE1_DELAY-1)-1:0], in_lane1};

        assign lane1_late = lane1_delay[30*LANE1_DELAY-1 -: 30];
      end

      if (DELAY == 1) begin : lane0_single
        always @(posedge clk)
          lane0_delay <= upper;
      end else begin : lane0_shift
        always @(posedge clk)
          lane0_delay <= {lane0_delay[30*(DELAY-1)-1:0], upper};
      end

      always @(posedge clk) begin
        if (rst) begin
          frame_valid <= 1'b0;
          frame_position <= 7'd0;
          frame_tag <= 6'd0;
        end else begin
          frame_valid <= start || (frame_valid && frame_position != 7'd127);
          frame_position <= start ? 7'd0 : frame_position + 7'd1;
          if (start)
            frame_tag <= in_tag;
        end
      end

      assign operand_a = lane0_delay[30*DELAY-1 -: 30];
      assign operand_b = swap ? in_lane0 : lane1_late;
      assign pair_valid = frame_valid;
      assign pair_position = frame_position;
      assign pair_tag = frame_tag;
    end
  endgenerate

  wire signed [14:0] a_i = operand_a[29:15];
  wire signed [14:0] a_q = operand_a[14:0];
  wire signed [14:0] b_i = operand_b[29:15];
  wire signed [14:0] b_q = operand_b[14:0];
  wire [6:0] twiddle_index = pair_position << (STAGE - 1);
  wire quarter_turn = twiddle_index[6];

  // valid and tag pipeline
  reg [LATENCY-1:0] valid_pipe;
  reg [11:0] tag_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= {LATENCY{1'b0}};
      tag_pipe <= 12'd0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], pair_valid};
      tag_pipe <= {tag_pipe[5:0], pair_tag};
    end
  end

  assign out_valid = valid_pipe[1];
  assign out_tag = tag_pipe[11:6];
  assign busy = in_valid || pair_valid || (|valid_pipe);

  // butterfly
  wire signed [15:0] sum_i = a_i + b_i + (EVEN ? 16'sd1 : 16'sd0);
  wire signed [15:0] sum_q = a_q + b_q + (EVEN ? 16'sd1 : 16'sd0);
  reg signed [15:0] upper_i;
  reg signed [15:0] upper_q;
  reg signed [15:0] lower_i;
  reg signed [15:0] lower_q;

  generate
    if (MULTIPLY) begin : rotate
      reg signed [11:0] twiddle_c;
      reg signed [11:0] twiddle_s;
      wire signed [11:0] rom_c;
      wire signed [11:0] rom_s;
      wire signed [PRODUCT_WIDTH-1:0] product_i;
      wire signed [PRODUCT_WIDTH-1:0] product_q;

      prach_twiddle_rom u_twiddle_rom (
          .index(twiddle_index),
          .cosine(rom_c),
          .sine(rom_s)
      );

      always @(posedge clk) begin
        upper_i <= EVEN ? (sum_i >>> 1) : sum_i;
        upper_q <= EVEN ? (sum_q >>> 1) : sum_q;
        lower_i <= a_i - b_i;
        lower_q <= a_q - b_q;
        twiddle_c <= rom_c;
        twiddle_s <= rom_s;
      end

      prach_complex_multiplier #(
          .DATA_WIDTH(16),
          .COEF_WIDTH(12),
          .SUM_WIDTH(28),
          .ROUND(PRODUCT_ROUND),
          .SHIFT(PRODUCT_SHIFT)
      ) u_multiplier (
          .clk(clk),
          .data_i(lower_i),
          .data_q(lower_q),
          .coef_c(twiddle_c),
          .coef_s(twiddle_s),
          .product_i(product_i),
          .product_q(product_q)
      );

      always @(posedge clk)
        out_lane1 <= {saturate(product_i), saturate(product_q)};
    end else if (EIGHTH) begin : eighth_turn
      reg [1:0] turn;
      reg signed [16:0] rotated_i;
      reg signed [16:0] rotated_q;
      reg diagonal;
      reg signed [17:0] product_i;
      reg signed [17:0] product_q;
      wire signed [16:0] plus = lower_i + lower_q;
      wire signed [16:0] minus = lower_i - lower_q;

      always @(posedge clk) begin
        upper_i <= sum_i >>> 1;
        upper_q <= sum_q >>> 1;
        lower_i <= a_i - b_i;
        lower_q <= a_q - b_q;
        turn <= twiddle_index[6:5];
      end

      // twiddles 1, (724 + 724j) / 1024, j and (-724 + 724j) / 1024
      always @(posedge clk) begin
        diagonal <= turn[0];
        case (turn)
          2'd0: begin
            rotated_i <= lower_i;
            rotated_q <= lower_q;
          end
          2'd1: begin
            rotated_i <= minus;
            rotated_q <= plus;
          end
          2'd2: begin
            rotated_i <= -lower_q;
            rotated_q <= lower_i;
          end
          default: begin
            rotated_i <= -plus;
            rotated_q <= minus;
          end
        endcase
      end

      wire signed [27:0] wide_i = rotated_i;
      wire signed [27:0] wide_q = rotated_q;
      wire signed [27:0] scaled_i = diagonal ? (wide_i <<< 9) + (wide_i <<< 7) + (wide_i <<< 6) + (wide_i <<< 4) + (wide_i <<< 2) + 28'sd1536 : (wide_i <<< 10) + 28'sd1536;
      wire signed [27:0] scaled_q = diagonal ? (wide_q <<< 9) + (wide_q <<< 7) + (wide_q <<< 6) + (wide_q <<< 4) + (wide_q <<< 2) + 28'sd1536 : (wide_q <<< 10) + 28'sd1536;

      always @(posedge clk) begin
        product_i <= scaled_i >>> PRODUCT_SHIFT;
        product_q <= scaled_q >>> PRODUCT_SHIFT;
      end

      always @(posedge clk)
        out_lane1 <= {saturate(product_i), saturate(product_q)};
    end else begin : exchange
      wire signed [16:0] i_minus = a_i - b_i + (EVEN ? 17'sd1 : 17'sd0);
      wire signed [16:0] q_minus = a_q - b_q + (EVEN ? 17'sd1 : 17'sd0);
      wire signed [16:0] q_reverse = b_q - a_q + (EVEN ? 17'sd1 : 17'sd0);
      wire signed [16:0] difference_i = quarter_turn ? q_reverse : i_minus;
      wire signed [16:0] difference_q = quarter_turn ? i_minus : q_minus;

      // the twiddle is 1 or j here, so the product is exact
      always @(posedge clk) begin
        upper_i <= EVEN ? (sum_i >>> 1) : sum_i;
        upper_q <= EVEN ? (sum_q >>> 1) : sum_q;
        lower_i <= EVEN ? (difference_i >>> 1) : difference_i;
        lower_q <= EVEN ? (difference_q >>> 1) : difference_q;
      end

      always @(posedge clk)
        out_lane1 <= {saturate(lower_i), saturate(lower_q)};
    end
  endgenerate

  // lane 0 leaves here, lane 1 of a multiplying stage two cycles later
  always @(posedge clk)
    out_lane0 <= {saturate(upper_i), saturate(upper_q)};

endmodule
