module prach_config_sync (
    input  wire         ring_clk,
    input  wire         ring_rst,

    input  wire [103:0] commit_set,
    input  wire         commit_pending,
    output reg          snapshot_load,
    output wire         transfer_busy,

    output reg  [31:0]  status_word,
    output reg  [31:0]  status_correlations,
    output reg  [31:0]  status_correlation_cycles,
    output reg  [31:0]  status_correlation_gaps,

    input  wire         clk,
    input  wire         rst,

    output reg  [103:0] config_word,
    output reg          config_valid,
    output wire         config_load,
    input  wire         config_hold,

    input  wire [7:0]   sweeps,
    input  wire [7:0]   abandoned,
    input  wire [31:0]  correlations,
    input  wire [31:0]  correlation_cycles,
    input  wire [31:0]  correlation_gaps
);

    localparam [103:0] RESET_CONFIG = {8'h00, 32'h08070605, 32'h04030201, 16'h0040, 8'h1F, 3'd7, 1'b1, 4'hB};

    // ring side of the configuration handshake
    reg          initial_transfer;
    reg          config_request;
    reg  [104:0] snapshot;
    wire         config_acknowledge_seen;
    wire         config_wanted_seen;

    wire ring_idle = ~snapshot_load & ~config_request & ~config_acknowledge_seen;
    wire transfer_start = ring_idle & (commit_pending | initial_transfer | config_wanted_seen);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            initial_transfer <= 1'b1;
            snapshot_load <= 1'b0;
            config_request <= 1'b0;
        end
        else begin
            snapshot_load <= transfer_start;
            if (snapshot_load)
                initial_transfer <= 1'b0;
            if (snapshot_load)
                config_request <= 1'b1;
            else if (config_acknowledge_seen)
                config_request <= 1'b0;
        end
    end

    assign transfer_busy = ~ring_idle;

    // the snapshot changes only while no request is up, one ring cycle
    // before the request rises. bit 104 marks a transfer that started after
    // the core asked for one, so it holds every commit made before the ask.
    always @(posedge ring_clk) begin
        if (snapshot_load) begin
            snapshot[104] <= config_wanted_seen;
            if (commit_pending)
                snapshot[103:0] <= commit_set;
            else if (initial_transfer)
                snapshot[103:0] <= RESET_CONFIG;
        end
    end

    // core side of the configuration handshake
    reg  [5:0]   settle_count;
    wire         settled = &settle_count;
    wire config_request_seen;
    reg  config_acknowledge;
    reg  config_wanted;

    prach_sync u_sync_config_request (
        .clk(clk),
        .d(config_request),
        .q(config_request_seen)
    );

    // a take waits while the ingest still holds beats taken under the
    // configuration before the current one
    wire config_take = config_request_seen & ~config_acknowledge & ~config_hold;

    // the ask rises 64 cycles after the core reset ends. By then the ring
    // side has seen the earlier ask fall, and every transfer that it started
    // before has raised its request. Only a transfer whose request the core
    // sees rise after the ask answers it, so the answer was started after
    // the ring side saw this ask.
    reg  config_fresh;
    wire config_answer = config_take & snapshot[104] & config_fresh;

    // until the answer arrives, a transfer is acknowledged and not loaded
    assign config_load = config_take & (config_valid | config_answer);

    always @(posedge clk) begin
        if (rst) begin
            config_acknowledge <= 1'b0;
            config_wanted <= 1'b0;
            config_fresh <= 1'b0;
            config_valid <= 1'b0;
        end
        else begin
            if (config_take)
                config_acknowledge <= 1'b1;
            else if (!config_request_seen)
                config_acknowledge <= 1'b0;
            if (config_answer)
                config_wanted <= 1'b0;
            else if (settled && !config_valid)
                config_wanted <= 1'b1;
            if (config_wanted && !config_request_seen)
                config_fresh <= 1'b1;
            if (config_answer)
                config_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            config_word[103:96] <= 8'd0;
        else if (config_load)
            config_word[103:96] <= snapshot[103:96];
    end

    always @(posedge clk) begin
        if (config_load)
            config_word[95:0] <= snapshot[95:0];
    end

    prach_sync u_sync_config_acknowledge (
        .clk(ring_clk),
        .d(config_acknowledge),
        .q(config_acknowledge_seen)
    );

    prach_sync u_sync_config_wanted (
        .clk(ring_clk),
        .d(config_wanted),
        .q(config_wanted_seen)
    );

    // core side of the status handshake
    reg          status_loaded;
    reg          status_request;
    reg  [127:0] status_snapshot;
    wire         status_acknowledge_seen;
    reg          status_acknowledge;

    // after a core reset the ring side can still see the old request for
    // three ring cycles, so the snapshot is held for 64 cycles first
    wire status_load = settled & ~status_loaded & ~status_request & ~status_acknowledge_seen;

    always @(posedge clk) begin
        if (rst) begin
            settle_count <= 6'd0;
            status_loaded <= 1'b0;
            status_request <= 1'b0;
        end
        else begin
            if (!settled)
                settle_count <= settle_count + 6'd1;
            if (status_load)
                status_loaded <= 1'b1;
            else if (status_request && status_acknowledge_seen)
                status_loaded <= 1'b0;
            if (status_loaded && !status_acknowledge_seen)
                status_request <= 1'b1;
            else if (status_acknowledge_seen)
                status_request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (status_load)
            status_snapshot <= {correlation_gaps, correlation_cycles, correlations, abandoned, sweeps, 7'd0, config_valid, config_word[103:96]};
    end

    prach_sync u_sync_status_acknowledge (
        .clk(clk),
        .d(status_acknowledge),
        .q(status_acknowledge_seen)
    );

    // ring side of the status handshake
    wire status_request_seen;

    prach_sync u_sync_status_request (
        .clk(ring_clk),
        .d(status_request),
        .q(status_request_seen)
    );

    wire status_take = status_request_seen & ~status_acknowledge;

    // the first snapshot after a ring reset can be older than the reset, so
    // it is acknowledged and dropped
    reg  status_fresh;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            status_acknowledge <= 1'b0;
            status_fresh <= 1'b0;
        end
        else begin
            status_acknowledge <= status_request_seen;
            if (status_take)
                status_fresh <= 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            status_word <= 32'd0;
            status_correlations <= 32'd0;
            status_correlation_cycles <= 32'd0;
            status_correlation_gaps <= 32'd0;
        end
        else if (status_take && status_fresh) begin
            status_word <= status_snapshot[31:0];
            status_correlations <= status_snapshot[63:32];
            status_correlation_cycles <= status_snapshot[95:64];
            status_correlation_gaps <= status_snapshot[127:96];
        end
    end

endmodule
