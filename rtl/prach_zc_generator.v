module prach_zc_generator (
    input  wire        clk,
    input  wire        rst,
    input  wire        setup_valid,
    input  wire [7:0]  setup_root,
    output reg         setup_done,
    input  wire        load,
    output reg  [23:0] root_lane0,
    output reg  [23:0] root_lane1
);

  // q(128) = 55 u and u (128 + 1) = 129 u, both modulo 139
  localparam [7:0] LANE1_PHASE = 8'd55;
  localparam [7:0] LANE1_STEP = 8'd129;
  localparam [7:0] LANE0_LENGTH = 8'd128;
  localparam [7:0] LANE1_LENGTH = 8'd11;

  function automatic [7:0] add_mod;
    input [7:0] a;
    input [7:0] b;
    reg [8:0] sum;
    begin
      sum = a + b;
      add_mod = (sum >= 9'd139) ? sum - 9'd139 : sum[7:0];
    end
  endfunction

  function automatic [7:0] double_add_mod;
    input [7:0] accumulator;
    input [7:0] addend;
    reg [9:0] sum;
    begin
      sum = {accumulator, 1'b0} + addend;
      if (sum >= 10'd278)
        double_add_mod = sum - 10'd278;
      else if (sum >= 10'd139)
        double_add_mod = sum - 10'd139;
      else
        double_add_mod = sum[7:0];
    end
  endfunction

  // per-job setup, one constant bit per cycle from the top
  reg [7:0] root;
  reg [7:0] lane1_phase;
  reg [7:0] lane1_step;
  reg [3:0] setup_count;
  reg       setup_busy;

  wire [2:0] bit_index = 3'd7 - setup_count[2:0];

  always @(posedge clk) begin
    if (rst) begin
      setup_busy <= 1'b0;
      setup_done <= 1'b0;
      setup_count <= 4'd0;
    end else if (setup_valid) begin
      setup_busy <= 1'b1;
      setup_done <= 1'b0;
      setup_count <= 4'd0;
    end else if (setup_busy) begin
      setup_count <= setup_count + 4'd1;
      if (setup_count == 4'd7) begin
        setup_busy <= 1'b0;
        setup_done <= 1'b1;
      end
    end else if (load) begin
      setup_done <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (setup_valid) begin
      root <= (setup_root >= 8'd139) ? setup_root - 8'd139 : setup_root;
      lane1_phase <= 8'd0;
      lane1_step <= 8'd0;
    end else if (setup_busy) begin
      lane1_phase <= double_add_mod(lane1_phase, LANE1_PHASE[bit_index] ? root : 8'd0);
      lane1_step <= double_add_mod(lane1_step, LANE1_STEP[bit_index] ? root : 8'd0);
    end
  end

  // phase recursion q(k + 1) = q(k) + u (k + 1)
  reg [7:0] phase0;
  reg [7:0] step0;
  reg [7:0] phase1;
  reg [7:0] step1;
  reg [7:0] job_root;
  reg [7:0] count;

  always @(posedge clk) begin
    if (load) begin
      phase0 <= 8'd0;
      step0 <= root;
      phase1 <= lane1_phase;
      step1 <= lane1_step;
      job_root <= root;
    end else if (count != LANE0_LENGTH) begin
      phase0 <= add_mod(phase0, step0);
      step0 <= add_mod(step0, job_root);
      phase1 <= add_mod(phase1, step1);
      step1 <= add_mod(step1, job_root);
    end
  end

  // the recursion holds once all 128 values of lane 0 are out
  always @(posedge clk) begin
    if (rst)
      count <= LANE0_LENGTH;
    else if (load)
      count <= 8'd0;
    else if (count != LANE0_LENGTH)
      count <= count + 8'd1;
  end

  wire signed [11:0] cosine0;
  wire signed [11:0] sine0;
  wire signed [11:0] cosine1;
  wire signed [11:0] sine1;

  prach_zc_rom u_rom_lane0 (
      .phase(phase0),
      .cosine(cosine0),
      .sine(sine0)
  );

  prach_zc_rom u_rom_lane1 (
      .phase(phase1),
      .cosine(cosine1),
      .sine(sine1)
  );

  // lane 1 carries subcarriers 128 to 138 only, so its root is zero afterwards
  always @(posedge clk) begin
    root_lane0 <= {cosine0, sine0};
    if (count < LANE1_LENGTH)
      root_lane1 <= {cosine1, sine1};
    else
      root_lane1 <= 24'd0;
  end

endmodule
