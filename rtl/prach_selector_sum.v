module prach_selector_sum (
    input  wire         clk,
    input  wire [255:0] word,
    input  wire         first_5,
    input  wire         valid_5,
    input  wire         first_6,
    input  wire         valid_6,
    input  wire         last_7,
    output reg  [4:0]   k
);

    // adder tree over the eight bins of a word
    reg [32:0] pair_0;
    reg [32:0] pair_1;
    reg [32:0] pair_2;
    reg [32:0] pair_3;
    reg [33:0] quad_0;
    reg [33:0] quad_1;
    reg [34:0] total;

    always @(posedge clk) begin
        pair_0 <= {1'b0, word[31:0]} + {1'b0, word[63:32]};
        pair_1 <= {1'b0, word[95:64]} + {1'b0, word[127:96]};
        pair_2 <= {1'b0, word[159:128]} + {1'b0, word[191:160]};
        pair_3 <= {1'b0, word[223:192]} + {1'b0, word[255:224]};
        quad_0 <= {1'b0, pair_0} + {1'b0, pair_1};
        quad_1 <= {1'b0, pair_2} + {1'b0, pair_3};
        total <= {1'b0, quad_0} + {1'b0, quad_1};
    end

    // 40-bit accumulator, low half one cycle ahead of the high half
    reg [19:0] low;
    reg        carry;
    reg [14:0] high_part;
    reg [19:0] high;

    always @(posedge clk) begin
        if (valid_5) begin
            {carry, low} <= (first_5 ? 21'd0 : {1'b0, low}) + {1'b0, total[19:0]};
            high_part <= total[34:20];
        end
        if (valid_6)
            high <= (first_6 ? 20'd0 : high) + {5'd0, high_part} + {19'd0, carry};
    end

    // highest set bit of the mean
    wire [31:0] mean = {high, low[19:8]};

    reg [3:1] group_any;
    reg [2:0] group_position [0:3];
    reg [4:0] highest;

    integer group;
    integer bit_index;

    always @(*) begin
        group_any = {|mean[31:24], |mean[23:16], |mean[15:8]};
        for (group = 0; group < 4; group = group + 1) begin
            group_position[group] = 3'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (mean[group * 8 + bit_index])
                    group_position[group] = bit_index[2:0];
        end
        if (group_any[3])
            highest = {2'd3, group_position[3]};
        else if (group_any[2])
            highest = {2'd2, group_position[2]};
        else if (group_any[1])
            highest = {2'd1, group_position[1]};
        else
            highest = {2'd0, group_position[0]};
    end

    always @(posedge clk) begin
        if (last_7)
            k <= highest;
    end

endmodule
