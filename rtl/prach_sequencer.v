module prach_sequencer (
    input  wire         clk,
    input  wire         rst,

    input  wire         queue_push,
    input  wire         queue_correlate,
    input  wire         queue_bank,
    input  wire         queue_write_only,
    input  wire         queue_select,
    input  wire [2:0]   queue_beam,
    input  wire         queue_finish,
    input  wire         queue_clear,
    input  wire         queue_slot,
    output reg          queue_space,

    input  wire [103:0] slot_config_0,
    input  wire [103:0] slot_config_1,
    output reg          slot_release,
    output reg          slot_release_slot,
    output reg          cleared,

    output reg          job_valid,
    input  wire         job_ready,
    output reg          job_bank,
    output reg  [1:0]   job_group,
    output reg  [2:0]   job_slot,
    output reg  [7:0]   job_root,
    output reg          job_write_only,
    output reg          job_last,

    input  wire         bank_release,
    input  wire         bank_release_bank,
    output reg          bank_free,
    output reg          bank_free_bank,

    input  wire         correlation_done,
    input  wire         correlation_done_last,
    input  wire         pipeline_idle,

    output reg          profile_to_selector,
    output reg          select_start,
    output reg  [2:0]   select_beam,
    output reg          select_two_occasions,
    output reg  [2:0]   select_roots,
    output reg  [7:0]   select_cs_size,
    output reg  [15:0]  select_threshold,
    input  wire         select_done,

    output reg          report_start,
    output reg          clear_start,
    output reg  [7:0]   report_tag,
    output reg          report_two_occasions,
    input  wire         report_done,
    input  wire         clear_done,

    input  wire         sweep_abandoned,
    output reg  [7:0]   sweeps,
    output reg  [7:0]   abandoned,
    output reg  [31:0]  correlations,
    output reg  [31:0]  correlation_cycles,
    output reg  [31:0]  correlation_gaps
);

    localparam [2:0] STATE_RESET_CLEAR = 3'd0;
    localparam [2:0] STATE_RESET_WAIT  = 3'd1;
    localparam [2:0] STATE_IDLE        = 3'd2;
    localparam [2:0] STATE_CORRELATE   = 3'd3;
    localparam [2:0] STATE_SELECT_WAIT = 3'd4;
    localparam [2:0] STATE_SELECT_RUN  = 3'd5;
    localparam [2:0] STATE_FINISH      = 3'd6;
    localparam [2:0] STATE_FINISH_WAIT = 3'd7;

    reg reset;

    always @(posedge clk) begin
        reset <= rst;
    end

    // job queue
    reg [9:0] queue [0:7];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] count;
    reg [2:0] state;

    wire [9:0] head = queue[read_pointer];
    wire       head_valid = count != 4'd0;
    wire       pop = (state == STATE_IDLE) & head_valid;
    wire [3:0] count_next = count + {3'd0, queue_push} - {3'd0, pop};

    always @(posedge clk) begin
        if (queue_push)
            queue[write_pointer] <= {queue_slot, queue_clear, queue_finish, queue_beam, queue_select, queue_write_only, queue_bank, queue_correlate};
    end

    // room is kept for one entry in flight from the ingest
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            queue_space <= 1'b0;
        end
        else begin
            if (queue_push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            count <= count_next;
            queue_space <= count_next <= 4'd6;
        end
    end

    // current job
    reg         entry_bank;
    reg         entry_write_only;
    reg         entry_select;
    reg  [2:0]  entry_beam;
    reg         entry_finish;
    reg         entry_clear;
    reg         entry_slot;
    reg  [103:4] entry_config;

    wire         entry_two_occasions = entry_config[4];
    wire [2:0]   entry_roots = entry_config[7:5];
    wire [63:0]  entry_root_indices = entry_config[95:32];

    reg         occasion;
    reg         polarization;
    reg  [2:0]  root_slot;
    reg  [5:0]  outstanding;

    wire job_accepted = job_valid & job_ready;
    wire last_root = root_slot == entry_roots;
    wire last_job = last_root & polarization & (occasion == entry_two_occasions);

    always @(posedge clk) begin
        if (pop) begin
            entry_bank <= head[1];
            entry_write_only <= head[2];
            entry_select <= head[3];
            entry_beam <= head[6:4];
            entry_finish <= head[7];
            entry_clear <= head[8];
            entry_slot <= head[9];
            entry_config <= head[9] ? slot_config_1[103:4] : slot_config_0[103:4];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_RESET_CLEAR;
            cleared <= 1'b0;
            job_valid <= 1'b0;
            profile_to_selector <= 1'b0;
            select_start <= 1'b0;
            report_start <= 1'b0;
            clear_start <= 1'b0;
            slot_release <= 1'b0;
            occasion <= 1'b0;
            polarization <= 1'b0;
            root_slot <= 3'd0;
        end
        else begin
            select_start <= 1'b0;
            report_start <= 1'b0;
            clear_start <= 1'b0;
            slot_release <= 1'b0;
            case (state)
                STATE_RESET_CLEAR: begin
                    clear_start <= 1'b1;
                    state <= STATE_RESET_WAIT;
                end
                STATE_RESET_WAIT: begin
                    if (clear_done) begin
                        cleared <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    occasion <= 1'b0;
                    polarization <= 1'b0;
                    root_slot <= 3'd0;
                    if (head_valid) begin
                        if (head[0])
                            state <= STATE_CORRELATE;
                        else if (head[3])
                            state <= STATE_SELECT_WAIT;
                        else
                            state <= STATE_FINISH;
                    end
                end
                STATE_CORRELATE: begin
                    if (!job_valid) begin
                        job_valid <= 1'b1;
                    end
                    else if (job_ready) begin
                        job_valid <= 1'b0;
                        if (last_job) begin
                            if (entry_select)
                                state <= STATE_SELECT_WAIT;
                            else if (entry_finish)
                                state <= STATE_FINISH;
                            else
                                state <= STATE_IDLE;
                        end
                        else if (last_root) begin
                            root_slot <= 3'd0;
                            if (polarization) begin
                                polarization <= 1'b0;
                                occasion <= 1'b1;
                            end
                            else begin
                                polarization <= 1'b1;
                            end
                        end
                        else begin
                            root_slot <= root_slot + 3'd1;
                        end
                    end
                end
                STATE_SELECT_WAIT: begin
                    if (outstanding == 6'd0 && pipeline_idle) begin
                        select_start <= 1'b1;
                        profile_to_selector <= 1'b1;
                        state <= STATE_SELECT_RUN;
                    end
                end
                STATE_SELECT_RUN: begin
                    if (select_done) begin
                        profile_to_selector <= 1'b0;
                        state <= entry_finish ? STATE_FINISH : STATE_IDLE;
                    end
                end
                STATE_FINISH: begin
                    report_start <= ~entry_clear;
                    clear_start <= entry_clear;
                    state <= STATE_FINISH_WAIT;
                end
                default: begin
                    if (report_done || clear_done) begin
                        slot_release <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // job payload, loaded while no job is offered
    always @(posedge clk) begin
        if (!job_valid) begin
            job_bank <= entry_bank;
            job_group <= {occasion, polarization};
            job_slot <= root_slot;
            job_root <= entry_root_indices[root_slot * 8 +: 8];
            job_write_only <= entry_write_only & ~polarization;
            job_last <= last_job;
        end
    end

    // job parameters
    always @(posedge clk) begin
        slot_release_slot <= entry_slot;
        select_beam <= entry_beam;
        select_two_occasions <= entry_two_occasions;
        select_roots <= entry_roots;
        select_cs_size <= entry_config[15:8];
        select_threshold <= entry_config[31:16];
        report_tag <= entry_config[103:96];
        report_two_occasions <= entry_two_occasions;
    end

    // correlations issued and not yet written
    always @(posedge clk) begin
        if (reset)
            outstanding <= 6'd0;
        else
            outstanding <= outstanding + {5'd0, job_accepted} - {5'd0, correlation_done};
    end

    always @(posedge clk) begin
        if (reset) begin
            bank_free <= 1'b0;
            bank_free_bank <= 1'b0;
        end
        else begin
            bank_free <= bank_release;
            bank_free_bank <= bank_release_bank;
        end
    end

    // status counters
    reg [15:0] since_done;
    reg        within_repeat;
    reg        gap_valid;
    reg [15:0] gap_length;

    always @(posedge clk) begin
        if (reset) begin
            sweeps <= 8'd0;
            abandoned <= 8'd0;
            correlations <= 32'd0;
            correlation_cycles <= 32'd0;
            correlation_gaps <= 32'd0;
            since_done <= 16'd0;
            within_repeat <= 1'b0;
            gap_valid <= 1'b0;
            gap_length <= 16'd0;
        end
        else begin
            if (state == STATE_FINISH_WAIT && report_done)
                sweeps <= sweeps + 8'd1;
            if (sweep_abandoned)
                abandoned <= abandoned + 8'd1;
            gap_valid <= correlation_done & within_repeat;
            gap_length <= since_done;
            if (correlation_done) begin
                correlations <= correlations + 32'd1;
                within_repeat <= ~correlation_done_last;
                since_done <= 16'd1;
            end
            else if (!(&since_done)) begin
                since_done <= since_done + 16'd1;
            end
            if (gap_valid) begin
                correlation_cycles <= correlation_cycles + {16'd0, gap_length};
                correlation_gaps <= correlation_gaps + 32'd1;
            end
        end
    end

endmodule
