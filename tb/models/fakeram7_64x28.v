module fakeram7_64x28 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [27:0]  wd_in,
    output reg  [27:0]  rd_out
);

    reg [27:0] memory [0:63];

    integer index;

    // an unknown enable or address with ce set spoils the whole array,
    // as the kit model does, so that such an access cannot go unseen
    always @(posedge clk) begin
        if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (index = 0; index < 64; index = index + 1)
                memory[index] <= {28{1'bx}};
            rd_out <= {28{1'bx}};
        end
        else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {28{1'bx}};
        end
        else if (ce_in) begin
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {28{1'bx}};
        end
    end

endmodule
