module prach_correlator #(
    // only two lanes are implemented
    parameter IFFT_LANES = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_bank,
    input  wire [1:0]   job_group,
    input  wire [2:0]   job_slot,
    input  wire [7:0]   job_root,
    input  wire         job_write_only,
    input  wire         job_last,

    output reg          symbol_ce,
    output reg          symbol_bank,
    output reg  [7:0]   symbol_addr,
    input  wire [127:0] symbol_rdata,

    output reg          bank_release,
    output reg          bank_release_bank,

    output reg          root_setup_valid,
    output reg  [7:0]   root_setup_root,
    input  wire         root_setup_done,
    output reg          root_load,
    input  wire [23:0]  root_lane0,
    input  wire [23:0]  root_lane1,

    output wire         sample_valid,
    output wire [5:0]   sample_tag,
    output wire [55:0]  sample_data,
    output wire         busy
);

  // A frame is fed on steps 0 to 127. The next job's side words and first word are read on
  // steps 118 to 120 and 125 of the frame before it, so that jobs can follow back to back.
  localparam [6:0] LAST_STEP = 7'd127;
  localparam [6:0] COMMIT_STEP = 7'd117;
  localparam [6:0] SIDE_STEP = 7'd118;
  localparam [6:0] LOAD_STEP = 7'd125;
  localparam [6:0] FIRST_WORD_STEP = 7'd125;
  localparam [6:0] RELEASE_STEP = 7'd122;
  localparam [5:0] SIDE_WORD = 6'd32;

  // word 35 g of the bank is the first of group g
  function automatic [7:0] group_base;
    input [1:0] group;
    begin
      case (group)
        2'd0: group_base = 8'd0;
        2'd1: group_base = 8'd35;
        2'd2: group_base = 8'd70;
        default: group_base = 8'd105;
      endcase
    end
  endfunction

  // accepted job, waiting for its frame
  reg       next_full;
  reg       next_bank;
  reg [1:0] next_group;
  reg [5:0] next_tag;

  // job of the frame being fed
  reg       current_bank;
  reg [1:0] current_group;
  reg [5:0] current_tag;

  reg [6:0] step;
  reg       running;
  reg       feeding;
  reg       committed;

  wire job_accept = job_valid && !next_full;
  wire frame_end = running && step == LAST_STEP;
  wire commit = next_full && root_setup_done && !committed && (running ? step == COMMIT_STEP : 1'b1);

  assign job_ready = !next_full;

  always @(posedge clk) begin
    if (rst) begin
      next_full <= 1'b0;
      next_bank <= 1'b0;
      next_group <= 2'd0;
      next_tag <= 6'd0;
    end else if (job_accept) begin
      next_full <= 1'b1;
      next_bank <= job_bank;
      next_group <= job_group;
      next_tag <= {job_group[1], job_slot, job_write_only, job_last};
    end else if (frame_end && committed) begin
      next_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      root_setup_valid <= 1'b0;
      root_setup_root <= 8'd0;
    end else begin
      root_setup_valid <= job_accept;
      if (job_accept)
        root_setup_root <= job_root;
    end
  end

  // frame schedule
  always @(posedge clk) begin
    if (rst) begin
      step <= 7'd0;
      running <= 1'b0;
      feeding <= 1'b0;
      committed <= 1'b0;
      current_bank <= 1'b0;
      current_group <= 2'd0;
      current_tag <= 6'd0;
    end else begin
      if (commit)
        committed <= 1'b1;
      if (commit && !running) begin
        running <= 1'b1;
        step <= SIDE_STEP;
      end else if (running) begin
        step <= step + 7'd1;
      end
      if (frame_end) begin
        feeding <= committed;
        running <= committed;
        committed <= 1'b0;
        if (committed) begin
          current_bank <= next_bank;
          current_group <= next_group;
          current_tag <= next_tag;
        end
      end
    end
  end

  // symbol bank reads, two cycles ahead of the capture
  wire main_read = feeding && step[1:0] == 2'd1 && step <= 7'd121;
  wire side_read = committed && step >= SIDE_STEP && step < SIDE_STEP + 7'd3;
  wire first_read = committed && step == FIRST_WORD_STEP;
  wire [5:0] main_word = step[6:2] + 5'd1;
  wire [6:0] side_index = step - SIDE_STEP;
  wire [5:0] side_word = SIDE_WORD + side_index[1:0];

  reg       main_in_flight;
  reg [1:0] side_in_flight;
  reg       main_capture;
  reg [1:0] side_capture;

  always @(posedge clk) begin
    if (rst) begin
      symbol_ce <= 1'b0;
      symbol_bank <= 1'b0;
      symbol_addr <= 8'd0;
      main_in_flight <= 1'b0;
      side_in_flight <= 2'd3;
      main_capture <= 1'b0;
      side_capture <= 2'd3;
    end else begin
      symbol_ce <= main_read || side_read || first_read;
      if (main_read) begin
        symbol_bank <= current_bank;
        symbol_addr <= group_base(current_group) + main_word;
      end else if (side_read || first_read) begin
        symbol_bank <= next_bank;
        symbol_addr <= group_base(next_group) + (side_read ? side_word : 6'd0);
      end
      main_in_flight <= main_read || first_read;
      side_in_flight <= side_read ? side_index[1:0] : 2'd3;
      main_capture <= main_in_flight;
      side_capture <= side_in_flight;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_release <= 1'b0;
      bank_release_bank <= 1'b0;
    end else begin
      bank_release <= feeding && step == RELEASE_STEP && current_tag[0];
      if (feeding && step == RELEASE_STEP)
        bank_release_bank <= current_bank;
    end
  end

  always @(posedge clk) begin
    if (rst)
      root_load <= 1'b0;
    else
      root_load <= committed && step == LOAD_STEP;
  end

  // sample registers, lane 0 from the current word, lane 1 from the side buffer
  reg [127:0] main_word_samples;
  reg [351:0] side_samples;

  always @(posedge clk) begin
    if (main_capture)
      main_word_samples <= symbol_rdata;
    else
      main_word_samples <= {32'd0, main_word_samples[127:32]};
  end

  always @(posedge clk) begin
    case (side_capture)
      2'd0: side_samples[127:0] <= symbol_rdata;
      2'd1: side_samples[255:128] <= symbol_rdata;
      2'd2: side_samples[351:256] <= symbol_rdata[95:0];
      default: begin
        if (feeding && step < 7'd11)
          side_samples <= {32'd0, side_samples[351:32]};
      end
    endcase
  end

  wire [13:0] x0_i;
  wire [13:0] x0_q;
  wire [13:0] x1_i;
  wire [13:0] x1_q;

  prach_complex_multiplier #(
      .DATA_WIDTH(16),
      .COEF_WIDTH(12),
      .SUM_WIDTH(28),
      .ROUND(8192),
      .SHIFT(14)
  ) u_multiplier_lane0 (
      .clk(clk),
      .data_i(main_word_samples[31:16]),
      .data_q(main_word_samples[15:0]),
      .coef_c(root_lane0[23:12]),
      .coef_s(root_lane0[11:0]),
      .product_i(x0_i),
      .product_q(x0_q)
  );

  prach_complex_multiplier #(
      .DATA_WIDTH(16),
      .COEF_WIDTH(12),
      .SUM_WIDTH(28),
      .ROUND(8192),
      .SHIFT(14)
  ) u_multiplier_lane1 (
      .clk(clk),
      .data_i(side_samples[31:16]),
      .data_q(side_samples[15:0]),
      .coef_c(root_lane1[23:12]),
      .coef_s(root_lane1[11:0]),
      .product_i(x1_i),
      .product_q(x1_q)
  );

  reg [1:0]  valid_pipe;
  reg [11:0] tag_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 2'd0;
      tag_pipe <= 12'd0;
    end else begin
      valid_pipe <= {valid_pipe[0], feeding};
      tag_pipe <= {tag_pipe[5:0], current_tag};
    end
  end

  assign sample_valid = valid_pipe[1];
  assign sample_tag = tag_pipe[11:6];
  assign sample_data = {x1_i, x1_q, x0_i, x0_q};
  assign busy = next_full || running || (|valid_pipe);

endmodule
