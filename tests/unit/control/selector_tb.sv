`timescale 1ns/1ps

module selector_tb;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg         rst = 1'b1;
    reg         select_start = 1'b0;
    reg  [2:0]  select_beam = 3'd0;
    reg         select_two_occasions = 1'b0;
    reg  [2:0]  select_roots = 3'd0;
    reg  [7:0]  select_cs_size = 8'd0;
    reg  [15:0] select_threshold = 16'd0;
    wire        select_done;

    wire         profile_ce [0:1];
    wire [7:0]   profile_addr [0:1];
    wire [255:0] profile_rdata [0:1];
    wire         best_ce [0:1];
    wire         best_we [0:1];
    wire [5:0]   best_addr [0:1];
    wire [27:0]  best_wdata [0:1];
    wire [27:0]  best_rdata [0:1];

    prach_selector u_selector (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .select_start(select_start),
        .select_beam(select_beam),
        .select_two_occasions(select_two_occasions),
        .select_roots(select_roots),
        .select_cs_size(select_cs_size),
        .select_threshold(select_threshold),
        .select_done(select_done),
        .profile_ce_0(profile_ce[0]),
        .profile_addr_0(profile_addr[0]),
        .profile_rdata_0(profile_rdata[0]),
        .profile_ce_1(profile_ce[1]),
        .profile_addr_1(profile_addr[1]),
        .profile_rdata_1(profile_rdata[1]),
        .best_ce_0(best_ce[0]),
        .best_we_0(best_we[0]),
        .best_addr_0(best_addr[0]),
        .best_wdata_0(best_wdata[0]),
        .best_rdata_0(best_rdata[0]),
        .best_ce_1(best_ce[1]),
        .best_we_1(best_we[1]),
        .best_addr_1(best_addr[1]),
        .best_wdata_1(best_wdata[1]),
        .best_rdata_1(best_rdata[1])
    );

    prach_sram_256x256 u_profile_0 (.clk(clk), .ce(profile_ce[0]), .we(1'b0), .addr(profile_addr[0]), .wdata(256'd0), .rdata(profile_rdata[0]));
    prach_sram_256x256 u_profile_1 (.clk(clk), .ce(profile_ce[1]), .we(1'b0), .addr(profile_addr[1]), .wdata(256'd0), .rdata(profile_rdata[1]));
    prach_sram_64x28 u_best_0 (.clk(clk), .ce(best_ce[0]), .we(best_we[0]), .addr(best_addr[0]), .wdata(best_wdata[0]), .rdata(best_rdata[0]));
    prach_sram_64x28 u_best_1 (.clk(clk), .ce(best_ce[1]), .we(best_we[1]), .addr(best_addr[1]), .wdata(best_wdata[1]), .rdata(best_rdata[1]));

    int errors = 0;
    int jobs = 0;
    int total_cycles = 0;

    task automatic fail(input string message);
        if (errors < 20)
            $display("%t: %s", $realtime, message);
        errors++;
    endtask

    // profiles and best entries as the bench sees them
    reg [31:0] profile [0:1][0:7][0:255];
    reg [27:0] best [0:1][0:63];

    function automatic [31:0] random_power(input int kind, input int bin);
        case (kind)
            0: return $urandom_range(0, 2000);
            1: return 32'd0;
            2: return $urandom;
            3: return (bin % 37 == 5) ? $urandom : $urandom_range(0, 3);
            4: return (bin % 9 == 2) ? 32'd5000 : $urandom_range(0, 4999);
            6: return $urandom_range(0, 15);
            default: return ($urandom_range(0, 40) == 0) ? $urandom_range(0, 32'h00FFFFFF) : $urandom_range(0, 255);
        endcase
    endfunction

    // dense profiles make almost every window pass a zero threshold
    task automatic fill(input int occasions, input bit dense);
        int kind;
        for (int o = 0; o < 2; o++)
            for (int r = 0; r < 8; r++) begin
                kind = dense ? 6 : $urandom_range(0, 5);
                for (int b = 0; b < 256; b++)
                    profile[o][r][b] = random_power(kind, b);
                if (!dense && $urandom_range(0, 5) == 0)
                    for (int b = 0; b < 256; b++)
                        profile[o][r][b] = 32'hFFFFFFFF;
            end
        for (int o = 0; o < 2; o++)
            for (int w = 0; w < 256; w++) begin
                reg [255:0] word;
                for (int t = 0; t < 8; t++)
                    word[32 * t +: 32] = profile[o][w / 32][w % 32 + 32 * t];
                if (o == 0)
                    u_profile_0.u_macro.memory[w] = word;
                else
                    u_profile_1.u_macro.memory[w] = word;
            end
        for (int o = 0; o < 2; o++)
            for (int n = 0; n < 64; n++) begin
                best[o][n] = $urandom_range(0, 2) == 0 ? {1'b1, 27'($urandom)} : {1'b0, 27'($urandom)};
                if ($urandom_range(0, 3) == 0)
                    best[o][n][15:0] = $urandom_range(0, 300);
                if (o == 0)
                    u_best_0.u_macro.memory[n] = best[o][n];
                else
                    u_best_1.u_macro.memory[n] = best[o][n];
            end
    endtask

    // independent selection over the bench copy
    task automatic expected_update(input [2:0] beam, input int occasions, input int roots, input int width, input [15:0] threshold);
        reg [39:0] sum;
        reg [31:0] mean;
        int k;
        int windows;
        int n;
        reg [31:0] peak;
        int offset;
        reg [31:0] shifted;
        reg [15:0] metric;
        windows = 256 / width;
        for (int o = 0; o < occasions; o++)
            for (int r = 0; r < roots; r++) begin
                sum = 0;
                for (int b = 0; b < 256; b++)
                    sum = sum + profile[o][r][b];
                mean = sum[39:8];
                k = 0;
                for (int i = 0; i < 32; i++)
                    if (mean[i])
                        k = i;
                for (int v = 0; v < windows; v++) begin
                    n = r * windows + v;
                    if (n >= 64)
                        break;
                    peak = profile[o][r][v * width];
                    offset = 0;
                    for (int t = 1; t < width; t++)
                        if (profile[o][r][v * width + t] > peak) begin
                            peak = profile[o][r][v * width + t];
                            offset = t;
                        end
                    shifted = peak >> k;
                    metric = (shifted > 32'hFFFF) ? 16'hFFFF : shifted[15:0];
                    if (metric > threshold && (!best[o][n][27] || metric > best[o][n][15:0]))
                        best[o][n] = {1'b1, beam, 8'(offset), metric};
                end
            end
    endtask

    task automatic run_job(input [2:0] beam, input int occasions, input int roots, input int width, input [15:0] threshold,
                           input bit dense = 1'b0, input bit again = 1'b0);
        int cycles;
        int limit;
        if (!again)
            fill(occasions, dense);
        expected_update(beam, occasions, roots, width, threshold);
        @(negedge clk);
        select_start <= 1'b1;
        select_beam <= beam;
        select_two_occasions <= occasions == 2;
        select_roots <= 3'(roots - 1);
        select_cs_size <= 8'(width - 1);
        select_threshold <= threshold;
        @(negedge clk);
        select_start <= 1'b0;
        select_beam <= $urandom;
        select_cs_size <= $urandom;
        cycles = 1;
        limit = roots * (32 + 8 + (width == 1 ? 512 : 256)) + 20;
        while (!select_done && cycles < 2 * limit) begin
            @(negedge clk);
            cycles++;
        end
        if (!select_done)
            fail("no select_done");
        else if (cycles > limit)
            fail($sformatf("selection took %0d cycles, limit %0d", cycles, limit));
        @(negedge clk);
        if (select_done)
            fail("select_done longer than one cycle");
        for (int o = 0; o < 2; o++)
            for (int n = 0; n < 64; n++) begin
                reg [27:0] stored;
                stored = o ? u_best_1.u_macro.memory[n] : u_best_0.u_macro.memory[n];
                if (stored !== best[o][n])
                    fail($sformatf("W=%0d R=%0d O=%0d T=%0d: occasion %0d entry %0d is %h, expected %h",
                         width, roots, occasions, threshold, o, n, stored, best[o][n]));
            end
        jobs++;
        total_cycles += cycles;
    endtask

    // no best-bank or profile access outside a job
    always @(posedge clk) begin
        if (!rst && !u_selector.busy && !select_start && (profile_ce[0] || profile_ce[1] || best_ce[0] || best_ce[1]) && !select_done)
            fail("memory access while the selector is idle");
    end


    initial begin
        int widths [0:11];
        widths = '{1, 2, 3, 4, 5, 7, 32, 33, 64, 100, 255, 256};
        repeat (10) @(negedge clk);
        rst <= 1'b0;
        repeat (5) @(negedge clk);
        run_job(3'd5, 2, 8, 32, 16'd64);
        run_job(3'd2, 1, 8, 32, 16'd0);
        for (int w = 0; w < 12; w++)
            run_job($urandom, $urandom_range(1, 2), $urandom_range(1, 8), widths[w], $urandom_range(0, 600));
        for (int w = 0; w < 12; w++) begin
            run_job(3'd1, 2, 8, widths[w], 16'd0, 1'b1);
            run_job(3'd6, 2, 8, widths[w], 16'd0, 1'b1, 1'b1);
        end
        for (int n = 0; n < 20; n++)
            run_job($urandom, $urandom_range(1, 2), $urandom_range(1, 8), $urandom_range(1, 256), $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'($urandom_range(0, 400)));
        $display("%0d jobs, %0d cycles, %0d errors", jobs, total_cycles, errors);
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
