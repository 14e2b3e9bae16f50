`timescale 1ns/1ps

module reporter_tb;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg         report_start = 1'b0;
    reg         clear_start = 1'b0;
    reg  [7:0]  report_tag = 8'd0;
    reg         report_two_occasions = 1'b0;
    wire        report_done;
    wire        clear_done;
    wire        rpt_valid;
    reg         rpt_ready = 1'b0;
    wire [63:0] rpt_data;

    wire        best_ce [0:1];
    wire        best_we [0:1];
    wire [5:0]  best_addr [0:1];
    wire [27:0] best_rdata [0:1];

    prach_reporter u_reporter (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .report_start(report_start),
        .clear_start(clear_start),
        .report_tag(report_tag),
        .report_two_occasions(report_two_occasions),
        .report_done(report_done),
        .clear_done(clear_done),
        .best_ce_0(best_ce[0]),
        .best_we_0(best_we[0]),
        .best_addr_0(best_addr[0]),
        .best_rdata_0(best_rdata[0]),
        .best_ce_1(best_ce[1]),
        .best_we_1(best_we[1]),
        .best_addr_1(best_addr[1]),
        .best_rdata_1(best_rdata[1]),
        .rpt_valid(rpt_valid),
        .rpt_ready(rpt_ready),
        .rpt_data(rpt_data)
    );

    prach_sram_64x28 u_best_0 (.clk(clk), .ce(best_ce[0]), .we(best_we[0]), .addr(best_addr[0]), .wdata(28'd0), .rdata(best_rdata[0]));
    prach_sram_64x28 u_best_1 (.clk(clk), .ce(best_ce[1]), .we(best_we[1]), .addr(best_addr[1]), .wdata(28'd0), .rdata(best_rdata[1]));

    int errors = 0;
    int reports = 0;

    task automatic fail(input string message);
        if (errors < 20)
            $display("%t: %s", $realtime, message);
        errors++;
    endtask

    // sink with a selectable stall pattern
    int         stall_mode = 0;
    reg  [63:0] received [$];
    reg         held_valid = 1'b0;
    reg  [63:0] held_data;
    int         stall_run = 0;

    always @(posedge clk) begin
        if (rpt_valid && rpt_ready)
            received.push_back(rpt_data);
        if (held_valid && !rst && (!rpt_valid || rpt_data !== held_data))
            fail("report withdrawn or changed before its transfer");
        held_valid <= rpt_valid & ~rpt_ready;
        held_data <= rpt_data;
    end

    always @(negedge clk) begin
        case (stall_mode)
            0: rpt_ready <= 1'b1;
            1: rpt_ready <= $urandom_range(0, 1);
            2: begin
                if (stall_run == 0) begin
                    stall_run = $urandom_range(1, 200);
                    rpt_ready <= ~rpt_ready;
                end
                stall_run--;
            end
            default: rpt_ready <= 1'b0;
        endcase
    end

    reg [27:0] best [0:1][0:63];

    task automatic fill(input int density);
        for (int o = 0; o < 2; o++)
            for (int n = 0; n < 64; n++) begin
                reg [26:0] fields;
                fields = $urandom;
                best[o][n] = {$urandom_range(0, 99) < density, fields};
                if (o == 0)
                    u_best_0.u_macro.memory[n] = best[o][n];
                else
                    u_best_1.u_macro.memory[n] = best[o][n];
            end
    endtask

    reg [63:0] expected [$];

    task automatic run_report(input [7:0] tag, input int occasions, input int density, input int mode);
        int count;
        reg occasion;
        reg [5:0] preamble;
        reg [6:0] detections;
        int cycles;
        int done_pulses;
        fill(density);
        expected.delete();
        for (int o = 0; o < occasions; o++) begin
            count = 0;
            occasion = o;
            for (int n = 0; n < 64; n++)
                if (best[o][n][27]) begin
                    preamble = n;
                    expected.push_back({4'h1, tag, 3'd0, occasion, 2'd0, preamble, 1'b0, best[o][n][26:24], 4'd0, best[o][n][23:16], 8'd0, best[o][n][15:0]});
                    count++;
                end
            detections = count;
            expected.push_back({4'h2, tag, 3'd0, occasion, 41'd0, detections});
        end
        stall_mode = mode;
        received.delete();
        @(negedge clk);
        report_start <= 1'b1;
        report_tag <= tag;
        report_two_occasions <= occasions == 2;
        @(negedge clk);
        report_start <= 1'b0;
        report_tag <= $urandom;
        cycles = 0;
        done_pulses = 0;
        while (received.size() < expected.size() && cycles < 200000) begin
            @(negedge clk);
            if (report_done)
                done_pulses++;
            cycles++;
        end
        stall_mode = 0;
        repeat (10) begin
            @(negedge clk);
            if (report_done)
                done_pulses++;
        end
        if (done_pulses != 1)
            fail($sformatf("%0d report_done pulses", done_pulses));
        if (received.size() != expected.size())
            fail($sformatf("%0d reports, expected %0d", received.size(), expected.size()));
        for (int i = 0; i < expected.size() && i < received.size(); i++)
            if (received[i] !== expected[i])
                fail($sformatf("report %0d is %h, expected %h", i, received[i], expected[i]));
        for (int o = 0; o < 2; o++)
            for (int n = 0; n < 64; n++) begin
                reg [27:0] stored;
                stored = o ? u_best_1.u_macro.memory[n] : u_best_0.u_macro.memory[n];
                if (o < occasions && stored !== 28'd0)
                    fail($sformatf("occasion %0d entry %0d not cleared", o, n));
                if (o >= occasions && stored !== best[o][n])
                    fail($sformatf("occasion %0d entry %0d changed", o, n));
            end
        reports += received.size();
    endtask

    task automatic run_clear();
        int cycles;
        fill(70);
        @(negedge clk);
        clear_start <= 1'b1;
        @(negedge clk);
        clear_start <= 1'b0;
        cycles = 1;
        while (!clear_done && cycles < 1000) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles > 66)
            fail($sformatf("clear took %0d cycles", cycles));
        @(negedge clk);
        for (int o = 0; o < 2; o++)
            for (int n = 0; n < 64; n++)
                if ((o ? u_best_1.u_macro.memory[n] : u_best_0.u_macro.memory[n]) !== 28'd0)
                    fail($sformatf("clear left occasion %0d entry %0d", o, n));
        if (rpt_valid)
            fail("clear sent a report");
    endtask


    initial begin
        repeat (10) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);
        run_clear();
        run_report(8'hA5, 2, 30, 0);
        run_report(8'h3C, 1, 30, 0);
        run_report(8'h00, 2, 0, 1);
        run_report(8'hFF, 2, 100, 1);
        for (int n = 0; n < 12; n++)
            run_report($urandom, $urandom_range(1, 2), $urandom_range(0, 100), $urandom_range(0, 2));
        run_clear();

        // a core reset with a report waiting leaves nothing behind
        fill(50);
        stall_mode = 3;
        @(negedge clk);
        report_start <= 1'b1;
        report_tag <= 8'h42;
        report_two_occasions <= 1'b1;
        @(negedge clk);
        report_start <= 1'b0;
        repeat (40) @(negedge clk);
        rst <= 1'b1;
        repeat (8) @(negedge clk);
        rst <= 1'b0;
        repeat (3) @(negedge clk);
        if (rpt_valid || report_done || clear_done)
            fail("reporter not idle after reset");
        stall_mode = 0;
        run_clear();
        run_report(8'h17, 2, 40, 1);

        $display("%0d reports, %0d errors", reports, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #10000000;
        $display("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
