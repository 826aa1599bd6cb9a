// Partition bench: one partition's stream of a case against the model, and BIST
`timescale 1ns/1ps

module tpg_partition_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.75 clk = ~clk;

    logic [31:0]  s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tready;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    logic         cfg_run = 1'b0;
    logic         cfg_wr = 1'b0;
    logic [8:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic [31:0]  cfg_rdata;
    logic         cfg_clear_state = 1'b0;
    logic         stat_idle;
    logic [9:0]   stat_err;
    logic         bist_en = 1'b0;
    logic         bist_wr_en = 1'b0;
    logic         bist_rd_en = 1'b0;
    logic [7:0]   bist_addr = '0;
    logic         bist_data = 1'b0;
    logic         bist_exp = 1'b0;
    logic         bist_clear = 1'b0;
    logic [3:0]   bist_fail;
    logic [3:0]   scan_out;

    tpg_partition dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tready   (s_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .cfg_run         (cfg_run),
        .cfg_wr          (cfg_wr),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .cfg_clear_state (cfg_clear_state),
        .stat_idle       (stat_idle),
        .stat_err        (stat_err),
        .bist_en         (bist_en),
        .bist_wr_en      (bist_wr_en),
        .bist_rd_en      (bist_rd_en),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .bist_exp        (bist_exp),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (4'b0),
        .scan_out        (scan_out)
    );

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        errors++;
    endtask

    task automatic tick;
        @(posedge clk);
        #2;
    endtask

    // Case files
    string       case_dir = "tests/cases/smoke";
    string       expect_dir = "build/partition/cases/smoke";
    string       test_name = "case";
    int          part = 0;
    logic [43:0] config_lines [4096];
    logic [34:0] input_lines [65536];
    logic [63:0] expect_lines [65536];
    logic [15:0] counter_lines [9];
    logic [9:0]  remap [128];

    // Stream source, output sink and error counts, all in one process
    int          next_word = 0;
    int          input_words = 0;
    logic        source_on = 1'b0;
    logic        pin_ready_at_edge = 1'b0;
    logic [63:0] beats [$];
    int          counts [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    int          valid_percent = 80;
    int          ready_percent = 70;

    // Packet position at the pins and the output watch after a stop
    logic        direct_drive = 1'b0;
    logic        past_sync = 1'b0;
    logic        inside_packet = 1'b0;
    int          held_inside = 0;
    int          held_run = 0;
    int          longest_held = 0;
    logic        idle_watch = 1'b0;
    logic        idle_seen = 1'b0;
    int          idle_faults = 0;
    int          ends_out = 0;

    always begin
        @(posedge clk);
        #1;
        cycle++;
        if (s_axis_tvalid && !pin_ready_at_edge && inside_packet) begin
            held_inside++;
            held_run++;
            if (held_run > longest_held) begin
                longest_held = held_run;
            end
        end else begin
            held_run = 0;
        end
        if (s_axis_tvalid && pin_ready_at_edge) begin
            next_word++;
            if (s_axis_tlast) begin
                past_sync = 1'b1;
                inside_packet = 1'b0;
            end else if (past_sync) begin
                inside_packet = 1'b1;
            end
        end
        if (!direct_drive) begin
            if (source_on && next_word < input_words && (s_axis_tvalid || $urandom_range(99) < valid_percent)) begin
                s_axis_tvalid = 1'b1;
                s_axis_tlast = input_lines[next_word][32];
                s_axis_tdata = input_lines[next_word][31:0];
            end else begin
                s_axis_tvalid = 1'b0;
            end
        end
        pin_ready_at_edge = s_axis_tready;

        if (idle_watch && m_axis_tvalid && (stat_idle || idle_seen)) begin
            idle_faults++;
            if (idle_faults <= 3) begin
                fail($sformatf("m_axis offers %h with stat_idle %b now and %b before", m_axis_tdata, stat_idle,
                               idle_seen));
            end
        end
        if (idle_watch && stat_idle) begin
            idle_seen = 1'b1;
        end

        m_axis_tready = $urandom_range(99) < ready_percent;
        if (m_axis_tvalid && m_axis_tready) begin
            beats.push_back(m_axis_tdata);
            ends_out += int'(m_axis_tdata[63:62] == 2'b10);
        end

        // Bits 3 and 4 together are a rewind, counted in neither
        for (int k = 0; k < 6; k++) begin
            counts[k] += int'(stat_err[k] && !(k inside {3, 4} && stat_err[3] && stat_err[4]));
        end
        counts[8] += int'(stat_err[3] && stat_err[4]);
        counts[6] += int'(stat_err[6]) + int'(stat_err[7]);
        counts[7] += int'(stat_err[8]) + int'(stat_err[9]);
    end

    // Register writes of the case that reach this partition. The partition
    // takes word addresses, with its own remap entries at 0x100 + c.
    logic [31:0] written [512];
    logic        was_written [512];

    task automatic write_word(input logic [8:0] address, input logic [31:0] value);
        cfg_wr = 1'b1;
        cfg_addr = address;
        cfg_wdata = value;
        written[address] = value;
        was_written[address] = 1'b1;
        tick();
        cfg_wr = 1'b0;
    endtask

    task automatic apply_config;
        for (int n = 0; n < 4096 && config_lines[n] !== 44'hFFF00000000; n++) begin
            logic [11:0] address;
            logic [31:0] value;
            address = config_lines[n][43:32];
            value = config_lines[n][31:0];
            if (address >= 12'h014 && address < 12'h400) begin
                write_word(9'(address >> 2), value);
            end else if (address >= 12'h400 + 12'(12'h200 * part) && address < 12'h600 + 12'(12'h200 * part)) begin
                remap[(address - 12'h400 - 12'(12'h200 * part)) / 4] = value[9:0];
                write_word(9'h100 + 9'((address - 12'h400 - 12'(12'h200 * part)) / 4), value);
            end
        end
    endtask

    // Read back every remap entry and a few written settings. The address
    // is set just after an edge, and cfg_rdata holds the word three cycles
    // after the address reaches the pins.
    task automatic read_back;
        logic [8:0] addresses [$];
        for (int c = 0; c < 128; c++) begin
            addresses.push_back(9'h100 + 9'(c));
        end
        for (int a = 0; a < 9'h100; a++) begin
            if (was_written[a]) begin
                addresses.push_back(9'(a));
            end
        end
        for (int k = 0; k < addresses.size() + 2; k++) begin
            if (k < addresses.size()) begin
                cfg_addr = addresses[k];
            end
            tick();
            if (k >= 2) begin
                logic [8:0]  address;
                logic [31:0] want;
                address = addresses[k - 2];
                want = address[8] ? {22'd0, remap[address[6:0]]} : written[address];
                if (address[8] == 1'b0 && address >= 9'h020 && address < 9'h044) begin
                    want = address[0] ? want & 32'h7F : want & 32'h7FFFF;
                end else if (address[8] == 1'b0 && address >= 9'h080) begin
                    want = want & 32'h7F;
                end else if (address == 9'h008) begin
                    want = want & 32'h1F03FFFF;
                end
                if (cfg_rdata !== want) begin
                    fail($sformatf("word %h reads %h, expected %h", address, cfg_rdata, want));
                end
            end
        end
    endtask

    // Compare window by window: end-of-window beats in order, primitives as a set
    task automatic check_beats;
        int          position;
        logic [63:0] want [$];
        logic [63:0] got [$];
        int          got_index;
        position = 0;
        got_index = 0;
        while (expect_lines[position] !== 64'hFFFFFFFFFFFFFFFF) begin
            want.delete();
            got.delete();
            while (expect_lines[position] !== 64'hFFFFFFFFFFFFFFFF && expect_lines[position][63:62] == 2'b01) begin
                want.push_back(expect_lines[position]);
                position++;
            end
            while (got_index < beats.size() && beats[got_index][63:62] == 2'b01) begin
                got.push_back(beats[got_index]);
                got_index++;
            end
            want.sort();
            got.sort();
            if (want != got) begin
                fail($sformatf("primitives before beat %0d: %0d, expected %0d", position, got.size(), want.size()));
                for (int k = 0; k < got.size(); k++) $display("  got      %h", got[k]);
                for (int k = 0; k < want.size(); k++) $display("  expected %h", want[k]);
            end
            if (expect_lines[position] === 64'hFFFFFFFFFFFFFFFF) begin
                break;
            end
            if (got_index >= beats.size() || beats[got_index] != expect_lines[position]) begin
                fail($sformatf("beat %0d is %h, expected end-of-window %h", got_index,
                               got_index < beats.size() ? beats[got_index] : 64'hx, expect_lines[position]));
                return;
            end
            got_index++;
            position++;
        end
        if (got_index != beats.size()) begin
            fail($sformatf("%0d beats out, %0d expected", beats.size(), got_index));
        end
    endtask

    // March C- through the partition's BIST port
    task automatic bist_step(input logic write, input logic [7:0] address, input logic value);
        bist_wr_en = write;
        bist_rd_en = !write;
        bist_addr = address;
        bist_data = value;
        bist_exp = value;
        tick();
        bist_wr_en = 1'b0;
        bist_rd_en = 1'b0;
    endtask

    task automatic march;
        for (int a = 0; a < 256; a++) bist_step(1'b1, 8'(a), 1'b0);
        for (int a = 0; a < 256; a++) begin
            bist_step(1'b0, 8'(a), 1'b0);
            bist_step(1'b1, 8'(a), 1'b1);
        end
        for (int a = 0; a < 256; a++) begin
            bist_step(1'b0, 8'(a), 1'b1);
            bist_step(1'b1, 8'(a), 1'b0);
        end
        for (int a = 255; a >= 0; a--) begin
            bist_step(1'b0, 8'(a), 1'b0);
            bist_step(1'b1, 8'(a), 1'b1);
        end
        for (int a = 255; a >= 0; a--) begin
            bist_step(1'b0, 8'(a), 1'b1);
            bist_step(1'b1, 8'(a), 1'b0);
        end
        for (int a = 0; a < 256; a++) bist_step(1'b0, 8'(a), 1'b0);
        repeat (8) tick();
    endtask

    task automatic wait_idle(input int limit);
        int waited;
        waited = 0;
        while (stat_idle !== 1'b1 && waited < limit) begin
            tick();
            waited++;
        end
        if (stat_idle !== 1'b1) begin
            fail("partition not idle");
        end
    endtask

    // Directed runs on the stop, the intake's room rule and the merge after
    // two far resynchronizations
    task automatic read_case;
        $readmemh({case_dir, "/config.hex"}, config_lines);
        $readmemh({case_dir, $sformatf("/in%0d.hex", part)}, input_lines);
        $readmemh({expect_dir, $sformatf("/p%0d_expect.hex", part)}, expect_lines);
        $readmemh({expect_dir, $sformatf("/p%0d_counters.hex", part)}, counter_lines);
        input_words = 0;
        while (input_lines[input_words] !== 35'h200000000) begin
            input_words++;
        end
        if (input_words == 0 || expect_lines[0] === 64'hx) begin
            fail($sformatf("case %s or its expected beats missing", case_dir));
        end
    endtask

    task automatic restart_partition;
        cfg_run = 1'b0;
        source_on = 1'b0;
        direct_drive = 1'b0;
        s_axis_tvalid = 1'b0;
        idle_watch = 1'b0;
        tick();
        rst_n = 1'b0;
        repeat (4) tick();
        rst_n = 1'b1;
        repeat (4) tick();
        beats.delete();
        ends_out = 0;
        counts = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
        next_word = 0;
        past_sync = 1'b0;
        inside_packet = 1'b0;
        held_inside = 0;
        longest_held = 0;
        idle_seen = 1'b0;
        wait_idle(20);
        apply_config();
    endtask

    task automatic check_counters;
        for (int k = 0; k < 9; k++) begin
            if (counts[k] != int'(counter_lines[k])) begin
                fail($sformatf("error %0d counted %0d times, expected %0d", k, counts[k], counter_lines[k]));
            end
        end
    endtask

    // Keeps the input words and expected beats of the first window only
    task automatic first_window_only;
        int position;
        for (int n = 1; n < input_words; n++) begin
            if (input_lines[n - 1][32] && n > 1 && input_lines[n][15:0] != input_lines[1][15:0]) begin
                input_words = n;
                break;
            end
        end
        position = 0;
        while (expect_lines[position][63:62] == 2'b01) begin
            position++;
        end
        expect_lines[position + 1] = 64'hFFFFFFFFFFFFFFFF;
    endtask

    // End beats exactly as expected and in order, each primitive once and
    // before the end beat of its own window, in any place before that
    task automatic check_end_order;
        int          ends_seen;
        int          want_ends;
        int unsigned left [logic [63:0]];
        bit          closed [logic [15:0]];
        logic [63:0] ends [$];
        int          missing;
        for (int n = 0; expect_lines[n] !== 64'hFFFFFFFFFFFFFFFF; n++) begin
            if (expect_lines[n][63:62] == 2'b10) begin
                ends.push_back(expect_lines[n]);
            end else begin
                left[expect_lines[n]]++;
            end
        end
        want_ends = ends.size();
        ends_seen = 0;
        foreach (beats[n]) begin
            if (beats[n][63:62] == 2'b10) begin
                if (ends_seen >= want_ends || beats[n] != ends[ends_seen]) begin
                    fail($sformatf("beat %0d is %h, expected end-of-window %h", n, beats[n],
                                   ends_seen < want_ends ? ends[ends_seen] : 64'hx));
                    return;
                end
                closed[beats[n][51:36]] = 1'b1;
                ends_seen++;
            end else if (beats[n][63:62] == 2'b01 && left.exists(beats[n]) && left[beats[n]] > 0) begin
                left[beats[n]]--;
                if (closed.exists(beats[n][51:36])) begin
                    fail($sformatf("beat %0d, primitive %h, after the end beat of its window", n, beats[n]));
                end
            end else begin
                fail($sformatf("beat %0d, %h, is not expected or came twice", n, beats[n]));
            end
        end
        missing = 0;
        foreach (left[beat]) begin
            if (left[beat] > 0 && missing < 4) begin
                $display("  missing  %h", beat);
            end
            missing += left[beat];
        end
        if (ends_seen != want_ends || missing != 0) begin
            fail($sformatf("%0d of %0d end beats and %0d primitives missing, last end beat %h", ends_seen,
                           want_ends, missing, ends_seen > 0 ? ends[ends_seen - 1] : 64'h0));
        end
    endtask

    // Two forward resynchronizations that add up to more than 32,768
    // windows, at one word a cycle with the output open. Lane 1 holds
    // primitives of the first jump for about 48,000 cycles, and the input
    // waits behind them. Every window but the last must close while run is
    // still set, and the stop must then end idle.
    task automatic test_resync_twice;
        int start;
        int want_ends;
        read_case();
        apply_config();
        want_ends = 0;
        for (int n = 0; expect_lines[n] !== 64'hFFFFFFFFFFFFFFFF; n++) begin
            want_ends += int'(expect_lines[n][63:62] == 2'b10);
        end
        valid_percent = 100;
        ready_percent = 100;
        cfg_run = 1'b1;
        tick();
        source_on = 1'b1;
        start = cycle;
        while ((next_word < input_words || ends_out < want_ends - 1) && cycle < start + 120000) begin
            tick();
        end
        if (next_word < input_words || ends_out < want_ends - 1) begin
            fail($sformatf("%0d of %0d input words taken and %0d of %0d windows closed with run set",
                           next_word, input_words, ends_out, want_ends - 1));
        end
        repeat (20) tick();
        cfg_run = 1'b0;
        wait_idle(60000);
        repeat (10) tick();
        check_end_order();
        check_counters();
        $display("%0d words in, %0d beats out", next_word, beats.size());
    endtask

    // 128 packets of one window, one for each channel, at one word a
    // cycle. Once a header is taken, its packet must be taken whole without
    // a wait. Then again with the output held for 4,000 cycles.
    task automatic test_room;
        int start;
        read_case();
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 1) begin
                restart_partition();
            end else begin
                apply_config();
            end
            valid_percent = 100;
            ready_percent = pass == 0 ? 100 : 0;
            cfg_run = 1'b1;
            tick();
            source_on = 1'b1;
            start = cycle;
            while (next_word < input_words && cycle < start + 100000) begin
                tick();
                if (cycle > start + 4000) begin
                    ready_percent = 100;
                end
            end
            ready_percent = 100;
            if (next_word < input_words) begin
                fail($sformatf("%0d of %0d input words taken", next_word, input_words));
            end
            if (held_inside != 0) begin
                fail($sformatf("output %s: s_axis_tready low in %0d cycles inside accepted packets, longest %0d",
                               pass == 0 ? "open" : "held", held_inside, longest_held));
            end
            repeat (20) tick();
            cfg_run = 1'b0;
            wait_idle(20000);
            repeat (10) tick();
            check_beats();
            check_counters();
            $display("output %s: %0d words in, %0d beats out", pass == 0 ? "open" : "held", next_word,
                     beats.size());
        end
    endtask

    // One window on a few channels, then the output held and run cleared.
    // stat_idle must stay low while the last end beat waits.
    task automatic test_idle_beat;
        read_case();
        first_window_only();
        apply_config();
        valid_percent = 100;
        ready_percent = 100;
        cfg_run = 1'b1;
        tick();
        source_on = 1'b1;
        repeat (1500) tick();
        if (next_word < input_words) begin
            fail($sformatf("%0d of %0d input words taken", next_word, input_words));
        end
        ready_percent = 0;
        idle_watch = 1'b1;
        cfg_run = 1'b0;
        repeat (200) tick();
        ready_percent = 100;
        wait_idle(5000);
        repeat (10) tick();
        idle_watch = 1'b0;
        check_beats();
        for (int k = 0; k < 9; k++) begin
            if (counts[k] != 0) begin
                fail($sformatf("error %0d counted %0d times", k, counts[k]));
            end
        end
        $display("%0d words in, %0d beats out, stat_idle with a beat pending in %0d cycles", next_word,
                 beats.size(), idle_faults);
    endtask

    // Drives one word and waits for it to be taken
    task automatic drive_word(input logic [34:0] line);
        logic ready;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = line[31:0];
        s_axis_tlast = line[32];
        for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
            ready = s_axis_tready;
            tick();
            if (ready) begin
                s_axis_tvalid = 1'b0;
                return;
            end
        end
        s_axis_tvalid = 1'b0;
        fail("word not taken in 2,000 cycles");
    endtask

    // The last word of an open packet offered once, so that it is taken at
    // the Nth rising edge after cfg_run fell, N = 1016 to 1026. Either the
    // word is refused and the packet abandoned, or the packet is complete
    // and its primitives come out with no ABANDON.
    task automatic test_abandon_edge;
        int          first;
        int          last;
        int          taken_count;
        logic        ready;
        logic [63:0] hits [$];
        logic [63:0] seen [$];
        read_case();
        first = -1;
        for (int n = 1; n < input_words; n++) begin
            if (input_lines[n - 1][32] && input_lines[n][31:24] == 8'hA5 && input_lines[n][22:16] == 7'd2) begin
                first = n;
                break;
            end
        end
        last = first;
        while (first >= 0 && !input_lines[last][32]) begin
            last++;
        end
        for (int n = 0; expect_lines[n] !== 64'hFFFFFFFFFFFFFFFF; n++) begin
            if (first >= 0 && expect_lines[n][63:62] == 2'b01 && expect_lines[n][61:52] == 10'(remap[2])
                && expect_lines[n][51:36] == input_lines[first][15:0]) begin
                hits.push_back(expect_lines[n]);
            end
        end
        if (first < 0 || last - first < 3 || hits.size() == 0) begin
            fail("the case has no packet with a hit on channel 2");
            return;
        end
        hits.sort();
        taken_count = 0;
        for (int edge_number = 1016; edge_number <= 1026; edge_number++) begin
            restart_partition();
            ready_percent = 100;
            cfg_run = 1'b1;
            tick();
            direct_drive = 1'b1;
            drive_word(input_lines[0]);
            for (int n = first; n < last; n++) begin
                drive_word(input_lines[n]);
            end
            repeat (20) tick();
            cfg_run = 1'b0;
            repeat (edge_number - 1) tick();
            s_axis_tvalid = 1'b1;
            s_axis_tdata = input_lines[last][31:0];
            s_axis_tlast = 1'b1;
            ready = s_axis_tready;
            tick();
            s_axis_tvalid = 1'b0;
            wait_idle(5000);
            repeat (10) tick();
            seen.delete();
            foreach (beats[n]) begin
                if (beats[n][63:62] == 2'b01 && beats[n][61:52] == hits[0][61:52]) begin
                    seen.push_back(beats[n]);
                end
            end
            seen.sort();
            if (ready) begin
                taken_count++;
                if (counts[5] != 0 || seen != hits) begin
                    fail($sformatf("last word taken at edge %0d: ABANDON %0d, %0d of %0d primitives out",
                                   edge_number, counts[5], seen.size(), hits.size()));
                end
            end else if (counts[5] != 1 || seen.size() != 0) begin
                fail($sformatf("last word refused at edge %0d: ABANDON %0d, %0d primitives out", edge_number,
                               counts[5], seen.size()));
            end
        end
        $display("last word taken at %0d of 11 edges from 1016 to 1026", taken_count);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_dir));
        void'($value$plusargs("expect=%s", expect_dir));
        void'($value$plusargs("part=%d", part));
        for (int c = 0; c < 128; c++) begin
            remap[c] = 10'(c);
        end
        for (int a = 0; a < 512; a++) begin
            was_written[a] = 1'b0;
        end

        repeat (4) tick();
        rst_n = 1'b1;
        repeat (4) tick();
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || stat_err !== '0 || bist_fail !== '0 ||
            scan_out !== '0) begin
            fail("outputs after reset");
        end
        wait_idle(20);

        if (test_name == "case") begin
            $readmemh({case_dir, "/config.hex"}, config_lines);
            $readmemh({case_dir, $sformatf("/in%0d.hex", part)}, input_lines);
            $readmemh({expect_dir, $sformatf("/p%0d_expect.hex", part)}, expect_lines);
            $readmemh({expect_dir, $sformatf("/p%0d_counters.hex", part)}, counter_lines);
            input_words = 0;
            while (input_lines[input_words] !== 35'h200000000) begin
                input_words++;
            end
            if (input_words == 0) begin
                fail("empty input");
            end
            apply_config();
            read_back();

            cfg_run = 1'b1;
            tick();
            source_on = 1'b1;
            while (next_word < input_words && cycle < 100000) begin
                tick();
            end
            repeat (20) tick();
            cfg_run = 1'b0;
            ready_percent = 100;
            wait_idle(10000);
            repeat (10) tick();

            check_beats();
            for (int k = 0; k < 9; k++) begin
                if (counts[k] != int'(counter_lines[k])) begin
                    fail($sformatf("error %0d counted %0d times, expected %0d", k, counts[k], counter_lines[k]));
                end
            end
            $display("%0d words in, %0d beats out", input_words, beats.size());
        end else if (test_name == "bist") begin
            // a clean March, then one flipped bit on lane 1's packet buffer
            bist_en = 1'b1;
            repeat (4) tick();
            march();
            if (bist_fail !== 4'b0000) begin
                fail($sformatf("clean March failed: %b", bist_fail));
            end
            bist_step(1'b0, 8'd9, 1'b0);
            force dut.g_lane[1].u_lane.pkt_rd_data[4] = 1'b1;
            repeat (8) tick();
            release dut.g_lane[1].u_lane.pkt_rd_data[4];
            repeat (10) tick();
            if (bist_fail !== 4'b0100) begin
                fail($sformatf("fail bits %b after a flipped bit in lane 1's packet buffer, expected 0100", bist_fail));
            end
            bist_clear = 1'b1;
            tick();
            bist_clear = 1'b0;
            repeat (4) tick();
            if (bist_fail !== 4'b0000) begin
                fail("fail bits not cleared");
            end
            bist_en = 1'b0;
            repeat (8) tick();
            wait_idle(100);
        end else if (test_name == "resync_twice") begin
            test_resync_twice();
        end else if (test_name == "room") begin
            test_room();
        end else if (test_name == "idle_beat") begin
            test_idle_beat();
        end else if (test_name == "abandon_edge") begin
            test_abandon_edge();
        end else begin
            fail($sformatf("unknown test %s", test_name));
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
