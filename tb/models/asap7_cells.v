module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // transparent while CLK is low, as in the kit cell
    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    input  wire SETN,
    input  wire RESETN,
    output reg  QN
);

    // SETN wins when both are low, as in the kit cell
    always @(posedge CLK or negedge SETN or negedge RESETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= !D;

endmodule
