module datapath_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #1 clk = ~clk;

  // jobs as the sequencer gives them
  reg         job_valid = 1'b0;
  wire        job_ready;
  reg         job_bank = 1'b0;
  reg  [1:0]  job_group = 2'd0;
  reg  [2:0]  job_slot = 3'd0;
  reg  [7:0]  job_root = 8'd0;
  reg         job_write_only = 1'b0;
  reg         job_last = 1'b0;

  wire        symbol_ce;
  wire        symbol_bank;
  wire [7:0]  symbol_addr;
  wire [127:0] symbol_rdata_0;
  wire [127:0] symbol_rdata_1;
  reg         symbol_bank_read = 1'b0;
  wire        bank_release;
  wire        bank_release_bank;

  wire        root_setup_valid;
  wire [7:0]  root_setup_root;
  wire        root_setup_done;
  wire        root_load;
  wire [23:0] root_lane0;
  wire [23:0] root_lane1;

  wire        sample_valid;
  wire [5:0]  sample_tag;
  wire [55:0] sample_data;
  wire        correlator_busy;
  wire        bin_valid;
  wire [5:0]  bin_tag;
  wire [55:0] bin_data;
  wire        ifft_busy;
  wire        power_valid;
  wire [5:0]  power_tag;
  wire [55:0] power_data;
  wire        power_busy;

  wire        profile_ce_0;
  wire        profile_we_0;
  wire [7:0]  profile_addr_0;
  wire [255:0] profile_wdata_0;
  wire [255:0] profile_rdata_0;
  wire        profile_ce_1;
  wire        profile_we_1;
  wire [7:0]  profile_addr_1;
  wire [255:0] profile_wdata_1;
  wire [255:0] profile_rdata_1;
  wire        correlation_done;
  wire        correlation_done_last;
  wire        pipeline_idle;

  always @(posedge clk)
    symbol_bank_read <= symbol_bank;

  bank_model #(.WIDTH(128)) u_symbol_bank_0 (
      .clk(clk), .ce(symbol_ce && !symbol_bank), .we(1'b0), .addr(symbol_addr),
      .wdata(128'd0), .rdata(symbol_rdata_0));

  bank_model #(.WIDTH(128)) u_symbol_bank_1 (
      .clk(clk), .ce(symbol_ce && symbol_bank), .we(1'b0), .addr(symbol_addr),
      .wdata(128'd0), .rdata(symbol_rdata_1));

  bank_model #(.WIDTH(256)) u_profile_bank_0 (
      .clk(clk), .ce(profile_ce_0), .we(profile_we_0), .addr(profile_addr_0),
      .wdata(profile_wdata_0), .rdata(profile_rdata_0));

  bank_model #(.WIDTH(256)) u_profile_bank_1 (
      .clk(clk), .ce(profile_ce_1), .we(profile_we_1), .addr(profile_addr_1),
      .wdata(profile_wdata_1), .rdata(profile_rdata_1));

  prach_zc_generator u_zc_generator (
      .clk(clk),
      .rst(rst),
      .setup_valid(root_setup_valid),
      .setup_root(root_setup_root),
      .setup_done(root_setup_done),
      .load(root_load),
      .root_lane0(root_lane0),
      .root_lane1(root_lane1)
  );

  prach_correlator u_correlator (
      .clk(clk),
      .rst(rst),
      .job_valid(job_valid),
      .job_ready(job_ready),
      .job_bank(job_bank),
      .job_group(job_group),
      .job_slot(job_slot),
      .job_root(job_root),
      .job_write_only(job_write_only),
      .job_last(job_last),
      .symbol_ce(symbol_ce),
      .symbol_bank(symbol_bank),
      .symbol_addr(symbol_addr),
      .symbol_rdata(symbol_bank_read ? symbol_rdata_1 : symbol_rdata_0),
      .bank_release(bank_release),
      .bank_release_bank(bank_release_bank),
      .root_setup_valid(root_setup_valid),
      .root_setup_root(root_setup_root),
      .root_setup_done(root_setup_done),
      .root_load(root_load),
      .root_lane0(root_lane0),
      .root_lane1(root_lane1),
      .sample_valid(sample_valid),
      .sample_tag(sample_tag),
      .sample_data(sample_data),
      .busy(correlator_busy)
  );

  prach_ifft u_ifft (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .sample_valid(sample_valid),
      .sample_tag(sample_tag),
      .sample_data(sample_data),
      .bin_valid(bin_valid),
      .bin_tag(bin_tag),
      .bin_data(bin_data),
      .busy(ifft_busy)
  );

  prach_power u_power (
      .clk(clk),
      .rst(rst),
      .bin_valid(bin_valid),
      .bin_tag(bin_tag),
      .bin_data(bin_data),
      .power_valid(power_valid),
      .power_tag(power_tag),
      .power_data(power_data),
      .busy(power_busy)
  );

  prach_combiner u_combiner (
      .clk(clk),
      .rst(rst),
      .power_valid(power_valid),
      .power_tag(power_tag),
      .power_data(power_data),
      .correlator_busy(correlator_busy),
      .ifft_busy(ifft_busy),
      .power_busy(power_busy),
      .profile_ce_0(profile_ce_0),
      .profile_we_0(profile_we_0),
      .profile_addr_0(profile_addr_0),
      .profile_wdata_0(profile_wdata_0),
      .profile_rdata_0(profile_rdata_0),
      .profile_ce_1(profile_ce_1),
      .profile_we_1(profile_we_1),
      .profile_addr_1(profile_addr_1),
      .profile_wdata_1(profile_wdata_1),
      .profile_rdata_1(profile_rdata_1),
      .correlation_done(correlation_done),
      .correlation_done_last(correlation_done_last),
      .pipeline_idle(pipeline_idle)
  );

  // job list: {wait[15:0], last, write_only, root[7:0], slot[2:0], group[1:0], bank}
  reg [31:0] jobs [0:255];
  integer job_count;
  integer job_index;
  integer wait_cycles;
  integer cycle = 0;
  integer log_file;
  integer watchdog;
  reg [1023:0] path;

  // everything is sampled at the falling edge, clear of the gated clock's edge
  always @(negedge clk) begin
    if (!rst) begin
      if (u_correlator.feeding)
        $fwrite(log_file, "root %0d %0d %h %h\n", cycle, u_correlator.step, root_lane0, root_lane1);
      if (sample_valid)
        $fwrite(log_file, "sample %0d %0d %h\n", cycle, sample_tag, sample_data);
      if (bin_valid)
        $fwrite(log_file, "bin %0d %0d %h\n", cycle, bin_tag, bin_data);
      if (power_valid)
        $fwrite(log_file, "power %0d %0d %h\n", cycle, power_tag, power_data);
      if (profile_ce_0)
        $fwrite(log_file, "access %0d 0 %0d %0d\n", cycle, profile_we_0, profile_addr_0);
      if (profile_ce_1)
        $fwrite(log_file, "access %0d 1 %0d %0d\n", cycle, profile_we_1, profile_addr_1);
      if (symbol_ce)
        $fwrite(log_file, "read %0d %0d %0d\n", cycle, symbol_bank, symbol_addr);
      if (correlation_done)
        $fwrite(log_file, "done %0d %0d\n", cycle, correlation_done_last);
      if (bank_release)
        $fwrite(log_file, "release %0d %0d\n", cycle, bank_release_bank);
      if (job_valid && job_ready)
        $fwrite(log_file, "accept %0d %0d\n", cycle, job_index);
      $fwrite(log_file, "idle %0d %0d\n", cycle, pipeline_idle);
      cycle = cycle + 1;
    end
  end

  integer word;

  initial begin
    if (!$value$plusargs("jobs=%d", job_count)) job_count = 0;
    if ($value$plusargs("job_file=%s", path)) $readmemh(path, jobs);
    if ($value$plusargs("symbol0=%s", path)) $readmemh(path, u_symbol_bank_0.memory);
    if ($value$plusargs("symbol1=%s", path)) $readmemh(path, u_symbol_bank_1.memory);
    if ($value$plusargs("profile0=%s", path)) $readmemh(path, u_profile_bank_0.memory);
    if ($value$plusargs("profile1=%s", path)) $readmemh(path, u_profile_bank_1.memory);
    if ($value$plusargs("log=%s", path)) log_file = $fopen(path, "w");
    repeat (12) @(negedge clk);
    rst = 1'b0;

    for (job_index = 0; job_index < job_count; job_index = job_index + 1) begin
      for (wait_cycles = 0; wait_cycles < jobs[job_index][31:16]; wait_cycles = wait_cycles + 1) begin
        @(negedge clk);
      end
      job_bank = jobs[job_index][0];
      job_group = jobs[job_index][2:1];
      job_slot = jobs[job_index][5:3];
      job_root = jobs[job_index][13:6];
      job_write_only = jobs[job_index][14];
      job_last = jobs[job_index][15];
      job_valid = 1'b1;
      while (!job_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      job_valid = 1'b0;
    end

    watchdog = 0;
    while (!pipeline_idle || watchdog < 20) begin
      @(negedge clk);
      watchdog = watchdog + 1;
      if (watchdog > 5000) begin
        $display("watchdog expired");
        $finish;
      end
    end

    repeat (2) @(negedge clk);
    for (word = 0; word < 256; word = word + 1)
      $fwrite(log_file, "profile 0 %0d %h\n", word, u_profile_bank_0.memory[word]);
    for (word = 0; word < 256; word = word + 1)
      $fwrite(log_file, "profile 1 %0d %h\n", word, u_profile_bank_1.memory[word]);
    $fclose(log_file);
    $display("DONE");
    $finish;
  end

endmodule
