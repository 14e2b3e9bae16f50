module prach (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sc_valid,
    output wire        sc_ready,
    input  wire [31:0] sc_data,
    input  wire        sc_occasion,
    input  wire        sc_polarization,
    input  wire [3:0]  sc_repeat,
    input  wire [2:0]  sc_beam,

    output wire        rpt_valid,
    input  wire        rpt_ready,
    output wire [63:0] rpt_data,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam IFFT_LANES = 2;

    // resets
    wire rst;
    wire ring_rst;

    prach_reset_sync u_reset_sync_core (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .reset(rst)
    );

    prach_reset_sync u_reset_sync_ring (
        .clk(ring_clk),
        .reset_n(ring_rst_n),
        .test_mode(test_mode),
        .reset(ring_rst)
    );

    // port gates
    // sc_ready and rpt_valid leave on opposite edges, far from the core reset tree, so each
    // gate has its own synchronizer beside its port. The registers behind both gates are still
    // held low by the core reset when a gate releases.
    wire stream_rst;
    wire report_rst;

    prach_reset_sync u_reset_sync_stream (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .reset(stream_rst)
    );

    prach_reset_sync u_reset_sync_report (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(test_mode),
        .reset(report_rst)
    );

    // ring node and configuration transfer
    wire         ring_out_valid_q;
    wire [103:0] commit_set;
    wire         commit_pending;
    wire         snapshot_load;
    wire         transfer_busy;
    wire [31:0]  status_word;
    wire [31:0]  status_correlations;
    wire [31:0]  status_correlation_cycles;
    wire [31:0]  status_correlation_gaps;

    prach_ring_node u_ring_node (
        .clk(ring_clk),
        .rst(ring_rst),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid_q),
        .ring_out_data(ring_out_data),
        .commit_set(commit_set),
        .commit_pending(commit_pending),
        .snapshot_load(snapshot_load),
        .transfer_busy(transfer_busy),
        .status_word(status_word),
        .status_correlations(status_correlations),
        .status_correlation_cycles(status_correlation_cycles),
        .status_correlation_gaps(status_correlation_gaps)
    );

    wire [103:0] config_word;
    wire         config_valid;
    wire         config_load;
    wire         config_hold;
    wire [7:0]   sweeps;
    wire [7:0]   abandoned;
    wire [31:0]  correlations;
    wire [31:0]  correlation_cycles;
    wire [31:0]  correlation_gaps;

    prach_config_sync u_config_sync (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .commit_set(commit_set),
        .commit_pending(commit_pending),
        .snapshot_load(snapshot_load),
        .transfer_busy(transfer_busy),
        .status_word(status_word),
        .status_correlations(status_correlations),
        .status_correlation_cycles(status_correlation_cycles),
        .status_correlation_gaps(status_correlation_gaps),
        .clk(clk),
        .rst(rst),
        .config_word(config_word),
        .config_valid(config_valid),
        .config_load(config_load),
        .config_hold(config_hold),
        .sweeps(sweeps),
        .abandoned(abandoned),
        .correlations(correlations),
        .correlation_cycles(correlation_cycles),
        .correlation_gaps(correlation_gaps)
    );

    // ingest
    wire         sc_ready_q;
    wire         cleared;
    wire         ingest_ce [0:1];
    wire         ingest_we [0:1];
    wire [7:0]   ingest_addr [0:1];
    wire [127:0] ingest_wdata [0:1];
    wire         bank_free;
    wire         bank_free_bank;
    wire         queue_push;
    wire         queue_correlate;
    wire         queue_bank;
    wire         queue_write_only;
    wire         queue_select;
    wire [2:0]   queue_beam;
    wire         queue_finish;
    wire         queue_clear;
    wire         queue_slot;
    wire         queue_space;
    wire         slot_release;
    wire         slot_release_slot;
    wire [103:0] slot_config_0;
    wire [103:0] slot_config_1;
    wire         sweep_abandoned;

    prach_ingest u_ingest (
        .clk(clk),
        .rst(rst),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready_q),
        .sc_data(sc_data),
        .sc_occasion(sc_occasion),
        .sc_polarization(sc_polarization),
        .sc_repeat(sc_repeat),
        .sc_beam(sc_beam),
        .config_valid(config_valid),
        .config_word(config_word),
        .config_load(config_load),
        .config_hold(config_hold),
        .cleared(cleared),
        .bank_ce_0(ingest_ce[0]),
        .bank_we_0(ingest_we[0]),
        .bank_addr_0(ingest_addr[0]),
        .bank_wdata_0(ingest_wdata[0]),
        .bank_ce_1(ingest_ce[1]),
        .bank_we_1(ingest_we[1]),
        .bank_addr_1(ingest_addr[1]),
        .bank_wdata_1(ingest_wdata[1]),
        .bank_free(bank_free),
        .bank_free_bank(bank_free_bank),
        .queue_push(queue_push),
        .queue_correlate(queue_correlate),
        .queue_bank(queue_bank),
        .queue_write_only(queue_write_only),
        .queue_select(queue_select),
        .queue_beam(queue_beam),
        .queue_finish(queue_finish),
        .queue_clear(queue_clear),
        .queue_slot(queue_slot),
        .queue_space(queue_space),
        .slot_release(slot_release),
        .slot_release_slot(slot_release_slot),
        .slot_config_0(slot_config_0),
        .slot_config_1(slot_config_1),
        .sweep_abandoned(sweep_abandoned)
    );

    // sequencer
    wire        job_valid;
    wire        job_ready;
    wire        job_bank;
    wire [1:0]  job_group;
    wire [2:0]  job_slot;
    wire [7:0]  job_root;
    wire        job_write_only;
    wire        job_last;
    wire        bank_release;
    wire        bank_release_bank;
    wire        correlation_done;
    wire        correlation_done_last;
    wire        pipeline_idle;
    wire        profile_to_selector;
    wire        select_start;
    wire [2:0]  select_beam;
    wire        select_two_occasions;
    wire [2:0]  select_roots;
    wire [7:0]  select_cs_size;
    wire [15:0] select_threshold;
    wire        select_done;
    wire        report_start;
    wire        clear_start;
    wire [7:0]  report_tag;
    wire        report_two_occasions;
    wire        report_done;
    wire        clear_done;

    prach_sequencer u_sequencer (
        .clk(clk),
        .rst(rst),
        .queue_push(queue_push),
        .queue_correlate(queue_correlate),
        .queue_bank(queue_bank),
        .queue_write_only(queue_write_only),
        .queue_select(queue_select),
        .queue_beam(queue_beam),
        .queue_finish(queue_finish),
        .queue_clear(queue_clear),
        .queue_slot(queue_slot),
        .queue_space(queue_space),
        .slot_config_0(slot_config_0),
        .slot_config_1(slot_config_1),
        .slot_release(slot_release),
        .slot_release_slot(slot_release_slot),
        .cleared(cleared),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_bank(job_bank),
        .job_group(job_group),
        .job_slot(job_slot),
        .job_root(job_root),
        .job_write_only(job_write_only),
        .job_last(job_last),
        .bank_release(bank_release),
        .bank_release_bank(bank_release_bank),
        .bank_free(bank_free),
        .bank_free_bank(bank_free_bank),
        .correlation_done(correlation_done),
        .correlation_done_last(correlation_done_last),
        .pipeline_idle(pipeline_idle),
        .profile_to_selector(profile_to_selector),
        .select_start(select_start),
        .select_beam(select_beam),
        .select_two_occasions(select_two_occasions),
        .select_roots(select_roots),
        .select_cs_size(select_cs_size),
        .select_threshold(select_threshold),
        .select_done(select_done),
        .report_start(report_start),
        .clear_start(clear_start),
        .report_tag(report_tag),
        .report_two_occasions(report_two_occasions),
        .report_done(report_done),
        .clear_done(clear_done),
        .sweep_abandoned(sweep_abandoned),
        .sweeps(sweeps),
        .abandoned(abandoned),
        .correlations(correlations),
        .correlation_cycles(correlation_cycles),
        .correlation_gaps(correlation_gaps)
    );

    // symbol banks, written by the ingest and read by the correlator
    wire         symbol_ce;
    wire         symbol_bank;
    wire [7:0]   symbol_addr;
    wire [127:0] symbol_bank_rdata [0:1];
    reg          symbol_bank_read;

    always @(posedge clk) begin
        symbol_bank_read <= symbol_bank;
    end

    wire [127:0] symbol_rdata = symbol_bank_read ? symbol_bank_rdata[1] : symbol_bank_rdata[0];

    prach_sram_256x128 u_symbol_bank_0 (
        .clk(clk),
        .ce(ingest_ce[0] | (symbol_ce & ~symbol_bank)),
        .we(ingest_we[0]),
        .addr(ingest_ce[0] ? ingest_addr[0] : symbol_addr),
        .wdata(ingest_wdata[0]),
        .rdata(symbol_bank_rdata[0])
    );

    prach_sram_256x128 u_symbol_bank_1 (
        .clk(clk),
        .ce(ingest_ce[1] | (symbol_ce & symbol_bank)),
        .we(ingest_we[1]),
        .addr(ingest_ce[1] ? ingest_addr[1] : symbol_addr),
        .wdata(ingest_wdata[1]),
        .rdata(symbol_bank_rdata[1])
    );

    // correlation datapath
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

    prach_correlator #(
        .IFFT_LANES(IFFT_LANES)
    ) u_correlator (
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

    prach_ifft #(
        .IFFT_LANES(IFFT_LANES)
    ) u_ifft (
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

    wire         combiner_ce [0:1];
    wire         combiner_we [0:1];
    wire [7:0]   combiner_addr [0:1];
    wire [255:0] combiner_wdata [0:1];
    wire [255:0] profile_rdata [0:1];

    prach_combiner u_combiner (
        .clk(clk),
        .rst(rst),
        .power_valid(power_valid),
        .power_tag(power_tag),
        .power_data(power_data),
        .correlator_busy(correlator_busy),
        .ifft_busy(ifft_busy),
        .power_busy(power_busy),
        .profile_ce_0(combiner_ce[0]),
        .profile_we_0(combiner_we[0]),
        .profile_addr_0(combiner_addr[0]),
        .profile_wdata_0(combiner_wdata[0]),
        .profile_rdata_0(profile_rdata[0]),
        .profile_ce_1(combiner_ce[1]),
        .profile_we_1(combiner_we[1]),
        .profile_addr_1(combiner_addr[1]),
        .profile_wdata_1(combiner_wdata[1]),
        .profile_rdata_1(profile_rdata[1]),
        .correlation_done(correlation_done),
        .correlation_done_last(correlation_done_last),
        .pipeline_idle(pipeline_idle)
    );

    // selection
    wire        selector_profile_ce [0:1];
    wire [7:0]  selector_profile_addr [0:1];
    wire        selector_best_ce [0:1];
    wire        selector_best_we [0:1];
    wire [5:0]  selector_best_addr [0:1];
    wire [27:0] selector_best_wdata [0:1];
    wire [27:0] best_rdata [0:1];

    prach_selector u_selector (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .select_start(select_start),
        .select_beam(select_beam),
        .select_two_occasions(select_two_occasions),
        .select_roots(select_roots),
        .select_cs_size(select_cs_size),
        .select_threshold(select_threshold),
        .select_done(select_done),
        .profile_ce_0(selector_profile_ce[0]),
        .profile_addr_0(selector_profile_addr[0]),
        .profile_rdata_0(profile_rdata[0]),
        .profile_ce_1(selector_profile_ce[1]),
        .profile_addr_1(selector_profile_addr[1]),
        .profile_rdata_1(profile_rdata[1]),
        .best_ce_0(selector_best_ce[0]),
        .best_we_0(selector_best_we[0]),
        .best_addr_0(selector_best_addr[0]),
        .best_wdata_0(selector_best_wdata[0]),
        .best_rdata_0(best_rdata[0]),
        .best_ce_1(selector_best_ce[1]),
        .best_we_1(selector_best_we[1]),
        .best_addr_1(selector_best_addr[1]),
        .best_wdata_1(selector_best_wdata[1]),
        .best_rdata_1(best_rdata[1])
    );

    // profile banks, owned by the selector during a selection job
    prach_sram_256x256 u_profile_bank_0 (
        .clk(clk),
        .ce(profile_to_selector ? selector_profile_ce[0] : combiner_ce[0]),
        .we(~profile_to_selector & combiner_we[0]),
        .addr(profile_to_selector ? selector_profile_addr[0] : combiner_addr[0]),
        .wdata(combiner_wdata[0]),
        .rdata(profile_rdata[0])
    );

    prach_sram_256x256 u_profile_bank_1 (
        .clk(clk),
        .ce(profile_to_selector ? selector_profile_ce[1] : combiner_ce[1]),
        .we(~profile_to_selector & combiner_we[1]),
        .addr(profile_to_selector ? selector_profile_addr[1] : combiner_addr[1]),
        .wdata(combiner_wdata[1]),
        .rdata(profile_rdata[1])
    );

    // reports and clearing
    wire       rpt_valid_q;
    wire       reporter_best_ce [0:1];
    wire       reporter_best_we [0:1];
    wire [5:0] reporter_best_addr [0:1];

    prach_reporter u_reporter (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .report_start(report_start),
        .clear_start(clear_start),
        .report_tag(report_tag),
        .report_two_occasions(report_two_occasions),
        .report_done(report_done),
        .clear_done(clear_done),
        .best_ce_0(reporter_best_ce[0]),
        .best_we_0(reporter_best_we[0]),
        .best_addr_0(reporter_best_addr[0]),
        .best_rdata_0(best_rdata[0]),
        .best_ce_1(reporter_best_ce[1]),
        .best_we_1(reporter_best_we[1]),
        .best_addr_1(reporter_best_addr[1]),
        .best_rdata_1(best_rdata[1]),
        .rpt_valid(rpt_valid_q),
        .rpt_ready(rpt_ready),
        .rpt_data(rpt_data)
    );

    // best banks, owned by the selector during a selection job, and the
    // reporter writes only zeros
    prach_sram_64x28 u_best_bank_0 (
        .clk(clk),
        .ce(profile_to_selector ? selector_best_ce[0] : reporter_best_ce[0]),
        .we(profile_to_selector ? selector_best_we[0] : reporter_best_we[0]),
        .addr(profile_to_selector ? selector_best_addr[0] : reporter_best_addr[0]),
        .wdata(profile_to_selector ? selector_best_wdata[0] : 28'd0),
        .rdata(best_rdata[0])
    );

    prach_sram_64x28 u_best_bank_1 (
        .clk(clk),
        .ce(profile_to_selector ? selector_best_ce[1] : reporter_best_ce[1]),
        .we(profile_to_selector ? selector_best_we[1] : reporter_best_we[1]),
        .addr(profile_to_selector ? selector_best_addr[1] : reporter_best_addr[1]),
        .wdata(profile_to_selector ? selector_best_wdata[1] : 28'd0),
        .rdata(best_rdata[1])
    );

    // the three handshake outputs fall with the reset input, before the
    // next clock edge can complete a transfer into logic held in reset
    assign sc_ready = sc_ready_q & ~stream_rst;
    assign rpt_valid = rpt_valid_q & ~report_rst;
    assign ring_out_valid = ring_out_valid_q & ~ring_rst;

    assign scan_out = 16'd0;

endmodule
