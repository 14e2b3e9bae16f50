module datapath_synth_top (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_bank,
    input  wire [1:0]   job_group,
    input  wire [2:0]   job_slot,
    input  wire [7:0]   job_root,
    input  wire         job_write_only,
    input  wire         job_last,
    output wire         symbol_ce,
    output wire         symbol_bank,
    output wire [7:0]   symbol_addr,
    input  wire [127:0] symbol_rdata,
    output wire         bank_release,
    output wire         bank_release_bank,
    output wire         profile_ce_0,
    output wire         profile_we_0,
    output wire [7:0]   profile_addr_0,
    output wire [255:0] profile_wdata_0,
    input  wire [255:0] profile_rdata_0,
    output wire         profile_ce_1,
    output wire         profile_we_1,
    output wire [7:0]   profile_addr_1,
    output wire [255:0] profile_wdata_1,
    input  wire [255:0] profile_rdata_1,
    output wire         correlation_done,
    output wire         correlation_done_last,
    output wire         pipeline_idle
);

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
      .symbol_rdata(symbol_rdata),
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
      .scan_en(scan_en),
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

endmodule
