// Unit bench for apb_bridge and top_apb_target under resets of either domain
`timescale 1ns/1ps

module apb_crossing_tb;

    localparam int MAX_ACCESSES = 4096;
    localparam int MAX_ENTRIES = 8192;
    localparam realtime CORE_RESET_MIN = 80.0;
    localparam realtime APB_RESET_MIN = 60.0;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    realtime pclk_phase;
    int seed = 1;

    always #3.75 clk = ~clk;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        pclk_phase = real'($urandom_range(0, 1999)) / 100.0;
        #(pclk_phase);
        forever #10.0 pclk = ~pclk;
    end

    // Design
    logic core_rst_n;
    logic apb_rst_n;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (1'b0),
        .rst_n_sync (apb_rst_n)
    );

    logic [11:0] paddr = '0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic        req;
    logic        req_tag;
    logic [9:0]  req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        ack;
    logic        ack_tag;
    logic [31:0] ack_rdata;
    logic        ack_error;

    apb_bridge u_bridge (
        .pclk        (pclk),
        .presetn     (apb_rst_n),
        .apb_paddr   (paddr),
        .apb_psel    (psel),
        .apb_penable (penable),
        .apb_pwrite  (pwrite),
        .apb_pwdata  (pwdata),
        .apb_prdata  (prdata),
        .apb_pready  (pready),
        .apb_pslverr (pslverr),
        .req         (req),
        .req_tag     (req_tag),
        .req_addr    (req_addr),
        .req_write   (req_write),
        .req_wdata   (req_wdata),
        .ack         (ack),
        .ack_tag     (ack_tag),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error),
        .core_rst_n  (core_rst_n)
    );

    logic        access_start;
    logic        access_write;
    logic [9:0]  access_addr;
    logic [31:0] access_wdata;
    logic        access_done = 1'b0;
    logic [31:0] access_rdata = '0;
    logic        access_error = 1'b0;

    top_apb_target u_target (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .req          (req),
        .req_tag      (req_tag),
        .req_addr     (req_addr),
        .req_write    (req_write),
        .req_wdata    (req_wdata),
        .ack          (ack),
        .ack_tag      (ack_tag),
        .ack_rdata    (ack_rdata),
        .ack_error    (ack_error),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata),
        .access_error (access_error)
    );

    // Register file model: logs every access it performs and answers after
    // 1 to 14 cycles, or now and then up to 61 so that an answer can outlast
    // an APB reset. Reads return a fresh token, so every answer is unique.
    // Addresses with bits 9:8 set are refused.
    logic [9:0]  entry_addr [MAX_ENTRIES];
    logic        entry_write [MAX_ENTRIES];
    logic [31:0] entry_data [MAX_ENTRIES];
    realtime     entry_time [MAX_ENTRIES];
    int          entry_owner [MAX_ENTRIES];
    int          entries = 0;
    int          model_wait = 0;
    logic        model_busy = 1'b0;
    logic [31:0] token = 32'h7000_0000;

    // The model samples and drives at the falling edge, clear of the
    // design's own edge.
    always @(negedge clk) begin
        access_done <= 1'b0;
        if (!core_rst_n) begin
            model_busy <= 1'b0;
        end else if (access_start) begin
            if (model_busy) begin
                $display("BENCH FAIL: access started while the previous one runs");
                $finish;
            end
            entry_addr[entries] = access_addr;
            entry_write[entries] = access_write;
            entry_data[entries] = access_write ? access_wdata : token;
            entry_time[entries] = $realtime;
            entry_owner[entries] = -1;
            access_rdata <= access_write ? 32'd0 : token;
            access_error <= (access_addr[9:8] == 2'b11);
            token = token + 32'd1;
            entries = entries + 1;
            model_busy <= 1'b1;
            model_wait = ($urandom_range(0, 4) == 0) ? $urandom_range(14, 60) : $urandom_range(0, 13);
        end else if (model_busy) begin
            if (model_wait == 0) begin
                access_done <= 1'b1;
                model_busy <= 1'b0;
            end else begin
                model_wait = model_wait - 1;
            end
        end
    end

    // Reset history
    realtime core_fall [$];
    realtime core_rise [$];
    realtime apb_fall [$];
    int      apb_resets = 0;

    initial begin
        core_fall.push_back(0.0);
        apb_fall.push_back(0.0);
    end

    always @(negedge rst_n) core_fall.push_back($realtime);
    always @(posedge rst_n) core_rise.push_back($realtime);
    always @(negedge presetn) begin
        apb_fall.push_back($realtime);
        apb_resets = apb_resets + 1;
        psel = 1'b0;
        penable = 1'b0;
    end

    function automatic bit core_reset_between(input realtime from, input realtime upto);
        for (int i = 0; i < core_fall.size(); i++) begin
            realtime rise;
            rise = (i < core_rise.size()) ? core_rise[i] : upto + 1.0;
            if (core_fall[i] < upto && rise > from) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // APB master
    typedef enum int {
        DONE_OKAY,
        DONE_ERROR,
        LOST
    } outcome_t;

    logic [9:0]  record_addr [MAX_ACCESSES];
    logic        record_write [MAX_ACCESSES];
    logic [31:0] record_wdata [MAX_ACCESSES];
    logic [31:0] record_rdata [MAX_ACCESSES];
    realtime     record_start [MAX_ACCESSES];
    realtime     record_end [MAX_ACCESSES];
    outcome_t    record_outcome [MAX_ACCESSES];
    int          records = 0;
    int          errors = 0;
    int          count_okay = 0;
    int          count_error = 0;
    int          count_lost = 0;

    task automatic access(input bit write, input bit refused_address, output outcome_t outcome);
        int id;
        int resets_at_start;
        logic [9:0] addr;

        id = records;
        records = records + 1;
        addr = 10'(id % 768);
        if (refused_address) begin
            addr = {2'b11, 8'(id)};
        end
        wait (presetn);
        resets_at_start = apb_resets;
        record_addr[id] = addr;
        record_write[id] = write;
        record_wdata[id] = write ? (32'hA000_0000 + 32'(id)) : 32'd0;
        record_rdata[id] = '0;

        // Setup phase, driven 1 ns after the edge
        @(posedge pclk);
        #1;
        record_start[id] = $realtime;
        psel = 1'b1;
        penable = 1'b0;
        paddr = {addr, 2'b00};
        pwrite = write;
        pwdata = record_wdata[id];
        @(posedge pclk);
        #1;
        penable = 1'b1;

        // Access phase, sampled at the falling edge
        outcome = LOST;
        forever begin
            @(negedge pclk);
            if (apb_resets != resets_at_start) begin
                outcome = LOST;
                break;
            end
            if (pready) begin
                outcome = pslverr ? DONE_ERROR : DONE_OKAY;
                record_rdata[id] = prdata;
                @(posedge pclk);
                #1;
                break;
            end
            if ($realtime - record_start[id] > 20000.0 && rst_n) begin
                $display("BENCH FAIL: access %0d has had no answer for 20 us", id);
                $finish;
            end
        end
        psel = 1'b0;
        penable = 1'b0;
        record_end[id] = $realtime;
        record_outcome[id] = outcome;
        case (outcome)
            DONE_OKAY: count_okay = count_okay + 1;
            DONE_ERROR: count_error = count_error + 1;
            default: count_lost = count_lost + 1;
        endcase
    endtask

    // Performances, resets and neighbouring accesses around one access
    task automatic show_context(input int id);
        realtime from;
        realtime upto;
        from = record_start[id] - 1000.0;
        upto = record_end[id] + 1000.0;
        for (int e = 0; e < entries; e++) begin
            if (entry_addr[e] == record_addr[id] && entry_time[e] > from && entry_time[e] < upto) begin
                $display("  performed at %0.3f ns", entry_time[e]);
            end
        end
        for (int i = 0; i < core_fall.size() && i < core_rise.size(); i++) begin
            if (core_fall[i] > from && core_fall[i] < upto) begin
                $display("  core reset %0.3f to %0.3f ns", core_fall[i], core_rise[i]);
            end
        end
        for (int i = 0; i < apb_fall.size(); i++) begin
            if (apb_fall[i] > from && apb_fall[i] < upto) begin
                $display("  APB reset at %0.3f ns", apb_fall[i]);
            end
        end
        for (int i = 0; i < records; i++) begin
            if (record_start[i] > from && record_start[i] < upto) begin
                $display("  access %0d %0.3f to %0.3f ns, %s", i, record_start[i], record_end[i],
                         record_outcome[i].name());
            end
        end
    endtask

    // Every access must have been performed once if it was answered, at most
    // once otherwise, with the answer of that performance, and every
    // performance must belong to exactly one access.
    task automatic check_records;
        for (int id = 0; id < records; id++) begin
            int found;
            int entry;
            bit refused;
            bit core_hit;
            found = 0;
            entry = -1;
            refused = (record_addr[id][9:8] == 2'b11);
            core_hit = core_reset_between(record_start[id] - 100.0, record_end[id]);
            for (int e = 0; e < entries; e++) begin
                if (entry_addr[e] == record_addr[id] && entry_time[e] >= record_start[id]
                        && entry_time[e] <= record_end[id] + 40.0) begin
                    if (entry_owner[e] != -1) begin
                        $display("BENCH FAIL: performance %0d claimed by accesses %0d and %0d",
                                 e, entry_owner[e], id);
                        errors++;
                    end
                    entry_owner[e] = id;
                    found++;
                    entry = e;
                end
            end
            if (found > 1) begin
                $display("BENCH FAIL: access %0d performed %0d times (%0.3f to %0.3f ns)", id, found,
                         record_start[id], record_end[id]);
                show_context(id);
                errors++;
            end
            if (entry >= 0 && entry_write[entry] != record_write[id]) begin
                $display("BENCH FAIL: access %0d performed with the wrong direction", id);
                errors++;
            end
            if (entry >= 0 && record_write[id] && entry_data[entry] != record_wdata[id]) begin
                $display("BENCH FAIL: access %0d wrote %h, expected %h", id, entry_data[entry],
                         record_wdata[id]);
                errors++;
            end
            case (record_outcome[id])
                DONE_OKAY: begin
                    if (found != 1 || refused) begin
                        $display("BENCH FAIL: access %0d answered OKAY, performed %0d times", id, found);
                        show_context(id);
                        errors++;
                    end else if (!record_write[id] && record_rdata[id] != entry_data[entry]) begin
                        $display("BENCH FAIL: access %0d read %h, its performance returned %h",
                                 id, record_rdata[id], entry_data[entry]);
                        errors++;
                    end
                end
                DONE_ERROR: begin
                    if (!refused && !core_hit) begin
                        $display("BENCH FAIL: access %0d refused with no core reset (%0.3f to %0.3f ns)", id,
                                 record_start[id], record_end[id]);
                        show_context(id);
                        errors++;
                    end
                    if (refused && !core_hit && found != 1) begin
                        $display("BENCH FAIL: refused access %0d performed %0d times", id, found);
                        errors++;
                    end
                    if (record_rdata[id] != 32'd0) begin
                        $display("BENCH FAIL: refused access %0d returned data %h", id, record_rdata[id]);
                        errors++;
                    end
                end
                default: begin
                end
            endcase
        end
        for (int e = 0; e < entries; e++) begin
            if (entry_owner[e] == -1) begin
                $display("BENCH FAIL: performance %0d (address %h at %0t) belongs to no access",
                         e, entry_addr[e], entry_time[e]);
                errors++;
            end
        end
    endtask

    // Reset drivers
    task automatic pulse_core(input realtime length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_apb(input realtime length);
        presetn = 1'b0;
        #(length);
        presetn = 1'b1;
    endtask

    function automatic realtime random_length(input realtime shortest);
        if ($urandom_range(0, 2) == 0) begin
            return shortest;
        end
        return shortest + real'($urandom_range(0, 2000)) / 10.0;
    endfunction

    // APB protocol. A reset that falls on this edge drops psel at once and
    // pready a delta later, so that edge is not judged.
    always @(negedge pclk) begin
        if (presetn && pready && !(psel && penable)) begin
            $display("BENCH FAIL: pready outside an access phase at %0.3f ns", $realtime);
            errors++;
        end
    end

    bit random_resets = 1'b0;
    bit resets_stopped = 1'b0;

    initial begin : reset_traffic
        wait (random_resets);
        while (random_resets) begin
            int kind;
            #(real'($urandom_range(100, 3000)));
            kind = random_resets ? $urandom_range(0, 2) : 3;
            if (kind == 0) begin
                pulse_core(random_length(CORE_RESET_MIN));
            end else if (kind == 1) begin
                pulse_apb(random_length(APB_RESET_MIN));
            end else if (kind == 2) begin
                fork
                    pulse_core(random_length(CORE_RESET_MIN));
                    begin
                        #(real'($urandom_range(0, 400)) / 10.0);
                        pulse_apb(random_length(APB_RESET_MIN));
                    end
                join
            end
        end
        resets_stopped = 1'b1;
    end

    // Stimulus
    initial begin
        outcome_t outcome;
        int sweep_failures;
        int tolerated = 0;

        #(CORE_RESET_MIN + real'($urandom_range(0, 100)));
        rst_n = 1'b1;
        #(real'($urandom_range(0, 100)));
        presetn = 1'b1;

        // First access after power-up
        access(1'b1, 1'b0, outcome);
        if (outcome != DONE_OKAY) begin
            $display("BENCH FAIL: first access after power-up ended %s", outcome.name());
            errors++;
        end

        // Plain traffic
        for (int i = 0; i < 200; i++) begin
            access(1'($urandom_range(0, 1)), ($urandom_range(0, 7) == 0), outcome);
            if (outcome == LOST) begin
                $display("BENCH FAIL: access lost without a reset");
                errors++;
            end
        end
        $display("plain traffic: %0d okay, %0d refused", count_okay, count_error);

        // Resets at random times
        random_resets = 1'b1;
        for (int i = 0; i < 1200; i++) begin
            access(1'($urandom_range(0, 1)), ($urandom_range(0, 7) == 0), outcome);
            if ($urandom_range(0, 3) == 0) begin
                #(real'($urandom_range(0, 200)));
            end
        end
        random_resets = 1'b0;
        wait (resets_stopped);
        #1000;
        $display("random resets: %0d okay, %0d refused, %0d lost", count_okay, count_error, count_lost);

        // Each reset alone and both together, at the minimum length, from
        // every 2.5 ns step of one access, each followed by an access in the
        // first pclk cycle after the reset ends.
        sweep_failures = 0;
        for (int kind = 0; kind < 3; kind++) begin
            for (int step = 0; step < 100; step++) begin
                fork
                    access(1'(step % 2), 1'b0, outcome);
                    begin
                        #(2.5 * real'(step) + 10.0);
                        if (kind == 0) begin
                            pulse_core(CORE_RESET_MIN);
                        end else if (kind == 1) begin
                            pulse_apb(APB_RESET_MIN);
                        end else begin
                            fork
                                pulse_core(CORE_RESET_MIN);
                                pulse_apb(APB_RESET_MIN);
                            join
                        end
                    end
                join
                if (kind != 0) begin
                    wait (presetn);
                end else begin
                    wait (rst_n);
                end
                access(1'(step % 2 == 0), 1'b0, outcome);
                if (outcome == DONE_ERROR && kind != 1 && record_start[records-1] < core_rise[core_rise.size()-1] + 100.0) begin
                    tolerated++;
                end else if (outcome != DONE_OKAY) begin
                    $display("BENCH FAIL: access after reset kind %0d at step %0d ended %s",
                             kind, step, outcome.name());
                    sweep_failures++;
                end
                #(real'($urandom_range(0, 40)));
            end
        end
        errors += sweep_failures;
        $display("sweep: %0d accesses after a core reset refused within 100 ns of the rise", tolerated);
        $display("sweep: %0d okay, %0d refused, %0d lost in all", count_okay, count_error, count_lost);

        check_records();
        $display("accesses %0d, performances %0d", records, entries);
        if (count_error == 0 || count_lost == 0) begin
            $display("BENCH FAIL: the run never saw a refused or a lost access");
            errors++;
        end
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
