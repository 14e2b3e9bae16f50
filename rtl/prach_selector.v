module prach_selector (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         select_start,
    input  wire [2:0]   select_beam,
    input  wire         select_two_occasions,
    input  wire [2:0]   select_roots,
    input  wire [7:0]   select_cs_size,
    input  wire [15:0]  select_threshold,
    output reg          select_done,

    output reg          profile_ce_0,
    output reg  [7:0]   profile_addr_0,
    input  wire [255:0] profile_rdata_0,
    output reg          profile_ce_1,
    output reg  [7:0]   profile_addr_1,
    input  wire [255:0] profile_rdata_1,

    output wire         best_ce_0,
    output wire         best_we_0,
    output wire [5:0]   best_addr_0,
    output wire [27:0]  best_wdata_0,
    input  wire [27:0]  best_rdata_0,
    output wire         best_ce_1,
    output wire         best_we_1,
    output wire [5:0]   best_addr_1,
    output wire [27:0]  best_wdata_1,
    input  wire [27:0]  best_rdata_1
);

    localparam [1:0] PHASE_SUM    = 2'd0;
    localparam [1:0] PHASE_GAP    = 2'd1;
    localparam [1:0] PHASE_WINDOW = 2'd2;
    localparam [1:0] PHASE_DRAIN  = 2'd3;

    // the gap lets the mean of a profile reach the shift before the
    // first window of that profile, and the drain covers the last update
    localparam [7:0] GAP_LAST   = 8'd7;
    localparam [7:0] DRAIN_LAST = 8'd15;

    reg reset;

    always @(posedge clk) begin
        reset <= rst;
    end

    reg  busy;
    wire gated_clk;

    prach_clock_gate u_clock_gate (
        .clk(clk),
        .enable(busy | select_start | select_done | reset),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // job parameters
    reg [2:0]  beam;
    reg        two_occasions;
    reg [2:0]  roots;
    reg [7:0]  cs_size;
    reg [15:0] threshold;

    always @(posedge gated_clk) begin
        if (select_start && !busy) begin
            beam <= select_beam;
            two_occasions <= select_two_occasions;
            roots <= select_roots;
            cs_size <= select_cs_size;
            threshold <= select_threshold;
        end
    end

    // read issue
    reg [1:0] phase;
    reg [2:0] root;
    reg [7:0] position;
    reg [7:0] offset;
    reg [5:0] window;
    reg       window_full;
    reg       pace;

    // windows of one bin are scanned at half rate, so that window results
    // stay two cycles apart for the best-entry update
    wire bin_issue = (phase == PHASE_WINDOW) & ((cs_size != 8'd0) | pace);
    wire sum_issue = phase == PHASE_SUM;
    wire window_last = offset == cs_size;

    always @(posedge gated_clk) begin
        if (reset) begin
            busy <= 1'b0;
            select_done <= 1'b0;
            phase <= PHASE_SUM;
            root <= 3'd0;
            position <= 8'd0;
            offset <= 8'd0;
            window <= 6'd0;
            window_full <= 1'b0;
            pace <= 1'b0;
        end
        else if (!busy) begin
            select_done <= 1'b0;
            if (select_start) begin
                busy <= 1'b1;
                phase <= PHASE_SUM;
                root <= 3'd0;
                position <= 8'd0;
                offset <= 8'd0;
                window <= 6'd0;
                window_full <= 1'b0;
            end
        end
        else begin
            case (phase)
                PHASE_SUM: begin
                    position <= position + 8'd1;
                    if (position == 8'd31) begin
                        phase <= PHASE_GAP;
                        position <= 8'd0;
                    end
                end
                PHASE_GAP: begin
                    position <= position + 8'd1;
                    pace <= 1'b0;
                    offset <= 8'd0;
                    if (position == GAP_LAST) begin
                        phase <= PHASE_WINDOW;
                        position <= 8'd0;
                    end
                end
                PHASE_WINDOW: begin
                    pace <= ~pace;
                    if (bin_issue) begin
                        position <= position + 8'd1;
                        if (window_last) begin
                            offset <= 8'd0;
                            window <= window + 6'd1;
                            if (window == 6'd63)
                                window_full <= 1'b1;
                        end
                        else begin
                            offset <= offset + 8'd1;
                        end
                        if (position == 8'd255) begin
                            position <= 8'd0;
                            if (root == roots) begin
                                phase <= PHASE_DRAIN;
                            end
                            else begin
                                root <= root + 3'd1;
                                phase <= PHASE_SUM;
                            end
                        end
                    end
                end
                default: begin
                    position <= position + 8'd1;
                    if (position == DRAIN_LAST) begin
                        busy <= 1'b0;
                        select_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // profile reads and their tags
    reg [23:0] tag_0;
    reg [23:0] tag_1;
    reg [23:0] tag_2;

    always @(posedge gated_clk) begin
        if (reset) begin
            profile_ce_0 <= 1'b0;
            profile_ce_1 <= 1'b0;
            tag_0 <= 24'd0;
            tag_1 <= 24'd0;
            tag_2 <= 24'd0;
        end
        else begin
            profile_ce_0 <= busy & (sum_issue | bin_issue);
            profile_ce_1 <= busy & (sum_issue | bin_issue) & two_occasions;
            tag_0 <= {~window_full, window, offset, window_last, offset == 8'd0, position[7:5], busy & bin_issue, position == 8'd31, position == 8'd0, busy & sum_issue};
            tag_1 <= tag_0;
            tag_2 <= tag_1;
        end
    end

    always @(posedge gated_clk) begin
        profile_addr_0 <= {root, position[4:0]};
        profile_addr_1 <= {root, position[4:0]};
    end

    wire        sum_valid_2    = tag_2[0];
    wire        sum_first_2    = tag_2[1];
    wire        sum_last_2     = tag_2[2];
    wire        bin_valid_2    = tag_2[3];
    wire [2:0]  lane_2         = tag_2[6:4];
    wire        window_first_2 = tag_2[7];
    wire        window_last_2  = tag_2[8];
    wire [7:0]  offset_2       = tag_2[16:9];
    wire [5:0]  window_2       = tag_2[22:17];
    wire        window_used_2  = tag_2[23];

    reg [255:0] word_0;
    reg [255:0] word_1;

    always @(posedge gated_clk) begin
        word_0 <= profile_rdata_0;
        word_1 <= profile_rdata_1;
    end

    // profile sums
    reg         sum_valid_3;
    reg         sum_first_3;
    reg         sum_last_3;
    reg         sum_valid_4;
    reg         sum_first_4;
    reg         sum_last_4;
    reg         sum_valid_5;
    reg         sum_first_5;
    reg         sum_last_5;
    reg         sum_valid_6;
    reg         sum_first_6;
    reg         sum_last_6;
    reg         sum_last_7;

    always @(posedge gated_clk) begin
        if (reset) begin
            sum_valid_3 <= 1'b0;
            sum_valid_4 <= 1'b0;
            sum_valid_5 <= 1'b0;
            sum_valid_6 <= 1'b0;
            sum_last_3 <= 1'b0;
            sum_last_4 <= 1'b0;
            sum_last_5 <= 1'b0;
            sum_last_6 <= 1'b0;
            sum_last_7 <= 1'b0;
        end
        else begin
            sum_valid_3 <= sum_valid_2;
            sum_valid_4 <= sum_valid_3;
            sum_valid_5 <= sum_valid_4;
            sum_valid_6 <= sum_valid_5;
            sum_last_3 <= sum_valid_2 & sum_last_2;
            sum_last_4 <= sum_last_3;
            sum_last_5 <= sum_last_4;
            sum_last_6 <= sum_last_5;
            sum_last_7 <= sum_last_6;
        end
        sum_first_3 <= sum_first_2;
        sum_first_4 <= sum_first_3;
        sum_first_5 <= sum_first_4;
        sum_first_6 <= sum_first_5;
    end

    wire [4:0] k_0;
    wire [4:0] k_1;

    prach_selector_sum u_sum_0 (
        .clk(gated_clk),
        .word(word_0),
        .first_5(sum_first_5),
        .valid_5(sum_valid_5),
        .first_6(sum_first_6),
        .valid_6(sum_valid_6),
        .last_7(sum_last_7),
        .k(k_0)
    );

    prach_selector_sum u_sum_1 (
        .clk(gated_clk),
        .word(word_1),
        .first_5(sum_first_5),
        .valid_5(sum_valid_5),
        .first_6(sum_first_6),
        .valid_6(sum_valid_6),
        .last_7(sum_last_7),
        .k(k_1)
    );

    // window tags
    reg        bin_valid_3;
    reg        window_first_3;
    reg        window_last_3;
    reg [7:0]  offset_3;
    reg [5:0]  window_3;
    reg        window_used_3;
    reg        result_valid_4;
    reg [5:0]  window_4;
    reg        window_used_4;
    reg        result_valid_5;
    reg [5:0]  window_5;
    reg        result_valid_6;
    reg [5:0]  window_6;

    always @(posedge gated_clk) begin
        if (reset) begin
            bin_valid_3 <= 1'b0;
            result_valid_4 <= 1'b0;
            result_valid_5 <= 1'b0;
            result_valid_6 <= 1'b0;
        end
        else begin
            bin_valid_3 <= bin_valid_2;
            result_valid_4 <= bin_valid_3 & window_last_3;
            result_valid_5 <= result_valid_4 & window_used_4;
            result_valid_6 <= result_valid_5;
        end
        window_first_3 <= window_first_2;
        window_last_3 <= window_last_2;
        offset_3 <= offset_2;
        window_3 <= window_2;
        window_used_3 <= window_used_2;
        window_4 <= window_3;
        window_used_4 <= window_used_3;
        window_5 <= window_4;
        window_6 <= window_5;
    end

    prach_selector_window u_window_0 (
        .clk(gated_clk),
        .rst(reset),
        .word(word_0),
        .lane_2(lane_2),
        .bin_valid_3(bin_valid_3),
        .window_first_3(window_first_3),
        .offset_3(offset_3),
        .k(k_0),
        .result_valid_6(result_valid_6),
        .window_6(window_6),
        .threshold(threshold),
        .beam(beam),
        .best_ce(best_ce_0),
        .best_we(best_we_0),
        .best_addr(best_addr_0),
        .best_wdata(best_wdata_0),
        .best_rdata(best_rdata_0)
    );

    prach_selector_window u_window_1 (
        .clk(gated_clk),
        .rst(reset),
        .word(word_1),
        .lane_2(lane_2),
        .bin_valid_3(bin_valid_3),
        .window_first_3(window_first_3),
        .offset_3(offset_3),
        .k(k_1),
        .result_valid_6(result_valid_6 & two_occasions),
        .window_6(window_6),
        .threshold(threshold),
        .beam(beam),
        .best_ce(best_ce_1),
        .best_we(best_we_1),
        .best_addr(best_addr_1),
        .best_wdata(best_wdata_1),
        .best_rdata(best_rdata_1)
    );

endmodule
