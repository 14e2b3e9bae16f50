module prach_combiner (
    input  wire         clk,
    input  wire         rst,

    input  wire         power_valid,
    input  wire [5:0]   power_tag,
    input  wire [55:0]  power_data,
    input  wire         correlator_busy,
    input  wire         ifft_busy,
    input  wire         power_busy,

    output reg          profile_ce_0,
    output reg          profile_we_0,
    output reg  [7:0]   profile_addr_0,
    output wire [255:0] profile_wdata_0,
    input  wire [255:0] profile_rdata_0,
    output reg          profile_ce_1,
    output reg          profile_we_1,
    output reg  [7:0]   profile_addr_1,
    output wire [255:0] profile_wdata_1,
    input  wire [255:0] profile_rdata_1,

    output reg          correlation_done,
    output reg          correlation_done_last,
    output reg          pipeline_idle
);

  localparam U32_MAX = 32'hffffffff;

  reg [6:0] position;

  always @(posedge clk) begin
    if (rst)
      position <= 7'd0;
    else if (power_valid)
      position <= position + 7'd1;
    else
      position <= 7'd0;
  end

  wire [1:0] phase = position[1:0];
  wire [4:0] group = position[6:2];
  wire [4:0] word = {group[0], group[1], group[2], group[3], group[4]};

  // the two bins of one cycle are a + 32t and a + 32(t + 4), with t = bitrev3(2 phase)
  reg [27:0] gathered [0:7];
  wire [1:0] slot_low = {phase[0], phase[1]};

  always @(posedge clk) begin
    if (power_valid) begin
      gathered[{1'b0, slot_low}] <= power_data[27:0];
      gathered[{1'b1, slot_low}] <= power_data[55:28];
    end
  end

  // word in flight: read, capture, sum, write
  reg       read_valid;
  reg       capture_valid;
  reg       sum_valid;
  reg       read_bank;
  reg       capture_bank;
  reg       sum_bank;
  reg [7:0] read_addr;
  reg [7:0] capture_addr;
  reg [7:0] sum_addr;
  reg       read_write_only;
  reg       capture_write_only;
  reg [1:0] read_end;
  reg [1:0] capture_end;
  reg [1:0] sum_end;
  reg       write_busy;

  wire word_start = power_valid && phase == 2'd1;
  wire read_request = word_start && !power_tag[1];

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      sum_valid <= 1'b0;
      read_bank <= 1'b0;
      capture_bank <= 1'b0;
      sum_bank <= 1'b0;
      read_addr <= 8'd0;
      capture_addr <= 8'd0;
      sum_addr <= 8'd0;
      read_write_only <= 1'b0;
      capture_write_only <= 1'b0;
      read_end <= 2'd0;
      capture_end <= 2'd0;
      sum_end <= 2'd0;
    end else begin
      read_valid <= word_start;
      capture_valid <= read_valid;
      sum_valid <= capture_valid;
      if (word_start) begin
        read_bank <= power_tag[5];
        read_addr <= {power_tag[4:2], word};
        read_write_only <= power_tag[1];
        read_end <= {group == 5'd31, power_tag[0]};
      end
      capture_bank <= read_bank;
      capture_addr <= read_addr;
      capture_write_only <= read_write_only;
      capture_end <= read_end;
      sum_bank <= capture_bank;
      sum_addr <= capture_addr;
      sum_end <= capture_end;
    end
  end

  // profile bank ports
  always @(posedge clk) begin
    if (rst) begin
      profile_ce_0 <= 1'b0;
      profile_we_0 <= 1'b0;
      profile_addr_0 <= 8'd0;
      profile_ce_1 <= 1'b0;
      profile_we_1 <= 1'b0;
      profile_addr_1 <= 8'd0;
      write_busy <= 1'b0;
    end else begin
      write_busy <= sum_valid;
      profile_ce_0 <= (read_request && !power_tag[5]) || (sum_valid && !sum_bank);
      profile_we_0 <= sum_valid && !sum_bank;
      profile_ce_1 <= (read_request && power_tag[5]) || (sum_valid && sum_bank);
      profile_we_1 <= sum_valid && sum_bank;
      if (read_request && !power_tag[5])
        profile_addr_0 <= {power_tag[4:2], word};
      else if (sum_valid && !sum_bank)
        profile_addr_0 <= sum_addr;
      if (read_request && power_tag[5])
        profile_addr_1 <= {power_tag[4:2], word};
      else if (sum_valid && sum_bank)
        profile_addr_1 <= sum_addr;
    end
  end

  // stored word, zero for a write-only pass
  reg [255:0] stored;

  always @(posedge clk) begin
    if (capture_valid)
      stored <= capture_write_only ? 256'd0 : (capture_bank ? profile_rdata_1 : profile_rdata_0);
  end

  // saturating sum
  reg [255:0] total;
  genvar bin;

  generate
    for (bin = 0; bin < 8; bin = bin + 1) begin : accumulate
      wire [32:0] sum = stored[32*bin +: 32] + gathered[bin];

      always @(posedge clk) begin
        if (sum_valid)
          total[32*bin +: 32] <= sum[32] ? U32_MAX : sum[31:0];
      end
    end
  endgenerate

  assign profile_wdata_0 = total;
  assign profile_wdata_1 = total;

  always @(posedge clk) begin
    if (rst) begin
      correlation_done <= 1'b0;
      correlation_done_last <= 1'b0;
      pipeline_idle <= 1'b0;
    end else begin
      correlation_done <= sum_valid && sum_end[1];
      correlation_done_last <= sum_valid && sum_end[1] && sum_end[0];
      pipeline_idle <= !(correlator_busy || ifft_busy || power_busy || power_valid
                         || read_valid || capture_valid || sum_valid || write_busy);
    end
  end

endmodule
