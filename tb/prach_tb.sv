`timescale 1ns/1ps

module prach_tb;

    localparam int BLOCK_WORDS = 556;
    localparam int RECORD_WORDS = 64;
    localparam int INDEX_WORDS = 64;
    localparam int MAX_RECORDS = 64;
    localparam int MAX_BLOCKS = 64;
    localparam int MAX_REPORTS = 4096;
    localparam int MAX_SENT = 1024;
    localparam int MAX_COMMITS = 512;
    localparam int REPEAT_CYCLES = 8333;
    localparam logic [31:0] NONE = 32'hFFFFFFFF;

    localparam int CUT = 1;
    localparam int FLIP = 2;
    localparam int SKIP = 3;

    localparam int PACE_FULL = 0;
    localparam int PACE_RANDOM = 1;
    localparam int PACE_REPEAT = 2;

    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCH = 2;
    localparam int READY_HELD = 3;

    // ring registers
    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] SWEEP = 8'h01;
    localparam logic [7:0] WINDOW = 8'h02;
    localparam logic [7:0] THRESHOLD = 8'h03;
    localparam logic [7:0] ROOTS_LOW = 8'h04;
    localparam logic [7:0] ROOTS_HIGH = 8'h05;
    localparam logic [7:0] COMMIT = 8'h06;
    localparam logic [7:0] STATUS = 8'h10;
    localparam logic [7:0] CORRELATIONS = 8'h11;
    localparam logic [7:0] CORRELATION_CYCLES = 8'h12;
    localparam logic [7:0] CORRELATION_GAPS = 8'h13;
    localparam logic [31:0] ID_VALUE = 32'h50524301;

    localparam logic [3:0] WRITE = 4'h1;
    localparam logic [3:0] READ = 4'h2;
    localparam logic [3:0] WRITE_REPLY = 4'h9;
    localparam logic [3:0] READ_REPLY = 4'hA;
    localparam logic [3:0] ERROR_REPLY = 4'hF;

    // ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        sc_valid = 1'b0;
    wire         sc_ready;
    logic [31:0] sc_data = '0;
    logic        sc_occasion = 1'b0;
    logic        sc_polarization = 1'b0;
    logic [3:0]  sc_repeat = '0;
    logic [2:0]  sc_beam = '0;
    wire         rpt_valid;
    logic        rpt_ready = 1'b0;
    wire  [63:0] rpt_data;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data = '0;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    prach dut (.*);

    // case data
    logic [31:0] header [0:7];
    logic [31:0] records [0:MAX_RECORDS*RECORD_WORDS-1];
    logic [31:0] index_table [0:MAX_RECORDS*INDEX_WORDS-1];
    logic [31:0] contents [0:16*8-1];
    logic [31:0] samples [0:MAX_BLOCKS*BLOCK_WORDS-1];
    logic [63:0] expected [0:MAX_REPORTS-1];

    string test = "workload";
    // the case of a run with several, named in a failure, and the one case to run alone (+case=NAME)
    string case_name = "";
    string only_case = "";
    int seed = 1;
    real clk_period = 1.0;
    real ring_period = 10.0;
    real ring_phase;
    real drive;
    real ring_drive;
    longint limit_ns;

    longint cycle = 0;
    longint ring_cycle = 0;
    bit judge = 0;
    bit ring_judge = 0;
    bit finished = 0;

    function automatic void fail(input string why);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL %s%s (test %s, %0.3f ns, clk cycle %0d, ring cycle %0d)",
                     case_name == "" ? "" : {"case ", case_name, ": "}, why, test, $realtime, cycle, ring_cycle);
            $finish;
        end
    endfunction

    function automatic logic [31:0] record_word(int r, int k);
        return records[r*RECORD_WORDS + k];
    endfunction

    function automatic logic [31:0] index_word(int r, int content, int k);
        return index_table[r*INDEX_WORDS + 4*content + k];
    endfunction

    function automatic logic [31:0] content_word(int content, int k);
        return contents[content*8 + k];
    endfunction

    // clocks

    initial begin
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    initial begin
        #(ring_phase);
        forever begin
            #(ring_period / 2.0) ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // reset monitors

    longint since_release = 1000000;
    longint ring_since_release = 1000000;
    bit ring_data_exempt = 0;

    always @(negedge rst_n) begin
        #0.001;
        if (judge && (sc_ready !== 1'b0 || rpt_valid !== 1'b0))
            fail($sformatf("sc_ready %b rpt_valid %b do not fall with rst_n", sc_ready, rpt_valid));
    end

    always @(negedge ring_rst_n) begin
        #0.001;
        if (ring_judge && ring_out_valid !== 1'b0)
            fail("ring_out_valid does not fall with ring_rst_n");
    end

    always @(posedge clk) begin
        if (!rst_n)
            since_release <= 0;
        else if (since_release < 1000000)
            since_release <= since_release + 1;
        if (judge) begin
            if (!rst_n && (sc_ready !== 1'b0 || rpt_valid !== 1'b0))
                fail($sformatf("sc_ready %b rpt_valid %b at an edge in core reset", sc_ready, rpt_valid));
            if (rst_n && since_release < 64 && sc_ready !== 1'b0)
                fail($sformatf("sc_ready high %0d cycles after core reset, before the clear pass can end", since_release));
            if (sc_ready === 1'bx || rpt_valid === 1'bx)
                fail("unknown sc_ready or rpt_valid");
        end
    end

    // core outputs are registered: nothing moves within a cycle unless rst_n falls
    logic        mid_sc_ready;
    logic        mid_rpt_valid;
    logic [63:0] mid_rpt_data;
    bit          mid_taken = 0;
    bit          core_reset_event = 0;

    always @(negedge rst_n) core_reset_event = 1;

    always @(posedge clk) begin
        if (judge && mid_taken && rst_n && !core_reset_event) begin
            if (sc_ready !== mid_sc_ready)
                fail("sc_ready changed within a cycle");
            if (rpt_valid !== mid_rpt_valid || rpt_data !== mid_rpt_data)
                fail("rpt_valid or rpt_data changed within a cycle");
        end
        mid_taken = 0;
        #(drive / 2.0);
        mid_sc_ready = sc_ready;
        mid_rpt_valid = rpt_valid;
        mid_rpt_data = rpt_data;
        mid_taken = 1;
        core_reset_event = 0;
    end

    // configuration log

    int          commit_tag [0:MAX_COMMITS-1];
    int          commit_content [0:MAX_COMMITS-1];
    realtime     commit_time [0:MAX_COMMITS-1];
    longint      commit_ring_cycle [0:MAX_COMMITS-1];
    int          commits = 0;
    int          known_commit = 0;
    int          status_floor = 0;
    int          next_tag = 1;
    logic [31:0] staged [0:6];

    function automatic int content_of_staged();
        for (int content = 0; content < header[1]; content++) begin
            bit same = 1;
            for (int k = 0; k < 5; k++)
                if (content_word(content, k) != staged[SWEEP + k])
                    same = 0;
            if (same)
                return content;
        end
        return -1;
    endfunction

    function automatic void log_commit(int tag);
        if (commits >= MAX_COMMITS)
            fail("commit log full");
        commit_tag[commits] = tag;
        commit_content[commits] = content_of_staged();
        commit_time[commits] = $realtime;
        commit_ring_cycle[commits] = ring_cycle;
        commits++;
    endfunction

    function automatic void reset_staged();
        staged[ID] = ID_VALUE;
        staged[SWEEP] = 32'h0000071B;
        staged[WINDOW] = 32'h0000001F;
        staged[THRESHOLD] = 32'h00000040;
        staged[ROOTS_LOW] = 32'h04030201;
        staged[ROOTS_HIGH] = 32'h08070605;
        staged[COMMIT] = 32'h0;
    endfunction

    // the newest commit with this tag that was written before the given time, at or after floor
    function automatic int find_commit(int tag, realtime deadline, int floor);
        for (int i = commits - 1; i >= floor; i--)
            if (commit_tag[i] == tag && commit_time[i] < deadline)
                return i;
        return -1;
    endfunction

    // ring checker

    typedef struct packed {
        logic        valid;
        logic        maybe;
        logic        status;
        logic [47:0] data;
        logic [47:0] mask;
        logic [11:0] seq;
    } ring_expect_t;

    ring_expect_t ring_pipe [0:3];
    logic [47:0]  ring_queue [$];
    logic [11:0]  ring_queue_seq [$];
    logic [47:0]  ring_reply [0:4095];
    logic [1:0]   ring_state [0:4095];
    logic [11:0]  ring_seq = 0;
    logic [11:0]  presented_seq;
    bit           ring_gaps = 0;
    logic [31:0]  last_status = 0;
    int           ring_beats_checked = 0;

    function automatic bit writable(logic [7:0] address);
        return address >= SWEEP && address <= COMMIT;
    endfunction

    function automatic bit readable(logic [7:0] address);
        return address <= COMMIT || (address >= STATUS && address <= CORRELATION_GAPS);
    endfunction

    function automatic logic [31:0] field_mask(logic [7:0] address);
        case (address)
            SWEEP: return 32'h0000071F;
            WINDOW: return 32'h000000FF;
            THRESHOLD: return 32'h0000FFFF;
            COMMIT: return 32'h000000FF;
            default: return 32'hFFFFFFFF;
        endcase
    endfunction

    // expected output for a beat taken now, applying its effect on the staged registers
    function automatic ring_expect_t ring_model(logic [47:0] beat, logic [11:0] seq, bit maybe);
        ring_expect_t e;
        logic [3:0] command = beat[47:44];
        logic [3:0] hops = beat[43:40];
        logic [7:0] address = beat[39:32];
        logic [31:0] data = beat[31:0];
        e.valid = 1;
        e.maybe = maybe;
        e.status = 0;
        e.seq = seq;
        e.mask = '1;
        if (command[3])
            e.data = beat;
        else if (hops != 0)
            e.data = {command, hops - 4'd1, address, data};
        else if (command == WRITE && writable(address)) begin
            if (maybe)
                fail("bench sent a write while the ring node may still be in reset");
            staged[address] = data & field_mask(address);
            if (address == COMMIT)
                log_commit(data[7:0]);
            e.data = {WRITE_REPLY, 4'h0, address, data};
        end
        else if (command == READ && readable(address)) begin
            e.data = {READ_REPLY, 4'h0, address, 32'h0};
            if (address <= COMMIT)
                e.data[31:0] = staged[address];
            // status copies and the transfer flags are checked by the task that reads them
            if (address == COMMIT)
                e.mask[9:8] = 2'b00;
            else if (address == STATUS) begin
                e.mask[31:0] = 32'h0000FE00;
                e.status = 1;
            end
            else if (address > STATUS)
                e.mask[31:0] = 32'h0;
        end
        else
            e.data = {ERROR_REPLY, 4'h0, address, 32'h0};
        return e;
    endfunction

    always @(negedge ring_rst_n) begin
        for (int k = 0; k < 4; k++)
            ring_pipe[k].valid = 0;
        ring_data_exempt = 1;
        reset_staged();
        if (ring_judge)
            log_commit(0);
    end

    always @(posedge ring_clk) begin
        ring_expect_t due;
        ring_expect_t next;
        due = ring_pipe[ring_cycle % 4];
        if (ring_judge && !finished) begin
            if (!ring_rst_n && ring_out_valid !== 1'b0)
                fail("ring_out_valid high at an edge in ring reset");
            if (due.valid && ring_out_valid === 1'b1 && ((ring_out_data ^ due.data) & due.mask) == 0) begin
                ring_reply[due.seq] = ring_out_data;
                ring_state[due.seq] = 1;
                ring_beats_checked++;
                // snapshots arrive in order, and the core never goes back to an older configuration
                if (due.status) begin
                    int found;
                    last_status = ring_out_data[31:0];
                    if (!ring_out_data[8] && ring_out_data[7:0] != 8'h0)
                        fail($sformatf("STATUS %h: CORE_TAG %0d while CONFIGURED is 0", ring_out_data[31:0], ring_out_data[7:0]));
                    if (ring_out_data[8]) begin
                        found = find_commit(ring_out_data[7:0], $realtime, status_floor);
                        if (found < 0)
                            fail($sformatf("STATUS %h shows a configuration older than commit %0d (tag %0d)",
                                           ring_out_data[31:0], status_floor, commit_tag[status_floor]));
                        status_floor = found;
                        if (found > known_commit)
                            known_commit = found;
                    end
                end
            end
            else if (due.valid && due.maybe && ring_out_valid === 1'b0 && ring_out_data === 48'h0)
                ring_state[due.seq] = 2;
            else if (due.valid)
                fail($sformatf("ring beat %0d: expected %h (mask %h), seen valid %b data %h",
                               due.seq, due.data, due.mask, ring_out_valid, ring_out_data));
            else if (ring_out_valid !== 1'b0)
                fail($sformatf("ring_out_valid high with no beat due, data %h", ring_out_data));
            else if (ring_out_data !== 48'h0 && !ring_data_exempt)
                fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        end
        ring_data_exempt = 0;

        next = '0;
        if (ring_judge && ring_rst_n && ring_in_valid)
            next = ring_model(ring_in_data, presented_seq, ring_since_release < 2);
        else if (ring_judge && ring_in_valid)
            ring_state[presented_seq] = 2;
        ring_pipe[(ring_cycle + 3) % 4] = next;

        if (!ring_rst_n)
            ring_since_release = 0;
        else if (ring_since_release < 1000000)
            ring_since_release++;
        ring_cycle++;
    end

    // whether the node sampled each beat while rst_n was low, and when
    bit in_core_reset [0:4095];
    realtime ring_sampled [0:4095];

    always @(posedge ring_clk)
        if (ring_in_valid) begin
            in_core_reset[presented_seq] = !rst_n;
            ring_sampled[presented_seq] = $realtime;
        end

    // ring driver
    always @(posedge ring_clk) begin
        #(ring_drive);
        if (ring_queue.size() > 0 && !(ring_gaps && $urandom_range(3) == 0)) begin
            ring_in_valid = 1;
            ring_in_data = ring_queue.pop_front();
            presented_seq = ring_queue_seq.pop_front();
        end
        else begin
            ring_in_valid = 0;
            ring_in_data = {$urandom, $urandom};
        end
    end

    task automatic ring_send(input logic [47:0] beat, output logic [11:0] seq);
        seq = ring_seq;
        ring_seq++;
        ring_state[seq] = 0;
        ring_queue.push_back(beat);
        ring_queue_seq.push_back(seq);
    endtask

    // one beat through the node: 1 answered, 2 dropped
    task automatic ring_access(input logic [3:0] command, input logic [3:0] hops, input logic [7:0] address,
                               input logic [31:0] data, output logic [47:0] reply, output int outcome);
        logic [11:0] seq;
        ring_send({command, hops, address, data}, seq);
        for (int k = 0; k < 4000 && ring_state[seq] == 0; k++)
            @(posedge ring_clk);
        outcome = ring_state[seq];
        reply = ring_reply[seq];
        if (outcome == 0)
            fail($sformatf("no ring reply to %h", {command, hops, address, data}));
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        logic [47:0] reply;
        int outcome;
        ring_access(WRITE, 4'h0, address, data, reply, outcome);
        if (outcome != 1)
            fail($sformatf("ring write to %h dropped", address));
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
        logic [47:0] reply;
        int outcome;
        ring_access(READ, 4'h0, address, 32'h0, reply, outcome);
        if (outcome != 1)
            fail($sformatf("ring read of %h dropped", address));
        data = reply[31:0];
    endtask

    // waits for the reply to a beat sent with ring_send
    task automatic ring_wait_reply(input logic [11:0] seq, output logic [31:0] data);
        for (int k = 0; k < 4000 && ring_state[seq] == 0; k++)
            @(posedge ring_clk);
        if (ring_state[seq] != 1)
            fail($sformatf("ring beat %0d got no reply", seq));
        data = ring_reply[seq][31:0];
    endtask

    task automatic wait_ring(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic wait_clk(input longint count);
        repeat (count) @(posedge clk);
    endtask

    // configuration tasks

    task automatic wait_no_pending();
        logic [31:0] value;
        for (int k = 0; k < 200; k++) begin
            ring_read(COMMIT, value);
            if (!value[8])
                return;
        end
        fail("COMMIT.PENDING never clears");
    endtask

    task automatic wait_idle_transfer();
        logic [31:0] value;
        for (int k = 0; k < 200; k++) begin
            ring_read(COMMIT, value);
            if (value[9:8] == 2'b00)
                return;
        end
        fail("COMMIT.BUSY never clears");
    endtask

    task automatic stage(input int content, input int extra);
        for (int k = 0; k < 5; k++)
            if (staged[SWEEP + k] != content_word(content, k))
                ring_write(SWEEP + k, content_word(content, k));
        // rewriting a register with its own value changes the count of writes and nothing else
        for (int k = 0; k < extra; k++)
            ring_write(WINDOW, staged[WINDOW]);
    endtask

    function automatic int new_tag();
        int tag = next_tag;
        next_tag = next_tag == 255 ? 1 : next_tag + 1;
        return tag;
    endfunction

    // queues the five configuration registers of a content and a commit, one beat at each ring edge
    task automatic queue_set(input int content, output int tag, output logic [11:0] first, output logic [11:0] last);
        for (int k = 0; k < 5; k++) begin
            ring_send({WRITE, 4'h0, 8'(SWEEP + k), content_word(content, k)}, last);
            if (k == 0)
                first = last;
        end
        tag = new_tag();
        ring_send({WRITE, 4'h0, COMMIT, 32'(tag)}, last);
    endtask

    task automatic commit_tag_now(output int tag);
        tag = next_tag;
        next_tag = next_tag == 255 ? 1 : next_tag + 1;
        ring_write(COMMIT, tag);
    endtask

    // returns at the ring edge at which the node takes the write
    task automatic commit_sampled(output int tag);
        logic [11:0] seq;
        int logged = commits;
        tag = next_tag;
        next_tag = next_tag == 255 ? 1 : next_tag + 1;
        ring_send({WRITE, 4'h0, COMMIT, 32'(tag)}, seq);
        while (commits == logged)
            @(posedge ring_clk);
    endtask

    task automatic wait_core_tag(input int tag);
        logic [31:0] value;
        for (int k = 0; k < 400; k++) begin
            ring_read(STATUS, value);
            if (value[8] && value[7:0] == tag)
                return;
        end
        fail($sformatf("STATUS.CORE_TAG never reaches %0d (last %h)", tag, value));
    endtask

    task automatic configure(input int content);
        int tag;
        wait_no_pending();
        stage(content, 0);
        commit_tag_now(tag);
        wait_core_tag(tag);
    endtask

    // source

    int     pace = PACE_FULL;
    int     hold_at_entry = -1;
    bit     source_abort = 0;
    int     sent [0:MAX_SENT-1];
    bit     sent_full [0:MAX_SENT-1];
    realtime sent_time [0:MAX_SENT-1];
    int     sent_floor [0:MAX_SENT-1];
    int     sent_tag [0:MAX_SENT-1];
    int     started = 0;
    int     entry_now = -1;
    int     entry_beats = 0;
    longint beats_taken = 0;
    longint slot_start = 0;
    longint last_progress = 0;

    longint exp_sweeps = 0;
    longint exp_abandoned = 0;
    longint exp_correlations = 0;
    longint exp_gaps = 0;

    function automatic logic [15:0] sat16(int value);
        if (value > 32767)
            return 16'h7FFF;
        if (value < -32768)
            return 16'h8000;
        return value[15:0];
    endfunction

    function automatic logic [31:0] xorshift(logic [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    int first_pending = -1;
    bit sc_took = 0;

    // tasks read sc_took after the edge, since a task that wakes on the edge may already see the new sc_ready
    always @(posedge clk) begin
        sc_took = judge && sc_valid && sc_ready;
        if (judge && sc_valid && sc_ready) begin
            beats_taken <= beats_taken + 1;
            last_progress <= cycle;
            if (first_pending >= 0) begin
                sent_time[first_pending] = $realtime;
                sent_floor[first_pending] = known_commit;
                first_pending = -1;
            end
        end
    end

    // profile terms of each beam interval
    // A count restarts only where the ingest starts a new interval or drops the sweep, to keep it at or above the
    // number of terms that the combiner adds. Each group of a kept repeat is one term of at most 2^27.
    localparam int MAX_TERMS = 30;

    int          terms_preload = 0;
    int          terms [0:1];
    bit          terms_kept = 0;
    bit          terms_started = 0;
    logic [3:0]  terms_repeat;
    logic [2:0]  terms_beam;
    logic [3:0]  terms_groups;

    always @(posedge clk) begin
        if (!rst_n)
            terms_started = 0;
        else if (judge && sc_valid && sc_ready) begin
            if (!terms_started || sc_repeat != terms_repeat || sc_beam != terms_beam) begin
                terms_kept = terms_started && sc_repeat != 0 && sc_repeat == terms_repeat + 4'd1
                             && sc_beam == terms_beam;
                if (!terms_kept) begin
                    terms[0] = terms_preload;
                    terms[1] = terms_preload;
                end
                terms_started = 1;
                terms_repeat = sc_repeat;
                terms_beam = sc_beam;
                terms_groups = '0;
            end
            if (terms_kept && !terms_groups[{sc_occasion, sc_polarization}]) begin
                terms_groups[{sc_occasion, sc_polarization}] = 1'b1;
                terms[sc_occasion]++;
                if (terms[sc_occasion] > MAX_TERMS)
                    fail($sformatf("occasion %0d takes %0d profile terms in one beam interval (repeat %0d, beam %0d), over the %0d that keep the sum below 2^32",
                                   sc_occasion, terms[sc_occasion], sc_repeat, sc_beam, MAX_TERMS));
            end
        end
    end

    task automatic idle_source();
        sc_valid = 0;
        sc_data = $urandom;
        {sc_occasion, sc_polarization, sc_repeat, sc_beam} = $urandom;
    endtask

    // returns 1 when a core reset cut the beat off
    task automatic send_beat(input logic [31:0] data, input logic occasion, input logic polarization,
                             input logic [3:0] repeat_tag, input logic [2:0] beam, output bit cut);
        cut = 0;
        if (pace == PACE_RANDOM && $urandom_range(9) < 3) begin
            int gap = $urandom_range(99) < 5 ? $urandom_range(400, 50) : $urandom_range(12, 1);
            idle_source();
            repeat (gap) @(posedge clk);
            #(drive);
        end
        sc_valid = 1;
        sc_data = data;
        sc_occasion = occasion;
        sc_polarization = polarization;
        sc_repeat = repeat_tag;
        sc_beam = beam;
        forever begin
            @(posedge clk);
            #(drive);
            if (sc_took)
                break;
            if (source_abort) begin
                cut = 1;
                break;
            end
        end
        idle_source();
    endtask

    // inputs change only at drive time after an edge, except for the first beat after a core reset,
    // which is offered as soon as rst_n rises
    bit release_now = 0;

    task automatic align();
        @(posedge clk);
        #(drive);
    endtask

    task automatic send_record(input int r, output bit cut);
        int slot;
        int occasions = record_word(r, 1);
        cut = 0;
        if (!release_now)
            align();
        release_now = 0;
        slot = started;
        if (slot >= MAX_SENT)
            fail("too many records sent");
        sent[slot] = r;
        sent_full[slot] = 0;
        for (int e = 0; e < record_word(r, 0) && !cut; e++) begin
            logic [31:0] a = record_word(r, 8 + 3*e);
            logic [31:0] x = record_word(r, 9 + 3*e);
            logic [31:0] change = record_word(r, 10 + 3*e);
            int kind = change[31:28];
            int group = change[27:24];
            int position = change[15:0];
            int shift = a[11:8];
            int block = a[31:16];
            int count = 0;
            entry_now = e;
            entry_beats = 0;
            if (hold_at_entry == e) begin
                while (hold_at_entry == e)
                    @(posedge clk);
                #(drive);
            end
            if (pace == PACE_REPEAT) begin
                if (slot_start == 0)
                    slot_start = cycle + 10;
                while (cycle < slot_start)
                    @(posedge clk);
                #(drive);
                slot_start = slot_start + REPEAT_CYCLES;
            end
            for (int g = 0; g < 2*occasions && !cut; g++) begin
                if (kind == SKIP && g == group)
                    continue;
                for (int k = 0; k < 139 && !cut; k++) begin
                    logic [31:0] word;
                    logic [2:0] beam;
                    int i;
                    int q;
                    if (kind == CUT && count >= position)
                        break;
                    x = xorshift(x);
                    word = samples[block*BLOCK_WORDS + g*139 + k];
                    i = $signed(word[31:16]) + ($signed(x[31:16]) >>> shift);
                    q = $signed(word[15:0]) + ($signed(x[15:0]) >>> shift);
                    beam = a[6:4];
                    if (kind == FLIP && count >= position)
                        beam = beam ^ 3'd1;
                    if (count == 0 && e == 0) begin
                        sent_time[slot] = 0;
                        sent_floor[slot] = known_commit;
                        first_pending = slot;
                        started = slot + 1;
                    end
                    send_beat({sat16(i), sat16(q)}, g >= 2, g[0], a[3:0], beam, cut);
                    count++;
                    entry_beats = count;
                end
                if (kind == CUT && count >= position)
                    break;
            end
            if (!cut && pace == PACE_REPEAT && cycle > slot_start)
                fail($sformatf("record %0d repeat %0d was not taken within its %0d-cycle slot", r, e, REPEAT_CYCLES));
        end
        entry_now = -1;
        if (!cut) begin
            sent_full[slot] = 1;
            exp_sweeps += record_word(r, 4);
            exp_abandoned += record_word(r, 5);
            if (variant_count(r) == 1)
                for (int c = 0; c < header[1]; c++)
                    if (index_word(r, c, 0) != NONE) begin
                        exp_correlations += index_word(r, c, 2);
                        exp_gaps += index_word(r, c, 3);
                    end
        end
    endtask

    function automatic int variant_count(int r);
        int count = 0;
        for (int c = 0; c < header[1]; c++)
            if (index_word(r, c, 0) != NONE)
                count++;
        return count;
    endfunction

    // sends records first to last, configuring and draining where the record asks
    task automatic send_records(input int first, input int last);
        bit cut;
        for (int r = first; r <= last; r++) begin
            if (record_word(r, 3) & 1)
                wait_reports();
            if (record_word(r, 2) != NONE)
                configure(record_word(r, 2));
            send_record(r, cut);
            if (cut)
                fail("record cut off");
        end
    endtask

    // report sink

    int          ready_mode = READY_HIGH;
    int          received = 0;
    int          rx_slot = 0;
    int          rx_pos = 0;
    int          rx_base = 0;
    int          rx_count = 0;
    int          rx_tag = 0;
    int          rx_content = 0;
    bit          rpt_hold = 0;
    logic [15:0] contents_seen = '0;
    logic [63:0] rpt_held;

    always @(posedge clk) begin
        #(drive);
        case (ready_mode)
            READY_HIGH: rpt_ready = 1;
            READY_RANDOM: rpt_ready = $urandom_range(2) != 0;
            READY_STRETCH: begin
                if ($urandom_range(999) < 2)
                    rpt_ready = !rpt_ready;
                else if (rpt_ready && $urandom_range(3) == 0)
                    rpt_ready = 0;
                else if (!rpt_ready && $urandom_range(2999) == 0)
                    rpt_ready = 1;
            end
            default: ;
        endcase
    end

    function automatic bit slot_empty(int slot);
        int r = sent[slot];
        return variant_count(r) == 1 && sent_full[slot] && expected_count(r) == 0;
    endfunction

    function automatic int expected_count(int r);
        for (int c = 0; c < header[1]; c++)
            if (index_word(r, c, 0) != NONE)
                return index_word(r, c, 1);
        return 0;
    endfunction

    function automatic void skip_empty();
        while (rx_pos == 0 && rx_slot < started && slot_empty(rx_slot))
            rx_slot++;
    endfunction

    function automatic void take_report(logic [63:0] word);
        int r;
        skip_empty();
        if (rx_slot >= started || !sent_full[rx_slot])
            fail($sformatf("report %h arrived before its sweep was sent", word));
        r = sent[rx_slot];
        if (rx_pos == 0) begin
            int found;
            rx_tag = word[59:52];
            sent_tag[rx_slot] = rx_tag;
            found = find_commit(rx_tag, sent_time[rx_slot], sent_floor[rx_slot]);
            if (found < 0)
                fail($sformatf("record %0d: report tag %0d is no commit made before the first beat and not older than commit %0d",
                               r, rx_tag, sent_floor[rx_slot]));
            rx_content = commit_content[found];
            if (rx_content < 0 || index_word(r, rx_content, 0) == NONE)
                fail($sformatf("record %0d: tag %0d carries content %0d, which the sweep may not use", r, rx_tag, rx_content));
            contents_seen[rx_content] = 1'b1;
            rx_base = index_word(r, rx_content, 0);
            rx_count = index_word(r, rx_content, 1);
            if (variant_count(r) > 1) begin
                exp_correlations += index_word(r, rx_content, 2);
                exp_gaps += index_word(r, rx_content, 3);
            end
        end
        if (word !== (expected[rx_base + rx_pos] | (64'(rx_tag) << 52)))
            fail($sformatf("record %0d report %0d: expected %h, seen %h", r, rx_pos,
                           expected[rx_base + rx_pos] | (64'(rx_tag) << 52), word));
        received++;
        rx_pos++;
        if (rx_pos == rx_count) begin
            rx_pos = 0;
            rx_slot++;
        end
    endfunction

    // between reports rpt_data keeps the last one taken, and 0 from a core reset on
    logic [63:0] rpt_last = '0;
    longint      rpt_last_cycle = 0;

    always @(negedge rst_n) begin
        rpt_last = '0;
        rpt_last_cycle = -1;
    end

    always @(posedge clk) begin
        if (judge && rst_n && !finished && rpt_valid === 1'b0 && rpt_data !== rpt_last)
            fail($sformatf("rpt_data %h with no report offered, expected %h (%s)", rpt_data, rpt_last,
                           rpt_last_cycle < 0 ? "0 after core reset" : $sformatf("report taken at cycle %0d", rpt_last_cycle)));
        if (judge && rst_n && rpt_valid === 1'b1 && rpt_ready) begin
            rpt_last = rpt_data;
            rpt_last_cycle = cycle;
        end
    end

    always @(posedge clk) begin
        if (judge && rst_n && !finished) begin
            if (rpt_hold && (rpt_valid !== 1'b1 || rpt_data !== rpt_held))
                fail($sformatf("report %h withdrawn or changed before it was taken (valid %b data %h)", rpt_held, rpt_valid, rpt_data));
            if (rpt_valid && rpt_ready) begin
                take_report(rpt_data);
                last_progress = cycle;
            end
            rpt_hold = rpt_valid && !rpt_ready;
            rpt_held = rpt_data;
        end
        else
            rpt_hold = 0;
    end

    task automatic wait_reports();
        longint since = cycle;
        forever begin
            skip_empty();
            if (rx_slot >= started && rx_pos == 0)
                break;
            if (cycle - last_progress > 300000 && cycle - since > 300000)
                fail($sformatf("no progress: record %0d waits for report %0d", sent[rx_slot], rx_pos));
            @(posedge clk);
        end
    endtask

    // a core reset drops every sweep in flight and every report not yet taken
    function automatic void forget_core();
        rx_slot = started;
        rx_pos = 0;
        exp_sweeps = 0;
        exp_abandoned = 0;
        exp_correlations = 0;
        exp_gaps = 0;
    endfunction

    // resets

    // status_burst can wait for room in the ring queue and return at a clock edge, so the offset
    // within the cycle is taken after it
    task automatic core_reset(input int cycles);
        status_burst(40);
        @(posedge clk);
        #(clk_period * ($urandom_range(90, 5) / 100.0));
        core_reset_now(cycles);
    endtask

    // asserts rst_n at once and holds it for the given number of clk cycles
    // the caller sends its next beat at once, so that it is offered in the first cycle after the reset
    task automatic core_reset_now(input int cycles);
        core_reset_fall();
        #(clk_period * cycles);
        core_reset_rise();
    endtask

    realtime core_fall_time;
    realtime core_rise_time;

    function automatic void core_reset_fall();
        source_abort = 1;
        rst_n = 0;
        core_fall_time = $realtime;
        forget_core();
        known_commit = commits - 1;
    endfunction

    function automatic void core_reset_rise();
        rst_n = 1;
        core_rise_time = $realtime;
        source_abort = 0;
        first_pending = -1;
        release_now = 1;
    endfunction

    // a read is offered in the first cycle after release, and three more follow it
    task automatic ring_reset_now(input int cycles);
        logic [11:0] seq;
        ring_rst_n = 0;
        ring_queue.delete();
        ring_queue_seq.delete();
        #(ring_period * cycles);
        ring_rst_n = 1;
        seq = ring_seq;
        ring_seq++;
        ring_state[seq] = 0;
        presented_seq = seq;
        ring_in_data = {READ, 4'h0, ID, 32'h0};
        ring_in_valid = 1;
        ring_send({READ, 4'h0, SWEEP, 32'h0}, seq);
        ring_send({READ, 4'h0, ID, 32'h0}, seq);
        ring_send({READ, 4'h1, ROOTS_LOW, 32'h0}, seq);
    endtask

    // back-to-back STATUS reads, checked by the ring checker as they return
    task automatic status_burst(input int count);
        logic [11:0] seq;
        for (int k = 0; k < count; k++)
            ring_send({READ, 4'h0, STATUS, 32'h0}, seq);
    endtask

    // back-to-back reads of the four status registers for the given time, which must all show zero counters
    // reads sampled at the first two ring edges after ring_rst_n rises can be dropped
    task automatic zero_status_poll(input realtime span, input string when);
        logic [11:0] reads [$];
        realtime begin_time = $realtime;
        int answered = 0;
        for (int n = 0; $realtime < begin_time + span; ) begin
            logic [11:0] seq;
            if (ring_queue.size() < 2) begin
                ring_send({READ, 4'h0, 8'(STATUS + n % 4), 32'h0}, seq);
                reads.push_back(seq);
                n++;
            end
            @(posedge ring_clk);
        end
        foreach (reads[n]) begin
            logic [31:0] value;
            for (int k = 0; k < 4000 && ring_state[reads[n]] == 0; k++)
                @(posedge ring_clk);
            if (ring_state[reads[n]] == 0)
                fail($sformatf("%s: no reply to status read %0d", when, n));
            if (ring_state[reads[n]] != 1)
                continue;
            value = ring_reply[reads[n]][31:0];
            if (n % 4 == 0 ? value[31:16] != 0 : value != 0)
                fail($sformatf("%s: register %h reads %h at %0d ns after the poll began (%s), no beat was sent since both resets",
                               when, STATUS + n % 4, value, int'(ring_sampled[reads[n]] - begin_time),
                               in_core_reset[reads[n]] ? "rst_n low" : "rst_n high"));
            answered++;
        end
        if (answered < reads.size() - 2)
            fail($sformatf("%s: only %0d of %0d status reads answered", when, answered, reads.size()));
    endtask

    task automatic ring_reset(input int cycles);
        @(posedge ring_clk);
        #(ring_period * ($urandom_range(90, 5) / 100.0));
        ring_reset_now(cycles);
    endtask

    // status

    task automatic check_status(input bit exact_cycles);
        logic [31:0] status;
        logic [31:0] correlations;
        logic [31:0] cycles;
        logic [31:0] gaps;
        wait_clk(3000);
        ring_read(STATUS, status);
        ring_read(CORRELATIONS, correlations);
        ring_read(CORRELATION_CYCLES, cycles);
        ring_read(CORRELATION_GAPS, gaps);
        if (status[7:0] != commit_tag[commits - 1] || !status[8])
            fail($sformatf("STATUS %h: core tag or configured flag, expected tag %0d", status, commit_tag[commits - 1]));
        if (status[23:16] != exp_sweeps[7:0] || status[31:24] != exp_abandoned[7:0])
            fail($sformatf("STATUS %h: expected %0d sweeps and %0d abandoned", status, exp_sweeps, exp_abandoned));
        if (correlations != exp_correlations[31:0])
            fail($sformatf("CORRELATIONS %0d, expected %0d", correlations, exp_correlations));
        if (gaps != exp_gaps[31:0])
            fail($sformatf("CORRELATION_GAPS %0d, expected %0d", gaps, exp_gaps));
        // correlations of one repeat follow back to back, 256 / IFFT_LANES cycles apart (two or four lanes)
        if (cycles != 128 * gaps && cycles != 64 * gaps)
            fail($sformatf("CORRELATION_CYCLES %0d for %0d gaps", cycles, gaps));
        if (exact_cycles) begin
            if (gaps == 0)
                fail("no correlation gaps counted");
            $display("FIGURE correlation_cycles %0d", cycles / gaps);
        end
        $display("status: %0d sweeps, %0d abandoned, %0d correlations, %0d cycles over %0d gaps",
                 status[23:16], status[31:24], correlations, cycles, gaps);
    endtask

    task automatic check_staged();
        logic [31:0] value;
        for (int address = 0; address <= COMMIT; address++)
            ring_read(address, value);
    endtask

    // start

    // rst_n is released from about 30 ns before to 40 ns after ring_rst_n, depending on the seed
    task automatic start();
        int hold = 8 + (seed * 29) % 72;
        rst_n = 1;
        ring_rst_n = 1;
        #(clk_period * 0.3);
        fork
            begin
                rst_n = 0;
                #0.001;
                judge = 1;
                #(clk_period * hold);
                rst_n = 1;
            end
            begin
                ring_rst_n = 0;
                #0.001;
                ring_judge = 1;
                reset_staged();
                log_commit(0);
                #(ring_period * 4);
                ring_rst_n = 1;
            end
        join
        zero_status_poll(2000, "power-up");
        wait_ring(4);
        wait_core_tag(0);
        known_commit = 0;
    endtask

    task automatic finish();
        wait_reports();
        wait_clk(2000);
        if (rpt_valid)
            fail("a report beyond the expected ones");
        $display("%0d reports, %0d beats, %0d ring beats checked, %0d commits, contents used %b",
                 received, beats_taken, ring_beats_checked, commits, contents_seen);
        finished = 1;
        $display("BENCH PASS");
        $finish;
    endtask

    // watchdog
    initial begin
        #1;
        forever begin
            #1000;
            if (!finished && $realtime > limit_ns)
                fail($sformatf("watchdog: test still running after %0d ns", limit_ns));
        end
    end

    // tests

    task automatic test_workload();
        pace = PACE_REPEAT;
        ready_mode = READY_HIGH;
        slot_start = 0;
        send_records(0, header[0] - 1);
        wait_reports();
        check_status(1);
    endtask

    task automatic test_stalls();
        pace = PACE_RANDOM;
        ready_mode = READY_STRETCH;
        send_records(0, header[0] - 1);
        wait_reports();
        ready_mode = READY_HIGH;
        check_status(0);
    endtask

    task automatic test_records();
        pace = PACE_FULL;
        ready_mode = READY_RANDOM;
        send_records(0, header[0] - 1);
        wait_reports();
        ready_mode = READY_HIGH;
        check_status(0);
    endtask

    task automatic test_malformed();
        bit cut;
        pace = PACE_FULL;
        ready_mode = READY_HIGH;
        configure(record_word(0, 2));
        for (int r = 0; r < header[0]; r++) begin
            send_record(r, cut);
            if (cut)
                fail("record cut off");
        end
        wait_reports();
        check_status(0);
    endtask

    task automatic test_ring();
        logic [47:0] reply;
        logic [31:0] value;
        int outcome;
        int tag;
        bit cut;

        // reset values
        check_staged();
        ring_read(STATUS, value);
        if (value != 32'h00000100)
            fail($sformatf("STATUS after reset %h", value));
        for (int address = CORRELATIONS; address <= CORRELATION_GAPS; address++) begin
            ring_read(address, value);
            if (value != 0)
                fail($sformatf("register %h after reset %h", address, value));
        end

        // every register, read back
        for (int round = 0; round < 3; round++)
            for (int address = SWEEP; address < COMMIT; address++) begin
                ring_write(address, $urandom);
                ring_read(address, value);
            end
        ring_read(ID, value);
        if (value != ID_VALUE)
            fail($sformatf("ID %h", value));

        // a read right behind a write to the same register returns the new value
        for (int round = 0; round < 4; round++) begin
            logic [11:0] write_seq [SWEEP:COMMIT];
            logic [11:0] read_seq [SWEEP:COMMIT];
            logic [31:0] written [SWEEP:COMMIT];
            for (int address = SWEEP; address <= COMMIT; address++) begin
                written[address] = address == COMMIT ? 32'hC0 | $urandom_range(63) : $urandom;
                ring_send({WRITE, 4'h0, 8'(address), written[address]}, write_seq[address]);
                ring_send({READ, 4'h0, 8'(address), 32'h0}, read_seq[address]);
            end
            while (ring_state[read_seq[COMMIT]] == 0)
                @(posedge ring_clk);
            for (int address = SWEEP; address <= COMMIT; address++)
                if (ring_state[read_seq[address]] != 1
                    || (ring_reply[read_seq[address]][31:0] & field_mask(address)) != (written[address] & field_mask(address)))
                    fail($sformatf("read of %h behind its write: wrote %h, read %h", address, written[address],
                                   ring_reply[read_seq[address]][31:0]));
        end

        // errors: read-only, unmapped, unknown commands
        // tags from 0xC0 up stay clear of the ones that commit_tag_now hands out
        for (int address = 0; address < 256; address += (address < 32 ? 1 : 37)) begin
            ring_access(WRITE, 4'h0, address, $urandom | 32'hC0, reply, outcome);
            ring_access(READ, 4'h0, address, 32'h0, reply, outcome);
        end
        for (int command = 0; command < 8; command++)
            if (command != WRITE && command != READ)
                ring_access(command, 4'h0, $urandom_range(6), $urandom, reply, outcome);

        // replies and requests for other nodes pass
        for (int command = 8; command < 16; command++)
            for (int hops = 0; hops < 16; hops += 5)
                ring_access(command, hops, $urandom, $urandom, reply, outcome);
        for (int hops = 1; hops < 16; hops++) begin
            ring_access(WRITE, hops, $urandom_range(6, 1), $urandom, reply, outcome);
            ring_access(READ, hops, $urandom, $urandom, reply, outcome);
            ring_access($urandom_range(7), hops, $urandom, $urandom, reply, outcome);
        end
        check_staged();

        // back to back, with every kind of beat
        for (int chunk = 0; chunk < 12; chunk++) begin
            ring_gaps = chunk[0];
            for (int n = 0; n < 50; n++) begin
                logic [11:0] seq;
                logic [3:0] command;
                logic [3:0] hops;
                logic [7:0] address;
                int choice = $urandom_range(9);
                command = choice < 4 ? READ : choice < 7 ? WRITE : 4'($urandom);
                hops = $urandom_range(3) == 0 ? 4'($urandom) : 4'h0;
                address = $urandom_range(4) == 0 ? 8'($urandom) : 8'($urandom_range(19));
                if (command == WRITE && address == COMMIT && hops == 0)
                    address = THRESHOLD;
                ring_send({command, hops, address, 32'($urandom)}, seq);
            end
            while (ring_queue.size() > 0)
                @(posedge ring_clk);
        end
        wait_ring(6);
        ring_gaps = 0;
        pace = PACE_FULL;
        ready_mode = READY_RANDOM;

        // a sweep sees a set only once it is committed
        configure(1);
        send_record(0, cut);
        stage(2, 0);
        send_record(1, cut);
        wait_reports();
        check_staged();
        commit_tag_now(tag);
        wait_core_tag(tag);
        send_record(2, cut);

        // writes after the snapshot wait for the next commit
        wait_no_pending();
        stage(3, 0);
        commit_tag_now(tag);
        wait_no_pending();
        stage(4, 1);
        wait_core_tag(tag);
        send_record(3, cut);

        // two commits during one transfer
        wait_idle_transfer();
        stage(5, 0);
        commit_sampled(tag);
        commit_tag_now(tag);
        wait_core_tag(tag);
        send_record(4, cut);
        wait_reports();
        ready_mode = READY_HIGH;
        check_status(0);
    endtask

    bit committer_run = 0;
    bit committer_active = 0;

    task automatic committer(input int low, input int high);
        int tag;
        committer_active = 1;
        while (committer_run) begin
            wait_clk($urandom_range(3000, 300));
            if (!committer_run)
                break;
            if ($urandom_range(2) == 0) begin
                logic [31:0] value;
                ring_read(STATUS, value);
            end
            else begin
                int content;
                do
                    content = $urandom_range(high, low);
                while (content == content_of_staged());
                wait_no_pending();
                stage(content, $urandom_range(1));
                commit_tag_now(tag);
            end
        end
        committer_active = 0;
    endtask

    task automatic stop_committer();
        committer_run = 0;
        while (committer_active)
            @(posedge clk);
    endtask

    task automatic test_commits();
        int split = 14;
        bit cut;
        pace = PACE_RANDOM;
        ready_mode = READY_RANDOM;
        configure(1);
        committer_run = 1;
        fork
            committer(1, 4);
        join_none
        for (int r = 0; r < split; r++)
            send_record(r, cut);
        stop_committer();
        wait_reports();
        configure(5);
        committer_run = 1;
        fork
            committer(5, 6);
        join_none
        for (int r = split; r < header[0]; r++)
            send_record(r, cut);
        stop_committer();
        wait_reports();
        wait_idle_transfer();
        check_status(0);
    endtask

    int next_small;
    int next_large;

    task automatic small_sweep();
        bit cut;
        if (next_small >= header[0])
            fail("out of small records");
        send_record(next_small, cut);
        next_small++;
        if (cut)
            fail("small record cut off");
    endtask

    task automatic large_sweep();
        bit cut;
        if (next_large >= header[4])
            fail("out of large records");
        send_record(next_large, cut);
        next_large++;
        if (cut)
            fail("large record cut off");
    endtask

    // core reset with both streams busy: rpt_ready rises and rst_n falls within one cycle
    task automatic core_reset_in_traffic();
        bit cut;
        align();
        ready_mode = READY_HELD;
        rpt_ready = 0;
        small_sweep();
        for (int k = 0; k < 20000 && !rpt_valid; k++)
            @(posedge clk);
        fork
            begin
                send_record(next_small, cut);
            end
            begin
                while (entry_now != 1 || entry_beats < $urandom_range(200, 20))
                    @(posedge clk);
                @(posedge clk);
                #(drive);
                rpt_ready = 1;
                #(clk_period * ($urandom_range(60, 5) / 100.0));
                if (!sc_valid || !rpt_valid)
                    fail($sformatf("bench: the streams are not both active at the reset (sc_valid %b rpt_valid %b)", sc_valid, rpt_valid));
                core_reset_now(8);
            end
        join
        next_small++;
        ready_mode = READY_RANDOM;
        small_sweep();
        wait_reports();
    endtask

    // status copies across a core reset in correlation traffic
    // record 1 correlates from the end of its repeat 1 on, and rst_n falls the given number of cycles after
    // that, with the four status registers read in turn from then until 2 us after the release
    localparam int STATUS_TRIALS = 150;

    task automatic status_reset_trial(input int trial, input int offset);
        logic [11:0] reads [$];
        logic [31:0] held [0:3];
        bit known [0:3];
        bit fresh [0:3];
        bit polling = 0;
        bit cut;
        int hold = 100 + 10 * (trial % 6);
        for (int address = 0; address < 4; address++) begin
            known[address] = 0;
            fresh[address] = 0;
        end
        fork
            send_record(1, cut);
            begin
                while (entry_now != 2)
                    @(posedge clk);
                polling = 1;
                wait_clk(offset);
                #(clk_period * 0.5);
                core_reset_now(hold);
                wait_clk(2000);
                polling = 0;
            end
            begin
                int n = 0;
                while (!polling)
                    @(posedge ring_clk);
                while (polling) begin
                    logic [11:0] seq;
                    if (ring_queue.size() < 2) begin
                        ring_send({READ, 4'h0, 8'(STATUS + n % 4), 32'h0}, seq);
                        reads.push_back(seq);
                        n++;
                    end
                    @(posedge ring_clk);
                end
            end
        join
        release_now = 0;

        // the value read from the fourth ring edge of the reset on holds until a snapshot taken after the
        // reset replaces it, and that one counts nothing, since no beat was sent after the reset
        foreach (reads[n]) begin
            int address = n % 4;
            logic [31:0] value;
            realtime sampled;
            ring_wait_reply(reads[n], value);
            sampled = ring_sampled[reads[n]];
            if (!known[address]) begin
                if (in_core_reset[reads[n]] && sampled > core_fall_time + 3 * ring_period) begin
                    held[address] = value;
                    known[address] = 1;
                end
                continue;
            end
            if (!fresh[address] && value == held[address])
                continue;
            if (address == 0 ? value[31:16] != 0 : value != 0)
                fail($sformatf("trial %0d: register %h reads %h, sampled %0d ns after rst_n fell and %0d ns after it rose, which is neither %h as read in the reset nor a snapshot taken after it (no beat sent since)",
                               trial, STATUS + address, value, int'(sampled - core_fall_time), int'(sampled - core_rise_time),
                               held[address]));
            if (!fresh[address] && sampled < core_rise_time + 64 * clk_period - ring_period)
                fail($sformatf("trial %0d: register %h changes from %h to %h in a read sampled %0d ns after rst_n rose, before the core can take a snapshot",
                               trial, STATUS + address, held[address], value, int'(sampled - core_rise_time)));
            fresh[address] = 1;
        end
        for (int address = 0; address < 4; address++) begin
            if (!known[address])
                fail($sformatf("bench: trial %0d read register %h at no ring edge of the core reset after the third", trial, STATUS + address));
            if (!fresh[address] && (address == 0 ? held[0][31:16] != 0 : held[address] != 0))
                fail($sformatf("trial %0d: register %h still reads %h from before the core reset 2 us after it ended",
                               trial, STATUS + address, held[address]));
        end
        if (held[1] == 0)
            fail($sformatf("bench: trial %0d counted no correlation before the core reset", trial));
    endtask

    task automatic test_core_reset();
        int tag;
        bit cut;
        pace = PACE_FULL;
        ready_mode = READY_RANDOM;
        next_large = 0;
        next_small = header[4];
        configure(1);

        // a detection left in the best banks must not reach the next sweep
        if (begin_case("best_banks"))
            for (int n = 0; n < 2; n++) begin
                configure(5);
                hold_at_entry = 3;
                fork
                    send_record(next_large, cut);
                    begin
                        while (entry_now != 3)
                            @(posedge clk);
                        wait_clk(6000);
                        hold_at_entry = -1;
                        while (entry_beats < 100 + 300 * n)
                            @(posedge clk);
                        core_reset(8 + 40 * n);
                    end
                join
                next_large++;
                large_sweep();
                wait_reports();
            end

        if (begin_case("in_traffic")) begin
            configure(1);
            small_sweep();
            wait_reports();
            core_reset_in_traffic();
            core_reset_in_traffic();
        end

        // staged writes without a commit do not reach the core
        if (begin_case("staged_writes"))
            for (int writes = 1; writes <= 2; writes++) begin
                stage(1 + writes, writes - 1);
                core_reset(8);
                small_sweep();
                wait_reports();
            end

        // a commit followed by a core reset at each step of its transfer
        if (begin_case("transfer_steps"))
            for (int step = 0; step < 12; step++) begin
                wait_idle_transfer();
                stage(1 + step % 4, step % 3);
                commit_sampled(tag);
                wait_clk(step * 8 + $urandom_range(7));
                core_reset(8);
                small_sweep();
                wait_reports();
            end

        if (begin_case("status_in_reset")) begin
            ready_mode = READY_HIGH;
            configure(5);
            for (int trial = 0; trial < STATUS_TRIALS; trial++)
                status_reset_trial(trial, 400 + 3 * trial);
            send_record(1, cut);
            wait_reports();
        end
        case_name = "";
        ready_mode = READY_HIGH;
        check_status(0);
    endtask

    task automatic test_ring_reset();
        logic [47:0] reply;
        logic [31:0] value;
        int outcome;
        int tag;
        bit run;
        pace = PACE_FULL;
        ready_mode = READY_RANDOM;
        next_large = 0;
        next_small = header[4];

        // in mid-traffic on both sides, with a small sweep in flight
        for (int n = 0; n < 2; n++) begin
            configure(1 + n);
            run = 1;
            fork
                small_sweep();
                begin
                    ring_gaps = 0;
                    while (run) begin
                        logic [11:0] seq;
                        if (ring_queue.size() < 4)
                            ring_send({READ, 4'($urandom_range(1)), 8'($urandom_range(6)), 32'h0}, seq);
                        @(posedge ring_clk);
                    end
                end
                begin
                    while (entry_now != 1)
                        @(posedge clk);
                    @(posedge ring_clk);
                    #(ring_drive + ring_period * ($urandom_range(70, 5) / 100.0));
                    if (!ring_out_valid || !ring_in_valid)
                        fail("bench: the ring is not busy at the reset");
                    run = 0;
                    ring_reset_now(4);
                end
            join
            wait_reports();
            wait_core_tag(0);
            check_staged();
            large_sweep();
            wait_reports();
        end

        // after odd and even numbers of writes
        for (int writes = 1; writes <= 2; writes++) begin
            configure(writes);
            stage(1 + writes, writes - 1);
            ring_reset(4);
            wait_core_tag(0);
            large_sweep();
            wait_reports();
        end

        // at each step of a transfer
        for (int step = 0; step < 6; step++) begin
            configure(1);
            wait_idle_transfer();
            stage(3, 0);
            commit_sampled(tag);
            wait_ring(step);
            ring_reset(4);
            wait_core_tag(0);
            large_sweep();
            wait_reports();
        end

        // both resets together at their minimum lengths
        for (int n = 0; n < 2; n++) begin
            configure(2);
            fork
                begin
                    bit cut;
                    send_record(next_small, cut);
                    next_small++;
                end
                begin
                    while (entry_now != 1)
                        @(posedge clk);
                    #(clk_period * ($urandom_range(95, 5) / 100.0));
                    fork
                        core_reset_now(8);
                        ring_reset_now(4);
                    join
                end
            join
            wait_core_tag(0);
            known_commit = commits - 1;
            large_sweep();
            wait_reports();
        end
        ready_mode = READY_HIGH;
        check_status(0);
    endtask

    // runs of several cases

    // names the case that follows, and tells whether to run it (+case=NAME runs that case alone)
    function automatic bit begin_case(input string name);
        case_name = name;
        return only_case == "" || only_case == name;
    endfunction

    // commit with no transfer under way
    // contents 1 to 4 differ only in ROOTS_LOW and THRESHOLD, and only content 2 finds record 0
    task automatic commit_idle();
        logic [11:0] seq [0:3];
        logic [31:0] value;
        int tag;
        int slot;
        bit cut;
        configure(1);
        wait_idle_transfer();
        tag = new_tag();
        // four consecutive ring edges: the roots of content 2, COMMIT, then the roots and threshold of content 4
        ring_send({WRITE, 4'h0, ROOTS_LOW, content_word(2, 3)}, seq[0]);
        ring_send({WRITE, 4'h0, COMMIT, 32'(tag)}, seq[1]);
        ring_send({WRITE, 4'h0, ROOTS_LOW, content_word(4, 3)}, seq[2]);
        ring_send({WRITE, 4'h0, THRESHOLD, content_word(4, 2)}, seq[3]);
        ring_wait_reply(seq[3], value);
        wait_core_tag(tag);
        slot = started;
        send_record(0, cut);
        wait_reports();
        if (sent_tag[slot] != tag)
            fail($sformatf("the sweep after tag %0d reached the core reports tag %0d", tag, sent_tag[slot]));
    endtask

    // commit behind a transfer under way
    task automatic commit_in_transfer();
        logic [11:0] seq [0:7];
        logic [31:0] value;
        int tag_first;
        int tag;
        int slot;
        bit cut;
        wait_no_pending();
        stage(1, 0);
        wait_idle_transfer();
        tag_first = new_tag();
        tag = new_tag();
        // one beat at each ring edge: COMMIT starts a transfer, the roots of content 2 two edges later,
        // COMMIT again two edges after that, and the roots of content 3 three edges later
        ring_send({WRITE, 4'h0, COMMIT, 32'(tag_first)}, seq[0]);
        ring_send({READ, 4'h0, COMMIT, 32'h0}, seq[1]);
        ring_send({WRITE, 4'h0, ROOTS_LOW, content_word(2, 3)}, seq[2]);
        ring_send({READ, 4'h0, COMMIT, 32'h0}, seq[3]);
        ring_send({WRITE, 4'h0, COMMIT, 32'(tag)}, seq[4]);
        ring_send({READ, 4'h0, COMMIT, 32'h0}, seq[5]);
        ring_send({READ, 4'h0, COMMIT, 32'h0}, seq[6]);
        ring_send({WRITE, 4'h0, ROOTS_LOW, content_word(3, 3)}, seq[7]);
        ring_wait_reply(seq[5], value);
        if (value[7:0] != tag || !value[8])
            fail($sformatf("COMMIT reads %h right behind the commit of tag %0d, expected PENDING behind the transfer of tag %0d",
                           value, tag, tag_first));
        ring_wait_reply(seq[7], value);
        wait_core_tag(tag);
        slot = started;
        send_record(0, cut);
        wait_reports();
        if (sent_tag[slot] != tag)
            fail($sformatf("the sweep after tag %0d reached the core reports tag %0d", tag, sent_tag[slot]));
    endtask

    // first beat waiting in the input buffer while a later commit reaches the core
    task automatic first_beat();
        int tag_held;
        int tag;
        int slot;
        int later;
        longint committed;
        bit cut;
        configure(5);
        tag_held = commit_tag[commits - 1];
        align();
        ready_mode = READY_HELD;
        rpt_ready = 0;
        send_record(1, cut);
        send_record(1, cut);
        slot = started;
        fork
            send_record(1, cut);
            begin
                longint since;
                while (started <= slot || sent_time[slot] == 0)
                    @(posedge clk);
                since = cycle;
                while (sc_ready && cycle - since < 2000)
                    @(posedge clk);
                if (sc_ready)
                    fail("bench: sc_ready stays high with both sweep slots busy and the reports held");
                wait_clk(2000);
                stage(6, 0);
                commit_tag_now(tag);
                committed = cycle;
                wait_core_tag(tag);
                if (sent_full[slot])
                    fail("bench: the third sweep was taken whole before the new set reached the core");
                wait_clk(3000 - (cycle - committed));
                ready_mode = READY_HIGH;
            end
        join
        wait_reports();
        if (sent_tag[slot] != tag_held)
            fail($sformatf("a sweep whose first beat was taken while the core held tag %0d reports tag %0d",
                           tag_held, sent_tag[slot]));
        later = started;
        send_record(2, cut);
        wait_reports();
        if (sent_tag[later] != tag)
            fail($sformatf("a sweep whose first beat was taken after tag %0d reached the core reports tag %0d",
                           tag, sent_tag[later]));
    endtask

    task automatic test_commit_order();
        pace = PACE_FULL;
        ready_mode = READY_HIGH;
        if (begin_case("commit_idle"))
            commit_idle();
        if (begin_case("commit_in_transfer"))
            commit_in_transfer();
        if (begin_case("first_beat"))
            first_beat();
        case_name = "";
        check_status(0);
    endtask

    // commits during a core reset
    // the ring writes and commits one or two whole sets during the reset, or with no set reads COMMIT at
    // every ring edge, while the first beat of a sweep is offered from the release
    task automatic core_reset_trial(input int trial, input int sets);
        logic [11:0] first [0:1];
        logic [11:0] last [0:1];
        logic [11:0] reads [$];
        int tags [0:1];
        int expect_tag;
        int content;
        int hold;
        int spare;
        int edges;
        int slot;
        bit cut;
        wait_reports();
        wait_idle_transfer();
        expect_tag = commit_tag[commits - 1];
        content = content_of_staged();
        // rst_n low 80 to 220 cycles, long enough for the writes, released at each phase of ring_clk in turn
        hold = sets == 2 ? 140 + (trial * 37) % 81 : 80 + (trial * 37) % 141;
        spare = hold / 10 - 6 * sets - 3;
        edges = sets > 0 && spare > 0 ? (trial * 5) % (spare + 1) : 0;
        // the fall is taken from an edge of clk, never from the ring edge alone, so that it cannot meet a clk edge
        @(posedge ring_clk);
        wait_clk(trial % 10 + 1);
        #(clk_period * ($urandom_range(90, 5) / 100.0));
        fork
            core_reset_now(hold);
            begin
                wait_ring(edges);
                for (int n = 0; n < sets; n++) begin
                    content = content % 4 + 1;
                    queue_set(content, tags[n], first[n], last[n]);
                end
                if (sets == 0)
                    for (int n = 0; n <= hold / 10; n++) begin
                        logic [11:0] seq;
                        ring_send({READ, 4'h0, COMMIT, 32'h0}, seq);
                        reads.push_back(seq);
                    end
            end
        join
        slot = started;
        send_record(0, cut);
        if (cut)
            fail("record cut off");
        wait_reports();
        for (int n = 0; n < sets; n++)
            if (!in_core_reset[first[n]] || !in_core_reset[last[n]])
                fail($sformatf("bench: trial %0d wrote a set outside the core reset", trial));
        if (sets > 0)
            expect_tag = tags[sets - 1];
        if (sent_tag[slot] != expect_tag)
            fail($sformatf("trial %0d, rst_n low %0d cycles with %0d commits: the first sweep after the core reset reports tag %0d, the last commit before it ended was tag %0d",
                           trial, hold, sets, sent_tag[slot], expect_tag));
        foreach (reads[n]) begin
            logic [31:0] value;
            ring_wait_reply(reads[n], value);
            if (in_core_reset[reads[n]] && value[9:8] != 2'b00)
                fail($sformatf("trial %0d: COMMIT reads %h (BUSY %b, PENDING %b) in a core reset with no commit, read %0d of %0d",
                               trial, value, value[9], value[8], n, reads.size()));
        end
    endtask

    // two close core resets, with a new set committed in the second
    // rst_n is high at gap + 1 edges of clk between the resets, and the second reset ends at each phase of
    // ring_clk in turn
    task automatic double_reset_trial(input int trial, input int gap);
        logic [11:0] first;
        logic [11:0] last;
        logic [11:0] read;
        logic [31:0] value;
        int tag_before;
        int tag;
        int content;
        int slot;
        bit cut;
        wait_reports();
        content = content_of_staged() % 4 + 1;
        configure(content);
        tag_before = commit_tag[commits - 1];

        @(posedge clk);
        #(clk_period * ($urandom_range(90, 5) / 100.0));
        core_reset_now($urandom_range(12, 8));
        wait_clk(gap + 1);
        #(clk_period * ($urandom_range(90, 5) / 100.0));
        core_reset_fall();

        // set, commit and a read of COMMIT at consecutive ring edges
        queue_set((content + 1) % 4 + 1, tag, first, last);
        ring_send({READ, 4'h0, COMMIT, 32'h0}, read);
        ring_wait_reply(read, value);
        if (!in_core_reset[first] || !in_core_reset[read])
            fail($sformatf("bench: trial %0d wrote or read outside the second core reset", trial));
        if (!value[8])
            fail($sformatf("trial %0d, k %0d: COMMIT reads %h right after the commit of tag %0d in a core reset, expected PENDING 1",
                           trial, gap, value, tag));

        @(posedge ring_clk);
        wait_clk((trial + seed) % 10 + 1);
        #(clk_period * ($urandom_range(90, 5) / 100.0));
        core_reset_rise();
        slot = started;
        send_record(0, cut);
        if (cut)
            fail("record cut off");
        wait_reports();
        if (sent_tag[slot] != tag)
            fail($sformatf("trial %0d, k %0d: the first sweep after the second core reset reports tag %0d, expected tag %0d (committed in that reset, tag %0d before the first)",
                           trial, gap, sent_tag[slot], tag, tag_before));
    endtask

    // status after a ring reset
    // record 1 is a sweep of one repeat, which is only reported, so that the sweeps are counted well over
    // 1 us before the reset ends
    task automatic ring_reset_status();
        logic [31:0] value;
        logic [11:0] reads [$];
        realtime fall;
        int shown = 0;
        bit cut;
        ready_mode = READY_HIGH;
        configure(5);
        core_reset(8);
        send_record(1, cut);
        wait_reports();
        for (int k = 0; k < 400; k++) begin
            ring_read(STATUS, value);
            if (value[23:16] == 1)
                break;
        end
        if (value[23:16] != 1)
            fail($sformatf("STATUS %h never shows the one sweep reported", value));
        // the fabric waits 8 ring cycles after its last request before the reset
        wait_ring(8);
        #(ring_drive);
        ring_rst_n = 0;
        fall = $realtime;
        for (int n = 0; n < 3; n++) begin
            send_record(1, cut);
            if (cut)
                fail("record cut off");
        end
        wait_reports();
        if ($realtime > fall + 2000)
            fail("bench: the three sweeps are reported less than 1.8 us before the ring reset ends");
        #(fall + 3800 - $realtime);
        ring_rst_n = 1;
        // beats sampled at the first two edges after the release are dropped: the first read is sampled at the third
        @(posedge ring_clk);
        #(ring_drive + 1);
        for (int n = 0; n < 150; n++) begin
            logic [11:0] seq;
            ring_send({READ, 4'h0, STATUS, 32'h0}, seq);
            reads.push_back(seq);
        end
        foreach (reads[n]) begin
            ring_wait_reply(reads[n], value);
            if (shown == 0 && value == 32'h0)
                continue;
            if (value[23:16] != 4 || value[31:24] != 0 || !value[8])
                fail($sformatf("STATUS read %0d after the ring reset (%0d ns after it ended) is %h: expected 0 until the first snapshot after the reset, then SWEEPS 4",
                               n, int'(ring_period * (n + 3)), value));
            shown++;
            if (shown == 10)
                break;
        end
        if (shown == 0)
            fail($sformatf("STATUS still reads 0 %0d ns after the ring reset", int'(ring_period * (reads.size() + 3))));
        ring_queue.delete();
        ring_queue_seq.delete();
        wait_ring(4);
    endtask

    // both resets held together after a sweep, ring_rst_n for 6 ring cycles and rst_n released lead cycles
    // of clk after it (before it when negative)
    task automatic both_resets_trial(input int trial, input int lead);
        bit cut;
        configure(trial % 4 + 1);
        send_record(0, cut);
        if (cut)
            fail("record cut off");
        wait_reports();
        wait_clk((trial * 37) % 500);
        #(clk_period * 0.5);
        fork
            core_reset_now(int'(6 * ring_period / clk_period) + lead);
            begin
                ring_reset_now(6);
                zero_status_poll(3000, $sformatf("trial %0d, rst_n released %0d cycles after ring_rst_n", trial, lead));
            end
        join
        release_now = 0;
        wait_core_tag(0);
        known_commit = commits - 1;
    endtask

    // a core reset at each cycle around the start of a report
    // record 0 is sent to an idle core with rpt_ready high, so that its first report word follows its last beat
    // after the same number of cycles every time, and the reset falls in the middle of a cycle
    localparam int REPORT_LEAD = 300;
    localparam int REPORT_LAG = 4;
    localparam int READY_BOUND = 2000;

    bit reports_barred = 0;
    int barred_trial;

    always @(posedge clk)
        if (judge && rst_n && !finished && reports_barred) begin
            if (rpt_valid === 1'b1)
                fail($sformatf("report %h offered after the core reset of trial %0d, before a new sweep was sent",
                               rpt_data, barred_trial));
            if (sc_valid && sc_ready)
                reports_barred = 0;
        end

    // returns at drive time after the edge that takes the last beat
    task automatic idle_sweep(output longint last);
        bit cut;
        wait_reports();
        wait_clk(100);
        send_record(0, cut);
        if (cut)
            fail("record cut off");
        last = cycle;
    endtask

    task automatic first_word(input int trial, input longint last, output longint delay);
        while (rpt_valid !== 1'b1 && cycle - last < 20000) begin
            @(posedge clk);
            #(drive);
        end
        if (rpt_valid !== 1'b1)
            fail($sformatf("trial %0d: no report word within 20000 cycles of the last beat", trial));
        delay = cycle - last;
    endtask

    task automatic report_start_trial(input int trial, input int lead, input longint delay, inout longint after_delay);
        longint last;
        longint seen;
        longint since;
        idle_sweep(last);
        forever begin
            if (cycle < last + delay && rpt_valid !== 1'b0)
                fail($sformatf("trial %0d: first report word %0d cycles after the last beat, %0d in the first trial",
                               trial, cycle - last, delay));
            if (cycle == last + delay && rpt_valid !== 1'b1)
                fail($sformatf("trial %0d: no report word %0d cycles after the last beat, as in the first trial", trial, delay));
            if (cycle >= last + delay - lead)
                break;
            @(posedge clk);
            #(drive);
        end
        #(clk_period * 0.5 - drive);
        barred_trial = trial;
        reports_barred = 1;
        core_reset_now(8 + trial % 5);
        since = cycle;
        while (sc_ready !== 1'b1 && cycle - since < READY_BOUND)
            @(posedge clk);
        if (sc_ready !== 1'b1)
            fail($sformatf("trial %0d: sc_ready still low %0d cycles after the core reset", trial, READY_BOUND));
        release_now = 0;
        idle_sweep(last);
        first_word(trial, last, seen);
        if (after_delay < 0)
            after_delay = seen;
        else if (seen != after_delay)
            fail($sformatf("trial %0d: the sweep after the reset reports %0d cycles after its last beat, %0d after the first reset",
                           trial, seen, after_delay));
    endtask

    task automatic report_start();
        longint delay;
        longint after_delay = -1;
        int trial = 0;
        configure(1);
        ready_mode = READY_HIGH;
        for (int step = 0; step <= REPORT_LEAD + REPORT_LAG; step++) begin
            longint last;
            longint seen;
            if (step % 100 == 0) begin
                idle_sweep(last);
                first_word(trial, last, seen);
                if (step == 0)
                    delay = seen;
                else if (seen != delay)
                    fail($sformatf("trial %0d: first report word %0d cycles after the last beat, %0d in the first trial",
                                   trial, seen, delay));
                trial++;
            end
            // leads from 1 to REPORT_LEAD, then 0 and the lags
            report_start_trial(trial, step < REPORT_LEAD ? step + 1 : REPORT_LEAD - step, delay, after_delay);
            trial++;
        end
        wait_reports();
        $display("report start: %0d trials, first word %0d cycles after the last beat, %0d after a reset",
                 trial, delay, after_delay);
    endtask

    localparam int RESET_TRIALS = 16;
    localparam int IDLE_TRIALS = 4;
    localparam int BOTH_TRIALS = 20;

    task automatic test_after_reset();
        pace = PACE_FULL;
        ready_mode = READY_HIGH;
        configure(1);
        if (begin_case("core_reset_commit"))
            for (int trial = 0; trial < RESET_TRIALS; trial++)
                core_reset_trial(trial, 1 + trial % 2);
        if (begin_case("core_reset_idle"))
            for (int trial = 0; trial < IDLE_TRIALS; trial++)
                core_reset_trial(trial, 0);
        if (begin_case("ring_reset_status"))
            ring_reset_status();
        if (begin_case("double_core_reset"))
            for (int trial = 0; trial <= 120; trial++)
                double_reset_trial(trial, trial);
        if (begin_case("both_resets_status"))
            for (int trial = 0; trial < BOTH_TRIALS; trial++)
                both_resets_trial(trial, -40 + 10 * trial);
        if (begin_case("report_start"))
            report_start();
        case_name = "";
        check_status(0);
    endtask

    // main

    initial begin : main
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", only_case));
        void'($value$plusargs("period_ns=%f", clk_period));
        // starts every term count higher, for the self-test of the bound
        void'($value$plusargs("terms_preload=%d", terms_preload));
        void'($urandom(seed));
        ring_phase = ring_period * ($urandom_range(999) / 1000.0);
        drive = clk_period * 0.2;
        ring_drive = ring_period * 0.2;
        for (int k = 0; k < 4096; k++)
            ring_state[k] = 0;
        for (int k = 0; k < 4; k++)
            ring_pipe[k] = '0;

        $readmemh({"tests/cases/", test, "_header.hex"}, header);
        $readmemh({"tests/cases/", test, "_records.hex"}, records);
        $readmemh({"tests/cases/", test, "_index.hex"}, index_table);
        $readmemh({"tests/cases/", test, "_contents.hex"}, contents);
        $readmemh({"tests/cases/", test, "_samples.hex"}, samples);
        $readmemh({"tests/cases/", test, "_expect.hex"}, expected);
        if (header[0] == 0 || header[0] > MAX_RECORDS)
            fail($sformatf("no case data for test %s", test));

        case (test)
            "workload": limit_ns = 400000;
            "ring_reset": limit_ns = 600000;
            "core_reset": limit_ns = 1500000;
            "after_reset": limit_ns = 3000000;
            default: limit_ns = 300000;
        endcase
        idle_source();
        start();

        case (test)
            "workload": test_workload();
            "stalls": test_stalls();
            "beams", "shapes", "edges": test_records();
            "malformed": test_malformed();
            "ring": test_ring();
            "commits": test_commits();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "commit_order": test_commit_order();
            "after_reset": test_after_reset();
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish();
    end

endmodule
