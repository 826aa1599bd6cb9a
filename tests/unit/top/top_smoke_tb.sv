// Bench for tpg_top around partition models: ports, stop and idle, latency,
// APB, BIST and scan gating
`timescale 1ns/1ps

module top_smoke_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    always #3.75 clk = ~clk;

    initial begin
        #7.3;
        forever #10.0 pclk = ~pclk;
    end

    logic [31:0] s_tdata [4];
    logic [3:0]  s_tvalid = '0;
    logic [3:0]  s_tlast = '0;
    logic [3:0]  s_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

    initial begin
        for (int p = 0; p < 4; p++) s_tdata[p] = '0;
    end

    tpg_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .s0_axis_tdata  (s_tdata[0]),
        .s0_axis_tvalid (s_tvalid[0]),
        .s0_axis_tlast  (s_tlast[0]),
        .s0_axis_tready (s_tready[0]),
        .s1_axis_tdata  (s_tdata[1]),
        .s1_axis_tvalid (s_tvalid[1]),
        .s1_axis_tlast  (s_tlast[1]),
        .s1_axis_tready (s_tready[1]),
        .s2_axis_tdata  (s_tdata[2]),
        .s2_axis_tvalid (s_tvalid[2]),
        .s2_axis_tlast  (s_tlast[2]),
        .s2_axis_tready (s_tready[2]),
        .s3_axis_tdata  (s_tdata[3]),
        .s3_axis_tvalid (s_tvalid[3]),
        .s3_axis_tlast  (s_tlast[3]),
        .s3_axis_tready (s_tready[3]),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .apb_paddr      (paddr),
        .apb_psel       (psel),
        .apb_penable    (penable),
        .apb_pwrite     (pwrite),
        .apb_pwdata     (pwdata),
        .apb_prdata     (prdata),
        .apb_pready     (pready),
        .apb_pslverr    (pslverr),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int errors = 0;
    int cycle = 0;

    always @(negedge clk) cycle++;

    // APB master, driven 1 ns after the edge and sampled at the falling edge
    task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit refused);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        paddr = addr;
        pwrite = write;
        pwdata = wdata;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (pready) break;
        end
        rdata = prdata;
        refused = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit want_refused);
        logic [31:0] rdata;
        bit refused;
        apb(1'b1, addr, wdata, rdata, refused);
        if (refused != want_refused) begin
            $display("BENCH FAIL: write %h refused %0d, expected %0d", addr, refused, want_refused);
            errors++;
        end
    endtask

    task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] rdata;
        bit refused;
        apb(1'b0, addr, 32'd0, rdata, refused);
        if (refused || (rdata & mask) !== value) begin
            $display("BENCH FAIL: read %h gave %h, expected %h under %h", addr, rdata, value, mask);
            errors++;
        end
    endtask

    task automatic wait_idle(input int limit);
        logic [31:0] rdata;
        bit refused;
        int tries;
        tries = 0;
        forever begin
            apb(1'b0, 12'h00C, 32'd0, rdata, refused);
            if (rdata[0]) break;
            tries++;
            if (tries > limit) begin
                $display("BENCH FAIL: block never idle (STATUS %h)", rdata);
                errors++;
                break;
            end
        end
    endtask

    // Sources: a tlast word to start, then packets of four words whose
    // window counts up, with random gaps
    int  next_window [4];
    int  packets_sent [4];
    int  words_taken [4];
    bit  last_taken [4];
    bit  source_on = 1'b0;
    bit  [3:0] source_mask = 4'hF;
    int  source_percent = 100;
    int  sent_in_window [int];

    initial begin
        for (int p = 0; p < 4; p++) begin
            next_window[p] = 0;
            packets_sent[p] = 0;
            words_taken[p] = 0;
            last_taken[p] = 1'b1;
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_source
        initial begin
            forever begin
                wait (source_on && source_mask[p]);
                send_word(p, 32'hFFFF_FFFF, 1'b1);
                while (source_on && source_mask[p]) begin
                    send_word(p, {8'hA5, 1'b0, 7'(p * 8), 16'(next_window[p])}, 1'b0);
                    send_word(p, 32'h1111_0000, 1'b0);
                    send_word(p, 32'h2222_0000, 1'b0);
                    send_word(p, 32'h3333_0000, 1'b1);
                    packets_sent[p]++;
                    next_window[p]++;
                end
            end
        end
    end

    // A source that is switched off while its port is closed withdraws the
    // word, so that its next run starts cleanly with a tlast word.
    task automatic send_word(input int p, input logic [31:0] data, input bit last);
        @(negedge clk);
        while ($urandom_range(1, 100) > source_percent) @(negedge clk);
        s_tvalid[p] = 1'b1;
        s_tdata[p] = data;
        s_tlast[p] = last;
        @(posedge clk);
        while (!s_tready[p]) begin
            if (!source_on) begin
                #1;
                s_tvalid[p] = 1'b0;
                return;
            end
            @(posedge clk);
        end
        words_taken[p]++;
        last_taken[p] = last;
        if (!last && data[31:24] == 8'hA5) begin
            sent_in_window[int'(data[15:0])] = sent_in_window[int'(data[15:0])] + 1;
        end
        #1;
        s_tvalid[p] = 1'b0;
    endtask

    // Sink and output checks
    int  sink_percent = 100;
    int  next_end;
    bit  end_seen;
    int  primitives_in_window;
    int  beats = 0;
    int  end_beats = 0;

    always @(negedge clk) begin
        m_axis_tready = ($urandom_range(1, 100) <= sink_percent);
    end

    always @(posedge clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            logic [15:0] window;
            window = m_axis_tdata[51:36];
            beats++;
            if (m_axis_tlast !== m_axis_tdata[63]) begin
                $display("BENCH FAIL: tlast %b on beat %h", m_axis_tlast, m_axis_tdata);
                errors++;
            end
            if (m_axis_tdata[63:62] == 2'b10) begin
                if (end_seen && int'(window) != next_end) begin
                    $display("BENCH FAIL: end of window %0d, expected %0d", window, next_end);
                    errors++;
                end
                if (sent_in_window.exists(int'(window)) && primitives_in_window != sent_in_window[int'(window)]) begin
                    $display("BENCH FAIL: window %0d carried %0d primitives, %0d packets were taken", window,
                             primitives_in_window, sent_in_window[int'(window)]);
                    errors++;
                end
                end_seen = 1'b1;
                next_end = int'(window) + 1;
                primitives_in_window = 0;
                end_beats++;
            end else if (m_axis_tdata[63:62] == 2'b01) begin
                if (end_seen && int'(window) != next_end) begin
                    $display("BENCH FAIL: primitive of window %0d while window %0d is open", window, next_end);
                    errors++;
                end
                primitives_in_window++;
            end else begin
                $display("BENCH FAIL: beat of type %b", m_axis_tdata[63:62]);
                errors++;
            end
        end
    end

    // Latency from partition 0's output to the top's, for each of its
    // primitives; the shortest must be the planned six cycles
    int min_latency = 1000;
    int leave_cycle [$];

    always @(negedge clk) begin
        if (dut.u_part0.m_axis_tvalid && dut.u_part0.m_axis_tready && dut.u_part0.m_axis_tdata[63:62] == 2'b01) begin
            leave_cycle.push_back(cycle);
        end
        if (m_axis_tvalid && m_axis_tready && m_axis_tdata[63:62] == 2'b01 && m_axis_tdata[61:52] == 10'd0) begin
            if (leave_cycle.size() == 0) begin
                $display("BENCH FAIL: primitive of partition 0 that never left it");
                errors++;
            end else if (cycle - leave_cycle[0] < min_latency) begin
                min_latency = cycle - leave_cycle.pop_front();
            end else begin
                void'(leave_cycle.pop_front());
            end
        end
    end

    // Reset values hold during a core reset and for three cycles after it
    int cycles_since_reset = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_since_reset <= 0;
        end else if (cycles_since_reset < 100) begin
            cycles_since_reset <= cycles_since_reset + 1;
        end
    end

    always @(negedge clk) begin
        if ((!rst_n || cycles_since_reset < 3) && (s_tready != 4'd0 || m_axis_tvalid)) begin
            $display("BENCH FAIL: tready %b tvalid %b in or just after reset", s_tready, m_axis_tvalid);
            errors++;
        end
    end

    task automatic check_ports_at_boundary(input string when);
        for (int p = 0; p < 4; p++) begin
            if (!last_taken[p]) begin
                $display("BENCH FAIL: port %0d stopped inside a packet %s", p, when);
                errors++;
            end
        end
    endtask

    initial begin
        logic [31:0] rdata;
        bit refused;

        #100;
        rst_n = 1'b1;
        #40;
        presetn = 1'b1;

        // Registers through the crossing
        apb_expect(12'h000, 32'hFFFF_FFFF, 32'h5450_4701);
        apb_expect(12'h00C, 32'hFFFF_FFFF, 32'h1);
        apb_expect(12'h014, 32'hFFFF_FFFF, 32'd64);
        apb_write(12'h014, 32'd200, 1'b0);
        apb_expect(12'h014, 32'hFFFF_FFFF, 32'd200);
        if (dut.u_part0.u_config.threshold !== 16'd200 || dut.u_part1.u_config.threshold !== 16'd200
                || dut.u_part2.u_config.threshold !== 16'd200 || dut.u_part3.u_config.threshold !== 16'd200) begin
            $display("BENCH FAIL: threshold did not reach every partition");
            errors++;
        end
        apb_expect(12'h400 + 12'h200 * 2 + 12'd20, 32'hFFFF_FFFF, 32'd5);
        apb_write(12'h400 + 12'h200 * 3 + 12'd28, 32'h155, 1'b0);
        apb_expect(12'h400 + 12'h200 * 3 + 12'd28, 32'hFFFF_FFFF, 32'h155);
        apb_expect(12'h400 + 12'h200 * 2 + 12'd28, 32'hFFFF_FFFF, 32'd7);
        apb_expect(12'h408 + 12'h200 * 0, 32'hFFFF_FFFF, 32'd2);
        apb_write(12'h030, 32'd0, 1'b1);
        $display("registers checked");

        // Traffic, first through partition 0 alone to see the latency, then
        // through all four
        apb_write(12'h010, 32'h1, 1'b0);
        apb_write(12'h004, 32'h1, 1'b0);
        source_mask = 4'h1;
        source_on = 1'b1;
        repeat (1000) @(negedge clk);
        $display("partition 0 alone: latency %0d", min_latency);
        if (min_latency != 6) begin
            $display("BENCH FAIL: partition to output takes %0d cycles, expected 6", min_latency);
            errors++;
        end
        apb_write(12'h004, 32'h0, 1'b0);
        wait_idle(100);
        source_on = 1'b0;
        repeat (20) @(negedge clk);
        for (int p = 0; p < 4; p++) next_window[p] = 100;
        sent_in_window.delete();
        end_seen = 1'b0;
        primitives_in_window = 0;
        apb_write(12'h010, 32'hF, 1'b0);
        apb_write(12'h004, 32'h1, 1'b0);
        source_mask = 4'hF;
        source_on = 1'b1;
        repeat (3000) @(negedge clk);
        apb_write(12'h014, 32'd1, 1'b1);
        apb_write(12'h008, 32'h2, 1'b1);
        $display("traffic: %0d beats, %0d windows closed", beats, end_beats);

        // Stop with the sources still sending and every buffer full, so that
        // the input slices hold words beyond where the intakes stand
        sink_percent = 0;
        repeat (1500) @(negedge clk);
        if (s_tready != 4'd0) begin
            $display("BENCH FAIL: inputs still taking words with the output stopped");
            errors++;
        end
        apb_write(12'h004, 32'h0, 1'b0);
        repeat (100) @(negedge clk);
        sink_percent = 30;
        wait_idle(500);
        check_ports_at_boundary("after a stop");
        repeat (50) @(negedge clk);
        if (s_tready != 4'd0) begin
            $display("BENCH FAIL: tready %b while stopped", s_tready);
            errors++;
        end
        source_on = 1'b0;
        sink_percent = 100;
        $display("stop: %0d beats, %0d windows closed", beats, end_beats);

        // Settings while idle, then BIST
        apb_write(12'h014, 32'd1, 1'b0);
        apb_write(12'h008, 32'h2, 1'b0);
        apb_write(12'h004, 32'h1, 1'b1);
        wait_idle(200);
        apb_expect(12'h00C, 32'hFFFF_FFFF, 32'hD);
        apb_expect(12'hC80, 32'hFFFF_FFFF, 32'h0);
        $display("BIST done");

        // Restart, then a core reset in the middle of traffic
        for (int p = 0; p < 4; p++) next_window[p] = 1000;
        sent_in_window.delete();
        end_seen = 1'b0;
        primitives_in_window = 0;
        apb_write(12'h004, 32'h1, 1'b0);
        source_on = 1'b1;
        repeat (1500) @(negedge clk);
        if (end_beats < 100) begin
            $display("BENCH FAIL: only %0d windows closed", end_beats);
            errors++;
        end
        source_on = 1'b0;
        #3.1;
        rst_n = 1'b0;
        end_seen = 1'b0;
        #80;
        rst_n = 1'b1;

        // An access within 100 ns of the rise may be refused
        #100;
        apb_expect(12'h004, 32'hFFFF_FFFF, 32'h0);
        apb_expect(12'h014, 32'hFFFF_FFFF, 32'd64);
        wait_idle(20);
        $display("reset: %0d beats in all", beats);

        // Scan outputs only in test mode
        scan_in = 20'hA_5C3E;
        #20;
        if (scan_out !== 20'd0) begin
            $display("BENCH FAIL: scan_out %h outside test mode", scan_out);
            errors++;
        end
        test_mode = 1'b1;
        #20;
        if (scan_out !== 20'h0_5C3E) begin
            $display("BENCH FAIL: scan_out %h in test mode", scan_out);
            errors++;
        end
        test_mode = 1'b0;

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
