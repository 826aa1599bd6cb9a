// Window-ordered merge of primitive streams, used by the partition and the top.
// Each input lands in a two-entry buffer, and one item a cycle goes to the
// output register: a primitive of the current window C in rotating order, a
// primitive of an earlier window at once, or the end-of-window beat for C once
// every enabled input has closed C. Markers from the inputs only tell how far
// each input has closed and are never passed on. An input's items only move
// forward, so an item that reads as before C from an input that has closed C
// is 32,768 or more windows ahead and waits at its head. After a rewind the
// inputs send restart beats, and once every input has restarted C starts
// again from a window that they can still send.
module window_merge #(
    parameter int N_INPUTS = 2,
    // 1 when out_ready arrives through a register, one cycle after the
    // transfer that it answers
    parameter bit OUT_READY_LATE = 1'b0,
    // 1 where every input restarts at one point of the stream (the lanes of
    // a partition): a restart beat waits at the head of its input, and the
    // merge sends one of its own. 0 at the top: a restart beat is taken at
    // once and its input is out of step until its next window comes within
    // reach of C.
    parameter bit HOLD_RESTART = 1'b1
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  cfg_run,
    input  logic                  start_valid,
    input  logic [15:0]           start_window,
    input  logic                  start_from_inputs,

    input  logic [N_INPUTS-1:0]    in_valid,
    output logic [N_INPUTS-1:0]    in_ready,
    input  logic [N_INPUTS*64-1:0] in_data,
    input  logic [N_INPUTS-1:0]    in_enable,
    input  logic [N_INPUTS-1:0]    in_stopped,

    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [63:0]           out_data,

    output logic                  stat_empty
);

    localparam int INDEX_BITS = (N_INPUTS > 1) ? $clog2(N_INPUTS) : 1;

    localparam logic [1:0] TYPE_PRIMITIVE = 2'b01;
    localparam logic [1:0] TYPE_END = 2'b10;
    localparam logic [1:0] TYPE_RESTART = 2'b11;

    // Serial-number order of 16-bit windows
    function automatic logic window_before(input logic [15:0] a, input logic [15:0] b);
        return 1'((a - b) >> 15);
    endfunction

    // Input buffers, two entries each. A pop moves only a pointer, so the
    // late choice of item never reaches the data flops.
    logic [N_INPUTS-1:0] head_valid;
    logic [63:0]         head_data [N_INPUTS];
    logic [N_INPUTS-1:0] pop;
    logic [N_INPUTS-1:0] push;

    for (genvar i = 0; i < N_INPUTS; i++) begin : g_buffer
        logic [63:0] entry [2];
        logic [1:0]  count;
        logic        write_ptr;
        logic        read_ptr;

        assign in_ready[i] = count != 2'd2;
        assign push[i] = in_valid[i] && in_ready[i];
        assign head_valid[i] = count != 2'd0;
        assign head_data[i] = entry[read_ptr];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
                write_ptr <= 1'b0;
                read_ptr <= 1'b0;
            end else begin
                count <= count + 2'(push[i]) - 2'(pop[i]);
                if (push[i]) begin
                    write_ptr <= !write_ptr;
                end
                if (pop[i]) begin
                    read_ptr <= !read_ptr;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (push[i]) begin
                entry[write_ptr] <= in_data[64*i +: 64];
            end
        end
    end

    // Current window and restart
    logic        out_free;
    logic        pick_any;
    logic        run_q;
    logic        window_valid;
    logic [15:0] window;
    logic        restart;
    logic        send_end;
    logic        start_now;
    logic        scan_done;
    logic [15:0] start_pick;
    logic        rewind_load;

    assign restart = cfg_run & ~run_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else begin
            run_q <= cfg_run;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window <= '0;
        end else if (start_valid) begin
            window_valid <= 1'b1;
            window <= start_window;
        end else if (restart) begin
            window_valid <= 1'b0;
        end else if (start_now && scan_done) begin
            window_valid <= 1'b1;
            window <= start_pick;
        end else if (rewind_load) begin
            window <= HOLD_RESTART ? start_pick : window + start_pick;
        end else if (send_end) begin
            window <= window + 16'd1;
        end
    end

    // Head classification against C. Equality with C is decided at once.
    // Whether a head lies before or after C comes from flops computed in
    // the previous cycle, which keeps the 16-bit subtracts off the choice.
    // The flops read 0 for a head that has just arrived or after C is
    // loaded, so such a head waits one cycle. They stay right while C counts
    // up, because a head before C stays before it, and C never passes a
    // primitive that is still waiting. head_early stays 0 while its input has
    // closed C, because such a head is out of reach ahead, not behind.
    logic [N_INPUTS-1:0] head_primitive;
    logic [N_INPUTS-1:0] head_marker;
    logic [N_INPUTS-1:0] head_rewind;
    logic [N_INPUTS-1:0] out_of_step;
    logic [N_INPUTS-1:0] head_current;
    logic [N_INPUTS-1:0] head_early;
    logic [N_INPUTS-1:0] head_later;
    logic [15:0]         head_window [N_INPUTS];
    logic [15:0]         head_offset [N_INPUTS];
    logic                window_load;

    assign window_load = start_valid || restart || (start_now && scan_done) || rewind_load;

    for (genvar i = 0; i < N_INPUTS; i++) begin : g_head
        assign head_window[i] = head_data[i][51:36];
        assign head_offset[i] = head_window[i] - window;
        assign head_primitive[i] = head_valid[i] && head_data[i][63:62] == TYPE_PRIMITIVE;
        assign head_marker[i] = head_valid[i] && head_data[i][63:62] == TYPE_END;
        assign head_rewind[i] = head_valid[i] && head_data[i][63:62] == TYPE_RESTART;
        assign head_current[i] = head_window[i] == window;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_early[i] <= 1'b0;
                head_later[i] <= 1'b0;
            end else if (!head_valid[i] || pop[i] || window_load) begin
                head_early[i] <= 1'b0;
                head_later[i] <= 1'b0;
            end else begin
                head_early[i] <= head_offset[i][15] && !marker_reached[i];
                head_later[i] <= !head_offset[i][15] && head_offset[i] != 16'd0 &&
                                 !(HOLD_RESTART ? head_rewind[i] : out_of_step[i]);
            end
        end
    end

    // Closure of C by each input. An input keeps the distance from C to the
    // last marker that it delivered, counted down as C moves on. Items arrive
    // in window order, so an input whose next item belongs to a later window
    // has closed C too, and counts as if it had delivered a marker for C.
    // Without this an input that starts past C would hold its first primitive
    // in front of the marker that the merge waits for. A marker is not taken
    // in a cycle that moves C, so that its distance is measured from a
    // settled C.
    logic [N_INPUTS-1:0] marker_reached;
    logic [15:0]         marker_ahead [N_INPUTS];
    logic [N_INPUTS-1:0] input_closed;
    logic [N_INPUTS-1:0] input_drained;
    logic [N_INPUTS-1:0] take_marker;
    logic [N_INPUTS-1:0] take_rewind;
    logic [N_INPUTS-1:0] taken;
    logic [N_INPUTS-1:0] next_known;
    logic [N_INPUTS-1:0] step_back;
    logic [N_INPUTS-1:0] enable_rise;
    logic [15:0]         next_offset [N_INPUTS];
    logic                end_due;

    for (genvar i = 0; i < N_INPUTS; i++) begin : g_closed
        assign input_drained[i] = in_stopped[i] && !in_valid[i] && !head_valid[i];
        assign input_closed[i] = !in_enable[i] || marker_reached[i] || input_drained[i] || head_later[i] ||
                                 (HOLD_RESTART ? head_rewind[i] : out_of_step[i]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                marker_reached[i] <= 1'b0;
            end else if (window_load || enable_rise[i]) begin
                marker_reached[i] <= 1'b0;
            end else if (step_back[i]) begin
                marker_reached[i] <= next_offset[i] != 16'd0;
            end else if (take_marker[i] && !out_of_step[i]) begin
                marker_reached[i] <= window_valid && !head_offset[i][15];
            end else if (send_end && marker_ahead[i] == 16'd0) begin
                marker_reached[i] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (take_marker[i] && !out_of_step[i]) begin
                marker_ahead[i] <= head_offset[i];
            end else if (step_back[i]) begin
                marker_ahead[i] <= next_offset[i] - 16'd1;
            end else if (send_end) begin
                marker_ahead[i] <= marker_ahead[i] - 16'd1;
            end
        end

        // Out of step at the top, from a restart beat taken at once or a
        // PART_EN bit set during a run. The next window is kept as its
        // distance from C, like the markers, and the input is back in step
        // once that distance is 0 to 3. It then counts as having delivered
        // a marker for the window before its next window.
        if (HOLD_RESTART) begin : g_in_step
            assign out_of_step[i] = 1'b0;
            assign next_known[i] = 1'b0;
            assign enable_rise[i] = 1'b0;
            assign next_offset[i] = '0;
        end else begin : g_step
            logic enable_q;

            assign enable_rise[i] = in_enable[i] && !enable_q && window_valid;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    out_of_step[i] <= 1'b0;
                    next_known[i] <= 1'b0;
                end else begin
                    enable_q <= in_enable[i];
                    if (window_load && !rewind_load) begin
                        out_of_step[i] <= 1'b0;
                    end else if (enable_rise[i]) begin
                        out_of_step[i] <= 1'b1;
                        next_known[i] <= 1'b0;
                    end else if (take_rewind[i] && in_enable[i]) begin
                        out_of_step[i] <= 1'b1;
                        next_known[i] <= 1'b1;
                    end else if (step_back[i]) begin
                        out_of_step[i] <= 1'b0;
                    end else if ((taken[i] || take_marker[i]) && out_of_step[i]) begin
                        next_known[i] <= 1'b1;
                    end
                end
            end

            always_ff @(posedge clk) begin
                if (rewind_load) begin
                    next_offset[i] <= next_offset[i] - start_pick;
                end else if (take_rewind[i] || (taken[i] && out_of_step[i] && !next_known[i])) begin
                    next_offset[i] <= head_offset[i];
                end else if (take_marker[i] && out_of_step[i]) begin
                    next_offset[i] <= head_offset[i] + 16'd1;
                end else if (send_end) begin
                    next_offset[i] <= next_offset[i] - 16'd1;
                end
            end
        end

        assign step_back[i] = out_of_step[i] && next_known[i] && next_offset[i][15:2] == '0;
    end

    // No end beat goes out in a cycle that puts an input back in step
    assign end_due = &input_closed && |((marker_reached | head_later) & in_enable) && step_back == '0;
    assign send_end = window_valid && out_free && end_due && !pick_any;

    // Start window from the inputs: the serially earliest head among the
    // enabled inputs that are still running, once each of them has one. The
    // heads are held while the merge waits, so they are scanned one input a
    // cycle, which keeps a chain of compares off the window register.
    logic [N_INPUTS-1:0]   start_wanted;
    logic                  rewind_now;
    logic                  rewind_beat;
    logic                  scan_active;
    logic [INDEX_BITS-1:0] scan_index;
    logic                  scan_found;
    logic                  scan_take;
    logic [15:0]           scan_window;
    // The scan reads one input a cycle into scan_held and compares it with
    // start_pick in the cycle after, so that the heads' read muxes and the
    // serial compare lie in different cycles. In one cycle the partition's
    // restart pick missed setup by 1.5 ns at the slow corner with every new
    // cell sized. scan_primed is set once scan_held holds an input.
    logic                  scan_primed;
    logic [15:0]           scan_held;
    logic                  scan_held_wanted;
    logic                  scan_held_last;

    // The scan also runs after run is cleared. A light run can stop before
    // every partition has sent its first item, and draining then would drop
    // the markers and leave the run's windows without end beats.
    assign start_wanted = in_enable & ~input_drained;
    assign start_now = start_from_inputs && !window_valid && !restart &&
                       |start_wanted && (start_wanted & ~head_valid) == '0;

    // Joint restart, once every running input has restarted and no end beat
    // is due. The same scan finds the new C: in the partition the earliest
    // held restart window, at the top the nearest next window counting
    // forward from C, which start_pick then holds as a distance.
    if (HOLD_RESTART) begin : g_rewind_held
        assign rewind_now = window_valid && |start_wanted && (start_wanted & ~head_rewind) == '0 && !end_due;
        assign scan_window = head_window[scan_index];
        assign scan_take = scan_held_wanted && (!scan_found || window_before(scan_held, start_pick));
        assign rewind_load = rewind_now && scan_done && out_free;
        assign rewind_beat = rewind_load;
    end else begin : g_rewind_step
        assign rewind_now = window_valid && |start_wanted && (start_wanted & ~(out_of_step & next_known)) == '0 &&
                            !end_due && step_back == '0;
        assign scan_window = start_now ? head_window[scan_index] : next_offset[scan_index];
        assign scan_take = scan_held_wanted &&
                           (!scan_found || (start_now ? window_before(scan_held, start_pick) : scan_held < start_pick));
        assign rewind_load = rewind_now && scan_done;
        assign rewind_beat = 1'b0;
    end

    assign scan_active = start_now || rewind_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_index <= '0;
            scan_primed <= 1'b0;
            scan_found <= 1'b0;
            scan_done <= 1'b0;
        end else if (!scan_active) begin
            scan_index <= '0;
            scan_primed <= 1'b0;
            scan_found <= 1'b0;
            scan_done <= 1'b0;
        end else if (!scan_done) begin
            scan_primed <= 1'b1;
            if (scan_primed && scan_take) begin
                scan_found <= 1'b1;
            end
            if (scan_primed && scan_held_last) begin
                scan_done <= 1'b1;
            end
            if (scan_index != INDEX_BITS'(N_INPUTS - 1)) begin
                scan_index <= scan_index + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        scan_held <= scan_window;
        scan_held_wanted <= start_wanted[scan_index];
        scan_held_last <= scan_index == INDEX_BITS'(N_INPUTS - 1);
        if (scan_active && scan_primed && !scan_done && scan_take) begin
            start_pick <= scan_held;
        end
    end

    // Item choice. Without a current window the merge holds its inputs while
    // run is set or a start from the inputs is still to come, and otherwise
    // drains them so that a stop always ends empty.
    logic                  draining;
    logic [N_INPUTS-1:0]   eligible;
    logic [INDEX_BITS-1:0] last_pick;
    logic [INDEX_BITS-1:0] pick_index;

    assign draining = !window_valid && !cfg_run && !(start_from_inputs && |start_wanted);

    for (genvar i = 0; i < N_INPUTS; i++) begin : g_eligible
        assign eligible[i] = in_enable[i] && head_primitive[i] &&
                             (draining || (window_valid && (head_current[i] || head_early[i] || out_of_step[i])));
        // At the top the next windows are held still while the scan reads
        // them, and while an input goes back in step. A marker behind one
        // that still closes C is taken only once it is known to lie ahead,
        // because one 32,768 or more windows on would read as before C.
        assign take_marker[i] = in_enable[i] && head_marker[i] &&
                                (draining || (window_valid && !send_end && (HOLD_RESTART || (!rewind_now && !step_back[i])) &&
                                              (!marker_reached[i] || head_later[i] || out_of_step[i])));
        assign take_rewind[i] = head_rewind[i] &&
                                (HOLD_RESTART ? draining || rewind_beat : !rewind_now && !send_end && !step_back[i]);
    end

    always_comb begin
        pick_any = 1'b0;
        pick_index = last_pick;
        for (int step = N_INPUTS; step >= 1; step--) begin
            int candidate;
            candidate = int'(last_pick) + step;
            if (candidate >= N_INPUTS) begin
                candidate = candidate - N_INPUTS;
            end
            if (eligible[candidate]) begin
                pick_any = 1'b1;
                pick_index = INDEX_BITS'(candidate);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_pick <= '0;
        end else if (pick_any && out_free) begin
            last_pick <= pick_index;
        end
    end

    // Disabled inputs drop every item, markers go at once, primitives when taken
    for (genvar i = 0; i < N_INPUTS; i++) begin : g_pop
        assign taken[i] = pick_any && out_free && pick_index == INDEX_BITS'(i);
        assign pop[i] = head_valid[i] &&
                        (!in_enable[i] || take_marker[i] ||
                          taken[i] || take_rewind[i] || (!head_primitive[i] && !head_marker[i] && !head_rewind[i]));
    end

    // Output register
    logic out_check;

    if (OUT_READY_LATE) begin : g_late_ready
        // Each beat is shown for one cycle and then held back for one cycle,
        // until the registered ready tells whether it was taken. A late ready
        // cannot say whether a beat shown twice in a row was taken once or
        // twice, so this port sends at most one beat every two cycles.
        assign out_free = (!out_valid && !out_check) || (out_check && out_ready);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                out_valid <= 1'b0;
                out_check <= 1'b0;
            end else if (out_valid) begin
                out_valid <= 1'b0;
                out_check <= 1'b1;
            end else if (out_check && !out_ready) begin
                out_valid <= 1'b1;
                out_check <= 1'b0;
            end else begin
                out_valid <= pick_any || send_end || rewind_beat;
                out_check <= 1'b0;
            end
        end
    end else begin : g_ready
        assign out_free = !out_valid || out_ready;
        assign out_check = 1'b0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                out_valid <= 1'b0;
            end else if (out_free) begin
                out_valid <= pick_any || send_end || rewind_beat;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else if (out_free && pick_any) begin
            out_data <= head_data[pick_index];
        end else if (out_free && send_end) begin
            out_data <= {TYPE_END, 10'd0, window, 36'd0};
        end else if (rewind_beat) begin
            out_data <= {TYPE_RESTART, 10'd0, start_pick, 36'd0};
        end
    end

    assign stat_empty = !out_valid && !out_check && head_valid == '0 && !(window_valid && end_due);

endmodule
