module prach_reporter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         report_start,
    input  wire         clear_start,
    input  wire [7:0]   report_tag,
    input  wire         report_two_occasions,
    output reg          report_done,
    output reg          clear_done,

    output wire         best_ce_0,
    output wire         best_we_0,
    output wire [5:0]   best_addr_0,
    input  wire [27:0]  best_rdata_0,
    output wire         best_ce_1,
    output wire         best_we_1,
    output wire [5:0]   best_addr_1,
    input  wire [27:0]  best_rdata_1,

    output reg          rpt_valid,
    input  wire         rpt_ready,
    output reg  [63:0]  rpt_data
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_CLEAR   = 3'd1;
    localparam [2:0] STATE_READ    = 3'd2;
    localparam [2:0] STATE_WRITE   = 3'd3;
    localparam [2:0] STATE_CAPTURE = 3'd4;
    localparam [2:0] STATE_EVALUATE = 3'd5;
    localparam [2:0] STATE_END     = 3'd6;

    reg reset;

    always @(posedge clk) begin
        reset <= rst;
    end

    reg  [2:0] state;
    wire       gated_clk;

    wire busy = (state != STATE_IDLE) | rpt_valid | report_done | clear_done;

    prach_clock_gate u_clock_gate (
        .clk(clk),
        .enable(busy | report_start | clear_start | reset),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    reg [7:0]  tag;
    reg        two_occasions;
    reg        occasion;
    reg [5:0]  entry;
    reg [6:0]  detections;
    reg [1:0]  bank_enable;
    reg        bank_write;
    reg [5:0]  bank_address;
    reg [27:0] best;

    // the output register is loaded only while it is empty, so that
    // rpt_ready, which arrives late in the cycle, drives only rpt_valid
    wire output_free = ~rpt_valid;

    always @(posedge gated_clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            report_done <= 1'b0;
            clear_done <= 1'b0;
            bank_enable <= 2'b00;
            bank_write <= 1'b0;
            rpt_valid <= 1'b0;
            rpt_data <= 64'd0;
        end
        else begin
            report_done <= 1'b0;
            clear_done <= 1'b0;
            bank_enable <= 2'b00;
            bank_write <= 1'b0;
            if (rpt_valid && rpt_ready)
                rpt_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    entry <= 6'd0;
                    occasion <= 1'b0;
                    detections <= 7'd0;
                    tag <= report_tag;
                    two_occasions <= report_two_occasions;
                    if (clear_start) begin
                        bank_enable <= 2'b11;
                        bank_write <= 1'b1;
                        bank_address <= 6'd0;
                        state <= STATE_CLEAR;
                    end
                    else if (report_start) begin
                        state <= STATE_READ;
                    end
                end
                STATE_CLEAR: begin
                    if (bank_address == 6'd63) begin
                        clear_done <= 1'b1;
                        state <= STATE_IDLE;
                    end
                    else begin
                        bank_enable <= 2'b11;
                        bank_write <= 1'b1;
                        bank_address <= bank_address + 6'd1;
                    end
                end
                STATE_READ: begin
                    bank_enable <= {occasion, ~occasion};
                    bank_address <= entry;
                    state <= STATE_WRITE;
                end
                STATE_WRITE: begin
                    bank_enable <= {occasion, ~occasion};
                    bank_write <= 1'b1;
                    state <= STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    best <= occasion ? best_rdata_1 : best_rdata_0;
                    state <= STATE_EVALUATE;
                end
                STATE_EVALUATE: begin
                    if (!best[27] || output_free) begin
                        if (best[27]) begin
                            rpt_valid <= 1'b1;
                            rpt_data <= {4'h1, tag, 3'd0, occasion, 2'd0, entry, 1'b0, best[26:24], 4'd0, best[23:16], 8'd0, best[15:0]};
                            detections <= detections + 7'd1;
                        end
                        entry <= entry + 6'd1;
                        state <= (entry == 6'd63) ? STATE_END : STATE_READ;
                    end
                end
                default: begin
                    if (output_free) begin
                        rpt_valid <= 1'b1;
                        rpt_data <= {4'h2, tag, 3'd0, occasion, 41'd0, detections};
                        if (!occasion && two_occasions) begin
                            occasion <= 1'b1;
                            detections <= 7'd0;
                            state <= STATE_READ;
                        end
                        else begin
                            report_done <= 1'b1;
                            state <= STATE_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    assign best_ce_0 = bank_enable[0];
    assign best_we_0 = bank_enable[0] & bank_write;
    assign best_addr_0 = bank_address;
    assign best_ce_1 = bank_enable[1];
    assign best_we_1 = bank_enable[1] & bank_write;
    assign best_addr_1 = bank_address;

endmodule
