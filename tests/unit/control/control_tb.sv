`timescale 1ns/1ps

module control_tb;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    always #0.5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         sc_valid = 1'b0;
    wire        sc_ready;
    reg  [31:0] sc_data = 32'd0;
    reg         sc_occasion = 1'b0;
    reg         sc_polarization = 1'b0;
    reg  [3:0]  sc_repeat = 4'd0;
    reg  [2:0]  sc_beam = 3'd0;
    wire        rpt_valid;
    reg         rpt_ready = 1'b0;
    wire [63:0] rpt_data;
    reg         ring_in_valid = 1'b0;
    reg  [47:0] ring_in_data = 48'd0;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire [15:0] scan_out;

    prach dut (
        .clk(clk),
        .rst_n(rst_n),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_data(sc_data),
        .sc_occasion(sc_occasion),
        .sc_polarization(sc_polarization),
        .sc_repeat(sc_repeat),
        .sc_beam(sc_beam),
        .rpt_valid(rpt_valid),
        .rpt_ready(rpt_ready),
        .rpt_data(rpt_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        if (errors < 20)
            $display("%t: %s", $realtime, message);
        errors++;
    endtask

    reg [63:0] script [0:65535];
    reg [63:0] expected [0:1023];
    reg [63:0] received [$];

    // no control output or memory enable is unknown once the resets have
    // acted; only a four-state simulator can see this
    reg resets_done = 1'b0;

    wire [13:0] controls = {sc_ready, rpt_valid,
                            dut.u_symbol_bank_0.ce, dut.u_symbol_bank_0.we, dut.u_symbol_bank_1.ce, dut.u_symbol_bank_1.we,
                            dut.u_profile_bank_0.ce, dut.u_profile_bank_0.we, dut.u_profile_bank_1.ce, dut.u_profile_bank_1.we,
                            dut.u_best_bank_0.ce, dut.u_best_bank_0.we, dut.u_best_bank_1.ce, dut.u_best_bank_1.we};

    always @(posedge clk) begin
        if (resets_done && ^controls === 1'bx)
            fail($sformatf("unknown control output %b", controls));
    end

    always @(posedge ring_clk) begin
        if (resets_done && ^{ring_out_valid, ring_out_data} === 1'bx)
            fail("unknown ring output");
    end

    // report sink with random stalls
    always @(posedge clk) begin
        if (rpt_valid && rpt_ready)
            received.push_back(rpt_data);
    end

    always @(negedge clk)
        rpt_ready <= $urandom_range(0, 9) < 7;

    // ring access
    reg [47:0] replies [$];

    always @(posedge ring_clk) begin
        if (ring_out_valid)
            replies.push_back(ring_out_data);
    end

    task automatic ring_access(input [3:0] command, input [7:0] address, input [31:0] value, output [31:0] result);
        int cycles;
        reg [47:0] reply;
        @(negedge ring_clk);
        replies.delete();
        ring_in_valid <= 1'b1;
        ring_in_data <= {command, 4'h0, address, value};
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        cycles = 0;
        while (replies.size() == 0 && cycles < 10) begin
            @(negedge ring_clk);
            cycles++;
        end
        reply = replies.size() ? replies[0] : 48'hX;
        result = reply[31:0];
        if (replies.size() == 0 || reply[47:44] != (command | 4'h8))
            fail($sformatf("ring access %h to %h failed", command, address));
    endtask

    // beat source
    reg transferred = 1'b0;

    always @(posedge clk)
        transferred <= sc_valid & sc_ready;

    task automatic send_beat(input [40:0] beat);
        sc_valid <= 1'b1;
        {sc_data, sc_repeat, sc_occasion, sc_polarization, sc_beam} <= beat;
        @(negedge clk);
        while (!transferred)
            @(negedge clk);
        sc_valid <= 1'b0;
    endtask

    task automatic wait_reports(input int count);
        int cycles;
        cycles = 0;
        while (received.size() < count && cycles < 400000) begin
            @(negedge clk);
            cycles++;
        end
        if (received.size() < count)
            fail($sformatf("%0d reports by now, expected %0d", received.size(), count));
    endtask

    int ready_low_cycles;

    task automatic core_reset(input int delay);
        repeat (delay) @(negedge clk);
        #0.2 rst_n = 1'b0;
        #0.05;
        if (sc_ready !== 1'b0 || rpt_valid !== 1'b0)
            fail("sc_ready or rpt_valid still high after rst_n fell");
        repeat (8) @(posedge clk);
        #0.3 rst_n = 1'b1;
        ready_low_cycles = 0;
        while (!sc_ready && ready_low_cycles < 100000) begin
            @(negedge clk);
            ready_low_cycles++;
        end
        if (ready_low_cycles < 64)
            fail($sformatf("sc_ready rose %0d cycles after reset, before the clear pass ended", ready_low_cycles));
    endtask

    initial begin
        int step;
        reg [63:0] word;
        reg [31:0] value;
        int expected_count;
        int figure_cycles;
        int figure_gaps;
        $readmemh("script.hex", script);
        for (int n = 0; n < 1024; n++)
            expected[n] = 64'd0;
        $readmemh("reports.hex", expected);
        expected_count = 0;
        while (expected_count < 1024 && expected[expected_count] != 64'd0)
            expected_count++;

        repeat (5) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        resets_done = 1'b1;
        step = 0;
        forever begin
            word = script[step];
            step++;
            case (word[63:60])
                4'h0: send_beat(word[40:0]);
                4'h1: core_reset(word[31:0]);
                4'h2: wait_reports(word[31:0]);
                4'h3: begin
                    repeat (300) @(negedge ring_clk);
                    for (int r = 0; r < 4; r++) begin
                        ring_access(4'h2, 8'h10 + r, 32'd0, value);
                        if (value !== script[step + r][31:0])
                            fail($sformatf("status register %0d reads %h, expected %h", r, value, script[step + r][31:0]));
                        if (r == 2)
                            figure_cycles = value;
                        if (r == 3)
                            figure_gaps = value;
                    end
                    if (figure_gaps != 0)
                        $display("mean correlation period %0d / %0d cycles", figure_cycles, figure_gaps);
                    step += 4;
                end
                4'h4: ring_access(4'h1, word[39:32], word[31:0], value);
                4'h5: begin
                    value = 32'd0;
                    while (value[8:0] !== {1'b1, word[7:0]}) begin
                        repeat (20) @(negedge ring_clk);
                        ring_access(4'h2, 8'h10, 32'd0, value);
                    end
                end
                default: break;
            endcase
        end

        wait_reports(expected_count);
        repeat (5000) @(negedge clk);
        if (received.size() != expected_count)
            fail($sformatf("%0d reports, expected %0d", received.size(), expected_count));
        for (int n = 0; n < expected_count && n < received.size(); n++)
            if (received[n] !== expected[n])
                fail($sformatf("report %0d is %h, expected %h", n, received[n], expected[n]));
        $display("%0d reports, %0d errors", received.size(), errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #3000000;
        $display("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
