module ifft_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg sample_valid = 1'b0;
  reg [5:0] sample_tag = 6'd0;
  reg [55:0] sample_data = 56'd0;
  wire bin_valid;
  wire [5:0] bin_tag;
  wire [55:0] bin_data;
  wire busy;

  prach_ifft dut (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .sample_valid(sample_valid),
      .sample_tag(sample_tag),
      .sample_data(sample_data),
      .bin_valid(bin_valid),
      .bin_tag(bin_tag),
      .bin_data(bin_data),
      .busy(busy)
  );

  always #1 clk = ~clk;

  reg [63:0] stimulus [0:65535];
  integer length;
  integer cycle;
  integer bins_file;
  integer stages_file;
  integer gated_edges;
  reg [1023:0] path;

  always @(posedge dut.gated_clk)
    gated_edges = gated_edges + 1;

  // sampled and driven at the falling edge, clear of the gated clock's edge
  wire [8:1] stage_valid = {dut.u_stage_8.out_valid, dut.u_stage_7.out_valid, dut.u_stage_6.out_valid,
                            dut.u_stage_5.out_valid, dut.u_stage_4.out_valid, dut.u_stage_3.out_valid,
                            dut.u_stage_2.out_valid, dut.u_stage_1.out_valid};
  wire [29:0] stage_lane0 [1:8];
  wire [29:0] stage_lane1 [1:8];
  reg [8:1] valid_late_1 = 8'd0;
  reg [8:1] valid_late_2 = 8'd0;
  integer stage;

  assign stage_lane0[1] = dut.u_stage_1.out_lane0;
  assign stage_lane0[2] = dut.u_stage_2.out_lane0;
  assign stage_lane0[3] = dut.u_stage_3.out_lane0;
  assign stage_lane0[4] = dut.u_stage_4.out_lane0;
  assign stage_lane0[5] = dut.u_stage_5.out_lane0;
  assign stage_lane0[6] = dut.u_stage_6.out_lane0;
  assign stage_lane0[7] = dut.u_stage_7.out_lane0;
  assign stage_lane0[8] = dut.u_stage_8.out_lane0;
  assign stage_lane1[1] = dut.u_stage_1.out_lane1;
  assign stage_lane1[2] = dut.u_stage_2.out_lane1;
  assign stage_lane1[3] = dut.u_stage_3.out_lane1;
  assign stage_lane1[4] = dut.u_stage_4.out_lane1;
  assign stage_lane1[5] = dut.u_stage_5.out_lane1;
  assign stage_lane1[6] = dut.u_stage_6.out_lane1;
  assign stage_lane1[7] = dut.u_stage_7.out_lane1;
  assign stage_lane1[8] = dut.u_stage_8.out_lane1;

  // lane 1 of stages 1 to 6 follows lane 0 by two cycles
  always @(negedge clk) begin
    for (stage = 1; stage <= 8; stage = stage + 1) begin
      if (stage_valid[stage])
        $fwrite(stages_file, "%0d 0 %h\n", stage, stage_lane0[stage]);
      if (stage <= 6 ? valid_late_2[stage] : stage_valid[stage])
        $fwrite(stages_file, "%0d 1 %h\n", stage, stage_lane1[stage]);
    end
    valid_late_2 = valid_late_1;
    valid_late_1 = stage_valid;
    if (bin_valid) $fwrite(bins_file, "%0d %0d %h\n", cycle, bin_tag, bin_data);
  end

  initial begin
    if (!$value$plusargs("length=%d", length)) length = 0;
    if ($value$plusargs("stimulus=%s", path)) $readmemh(path, stimulus);
    if ($value$plusargs("bins=%s", path)) bins_file = $fopen(path, "w");
    if ($value$plusargs("stages=%s", path)) stages_file = $fopen(path, "w");
    gated_edges = 0;
    repeat (12) @(negedge clk);
    rst = 1'b0;
    for (cycle = 0; cycle < length + 600; cycle = cycle + 1) begin
      if (cycle < length) begin
        sample_valid = stimulus[cycle][62];
        sample_tag = stimulus[cycle][61:56];
        sample_data = stimulus[cycle][55:0];
      end else begin
        sample_valid = 1'b0;
        sample_data = 56'd0;
      end
      @(negedge clk);
      if (cycle == length + 500) gated_edges = 0;
    end
    $display("busy %0d gated_edges_when_idle %0d", busy, gated_edges);
    $fclose(bins_file);
    $fclose(stages_file);
    $display("DONE");
    $finish;
  end

endmodule
