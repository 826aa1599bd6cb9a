// Packet sequencer and code-length loop of a lane. Between packets it takes
// window marks and descriptors in order, sends end-of-window markers and
// restart beats, and starts a packet once its channel state is ready. While a
// packet runs, each cycle finds the next codeword's length from the head of an
// 82-bit window and shifts the window by it, so that one sample leaves per
// cycle.
module lane_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         clear_state,

    input  logic         cfg_run,
    input  logic [341:0] cfg_code_limit,
    input  logic [17:0]  cfg_esc_code,
    input  logic [4:0]   cfg_esc_len,

    // head of the descriptor queue
    input  logic         head_valid,
    input  logic         head_mark,
    input  logic [5:0]   head_slot,
    input  logic [9:0]   head_detector,
    input  logic [15:0]  head_window,
    input  logic [7:0]   head_start,
    input  logic [6:0]   head_words,
    output logic         head_pop,

    input  logic         fetch_ahead,
    input  logic         word_valid,
    input  logic [31:0]  word_data,
    input  logic [1:0]   word_tag,
    output logic         word_take,

    // channel state
    input  logic         state_ready,
    input  logic         state_slot_valid,
    input  logic [15:0]  state_window,
    output logic         start,
    output logic         start_parity,
    output logic [5:0]   cur_slot,
    output logic [15:0]  cur_window,
    output logic         ctx_valid,
    output logic         error_clear,

    input  logic         marker_room,
    output logic         marker_push,
    output logic [15:0]  marker_window,
    output logic         marker_restart,
    output logic [9:0]   start_detector,

    output logic         done,
    output logic [7:0]   done_end,

    // item to the symbol stage
    output logic         item_sample,
    output logic         item_abort,
    output logic         item_marker,
    output logic         item_first,
    output logic         item_parity,
    output logic         item_fresh,
    output logic         item_discont,
    output logic         item_forward,
    output logic [1:0]   item_sel,
    output logic [31:0]  item_head,
    output logic [18:1]  item_length,

    output logic         err_decode,
    output logic         err_discont,
    output logic         stopped,
    output logic         idle
);

    localparam int W = 82;

    localparam logic [1:0] SEL_RAW    = 2'd0;
    localparam logic [1:0] SEL_ESCAPE = 2'd1;
    localparam logic [1:0] SEL_CODE   = 2'd2;

    // escape match, registered from the static settings
    logic [17:0]  esc_pattern;
    logic [17:0]  esc_mask;
    logic [6:0]   esc_span;
    logic [18:1]  esc_select;
    logic         esc_on;

    // packet in progress
    logic         busy;
    logic         first_pending;
    logic [5:0]   sample_count;
    logic [6:0]   words_pending;
    logic [6:0]   count;
    logic [W-1:0] bits;
    logic [1:0]   tag;
    logic [7:0]   cur_end;
    logic         pkt_fresh;
    logic         pkt_discont;
    logic         pkt_forward;

    // lane window
    logic [15:0]  lane_window;
    logic         window_set;
    logic         run_delayed;

    // refill
    logic         word_mine;
    logic         word_stale;
    logic         merge;
    logic [6:0]   count_ext;
    logic         all_in;
    logic [W+31:0] ext;
    logic [W-1:0] bits_eff;
    logic [W-1:0] word_placed;

    // length loop
    logic [17:0]  v;
    logic [18:1]  below_limit;
    logic [18:1]  earlier;
    logic [18:1]  first_below;
    logic         code_ok;
    logic         esc_hit;
    logic [18:1]  code_short;
    logic [6:0]   code_left;
    logic [6:0]   left;
    logic         raw_ahead;
    logic [W+31:0] shift_in;
    logic [18:0]  shift_select;
    logic [W-1:0] bits_next;
    logic         can_first;
    logic         can_code;
    logic         decode;
    logic         bad_code;
    logic         run_out;
    logic         err;
    logic         finish;

    // sequencing
    logic [15:0]  window_step;
    logic         head_later;
    logic         head_restart;
    logic         marker_sent;
    logic         restart_close;
    logic         restart_take;
    logic         take_mark;
    logic         send_marker;
    logic         start_ok;
    logic         stop_now;
    logic         forward;
    logic         fresh;
    logic         discont;
    logic [15:0]  last_window;
    logic         error_pulse;
    logic         discont_pulse;

    // static escape settings; a length of 0 or above 18 switches the escape off
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            esc_pattern <= '0;
            esc_mask    <= '0;
            esc_span    <= '0;
            esc_select  <= '0;
            esc_on      <= 1'b0;
        end else begin
            esc_pattern <= 18'(cfg_esc_code << (5'd18 - cfg_esc_len));
            esc_mask    <= 18'(18'h3ffff << (5'd18 - cfg_esc_len));
            esc_span    <= 7'(cfg_esc_len) + 7'd14;
            for (int l = 1; l <= 18; l++) begin
                esc_select[l] <= cfg_esc_len == 5'(l);
            end
            esc_on      <= cfg_esc_len != 5'd0 && cfg_esc_len <= 5'd18;
        end
    end

    // word supply
    assign word_mine  = word_valid && busy && word_tag == tag;
    assign word_stale = word_valid && !word_mine && word_tag != tag + 2'd1;
    assign merge      = word_mine && words_pending != 7'd0 && count <= 7'(W - 32);
    assign word_take  = merge || word_stale;
    assign count_ext  = count + (merge ? 7'd32 : 7'd0);
    assign all_in     = words_pending == 7'(merge);

    assign bits_eff    = first_pending ? '0 : bits;
    assign word_placed = W'({word_data, 50'b0} >> count[5:0]);
    assign ext         = {bits_eff, 32'b0} | (merge ? {word_placed, 32'b0} : '0);

    // length loop
    assign v = bits[W-1 -: 18];

    always_comb begin
        for (int l = 1; l <= 18; l++) begin
            below_limit[l] = {1'b0, v} < cfg_code_limit[19*(l-1) +: 19];
        end
    end

    // priority: a length wins when no shorter length matched
    always_comb begin
        for (int l = 1; l <= 18; l++) begin
            earlier[l] = |(below_limit & 18'((1 << (l - 1)) - 1));
        end
    end

    assign first_below = below_limit & ~earlier;

    assign code_ok = |below_limit;
    assign esc_hit = esc_on && ((v ^ esc_pattern) & esc_mask) == 18'd0;

    assign can_first = busy && first_pending && (count_ext >= 7'd32 || all_in);
    assign can_code  = busy && !first_pending && ((count >= 7'd18 && (count_ext >= 7'd32 || all_in)) || words_pending == 7'd0);
    assign decode    = can_first || can_code;

    // A first sample or an escape takes 14 raw bits. That part of the shift is
    // done ahead on the data, so that the loop's select only covers 0 to 18.
    assign raw_ahead = decode && (first_pending || esc_hit);
    assign shift_in  = raw_ahead ? ext << 14 : ext;

    assign bad_code = !first_pending && !esc_hit && !code_ok;

    // The bit count and the run-out test are worked out for every code
    // length while the match settles, and the one-hot match then picks one.
    // Encoding the length first put an adder behind the match in the loop.
    always_comb begin
        code_left = '0;
        for (int l = 1; l <= 18; l++) begin
            code_short[l] = 7'(l) > count_ext;
            code_left     = code_left | (first_below[l] ? count_ext - 7'(l) : 7'd0);
        end
    end

    always_comb begin
        if (!decode) begin
            left    = count_ext;
            run_out = 1'b0;
        end else if (first_pending) begin
            left    = count_ext - 7'd14;
            run_out = count_ext < 7'd14;
        end else if (esc_hit) begin
            left    = count_ext - esc_span;
            run_out = esc_span > count_ext;
        end else begin
            left    = code_left;
            run_out = |(first_below & code_short);
        end
    end

    assign err      = decode && (bad_code || run_out);
    assign finish   = err || (decode && sample_count == 6'd63);

    // The shift is likewise a one-hot select of the 19 shifted windows, in
    // place of a barrel shifter behind the encoded length.
    always_comb begin
        shift_select[0] = !decode || first_pending || (!esc_hit && !code_ok);
        for (int l = 1; l <= 18; l++) begin
            shift_select[l] = decode && !first_pending && (esc_hit ? esc_select[l] : first_below[l]);
        end
    end

    always_comb begin
        bits_next = '0;
        for (int l = 0; l <= 18; l++) begin
            bits_next = bits_next | (shift_select[l] ? shift_in[W+31-l -: W] : '0);
        end
    end

    always_ff @(posedge clk) begin
        bits <= bits_next;
    end

    // between packets
    assign window_step = head_window - lane_window;
    assign head_later  = window_set && window_step != 16'd0 && !window_step[15];
    assign send_marker = !busy && head_valid && head_later && marker_room && !head_restart;
    assign take_mark   = !busy && head_valid && head_mark && !head_later && !head_restart;
    assign start_ok    = !busy && head_valid && !head_mark && !head_later && state_ready && fetch_ahead && !error_pulse;
    assign stop_now    = !busy && !head_valid && !cfg_run && !stopped && (marker_room || !window_set);

    assign start        = start_ok;
    assign start_parity = ~tag[0];
    assign head_pop  = take_mark || start_ok || (send_marker && head_mark) || restart_take;

    // A restart mark first closes the current window and then sends its
    // restart beat, whatever the order of the two windows.
    assign head_restart  = head_mark && head_words[0];
    assign restart_close = !busy && head_valid && head_restart && window_set && !marker_sent && marker_room;
    assign restart_take  = !busy && head_valid && head_restart && (!window_set || marker_sent) && marker_room;

    assign forward     = ctx_valid && head_slot == cur_slot;
    assign fresh       = !forward && !state_slot_valid;
    assign last_window = forward ? cur_window : state_window;
    assign discont     = !fresh && head_window != last_window + 16'd1;

    assign marker_push    = send_marker || restart_close || restart_take || (stop_now && window_set);
    assign marker_window  = send_marker ? head_window - 16'd1 : (restart_take ? head_window : lane_window);
    assign marker_restart = restart_take;
    assign start_detector = head_detector;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            first_pending <= 1'b0;
            sample_count  <= '0;
            words_pending <= '0;
            count         <= '0;
            tag           <= '0;
            cur_slot      <= '0;
            cur_window    <= '0;
            cur_end       <= '0;
            ctx_valid     <= 1'b0;
            pkt_fresh     <= 1'b0;
            pkt_discont   <= 1'b0;
            pkt_forward   <= 1'b0;
            lane_window   <= '0;
            window_set    <= 1'b0;
            marker_sent   <= 1'b0;
            run_delayed   <= 1'b0;
            stopped       <= 1'b0;
            done          <= 1'b0;
            error_pulse   <= 1'b0;
            discont_pulse <= 1'b0;
        end else if (clear) begin
            busy          <= 1'b0;
            first_pending <= 1'b0;
            sample_count  <= '0;
            words_pending <= '0;
            count         <= '0;
            tag           <= '0;
            ctx_valid     <= 1'b0;
            window_set    <= 1'b0;
            marker_sent   <= 1'b0;
            run_delayed   <= 1'b0;
            stopped       <= 1'b0;
            done          <= 1'b0;
            error_pulse   <= 1'b0;
            discont_pulse <= 1'b0;
        end else begin
            done          <= finish;
            error_pulse   <= err;
            discont_pulse <= start_ok && discont;
            run_delayed   <= cfg_run;

            // packet start
            if (start_ok) begin
                busy          <= 1'b1;
                first_pending <= 1'b1;
                sample_count  <= '0;
                words_pending <= head_words;
                count         <= '0;
                tag           <= tag + 2'd1;
                cur_slot      <= head_slot;
                cur_window    <= head_window;
                cur_end       <= head_start + 8'(head_words);
                pkt_fresh     <= fresh;
                pkt_discont   <= discont;
                pkt_forward   <= forward;
            end else begin
                if (finish) begin
                    busy <= 1'b0;
                end
                if (decode) begin
                    first_pending <= 1'b0;
                    sample_count  <= sample_count + 6'd1;
                end
                words_pending <= words_pending - 7'(merge);
                count         <= finish ? 7'd0 : left;
            end

            // context for forwarding and write-back
            if (start_ok) begin
                ctx_valid <= 1'b1;
            end else if (err || clear_state) begin
                ctx_valid <= 1'b0;
            end

            // lane window
            if (cfg_run && !run_delayed) begin
                window_set <= 1'b0;
            end else if (send_marker) begin
                lane_window <= head_window;
            end else if (restart_take || ((take_mark || start_ok) && !window_set)) begin
                lane_window <= head_window;
                window_set  <= 1'b1;
            end

            if (restart_close) begin
                marker_sent <= 1'b1;
            end else if (restart_take) begin
                marker_sent <= 1'b0;
            end

            if (head_valid) begin
                stopped <= 1'b0;
            end else if (stop_now) begin
                stopped <= 1'b1;
            end
        end
    end

    // item to the symbol stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            item_sample <= 1'b0;
            item_abort  <= 1'b0;
            item_marker <= 1'b0;
        end else if (clear) begin
            item_sample <= 1'b0;
            item_abort  <= 1'b0;
            item_marker <= 1'b0;
        end else begin
            item_sample <= decode && !err;
            item_abort  <= err;
            item_marker <= marker_push;
        end
    end

    always_ff @(posedge clk) begin
        item_first   <= first_pending && busy;
        item_parity  <= tag[0];
        item_fresh   <= pkt_fresh;
        item_discont <= pkt_discont;
        item_forward <= pkt_forward;
        item_sel     <= first_pending ? SEL_RAW : (esc_hit ? SEL_ESCAPE : SEL_CODE);
        item_head    <= ext[W+31 -: 32];
        item_length  <= first_below;
    end

    assign done_end    = cur_end;
    assign error_clear = error_pulse;
    assign err_decode  = error_pulse;
    assign err_discont = discont_pulse;
    assign idle        = !busy && !item_sample && !item_abort && !item_marker && !done && !error_pulse;

endmodule
