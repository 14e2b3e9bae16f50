`timescale 1ns/1ps

module ring_node_tb;

    localparam int NODES = 5;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // node 0 stands alone, nodes 1 to 4 form a chain
    reg         rst = 1'b1;
    reg         single_valid = 1'b0;
    reg  [47:0] single_data = 48'd0;
    reg         chain_valid = 1'b0;
    reg  [47:0] chain_data = 48'd0;
    reg  [NODES-1:0] snapshot_load = '0;
    reg  [NODES-1:0] transfer_busy = '0;

    wire [NODES-1:0] out_valid;
    wire [47:0]      out_data [0:NODES-1];
    wire [NODES-1:0] pending;

    genvar node;
    generate
        for (node = 0; node < NODES; node = node + 1) begin : g_node
            wire        in_valid = (node == 0) ? single_valid : (node == 1) ? chain_valid : out_valid[node - 1];
            wire [47:0] in_data  = (node == 0) ? single_data : (node == 1) ? chain_data : out_data[node - 1];
            prach_ring_node u_node (
                .clk(clk),
                .rst(rst),
                .ring_in_valid(in_valid),
                .ring_in_data(in_data),
                .ring_out_valid(out_valid[node]),
                .ring_out_data(out_data[node]),
                .sweep_repeats(),
                .sweep_two_occasions(),
                .sweep_roots(),
                .window_cs_size(),
                .threshold(),
                .roots_low(),
                .roots_high(),
                .commit_tag(),
                .commit_pending(pending[node]),
                .snapshot_load(snapshot_load[node]),
                .transfer_busy(transfer_busy[node]),
                .status_word(32'hA0000010 + node),
                .status_correlations(32'hA0000011 + node * 256),
                .status_correlation_cycles(32'hA0000012 + node * 65536),
                .status_correlation_gaps(32'hA0000013 + node * 16777216)
            );
        end
    endgenerate

    // reference register model
    reg [31:0] model_sweep [0:NODES-1];
    reg [31:0] model_window [0:NODES-1];
    reg [31:0] model_threshold [0:NODES-1];
    reg [31:0] model_low [0:NODES-1];
    reg [31:0] model_high [0:NODES-1];
    reg [7:0]  model_tag [0:NODES-1];
    reg        model_pending [0:NODES-1];

    task automatic model_reset();
        for (int n = 0; n < NODES; n++) begin
            model_sweep[n] = 32'h71B;
            model_window[n] = 32'h1F;
            model_threshold[n] = 32'h40;
            model_low[n] = 32'h04030201;
            model_high[n] = 32'h08070605;
            model_tag[n] = 8'd0;
            model_pending[n] = 1'b0;
        end
    endtask

    function automatic [47:0] model_node(input int n, input [47:0] beat);
        reg [3:0] command;
        reg [3:0] hops;
        reg [7:0] address;
        reg [31:0] value;
        reg [31:0] read_value;
        reg mapped;
        reg writable;
        command = beat[47:44];
        hops = beat[43:40];
        address = beat[39:32];
        value = beat[31:0];
        if (command[3])
            return beat;
        if (hops != 0)
            return {command, hops - 4'd1, address, value};
        mapped = 1'b1;
        writable = 1'b1;
        case (address)
            8'h00: begin read_value = 32'h50524301; writable = 1'b0; end
            8'h01: read_value = model_sweep[n];
            8'h02: read_value = model_window[n];
            8'h03: read_value = model_threshold[n];
            8'h04: read_value = model_low[n];
            8'h05: read_value = model_high[n];
            8'h06: read_value = {22'd0, transfer_busy[n], model_pending[n], model_tag[n]};
            8'h10: begin read_value = 32'hA0000010 + n; writable = 1'b0; end
            8'h11: begin read_value = 32'hA0000011 + n * 256; writable = 1'b0; end
            8'h12: begin read_value = 32'hA0000012 + n * 65536; writable = 1'b0; end
            8'h13: begin read_value = 32'hA0000013 + n * 16777216; writable = 1'b0; end
            default: begin read_value = 32'd0; mapped = 1'b0; writable = 1'b0; end
        endcase
        if (command == 4'h2 && mapped)
            return {4'hA, 4'h0, address, read_value};
        if (command == 4'h1 && writable) begin
            case (address)
                8'h01: model_sweep[n] = value & 32'h71F;
                8'h02: model_window[n] = value & 32'hFF;
                8'h03: model_threshold[n] = value & 32'hFFFF;
                8'h04: model_low[n] = value;
                8'h05: model_high[n] = value;
                default: begin
                    model_tag[n] = value[7:0];
                    model_pending[n] = 1'b1;
                end
            endcase
            return {4'h9, 4'h0, address, value};
        end
        return {4'hF, 4'h0, address, 32'd0};
    endfunction

    // expected outputs by cycle
    int cycle = 0;
    int errors = 0;
    int checked = 0;
    reg [47:0] expect_single [int];
    reg [47:0] expect_chain [int];

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        if (expect_single.exists(cycle)) begin
            if (!out_valid[0] || out_data[0] !== expect_single[cycle]) begin
                $display("cycle %0d single: got %b %h, expected %h", cycle, out_valid[0], out_data[0], expect_single[cycle]);
                errors++;
            end
            checked++;
            expect_single.delete(cycle);
        end
        else if (out_valid[0] !== 1'b0 || out_data[0] !== 48'd0) begin
            $display("cycle %0d single: unexpected %b %h", cycle, out_valid[0], out_data[0]);
            errors++;
        end
        if (expect_chain.exists(cycle)) begin
            if (!out_valid[4] || out_data[4] !== expect_chain[cycle]) begin
                $display("cycle %0d chain: got %b %h, expected %h", cycle, out_valid[4], out_data[4], expect_chain[cycle]);
                errors++;
            end
            checked++;
            expect_chain.delete(cycle);
        end
        else if (out_valid[4] !== 1'b0 || out_data[4] !== 48'd0) begin
            $display("cycle %0d chain: unexpected %b %h", cycle, out_valid[4], out_data[4]);
            errors++;
        end
    end

    // beats are driven after a falling edge and sampled at the next rising
    // edge, which is cycle + 1, so they leave at cycle + 3 from one node and
    // each further node adds three edges
    task automatic send_single(input [47:0] beat);
        single_valid <= 1'b1;
        single_data <= beat;
        expect_single[cycle + 3] = model_node(0, beat);
        @(negedge clk);
        single_valid <= 1'b0;
        single_data <= $urandom;
    endtask

    task automatic send_chain(input [47:0] beat);
        reg [47:0] passing;
        chain_valid <= 1'b1;
        chain_data <= beat;
        passing = beat;
        for (int n = 1; n < NODES; n++)
            passing = model_node(n, passing);
        expect_chain[cycle + 12] = passing;
        @(negedge clk);
        chain_valid <= 1'b0;
        chain_data <= $urandom;
    endtask

    function automatic [47:0] beat(input [3:0] command, input [3:0] hops, input [7:0] address, input [31:0] value);
        return {command, hops, address, value};
    endfunction

    function automatic [7:0] random_address();
        int pick;
        pick = $urandom_range(0, 15);
        if (pick < 7)
            return pick[7:0];
        if (pick < 11)
            return 8'h10 + pick[7:0] - 8'd7;
        return $urandom;
    endfunction

    function automatic [47:0] random_beat(input int max_hops);
        reg [3:0] commands [0:7];
        commands = '{4'h1, 4'h2, 4'h2, 4'h1, 4'h0, 4'h9, 4'hA, 4'h5};
        return beat($urandom_range(0, 5) == 0 ? 4'($urandom) : commands[$urandom_range(0, 7)],
                    $urandom_range(0, 3) == 0 ? 4'($urandom_range(1, max_hops)) : 4'd0,
                    random_address(), $urandom);
    endfunction

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    initial begin
        model_reset();
        repeat (4) @(negedge clk);
        rst <= 1'b0;
        @(negedge clk);

        // reset values, every address class, every command code
        for (int a = 0; a < 8; a++)
            send_single(beat(4'h2, 4'h0, a[7:0], 32'hDEADBEEF));
        for (int a = 8'h0F; a < 8'h15; a++)
            send_single(beat(4'h2, 4'h0, a[7:0], 32'd0));
        send_single(beat(4'h2, 4'h0, 8'hFF, 32'd0));
        for (int c = 0; c < 16; c++) begin
            send_single(beat(c[3:0], 4'h0, 8'h03, 32'h12345678));
            send_single(beat(c[3:0], 4'h7, 8'h03, 32'h12345678));
        end
        idle(4);

        // writes with all ones show the field masks, then read back
        for (int a = 0; a < 8; a++)
            send_single(beat(4'h1, 4'h0, a[7:0], 32'hFFFFFFFF));
        for (int a = 8'h10; a < 8'h14; a++)
            send_single(beat(4'h1, 4'h0, a[7:0], 32'h0));
        send_single(beat(4'h1, 4'h0, 8'h40, 32'h1));
        for (int a = 0; a < 8; a++)
            send_single(beat(4'h2, 4'h0, a[7:0], 32'h0));
        idle(3);

        // snapshot_load clears pending, a commit in the same cycle keeps it
        if (pending[0] !== 1'b1) begin
            $display("pending not set by a commit");
            errors++;
        end
        snapshot_load[0] <= 1'b1;
        @(negedge clk);
        snapshot_load[0] <= 1'b0;
        model_pending[0] = 1'b0;
        transfer_busy[0] <= 1'b1;
        @(negedge clk);
        send_single(beat(4'h2, 4'h0, 8'h06, 32'h0));
        idle(3);
        single_valid <= 1'b1;
        single_data <= beat(4'h1, 4'h0, 8'h06, 32'h000000A5);
        expect_single[cycle + 3] = model_node(0, beat(4'h1, 4'h0, 8'h06, 32'h000000A5));
        @(negedge clk);
        single_valid <= 1'b0;
        snapshot_load[0] <= 1'b1;
        @(negedge clk);
        snapshot_load[0] <= 1'b0;
        idle(2);
        if (pending[0] !== 1'b1) begin
            $display("a commit in the cycle of snapshot_load was lost");
            errors++;
        end
        send_single(beat(4'h2, 4'h0, 8'h06, 32'h0));
        idle(4);
        transfer_busy[0] <= 1'b0;

        // random beats back to back and with gaps
        for (int n = 0; n < 2000; n++) begin
            send_single(random_beat(15));
            if ($urandom_range(0, 3) == 0)
                idle($urandom_range(1, 3));
        end
        idle(4);

        // chain: write each node through its hop count, then read each
        for (int n = 1; n < NODES; n++)
            send_chain(beat(4'h1, 4'(n - 1), 8'h03, 32'h1000 * n + 32'h77));
        for (int n = 1; n < NODES; n++) begin
            send_chain(beat(4'h2, 4'(n - 1), 8'h03, 32'h0));
            send_chain(beat(4'h2, 4'(n - 1), 8'h10, 32'h0));
        end
        send_chain(beat(4'h2, 4'h4, 8'h03, 32'h0));
        send_chain(beat(4'hA, 4'h0, 8'h03, 32'h55));
        for (int n = 0; n < 2000; n++) begin
            send_chain(random_beat(6));
            if ($urandom_range(0, 3) == 0)
                idle($urandom_range(1, 3));
        end
        idle(12);

        // reset in mid-traffic drops beats in flight and requests during it
        for (int n = 0; n < 6; n++)
            send_single(beat(4'h1, 4'h0, 8'h04, 32'h5A5A0000 + n));
        single_valid <= 1'b1;
        rst <= 1'b1;
        begin
            int late [$];
            foreach (expect_single[key])
                if (key > cycle)
                    late.push_back(key);
            foreach (late[index])
                expect_single.delete(late[index]);
        end
        for (int n = 0; n < 6; n++) begin
            single_data <= beat(4'h2, 4'h0, 8'h04, 32'h0);
            @(negedge clk);
        end
        single_valid <= 1'b0;
        rst <= 1'b0;
        model_reset();
        send_single(beat(4'h2, 4'h0, 8'h04, 32'h0));
        send_single(beat(4'h2, 4'h0, 8'h06, 32'h0));
        idle(6);

        if (expect_single.num() != 0 || expect_chain.num() != 0) begin
            $display("%0d expected beats never arrived", expect_single.num() + expect_chain.num());
            errors++;
        end
        $display("%0d beats checked, %0d errors", checked, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
