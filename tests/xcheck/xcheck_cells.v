// Four-state views of the two kit cells. An unknown enable stops the gated
// clock here, because Icarus counts 0 to X as a rising edge and would clock
// the gated registers into their reset values anyway.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*)
        if (!CLK)
            enable_latch = ENA | SE;

    assign GCLK = CLK & (enable_latch === 1'b1);

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    input  wire SETN,
    input  wire RESETN,
    output reg  QN
);

    always @(posedge CLK or negedge SETN or negedge RESETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= !D;

endmodule
