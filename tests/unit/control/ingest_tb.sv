`timescale 1ns/1ps

module ingest_tb;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg          rst = 1'b1;
    reg          sc_valid = 1'b0;
    wire         sc_ready;
    reg  [31:0]  sc_data = 32'd0;
    reg          sc_occasion = 1'b0;
    reg          sc_polarization = 1'b0;
    reg  [3:0]   sc_repeat = 4'd0;
    reg  [2:0]   sc_beam = 3'd0;
    reg          running = 1'b0;
    reg  [103:0] config_word = 104'd0;

    wire         bank_ce [0:1];
    wire         bank_we [0:1];
    wire [7:0]   bank_addr [0:1];
    wire [127:0] bank_wdata [0:1];
    reg          bank_free = 1'b0;
    reg          bank_free_bank = 1'b0;
    wire         queue_push;
    wire         queue_correlate;
    wire         queue_bank;
    wire         queue_write_only;
    wire         queue_select;
    wire [2:0]   queue_beam;
    wire         queue_finish;
    wire         queue_clear;
    wire         queue_slot;
    reg          queue_space = 1'b1;
    reg          slot_release = 1'b0;
    reg          slot_release_slot = 1'b0;
    wire [103:0] slot_config [0:1];
    wire         sweep_abandoned;

    prach_ingest u_ingest (
        .clk(clk),
        .rst(rst),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_data(sc_data),
        .sc_occasion(sc_occasion),
        .sc_polarization(sc_polarization),
        .sc_repeat(sc_repeat),
        .sc_beam(sc_beam),
        .config_valid(running),
        .config_word(config_word),
        .cleared(running),
        .bank_ce_0(bank_ce[0]),
        .bank_we_0(bank_we[0]),
        .bank_addr_0(bank_addr[0]),
        .bank_wdata_0(bank_wdata[0]),
        .bank_ce_1(bank_ce[1]),
        .bank_we_1(bank_we[1]),
        .bank_addr_1(bank_addr[1]),
        .bank_wdata_1(bank_wdata[1]),
        .bank_free(bank_free),
        .bank_free_bank(bank_free_bank),
        .queue_push(queue_push),
        .queue_correlate(queue_correlate),
        .queue_bank(queue_bank),
        .queue_write_only(queue_write_only),
        .queue_select(queue_select),
        .queue_beam(queue_beam),
        .queue_finish(queue_finish),
        .queue_clear(queue_clear),
        .queue_slot(queue_slot),
        .queue_space(queue_space),
        .slot_release(slot_release),
        .slot_release_slot(slot_release_slot),
        .slot_config_0(slot_config[0]),
        .slot_config_1(slot_config[1]),
        .sweep_abandoned(sweep_abandoned)
    );

    wire [127:0] bank_rdata [0:1];

    prach_sram_256x128 u_bank_0 (
        .clk(clk),
        .ce(bank_ce[0]),
        .we(bank_we[0]),
        .addr(bank_addr[0]),
        .wdata(bank_wdata[0]),
        .rdata(bank_rdata[0])
    );

    prach_sram_256x128 u_bank_1 (
        .clk(clk),
        .ce(bank_ce[1]),
        .we(bank_we[1]),
        .addr(bank_addr[1]),
        .wdata(bank_wdata[1]),
        .rdata(bank_rdata[1])
    );

    int errors = 0;

    task automatic fail(input string message);
        if (errors < 20)
            $display("%t: %s", $realtime, message);
        errors++;
    endtask

    // stimulus: one beat is {data, repeat, occasion, polarization, beam}
    typedef struct packed {
        logic [31:0] data;
        logic [3:0]  repeat_number;
        logic        occasion;
        logic        polarization;
        logic [2:0]  beam;
        logic        config_change;
        logic [103:0] config_value;
    } beat_t;

    beat_t beats [$];

    function automatic [103:0] random_config(input int repeats, input int occasions);
        reg [103:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};
        value[3:0] = 4'(repeats - 1);
        value[4] = occasions == 2;
        return value;
    endfunction

    task automatic add_beat(input [3:0] repeat_number, input occasion, input polarization, input [2:0] beam);
        beat_t b;
        b.data = $urandom;
        b.repeat_number = repeat_number;
        b.occasion = occasion;
        b.polarization = polarization;
        b.beam = beam;
        b.config_change = 1'b0;
        b.config_value = '0;
        beats.push_back(b);
    endtask

    task automatic add_sweep(input int repeats, input int occasions, input int fault);
        reg [2:0] beam;
        int cut_repeat;
        int cut_group;
        int cut_position;
        beat_t marker;
        marker = '0;
        marker.config_change = 1'b1;
        marker.config_value = random_config(repeats, occasions);
        beats.push_back(marker);
        beam = $urandom;
        cut_repeat = $urandom_range(0, repeats - 1);
        cut_group = $urandom_range(0, 2 * occasions - 1);
        cut_position = $urandom_range(0, 138);
        for (int r = 0; r < repeats; r++) begin
            if (r > 0 && $urandom_range(0, 2) == 0)
                beam = $urandom;
            if (fault == 1 && r == cut_repeat)
                break;
            for (int g = 0; g < 2 * occasions; g++) begin
                for (int k = 0; k < 139; k++) begin
                    if (fault == 2 && r == cut_repeat && g == cut_group && k == cut_position)
                        continue;
                    if (fault == 3 && r == cut_repeat && g == cut_group && k == cut_position)
                        add_beat(4'(r), g >= 2, g[0], beam ^ 3'd1);
                    else if (fault == 4 && r == cut_repeat && g == cut_group && k == cut_position)
                        add_beat(4'd0, 1'b0, 1'b0, beam);
                    else
                        add_beat(4'(r), g >= 2, g[0], beam);
                end
            end
        end
    endtask

    task automatic add_garbage(input int count);
        for (int n = 0; n < count; n++)
            add_beat($urandom, $urandom, $urandom, $urandom);
    endtask

    // reference model of the beat stream
    typedef struct packed {
        logic        correlate;
        logic        write_only;
        logic        select;
        logic [2:0]  beam;
        logic        finish;
        logic        clear;
        logic [103:0] config_value;
    } entry_t;

    entry_t      expected_entries [$];
    reg [127:0]  expected_words [$][$];
    int          expected_abandoned = 0;

    reg          model_active = 1'b0;
    reg          model_discarding = 1'b0;
    reg          model_previous_known = 1'b0;
    reg [8:0]    model_previous = 9'd0;
    reg [103:0]  model_config;
    reg [103:0]  model_sweep_config;
    int          model_repeat;
    int          model_group;
    int          model_position;
    reg [2:0]    model_beam;
    reg          model_kept;
    reg          model_write_only;
    reg          model_interval_kept;
    reg [127:0]  model_words [$];
    reg [127:0]  model_word;

    task automatic model_start(input [2:0] beam);
        model_active = 1'b1;
        model_discarding = 1'b0;
        model_sweep_config = model_config;
        model_repeat = 0;
        model_group = 0;
        model_position = 0;
        model_beam = beam;
        model_kept = 1'b0;
        model_interval_kept = 1'b0;
    endtask

    task automatic model_push(input correlate, input select, input finish, input clear);
        entry_t e;
        e.correlate = correlate;
        e.write_only = model_write_only;
        e.select = select;
        e.beam = model_beam;
        e.finish = finish;
        e.clear = clear;
        e.config_value = model_sweep_config;
        expected_entries.push_back(e);
        if (correlate)
            expected_words.push_back(model_words);
    endtask

    task automatic model_beat(input beat_t b);
        reg [8:0] tags;
        reg group_start;
        reg first;
        int occasions;
        reg mismatch;
        tags = {b.repeat_number, b.occasion, b.polarization, b.beam};
        group_start = !model_previous_known || tags != model_previous;
        model_previous_known = 1'b1;
        model_previous = tags;
        first = b.repeat_number == 0 && !b.occasion && !b.polarization;
        if (!model_active) begin
            if (first && (group_start || !model_discarding)) begin
                model_start(b.beam);
            end
            else begin
                model_discarding = 1'b1;
                return;
            end
        end
        else begin
            mismatch = b.repeat_number != model_repeat || b.occasion != (model_group >= 2) || b.polarization != model_group[0];
            if (!(model_repeat > 0 && model_group == 0 && model_position == 0) && b.beam != model_beam)
                mismatch = 1'b1;
            if (mismatch) begin
                model_active = 1'b0;
                expected_abandoned++;
                model_push(1'b0, 1'b0, 1'b1, 1'b1);
                if (first) begin
                    model_start(b.beam);
                end
                else begin
                    model_discarding = 1'b1;
                    return;
                end
            end
        end

        // take the beat
        occasions = model_sweep_config[4] ? 2 : 1;
        if (model_repeat > 0 && model_group == 0 && model_position == 0) begin
            if (b.beam == model_beam) begin
                model_kept = 1'b1;
                model_write_only = !model_interval_kept;
                model_words.delete();
            end
            else begin
                model_kept = 1'b0;
                if (model_interval_kept)
                    model_push(1'b0, 1'b1, 1'b0, 1'b0);
                model_interval_kept = 1'b0;
                model_beam = b.beam;
            end
        end
        if (model_kept) begin
            model_word[model_position % 4 * 32 +: 32] = b.data;
            if (model_position % 4 == 3)
                model_words.push_back(model_word);
            if (model_position == 138) begin
                model_word[127:96] = 32'd0;
                model_words.push_back(model_word);
            end
        end
        model_position++;
        if (model_position < 139)
            return;
        model_position = 0;
        model_group++;
        if (model_group < 2 * occasions)
            return;
        model_group = 0;
        if (model_kept || model_repeat == model_sweep_config[3:0])
            model_push(model_kept, model_repeat == model_sweep_config[3:0] && (model_interval_kept || model_kept),
                       model_repeat == model_sweep_config[3:0], 1'b0);
        if (model_kept)
            model_interval_kept = 1'b1;
        model_kept = 1'b0;
        if (model_repeat == model_sweep_config[3:0])
            model_active = 1'b0;
        else
            model_repeat++;
    endtask

    // behavioral sequencer: takes entries in order, hands banks and slots
    // back after random delays
    entry_t   received [$];
    reg       received_bank [$];
    reg       received_slot [$];
    int       entries_checked = 0;
    int       abandoned_seen = 0;
    reg       space_before = 1'b1;
    int       hold_scale = 1;

    always @(posedge clk) begin
        space_before <= queue_space;
        if (sweep_abandoned)
            abandoned_seen++;
        if (queue_push) begin
            entry_t e;
            if (!space_before)
                fail("entry pushed without queue space");
            e.correlate = queue_correlate;
            e.write_only = queue_write_only;
            e.select = queue_select;
            e.beam = queue_beam;
            e.finish = queue_finish;
            e.clear = queue_clear;
            e.config_value = slot_config[queue_slot];
            received.push_back(e);
            received_bank.push_back(queue_bank);
            received_slot.push_back(queue_slot);
        end
    end

    task automatic check_entry(input entry_t got, input bank, input int index);
        entry_t want;
        reg [127:0] words [$];
        if (expected_entries.size() == 0) begin
            fail("entry with none expected");
            return;
        end
        want = expected_entries.pop_front();
        if (got.correlate !== want.correlate || got.select !== want.select || got.finish !== want.finish || got.clear !== want.clear
            || (want.correlate && got.write_only !== want.write_only) || ((want.select || want.correlate) && got.beam !== want.beam))
            fail($sformatf("entry %0d: got c%0d w%0d s%0d b%0d f%0d x%0d, expected c%0d w%0d s%0d b%0d f%0d x%0d", index,
                 got.correlate, got.write_only, got.select, got.beam, got.finish, got.clear,
                 want.correlate, want.write_only, want.select, want.beam, want.finish, want.clear));
        if ((want.select || want.finish && !want.clear) && got.config_value !== want.config_value)
            fail($sformatf("entry %0d: slot holds %h, expected %h", index, got.config_value, want.config_value));
        if (want.correlate) begin
            words = expected_words.pop_front();
            for (int w = 0; w < words.size(); w++) begin
                reg [127:0] stored;
                stored = bank ? u_bank_1.u_macro.memory[w] : u_bank_0.u_macro.memory[w];
                if (stored !== words[w])
                    fail($sformatf("entry %0d: bank %0d word %0d is %h, expected %h", index, bank, w, stored, words[w]));
            end
        end
        entries_checked++;
    endtask

    initial begin : sequencer
        entry_t e;
        reg bank;
        reg slot;
        forever begin
            @(negedge clk);
            if (received.size() != 0) begin
                e = received.pop_front();
                bank = received_bank.pop_front();
                slot = received_slot.pop_front();
                check_entry(e, bank, entries_checked);
                if (e.correlate) begin
                    repeat ($urandom_range(0, 300 * hold_scale)) @(negedge clk);
                    bank_free <= 1'b1;
                    bank_free_bank <= bank;
                    @(negedge clk);
                    bank_free <= 1'b0;
                end
                if (e.select)
                    repeat ($urandom_range(0, 100 * hold_scale)) @(negedge clk);
                if (e.finish) begin
                    repeat ($urandom_range(0, 200 * hold_scale)) @(negedge clk);
                    slot_release <= 1'b1;
                    slot_release_slot <= slot;
                    @(negedge clk);
                    slot_release <= 1'b0;
                end
            end
        end
    end

    always @(negedge clk)
        queue_space <= $urandom_range(0, 9) != 0;

    // source: offers beats with random gaps, holds them until taken
    reg transferred = 1'b0;

    always @(posedge clk)
        transferred <= sc_valid & sc_ready;

    task automatic send_all();
        beat_t b;
        while (beats.size() != 0) begin
            b = beats.pop_front();
            if (b.config_change) begin
                sc_valid <= 1'b0;
                while (u_ingest.count != 0 || u_ingest.in_valid)
                    @(negedge clk);
                repeat (2) @(negedge clk);
                config_word <= b.config_value;
                model_config = b.config_value;
                @(negedge clk);
                continue;
            end
            model_beat(b);
            sc_valid <= 1'b1;
            sc_data <= b.data;
            sc_repeat <= b.repeat_number;
            sc_occasion <= b.occasion;
            sc_polarization <= b.polarization;
            sc_beam <= b.beam;
            @(negedge clk);
            while (!transferred)
                @(negedge clk);
            sc_valid <= 1'b0;
            sc_data <= $urandom;
            sc_repeat <= $urandom;
            if ($urandom_range(0, 7) == 0)
                repeat ($urandom_range(1, 4)) @(negedge clk);
        end
        sc_valid <= 1'b0;
    endtask

    task automatic drain();
        int cycles;
        cycles = 0;
        while ((expected_entries.size() != 0 || received.size() != 0) && cycles < 100000) begin
            @(negedge clk);
            cycles++;
        end
        repeat (400 * hold_scale + 100) @(negedge clk);
    endtask

    initial begin
        repeat (10) @(negedge clk);
        rst <= 1'b0;
        repeat (20) @(negedge clk);
        if (sc_ready !== 1'b0)
            fail("sc_ready high before the core is running");
        running <= 1'b1;
        @(negedge clk);

        // clean sweeps of every shape
        for (int n = 0; n < 12; n++)
            add_sweep($urandom_range(1, 6), $urandom_range(1, 2), 0);
        send_all();
        drain();

        // tag errors of each kind, resync and garbage
        for (int n = 0; n < 40; n++) begin
            add_sweep($urandom_range(1, 5), $urandom_range(1, 2), $urandom_range(0, 4));
            if ($urandom_range(0, 3) == 0)
                add_garbage($urandom_range(1, 300));
        end
        send_all();
        drain();

        // long hand-back delays fill the input buffer
        hold_scale = 20;
        for (int n = 0; n < 6; n++)
            add_sweep($urandom_range(2, 5), 2, $urandom_range(0, 1) * 4);
        send_all();
        drain();

        if (expected_entries.size() != 0)
            fail($sformatf("%0d expected entries never came", expected_entries.size()));
        if (abandoned_seen != expected_abandoned)
            fail($sformatf("%0d sweeps abandoned, expected %0d", abandoned_seen, expected_abandoned));
        $display("%0d entries checked, %0d abandoned, %0d errors", entries_checked, abandoned_seen, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #50000000;
        $display("watchdog");
        $display("FAIL");
        $finish;
    end

endmodule
