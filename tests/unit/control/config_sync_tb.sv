`timescale 1ns/1ps

module config_sync_tb;

    localparam [103:0] RESET_CONFIG = {8'h00, 32'h08070605, 32'h04030201, 16'h0040, 8'h1F, 3'd7, 1'b1, 4'hB};

    reg ring_clk = 1'b0;
    reg clk = 1'b0;
    always #5 ring_clk = ~ring_clk;
    always #0.487 clk = ~clk;

    reg ring_rst_n = 1'b0;
    reg rst_n = 1'b0;
    wire ring_rst;
    wire rst;

    prach_reset_sync u_ring_reset (
        .clk(ring_clk),
        .reset_n(ring_rst_n),
        .test_mode(1'b0),
        .reset(ring_rst)
    );

    prach_reset_sync u_core_reset (
        .clk(clk),
        .reset_n(rst_n),
        .test_mode(1'b0),
        .reset(rst)
    );

    reg         in_valid = 1'b0;
    reg  [47:0] in_data = 48'd0;
    wire        out_valid;
    wire [47:0] out_data;

    wire [3:0]  staged_repeats;
    wire        staged_two_occasions;
    wire [2:0]  staged_roots;
    wire [7:0]  staged_cs_size;
    wire [15:0] staged_threshold;
    wire [31:0] staged_roots_low;
    wire [31:0] staged_roots_high;
    wire [7:0]  staged_tag;
    wire        commit_pending;
    wire        snapshot_load;
    wire        transfer_busy;
    wire [31:0] status_word;
    wire [31:0] status_correlations;
    wire [31:0] status_correlation_cycles;
    wire [31:0] status_correlation_gaps;

    prach_ring_node u_ring_node (
        .clk(ring_clk),
        .rst(ring_rst),
        .ring_in_valid(in_valid),
        .ring_in_data(in_data),
        .ring_out_valid(out_valid),
        .ring_out_data(out_data),
        .sweep_repeats(staged_repeats),
        .sweep_two_occasions(staged_two_occasions),
        .sweep_roots(staged_roots),
        .window_cs_size(staged_cs_size),
        .threshold(staged_threshold),
        .roots_low(staged_roots_low),
        .roots_high(staged_roots_high),
        .commit_tag(staged_tag),
        .commit_pending(commit_pending),
        .snapshot_load(snapshot_load),
        .transfer_busy(transfer_busy),
        .status_word(status_word),
        .status_correlations(status_correlations),
        .status_correlation_cycles(status_correlation_cycles),
        .status_correlation_gaps(status_correlation_gaps)
    );

    // core counters with fixed ratios, so that a torn status snapshot shows
    reg  [31:0] counter = 32'd0;
    wire [103:0] config_word;
    wire         config_valid;

    always @(posedge clk) begin
        if (rst)
            counter <= 32'd0;
        else
            counter <= counter + 32'd1;
    end

    prach_config_sync u_config_sync (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .staged_repeats(staged_repeats),
        .staged_two_occasions(staged_two_occasions),
        .staged_roots(staged_roots),
        .staged_cs_size(staged_cs_size),
        .staged_threshold(staged_threshold),
        .staged_roots_low(staged_roots_low),
        .staged_roots_high(staged_roots_high),
        .staged_tag(staged_tag),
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
        .sweeps(counter[7:0]),
        .abandoned(counter[15:8]),
        .correlations(counter),
        .correlation_cycles(counter * 3),
        .correlation_gaps(~counter)
    );

    int errors = 0;

    task automatic fail(input string message);
        $display("%t: %s", $realtime, message);
        errors++;
    endtask

    // crossing checks: the snapshot holds still while a request is up, and
    // the core takes it only after it has been stable for two core cycles
    reg [103:0] last_snapshot;
    reg         last_request = 1'b0;
    int         core_cycle = 0;
    int         snapshot_changed = 0;
    int         takes = 0;
    reg [103:0] last_take;

    always @(posedge ring_clk) begin
        if (u_config_sync.config_request && last_request && u_config_sync.snapshot !== last_snapshot)
            fail("snapshot changed while the request was up");
        last_snapshot <= u_config_sync.snapshot;
        last_request <= u_config_sync.config_request;
    end

    reg [103:0] snapshot_seen;

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
        snapshot_seen <= u_config_sync.snapshot;
        if (u_config_sync.snapshot !== snapshot_seen)
            snapshot_changed <= core_cycle;
        if (u_config_sync.config_take && !rst) begin
            if (core_cycle - snapshot_changed < 2)
                fail("configuration taken within two cycles of a snapshot change");
            takes <= takes + 1;
            last_take <= u_config_sync.snapshot;
        end
    end

    reg [127:0] status_history [0:1];

    always @(posedge ring_clk) begin
        status_history[0] <= u_config_sync.status_snapshot;
        status_history[1] <= status_history[0];
        if (u_config_sync.status_take && !ring_rst)
            if (u_config_sync.status_snapshot !== status_history[0] || u_config_sync.status_snapshot !== status_history[1])
                fail("status taken within two ring cycles of a snapshot change");
    end

    always @(posedge ring_clk) begin
        if (status_correlation_cycles !== status_correlations * 3 || status_correlation_gaps !== ~status_correlations) begin
            if (!(status_correlations == 0 && status_correlation_cycles == 0 && status_correlation_gaps == 0))
                fail("torn status snapshot");
        end
        if (status_word !== {status_correlations[15:8], status_correlations[7:0], 7'd0, status_word[8], status_word[7:0]} && status_correlations != 0)
            fail("status word does not belong to its snapshot");
    end

    // ring access
    reg [47:0] replies [$];

    always @(posedge ring_clk) begin
        if (out_valid && !ring_rst)
            replies.push_back(out_data);
    end

    task automatic ring_access(input [3:0] command, input [7:0] address, input [31:0] value, output [31:0] result);
        int wait_cycles;
        reg [47:0] reply;
        @(negedge ring_clk);
        replies.delete();
        in_valid <= 1'b1;
        in_data <= {command, 4'h0, address, value};
        @(negedge ring_clk);
        in_valid <= 1'b0;
        wait_cycles = 0;
        while (replies.size() == 0 && wait_cycles < 10) begin
            @(negedge ring_clk);
            wait_cycles++;
        end
        if (replies.size() == 0) begin
            fail("no ring reply");
            result = 32'hX;
        end
        else begin
            reply = replies[0];
            result = reply[31:0];
        end
    endtask

    task automatic ring_write(input [7:0] address, input [31:0] value);
        reg [31:0] ignored;
        ring_access(4'h1, address, value, ignored);
    endtask

    task automatic ring_read(input [7:0] address, output [31:0] value);
        ring_access(4'h2, address, value, value);
    endtask

    // configuration tasks
    function automatic [103:0] make_config(input [7:0] tag, input [31:0] seed);
        reg [31:0] scaled;
        reg [15:0] offset;
        scaled = seed * 7;
        offset = seed[15:0] + 16'd3;
        return {tag, seed ^ 32'h13572468, scaled, offset, seed[23:16], seed[10:8], seed[4], seed[3:0]};
    endfunction

    task automatic stage(input [103:0] value);
        ring_write(8'h01, {21'd0, value[7:5], 3'd0, value[4], value[3:0]});
        ring_write(8'h02, {24'd0, value[15:8]});
        ring_write(8'h03, {16'd0, value[31:16]});
        ring_write(8'h04, value[63:32]);
        ring_write(8'h05, value[95:64]);
    endtask

    task automatic commit(input [7:0] tag);
        ring_write(8'h06, {24'd0, tag});
    endtask

    // sends a commit without waiting for its reply, so that a reset can be
    // placed from the first cycle of the transfer on
    task automatic commit_nowait(input [7:0] tag);
        @(negedge ring_clk);
        in_valid <= 1'b1;
        in_data <= {4'h1, 4'h0, 8'h06, 24'd0, tag};
        @(negedge ring_clk);
        in_valid <= 1'b0;
    endtask

    task automatic settle();
        repeat (40) @(negedge ring_clk);
    endtask

    task automatic expect_core(input [103:0] value, input string where);
        if (config_valid !== 1'b1)
            fail({where, ": core holds no configuration"});
        else if (config_word !== value)
            fail($sformatf("%s: core holds %h, expected %h", where, config_word, value));
    endtask

    task automatic pulse_ring_reset(input real delay_ns);
        #(delay_ns);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #0.3 ring_rst_n = 1'b1;
    endtask

    task automatic pulse_core_reset(input real delay_ns);
        #(delay_ns);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.1 rst_n = 1'b1;
    endtask

    reg [31:0]  value;
    reg [47:0]  commit_reply;
    reg [103:0] committed;
    int         takes_before;

    initial begin
        // core leaves reset first and must wait for the ring
        repeat (3) @(posedge ring_clk);
        #1.3 rst_n = 1'b1;
        repeat (30) @(posedge ring_clk);
        if (config_valid !== 1'b0 || takes != 0)
            fail("core took a configuration while the ring was in reset");
        #2.1 ring_rst_n = 1'b1;
        settle();
        expect_core(RESET_CONFIG, "after both resets");
        ring_read(8'h10, value);
        if (value[8] !== 1'b1 || value[7:0] !== 8'd0)
            fail($sformatf("STATUS reads %h after both resets", value));

        // staged writes alone never reach the core
        stage(make_config(8'h00, 32'h12345678));
        settle();
        expect_core(RESET_CONFIG, "staged without commit");
        commit(8'h11);
        committed = make_config(8'h11, 32'h12345678);
        settle();
        expect_core(committed, "after commit");
        ring_read(8'h06, value);
        if (value !== 32'h00000011)
            fail($sformatf("COMMIT reads %h after a completed transfer", value));
        ring_read(8'h10, value);
        if (value[8:0] !== 9'h111)
            fail($sformatf("STATUS reads %h after commit", value));

        // commits during a transfer are sent once, with the last tag
        takes_before = takes;
        stage(make_config(8'h00, 32'h0BADF00D));
        @(negedge ring_clk);
        replies.delete();
        in_valid <= 1'b1;
        in_data <= {4'h1, 4'h0, 8'h06, 32'h21};
        @(negedge ring_clk);
        in_data <= {4'h2, 4'h0, 8'h06, 32'h0};
        @(negedge ring_clk);
        in_data <= {4'h1, 4'h0, 8'h03, 32'hBEEF};
        @(negedge ring_clk);
        in_data <= {4'h1, 4'h0, 8'h06, 32'h22};
        @(negedge ring_clk);
        in_data <= {4'h1, 4'h0, 8'h06, 32'h23};
        @(negedge ring_clk);
        in_valid <= 1'b0;
        repeat (3) @(negedge ring_clk);
        commit_reply = replies.size() < 2 ? 48'd0 : replies[1];
        if (commit_reply[9:8] === 2'b00)
            fail("neither PENDING nor BUSY set right after a commit");
        ring_read(8'h06, value);
        if (value[8] !== 1'b1 || value[7:0] !== 8'h23)
            fail($sformatf("COMMIT reads %h with a commit pending", value));
        settle();
        committed = make_config(8'h23, 32'h0BADF00D);
        committed[31:16] = 16'hBEEF;
        expect_core(committed, "after commits during a transfer");
        if (takes - takes_before != 2)
            fail($sformatf("%0d transfers for two commit groups", takes - takes_before));

        // ring reset alone at every phase of a transfer
        for (int offset = 0; offset < 24; offset++) begin
            stage(make_config(8'h00, 32'h5000 + offset));
            commit_nowait(8'h30 + offset);
            pulse_ring_reset(offset * 4.3);
            settle();
            expect_core(RESET_CONFIG, $sformatf("ring reset at offset %0d", offset));
            if (last_take !== RESET_CONFIG)
                fail("last transfer after a ring reset was not the reset set");
            ring_read(8'h06, value);
            if (value !== 32'd0)
                fail($sformatf("COMMIT reads %h after a ring reset", value));
            stage(make_config(8'h00, 32'h7000 + offset));
            commit(8'h60 + offset);
            settle();
            expect_core(make_config(8'h60 + offset, 32'h7000 + offset), "first commit after a ring reset");
        end

        // core reset alone at every phase of a transfer keeps the last commit
        for (int offset = 0; offset < 32; offset++) begin
            stage(make_config(8'h00, 32'h9000 + offset));
            commit_nowait(8'h80 + offset);
            committed = make_config(8'h80 + offset, 32'h9000 + offset);
            pulse_core_reset(offset * 3.1);
            @(posedge clk);
            if (config_valid !== 1'b0 && rst)
                fail("config_valid high during core reset");
            settle();
            expect_core(committed, $sformatf("core reset at offset %0d", offset));
            ring_read(8'h10, value);
            if (value[8:0] !== {1'b1, committed[103:96]})
                fail($sformatf("STATUS reads %h after a core reset", value));
        end

        // both resets at their minimum lengths, together and staggered
        for (int offset = 0; offset < 12; offset++) begin
            stage(make_config(8'h00, 32'hC000 + offset));
            commit_nowait(8'hC0 + offset);
            fork
                pulse_ring_reset(offset * 1.7);
                pulse_core_reset(offset * 3.1);
            join
            settle();
            expect_core(RESET_CONFIG, $sformatf("both resets at offset %0d", offset));
        end

        // status snapshots follow the counters
        repeat (200) @(negedge ring_clk);
        ring_read(8'h11, value);
        if (counter - value > 32'd2000 || value > counter)
            fail($sformatf("CORRELATIONS reads %0d with the counter at %0d", value, counter));

        // status reads 0 while the ring is in reset
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #0.1;
        if (status_correlations !== 32'd0 || status_word !== 32'd0)
            fail("status not cleared by a ring reset");
        ring_rst_n = 1'b1;
        settle();

        $display("%0d transfers, %0d errors", takes, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
