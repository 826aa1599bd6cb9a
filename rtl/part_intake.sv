// Partition intake: checks each packet, writes its payload into the packet
// buffer of the lane that owns the channel and hands that lane a descriptor.
// Words pass through a four-entry queue because s_axis_tready is a flop and
// answers one cycle late. A header is registered in one cycle and judged in
// the next, so a packet costs its length plus one cycle.
module part_intake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        scan_en,
    input  logic        run,
    input  logic        bist_en,

    // registered copies of the stream pins, and the ready flop for its pin
    input  logic        in_valid,
    input  logic        in_last,
    input  logic [31:0] in_data,
    output logic        in_ready,

    input  logic        remap_wr,
    input  logic [6:0]  remap_addr,
    input  logic [9:0]  remap_wdata,
    output logic [9:0]  remap_rdata,

    // packet buffer writes, one lane at a time
    output logic [1:0]  buf_wr_en,
    output logic [7:0]  buf_wr_addr,
    output logic [31:0] buf_wr_data,
    input  logic [7:0]  buf_free_ptr [2],

    output logic [1:0]  desc_valid,
    input  logic [1:0]  desc_ready,
    output logic [1:0]  desc_mark_only,
    output logic [5:0]  desc_slot [2],
    output logic [9:0]  desc_detector [2],
    output logic [15:0] desc_window [2],
    output logic [7:0]  desc_start [2],
    output logic [6:0]  desc_words [2],

    // first accepted header after run rises, for the partition merge
    output logic        start_valid,
    output logic [15:0] start_window,

    // long, short, marker, window, resync, abandon, and window with resync for a rewind
    output logic [5:0]  err,
    output logic        stopped
);

    localparam int DEPTH = 4;
    localparam logic [7:0] HEADER_MARKER = 8'hA5;
    localparam int ABANDON_CYCLES = 1024;

    typedef enum logic [1:0] {
        S_HEADER,
        S_DECIDE,
        S_ACCEPT,
        S_DROP
    } state_t;

    state_t state;

    // Run edges and the abandon timer
    logic        run_q;
    logic        run_rise;
    logic [10:0] stop_timer;
    logic        expire;

    assign run_rise = run && !run_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            stop_timer <= '0;
        end else begin
            run_q <= run;
            if (run) begin
                stop_timer <= '0;
            end else if (stop_timer != 11'(ABANDON_CYCLES)) begin
                stop_timer <= stop_timer + 11'd1;
            end
        end
    end

    assign expire = !run && stop_timer == 11'(ABANDON_CYCLES - 1);

    // Input queue. The word in the pin register was taken if ready was high
    // in the cycle before, which ready_q keeps.
    logic [32:0] queue [DEPTH];
    logic [2:0]  queue_count;
    logic [2:0]  count_next;
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic        ready_q;
    logic        pin_word;
    logic        push;
    logic        pop;
    logic        flush;
    logic        abandoned;
    logic        head_valid;
    logic        head_last;
    logic [31:0] head_data;

    assign pin_word = in_valid && ready_q;
    assign push = pin_word && !abandoned;
    assign head_valid = queue_count != '0;
    assign {head_last, head_data} = queue[queue_read];

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= {in_last, in_data};
        end
    end

    always_comb begin
        count_next = queue_count;
        if (push) begin
            count_next = count_next + 1'b1;
        end
        if (pop) begin
            count_next = count_next - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            queue_write <= '0;
            queue_read <= '0;
        end else if (flush) begin
            queue_count <= '0;
            queue_write <= '0;
            queue_read <= '0;
        end else begin
            queue_count <= count_next;
            if (push) begin
                queue_write <= queue_write + 1'b1;
            end
            if (pop) begin
                queue_read <= queue_read + 1'b1;
            end
        end
    end

    // Ready. With run set it stays high while the queue can take every word
    // that may still be on its way. After run is cleared it is raised only
    // every other cycle, so that the tlast word is seen in the pin register
    // before another word can be taken, and it stays low from then on.
    logic pin_boundary;
    logic boundary_now;
    logic pin_closed;
    logic close_pin;
    logic ready_next;

    assign boundary_now = pin_word ? in_last : pin_boundary;
    assign close_pin = expire || (!run && !in_ready && boundary_now);

    always_comb begin
        if (run) begin
            ready_next = count_next + 3'(in_ready) < 3'(DEPTH);
        end else begin
            ready_next = !pin_closed && !close_pin && !in_ready && !boundary_now && count_next < 3'(DEPTH - 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            ready_q <= 1'b0;
            pin_boundary <= 1'b1;
            pin_closed <= 1'b1;
            abandoned <= 1'b0;
        end else begin
            in_ready <= ready_next;
            ready_q <= in_ready;
            if (pin_word) begin
                pin_boundary <= in_last;
            end
            if (run_rise) begin
                pin_closed <= 1'b0;
                abandoned <= 1'b0;
            end else if (close_pin) begin
                pin_closed <= 1'b1;
            end
            if (expire) begin
                abandoned <= 1'b1;
            end
        end
    end

    // Remap table
    logic [9:0] lookup_detector;

    part_remap u_remap (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .wr_en           (remap_wr),
        .wr_addr         (remap_addr),
        .wr_data         (remap_wdata),
        .rd_addr         (remap_addr),
        .rd_data         (remap_rdata),
        .lookup_channel  (head_data[22:16]),
        .lookup_detector (lookup_detector)
    );

    // Header register, loaded as the header leaves the queue
    logic        take_header;
    logic        header_last;
    logic        header_marker_ok;
    logic [6:0]  header_channel;
    logic [9:0]  header_detector;
    logic [15:0] header_window;
    logic [15:0] header_offset;
    logic        window_valid;
    logic [15:0] window_current;

    assign take_header = state == S_HEADER && head_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_last <= 1'b0;
            header_marker_ok <= 1'b0;
            header_channel <= '0;
        end else if (take_header) begin
            header_last <= head_last;
            header_marker_ok <= head_data[31:24] == HEADER_MARKER;
            header_channel <= head_data[22:16];
        end
    end

    always_ff @(posedge clk) begin
        if (take_header) begin
            header_detector <= lookup_detector;
            header_window <= head_data[15:0];
            header_offset <= head_data[15:0] - window_current;
        end
    end

    // Header judgement
    logic       lane;
    logic       in_range;
    logic       near_behind;
    logic       resync_hit;
    logic       rewind_hit;
    logic       rewind_room;
    logic       window_ok;
    logic       window_later;
    logic [1:0] room;
    logic       space_ok;
    logic       judge;
    logic       accept;
    logic [1:0] resync_count;
    logic [15:0] resync_window;

    assign lane = header_channel[0];
    assign in_range = header_offset[15:2] == '0;
    // A source 1 to 15 windows behind catches up by itself, so it never rewinds
    assign near_behind = header_offset[15:4] == 12'hfff && header_offset[3:0] != 4'd0;
    assign resync_hit = !in_range && !near_behind && resync_count == 2'd3 && header_window == resync_window;
    assign rewind_hit = resync_hit && header_offset[15];
    assign window_ok = !window_valid || in_range || resync_hit;
    assign window_later = !window_valid || header_offset != '0;
    assign space_ok = room[lane] && !desc_valid[lane] && (!rewind_hit || rewind_room);
    assign judge = state == S_DECIDE && (!header_marker_ok || !window_ok || space_ok);
    assign accept = judge && header_marker_ok && window_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_current <= '0;
            resync_count <= '0;
            resync_window <= '0;
        end else if (run_rise) begin
            window_valid <= 1'b0;
            resync_count <= '0;
        end else if (accept) begin
            window_valid <= 1'b1;
            window_current <= header_window;
            resync_count <= '0;
        end else if (judge && header_marker_ok) begin
            if (resync_count != '0 && header_window == resync_window) begin
                resync_count <= resync_count + 2'd1;
            end else begin
                resync_count <= 2'd1;
                resync_window <= header_window;
            end
        end
    end

    // Payload
    logic [6:0] words;
    logic       short_end;
    logic       long_end;
    logic       good_end;
    logic       restore;

    assign short_end = state == S_ACCEPT && head_valid && head_last && words < 7'd2;
    assign good_end = state == S_ACCEPT && head_valid && head_last && words >= 7'd2;
    assign long_end = state == S_ACCEPT && head_valid && !head_last && words == 7'd63;

    // A cut packet is dropped by moving the lane's write pointer back to the
    // packet start. The words already written are simply overwritten later.
    assign restore = short_end || (state == S_ACCEPT && (run_rise || expire));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words <= '0;
        end else if (accept) begin
            words <= '0;
        end else if (state == S_ACCEPT && head_valid) begin
            words <= words + 7'd1;
        end
    end

    // State
    logic at_boundary;

    assign at_boundary = state == S_HEADER && !head_valid;
    assign flush = expire && !(at_boundary && !pin_word);

    // The header stays in its register while it is judged
    assign pop = head_valid && state != S_DECIDE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_HEADER;
        end else if (run_rise) begin
            state <= S_DROP;
        end else if (flush) begin
            state <= S_HEADER;
        end else begin
            case (state)
                S_HEADER: begin
                    if (head_valid) begin
                        state <= S_DECIDE;
                    end
                end
                S_DECIDE: begin
                    if (judge) begin
                        state <= (accept && !header_last) ? S_ACCEPT : (header_last ? S_HEADER : S_DROP);
                    end
                end
                S_ACCEPT: begin
                    if (short_end || good_end) begin
                        state <= S_HEADER;
                    end else if (long_end) begin
                        state <= S_DROP;
                    end
                end
                S_DROP: begin
                    if (head_valid && head_last) begin
                        state <= S_HEADER;
                    end
                end
                default: begin
                    state <= S_DROP;
                end
            endcase
        end
    end

    // Lane write pointers. Each lane's free pointer is widened to 9 bits by
    // counting its wraps, so that a full buffer (256 words in use) is not
    // mistaken for an empty one.
    logic [8:0] write_ptr [2];
    logic [8:0] free_ptr [2];
    logic [8:0] packet_start;
    logic       write_word;

    assign write_word = state == S_ACCEPT && head_valid;

    for (genvar l = 0; l < 2; l++) begin : g_lane
        logic [8:0] used;

        assign used = write_ptr[l] - free_ptr[l];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr[l] <= '0;
                free_ptr[l] <= '0;
                room[l] <= 1'b0;
            end else if (bist_en) begin
                write_ptr[l] <= '0;
                free_ptr[l] <= '0;
                room[l] <= 1'b0;
            end else begin
                free_ptr[l] <= {free_ptr[l][8] ^ (buf_free_ptr[l] < free_ptr[l][7:0]), buf_free_ptr[l]};
                room[l] <= used <= 9'd192;
                if (lane == 1'(l) && restore) begin
                    write_ptr[l] <= packet_start;
                end else if (lane == 1'(l) && write_word) begin
                    write_ptr[l] <= write_ptr[l] + 9'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            packet_start <= write_ptr[lane];
        end
    end

    // Buffer write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_en <= '0;
        end else begin
            buf_wr_en[0] <= write_word && lane == 1'b0;
            buf_wr_en[1] <= write_word && lane == 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write_word) begin
            buf_wr_addr <= write_ptr[lane][7:0];
            buf_wr_data <= head_data;
        end
    end

    // Descriptors and window marks. A mark waits in mark_pending until the
    // lane's descriptor register is free. It is dropped when the lane gets a
    // packet of its own, whose descriptor carries a window at least as late.
    logic [1:0]  mark_pending;
    logic [15:0] mark_window [2];
    logic        push_desc;
    logic        rewind_accept;

    assign push_desc = good_end || long_end;

    // A rewind puts a restart mark (a mark with a word count of 1) into both
    // descriptor registers at once. It waits for both queues to have room,
    // so that the owner's register is free again when its descriptor follows.
    assign rewind_room = desc_valid == '0 && desc_ready == 2'b11 && !mark_pending[!lane];
    assign rewind_accept = accept && rewind_hit;

    for (genvar l = 0; l < 2; l++) begin : g_desc
        logic own_packet;
        logic send_mark;
        logic move_mark;

        assign own_packet = (state == S_DECIDE || state == S_ACCEPT) && lane == 1'(l);
        assign send_mark = accept && !rewind_hit && lane != 1'(l) && window_later;
        assign move_mark = mark_pending[l] && !desc_valid[l] && !own_packet;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                mark_pending[l] <= 1'b0;
            end else if (run_rise || (accept && lane == 1'(l))) begin
                mark_pending[l] <= 1'b0;
            end else if (send_mark) begin
                mark_pending[l] <= 1'b1;
            end else if (move_mark) begin
                mark_pending[l] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (send_mark) begin
                mark_window[l] <= header_window;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                desc_valid[l] <= 1'b0;
                desc_mark_only[l] <= 1'b0;
                desc_slot[l] <= '0;
                desc_detector[l] <= '0;
                desc_window[l] <= '0;
                desc_start[l] <= '0;
                desc_words[l] <= '0;
            end else if (push_desc && lane == 1'(l)) begin
                desc_valid[l] <= 1'b1;
                desc_mark_only[l] <= 1'b0;
                desc_slot[l] <= header_channel[6:1];
                desc_detector[l] <= header_detector;
                desc_window[l] <= header_window;
                desc_start[l] <= packet_start[7:0];
                desc_words[l] <= words + 7'd1;
            end else if (rewind_accept) begin
                desc_valid[l] <= 1'b1;
                desc_mark_only[l] <= 1'b1;
                desc_slot[l] <= '0;
                desc_detector[l] <= '0;
                desc_window[l] <= header_window;
                desc_start[l] <= '0;
                desc_words[l] <= 7'd1;
            end else if (move_mark) begin
                desc_valid[l] <= 1'b1;
                desc_mark_only[l] <= 1'b1;
                desc_slot[l] <= '0;
                desc_detector[l] <= '0;
                desc_window[l] <= mark_window[l];
                desc_start[l] <= '0;
                desc_words[l] <= '0;
            end else if (desc_ready[l]) begin
                desc_valid[l] <= 1'b0;
            end
        end
    end

    // Start window, errors and status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_valid <= 1'b0;
            start_window <= '0;
            err <= '0;
            stopped <= 1'b1;
        end else begin
            start_valid <= accept && !window_valid;
            if (accept && !window_valid) begin
                start_window <= header_window;
            end
            err[0] <= long_end;
            err[1] <= short_end || (accept && header_last);
            err[2] <= judge && !header_marker_ok;
            err[3] <= (judge && header_marker_ok && !window_ok) || rewind_accept;
            err[4] <= accept && resync_hit;
            err[5] <= expire && (state == S_ACCEPT || state == S_DECIDE);
            stopped <= !run && pin_closed && at_boundary && !pin_word && mark_pending == '0 && desc_valid == '0;
        end
    end

endmodule
