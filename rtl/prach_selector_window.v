module prach_selector_window (
    input  wire         clk,
    input  wire         rst,

    input  wire [255:0] word,
    input  wire [2:0]   lane_2,
    input  wire         bin_valid_3,
    input  wire         window_first_3,
    input  wire [7:0]   offset_3,
    input  wire [4:0]   k,
    input  wire         result_valid_6,
    input  wire [5:0]   window_6,
    input  wire [15:0]  threshold,
    input  wire [2:0]   beam,

    output reg          best_ce,
    output reg          best_we,
    output reg  [5:0]   best_addr,
    output reg  [27:0]  best_wdata,
    input  wire [27:0]  best_rdata
);

    // window peak, lowest bin on a tie
    reg [31:0] value;
    reg [31:0] peak;
    reg [7:0]  peak_offset;

    always @(posedge clk) begin
        value <= word[lane_2 * 32 +: 32];
        if (bin_valid_3 && (window_first_3 || value > peak)) begin
            peak <= value;
            peak_offset <= offset_3;
        end
    end

    // metric
    reg [31:0] shifted;
    reg [7:0]  offset_5;
    reg [15:0] metric;
    reg [7:0]  offset_6;

    always @(posedge clk) begin
        shifted <= peak >> k;
        offset_5 <= peak_offset;
        metric <= (|shifted[31:16]) ? 16'hFFFF : shifted[15:0];
        offset_6 <= offset_5;
    end

    // best entry update, reads in one cycle parity and writes in the other
    reg        read_slot;
    reg        hold_valid;
    reg [5:0]  hold_window;
    reg [7:0]  hold_offset;
    reg [15:0] hold_metric;

    wire pass = result_valid_6 & (metric > threshold);
    wire read_issue = hold_valid & read_slot;

    always @(posedge clk) begin
        if (rst) begin
            read_slot <= 1'b0;
            hold_valid <= 1'b0;
        end
        else begin
            read_slot <= ~read_slot;
            if (pass)
                hold_valid <= 1'b1;
            else if (read_issue)
                hold_valid <= 1'b0;
        end
        if (pass) begin
            hold_window <= window_6;
            hold_offset <= offset_6;
            hold_metric <= metric;
        end
    end

    reg [2:0]  update_valid;
    reg [5:0]  update_window [0:2];
    reg [7:0]  update_offset [0:2];
    reg [15:0] update_metric [0:2];
    reg        stored_valid;
    reg [15:0] stored_metric;

    always @(posedge clk) begin
        if (rst)
            update_valid <= 3'd0;
        else
            update_valid <= {update_valid[1:0], read_issue};
        update_window[0] <= hold_window;
        update_offset[0] <= hold_offset;
        update_metric[0] <= hold_metric;
        update_window[1] <= update_window[0];
        update_offset[1] <= update_offset[0];
        update_metric[1] <= update_metric[0];
        update_window[2] <= update_window[1];
        update_offset[2] <= update_offset[1];
        update_metric[2] <= update_metric[1];
        stored_valid <= best_rdata[27];
        stored_metric <= best_rdata[15:0];
    end

    wire replace = update_valid[2] & (~stored_valid | (update_metric[2] > stored_metric));

    always @(posedge clk) begin
        if (rst) begin
            best_ce <= 1'b0;
            best_we <= 1'b0;
        end
        else begin
            best_ce <= read_issue | replace;
            best_we <= ~read_issue & replace;
        end
        if (read_issue)
            best_addr <= hold_window;
        else
            best_addr <= update_window[2];
        best_wdata <= {1'b1, beam, update_offset[2], update_metric[2]};
    end

endmodule
