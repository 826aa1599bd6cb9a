// Self-checking testbench of tpg_top
`timescale 1ns / 1ps

module tpg_tb;

    import tpg_tb_pkg::*;

    // Clocks and resets
    localparam real PCLK_PERIOD = 20.014;
    localparam real PCLK_OFFSET = 3.317;
    localparam real CORE_RESET_LENGTH = 80.0;
    localparam real APB_RESET_LENGTH = 60.0;
    localparam real CORE_SETTLE_TIME = 100.0;

    real clk_period;
    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;
    longint unsigned cycle;

    // Ports of the design
    logic [31:0] s0_axis_tdata;
    logic        s0_axis_tvalid;
    logic        s0_axis_tlast;
    logic        s0_axis_tready;
    logic [31:0] s1_axis_tdata;
    logic        s1_axis_tvalid;
    logic        s1_axis_tlast;
    logic        s1_axis_tready;
    logic [31:0] s2_axis_tdata;
    logic        s2_axis_tvalid;
    logic        s2_axis_tlast;
    logic        s2_axis_tready;
    logic [31:0] s3_axis_tdata;
    logic        s3_axis_tvalid;
    logic        s3_axis_tlast;
    logic        s3_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    tpg_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .s0_axis_tdata  (s0_axis_tdata),
        .s0_axis_tvalid (s0_axis_tvalid),
        .s0_axis_tlast  (s0_axis_tlast),
        .s0_axis_tready (s0_axis_tready),
        .s1_axis_tdata  (s1_axis_tdata),
        .s1_axis_tvalid (s1_axis_tvalid),
        .s1_axis_tlast  (s1_axis_tlast),
        .s1_axis_tready (s1_axis_tready),
        .s2_axis_tdata  (s2_axis_tdata),
        .s2_axis_tvalid (s2_axis_tvalid),
        .s2_axis_tlast  (s2_axis_tlast),
        .s2_axis_tready (s2_axis_tready),
        .s3_axis_tdata  (s3_axis_tdata),
        .s3_axis_tvalid (s3_axis_tvalid),
        .s3_axis_tlast  (s3_axis_tlast),
        .s3_axis_tready (s3_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Stream sources and output checker
    logic checker_armed;
    logic out_of_reset;
    bit own_output;

    assign checker_armed = rst_n && out_of_reset;

    tpg_tb_source u_source0 (
        .clk    (clk),
        .cycle  (cycle),
        .tdata  (s0_axis_tdata),
        .tvalid (s0_axis_tvalid),
        .tlast  (s0_axis_tlast),
        .tready (s0_axis_tready)
    );

    tpg_tb_source u_source1 (
        .clk    (clk),
        .cycle  (cycle),
        .tdata  (s1_axis_tdata),
        .tvalid (s1_axis_tvalid),
        .tlast  (s1_axis_tlast),
        .tready (s1_axis_tready)
    );

    tpg_tb_source u_source2 (
        .clk    (clk),
        .cycle  (cycle),
        .tdata  (s2_axis_tdata),
        .tvalid (s2_axis_tvalid),
        .tlast  (s2_axis_tlast),
        .tready (s2_axis_tready)
    );

    tpg_tb_source u_source3 (
        .clk    (clk),
        .cycle  (cycle),
        .tdata  (s3_axis_tdata),
        .tvalid (s3_axis_tvalid),
        .tlast  (s3_axis_tlast),
        .tready (s3_axis_tready)
    );

    tpg_tb_checker u_checker (
        .clk    (clk),
        .cycle  (cycle),
        .armed  (checker_armed && !own_output),
        .tdata  (m_axis_tdata),
        .tvalid (m_axis_tvalid),
        .tlast  (m_axis_tlast),
        .tready (m_axis_tready)
    );

`ifdef BENCH_PROBES
    // Taps inside the lanes for the decode-to-output latency and the code
    // limits. The sign-off's bench must not reach inside the design, and its
    // netlists have no such names, so the taps exist only in a bench built
    // with BENCH_PROBES.
    bit probes_armed;
    logic [7:0]   tap_reset_n;
    logic [7:0]   tap_clear;
    logic [7:0]   tap_enable;
    logic [7:0]   tap_decode;
    logic [7:0]   tap_take;
    logic [7:0]   tap_close;
    logic [63:0]  tap_beat [8];
    logic [7:0]   tap_busy;
    logic [341:0] tap_code_limit [8];

`define LANE_TAP(index, part, lane) \
    assign tap_reset_n[index] = dut.part.g_lane[lane].u_lane.rst_n; \
    assign tap_clear[index]   = dut.part.g_lane[lane].u_lane.bist_en; \
    assign tap_enable[index]  = dut.part.g_lane[lane].u_lane.lane_en; \
    assign tap_decode[index]  = dut.part.g_lane[lane].u_lane.u_decoder.decode \
                                && !dut.part.g_lane[lane].u_lane.u_decoder.err; \
    assign tap_take[index]    = dut.part.g_lane[lane].u_lane.y_sample; \
    assign tap_close[index]   = dut.part.g_lane[lane].u_lane.u_hit_finder.close; \
    assign tap_beat[index]    = dut.part.g_lane[lane].u_lane.beat_data; \
    assign tap_busy[index]    = dut.part.g_lane[lane].u_lane.u_decoder.busy; \
    assign tap_code_limit[index] = dut.part.g_lane[lane].u_lane.u_decoder.cfg_code_limit;

    `LANE_TAP(0, u_part0, 0)
    `LANE_TAP(1, u_part0, 1)
    `LANE_TAP(2, u_part1, 0)
    `LANE_TAP(3, u_part1, 1)
    `LANE_TAP(4, u_part2, 0)
    `LANE_TAP(5, u_part2, 1)
    `LANE_TAP(6, u_part3, 0)
    `LANE_TAP(7, u_part3, 1)
`undef LANE_TAP

    // Writes that set run, counted by the APB master
    int unsigned run_writes;

    tpg_tb_latency_probe u_latency_probe (
        .clk          (clk),
        .cycle        (cycle),
        .armed        (probes_armed),
        .rst_n        (rst_n),
        .run_writes   (run_writes),
        .lane_reset_n (tap_reset_n),
        .lane_clear   (tap_clear),
        .lane_enable  (tap_enable),
        .lane_decode  (tap_decode),
        .lane_take    (tap_take),
        .lane_close   (tap_close),
        .lane_beat    (tap_beat),
        .tdata        (m_axis_tdata),
        .tvalid       (m_axis_tvalid),
        .tready       (m_axis_tready)
    );

    tpg_tb_code_limit_probe u_code_limit_probe (
        .clk             (clk),
        .cycle           (cycle),
        .armed           (probes_armed),
        .lane_reset_n    (tap_reset_n),
        .lane_busy       (tap_busy),
        .lane_code_limit (tap_code_limit)
    );

    // +probe_break changes CODE_LIMIT[5] of partition 0 for one cycle while
    // lane 0 decodes, which the code-limit probe must report. A variable
    // keeps a forced value after release, so the old value is forced back
    // before the release. The value is kept outside the task because a force
    // cannot read an automatic variable.
    logic [18:0] break_limit;

    task automatic break_code_limit();
        int unsigned busy_cycles;
        busy_cycles = 0;
        while (busy_cycles < 8) begin
            @(posedge clk);
            busy_cycles = tap_busy[0] ? busy_cycles + 1 : 0;
        end
        @(negedge clk);
        break_limit = dut.u_part0.u_config.g_code[4].limit_word;
        note($sformatf("+probe_break: CODE_LIMIT[5] of partition 0 changed from %05h to %05h for one cycle",
                       break_limit, break_limit ^ 19'h00001));
        force dut.u_part0.u_config.g_code[4].limit_word = break_limit ^ 19'h00001;
        @(negedge clk);
        force dut.u_part0.u_config.g_code[4].limit_word = break_limit;
        @(negedge clk);
        release dut.u_part0.u_config.g_code[4].limit_word;
    endtask

    initial begin
        wait (started);
        if ($test$plusargs("probe_break")) begin
            break_code_limit();
        end
    end
`endif

    // Run selection
    bit started;
    string test_name;
    string case_root;
    longint unsigned cycle_limit;
    int unsigned cases_run;

    // Clock generation. While clk_hold is set, clk stays low.
    bit clk_hold;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 7.5;
        end
        clk = 1'b0;
        forever begin
            #(clk_period / 2.0);
            if (clk || !clk_hold) begin
                clk = ~clk;
            end
        end
    end

    // pclk runs 0.07% slow of 20 ns so that its phase against clk drifts
    // through every position instead of repeating every 60 ns.
    initial begin
        pclk = 1'b0;
        #(PCLK_OFFSET);
        forever begin
            #(PCLK_PERIOD / 2.0);
            pclk = ~pclk;
        end
    end

    // Reset monitor
    bit core_reset_applied;
    bit apb_reset_applied;
    int unsigned release_edges;
    int unsigned power_on_edges;
    int unsigned apb_power_on_edges;
    realtime core_reset_fall;
    realtime core_reset_rise;
    realtime apb_reset_fall;
    realtime pclk_rise;
    bit ready_at_core_reset;

    always @(posedge pclk) begin
        pclk_rise = $realtime;
    end

    // apb_pready is judged only when rst_n falls clear of a pclk edge, since
    // in the same time step it may be read before or after that edge.
    always @(negedge rst_n) begin
        core_reset_applied = 1;
        core_reset_fall = $realtime;
        ready_at_core_reset = apb_pready === 1'b1 && $realtime - pclk_rise > 0.01
                              && $realtime - pclk_rise < PCLK_PERIOD - 0.01;
    end

    always @(posedge rst_n) begin
        core_reset_rise = $realtime;
    end

    always @(negedge presetn) begin
        apb_reset_applied = 1;
        apb_reset_fall = $realtime;
    end

    function automatic void check_core_outputs(string when);
        logic [3:0] ready;
        ready = {s3_axis_tready, s2_axis_tready, s1_axis_tready, s0_axis_tready};
        if (ready != 4'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata != 64'b0) begin
            fail($sformatf("%s: sN_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tdata %016h",
                           when, ready, m_axis_tvalid, m_axis_tlast, m_axis_tdata));
        end
    endfunction

    // From a random start a reset synchronizer that already holds 0 makes no
    // falling edge, so the flops behind it are reset only by the first clk
    // edge. The first two edges of the power-on reset are therefore not judged.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            release_edges = 0;
            out_of_reset <= 1'b0;
            if (power_on_edges < 2) begin
                power_on_edges++;
            end else if (core_reset_applied && $realtime > core_reset_fall) begin
                // An edge in the same time step as the fall may or may not see it
                check_core_outputs("while rst_n is low");
            end
        end else if (core_reset_applied && release_edges < 3) begin
            release_edges++;
            check_core_outputs($sformatf("%0d clk cycles after rst_n rose", release_edges));
            if (release_edges == 3) begin
                out_of_reset <= 1'b1;
            end
        end
        if (core_reset_applied && apb_reset_applied && !test_mode && scan_out != 20'b0) begin
            fail($sformatf("scan_out is %05h with test_mode low", scan_out));
        end
    end

    always @(posedge pclk) begin
        if (!presetn && apb_power_on_edges < 2) begin
            apb_power_on_edges++;
        end else if (apb_reset_applied && !presetn && $realtime > apb_reset_fall
                     && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata != 32'b0)) begin
            fail($sformatf("while presetn is low: apb_pready %b, apb_pslverr %b, apb_prdata %08h",
                           apb_pready, apb_pslverr, apb_prdata));
        end
    end

    // Output ready patterns
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCHES = 2;
    localparam int READY_LOW = 3;

    int ready_mode;
    int unsigned stretch_left;

    always @(posedge clk) begin
        case (ready_mode)
            READY_HIGH: m_axis_tready <= 1'b1;
            READY_RANDOM: m_axis_tready <= ($urandom_range(99) >= 15);
            READY_STRETCHES: begin
                if (stretch_left == 0) begin
                    if (m_axis_tready) begin
                        stretch_left = $urandom_range(2000, 1000);
                        m_axis_tready <= 1'b0;
                    end else begin
                        stretch_left = $urandom_range(1500, 500);
                        m_axis_tready <= 1'b1;
                    end
                end else begin
                    stretch_left--;
                end
            end
            default: m_axis_tready <= 1'b0;
        endcase
    end

    // Run end
    // $finish ends the time step, not the calling process, so the caller
    // waits here for good.
    task automatic finish_run(string summary);
        if (run_over) begin
            forever @(posedge clk);
        end
`ifdef BENCH_PROBES
        if (test_name != "latency") begin
            void'(u_latency_probe.describe());
        end
        u_code_limit_probe.judge();
`endif
        $display("SUMMARY %s: %s, %0d cases, %0d clk cycles, %0d errors", test_name, summary, cases_run,
                 cycle, error_count);
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        run_over = 1;
        $finish;
        forever @(posedge clk);
    endtask

    task automatic fatal(string message);
        fail(message);
        finish_run("stopped");
    endtask

    always @(posedge clk) begin
        if (error_count >= 20) begin
            finish_run("stopped after 20 errors");
        end
        if (started && cycle >= cycle_limit) begin
            fatal($sformatf("watchdog: the run passed %0d clk cycles", cycle_limit));
        end
    end

    // APB master. Callers post a request and wait for it, and the master
    // judges the answer, so that this code is written out once and not at
    // every call site.
    localparam int CHECK_NONE = 0;
    localparam int CHECK_ACCEPTED = 1;
    localparam int CHECK_REFUSED = 2;
    localparam int CHECK_VALUE = 3;

    realtime apb_setup_time;
    realtime apb_done_time;
    bit apb_request;
    bit apb_request_write;
    logic [11:0] apb_request_addr;
    logic [31:0] apb_request_data;
    int apb_request_check;
    logic [31:0] apb_request_value;
    string apb_request_what;
    logic [31:0] apb_answer_data;
    bit apb_answer_error;
    bit apb_answer_lost;
    bit apb_core_in_reset;
    bit apb_core_unsettled;
    bit apb_repeat;
    int unsigned apb_repeats;
    bit idle_reported;

    initial begin
        int unsigned waits;
        string operation;
        apb_request = 0;
        apb_repeats = 0;
        idle_reported = 0;
        forever begin
            wait (apb_request);
            if (apb_request_write && {apb_request_addr[11:2], 2'b00} == ADDR_CTRL && apb_request_data[0]) begin
                idle_reported = 0;
            end
            apb_answer_data = 32'b0;
            apb_answer_error = 0;
            apb_answer_lost = 0;
            apb_repeat = 0;

            @(posedge pclk);
            apb_setup_time = $realtime;
            apb_core_in_reset = !rst_n;
            apb_core_unsettled = !rst_n || $realtime < core_reset_rise + CORE_SETTLE_TIME;
            apb_paddr <= apb_request_addr;
            apb_pwrite <= apb_request_write;
            apb_pwdata <= apb_request_write ? apb_request_data : 32'b0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;

            @(posedge pclk);
            if (!presetn) begin
                apb_answer_lost = 1;
            end else begin
                apb_penable <= 1'b1;
                waits = 0;
                forever begin
                    @(posedge pclk);
                    if (!presetn) begin
                        apb_answer_lost = 1;
                        break;
                    end
                    if (apb_pready) begin
                        apb_answer_data = apb_prdata;
                        apb_answer_error = apb_pslverr;
                        break;
                    end
                    waits++;
                    if (waits > 400) begin
                        fatal($sformatf("APB %s of %03h had no apb_pready in 400 pclk cycles",
                                        choose(apb_request_write, "write", "read"), apb_request_addr));
                    end
                end
            end

            apb_done_time = $realtime;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
`ifdef BENCH_PROBES
            if (apb_request_write && {apb_request_addr[11:2], 2'b00} == ADDR_CTRL && apb_request_data[0]
                && !apb_answer_lost && !apb_answer_error) begin
                run_writes++;
            end
`endif

            if (apb_request_write) begin
                operation = $sformatf("write of %08h to %03h", apb_request_data, apb_request_addr);
            end else begin
                operation = $sformatf("read of %03h", apb_request_addr);
            end
            if (apb_request_what != "") begin
                operation = {apb_request_what, ": ", operation};
            end

            // A checked access that starts while rst_n is low, or less than
            // 100 ns after it rises, may be refused. The refusal changes
            // nothing, so apb_post repeats the access.
            if ((apb_request_check == CHECK_ACCEPTED || apb_request_check == CHECK_VALUE) && apb_core_unsettled
                && !apb_answer_lost) begin
                if (apb_answer_error) begin
                    apb_repeat = 1;
                    apb_repeats++;
                    if (apb_answer_data != 32'b0) begin
                        fail($sformatf("%s refused after rst_n with data %08h, expected 0", operation,
                                       apb_answer_data));
                    end
                end else if (apb_core_in_reset) begin
                    fail($sformatf("%s started while rst_n was low and was not refused", operation));
                end
            end

            case (apb_repeat ? CHECK_NONE : apb_request_check)
                CHECK_ACCEPTED, CHECK_VALUE: begin
                    if (apb_answer_lost || apb_answer_error) begin
                        fail($sformatf("%s %s", operation, choose(apb_answer_lost, "was lost", "was refused")));
                    end else if (apb_request_check == CHECK_VALUE && apb_answer_data != apb_request_value) begin
                        fail($sformatf("%s gave %08h, expected %08h", operation, apb_answer_data,
                                       apb_request_value));
                    end
                end
                CHECK_REFUSED: begin
                    if (apb_answer_lost || !apb_answer_error) begin
                        fail($sformatf("%s %s", operation, choose(apb_answer_lost, "was lost", "was not refused")));
                    end
                end
                default: begin
                end
            endcase
            if (!apb_request_write && {apb_request_addr[11:2], 2'b00} == ADDR_STATUS && !apb_answer_lost
                && !apb_answer_error && apb_answer_data[STATUS_IDLE]) begin
                idle_reported = 1;
            end
            apb_request = 0;
        end
    end

    // Once STATUS.idle has read 1, nothing may come out until run is set again
    always @(posedge clk) begin
        if (checker_armed && idle_reported && m_axis_tvalid) begin
            fail($sformatf("m_axis offers %s after STATUS.idle read 1", beat_text(m_axis_tdata)));
            idle_reported = 0;
        end
    end

    task automatic apb_post(bit write, logic [11:0] addr, logic [31:0] data, int check, logic [31:0] value,
                            string what);
        apb_request_write = write;
        apb_request_addr = addr;
        apb_request_data = data;
        apb_request_check = check;
        apb_request_value = value;
        apb_request_what = what;
        do begin
            apb_request = 1;
            wait (!apb_request);
        end while (apb_repeat);
    endtask

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit lost);
        apb_post(write, addr, wdata, CHECK_NONE, 32'b0, "");
        rdata = apb_answer_data;
        error = apb_answer_error;
        lost = apb_answer_lost;
    endtask

    task automatic reg_write(logic [11:0] addr, logic [31:0] data);
        apb_post(1, addr, data, CHECK_ACCEPTED, 32'b0, "");
    endtask

    // A refused write must answer with apb_pslverr
    task automatic reg_write_refused(logic [11:0] addr, logic [31:0] data, string why);
        apb_post(1, addr, data, CHECK_REFUSED, 32'b0, why);
    endtask

    task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
        apb_post(0, addr, 32'b0, CHECK_ACCEPTED, 32'b0, "");
        data = apb_answer_data;
    endtask

    task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
        apb_post(0, addr, 32'b0, CHECK_VALUE, value, what);
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(ADDR_STATUS, status);
    endtask

    task automatic wait_status(int bit_index, logic value, longint unsigned limit, string what);
        logic [31:0] status;
        longint unsigned deadline;
        deadline = cycle + limit;
        forever begin
            read_status(status);
            if (status[bit_index] == value) begin
                break;
            end
            if (cycle > deadline) begin
                fatal($sformatf("%s: STATUS is %08h after %0d clk cycles", what, status, limit));
            end
            repeat (32) @(posedge clk);
        end
    endtask

    // Reset values of a sample of every register kind
    task automatic check_reset_values(bit full, string what);
        reg_expect(ADDR_ID, ID_VALUE, what);
        reg_expect(ADDR_CTRL, 32'h0, what);
        reg_expect(ADDR_STATUS, 32'h1, what);
        reg_expect(ADDR_PART_EN, 32'hF, what);
        reg_expect(ADDR_THRESHOLD, 32'd64, what);
        reg_expect(ADDR_GAP, 32'd2, what);
        reg_expect(ADDR_PED_LIMIT, 32'd16, what);
        reg_expect(ADDR_ESCAPE, 32'h0, what);
        reg_expect(ADDR_BIST_FAIL, 32'h0, what);
        if (full) begin
            expect_reset_settings(what);
        end else begin
            for (int k = 0; k < 3; k++) begin
                reg_expect(ADDR_COEF + 12'(4 * k), 32'h0, what);
            end
            for (int length = 1; length <= 3; length++) begin
                reg_expect(ADDR_CODE_LIMIT + 12'(8 * (length - 1)), 32'h0, what);
                reg_expect(ADDR_CODE_INDEX + 12'(8 * (length - 1)), 32'h0, what);
            end
            reg_expect(ADDR_SYMBOL, 32'h0, what);
            reg_expect(ADDR_SYMBOL + 12'(4 * 127), 32'h0, what);
        end
        for (int p = 0; p < 4; p++) begin
            reg_expect(remap_addr(p, 1), 32'd1, what);
            reg_expect(remap_addr(p, 126), 32'd126, what);
            if (full) begin
                reg_expect(remap_addr(p, 42), 32'd42, what);
                for (int k = 0; k < 8; k++) begin
                    reg_expect(err_addr(p, k), 32'h0, what);
                end
            end else begin
                reg_expect(err_addr(p, p), 32'h0, what);
            end
        end
    endtask

    task automatic clear_counters();
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                reg_write(err_addr(p, k), 32'h0);
            end
        end
    endtask

    // Resets
    task automatic pulse_reset(bit core, bit apb, real length);
        reset_time = $realtime;
        if (core) begin
            rst_n = 1'b0;
            u_source0.stop();
            u_source1.stop();
            u_source2.stop();
            u_source3.stop();
            u_checker.expect_nothing();
        end
        if (apb) begin
            presetn = 1'b0;
        end
        #(length);
        rst_n = 1'b1;
        presetn = 1'b1;
    endtask

    // Both resets fall together and presetn rises first. rst_n follows
    // core_delay after the first pclk edge behind presetn.
    task automatic pulse_reset_apart(real length, real core_delay);
        reset_time = $realtime;
        rst_n = 1'b0;
        presetn = 1'b0;
        u_source0.stop();
        u_source1.stop();
        u_source2.stop();
        u_source3.stop();
        u_checker.expect_nothing();
        #(length);
        presetn = 1'b1;
        @(posedge pclk);
        #(core_delay);
        rst_n = 1'b1;
    endtask

    // Both resets at power-on, released at a random point of the clk cycle
    task automatic power_on_reset();
        #0.2;
        pulse_reset(1, 1, 100.0 + $urandom_range(7499) / 1000.0);
        repeat (8) @(posedge clk);
    endtask

    // Case files
    localparam int CONFIG_DEPTH = 4096;

    logic [43:0] config_lines [CONFIG_DEPTH];
    int unsigned config_count;
    logic [16:0] counter_lines [33];
    string case_name;

    function automatic string case_file(string name, string file);
        return {case_root, "/", name, "/", file};
    endfunction

    function automatic bit load_case(string name);
        bit ok;
        string path;
        ok = 1;
        case_name = name;

        path = case_file(name, "config.hex");
        for (int i = 0; i < CONFIG_DEPTH; i++) begin
            config_lines[i] = 44'h0;
        end
        $readmemh(path, config_lines);
        config_count = 0;
        while (config_count < CONFIG_DEPTH && config_lines[config_count] != CONFIG_END) begin
            config_count++;
        end
        if (config_count == CONFIG_DEPTH) begin
            fail($sformatf("%s: missing, or no end marker", path));
            ok = 0;
        end

        path = case_file(name, "counters.hex");
        for (int i = 0; i < 33; i++) begin
            counter_lines[i] = 17'h1_0000;
        end
        $readmemh(path, counter_lines);
        for (int i = 0; i < 32; i++) begin
            if (counter_lines[i][16]) begin
                fail($sformatf("%s: missing, or fewer than 32 lines", path));
                ok = 0;
                break;
            end
        end
        if (!counter_lines[32][16]) begin
            fail($sformatf("%s: more than 32 lines", path));
            ok = 0;
        end

        if (u_source0.load(case_file(name, "in0.hex")) < 0) ok = 0;
        if (u_source1.load(case_file(name, "in1.hex")) < 0) ok = 0;
        if (u_source2.load(case_file(name, "in2.hex")) < 0) ok = 0;
        if (u_source3.load(case_file(name, "in3.hex")) < 0) ok = 0;
        if (u_checker.load(case_file(name, "expect.hex")) < 0) ok = 0;

        if (ok) begin
            note($sformatf("case %s: %0d configuration writes, %0d + %0d + %0d + %0d input words, %0d output beats",
                           name, config_count, u_source0.word_count, u_source1.word_count,
                           u_source2.word_count, u_source3.word_count, u_checker.expected_count));
        end
        return ok;
    endfunction

    localparam int PARAM_DEPTH = 16;

    logic [63:0] params [PARAM_DEPTH];

    // Reads the case's params.hex, which must hold at least the given number of lines
    function automatic void load_params(int unsigned needed);
        string path;
        int unsigned count;
        path = case_file(case_name, "params.hex");
        for (int i = 0; i < PARAM_DEPTH; i++) begin
            params[i] = '1;
        end
        $readmemh(path, params);
        count = 0;
        while (count < PARAM_DEPTH && params[count] != '1) begin
            count++;
        end
        if (count < needed) begin
            fail($sformatf("%s: missing, or fewer than %0d lines", path, needed));
        end
    endfunction

    function automatic logic [15:0] expected_counter(int partition, int kind);
        return counter_lines[8 * partition + kind][15:0];
    endfunction

    // Traffic phases
    task automatic apply_config(bit readback);
        for (int i = 0; i < config_count; i++) begin
            reg_write(config_lines[i][43:32], config_lines[i][31:0]);
        end
        if (readback) begin
            read_back_config();
        end
    endtask

    // Value that the case leaves in a register
    function automatic logic [31:0] case_setting(logic [11:0] addr);
        logic [31:0] value;
        value = 32'h0;
        if (addr == ADDR_THRESHOLD) value = 32'd64;
        if (addr == ADDR_GAP) value = 32'd2;
        if (addr == ADDR_PED_LIMIT) value = 32'd16;
        if (addr == ADDR_PART_EN) value = 32'hF;
        if (addr >= ADDR_REMAP && addr < ADDR_ERR) value = 32'(addr[8:2]);
        for (int i = 0; i < config_count; i++) begin
            if (config_lines[i][43:32] == addr) begin
                value = config_lines[i][31:0] & register_mask(addr);
            end
        end
        return value;
    endfunction

    // Every settings word: THRESHOLD to ESCAPE, COEF, the code limits and
    // indices, and SYMBOL
    localparam int SETTINGS_WORDS = 180;

    function automatic logic [11:0] settings_addr(int i);
        if (i < 4) return ADDR_THRESHOLD + 12'(4 * i);
        if (i < 16) return ADDR_COEF + 12'(4 * (i - 4));
        if (i < 52) return ADDR_CODE_LIMIT + 12'(4 * (i - 16));
        return ADDR_SYMBOL + 12'(4 * (i - 52));
    endfunction

    // Every settings word read once, before anything has been written
    task automatic expect_reset_settings(string what);
        logic [11:0] addr;
        logic [31:0] value;
        for (int i = 0; i < SETTINGS_WORDS; i++) begin
            addr = settings_addr(i);
            value = 32'h0;
            if (addr == ADDR_THRESHOLD) value = 32'd64;
            if (addr == ADDR_GAP) value = 32'd2;
            if (addr == ADDR_PED_LIMIT) value = 32'd16;
            reg_expect(addr, value, what);
        end
    endtask

    // The partitions see a read on their configuration port with the last
    // write data still held, and only u_part0 answers it. We therefore read
    // everything back behind a write of other data to COEF[11], which no
    // case uses, so that a partition register that took that data on a read
    // would show in the traffic that follows. The low seven bits give symbol
    // 64, the escape's own table position, and the other fields differ from
    // every case setting.
    localparam logic [11:0] ADDR_SCRATCH = ADDR_COEF + 12'd44;
    localparam logic [31:0] SCRATCH_DATA = 32'hFFFF_FFC0;

    task automatic read_back_config();
        logic [11:0] addr;
        string what;
        what = $sformatf("%s configuration read back", case_name);
        reg_write(ADDR_SCRATCH, SCRATCH_DATA);
        for (int i = 0; i < SETTINGS_WORDS; i++) begin
            addr = settings_addr(i);
            if (addr != ADDR_SCRATCH) begin
                reg_expect(addr, case_setting(addr), what);
            end
        end
        for (int i = 0; i < config_count; i++) begin
            addr = config_lines[i][43:32];
            if ((addr >= ADDR_REMAP && addr < ADDR_ERR) || addr == ADDR_PART_EN) begin
                reg_expect(addr, case_setting(addr), what);
            end
        end
        reg_write(ADDR_SCRATCH, case_setting(ADDR_SCRATCH));
        reg_expect(ADDR_SCRATCH, case_setting(ADDR_SCRATCH), what);
    endtask

    function automatic void start_sources(int unsigned gaps);
        u_source0.start(gaps);
        u_source1.start(gaps);
        u_source2.start(gaps);
        u_source3.start(gaps);
    endfunction

    function automatic bit sources_exhausted();
        return u_source0.exhausted() && u_source1.exhausted() && u_source2.exhausted() && u_source3.exhausted();
    endfunction

    function automatic longint unsigned last_input_cycle();
        longint unsigned latest;
        latest = u_source0.last_accept_cycle;
        if (u_source1.last_accept_cycle > latest) latest = u_source1.last_accept_cycle;
        if (u_source2.last_accept_cycle > latest) latest = u_source2.last_accept_cycle;
        if (u_source3.last_accept_cycle > latest) latest = u_source3.last_accept_cycle;
        return latest;
    endfunction

    // Case phases
    bit counters_at_most;

    task automatic case_load(string name);
        current_step = name;
        counters_at_most = 0;
        if (!load_case(name)) begin
            fatal($sformatf("case %s cannot be used", name));
        end
    endtask

    task automatic case_start(bit readback, int unsigned gaps);
        apply_config(readback);
        reg_write(ADDR_CTRL, 32'h1);
        u_checker.start();
        start_sources(gaps);
        cases_run++;
    endtask

    task automatic case_begin(string name, bit readback, int unsigned gaps);
        case_load(name);
        case_start(readback, gaps);
    endtask

    // Keeps the first windows of every input and the output up to the end of
    // the last of them. The counters of the whole case then only bound ours.
    task automatic case_cut(int unsigned windows);
        int last [4];
        last[0] = u_source0.cut_after_windows(windows);
        last[1] = u_source1.cut_after_windows(windows);
        last[2] = u_source2.cut_after_windows(windows);
        last[3] = u_source3.cut_after_windows(windows);
        for (int p = 0; p < 4; p++) begin
            if (last[p] < 0 || last[p] != last[0]) begin
                fatal($sformatf("the inputs of case %s do not share their first %0d windows", case_name, windows));
            end
        end
        if (!u_checker.cut_after_window(16'(last[0]))) begin
            fatal($sformatf("case %s has no end of window %04h", case_name, last[0]));
        end
        counters_at_most = 1;
        note($sformatf("case %s cut after window %04h: %0d + %0d + %0d + %0d input words, %0d output beats",
                       case_name, last[0], u_source0.word_count, u_source1.word_count, u_source2.word_count,
                       u_source3.word_count, u_checker.expected_count));
    endtask

    task automatic wait_inputs(longint unsigned limit);
        longint unsigned deadline;
        deadline = cycle + limit;
        while (!sources_exhausted()) begin
            if (cycle > deadline) begin
                fatal($sformatf("inputs not taken after %0d clk cycles: %0d/%0d %0d/%0d %0d/%0d %0d/%0d words",
                                limit, u_source0.next_word, u_source0.word_count, u_source1.next_word,
                                u_source1.word_count, u_source2.next_word, u_source2.word_count,
                                u_source3.next_word, u_source3.word_count));
            end
            @(posedge clk);
        end
    endtask

    // Waits until every input is done or no word has been taken for a while
    task automatic wait_inputs_quiet(longint unsigned quiet, longint unsigned limit);
        longint unsigned deadline;
        deadline = cycle + limit;
        while (!sources_exhausted() && cycle - last_input_cycle() < quiet) begin
            if (cycle > deadline) begin
                fatal($sformatf("inputs still moving after %0d clk cycles", limit));
            end
            @(posedge clk);
        end
    endtask

    // Clears run, drains, and compares the output and the counters
    task automatic case_end(longint unsigned limit);
        longint unsigned deadline;
        logic [31:0] count;
        reg_write(ADDR_CTRL, 32'h0);

        deadline = cycle + limit;
        while (!u_checker.complete()) begin
            if (cycle > deadline) begin
                fatal($sformatf("%0d of %0d output beats after %0d clk cycles, the open window ends with %s",
                                u_checker.position, u_checker.expected_count, limit,
                                beat_text(u_checker.expected[u_checker.segment_end])));
            end
            @(posedge clk);
        end
        wait_status(STATUS_IDLE, 1'b1, limit, "idle after the drain");
        check_first_packets();

        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                if (counters_at_most) begin
                    reg_read(err_addr(p, k), count);
                    if (count > {16'b0, expected_counter(p, k)}) begin
                        fail($sformatf("%s counter ERR[%0d][%0d] is %0d, the whole case gives %0d",
                                       case_name, p, k, count, expected_counter(p, k)));
                    end
                end else begin
                    reg_expect(err_addr(p, k), {16'b0, expected_counter(p, k)},
                               $sformatf("%s counter ERR[%0d][%0d]", case_name, p, k));
                end
            end
        end

        repeat (64) @(posedge clk);
        note($sformatf("case %s: %0d beats (%0d primitives, %0d windows) compared%s",
                       case_name, u_checker.beats, u_checker.primitives, u_checker.windows,
                       choose(u_checker.partial, $sformatf(", %0d primitives of the cut input absent",
                                                           u_checker.absent), "")));
    endtask

    // Every case starts on an idle block, so the first packet of each input
    // must be taken without a wait
    function automatic void check_first_packets();
        int unsigned stall [4];
        stall[0] = u_source0.first_packet_stall;
        stall[1] = u_source1.first_packet_stall;
        stall[2] = u_source2.first_packet_stall;
        stall[3] = u_source3.first_packet_stall;
        for (int p = 0; p < 4; p++) begin
            if (stall[p] != 0) begin
                fail($sformatf("input %0d held words of its first packet for %0d clk cycles on an idle block",
                               p, stall[p]));
            end
        end
    endfunction

    task automatic run_case(string name, bit readback, int unsigned gaps, int ready, longint unsigned limit);
        ready_mode = ready;
        case_begin(name, readback, gaps);
        wait_inputs(limit);
        ready_mode = READY_HIGH;
        case_end(limit);
    endtask

    task automatic reset_both();
        current_step = "reset between cases";
        #(0.1 + $urandom_range(int'(clk_period * 1000.0) - 200) / 1000.0);
        pulse_reset(1, 1, CORE_RESET_LENGTH + $urandom_range(7499) / 1000.0);
        repeat (8) @(posedge clk);
    endtask

    // The case must exercise the counter that its run is about
    function automatic void require_counter(int kind, string name);
        int unsigned total;
        total = 0;
        for (int p = 0; p < 4; p++) begin
            total += expected_counter(p, kind);
        end
        if (total == 0) begin
            fail($sformatf("case %s never counts %s", case_name, name));
        end
    endfunction

    // smoke
    task automatic test_smoke();
        current_step = "registers after power-on";
        check_reset_values(1, "reset value");
        reg_expect(12'h003, ID_VALUE, "byte address bits 1:0 ignored");
        reg_expect(ADDR_CMD, 32'h0, "CMD reads 0");
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
        reg_expect(ADDR_ID, ID_VALUE, "read-only after a write");
        reg_expect(ADDR_STATUS, 32'h1, "read-only after a write");
        reg_expect(ADDR_BIST_FAIL, 32'h0, "read-only after a write");
        unmapped_access(12'h024);
        unmapped_access(12'h070);
        unmapped_access(12'h110);
        unmapped_access(12'hC84);
        unmapped_access(12'hFFC);

        run_case("smoke", 1, 10, READY_RANDOM, 40000);
        finish_run($sformatf("%0d beats, %0d windows", u_checker.beats, u_checker.windows));
    endtask

    task automatic unmapped_access(logic [11:0] addr);
        logic [31:0] rdata;
        bit error;
        bit lost;
        apb_access(0, addr, 32'b0, rdata, error, lost);
        if (lost || !error || rdata != 32'b0) begin
            fail($sformatf("read of unmapped %03h: apb_pslverr %b, data %08h", addr, error, rdata));
        end
        apb_access(1, addr, 32'hFFFF_FFFF, rdata, error, lost);
        if (lost || !error) begin
            fail($sformatf("write of unmapped %03h: apb_pslverr %b", addr, error));
        end
    endtask

    // throughput
    task automatic test_throughput();
        longint unsigned start_cycle;
        longint unsigned end_cycle;
        longint unsigned samples;
        longint unsigned longest;
        longint unsigned span;
        int unsigned full_windows;
        real rate;

        case_load("throughput");
        load_params(2);
        case_start(0, 0);
        wait_inputs(200000);
        case_end(200000);

        current_step = "throughput figure";
        samples = 0;
        for (int p = 0; p < 4; p++) begin
            samples += 64 * (source_packets(p) - 1);
        end
        if (samples != params[1]) begin
            fail($sformatf("the inputs carried %0d samples, params.hex gives %0d", samples, params[1]));
        end
        start_cycle = 0;
        end_cycle = 0;
        for (int p = 0; p < 4; p++) begin
            if (source_windows(p) < 2) begin
                fatal($sformatf("input %0d carried %0d windows", p, source_windows(p)));
            end
            if (source_window_end(p, 0) > start_cycle) begin
                start_cycle = source_window_end(p, 0);
            end
            if (p == 0 || source_last_cycle(p) < end_cycle) begin
                end_cycle = source_last_cycle(p);
            end
        end
        if (end_cycle <= start_cycle) begin
            fatal("no steady part after the first window");
        end
        samples = 0;
        for (int p = 0; p < 4; p++) begin
            samples += 64 * source_packets_between(p, start_cycle, end_cycle);
        end
        rate = real'(samples) / real'(end_cycle - start_cycle);
        note($sformatf("%0d samples in clk cycles %0d to %0d", samples, start_cycle, end_cycle));
        $display("FIGURE samples_per_cycle %0.2f", $floor(rate * 100.0) / 100.0);

        longest = 0;
        for (int p = 0; p < 4; p++) begin
            full_windows = 0;
            for (int w = 1; w < source_windows(p); w++) begin
                if (source_window_packets(p, w) == 128) begin
                    span = source_window_end(p, w) - source_window_end(p, w - 1);
                    full_windows++;
                    if (span > longest) begin
                        longest = span;
                    end
                    if (span > 4352) begin
                        fail($sformatf("input %0d took %0d clk cycles for the 128 packets of window %04h",
                                       p, span, source_window_number(p, w)));
                    end
                end
            end
            if (full_windows + 1 != params[0] || full_windows < 3) begin
                fail($sformatf("input %0d carried %0d full windows after the first, params.hex gives %0d in all",
                               p, full_windows, params[0]));
            end
        end
        lane_rate_behind_marks();
        finish_run($sformatf("%0.3f samples per cycle, slowest full window %0d clk cycles", rate, longest));
    endtask

    // Case marks sends one packet per lane and window, so every packet of
    // lane 1 waits behind a window mark. The lanes hold the inputs back, and
    // once params.hex line 1 packets have been taken, every lane must still
    // finish a packet in 68 cycles.
    task automatic lane_rate_behind_marks();
        int unsigned first;
        int unsigned packets;
        longint unsigned span;
        longint unsigned bound;
        string spans;

        reset_both();
        case_load("marks");
        load_params(2);
        case_start(0, 0);
        wait_inputs(20000);
        case_end(20000);

        current_step = "lane rate behind window marks";
        first = int'(params[1]);
        spans = "";
        for (int p = 0; p < 4; p++) begin
            if (64'(source_packets(p)) != 2 * params[0] + 1 || first + 10 > source_packets(p)) begin
                fatal($sformatf("input %0d carried %0d packets, params.hex gives %0d windows", p,
                                source_packets(p) - 1, params[0]));
            end
            packets = source_packets(p) - 1 - first;
            span = source_tlast_cycle(p, source_packets(p) - 1) - source_tlast_cycle(p, first);
            bound = 68 * ((64'(packets) + 1) / 2);
            spans = {spans, $sformatf(" %0d", span)};
            if (span > bound) begin
                fail($sformatf("input %0d took %0d clk cycles for %0d packets that alternate between the lanes, limit %0d",
                               p, span, packets, bound));
            end
        end
        note($sformatf("%0d packets behind window marks took%s clk cycles", packets, spans));
    endtask

    // latency
    task automatic set_header_gap(int unsigned cycles);
        u_source0.header_gap = cycles;
        u_source1.header_gap = cycles;
        u_source2.header_gap = cycles;
        u_source3.header_gap = cycles;
    endtask

    // From the decode of the closing sample to the beat on m_axis, the
    // requirement's latency target
    localparam int unsigned PRIMITIVE_LATENCY_LIMIT = 20;

    // Every primitive is closed in the one packet of its window on input 0,
    // and must be offered within end + 10 + 20 cycles of that packet's last word.
    task automatic test_latency();
        logic [63:0] beat;
        longint unsigned reference;
        longint unsigned latency;
        longint unsigned bound;
        int packet;
        int unsigned at_end;
        string late_end_list;
        int unsigned latency_limit;
        int unsigned asked_limit;

        case_load("latency");
        load_params(1);
        set_header_gap(int'(params[0]));
`ifdef BENCH_PROBES
        latency_limit = PRIMITIVE_LATENCY_LIMIT;
        if ($value$plusargs("latency_limit=%d", asked_limit)) begin
            if (asked_limit > PRIMITIVE_LATENCY_LIMIT) begin
                fatal($sformatf("+latency_limit=%0d: the limit can only be lowered", asked_limit));
            end
            latency_limit = asked_limit;
            note($sformatf("decode-to-output limit lowered to %0d clk cycles", latency_limit));
        end
`endif
        case_start(0, 0);
        wait_inputs(20000);
        case_end(20000);
        set_header_gap(0);

        // Every packet met empty buffers, so no word may have waited
        current_step = "input rate on an idle block";
        if (u_source0.longest_stall != 0) begin
            fail($sformatf("input 0 held a word for %0d clk cycles although every packet met an idle block",
                           u_source0.longest_stall));
        end

        current_step = "latency figure";
        if (u_checker.recorded == 0) begin
            fatal("no primitive to measure");
        end
        at_end = 0;
        late_end_list = "";
        for (int i = 0; i < u_checker.recorded; i++) begin
            beat = u_checker.recorded_beat[i];
            packet = -1;
            for (int k = 1; k < source_packets(0); k++) begin
                if (u_source0.packet_window[k] == beat[51:36]) begin
                    packet = k;
                end
            end
            if (packet < 0) begin
                fail($sformatf("no packet of window %04h on input 0 for %s", beat[51:36], beat_text(beat)));
                continue;
            end
            reference = source_tlast_cycle(0, packet);
            latency = u_checker.recorded_offer[i] - reference;
            bound = 64'(beat[35:30]) + 30;
            note($sformatf("window %04h, closed at sample %0d: %0d clk cycles from the last word, limit %0d",
                           beat[51:36], beat[35:30], latency, bound));
            if (u_checker.recorded_offer[i] < reference || latency > bound) begin
                fail($sformatf("%s came %0d clk cycles after the last word of its packet, limit %0d",
                               beat_text(beat), latency, bound));
            end
            if (beat[35:30] == 6'd63) begin
                at_end++;
                late_end_list = {late_end_list, $sformatf(" %0d", latency)};
            end
        end
        if (at_end == 0) begin
            fail("no hit closed by sample 63");
        end

        current_step = "decode-to-output latency";
`ifdef BENCH_PROBES
        u_latency_probe.judge(latency_limit);
`else
        note("decode-to-output latency not measured, since the bench was built without BENCH_PROBES");
`endif
        finish_run($sformatf("%0d primitives measured, hits closed by sample 63 took%s clk cycles (limit 93)",
                             u_checker.recorded, late_end_list));
    endtask

    // virus
    // The traffic's start and end are printed as figures so that the power
    // analysis can leave out the configuration writes.
    task automatic test_virus();
        realtime traffic_start;
        case_load("virus");
        apply_config(0);
        traffic_start = $realtime;
        reg_write(ADDR_CTRL, 32'h1);
        u_checker.start();
        start_sources(0);
        cases_run++;
        wait_inputs(50000);
        case_end(50000);
        $display("FIGURE virus_start_ns %0d", longint'(traffic_start));
        $display("FIGURE virus_end_ns %0d", longint'($realtime));
        finish_run($sformatf("%0d beats, %0d windows", u_checker.beats, u_checker.windows));
    endtask

    // resets
    localparam int KIND_CORE = 0;
    localparam int KIND_APB = 1;
    localparam int KIND_BOTH = 2;

    localparam logic [31:0] THRESHOLD_BEFORE = 32'h0155;
    localparam logic [31:0] THRESHOLD_WRITTEN = 32'h02AA;
    localparam logic [31:0] PED_LIMIT_BEFORE = 32'h33;

    realtime reset_time;
    int unsigned outcome_refused;
    int unsigned outcome_normal;
    int unsigned outcome_lost;
    int unsigned outcome_before;

    function automatic string kind_name(int kind);
        case (kind)
            KIND_CORE: return "rst_n";
            KIND_APB: return "presetn";
            default: return "rst_n and presetn";
        endcase
    endfunction

    task automatic reset_during_access(int kind, real offset);
        @(posedge pclk);
        #(offset);
        pulse_reset(kind != KIND_APB, kind != KIND_CORE, kind == KIND_APB ? APB_RESET_LENGTH : CORE_RESET_LENGTH);
    endtask

    // Judges the answer of an access that a reset met
    function automatic void judge_interrupted(int kind, bit write, logic [31:0] read_value, logic [31:0] rdata,
                                              bit error, bit lost, realtime done_time, string what);
        if (!lost && done_time < reset_time) begin
            outcome_before++;
            if (error || (!write && rdata != read_value)) begin
                fail($sformatf("%s: access done before the reset answered apb_pslverr %b, data %08h",
                               what, error, rdata));
            end
        end else if (kind == KIND_CORE) begin
            // The ports do not show whether the core side had performed the
            // access when rst_n fell. A refusal with read data 0 and a normal
            // answer with the register's value both pass.
            if (error) begin
                outcome_refused++;
                if (ready_at_core_reset) begin
                    fail($sformatf("%s: apb_pready was already high when rst_n fell, yet the access was refused",
                                   what));
                end
                if (!write && rdata != 32'b0) begin
                    fail($sformatf("%s: refused read returned %08h, expected 0", what, rdata));
                end
            end else begin
                outcome_normal++;
                if (!write && rdata != read_value) begin
                    fail($sformatf("%s: read returned %08h, expected %08h", what, rdata, read_value));
                end
            end
        end else if (lost) begin
            outcome_lost++;
        end else begin
            fail($sformatf("%s: access answered (apb_pslverr %b) while presetn was low", what, error));
        end
    endfunction

    // Moves a reset of the given kind through every clk cycle of one access
    task automatic reset_sweep(int kind, bit write);
        logic [31:0] rdata;
        logic [31:0] value;
        bit error;
        bit lost;
        real duration;
        real offset;
        int steps;
        realtime setup_time;
        realtime done_time;
        string what;

        current_step = $sformatf("%s over an APB %s", kind_name(kind), choose(write, "write", "read"));
        reg_write(ADDR_THRESHOLD, THRESHOLD_BEFORE);
        reg_write(ADDR_PED_LIMIT, PED_LIMIT_BEFORE);
        apb_access(write, ADDR_THRESHOLD, THRESHOLD_BEFORE, rdata, error, lost);
        duration = apb_done_time - apb_setup_time;
        steps = int'(duration / clk_period) + 2;

        for (int step = 0; step < steps; step++) begin
            reg_write(ADDR_THRESHOLD, THRESHOLD_BEFORE);
            reg_write(ADDR_PED_LIMIT, PED_LIMIT_BEFORE);
            offset = step * clk_period + $urandom_range(int'(clk_period * 1000.0) - 1) / 1000.0;
            what = $sformatf("reset %0.3f ns after the setup edge", offset);

            fork
                apb_access(write, ADDR_THRESHOLD, THRESHOLD_WRITTEN, rdata, error, lost);
                reset_during_access(kind, offset);
            join
            setup_time = apb_setup_time;
            done_time = apb_done_time;
            judge_interrupted(kind, write, THRESHOLD_BEFORE, rdata, error, lost, done_time, what);

            // First access after the reset, then the register that was hit
            reg_expect(ADDR_PED_LIMIT, kind == KIND_APB ? PED_LIMIT_BEFORE : 32'd16, what);
            reg_read(ADDR_THRESHOLD, value);
            if (kind != KIND_APB) begin
                if (value != 32'd64) begin
                    fail($sformatf("%s: THRESHOLD reads %08h after rst_n, expected 64", what, value));
                end
            end else if (!write || (reset_time < setup_time + PCLK_PERIOD - 0.01)) begin
                if (value != THRESHOLD_BEFORE) begin
                    fail($sformatf("%s: THRESHOLD reads %08h, expected %08h", what, value, THRESHOLD_BEFORE));
                end
            end else if (!lost && done_time < reset_time) begin
                if (value != THRESHOLD_WRITTEN) begin
                    fail($sformatf("%s: THRESHOLD reads %08h, expected %08h", what, value, THRESHOLD_WRITTEN));
                end
            end else if (value != THRESHOLD_BEFORE && value != THRESHOLD_WRITTEN) begin
                fail($sformatf("%s: THRESHOLD reads %08h, neither the old nor the written value", what, value));
            end
        end
        note($sformatf("%s: %0d reset positions over %0.1f ns", current_step, steps, duration));
    endtask

    // A reset in mid-traffic, met by an APB access
    task automatic mid_traffic_reset(int kind);
        logic [31:0] rdata;
        bit error;
        bit lost;
        real offset;
        realtime done_time;
        string what;

        reset_both();
        case_begin("smoke", 0, 0);
        current_step = $sformatf("%s in traffic", kind_name(kind));
        repeat ($urandom_range(700, 100)) @(posedge clk);
        if (sources_exhausted()) begin
            note("the inputs were done before the reset");
        end
        offset = $urandom_range(99999) / 1000.0;
        what = $sformatf("reset %0.3f ns after the setup edge", offset);

        // STATUS reads 0 while run is set
        fork
            if (kind == KIND_APB) begin
                apb_access(1, ADDR_PART_EN, 32'hF, rdata, error, lost);
            end else begin
                apb_access(0, ADDR_STATUS, 32'b0, rdata, error, lost);
            end
            reset_during_access(kind, offset);
        join
        done_time = apb_done_time;
        judge_interrupted(kind, kind == KIND_APB, 32'h0, rdata, error, lost, done_time, what);

        if (kind == KIND_APB) begin
            reg_expect(ADDR_PART_EN, 32'hF, what);
            check_config_kept(what);
            wait_inputs(40000);
            case_end(40000);
        end else begin
            check_reset_values(0, what);

            // run is clear after the reset, so no word may be taken and no beat sent
            start_sources(0);
            repeat (300) @(posedge clk);
            if (u_source0.words_accepted + u_source1.words_accepted + u_source2.words_accepted
                + u_source3.words_accepted != 0) begin
                fail($sformatf("%s: input words taken with run clear after the reset", what));
            end
            u_source0.stop();
            u_source1.stop();
            u_source2.stop();
            u_source3.stop();
            repeat (4) @(posedge clk);
        end
    endtask

    // The configuration registers still hold what the case wrote
    task automatic check_config_kept(string what);
        logic [11:0] addr;
        bit last_write;
        for (int i = 0; i < config_count && i < 32; i++) begin
            addr = config_lines[i][43:32];
            last_write = 1;
            for (int j = i + 1; j < config_count; j++) begin
                if (config_lines[j][43:32] == addr) begin
                    last_write = 0;
                end
            end
            if (last_write && (idle_only(addr) || addr == ADDR_PART_EN) && addr != ADDR_CMD) begin
                reg_expect(addr, config_lines[i][31:0] & register_mask(addr), what);
            end
        end
    endtask

    // An access that starts while rst_n is low is refused and changes nothing.
    // The next one follows as soon as it ends, within 100 ns of rst_n rising,
    // and may end either way. Those that start 100 ns after the rise complete
    // normally.
    task automatic access_in_core_reset(bit write);
        logic [31:0] rdata;
        logic [31:0] gap;
        bit error;
        bit lost;
        current_step = $sformatf("APB %s started while rst_n is low", choose(write, "write", "read"));
        reg_write(ADDR_PED_LIMIT, PED_LIMIT_BEFORE);
        #($urandom_range(4999) / 1000.0);
        fork
            pulse_reset(1, 0, CORE_RESET_LENGTH);
            begin
                #(5.0 + $urandom_range(29999) / 1000.0);
                apb_access(write, ADDR_PED_LIMIT, 32'h2A, rdata, error, lost);
            end
        join
        if (apb_setup_time >= reset_time + CORE_RESET_LENGTH) begin
            fail("the access did not start inside the reset");
        end
        if (lost || !error) begin
            fail($sformatf("access %s", choose(lost, "was lost", "was not refused")));
        end else if (!write && rdata != 32'b0) begin
            fail($sformatf("refused read returned %08h, expected 0", rdata));
        end

        // Access right after the rise, on another register
        current_step = $sformatf("APB %s started after rst_n rose", choose(write, "write", "read"));
        gap = 32'd2;
        apb_access(write, ADDR_GAP, 32'h5, rdata, error, lost);
        if (lost) begin
            fail("access was lost");
        end else if (error) begin
            if (apb_setup_time >= core_reset_rise + CORE_SETTLE_TIME) begin
                fail($sformatf("access %0.3f ns after rst_n rose was refused", apb_setup_time - core_reset_rise));
            end
            if (!write && rdata != 32'b0) begin
                fail($sformatf("refused read returned %08h, expected 0", rdata));
            end
        end else if (write) begin
            gap = 32'h5;
        end else if (rdata != 32'd2) begin
            fail($sformatf("read of GAP returned %08h, expected the reset value 00000002", rdata));
        end
        note($sformatf("%s: %0.3f ns after the rise, %s", current_step, apb_setup_time - core_reset_rise,
                       choose(error, "refused", "completed")));

        // Both registers once the core has settled
        if ($realtime < core_reset_rise + CORE_SETTLE_TIME) begin
            #(core_reset_rise + CORE_SETTLE_TIME - $realtime);
        end
        reg_expect(ADDR_PED_LIMIT, 32'd16, "100 ns after rst_n rose");
        reg_expect(ADDR_GAP, gap, "100 ns after rst_n rose");
    endtask

    // In test_mode the reset pins reach the flops directly, so with clk
    // stopped only the asynchronous reset can clear a settings word. Each
    // word first holds something other than its reset value.
    task automatic reset_with_clock_stopped();
        logic [11:0] addr;
        logic [31:0] value;
        current_step = "both resets with clk stopped";
        for (int i = 0; i < SETTINGS_WORDS; i++) begin
            addr = settings_addr(i);
            value = 32'h0;
            if (addr == ADDR_THRESHOLD) value = 32'd64;
            if (addr == ADDR_GAP) value = 32'd2;
            if (addr == ADDR_PED_LIMIT) value = 32'd16;
            if (case_setting(addr) == value) begin
                reg_write(addr, register_mask(addr));
            end
        end

        @(negedge clk);
        clk_hold = 1;
        #(clk_period);
        pulse_reset(1, 1, CORE_RESET_LENGTH);
        #(2.0 * clk_period);
        clk_hold = 0;
        repeat (8) @(posedge clk);
        expect_reset_settings("after both resets with clk stopped");
    endtask

    task automatic test_resets();
        outcome_refused = 0;
        outcome_normal = 0;
        outcome_lost = 0;
        outcome_before = 0;

        mid_traffic_reset(KIND_CORE);
        mid_traffic_reset(KIND_APB);
        mid_traffic_reset(KIND_BOTH);

        for (int kind = 0; kind < 3; kind++) begin
            reset_sweep(kind, 1);
            reset_sweep(kind, 0);
        end
        access_in_core_reset(1);
        access_in_core_reset(0);

        // In test_mode each reset synchronizer passes its pin straight
        // through. A reset must still clear every register and refuse an
        // access, and the block must come out of it and run the case.
        test_mode = 1'b1;
        access_in_core_reset(1);
        reg_write(ADDR_PART_EN, 32'h5);
        reset_both();
        current_step = "both resets in test_mode";
        check_reset_values(0, "after both resets in test_mode");
        run_case("smoke", 0, 0, READY_HIGH, 40000);
        reset_with_clock_stopped();
        test_mode = 1'b0;
        finish_run($sformatf("interrupted accesses: %0d refused, %0d completed, %0d lost, %0d done before the reset, %0d repeated",
                             outcome_refused, outcome_normal, outcome_lost, outcome_before, apb_repeats));
    endtask

    // errors
    task automatic test_errors();
        case_load("errors");
        require_counter(ERR_LONG, "LONG");
        require_counter(ERR_SHORT, "SHORT");
        require_counter(ERR_MARKER, "MARKER");
        require_counter(ERR_WINDOW, "WINDOW");
        require_counter(ERR_DECODE, "DECODE");
        case_start(0, 0);
        wait_inputs(30000);
        case_end(30000);

        reset_both();
        case_load("discont");
        require_counter(ERR_DISCONT, "DISCONT");
        case_start(0, 0);
        wait_inputs(30000);
        case_end(30000);

        // Saturation, and decode errors that cancel a pending write-back
        reset_both();
        case_load("limits");
        require_counter(ERR_DECODE, "DECODE");
        require_primitive(23, 7, 16'h7F, "a span of 127");
        require_primitive(12, 11, 16'h7FF, "a peak of 2047");
        require_primitive(0, 12, 16'hFFF, "a saturated sum");
        case_start(0, 0);
        wait_inputs(30000);
        case_end(30000);
        finish_run("errors, discont and limits compared");
    endtask

    // The case must hold a primitive whose field at lsb has the given value
    function automatic void require_primitive(int lsb, int width, logic [15:0] value, string what);
        logic [63:0] beat;
        for (int i = 0; i < u_checker.expected_count; i++) begin
            beat = u_checker.expected[i];
            if (beat[63:62] == TYPE_PRIMITIVE && 16'((beat >> lsb) & ((64'd1 << width) - 1)) == value) begin
                return;
            end
        end
        fail($sformatf("case %s has no primitive with %s", case_name, what));
    endfunction

    // backpressure
    localparam string BACKPRESSURE_CASE = "virus";
    localparam int BACKPRESSURE_WINDOWS = 1;

    task automatic test_backpressure();
        int unsigned stall;

        case_load(BACKPRESSURE_CASE);
        case_cut(BACKPRESSURE_WINDOWS);
        ready_mode = READY_STRETCHES;
        case_start(0, 0);
        wait_inputs(150000);

        // run cleared behind a held output, then STATUS read back to back
        // while the output drains at random
        ready_mode = READY_LOW;
        repeat (400) @(posedge clk);
        reg_write(ADDR_CTRL, 32'h0);
        check_status(5'b00000, 5'b00001, "run cleared, output held");
        ready_mode = READY_RANDOM;
        poll_idle(150000);
        ready_mode = READY_HIGH;
        case_end(150000);

        current_step = "backpressure reach";
        stall = u_source0.longest_stall;
        if (u_source1.longest_stall > stall) stall = u_source1.longest_stall;
        if (u_source2.longest_stall > stall) stall = u_source2.longest_stall;
        if (u_source3.longest_stall > stall) stall = u_source3.longest_stall;
        if (stall < 500) begin
            fail($sformatf("no input was held for 500 clk cycles (longest %0d), so the buffers never filled", stall));
        end
        if (u_checker.longest_burst < 260) begin
            fail($sformatf("longest run of back-to-back beats is %0d, so the output FIFO never filled",
                           u_checker.longest_burst));
        end
        finish_run($sformatf("longest input stall %0d clk cycles, longest output burst %0d beats",
                             stall, u_checker.longest_burst));
    endtask

    task automatic poll_idle(longint unsigned limit);
        logic [31:0] status;
        longint unsigned deadline;
        int unsigned reads;
        deadline = cycle + limit;
        reads = 0;
        do begin
            if (cycle > deadline) begin
                fatal($sformatf("not idle %0d clk cycles after run was cleared", limit));
            end
            read_status(status);
            reads++;
        end while (!status[STATUS_IDLE]);
        note($sformatf("idle after %0d STATUS reads, %0d of %0d beats out", reads, u_checker.position,
                       u_checker.expected_count));
    endtask

    // stop
    localparam int unsigned PAUSE_CYCLES = 1200;
    localparam int unsigned HOLD_CYCLES = 100000;

    task automatic refused_while_busy(logic [11:0] addr, string why);
        logic [31:0] old_value;
        logic [31:0] new_value;
        reg_read(addr, old_value);
        reg_write_refused(addr, ~old_value & register_mask(addr), why);
        reg_read(addr, new_value);
        if (new_value != old_value) begin
            fail($sformatf("refused write changed %03h from %08h to %08h", addr, old_value, new_value));
        end
    endtask

    task automatic check_status(logic [4:0] value, logic [4:0] care, string what);
        logic [31:0] status;
        read_status(status);
        if ((status[4:0] & care) != (value & care) || status[31:5] != 27'b0) begin
            fail($sformatf("%s: STATUS is %08h", what, status));
        end
    endtask

    task automatic test_stop();
        int cut;
        longint unsigned cleared;
        longint unsigned abandon_cycles;

        // BIST start with run set and no traffic
        case_load("smoke");
        apply_config(0);
        reg_write(ADDR_CTRL, 32'h1);
        current_step = "BIST start with run set";
        check_status(5'b00000, 5'b00111, "run set, no traffic");
        reg_write_refused(ADDR_CMD, 32'h2, "with run set");
        check_status(5'b00000, 5'b00110, "after the refused BIST start");

        // Traffic under backpressure, then run cleared with the output held
        current_step = "run cleared under backpressure";
        ready_mode = READY_STRETCHES;
        u_checker.start();
        start_sources(0);
        cases_run++;
        wait_inputs(60000);
        ready_mode = READY_LOW;
        repeat (300) @(posedge clk);
        reg_write(ADDR_CTRL, 32'h0);
        repeat (100) @(posedge clk);
        check_status(5'b00000, 5'b11111, "run cleared, output held");

        refused_while_busy(ADDR_THRESHOLD, "while not idle");
        refused_while_busy(ADDR_GAP, "while not idle");
        refused_while_busy(ADDR_PED_LIMIT, "while not idle");
        refused_while_busy(ADDR_ESCAPE, "while not idle");
        refused_while_busy(ADDR_COEF + 12'd8, "while not idle");
        refused_while_busy(ADDR_CODE_LIMIT + 12'd24, "while not idle");
        refused_while_busy(ADDR_CODE_INDEX + 12'd24, "while not idle");
        refused_while_busy(ADDR_SYMBOL + 12'd36, "while not idle");
        refused_while_busy(remap_addr(2, 17), "while not idle");
        reg_write_refused(ADDR_CMD, 32'h1, "(clear_state while not idle)");
        reg_write_refused(ADDR_CMD, 32'h2, "(bist_start while not idle)");
        check_status(5'b00000, 5'b11111, "after the refused commands");
        reg_write(ADDR_PART_EN, 32'hF);

        ready_mode = READY_HIGH;
        case_end(60000);

        // run cleared with partitions 1 and 2 half-way through a packet of the
        // second window while the others have sent the third. The packets that
        // were sent give a subset of the case's primitives (detectors are
        // 128p + c) and every end-of-window beat.
        reset_both();
        case_load("smoke");
        cut = u_source1.cut_inside_window(1);
        if (cut < 0 || u_source2.cut_inside_window(1) != cut) begin
            fatal("case smoke has no packet to cut in its second window on inputs 1 and 2");
        end
        u_checker.allow_missing(10'd128, 10'd383, 16'(cut));
        counter_lines[8 + ERR_ABANDON] = counter_lines[8 + ERR_ABANDON] + 17'd1;
        counter_lines[16 + ERR_ABANDON] = counter_lines[16 + ERR_ABANDON] + 17'd1;
        case_start(0, 0);
        current_step = $sformatf("run cleared with inputs 1 and 2 inside a packet of window %04h", cut);
        wait_inputs(30000);
        repeat (100) @(posedge clk);
        reg_write(ADDR_CTRL, 32'h0);
        cleared = cycle;
        wait_status(STATUS_IDLE, 1'b1, 10000, "idle after the abandon");
        if (cycle - cleared < 1024) begin
            fail($sformatf("idle %0d clk cycles after run was cleared, before the packet could be abandoned",
                           cycle - cleared));
        end
        abandon_cycles = cycle - cleared;
        case_end(10000);

        // The sources are stopped as if they had been reset, but the block is
        // not. Left running, inputs 1 and 2 would resume their cut packets as
        // soon as the case is reloaded, and the restart would then fall inside
        // a packet and lose the leading tlast word.
        u_source0.stop();
        u_source1.stop();
        u_source2.stop();
        u_source3.stop();

        // With no reset after the abandon, run is cleared again while every
        // input waits inside its last packet. The ports must take the rest of
        // those packets, so the whole case comes out and nothing is abandoned.
        reg_write(ADDR_CMD, 32'h1);
        wait_status(STATUS_CLEAR_BUSY, 1'b0, 2000, "clear_state end");
        clear_counters();
        case_load("smoke");
        current_step = "run cleared inside the last packets after an abandon";
        pause_inputs(1, 0, HOLD_CYCLES);
        reg_write(ADDR_CTRL, 32'h1);
        u_checker.start();
        start_sources(0);
        cases_run++;
        while (!(u_source0.holding() && u_source1.holding() && u_source2.holding() && u_source3.holding())) begin
            @(posedge clk);
        end
        reg_write(ADDR_CTRL, 32'h0);
        repeat (200) @(posedge clk);
        u_source0.release_pause();
        u_source1.release_pause();
        u_source2.release_pause();
        u_source3.release_pause();
        wait_inputs(2000);
        case_end(10000);

        // The case's own truncated packets and invalid codewords. Every input
        // also pauses inside a packet for longer than the abandon time while
        // run is set, which must change nothing.
        reset_both();
        case_load("stop");
        pause_inputs(0, 2, PAUSE_CYCLES);
        case_start(0, 0);
        current_step = $sformatf("stop, inputs paused inside a packet for %0d clk cycles", PAUSE_CYCLES);
        wait_inputs(30000);
        case_end(30000);
        finish_run($sformatf("refused accesses checked, idle %0d clk cycles after clearing run with a packet open",
                             abandon_cycles));
    endtask

    // Pauses every input half-way through its last packet, or through the
    // middle packet of the window after the given number of windows
    task automatic pause_inputs(bit last, int unsigned windows, int unsigned cycles);
        int window [4];
        window[0] = u_source0.pause_inside(last ? u_source0.last_packet() : u_source0.middle_packet(windows), cycles);
        window[1] = u_source1.pause_inside(last ? u_source1.last_packet() : u_source1.middle_packet(windows), cycles);
        window[2] = u_source2.pause_inside(last ? u_source2.last_packet() : u_source2.middle_packet(windows), cycles);
        window[3] = u_source3.pause_inside(last ? u_source3.last_packet() : u_source3.middle_packet(windows), cycles);
        for (int p = 0; p < 4; p++) begin
            if (window[p] < 0) begin
                fatal($sformatf("case %s has no packet to pause in on input %0d", case_name, p));
            end
        end
    endtask

    // bist
    localparam longint unsigned BIST_CYCLES = 2629;

    task automatic run_bist(bit with_clear);
        longint unsigned write_start;
        longint unsigned write_end;
        logic [31:0] status;
        current_step = choose(with_clear, "BIST with clear_state", "BIST");

        write_start = cycle;
        reg_write(ADDR_CMD, with_clear ? 32'h3 : 32'h2);
        write_end = cycle;
        check_status(5'b00010, 5'b00111, "BIST started");
        reg_write_refused(ADDR_CMD, 32'h2, "second BIST start");
        reg_write_refused(ADDR_CTRL, 32'h1, "run set while BIST runs");
        reg_expect(ADDR_CTRL, 32'h0, "CTRL after the refused run");
        reg_write_refused(ADDR_THRESHOLD, 32'h0123, "configuration write while BIST runs");

        // bist_done must rise 2,629 cycles after the core takes the write,
        // which it does somewhere inside the APB access
        while (cycle + 40 < write_start + BIST_CYCLES) begin
            @(posedge clk);
        end
        read_status(status);
        if (cycle < write_start + BIST_CYCLES && (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])) begin
            fail($sformatf("STATUS is %08h %0d clk cycles after the BIST start", status, cycle - write_start));
        end
        while (cycle < write_end + BIST_CYCLES + 2) begin
            @(posedge clk);
        end
        check_status(5'b01101, 5'b11111, "BIST done");
        reg_expect(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");
    endtask

    // Runs the loaded case again with the settings already in the registers
    task automatic case_restart(longint unsigned limit);
        clear_counters();
        reg_write(ADDR_CTRL, 32'h1);
        u_checker.start();
        start_sources(0);
        cases_run++;
        wait_inputs(limit);
        case_end(limit);
    endtask

    task automatic test_bist();
        run_case("smoke", 0, 0, READY_HIGH, 40000);

        run_bist(0);
        current_step = "smoke after BIST";
        case_restart(40000);

        current_step = "clear_state";
        reg_write(ADDR_CMD, 32'h1);
        wait_status(STATUS_CLEAR_BUSY, 1'b0, 2000, "clear_state end");
        wait_status(STATUS_IDLE, 1'b1, 2000, "idle after clear_state");
        current_step = "smoke after clear_state";
        case_restart(40000);

        run_bist(1);
        finish_run("two BIST runs passed, traffic after BIST and after clear_state compared");
    endtask

    // bist_fault
    // tb/tpg_tb_bist_fault.sv binds a module into every SRAM model, and the
    // one whose name holds all words of fault_macro forces a read-data bit
    // to fault_value. A bench built without that file forces nothing.
    event fault_change;
    string fault_macro;
    bit fault_value;
    int faults_forced;
    string fault_place;

    task automatic set_fault(string macro, bit value);
        fault_macro = macro;
        fault_value = value;
        -> fault_change;
        @(posedge clk);
        if (macro != "" && faults_forced != 1) begin
            fatal($sformatf("%0d macros took the fault on '%s', not one (built without tb/tpg_tb_bist_fault.sv?)",
                            faults_forced, macro));
        end
        if (macro != "") begin
            note($sformatf("read data bit stuck at %0d in %s", value, fault_place));
        end
    endtask

    task automatic run_bist_fault(string what, string macro, bit value, int fail_bit);
        current_step = $sformatf("BIST with a fault in the %s", what);
        set_fault(macro, value);
        reg_write(ADDR_CMD, 32'h2);
        wait_status(STATUS_BIST_DONE, 1'b1, BIST_CYCLES + 200, "BIST end");
        check_status(5'b00101, 5'b11111, "BIST done");
        reg_expect(ADDR_BIST_FAIL, 32'h1 << fail_bit, "BIST_FAIL");
        set_fault("", 0);
    endtask

    task automatic test_bist_fault();
        string buffer;
        buffer = $test$plusargs("bist_fault_wrong") ? "u_part2 g_lane[0] u_pkt_buf" : "u_part2 g_lane[1] u_pkt_buf";
        run_bist_fault("packet buffer of partition 2, lane 1", buffer, 0, 10);
        run_bist_fault("channel state of partition 2, lane 1", "u_part2 g_lane[1] u_state_ram", 1, 11);
        run_bist_fault("output FIFO, high word", "u_out_fifo u_ram_hi", 1, 17);
        run_bist(0);
        finish_run("three faulty macros failed BIST with their own BIST_FAIL bit, then a clean BIST passed");
    endtask

    // wrap
    task automatic test_wrap();
        bit wrapped;
        int unsigned beats;
        int unsigned windows;
        int unsigned escape_beats;
        case_load("wrap");
        wrapped = 0;
        for (int i = 1; i < u_checker.expected_count; i++) begin
            if (u_checker.expected[i][63:62] == TYPE_END && u_checker.expected[i][51:36] == 16'h0000) begin
                wrapped = 1;
            end
        end
        if (!wrapped) begin
            fail("case wrap never closes window 0000");
        end
        case_start(0, 0);
        wait_inputs(30000);
        case_end(30000);
        beats = u_checker.beats;
        windows = u_checker.windows;

        // Escape above the table
        case_load("wrap/escape");
        clear_counters();
        case_start(0, 0);
        wait_inputs(5000);
        case_end(5000);
        escape_beats = u_checker.beats;

        // Light traffic
        // Run is cleared before partitions 1 and 3 show their first item, and
        // the top merge must still take window 5 and keep every end beat.
        case_load("wrap/light");
        clear_counters();
        case_start(0, 0);
        wait_inputs(2000);
        case_end(2000);
        finish_run($sformatf("%0d beats, %0d windows, then %0d with the escape above the table and %0d of light traffic",
                             beats, windows, escape_beats, u_checker.beats));
    endtask

    // resync
    task automatic test_resync();
        int unsigned closing;
        longint unsigned deadline;
        case_load("resync");
        require_counter(ERR_RESYNC, "RESYNC");
        case_start(0, 0);
        wait_inputs(30000);
        case_end(30000);

        // A window mark left pending behind a refused header must still
        // reach its lane while run is set, so every window but the last closes
        reset_both();
        case_load("held_mark");
        require_counter(ERR_MARKER, "MARKER");
        closing = 0;
        for (int i = 0; i < u_checker.expected_count; i++) begin
            if (u_checker.expected[i][63:62] == TYPE_END) begin
                closing++;
            end
        end
        if (closing < 2) begin
            fatal($sformatf("case %s must close at least two windows, it closes %0d", case_name, closing));
        end
        case_start(0, 0);
        wait_inputs(30000);
        deadline = cycle + 3000;
        while (u_checker.windows + 1 < closing) begin
            if (cycle > deadline) begin
                fail($sformatf("case %s: %0d of %0d windows closed with run set, expected %0d",
                               case_name, u_checker.windows, closing, closing - 1));
                break;
            end
            @(posedge clk);
        end
        case_end(30000);
        rewind_cases();
        finish_run($sformatf("resync, held_mark and six rewind cases, %0d late primitives", rewind_late));
    endtask

    // rewind
    // A rewind case carries origin.hex for the checker and rewinds.hex with
    // the REWIND counters. Every rewind case starts from both resets, so the
    // counters must read 0 before it.
    logic [16:0] rewind_lines [5];
    int unsigned rewind_late;

    task automatic case_load_rewind(string name);
        string path;
        case_load(name);
        path = case_file(name, "origin.hex");
        if (u_checker.load_origins(path) < 0) begin
            fatal($sformatf("case %s cannot be used", name));
        end
        path = case_file(name, "rewinds.hex");
        for (int i = 0; i < 5; i++) begin
            rewind_lines[i] = 17'h1_0000;
        end
        $readmemh(path, rewind_lines);
        if (rewind_lines[3][16] || !rewind_lines[4][16]) begin
            fatal($sformatf("%s: missing, or not 4 lines", path));
        end
        require_counter(ERR_WINDOW, "WINDOW");
        require_counter(ERR_DISCONT, "DISCONT");
        if (rewind_lines[0][15:0] + rewind_lines[1][15:0] + rewind_lines[2][15:0] + rewind_lines[3][15:0] == 0) begin
            fail($sformatf("case %s never counts REWIND", case_name));
        end
        for (int p = 0; p < 4; p++) begin
            reg_expect(rewind_addr(p), 32'h0, $sformatf("REWIND[%0d] before case %s", p, name));
        end
    endtask

    // The counters after the drain, then a write that clears them
    task automatic check_rewinds();
        for (int p = 0; p < 4; p++) begin
            reg_expect(rewind_addr(p), {16'b0, rewind_lines[p][15:0]}, $sformatf("%s counter REWIND[%0d]", case_name, p));
        end
        for (int p = 0; p < 4; p++) begin
            reg_write(rewind_addr(p), 32'h0);
            reg_expect(rewind_addr(p), 32'h0, $sformatf("REWIND[%0d] after its clear", p));
        end
        rewind_late += u_checker.late;
    endtask

    // The case once as it comes, then again with random input gaps and
    // output stalls, since the rules must hold at any timing
    task automatic run_rewind_case(string name, int unsigned epochs, longint unsigned limit);
        for (int pass = 0; pass < 2; pass++) begin
            reset_both();
            case_load_rewind(name);
            ready_mode = pass == 0 ? READY_HIGH : READY_RANDOM;
            case_start(0, pass == 0 ? 0 : 10);
            if (u_checker.top_epochs() != epochs) begin
                fail($sformatf("case %s steps the output back %0d times, the run needs %0d", name,
                               u_checker.top_epochs() - 1, epochs - 1));
            end
            wait_inputs(limit);
            ready_mode = READY_HIGH;
            case_end(limit);
            check_rewinds();
        end
    endtask

    // Partition 0 alone jumps back, and only its primitives may be late
    task automatic rewind_one_case();
        run_rewind_case("rewind_one", 1, 30000);
        if (u_checker.late == 0) begin
            fail("no primitive of partition 0 left after its rewind");
        end
    endtask

    // Partition 1 holds a window open with a pause while the others rewind.
    // Their primitives must pass at once, so some leave before that
    // window's end beat.
    task automatic rewind_pending_case();
        int pause_window;
        int late_items;
        reset_both();
        case_load_rewind("rewind_pending");
        load_params(3);
        pause_window = u_source1.pause_inside(u_source1.middle_packet(int'(params[0])), int'(params[1]));
        if (pause_window != int'(params[2])) begin
            fatal($sformatf("case %s: the pause falls in window %04h, params.hex gives %04h", case_name,
                            pause_window, params[2]));
        end
        case_start(0, 0);
        if (u_checker.top_epochs() != 2) begin
            fail($sformatf("case %s must step the output back once", case_name));
        end
        wait_inputs(30000);
        case_end(30000);
        check_rewinds();
        late_items = u_checker.late_before(16'(params[2]), 0);
        if (late_items <= 0) begin
            fail($sformatf("no late primitive left while window %04h was held open by input 1", params[2]));
        end
    endtask

    // Partition 0 runs ahead with markers alone while input 1 holds window
    // 1000, then rewinds to a window that is still ahead of C. An input out of
    // step passes its primitives at once whatever their window, so some of
    // them leave before the end beat of 1000.
    task automatic rewind_ahead_case();
        int pause_window;
        int ahead_items;
        reset_both();
        case_load_rewind("rewind_ahead");
        load_params(3);
        pause_window = u_source1.pause_inside(u_source1.middle_packet(int'(params[0])), int'(params[1]));
        if (pause_window != int'(params[2])) begin
            fatal($sformatf("case %s: the pause falls in window %04h, params.hex gives %04h", case_name,
                            pause_window, params[2]));
        end
        case_start(0, 0);
        if (u_checker.top_epochs() != 1) begin
            fail($sformatf("case %s must not step the output back", case_name));
        end
        wait_inputs(30000);
        case_end(30000);
        check_rewinds();
        ahead_items = u_checker.late_before(16'(params[2]), 1);
        if (ahead_items <= 0) begin
            fail($sformatf("no primitive of a later window left while window %04h was held open by input 1",
                           params[2]));
        end
    endtask

    // Headers at the edge of the rewind rule. Only partition 3, 16 windows
    // behind, may rewind.
    task automatic rewind_step_case();
        run_rewind_case("rewind_step", 1, 30000);
        for (int p = 0; p < 3; p++) begin
            if (rewind_lines[p][15:0] != 0) begin
                fail($sformatf("case %s: partition %0d must not rewind", case_name, p));
            end
        end
    endtask

    // The far edges of the rule and the 16-bit wrap. Partitions 0 to 2
    // rewind once each, by 32,768, 538 and 16 windows, and partition 3,
    // whose headers lie 15 behind, never does.
    task automatic rewind_edge_case();
        run_rewind_case("rewind_edge", 1, 30000);
        for (int p = 0; p < 4; p++) begin
            if (rewind_lines[p][15:0] != ((p < 3) ? 16'd1 : 16'd0)) begin
                fail($sformatf("case %s: rewinds.hex gives REWIND[%0d] = %0d, the case needs %0d", case_name, p,
                               rewind_lines[p][15:0], (p < 3) ? 1 : 0));
            end
        end
        if (u_checker.late == 0) begin
            fail("no primitive left out of step after the rewinds of partitions 0 to 2");
        end
    endtask

    // Every rewind case in turn, each from both resets
    task automatic rewind_cases();
        rewind_late = 0;
        rewind_one_case();
        run_rewind_case("rewind_all", 2, 30000);
        rewind_pending_case();
        rewind_ahead_case();
        rewind_step_case();
        rewind_edge_case();
    endtask

    // mask
    task automatic test_mask();
        logic [31:0] enables;

        // The case as written: masked partitions carry traffic of other windows
        run_case("mask", 0, 0, READY_HIGH, 30000);
        enables = 32'hF;
        for (int i = 0; i < config_count; i++) begin
            if (config_lines[i][43:32] == ADDR_PART_EN) begin
                enables = config_lines[i][31:0];
            end
        end
        if (enables[0] || enables[3:0] == 4'b0) begin
            fatal($sformatf("case mask must mask partition 0, it sets PART_EN %h", enables));
        end

        // Partition 0 enabled but dead: its traffic is masked in the case, so
        // holding its input back changes nothing that the case expects
        reset_both();
        case_load("mask");
        u_source0.word_count = 0;
        apply_config(0);
        reg_write(ADDR_PART_EN, enables | 32'h1);
        reg_write(ADDR_CTRL, 32'h1);
        u_checker.start();
        start_sources(0);
        cases_run++;
        current_step = "mask, partition 0 enabled and dead";
        wait_inputs_quiet(500, 30000);
        repeat (1000) @(posedge clk);
        if (u_checker.beats != 0) begin
            fail($sformatf("%0d beats came out while dead partition 0 was enabled", u_checker.beats));
        end
        current_step = "mask, partition 0 masked during the run";
        reg_write(ADDR_PART_EN, enables);
        wait_inputs(30000);
        case_end(30000);

        reset_both();
        pedestal_cases();
        finish_run($sformatf("PART_EN %h, then partition 0 dead and masked during the run, then PED_LIMIT lowered, %0d beats compared",
                             enables[3:0], u_checker.beats));
    endtask

    // Lowered pedestal limit
    // The case leaves channels 0 and 1 with their accumulators at -100 and
    // +100, and the section lowers PED_LIMIT to 50 without a reset.
    task automatic pedestal_cases();
        run_case("pedestal", 0, 0, READY_HIGH, 10000);
        current_step = "PED_LIMIT lowered below the accumulators";
        case_load("pedestal/lowered");
        clear_counters();
        case_start(0, 0);
        wait_inputs(5000);
        case_end(5000);
    endtask

    task automatic test_pedestal();
        pedestal_cases();
        finish_run($sformatf("%0d beats with PED_LIMIT lowered below the accumulators", u_checker.beats));
    endtask

    // Output judged as a set of primitives
    // The resync_twice and stop_stall runs keep their own record of the
    // output, because the place of a primitive among the end beats is free
    // there. Each primitive must come once and before the end beat of its
    // own window, and the end beats must come exactly as listed.
    logic [63:0] own_beats [$];
    int unsigned own_ends;

    always @(posedge clk) begin
        if (own_output && rst_n && m_axis_tvalid && m_axis_tready) begin
            own_beats.push_back(m_axis_tdata);
            own_ends += int'(m_axis_tdata[63:62] == TYPE_END);
        end
    end

    function automatic void check_own_output(logic [63:0] wanted [$]);
        logic [63:0] ends [$];
        int unsigned left [logic [63:0]];
        bit closed [logic [15:0]];
        int unsigned ends_seen;
        int unsigned missing;
        string text;
        foreach (wanted[n]) begin
            if (wanted[n][63:62] == TYPE_END) begin
                ends.push_back(wanted[n]);
            end else begin
                left[wanted[n]]++;
            end
        end
        ends_seen = 0;
        foreach (own_beats[n]) begin
            if (own_beats[n][63:62] == TYPE_END) begin
                if (ends_seen >= ends.size() || own_beats[n] != ends[ends_seen]) begin
                    fail($sformatf("output beat %0d is %s, expected %s", n, beat_text(own_beats[n]),
                                   ends_seen < ends.size() ? beat_text(ends[ends_seen]) : "no more end beats"));
                    return;
                end
                closed[own_beats[n][51:36]] = 1;
                ends_seen++;
            end else if (own_beats[n][63:62] == TYPE_PRIMITIVE && left.exists(own_beats[n])
                         && left[own_beats[n]] > 0) begin
                left[own_beats[n]]--;
                if (closed.exists(own_beats[n][51:36])) begin
                    fail($sformatf("output beat %0d after the end beat of its window: %s", n,
                                   beat_text(own_beats[n])));
                end
            end else begin
                fail($sformatf("output beat %0d is not expected, or came twice: %s", n, beat_text(own_beats[n])));
            end
        end
        missing = 0;
        text = "";
        foreach (left[beat]) begin
            if (left[beat] > 0 && missing < 3) begin
                text = {text, "\n    missing ", beat_text(beat)};
            end
            missing += left[beat];
        end
        if (ends_seen != ends.size() || missing != 0) begin
            fail($sformatf("%0d of %0d end beats and %0d primitives missing%s", ends.size() - ends_seen,
                           ends.size(), missing, text));
        end
    endfunction

    // resync_twice
    // Every input sends one window at 51212, then resynchronizes to 9550 and
    // at once to 22328, which adds up to more than 32,768 windows. Every
    // window but the last must close while run is set, and the stop must
    // end idle with every primitive out.
    task automatic test_resync_twice();
        logic [63:0] wanted [$];
        int unsigned want_ends;
        longint unsigned deadline;
        case_load("resync_twice");
        require_counter(ERR_RESYNC, "RESYNC");
        want_ends = 0;
        for (int i = 0; i < u_checker.expected_count; i++) begin
            wanted.push_back(u_checker.expected[i]);
            want_ends += int'(u_checker.expected[i][63:62] == TYPE_END);
        end
        own_beats.delete();
        own_ends = 0;
        own_output = 1;
        ready_mode = READY_HIGH;
        apply_config(0);
        reg_write(ADDR_CTRL, 32'h1);
        start_sources(0);
        cases_run++;

        current_step = "two forward resynchronizations with run set";
        deadline = cycle + 150000;
        while ((!sources_exhausted() || own_ends + 1 < want_ends) && cycle < deadline) begin
            @(posedge clk);
        end
        if (!sources_exhausted() || own_ends + 1 < want_ends) begin
            fail($sformatf("%0d of %0d windows closed with run set, inputs %0d/%0d %0d/%0d %0d/%0d %0d/%0d words",
                           own_ends, want_ends - 1, u_source0.next_word, u_source0.word_count,
                           u_source1.next_word, u_source1.word_count, u_source2.next_word,
                           u_source2.word_count, u_source3.next_word, u_source3.word_count));
        end

        current_step = "stop after two forward resynchronizations";
        reg_write(ADDR_CTRL, 32'h0);
        deadline = cycle + 60000;
        while (own_ends < want_ends && cycle < deadline) begin
            @(posedge clk);
        end
        wait_status(STATUS_IDLE, 1'b1, 20000, "idle after the stop");
        check_own_output(wanted);
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                reg_expect(err_addr(p, k), {16'b0, expected_counter(p, k)},
                           $sformatf("%s counter ERR[%0d][%0d]", case_name, p, k));
            end
        end
        own_output = 0;
        finish_run($sformatf("%0d beats, %0d end beats", own_beats.size(), own_ends));
    endtask

    // stop_stall
    function automatic logic [33:0] source_word(int p, int index);
        case (p)
            0: return u_source0.words[index];
            1: return u_source1.words[index];
            2: return u_source2.words[index];
            default: return u_source3.words[index];
        endcase
    endfunction

    function automatic bit source_inside_packet(int p);
        case (p)
            0: return u_source0.packets > 0 && !u_source0.header_next;
            1: return u_source1.packets > 0 && !u_source1.header_next;
            2: return u_source2.packets > 0 && !u_source2.header_next;
            default: return u_source3.packets > 0 && !u_source3.header_next;
        endcase
    endfunction

    function automatic int unsigned source_stall(int p);
        case (p)
            0: return u_source0.stall_run;
            1: return u_source1.stall_run;
            2: return u_source2.stall_run;
            default: return u_source3.stall_run;
        endcase
    endfunction

    // Compact packets at full rate on every input with the output held from
    // the start, so that the output FIFO and then the lanes fill within
    // 2,000 cycles. After that, run is cleared once an input has waited 50 cycles inside a
    // packet whose header was taken, or once every input has waited 200
    // cycles, and the output is held for 1,500 cycles more. Every packet
    // whose header was taken must then be taken whole and come out, and
    // nothing is abandoned. A primitive's detector (128p + c) and window name
    // the packet that closed it, so the packets taken give the expected
    // output.
    task automatic test_stop_stall();
        logic [63:0] wanted [$];
        bit taken [logic [25:0]];
        logic [15:0] last_window;
        logic [33:0] word;
        logic [63:0] beat;
        logic [31:0] detector;
        longint unsigned deadline;
        int unsigned index;
        int unsigned packet;
        int trigger;
        bit all_held;
        string why;

        case_load("stall_stop");
        own_beats.delete();
        own_ends = 0;
        own_output = 1;
        ready_mode = READY_LOW;
        apply_config(0);
        reg_write(ADDR_CTRL, 32'h1);
        start_sources(0);
        cases_run++;

        current_step = "stop while the output is held";
        deadline = cycle + 40000;
        trigger = -1;
        all_held = 0;
        repeat (2000) @(posedge clk);
        while (trigger < 0 && !all_held && cycle < deadline) begin
            @(posedge clk);
            all_held = 1;
            for (int p = 0; p < 4; p++) begin
                if (source_inside_packet(p) && source_stall(p) >= 50) begin
                    trigger = p;
                end
                if (source_stall(p) < 200) begin
                    all_held = 0;
                end
            end
        end
        why = trigger >= 0 ? $sformatf("input %0d held 50 cycles inside a packet", trigger)
                           : choose(all_held, "every input held 200 cycles", "time limit");
        reg_write(ADDR_CTRL, 32'h0);
        repeat (1500) @(posedge clk);
        ready_mode = READY_HIGH;
        wait_status(STATUS_IDLE, 1'b1, 30000, "idle after the stop");
        u_source0.stop();
        u_source1.stop();
        u_source2.stop();
        u_source3.stop();

        // Packets taken by each port, and the expected output that they give
        last_window = 16'h0;
        for (int p = 0; p < 4; p++) begin
            if (source_inside_packet(p)) begin
                fail($sformatf("input %0d offered its packet whole, and the port stopped taking it after packet %0d",
                               p, source_packets(p)));
            end
            index = 0;
            word = source_word(p, index);
            while (!word[32]) begin
                index++;
                word = source_word(p, index);
            end
            for (packet = 1; packet < source_packets(p); packet++) begin
                index++;
                word = source_word(p, index);
                detector = case_setting(remap_addr(p, int'(word[22:16])));
                taken[{detector[9:0], word[15:0]}] = 1;
                if (p == 0 && packet == 1 || 16'(word[15:0] - last_window) < 16'h8000) begin
                    last_window = word[15:0];
                end
                while (!word[32]) begin
                    index++;
                    word = source_word(p, index);
                end
            end
        end
        for (int i = 0; i < u_checker.expected_count; i++) begin
            beat = u_checker.expected[i];
            if (beat[63:62] == TYPE_END) begin
                if (16'(beat[51:36] - last_window) < 16'h8000 && beat[51:36] != last_window) begin
                    break;
                end
                wanted.push_back(beat);
            end else if (taken.exists({beat[61:52], beat[51:36]})) begin
                wanted.push_back(beat);
            end
        end
        check_own_output(wanted);
        for (int p = 0; p < 4; p++) begin
            for (int k = 0; k < 8; k++) begin
                reg_expect(err_addr(p, k), 32'h0, $sformatf("%s counter ERR[%0d][%0d]", case_name, p, k));
            end
        end
        own_output = 0;
        finish_run($sformatf("run cleared on %s, %0d + %0d + %0d + %0d packets taken, %0d beats", why,
                             source_packets(0) - 1, source_packets(1) - 1, source_packets(2) - 1,
                             source_packets(3) - 1, own_beats.size()));
    endtask

    // core_reset_access
    // An APB access whose setup phase starts at each pclk edge inside a core
    // reset of 80 ns and of 200 ns must be refused with read data 0 and
    // change nothing. So must one that starts at the first pclk edge after
    // presetn rises while rst_n is still low. An access at that edge after
    // presetn alone, with the core up, must complete normally.
    localparam logic [31:0] THRESHOLD_IN_RESET = 32'h5C69;
    localparam logic [31:0] GAP_IN_RESET = 32'h9;

    task automatic test_core_reset_access();
        logic [31:0] rdata;
        logic [31:0] wdata;
        logic [31:0] reset_value;
        logic [11:0] addr;
        bit error;
        bit lost;
        real lengths [2] = '{CORE_RESET_LENGTH, 200.0};
        real length;
        real shift;
        real core_delay;
        int unsigned accesses;
        int unsigned accesses_apart;
        string what;

        accesses = 0;
        foreach (lengths[n]) begin
            for (int write = 1; write >= 0; write--) begin
                for (int edge_number = 1; edge_number < 20; edge_number++) begin
                    current_step = $sformatf("APB %s at pclk edge %0d of a %0.0f ns core reset",
                                             choose(write == 1, "write", "read"), edge_number, lengths[n]);
                    #($urandom_range(19999) / 1000.0);
                    fork
                        pulse_reset(1, 0, lengths[n]);
                        begin
                            repeat (edge_number - 1) @(posedge pclk);
                            #0.5;
                            apb_access(write == 1, ADDR_THRESHOLD, THRESHOLD_IN_RESET, rdata, error, lost);
                        end
                    join
                    if (apb_setup_time >= reset_time + lengths[n] - 0.01) begin
                        break;
                    end
                    what = $sformatf("setup %0.3f ns after rst_n fell", apb_setup_time - reset_time);
                    accesses++;
                    if (lost || !error || rdata != 32'b0) begin
                        fail($sformatf("%s: apb_pslverr %b, data %08h, %s", what, error, rdata,
                                       choose(lost, "lost", "not lost")));
                    end
                    if ($realtime < reset_time + lengths[n] + CORE_SETTLE_TIME) begin
                        #(reset_time + lengths[n] + CORE_SETTLE_TIME - $realtime);
                    end
                    reg_expect(ADDR_THRESHOLD, 32'd64, what);
                end
            end
        end

        // Both resets, presetn released first
        accesses_apart = 0;
        for (int write = 1; write >= 0; write--) begin
            for (int target = 0; target < 2; target++) begin
                addr = target == 0 ? ADDR_THRESHOLD : ADDR_GAP;
                wdata = target == 0 ? THRESHOLD_IN_RESET : GAP_IN_RESET;
                reset_value = target == 0 ? 32'd64 : 32'd2;
                current_step = $sformatf("APB %s of %s at the first pclk edge after presetn, rst_n low",
                                         choose(write == 1, "write", "read"), choose(target == 0, "THRESHOLD", "GAP"));

                // rst_n rises in each half of the three pclk cycles after the setup edge
                for (int slot = 0; slot < 6; slot++) begin
                    length = 80.0 + $urandom_range(60000) / 1000.0;
                    core_delay = slot * PCLK_PERIOD / 2.0 + $urandom_range(9900, 100) / 1000.0;

                    // presetn must rise clear of a pclk edge, or the access
                    // and rst_n may count from different edges
                    @(posedge pclk);
                    shift = $urandom_range(19000, 1000) / 1000.0 - length;
                    while (shift < 0.0) begin
                        shift += PCLK_PERIOD;
                    end
                    #(shift);

                    fork
                        pulse_reset_apart(length, core_delay);
                        // Wait out the reset by time. Verilator 5.046 misses
                        // falls of presetn, in the design as well, when a
                        // branch of this fork waits on its posedge.
                        begin
                            #(length + 0.01);
                            apb_access(write == 1, addr, wdata, rdata, error, lost);
                        end
                    join
                    what = $sformatf("length %0.3f ns, rst_n %0.3f ns after the setup edge", length,
                                     core_reset_rise - apb_setup_time);
                    accesses_apart++;
                    if (apb_setup_time >= reset_time + length + PCLK_PERIOD) begin
                        fail($sformatf("%s: the access did not start at the first pclk edge after presetn rose", what));
                    end
                    if (lost || !error || rdata != 32'b0) begin
                        fail($sformatf("%s: apb_pslverr %b, data %08h, %s", what, error, rdata,
                                       choose(lost, "lost", "not lost")));
                    end
                    if ($realtime < core_reset_rise + CORE_SETTLE_TIME) begin
                        #(core_reset_rise + CORE_SETTLE_TIME - $realtime);
                    end
                    reg_expect(addr, reset_value, what);
                end
            end
        end

        // First access after presetn alone, with the core up
        for (int k = 0; k < 8; k++) begin
            current_step = "APB access at the first pclk edge after presetn rose";
            reg_write(ADDR_THRESHOLD, 32'h0100 + k);
            #($urandom_range(19999) / 1000.0);
            fork
                pulse_reset(0, 1, APB_RESET_LENGTH);
                begin
                    #(APB_RESET_LENGTH + 0.01);
                    apb_access(k % 2 == 0, ADDR_THRESHOLD, 32'h0200 + k, rdata, error, lost);
                end
            join
            what = $sformatf("setup %0.3f ns after presetn rose", apb_setup_time - (apb_reset_fall + APB_RESET_LENGTH));
            if (lost || error || (k % 2 == 1 && rdata != 32'h0100 + k)) begin
                fail($sformatf("%s: apb_pslverr %b, data %08h, %s", what, error, rdata, choose(lost, "lost", "not lost")));
            end
            reg_expect(ADDR_THRESHOLD, k % 2 == 0 ? 32'h0200 + k : 32'h0100 + k, what);
        end
        finish_run($sformatf("%0d accesses inside a core reset, %0d after presetn with rst_n low, 8 after presetn alone",
                             accesses, accesses_apart));
    endtask

    // Source statistics by input number
    function automatic int unsigned source_windows(int p);
        case (p)
            0: return u_source0.windows_seen;
            1: return u_source1.windows_seen;
            2: return u_source2.windows_seen;
            default: return u_source3.windows_seen;
        endcase
    endfunction

    function automatic longint unsigned source_window_end(int p, int w);
        case (p)
            0: return u_source0.window_end_cycle[w];
            1: return u_source1.window_end_cycle[w];
            2: return u_source2.window_end_cycle[w];
            default: return u_source3.window_end_cycle[w];
        endcase
    endfunction

    function automatic int unsigned source_window_packets(int p, int w);
        case (p)
            0: return u_source0.window_packets[w];
            1: return u_source1.window_packets[w];
            2: return u_source2.window_packets[w];
            default: return u_source3.window_packets[w];
        endcase
    endfunction

    function automatic logic [15:0] source_window_number(int p, int w);
        case (p)
            0: return u_source0.window_number[w];
            1: return u_source1.window_number[w];
            2: return u_source2.window_number[w];
            default: return u_source3.window_number[w];
        endcase
    endfunction

    function automatic longint unsigned source_last_cycle(int p);
        case (p)
            0: return u_source0.last_accept_cycle;
            1: return u_source1.last_accept_cycle;
            2: return u_source2.last_accept_cycle;
            default: return u_source3.last_accept_cycle;
        endcase
    endfunction

    function automatic int unsigned source_packets(int p);
        case (p)
            0: return u_source0.packets;
            1: return u_source1.packets;
            2: return u_source2.packets;
            default: return u_source3.packets;
        endcase
    endfunction

    function automatic longint unsigned source_tlast_cycle(int p, int packet);
        if (packet >= 65536) begin
            return 0;
        end
        case (p)
            0: return u_source0.tlast_cycle[packet];
            1: return u_source1.tlast_cycle[packet];
            2: return u_source2.tlast_cycle[packet];
            default: return u_source3.tlast_cycle[packet];
        endcase
    endfunction

    // Packets after the sync packet whose last word was taken in (first, last]
    function automatic longint unsigned source_packets_between(int p, longint unsigned first, longint unsigned last);
        longint unsigned count;
        longint unsigned when;
        count = 0;
        for (int k = 1; k < source_packets(p) && k < 65536; k++) begin
            when = source_tlast_cycle(p, k);
            if (when > first && when <= last) begin
                count++;
            end
        end
        return count;
    endfunction

    // Main sequence
    initial begin
        error_count = 0;
        run_over = 0;
        started = 0;
        current_step = "start";
        cycle = 0;
        cases_run = 0;
        ready_mode = READY_HIGH;
        stretch_left = 0;
        m_axis_tready = 1'b0;
        rst_n = 1'b1;
        presetn = 1'b1;
        core_reset_applied = 0;
        apb_reset_applied = 0;
        core_reset_fall = 0.0;
        core_reset_rise = 0.0;
        pclk_rise = 0.0;
        ready_at_core_reset = 0;
        apb_reset_fall = 0.0;
        release_edges = 0;
        power_on_edges = 0;
        apb_power_on_edges = 0;
        out_of_reset = 1'b0;
        reset_time = 0.0;
`ifdef BENCH_PROBES
        probes_armed = 0;
        run_writes = 0;
`endif
        counters_at_most = 0;
        apb_paddr = 12'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 20'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "tests/cases";
        end

        case (test_name)
            "smoke": cycle_limit = 40000;
            "throughput": cycle_limit = 220000;
            "latency": cycle_limit = 20000;
            "virus": cycle_limit = 50000;
            "resets": cycle_limit = 150000;
            "errors": cycle_limit = 60000;
            "backpressure": cycle_limit = 200000;
            "stop": cycle_limit = 100000;
            "bist": cycle_limit = 100000;
            "bist_fault": cycle_limit = 20000;
            "wrap": cycle_limit = 40000;
            "resync": cycle_limit = 160000;
            "mask": cycle_limit = 80000;
            "pedestal": cycle_limit = 20000;
            "resync_twice": cycle_limit = 250000;
            "stop_stall": cycle_limit = 60000;
            "core_reset_access": cycle_limit = 40000;
            default: cycle_limit = 0;
        endcase

        power_on_reset();
        if (cycle_limit == 0) begin
            fatal($sformatf("no run named %s", test_name));
        end
`ifdef BENCH_PROBES
        probes_armed = 1;
`else
        if ($test$plusargs("probe")) begin
            fatal("+probe and +probe_break ask for the lane taps, but the bench was built without BENCH_PROBES");
        end
`endif
        started = 1;
    end

    // One process for each run keeps the code generated for each run apart
    initial begin
        wait (started);
        if (test_name == "smoke") test_smoke();
    end

    initial begin
        wait (started);
        if (test_name == "throughput") test_throughput();
    end

    initial begin
        wait (started);
        if (test_name == "latency") test_latency();
    end

    initial begin
        wait (started);
        if (test_name == "virus") test_virus();
    end

    initial begin
        wait (started);
        if (test_name == "resets") test_resets();
    end

    initial begin
        wait (started);
        if (test_name == "errors") test_errors();
    end

    initial begin
        wait (started);
        if (test_name == "backpressure") test_backpressure();
    end

    initial begin
        wait (started);
        if (test_name == "stop") test_stop();
    end

    initial begin
        wait (started);
        if (test_name == "bist") test_bist();
    end

    initial begin
        wait (started);
        if (test_name == "bist_fault") test_bist_fault();
    end

    initial begin
        wait (started);
        if (test_name == "wrap") test_wrap();
    end

    initial begin
        wait (started);
        if (test_name == "resync") test_resync();
    end

    initial begin
        wait (started);
        if (test_name == "mask") test_mask();
    end

    initial begin
        wait (started);
        if (test_name == "pedestal") test_pedestal();
    end

    initial begin
        wait (started);
        if (test_name == "resync_twice") test_resync_twice();
    end

    initial begin
        wait (started);
        if (test_name == "stop_stall") test_stop_stall();
    end

    initial begin
        wait (started);
        if (test_name == "core_reset_access") test_core_reset_access();
    end

endmodule
