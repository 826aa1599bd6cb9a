// Unit bench for top_regfile: reset values, access rules, counters, and the
// settings and REMAP accesses forwarded to four partitions' configuration port
`timescale 1ns/1ps

module regfile_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.75 clk = ~clk;

    logic         access_start = 1'b0;
    logic         access_write = 1'b0;
    logic [9:0]   access_addr = '0;
    logic [31:0]  access_wdata = '0;
    logic         access_done;
    logic [31:0]  access_rdata;
    logic         access_error;

    logic         idle = 1'b1;
    logic         bist_busy = 1'b0;
    logic         bist_done = 1'b0;
    logic         bist_pass = 1'b0;
    logic [17:0]  bist_fail = '0;
    logic [39:0]  stat_err = '0;

    logic         run;
    logic [3:0]   part_en;
    logic         clear_state;
    logic         clear_busy;
    logic         bist_start;
    logic [3:0]   cfg_wr;
    logic [8:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [127:0] cfg_rdata;

    top_regfile u_regs (
        .clk          (clk),
        .rst_n        (rst_n),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .access_error (access_error),
        .idle         (idle),
        .bist_busy    (bist_busy),
        .bist_done    (bist_done),
        .bist_pass    (bist_pass),
        .bist_fail    (bist_fail),
        .stat_err     (stat_err),
        .run          (run),
        .part_en      (part_en),
        .clear_state  (clear_state),
        .clear_busy   (clear_busy),
        .bist_start   (bist_start),
        .cfg_wr       (cfg_wr),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata)
    );

    int errors = 0;

    // Partitions, each with its own part_config and remap table, placed as
    // in the top: one register stage to the northern pair, two to the
    // southern, and one on the way back. Every answer is held one more
    // cycle, so that it takes the 4 cycles that the port allows.
    // The bench can also drive a partition's port itself (poke_*).
    logic [3:0]  poke_on = '0;
    logic        poke_wr = 1'b0;
    logic [8:0]  poke_addr = '0;
    logic [31:0] poke_wdata = '0;

    logic [15:0]  part_threshold [4];
    logic [3:0]   part_gap [4];
    logic [6:0]   part_ped_limit [4];
    logic [95:0]  part_coef [4];
    logic [341:0] part_code_limit [4];
    logic [125:0] part_code_index [4];
    logic [895:0] part_symbol [4];
    logic [17:0]  part_esc_code [4];
    logic [4:0]   part_esc_len [4];

    for (genvar p = 0; p < 4; p++) begin : g_part
        localparam int STAGES = (p < 2) ? 1 : 2;

        logic        stage_wr [2];
        logic [8:0]  stage_addr [2];
        logic [31:0] stage_wdata [2];
        logic        port_wr;
        logic [8:0]  port_addr;
        logic [31:0] port_wdata;
        logic [31:0] port_rdata;
        logic [31:0] late_rdata;
        logic [31:0] back_rdata;
        logic        remap_wr;
        logic [6:0]  remap_addr;
        logic [9:0]  remap_wdata;
        logic [9:0]  remap_rdata;
        logic [9:0]  detector;

        always @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_wr <= '{1'b0, 1'b0};
                stage_addr <= '{9'd0, 9'd0};
                stage_wdata <= '{32'd0, 32'd0};
                late_rdata <= '0;
                back_rdata <= '0;
            end else begin
                stage_wr[0] <= cfg_wr[p];
                stage_addr[0] <= cfg_addr;
                stage_wdata[0] <= cfg_wdata;
                stage_wr[1] <= stage_wr[0];
                stage_addr[1] <= stage_addr[0];
                stage_wdata[1] <= stage_wdata[0];
                late_rdata <= port_rdata;
                back_rdata <= late_rdata;
            end
        end

        assign port_wr = poke_on[p] ? poke_wr : stage_wr[STAGES - 1];
        assign port_addr = poke_on[p] ? poke_addr : stage_addr[STAGES - 1];
        assign port_wdata = poke_on[p] ? poke_wdata : stage_wdata[STAGES - 1];
        assign cfg_rdata[32*p +: 32] = back_rdata;

        part_config u_config (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (1'b0),
            .cfg_wr      (port_wr),
            .cfg_addr    (port_addr),
            .cfg_wdata   (port_wdata),
            .cfg_rdata   (port_rdata),
            .threshold   (part_threshold[p]),
            .gap         (part_gap[p]),
            .ped_limit   (part_ped_limit[p]),
            .coef        (part_coef[p]),
            .code_limit  (part_code_limit[p]),
            .code_index  (part_code_index[p]),
            .symbol      (part_symbol[p]),
            .esc_code    (part_esc_code[p]),
            .esc_len     (part_esc_len[p]),
            .remap_wr    (remap_wr),
            .remap_addr  (remap_addr),
            .remap_wdata (remap_wdata),
            .remap_rdata (remap_rdata)
        );

        part_remap u_remap (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (1'b0),
            .wr_en           (remap_wr),
            .wr_addr         (remap_addr),
            .wr_data         (remap_wdata),
            .rd_addr         (remap_addr),
            .rd_data         (remap_rdata),
            .lookup_channel  (7'd0),
            .lookup_detector (detector)
        );
    end

    // Write strobes: all four partitions for a setting, one for REMAP
    int setting_pulses = 0;
    int remap_pulses [4] = '{0, 0, 0, 0};

    always @(posedge clk) begin
        if (rst_n && cfg_wr == 4'hF) begin
            setting_pulses++;
        end else if (rst_n && $onehot(cfg_wr)) begin
            remap_pulses[$clog2(cfg_wr)]++;
        end else if (rst_n && cfg_wr != 4'd0) begin
            $display("BENCH FAIL: write strobes %b", cfg_wr);
            errors++;
        end
    end

    // Pulse counters
    int clear_pulses = 0;
    int bist_pulses = 0;

    always @(posedge clk) begin
        if (rst_n && clear_state) clear_pulses++;
        if (rst_n && bist_start) bist_pulses++;
    end

    // One access, driven and sampled at the falling edge
    task automatic access(input bit write, input logic [11:0] byte_addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit refused);
        int cycles;
        @(negedge clk);
        access_start = 1'b1;
        access_write = write;
        access_addr = byte_addr[11:2];
        access_wdata = wdata;
        @(negedge clk);
        access_start = 1'b0;
        cycles = 0;
        while (!access_done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 40) begin
                $display("BENCH FAIL: no answer from %h", byte_addr);
                $finish;
            end
        end
        rdata = access_rdata;
        refused = access_error;
        @(negedge clk);
    endtask

    task automatic expect_read(input logic [11:0] byte_addr, input logic [31:0] value);
        logic [31:0] rdata;
        bit refused;
        access(1'b0, byte_addr, 32'd0, rdata, refused);
        if (refused || rdata !== value) begin
            $display("BENCH FAIL: read %h gave %h (refused %0d), expected %h", byte_addr, rdata, refused,
                     value);
            errors++;
        end
    endtask

    task automatic expect_write(input logic [11:0] byte_addr, input logic [31:0] value, input bit refusal);
        logic [31:0] rdata;
        bit refused;
        access(1'b1, byte_addr, value, rdata, refused);
        if (refused != refusal || rdata !== 32'd0) begin
            $display("BENCH FAIL: write %h refused %0d, expected %0d", byte_addr, refused, refusal);
            errors++;
        end
    endtask

    // The bench's own access to one partition's port, around the top
    task automatic poke_write(input logic [3:0] parts, input logic [8:0] addr, input logic [31:0] value);
        @(negedge clk);
        poke_on = parts;
        poke_wr = 1'b1;
        poke_addr = addr;
        poke_wdata = value;
        @(negedge clk);
        poke_wr = 1'b0;
        @(negedge clk);
        poke_on = '0;
    endtask

    task automatic poke_expect(input int p, input logic [8:0] addr, input logic [31:0] value);
        @(negedge clk);
        poke_on[p] = 1'b1;
        poke_addr = addr;
        repeat (6) @(negedge clk);
        if (cfg_rdata[32*p +: 32] !== value) begin
            $display("BENCH FAIL: partition %0d word %h reads %h, expected %h", p, addr, cfg_rdata[32*p +: 32],
                     value);
            errors++;
        end
        poke_on = '0;
    endtask

    // Expected contents of the settings registers
    logic [15:0] want_threshold;
    logic [3:0]  want_gap;
    logic [6:0]  want_ped_limit;
    logic [17:0] want_esc_code;
    logic [4:0]  want_esc_len;
    logic [7:0]  want_coef [12];
    logic [18:0] want_limit [18];
    logic [6:0]  want_index [18];
    logic [6:0]  want_symbol [128];
    logic [9:0]  want_remap [4][128];

    // Every partition must hold the expected settings once the last write
    // has passed the register stages
    task automatic check_settings(input string when);
        repeat (8) @(negedge clk);
        for (int p = 0; p < 4; p++) begin
            bit bad;
            bad = (part_threshold[p] !== want_threshold) || (part_gap[p] !== want_gap)
               || (part_ped_limit[p] !== want_ped_limit) || (part_esc_code[p] !== want_esc_code)
               || (part_esc_len[p] !== want_esc_len);
            for (int k = 0; k < 12; k++) bad |= (part_coef[p][8*k +: 8] !== want_coef[k]);
            for (int l = 0; l < 18; l++) bad |= (part_code_limit[p][19*l +: 19] !== want_limit[l]);
            for (int l = 0; l < 18; l++) bad |= (part_code_index[p][7*l +: 7] !== want_index[l]);
            for (int i = 0; i < 128; i++) bad |= (part_symbol[p][7*i +: 7] !== want_symbol[i]);
            if (bad) begin
                $display("BENCH FAIL: settings of partition %0d differ %s", p, when);
                errors++;
            end
        end
    endtask

    task automatic read_settings;
        expect_read(12'h014, {16'd0, want_threshold});
        expect_read(12'h018, {28'd0, want_gap});
        expect_read(12'h01C, {25'd0, want_ped_limit});
        expect_read(12'h020, {3'd0, want_esc_len, 6'd0, want_esc_code});
        for (int k = 0; k < 12; k++) expect_read(12'h040 + 12'(4*k), {24'd0, want_coef[k]});
        for (int l = 0; l < 18; l++) expect_read(12'h080 + 12'(8*l), {13'd0, want_limit[l]});
        for (int l = 0; l < 18; l++) expect_read(12'h084 + 12'(8*l), {25'd0, want_index[l]});
        for (int i = 0; i < 128; i++) expect_read(12'h200 + 12'(4*i), {25'd0, want_symbol[i]});
    endtask

    // Writes every settings register with random data, keeping the model
    // only when the write should be taken
    task automatic write_settings(input bit refusal);
        logic [31:0] value;
        value = $urandom;
        expect_write(12'h014, value, refusal);
        if (!refusal) want_threshold = value[15:0];
        value = $urandom;
        expect_write(12'h018, value, refusal);
        if (!refusal) want_gap = value[3:0];
        value = $urandom;
        expect_write(12'h01C, value, refusal);
        if (!refusal) want_ped_limit = value[6:0];
        value = $urandom;
        expect_write(12'h020, value, refusal);
        if (!refusal) begin
            want_esc_code = value[17:0];
            want_esc_len = value[28:24];
        end
        for (int k = 0; k < 12; k++) begin
            value = $urandom;
            expect_write(12'h040 + 12'(4*k), value, refusal);
            if (!refusal) want_coef[k] = value[7:0];
        end
        for (int l = 0; l < 18; l++) begin
            value = $urandom;
            expect_write(12'h080 + 12'(8*l), value, refusal);
            if (!refusal) want_limit[l] = value[18:0];
            value = $urandom;
            expect_write(12'h084 + 12'(8*l), value, refusal);
            if (!refusal) want_index[l] = value[6:0];
        end
        for (int i = 0; i < 128; i++) begin
            value = $urandom;
            expect_write(12'h200 + 12'(4*i), value, refusal);
            if (!refusal) want_symbol[i] = value[6:0];
        end
    endtask

    task automatic read_remap;
        for (int p = 0; p < 4; p++) begin
            for (int c = 0; c < 128; c++) begin
                expect_read(12'h400 + 12'(512*p + 4*c), 32'(want_remap[p][c]));
            end
        end
    endtask

    // Error pulses, applied for one cycle from the falling edge
    task automatic pulse_errors(input logic [39:0] bits);
        @(negedge clk);
        stat_err = bits;
        @(negedge clk);
        stat_err = '0;
    endtask

    int want_count [4][8];
    int want_rewind [4];

    task automatic check_counters(input string when);
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                expect_read(12'hC00 + 12'(32*p + 4*k), 32'(want_count[p][k]));
            end
            expect_read(12'hC90 + 12'(4*p), 32'(want_rewind[p]));
        end
        $display("counters checked %s", when);
    endtask

    initial begin
        logic [31:0] rdata;
        bit refused;
        int count_before;
        int remap_before [4];
        logic [8:0] unlisted [10];

        void'($urandom(7));
        #20;
        @(negedge clk);
        rst_n = 1'b1;

        // Reset values
        want_threshold = 16'd64;
        want_gap = 4'd2;
        want_ped_limit = 7'd16;
        want_esc_code = '0;
        want_esc_len = '0;
        for (int k = 0; k < 12; k++) want_coef[k] = '0;
        for (int l = 0; l < 18; l++) want_limit[l] = '0;
        for (int l = 0; l < 18; l++) want_index[l] = '0;
        for (int i = 0; i < 128; i++) want_symbol[i] = '0;
        for (int p = 0; p < 4; p++) for (int c = 0; c < 128; c++) want_remap[p][c] = 10'(c);
        check_settings("after reset");
        expect_read(12'h000, 32'h5450_4701);
        expect_read(12'h004, 32'd0);
        expect_read(12'h008, 32'd0);
        expect_read(12'h00C, 32'h1);
        expect_read(12'h010, 32'hF);
        read_settings();
        read_remap();
        for (int p = 0; p < 4; p++) for (int k = 0; k < 8; k++) want_count[p][k] = 0;
        for (int p = 0; p < 4; p++) want_rewind[p] = 0;
        check_counters("after reset");
        expect_read(12'hC80, 32'd0);
        $display("reset values checked");

        // Settings while idle reach every partition, and are refused otherwise
        count_before = setting_pulses;
        write_settings(1'b0);
        check_settings("after idle writes");
        read_settings();
        if (setting_pulses != count_before + 180) begin
            $display("BENCH FAIL: %0d settings writes, expected 180", setting_pulses - count_before);
            errors++;
        end
        idle = 1'b0;
        count_before = setting_pulses;
        write_settings(1'b1);
        check_settings("after refused writes");
        read_settings();
        if (setting_pulses != count_before) begin
            $display("BENCH FAIL: refused settings writes reached the partitions");
            errors++;
        end
        idle = 1'b1;
        $display("idle-only settings checked");

        // Settings reads are answered by partition 0. The other three are
        // given other values behind the register file's back, then
        // partition 0 alone is changed.
        poke_write(4'b1110, 9'h005, {16'd0, ~want_threshold});
        poke_write(4'b1110, 9'h013, {24'd0, ~want_coef[3]});
        poke_write(4'b1110, 9'h029, {25'd0, ~want_index[4]});
        poke_write(4'b1110, 9'h0CD, {25'd0, ~want_symbol[77]});
        read_settings();
        want_threshold = ~want_threshold;
        want_symbol[77] = ~want_symbol[77];
        poke_write(4'b0001, 9'h005, {16'd0, want_threshold});
        poke_write(4'b0001, 9'h0CD, {25'd0, want_symbol[77]});
        read_settings();
        write_settings(1'b0);
        check_settings("after the partitions were brought back in step");
        $display("settings reads from partition 0 checked");

        // Partition words that are not listed read 0 and take no write
        unlisted = '{9'h000, 9'h004, 9'h009, 9'h00F, 9'h01C, 9'h01F, 9'h044, 9'h07F, 9'h180, 9'h1FF};
        for (int i = 0; i < 10; i++) begin
            poke_write(4'b0010, unlisted[i], 32'hFFFF_FFFF);
            poke_expect(1, unlisted[i], 32'd0);
        end
        check_settings("after writes to unlisted partition words");
        read_remap();
        poke_expect(1, 9'h008, {3'd0, want_esc_len, 6'd0, want_esc_code});
        poke_expect(2, 9'h042, {13'd0, want_limit[17]});
        poke_expect(3, 9'h17F, 32'd127);
        $display("partition words checked");

        // CTRL and PART_EN at any time
        idle = 1'b0;
        expect_write(12'h004, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'h004, 32'h1);
        if (run !== 1'b1) begin
            $display("BENCH FAIL: run not set");
            errors++;
        end
        expect_write(12'h010, 32'hFFFF_FFF5, 1'b0);
        expect_read(12'h010, 32'h5);
        if (part_en !== 4'h5) begin
            $display("BENCH FAIL: part_en %h", part_en);
            errors++;
        end
        expect_write(12'h004, 32'h0, 1'b0);
        expect_read(12'h004, 32'h0);

        // Setting run during BIST or clear-state is refused, clearing it is not
        idle = 1'b1;
        bist_busy = 1'b1;
        expect_write(12'h004, 32'h1, 1'b1);
        expect_read(12'h004, 32'h0);
        expect_write(12'h004, 32'h0, 1'b0);
        bist_busy = 1'b0;
        expect_write(12'h008, 32'h1, 1'b0);
        if (!clear_busy) begin
            $display("BENCH FAIL: clear_busy low right after clear_state");
            errors++;
        end
        expect_write(12'h004, 32'h1, 1'b1);
        repeat (10) @(negedge clk);
        expect_read(12'h00C, 32'h1);
        expect_write(12'h004, 32'h1, 1'b0);
        expect_read(12'h004, 32'h1);
        expect_write(12'h004, 32'h0, 1'b0);
        $display("run refusals checked");

        // CMD pulses, idle only
        count_before = clear_pulses;
        expect_write(12'h008, 32'h1, 1'b0);
        repeat (10) @(negedge clk);
        count_before = bist_pulses;
        expect_write(12'h008, 32'h2, 1'b0);
        if (bist_pulses != count_before + 1) begin
            $display("BENCH FAIL: bist_start pulses %0d, expected %0d", bist_pulses, count_before + 1);
            errors++;
        end
        idle = 1'b0;
        count_before = clear_pulses + bist_pulses;
        expect_write(12'h008, 32'h3, 1'b1);
        if (clear_pulses + bist_pulses != count_before) begin
            $display("BENCH FAIL: CMD acted while busy");
            errors++;
        end
        expect_read(12'h008, 32'h0);
        idle = 1'b1;
        if (clear_pulses != 2) begin
            $display("BENCH FAIL: clear_state pulses %0d, expected 2", clear_pulses);
            errors++;
        end
        $display("CMD checked");

        // STATUS and BIST_FAIL follow their inputs
        repeat (10) @(negedge clk);
        bist_busy = 1'b1;
        bist_done = 1'b1;
        idle = 1'b0;
        expect_read(12'h00C, 32'h6);
        bist_busy = 1'b0;
        bist_done = 1'b0;
        bist_pass = 1'b1;
        expect_read(12'h00C, 32'h8);
        bist_done = 1'b1;
        bist_fail = 18'h2_A5C3;
        expect_read(12'h00C, 32'hC);
        expect_read(12'hC80, 32'h2_A5C3);
        expect_write(12'hC80, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'hC80, 32'h2_A5C3);
        expect_write(12'h000, 32'h0, 1'b0);
        expect_read(12'h000, 32'h5450_4701);
        expect_write(12'h00C, 32'hFFFF_FFFF, 1'b0);
        expect_read(12'h00C, 32'hC);
        idle = 1'b1;
        bist_done = 1'b0;
        bist_pass = 1'b0;
        bist_fail = '0;
        $display("STATUS checked");

        // Unmapped addresses
        count_before = setting_pulses;
        for (int a = 32'h024; a < 32'h040; a += 4) begin
            access(1'b0, 12'(a), 32'd0, rdata, refused);
            if (!refused || rdata !== 32'd0) begin
                $display("BENCH FAIL: unmapped read %h not refused", a);
                errors++;
            end
            expect_write(12'(a), 32'hFFFF_FFFF, 1'b1);
        end
        for (int i = 0; i < 7; i++) begin
            logic [11:0] unmapped [7];
            unmapped = '{12'h070, 12'h07C, 12'h110, 12'h1FC, 12'hC84, 12'hD00, 12'hFFC};
            access(1'b0, unmapped[i], 32'd0, rdata, refused);
            if (!refused || rdata !== 32'd0) begin
                $display("BENCH FAIL: unmapped read %h not refused", unmapped[i]);
                errors++;
            end
            expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
        end
        check_settings("after unmapped writes");
        if (setting_pulses != count_before) begin
            $display("BENCH FAIL: unmapped writes reached the partitions");
            errors++;
        end
        $display("unmapped addresses checked");

        // Remap tables: a write reaches its own partition only, writes are
        // idle only and reads are taken at any time
        for (int p = 0; p < 4; p++) remap_before[p] = remap_pulses[p];
        count_before = setting_pulses;
        for (int n = 0; n < 32; n++) begin
            int p;
            int c;
            logic [9:0] value;
            p = n % 4;
            c = $urandom_range(0, 127);
            value = 10'($urandom);
            if (value == want_remap[p][c]) value = ~value;
            expect_write(12'h400 + 12'(512*p + 4*c), 32'hFFFF_FC00 | 32'(value), 1'b0);
            want_remap[p][c] = value;
            for (int q = 0; q < 4; q++) begin
                expect_read(12'h400 + 12'(512*q + 4*c), 32'(want_remap[q][c]));
            end
        end
        idle = 1'b0;
        expect_write(12'h400 + 12'(4*5), 32'h3FF, 1'b1);
        expect_read(12'h400 + 12'(4*5), 32'(want_remap[0][5]));
        idle = 1'b1;
        for (int p = 0; p < 4; p++) begin
            if (remap_pulses[p] != remap_before[p] + 8) begin
                $display("BENCH FAIL: %0d remap writes to partition %0d, expected 8", remap_pulses[p] - remap_before[p],
                         p);
                errors++;
            end
        end
        if (setting_pulses != count_before) begin
            $display("BENCH FAIL: remap writes raised every partition's strobe");
            errors++;
        end
        read_remap();
        check_settings("after remap writes");
        $display("remap checked");

        // Error counters: single pulses, lane pairs adding two, saturation,
        // and a clear that meets an error
        for (int n = 0; n < 300; n++) begin
            logic [39:0] bits;
            bits = 40'({$urandom, $urandom});
            pulse_errors(bits);
            for (int p = 0; p < 4; p++) begin
                // bits 3 and 4 together are a rewind
                if (bits[10*p + 3] && bits[10*p + 4]) begin
                    want_rewind[p]++;
                    bits[10*p + 3] = 1'b0;
                    bits[10*p + 4] = 1'b0;
                end
                for (int k = 0; k < 6; k++) want_count[p][k] += int'(bits[10*p + k]);
                want_count[p][6] += int'(bits[10*p + 6]) + int'(bits[10*p + 7]);
                want_count[p][7] += int'(bits[10*p + 8]) + int'(bits[10*p + 9]);
            end
        end
        check_counters("after random pulses");
        @(negedge clk);
        stat_err = {4{10'b0011011001}};
        repeat (66000) @(negedge clk);
        stat_err = '0;
        for (int p = 0; p < 4; p++) begin
            want_count[p][0] = 65535;
            want_count[p][6] = 65535;
            want_rewind[p] = 65535;
        end
        check_counters("after saturation");
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                expect_write(12'hC00 + 12'(32*p + 4*k), 32'd0, 1'b0);
                want_count[p][k] = 0;
            end
            expect_write(12'hC90 + 12'(4*p), 32'd0, 1'b0);
            want_rewind[p] = 0;
        end
        check_counters("after clearing");

        // The clear meets an error pulse on the same counter
        @(negedge clk);
        access_start = 1'b1;
        access_write = 1'b1;
        access_addr = 10'h300 + 10'd8 + 10'd2;
        access_wdata = 32'd0;
        stat_err = {10'd0, 10'd0, 10'b0000000100, 10'd0};
        @(negedge clk);
        access_start = 1'b0;
        stat_err = '0;
        while (!access_done) @(negedge clk);
        @(negedge clk);
        check_counters("after a clear met an error");
        pulse_errors({10'd0, 10'd0, 10'b0000000100, 10'd0});
        want_count[1][2] = 1;
        check_counters("after a later error");

        // The same for a rewind of partition 2
        @(negedge clk);
        access_start = 1'b1;
        access_write = 1'b1;
        access_addr = 10'h324 + 10'd2;
        access_wdata = 32'd0;
        stat_err = {10'd0, 10'b0000011000, 10'd0, 10'd0};
        @(negedge clk);
        access_start = 1'b0;
        stat_err = '0;
        while (!access_done) @(negedge clk);
        @(negedge clk);
        check_counters("after a clear met a rewind");
        pulse_errors({10'd0, 10'b0000011000, 10'd0, 10'd0});
        want_rewind[2] = 1;
        check_counters("after a later rewind");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
