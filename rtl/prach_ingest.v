module prach_ingest (
    input  wire         clk,
    input  wire         rst,

    input  wire         sc_valid,
    output reg          sc_ready,
    input  wire [31:0]  sc_data,
    input  wire         sc_occasion,
    input  wire         sc_polarization,
    input  wire [3:0]   sc_repeat,
    input  wire [2:0]   sc_beam,

    input  wire         config_valid,
    input  wire [103:0] config_word,
    input  wire         config_load,
    output wire         config_hold,
    input  wire         cleared,

    output wire         bank_ce_0,
    output wire         bank_we_0,
    output wire [7:0]   bank_addr_0,
    output wire [127:0] bank_wdata_0,
    output wire         bank_ce_1,
    output wire         bank_we_1,
    output wire [7:0]   bank_addr_1,
    output wire [127:0] bank_wdata_1,

    input  wire         bank_free,
    input  wire         bank_free_bank,

    output reg          queue_push,
    output reg          queue_correlate,
    output reg          queue_bank,
    output reg          queue_write_only,
    output reg          queue_select,
    output reg  [2:0]   queue_beam,
    output reg          queue_finish,
    output reg          queue_clear,
    output reg          queue_slot,
    input  wire         queue_space,

    input  wire         slot_release,
    input  wire         slot_release_slot,
    output reg  [103:0] slot_config_0,
    output reg  [103:0] slot_config_1,

    output reg          sweep_abandoned
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_ACTIVE  = 2'd1;
    localparam [1:0] MODE_DISCARD = 2'd2;

    reg reset;

    always @(posedge clk) begin
        reset <= rst;
    end

    // input register
    reg        in_valid;
    reg [31:0] in_data;
    reg [8:0]  in_tags;

    wire port_take = sc_valid & sc_ready & ~rst;

    always @(posedge clk) begin
        if (reset)
            in_valid <= 1'b0;
        else
            in_valid <= port_take;
        in_data <= sc_data;
        in_tags <= {sc_repeat, sc_occasion, sc_polarization, sc_beam};
    end

    wire in_first = in_tags[8:3] == 6'd0;

    // input buffer
    reg [41:0] buffer [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;
    reg        pop;

    wire [41:0] head = buffer[read_pointer];
    wire        head_valid = count != 3'd0;
    wire [31:0] head_data = head[31:0];
    wire [2:0]  head_beam = head[34:32];
    wire        head_polarization = head[35];
    wire        head_occasion = head[36];
    wire [3:0]  head_repeat = head[40:37];
    wire        head_first = head[41];

    always @(posedge clk) begin
        if (in_valid)
            buffer[write_pointer] <= {in_first, in_tags, in_data};
    end

    wire [2:0] fill = count + {2'd0, in_valid} + {2'd0, sc_ready};
    wire [2:0] held = count + {2'd0, in_valid} - {2'd0, pop} + {2'd0, port_take};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            sc_ready <= 1'b0;
        end
        else begin
            if (in_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, in_valid} - {2'd0, pop};
            sc_ready <= config_valid & cleared & (fill <= 3'd3);
        end
    end

    // configuration of the buffered beats
    // a sweep uses the configuration held at the port edge that took its first
    // beat. beats taken before the last load are counted from the head, and the
    // next load waits until they have left, so one earlier copy is enough.
    reg [103:0] config_previous;
    reg [2:0]   previous_beats;

    always @(posedge clk) begin
        if (config_load)
            config_previous <= config_word;
    end

    always @(posedge clk) begin
        if (reset)
            previous_beats <= 3'd0;
        else if (config_load)
            previous_beats <= held;
        else if (pop && previous_beats != 3'd0)
            previous_beats <= previous_beats - 3'd1;
    end

    assign config_hold = previous_beats != 3'd0;

    wire [103:0] head_config = config_hold ? config_previous : config_word;

    // sweep state
    reg [1:0]  mode;
    reg [3:0]  expected_repeat;
    reg        expected_occasion;
    reg        expected_polarization;
    reg [7:0]  subcarrier;
    reg        subcarrier_last;
    reg        repeat_start;
    reg [2:0]  beam;
    reg        repeat_kept;
    reg        repeat_bank;
    reg        repeat_write_only;
    reg        interval_kept;
    reg        sweep_slot;
    reg [3:0]  sweep_last_repeat;
    reg        sweep_two_occasions;
    reg [1:0]  bank_busy;
    reg [1:0]  slot_busy;
    reg [7:0]  word;
    reg [95:0] pack;

    wire tags_match = (head_repeat == expected_repeat) & (head_occasion == expected_occasion) & (head_polarization == expected_polarization) & (repeat_start | (head_beam == beam));
    wire beam_same = head_beam == beam;
    wire last_group = expected_polarization & (expected_occasion == sweep_two_occasions);
    wire last_repeat = expected_repeat == sweep_last_repeat;
    wire repeat_end = subcarrier_last & last_group;
    wire kept_start = repeat_start & beam_same;
    wire prefix_start = repeat_start & ~beam_same;
    wire end_push = repeat_end & (repeat_kept | last_repeat);
    wire select_push = prefix_start & interval_kept;
    wire bank_available = ~&bank_busy;
    wire slot_available = ~&slot_busy;
    wire free_bank = bank_busy[0];
    wire free_slot = slot_busy[0];
    wire target_bank = kept_start ? free_bank : repeat_bank;
    wire stall = ((end_push | select_push) & ~queue_space) | (kept_start & ~bank_available);

    reg start_sweep;
    reg enter_discard;
    reg leave_discard;
    reg abandon;
    reg take;

    always @(*) begin
        pop = 1'b0;
        start_sweep = 1'b0;
        enter_discard = 1'b0;
        leave_discard = 1'b0;
        abandon = 1'b0;
        take = 1'b0;
        if (head_valid) begin
            case (mode)
                MODE_IDLE: begin
                    if (!head_first) begin
                        enter_discard = 1'b1;
                        pop = 1'b1;
                    end
                    else if (slot_available) begin
                        start_sweep = 1'b1;
                        pop = 1'b1;
                    end
                end
                // discarding begins on a beat that is not tagged repeat 0,
                // occasion 0 and polarization 0, so the first such beat
                // after it is always a group start
                MODE_DISCARD: begin
                    if (head_first)
                        leave_discard = 1'b1;
                    else
                        pop = 1'b1;
                end
                default: begin
                    if (!tags_match) begin
                        abandon = queue_space;
                    end
                    else if (!stall) begin
                        take = 1'b1;
                        pop = 1'b1;
                    end
                end
            endcase
        end
    end

    wire writing = take & (kept_start | repeat_kept);
    wire word_done = (subcarrier[1:0] == 2'd3) | subcarrier_last;

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_IDLE;
            expected_repeat <= 4'd0;
            expected_occasion <= 1'b0;
            expected_polarization <= 1'b0;
            subcarrier <= 8'd0;
            subcarrier_last <= 1'b0;
            repeat_start <= 1'b0;
            repeat_kept <= 1'b0;
            interval_kept <= 1'b0;
        end
        else if (start_sweep) begin
            mode <= MODE_ACTIVE;
            expected_repeat <= 4'd0;
            expected_occasion <= 1'b0;
            expected_polarization <= 1'b0;
            subcarrier <= 8'd1;
            subcarrier_last <= 1'b0;
            repeat_start <= 1'b0;
            repeat_kept <= 1'b0;
            interval_kept <= 1'b0;
        end
        else if (enter_discard) begin
            mode <= MODE_DISCARD;
        end
        else if (leave_discard) begin
            mode <= MODE_IDLE;
        end
        else if (abandon) begin
            mode <= MODE_IDLE;
            repeat_kept <= 1'b0;
        end
        else if (take) begin
            if (kept_start)
                repeat_kept <= 1'b1;
            if (prefix_start)
                interval_kept <= 1'b0;
            if (repeat_start)
                repeat_start <= 1'b0;
            if (subcarrier_last) begin
                subcarrier <= 8'd0;
                subcarrier_last <= 1'b0;
                if (!expected_polarization) begin
                    expected_polarization <= 1'b1;
                end
                else if (!last_group) begin
                    expected_occasion <= 1'b1;
                    expected_polarization <= 1'b0;
                end
                else begin
                    expected_occasion <= 1'b0;
                    expected_polarization <= 1'b0;
                    repeat_kept <= 1'b0;
                    if (repeat_kept)
                        interval_kept <= 1'b1;
                    if (last_repeat)
                        mode <= MODE_IDLE;
                    else begin
                        expected_repeat <= expected_repeat + 4'd1;
                        repeat_start <= 1'b1;
                    end
                end
            end
            else begin
                subcarrier <= subcarrier + 8'd1;
                subcarrier_last <= subcarrier == 8'd137;
            end
        end
    end

    // sweep and repeat attributes
    always @(posedge clk) begin
        if (start_sweep) begin
            sweep_slot <= free_slot;
            sweep_last_repeat <= head_config[3:0];
            sweep_two_occasions <= head_config[4];
            beam <= head_beam;
        end
        else if (take && repeat_start) begin
            beam <= head_beam;
        end
        if (take && kept_start) begin
            repeat_bank <= free_bank;
            repeat_write_only <= ~interval_kept;
        end
    end

    always @(posedge clk) begin
        if (start_sweep && !free_slot)
            slot_config_0 <= head_config;
        if (start_sweep && free_slot)
            slot_config_1 <= head_config;
    end

    // bank and slot ownership
    wire [1:0] bank_set;
    wire [1:0] bank_clear;
    wire [1:0] slot_set;
    wire [1:0] slot_clear;

    assign bank_set[0] = take & kept_start & ~free_bank;
    assign bank_set[1] = take & kept_start & free_bank;
    assign bank_clear[0] = (bank_free & ~bank_free_bank) | (abandon & repeat_kept & ~repeat_bank);
    assign bank_clear[1] = (bank_free & bank_free_bank) | (abandon & repeat_kept & repeat_bank);
    assign slot_set[0] = start_sweep & ~free_slot;
    assign slot_set[1] = start_sweep & free_slot;
    assign slot_clear[0] = slot_release & ~slot_release_slot;
    assign slot_clear[1] = slot_release & slot_release_slot;

    always @(posedge clk) begin
        if (reset) begin
            bank_busy <= 2'b00;
            slot_busy <= 2'b00;
        end
        else begin
            bank_busy <= (bank_busy & ~bank_clear) | bank_set;
            slot_busy <= (slot_busy & ~slot_clear) | slot_set;
        end
    end

    // word packing and bank writes
    reg  [1:0]   write_enable;
    reg  [7:0]   write_address;
    reg  [127:0] write_data;

    // one enable per lane, because a variable part-select on the left-hand side
    // is written back by Yosys as a negative-offset select that simulators read differently
    wire [2:0] pack_lane;

    assign pack_lane[0] = writing & ~word_done & (subcarrier[1:0] == 2'd0);
    assign pack_lane[1] = writing & ~word_done & (subcarrier[1:0] == 2'd1);
    assign pack_lane[2] = writing & ~word_done & (subcarrier[1:0] == 2'd2);

    always @(posedge clk) begin
        if (pack_lane[0])
            pack[31:0] <= head_data;
        if (pack_lane[1])
            pack[63:32] <= head_data;
        if (pack_lane[2])
            pack[95:64] <= head_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_enable <= 2'b00;
        end
        else begin
            write_enable[0] <= writing & word_done & ~target_bank;
            write_enable[1] <= writing & word_done & target_bank;
        end
    end

    always @(posedge clk) begin
        if (take && kept_start)
            word <= 8'd0;
        else if (writing && word_done)
            word <= word + 8'd1;
        if (writing && word_done) begin
            write_address <= word;
            if (subcarrier_last)
                write_data <= {32'd0, head_data, pack[63:0]};
            else
                write_data <= {head_data, pack};
        end
    end

    assign bank_ce_0 = write_enable[0];
    assign bank_we_0 = write_enable[0];
    assign bank_addr_0 = write_address;
    assign bank_wdata_0 = write_data;
    assign bank_ce_1 = write_enable[1];
    assign bank_we_1 = write_enable[1];
    assign bank_addr_1 = write_address;
    assign bank_wdata_1 = write_data;

    // job queue entries
    always @(posedge clk) begin
        if (reset) begin
            queue_push <= 1'b0;
            sweep_abandoned <= 1'b0;
        end
        else begin
            queue_push <= abandon | (take & (end_push | select_push));
            sweep_abandoned <= abandon;
        end
    end

    always @(posedge clk) begin
        queue_slot <= sweep_slot;
        queue_bank <= repeat_bank;
        queue_write_only <= repeat_write_only;
        queue_beam <= beam;
        if (abandon) begin
            queue_correlate <= 1'b0;
            queue_select <= 1'b0;
            queue_finish <= 1'b1;
            queue_clear <= 1'b1;
        end
        else if (select_push) begin
            queue_correlate <= 1'b0;
            queue_select <= 1'b1;
            queue_finish <= 1'b0;
            queue_clear <= 1'b0;
        end
        else begin
            queue_correlate <= repeat_kept;
            queue_select <= last_repeat & (interval_kept | repeat_kept);
            queue_finish <= last_repeat;
            queue_clear <= 1'b0;
        end
    end

endmodule
