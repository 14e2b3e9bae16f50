module xcheck_ram #(
    parameter WIDTH = 128,
    parameter DEPTH = 256,
    parameter ADDRESS = 8
) (
    input  wire               clk,
    input  wire               ce_in,
    input  wire               we_in,
    input  wire [ADDRESS-1:0] addr_in,
    input  wire [WIDTH-1:0]   wd_in,
    output reg  [WIDTH-1:0]   rd_out
);

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    integer index;

    always @(posedge clk) begin
        if (prach_xcheck_tb.held && (ce_in !== 1'b0 || we_in !== 1'b0))
            prach_xcheck_tb.complain("SRAM ce or we not low in reset", ce_in, we_in);
        if (prach_xcheck_tb.judged && (ce_in === 1'bx || we_in === 1'bx))
            prach_xcheck_tb.complain("SRAM ce or we unknown", ce_in, we_in);
        if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
            for (index = 0; index < DEPTH; index = index + 1)
                memory[index] <= {WIDTH{1'bx}};
            rd_out <= {WIDTH{1'bx}};
        end
        else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {WIDTH{1'bx}};
        end
        else if (ce_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {WIDTH{1'bx}};
    end

endmodule

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    xcheck_ram #(128, 256, 8) u_ram (clk, ce_in, we_in, addr_in, wd_in, rd_out);

endmodule

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output wire [255:0] rd_out
);

    xcheck_ram #(256, 256, 8) u_ram (clk, ce_in, we_in, addr_in, wd_in, rd_out);

endmodule

module fakeram7_64x28 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [27:0] wd_in,
    output wire [27:0] rd_out
);

    xcheck_ram #(28, 64, 6) u_ram (clk, ce_in, we_in, addr_in, wd_in, rd_out);

endmodule
