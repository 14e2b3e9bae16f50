module prach_ring_node (
    input  wire         clk,
    input  wire         rst,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [47:0]  ring_out_data,

    output reg  [103:0] commit_set,
    output reg          commit_pending,

    input  wire         snapshot_load,
    input  wire         transfer_busy,

    input  wire [31:0]  status_word,
    input  wire [31:0]  status_correlations,
    input  wire [31:0]  status_correlation_cycles,
    input  wire [31:0]  status_correlation_gaps
);

    localparam [3:0] COMMAND_WRITE       = 4'h1;
    localparam [3:0] COMMAND_READ        = 4'h2;
    localparam [3:0] COMMAND_WRITE_REPLY = 4'h9;
    localparam [3:0] COMMAND_READ_REPLY  = 4'hA;
    localparam [3:0] COMMAND_ERROR_REPLY = 4'hF;

    localparam [7:0] ADDRESS_ID                 = 8'h00;
    localparam [7:0] ADDRESS_SWEEP              = 8'h01;
    localparam [7:0] ADDRESS_WINDOW             = 8'h02;
    localparam [7:0] ADDRESS_THRESHOLD          = 8'h03;
    localparam [7:0] ADDRESS_ROOTS_LOW          = 8'h04;
    localparam [7:0] ADDRESS_ROOTS_HIGH         = 8'h05;
    localparam [7:0] ADDRESS_COMMIT             = 8'h06;
    localparam [7:0] ADDRESS_STATUS             = 8'h10;
    localparam [7:0] ADDRESS_CORRELATIONS       = 8'h11;
    localparam [7:0] ADDRESS_CORRELATION_CYCLES = 8'h12;
    localparam [7:0] ADDRESS_CORRELATION_GAPS   = 8'h13;

    localparam [31:0] BLOCK_ID = 32'h50524301;

    // staged configuration
    reg [3:0]  sweep_repeats;
    reg        sweep_two_occasions;
    reg [2:0]  sweep_roots;
    reg [7:0]  window_cs_size;
    reg [15:0] threshold;
    reg [31:0] roots_low;
    reg [31:0] roots_high;
    reg [7:0]  commit_tag;

    // input stage
    reg        beat_valid;
    reg [47:0] beat;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= ring_in_valid;
        beat <= ring_in_data;
    end

    wire [3:0]  command = beat[47:44];
    wire [3:0]  hops    = beat[43:40];
    wire [7:0]  address = beat[39:32];
    wire [31:0] value   = beat[31:0];

    wire is_reply = command[3];
    wire taken    = beat_valid & ~is_reply & (hops == 4'd0);
    wire is_write = command == COMMAND_WRITE;
    wire is_read  = command == COMMAND_READ;

    // address map
    reg        writable;
    reg        readable;
    reg [31:0] read_value;

    always @(*) begin
        writable = 1'b0;
        readable = 1'b1;
        read_value = 32'd0;
        case (address)
            ADDRESS_ID: begin
                read_value = BLOCK_ID;
            end
            ADDRESS_SWEEP: begin
                writable = 1'b1;
                read_value = {21'd0, sweep_roots, 3'd0, sweep_two_occasions, sweep_repeats};
            end
            ADDRESS_WINDOW: begin
                writable = 1'b1;
                read_value = {24'd0, window_cs_size};
            end
            ADDRESS_THRESHOLD: begin
                writable = 1'b1;
                read_value = {16'd0, threshold};
            end
            ADDRESS_ROOTS_LOW: begin
                writable = 1'b1;
                read_value = roots_low;
            end
            ADDRESS_ROOTS_HIGH: begin
                writable = 1'b1;
                read_value = roots_high;
            end
            ADDRESS_COMMIT: begin
                writable = 1'b1;
                read_value = {22'd0, transfer_busy, commit_pending, commit_tag};
            end
            ADDRESS_STATUS: begin
                read_value = status_word;
            end
            ADDRESS_CORRELATIONS: begin
                read_value = status_correlations;
            end
            ADDRESS_CORRELATION_CYCLES: begin
                read_value = status_correlation_cycles;
            end
            ADDRESS_CORRELATION_GAPS: begin
                read_value = status_correlation_gaps;
            end
            default: begin
                readable = 1'b0;
            end
        endcase
    end

    wire write_accepted = taken & is_write & writable;
    wire read_accepted  = taken & is_read & readable;

    // reply or forwarded beat
    reg [47:0] outgoing;

    always @(*) begin
        if (!taken)
            outgoing = is_reply ? beat : {command, hops - 4'd1, address, value};
        else if (write_accepted)
            outgoing = {COMMAND_WRITE_REPLY, 4'd0, address, value};
        else if (read_accepted)
            outgoing = {COMMAND_READ_REPLY, 4'd0, address, read_value};
        else
            outgoing = {COMMAND_ERROR_REPLY, 4'd0, address, 32'd0};
    end

    // staged registers
    always @(posedge clk) begin
        if (rst) begin
            sweep_repeats <= 4'hB;
            sweep_two_occasions <= 1'b1;
            sweep_roots <= 3'd7;
            window_cs_size <= 8'h1F;
            threshold <= 16'h0040;
            roots_low <= 32'h04030201;
            roots_high <= 32'h08070605;
            commit_tag <= 8'd0;
        end
        else if (write_accepted) begin
            case (address)
                ADDRESS_SWEEP: begin
                    sweep_repeats <= value[3:0];
                    sweep_two_occasions <= value[4];
                    sweep_roots <= value[10:8];
                end
                ADDRESS_WINDOW: begin
                    window_cs_size <= value[7:0];
                end
                ADDRESS_THRESHOLD: begin
                    threshold <= value[15:0];
                end
                ADDRESS_ROOTS_LOW: begin
                    roots_low <= value;
                end
                ADDRESS_ROOTS_HIGH: begin
                    roots_high <= value;
                end
                ADDRESS_COMMIT: begin
                    commit_tag <= value[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // the set of the last commit, as staged when the commit was handled
    wire commit_write = write_accepted & (address == ADDRESS_COMMIT);

    always @(posedge clk) begin
        if (commit_write)
            commit_set <= {value[7:0], roots_high, roots_low, threshold, window_cs_size, sweep_roots, sweep_two_occasions, sweep_repeats};
    end

    // a commit in the cycle the snapshot is taken stays pending

    always @(posedge clk) begin
        if (rst)
            commit_pending <= 1'b0;
        else if (commit_write)
            commit_pending <= 1'b1;
        else if (snapshot_load)
            commit_pending <= 1'b0;
    end

    // two output stages for the fixed latency
    reg        reply_valid;
    reg [47:0] reply;

    always @(posedge clk) begin
        if (rst) begin
            reply_valid <= 1'b0;
            reply <= 48'd0;
            ring_out_valid <= 1'b0;
            ring_out_data <= 48'd0;
        end
        else begin
            reply_valid <= beat_valid;
            reply <= beat_valid ? outgoing : 48'd0;
            ring_out_valid <= reply_valid;
            ring_out_data <= reply;
        end
    end

endmodule
