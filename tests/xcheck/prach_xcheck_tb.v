`timescale 1ns/1ps

module prach_xcheck_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'bx;
    reg          ring_rst_n = 1'bx;
    reg          sc_valid = 1'b0;
    wire         sc_ready;
    reg  [31:0]  sc_data = 32'h0;
    reg          sc_occasion = 1'b0;
    reg          sc_polarization = 1'b0;
    reg  [3:0]   sc_repeat = 4'h0;
    reg  [2:0]   sc_beam = 3'h0;
    wire         rpt_valid;
    reg          rpt_ready = 1'b1;
    wire [63:0]  rpt_data;
    reg          ring_in_valid = 1'b0;
    reg  [47:0]  ring_in_data = 48'h0;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [15:0]  scan_out;

    prach dut (
        .clk(clk), .rst_n(rst_n),
        .sc_valid(sc_valid), .sc_ready(sc_ready), .sc_data(sc_data), .sc_occasion(sc_occasion),
        .sc_polarization(sc_polarization), .sc_repeat(sc_repeat), .sc_beam(sc_beam),
        .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out)
    );

    // held: the minimum reset has been applied and the reset is still low
    // judged: the minimum reset has been applied
    reg held = 1'b0;
    reg judged = 1'b0;
    reg ring_held = 1'b0;
    reg ring_judged = 1'b0;
    integer errors = 0;
    integer reports = 0;
    integer ends = 0;
    reg [31:0] status = 32'h0;
    reg [31:0] noise = 32'h1234567;

    task complain(input [8*40-1:0] what, input a, input b);
        begin
            if (errors < 10)
                $display("xcheck: %0s (%b %b) at %0t", what, a, b, $time);
            errors = errors + 1;
        end
    endtask

    always #0.5 clk = ~clk;

    initial begin
        #3.7;
        forever #5 ring_clk = ~ring_clk;
    end

    // the source reads took after the edge, never sc_ready itself
    reg took = 1'b0;

    // core outputs
    always @(posedge clk) begin
        took = sc_valid === 1'b1 && sc_ready === 1'b1;
        if (judged && (sc_ready === 1'bx || rpt_valid === 1'bx))
            complain("sc_ready or rpt_valid unknown", sc_ready, rpt_valid);
        if (held && (sc_ready !== 1'b0 || rpt_valid !== 1'b0))
            complain("sc_ready or rpt_valid high in reset", sc_ready, rpt_valid);
        if (judged && rpt_valid === 1'b1 && ^rpt_data === 1'bx)
            complain("rpt_data unknown while valid", 1'b1, 1'bx);
        if (judged && !held && rpt_valid === 1'b1 && rpt_ready) begin
            reports = reports + 1;
            if (rpt_data[63:60] == 4'h2)
                ends = ends + 1;
        end
    end

    // ring outputs
    always @(posedge ring_clk) begin
        if (ring_judged && (ring_out_valid === 1'bx || ^ring_out_data === 1'bx))
            complain("ring output unknown", ring_out_valid, ^ring_out_data);
        if (ring_held && ring_out_valid !== 1'b0)
            complain("ring_out_valid high in reset", ring_out_valid, 1'b0);
        if (ring_judged && ring_out_valid === 1'b1 && ring_out_data[47:44] == 4'hA && ring_out_data[39:32] == 8'h10)
            status = ring_out_data[31:0];
    end

    task ring_beat(input [47:0] beat);
        begin
            @(posedge ring_clk);
            #2 ring_in_valid = 1'b1;
            ring_in_data = beat;
            @(posedge ring_clk);
            #2 ring_in_valid = 1'b0;
            ring_in_data = 48'h0;
        end
    endtask

    task send_repeat(input [3:0] number);
        integer k;
        begin
            @(posedge clk);
            #0.2;
            for (k = 0; k < 278; k = k + 1) begin
                noise = noise ^ (noise << 13);
                noise = noise ^ (noise >> 17);
                noise = noise ^ (noise << 5);
                sc_valid = 1'b1;
                sc_data = noise & 32'h0FFF0FFF;
                sc_repeat = number;
                sc_polarization = k >= 139;
                sc_occasion = 1'b0;
                sc_beam = 3'd2;
                @(posedge clk);
                #0.2;
                while (!took) begin
                    @(posedge clk);
                    #0.2;
                end
            end
            sc_valid = 1'b0;
        end
    endtask

    integer n;

    initial begin
        // unknown reset inputs first, then the minimum reset of each domain and a few cycles more
        #2.3 rst_n = 1'b0;
        ring_rst_n = 1'b0;
        fork
            begin
                #8 judged = 1'b1;
                held = 1'b1;
                #4 held = 1'b0;
                rst_n = 1'b1;
            end
            begin
                #40 ring_judged = 1'b1;
                ring_held = 1'b1;
                #10 ring_held = 1'b0;
                ring_rst_n = 1'b1;
            end
        join

        // beats in the first two ring cycles after release meet the synchronized reset
        repeat (4) @(posedge ring_clk);

        // two repeats of one occasion, one root
        ring_beat({4'h1, 4'h0, 8'h01, 32'h00000001});
        ring_beat({4'h1, 4'h0, 8'h03, 32'h00000014});
        ring_beat({4'h1, 4'h0, 8'h04, 32'h00000019});
        ring_beat({4'h1, 4'h0, 8'h06, 32'h00000005});
        for (n = 0; n < 100 && !(status[8] && status[7:0] == 8'h05); n = n + 1)
            ring_beat({4'h2, 4'h0, 8'h10, 32'h0});
        if (!(status[8] && status[7:0] == 8'h05))
            complain("configuration never reached the core", status[8], 1'b0);
        send_repeat(4'd0);
        send_repeat(4'd1);
        for (n = 0; n < 3000 && ends == 0; n = n + 1)
            @(posedge clk);
        if (ends == 0)
            complain("no end-of-occasion report", 1'b0, 1'b0);
        #50;
        if (errors == 0)
            $display("XCHECK PASS (%0d reports)", reports);
        else
            $display("XCHECK FAIL (%0d problems)", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("XCHECK FAIL (time-out)");
        $finish;
    end

endmodule
