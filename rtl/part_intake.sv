// Partition intake: checks each packet, writes its payload into the packet
// buffer of the lane that owns the channel and hands that lane a descriptor.
// Words pass through a four-entry queue because s_axis_tready is a flop and
// answers one cycle late. A header is registered in one cycle and judged in
// the next, so a packet costs its length plus one cycle. We take a header
// only when its lane is known to have room for it behind every packet
// already taken, so the judgement never waits for space.
module part_intake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        scan_en,
    input  logic        run,
    input  logic        bist_en,

    // the stream pins' valid and last, for the ready flop alone
    input  logic        pin_valid,
    input  logic        pin_last,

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

    // Run edges and the abandon timer. The timer counts only cycles in which
    // an open packet waits for a word that its source does not offer, so a
    // packet that we hold back ourselves is never abandoned. It also counts
    // while we still wait for the first tlast after run rose and no word is
    // left, because the pins are closed then. Once the timer runs out, ready
    // is kept low and the packet is dropped after two low cycles, when no
    // word can still be on its way.
    logic        run_q;
    logic        run_rise;
    logic [10:0] stop_timer;
    logic        starved;
    logic        timer_done;
    logic        expire;
    logic        ready_q;
    logic        pin_word;
    logic        boundary_now;
    logic        drop_waiting;

    assign run_rise = run && !run_q;
    assign starved = (!in_valid && !boundary_now) || drop_waiting;
    assign timer_done = stop_timer == 11'(ABANDON_CYCLES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            stop_timer <= '0;
        end else begin
            run_q <= run;
            if (run) begin
                stop_timer <= '0;
            end else if (starved && !timer_done) begin
                stop_timer <= stop_timer + 11'd1;
            end
        end
    end

    assign expire = !run && timer_done && !in_ready && !ready_q && (!boundary_now || drop_waiting);

    // Input queue. The word in the pin register was taken if ready was high
    // in the cycle before, which ready_q keeps.
    logic [33:0] queue [DEPTH];
    logic [2:0]  queue_count;
    logic [2:0]  count_next;
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic        push;
    logic        pop;
    logic        flush;
    logic        abandoned;
    logic        head_valid;
    logic        head_lead;
    logic        head_last;
    logic [31:0] head_data;
    logic        pin_boundary;
    logic        pin_header;

    assign pin_word = in_valid && ready_q;
    assign push = pin_word && !abandoned;
    assign pin_header = push && pin_boundary && !in_last;
    assign head_valid = queue_count != '0;
    assign {head_lead, head_last, head_data} = queue[queue_read];

    // lead marks the first word of a packet as seen at the pin
    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= {pin_boundary, in_last, in_data};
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

    // Headers of packets with a payload waiting in the queue, by lane
    logic [2:0] queued_headers [2];
    logic [1:0] pin_header_lane;
    logic [1:0] pop_header_lane;

    for (genvar l = 0; l < 2; l++) begin : g_queued
        assign pin_header_lane[l] = pin_header && in_data[16] == 1'(l);
        assign pop_header_lane[l] = pop && head_lead && !head_last && head_data[16] == 1'(l);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queued_headers[l] <= '0;
            end else if (flush) begin
                queued_headers[l] <= '0;
            end else begin
                queued_headers[l] <= queued_headers[l] + 3'(pin_header_lane[l]) - 3'(pop_header_lane[l]);
            end
        end
    end

    // Ready. With run set it needs room in the queue for every word that may
    // still be on its way, and in front of a header one entry more, because
    // the header's judgement takes a cycle in which the queue is not read.
    // Inside a packet it then stays high. It sees tlast on the
    // pins, so it knows when the next word is a header. It is then high only
    // if both lanes can take one more packet, or, for a header held on the
    // pins while ready was low, if that header's lane can. The pin register
    // shows a held word one cycle ahead, since the source must keep it until
    // it is taken. After run is cleared ready is
    // raised only every other cycle, so that the tlast word is seen in the pin
    // register before another word can be taken, and it stays low from then on.
    logic       pin_closed;
    logic       close_pin;
    logic       ready_next;
    logic       pin_held;
    logic [1:0] lane_free;
    logic [1:0] lane_free_one;
    logic [1:0] lane_free_two;
    logic       known_body;
    logic       header_ok;

    assign boundary_now = pin_word ? in_last : pin_boundary;
    assign close_pin = expire || (!run && !in_ready && boundary_now);
    assign pin_held = in_valid && !ready_q;

    for (genvar l = 0; l < 2; l++) begin : g_free
        assign lane_free[l] = pin_header_lane[l] ? lane_free_two[l] : lane_free_one[l];
    end

    assign known_body = (in_ready && pin_valid) ? !pin_last : !boundary_now;
    assign header_ok = (!in_ready && pin_held) ? lane_free[in_data[16]] : &lane_free;

    always_comb begin
        if (run) begin
            ready_next = known_body ? count_next + 3'(in_ready) < 3'(DEPTH) :
                                      count_next + 3'(in_ready) < 3'(DEPTH - 1) && header_ok;
        end else begin
            ready_next = !pin_closed && !close_pin && !in_ready && !boundary_now && count_next < 3'(DEPTH - 1) &&
                         !timer_done;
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
    assign drop_waiting = state == S_DROP && !head_valid && !pin_word && pin_boundary;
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
    logic       restart_due;

    assign write_word = state == S_ACCEPT && head_valid;
    assign restart_due = state == S_DECIDE && rewind_hit;

    for (genvar l = 0; l < 2; l++) begin : g_lane
        logic [8:0] used;
        logic       open_packet;
        logic [2:0] ahead;
        logic       slot_one;
        logic       slot_two;

        assign used = write_ptr[l] - free_ptr[l];

        // Space for the next header of this lane, behind every packet of the
        // lane already taken. Each such packet is given 64 words and one
        // descriptor. The descriptor register and one free queue entry are
        // all we can see of the lane's descriptor queue.
        assign open_packet = (state == S_DECIDE || state == S_ACCEPT) && lane == 1'(l);
        assign ahead = queued_headers[l] + 3'(pin_header_lane[l]) + 3'(open_packet) + 3'(restart_due);
        assign slot_one = !desc_valid[l] || desc_ready[l];
        assign slot_two = !desc_valid[l] && desc_ready[l];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr[l] <= '0;
                free_ptr[l] <= '0;
                room[l] <= 1'b0;
                lane_free_one[l] <= 1'b0;
                lane_free_two[l] <= 1'b0;
            end else if (bist_en) begin
                write_ptr[l] <= '0;
                free_ptr[l] <= '0;
                room[l] <= 1'b0;
                lane_free_one[l] <= 1'b0;
                lane_free_two[l] <= 1'b0;
            end else begin
                free_ptr[l] <= {free_ptr[l][8] ^ (buf_free_ptr[l] < free_ptr[l][7:0]), buf_free_ptr[l]};
                room[l] <= used <= 9'd192;
                lane_free_one[l] <= (ahead == 3'd0 && slot_one && used <= 9'd192) ||
                                    (ahead == 3'd1 && slot_two && used <= 9'd128);
                lane_free_two[l] <= ahead == 3'd0 && slot_two && used <= 9'd128;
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
    // lane's descriptor register is free and its queue has room, and while the
    // lane has no packet of its own taken, so a mark never holds a register
    // that a packet was promised. It is dropped when the lane gets a packet of
    // its own, whose descriptor carries a window at least as late.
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

        // A rewind waits for both pending marks, so they may then pass queued headers
        assign own_packet = ((state == S_DECIDE || state == S_ACCEPT) && lane == 1'(l)) ||
                            ((queued_headers[l] != '0 || pin_header_lane[l]) && !restart_due);
        assign send_mark = accept && !rewind_hit && lane != 1'(l) && window_later;
        assign move_mark = mark_pending[l] && !desc_valid[l] && desc_ready[l] && !own_packet;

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
