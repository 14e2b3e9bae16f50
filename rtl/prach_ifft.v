module prach_ifft #(
    // only two lanes are implemented
    parameter IFFT_LANES = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire [5:0]  sample_tag,
    input  wire [55:0] sample_data,
    output wire        bin_valid,
    output wire [5:0]  bin_tag,
    output wire [55:0] bin_data,
    output reg         busy
);

  wire        gated_clk;
  wire [8:1]  stage_valid;
  wire [5:0]  stage_tag [1:8];
  wire [29:0] stage_lane0 [1:8];
  wire [29:0] stage_lane1 [1:8];
  wire [8:1]  stage_busy;
  wire        active = sample_valid || (|stage_busy);

  // the gate opens in reset so that the gated registers take their reset values
  prach_clock_gate u_clock_gate (
      .clk(clk),
      .enable(active || rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= active;
  end

  prach_ifft_stage #(
      .STAGE(1)
  ) u_stage_1 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(sample_valid),
      .in_tag(sample_tag),
      .in_lane0({sample_data[27], sample_data[27:14], sample_data[13], sample_data[13:0]}),
      .in_lane1({sample_data[55], sample_data[55:42], sample_data[41], sample_data[41:28]}),
      .out_valid(stage_valid[1]),
      .out_tag(stage_tag[1]),
      .out_lane0(stage_lane0[1]),
      .out_lane1(stage_lane1[1]),
      .busy(stage_busy[1])
  );

  prach_ifft_stage #(
      .STAGE(2)
  ) u_stage_2 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[1]),
      .in_tag(stage_tag[1]),
      .in_lane0(stage_lane0[1]),
      .in_lane1(stage_lane1[1]),
      .out_valid(stage_valid[2]),
      .out_tag(stage_tag[2]),
      .out_lane0(stage_lane0[2]),
      .out_lane1(stage_lane1[2]),
      .busy(stage_busy[2])
  );

  prach_ifft_stage #(
      .STAGE(3)
  ) u_stage_3 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[2]),
      .in_tag(stage_tag[2]),
      .in_lane0(stage_lane0[2]),
      .in_lane1(stage_lane1[2]),
      .out_valid(stage_valid[3]),
      .out_tag(stage_tag[3]),
      .out_lane0(stage_lane0[3]),
      .out_lane1(stage_lane1[3]),
      .busy(stage_busy[3])
  );

  prach_ifft_stage #(
      .STAGE(4)
  ) u_stage_4 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[3]),
      .in_tag(stage_tag[3]),
      .in_lane0(stage_lane0[3]),
      .in_lane1(stage_lane1[3]),
      .out_valid(stage_valid[4]),
      .out_tag(stage_tag[4]),
      .out_lane0(stage_lane0[4]),
      .out_lane1(stage_lane1[4]),
      .busy(stage_busy[4])
  );

  prach_ifft_stage #(
      .STAGE(5)
  ) u_stage_5 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[4]),
      .in_tag(stage_tag[4]),
      .in_lane0(stage_lane0[4]),
      .in_lane1(stage_lane1[4]),
      .out_valid(stage_valid[5]),
      .out_tag(stage_tag[5]),
      .out_lane0(stage_lane0[5]),
      .out_lane1(stage_lane1[5]),
      .busy(stage_busy[5])
  );

  prach_ifft_stage #(
      .STAGE(6)
  ) u_stage_6 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[5]),
      .in_tag(stage_tag[5]),
      .in_lane0(stage_lane0[5]),
      .in_lane1(stage_lane1[5]),
      .out_valid(stage_valid[6]),
      .out_tag(stage_tag[6]),
      .out_lane0(stage_lane0[6]),
      .out_lane1(stage_lane1[6]),
      .busy(stage_busy[6])
  );

  prach_ifft_stage #(
      .STAGE(7)
  ) u_stage_7 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[6]),
      .in_tag(stage_tag[6]),
      .in_lane0(stage_lane0[6]),
      .in_lane1(stage_lane1[6]),
      .out_valid(stage_valid[7]),
      .out_tag(stage_tag[7]),
      .out_lane0(stage_lane0[7]),
      .out_lane1(stage_lane1[7]),
      .busy(stage_busy[7])
  );

  prach_ifft_stage #(
      .STAGE(8)
  ) u_stage_8 (
      .clk(gated_clk),
      .rst(rst),
      .in_valid(stage_valid[7]),
      .in_tag(stage_tag[7]),
      .in_lane0(stage_lane0[7]),
      .in_lane1(stage_lane1[7]),
      .out_valid(stage_valid[8]),
      .out_tag(stage_tag[8]),
      .out_lane0(stage_lane0[8]),
      .out_lane1(stage_lane1[8]),
      .busy(stage_busy[8])
  );

  assign bin_valid = stage_valid[8];
  assign bin_tag = stage_tag[8];
  assign bin_data = {stage_lane1[8][28:15], stage_lane1[8][13:0], stage_lane0[8][28:15], stage_lane0[8][13:0]};

endmodule
