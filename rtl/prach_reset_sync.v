module prach_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    wire released;
    wire held;

    // stage 1 is set and stage 2 cleared while reset_n is low, so both
    // inverted outputs chain without an inverter between them
    DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
        .CLK(clk),
        .D(1'b0),
        .RESETN(1'b1),
        .SETN(reset_n),
        .QN(released)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage_2 (
        .CLK(clk),
        .D(released),
        .RESETN(reset_n),
        .SETN(1'b1),
        .QN(held)
    );

    assign reset = test_mode ? ~reset_n : held;

endmodule
