// One lane of a partition: descriptor queue, packet buffer and decoder,
// pedestal, matched filter and hit finder, with the channel state in its own
// SRAM. All but the descriptor queue, the output queue and the macros run on
// a gated clock that stops while the two-beat output queue is full.
module tpg_lane #(
    parameter int TAPS = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // packet buffer write port, from the intake
    input  logic         buf_wr_en,
    input  logic [7:0]   buf_wr_addr,
    input  logic [31:0]  buf_wr_data,
    output logic [7:0]   buf_free_ptr,

    // descriptors, from the intake
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic         desc_mark_only,
    input  logic [5:0]   desc_slot,
    input  logic [9:0]   desc_detector,
    input  logic [15:0]  desc_window,
    input  logic [7:0]   desc_start,
    input  logic [6:0]   desc_words,

    // static settings
    input  logic         cfg_run,
    input  logic [15:0]  cfg_threshold,
    input  logic [3:0]   cfg_gap,
    input  logic [6:0]   cfg_ped_limit,
    input  logic [95:0]  cfg_coef,
    input  logic [341:0] cfg_code_limit,
    input  logic [125:0] cfg_code_index,
    input  logic [895:0] cfg_symbol,
    input  logic [17:0]  cfg_esc_code,
    input  logic [4:0]   cfg_esc_len,
    input  logic         cfg_clear_state,

    // memory test
    input  logic         bist_en,
    input  logic         bist_wr_en,
    input  logic         bist_rd_en,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_exp,
    input  logic         bist_clear,
    output logic [1:0]   bist_fail,

    // primitives and end-of-window markers, to the partition merge
    output logic         out_valid,
    input  logic         out_ready,
    output logic [63:0]  out_data,

    output logic         stat_empty,
    output logic         stat_stopped,
    output logic         err_decode,
    output logic         err_discont
);

    localparam int HIST_BITS  = 15 * (TAPS - 1);
    localparam int PED_LSB    = HIST_BITS;
    localparam int HIT_LSB    = PED_LSB + 22;
    localparam int WINDOW_LSB = HIT_LSB + 39;

    logic         gclk;
    logic         lane_en;

    // descriptor queue
    logic [47:0]  desc_entry;
    logic         first_valid;
    logic [47:0]  first_data;
    logic         second_valid;
    // only the mark, slot and word range of the second entry are looked at
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0]  second_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         head_pop;
    logic         head_mark;
    logic [5:0]   head_slot;
    logic [9:0]   head_detector;
    logic [15:0]  head_window;
    logic [7:0]   head_start;
    logic [6:0]   head_words;
    logic         second_mark;
    logic [5:0]   second_slot;
    logic [7:0]   second_start;
    logic [6:0]   second_words;
    logic         target_valid;
    logic [5:0]   target_slot;
    logic [7:0]   target_start;
    logic [6:0]   target_words;

    // packet buffer
    logic         pkt_hold;
    logic         pkt_rd_req;
    logic [7:0]   pkt_rd_addr;
    logic [31:0]  pkt_rd_data;
    logic         pkt_bist_en;
    logic         pkt_bist_wr_en;
    logic [7:0]   pkt_bist_wr_addr;
    logic [31:0]  pkt_bist_wr_data;
    logic         pkt_bist_rd_en;
    logic [7:0]   pkt_bist_rd_addr;

    // fetch and decode
    logic         fetch_ahead;
    logic         word_valid;
    logic [31:0]  word_data;
    logic [1:0]   word_tag;
    logic         word_take;
    logic         fetch_idle;
    logic         dec_start;
    logic         start_parity;
    logic         dec_done;
    logic [7:0]   dec_end;
    logic [5:0]   cur_slot;
    logic [15:0]  cur_window;
    logic         ctx_valid;
    logic         error_clear;
    logic         marker_room;
    logic         marker_push;
    logic [15:0]  marker_window;
    logic         marker_restart;
    logic [9:0]   start_detector;
    logic         dec_idle;
    logic         dec_stopped;
    logic         err_decode_raw;
    logic         err_discont_raw;

    logic         item_sample;
    logic         item_abort;
    logic         item_marker;
    logic         item_first;
    logic         item_parity;
    logic         item_fresh;
    logic         item_discont;
    logic         item_forward;
    logic [1:0]   item_sel;
    logic [31:0]  item_head;
    logic [18:1]  item_length;

    logic         s_sample;
    logic         s_abort;
    logic         s_marker;
    logic         s_first;
    logic         s_parity;
    logic         s_fresh;
    logic         s_discont;
    logic         s_forward;
    logic [13:0]  s_value;
    logic         symbol_idle;

    logic         x_sample;
    logic         x_abort;
    logic         x_marker;
    logic         x_first;
    logic         x_parity;
    logic         x_fresh;
    logic         x_discont;
    logic         x_forward;
    logic [14:0]  x_value;

    logic         y_sample;
    logic         y_abort;
    logic         y_marker;
    logic         y_first;
    logic         y_parity;
    logic         y_fresh;
    logic         y_discont;
    logic         y_forward;
    logic [15:0]  y_value;
    logic         filter_idle;

    logic         beat_valid;
    logic [63:0]  beat_data;
    logic         hit_idle;
    logic         hit_swap;
    logic         out_empty;

    // channel state
    logic         state_ready;
    logic         state_slot_valid;
    logic [15:0]  state_window;
    logic         state_load;
    logic [1:0]   state_load_word;
    logic [63:0]  state_load_data;
    logic [21:0]  ped_shadow;
    logic [HIST_BITS-1:0] hist_shadow;
    logic [38:0]  hit_shadow;
    logic [255:0] state_vector;
    logic         state_idle;
    logic         state_hold;
    logic         state_req;
    logic         state_wr_req;
    logic [7:0]   state_addr;
    logic [63:0]  state_wr_data;
    logic [63:0]  state_rd_data;
    logic         state_bist_en;
    logic         state_bist_men;
    logic         state_bist_wr_en;
    logic [7:0]   state_bist_addr;
    logic [63:0]  state_bist_wr_data;

    // lane clock gate; the whole lane stops while the output queue is full
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (lane_en),
        .test_en   (scan_en),
        .gated_clk (gclk)
    );

    // descriptors
    assign desc_entry = {desc_mark_only, desc_slot, desc_detector, desc_window, desc_start, desc_words};

    lane_desc_fifo #(
        .WIDTH (48)
    ) u_desc_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (bist_en),
        .push         (desc_valid),
        .ready        (desc_ready),
        .push_data    (desc_entry),
        .pop          (head_pop && lane_en),
        .first_valid  (first_valid),
        .first_data   (first_data),
        .second_valid (second_valid),
        .second_data  (second_data)
    );

    assign {head_mark, head_slot, head_detector, head_window, head_start, head_words} = first_data;
    assign second_mark  = second_data[47];
    assign second_slot  = second_data[46:41];
    assign second_start = second_data[14:7];
    assign second_words = second_data[6:0];

    // first packet among the first two entries, skipping one window mark
    assign target_valid = first_valid && (!head_mark || (second_valid && !second_mark));
    assign target_slot  = head_mark ? second_slot : head_slot;
    assign target_start = head_mark ? second_start : head_start;
    assign target_words = head_mark ? second_words : head_words;

    // packet buffer and its collar
    sram_2p_256x32 u_pkt_buf (
        .clk          (clk),
        .wr_en        (buf_wr_en && !pkt_hold),
        .wr_addr      (buf_wr_addr),
        .wr_data      (buf_wr_data),
        .rd_en        (pkt_rd_req && lane_en),
        .rd_addr      (pkt_rd_addr),
        .rd_data      (pkt_rd_data),
        .bist_en      (pkt_bist_en),
        .bist_wr_en   (pkt_bist_wr_en),
        .bist_wr_addr (pkt_bist_wr_addr),
        .bist_wr_data (pkt_bist_wr_data),
        .bist_rd_en   (pkt_bist_rd_en),
        .bist_rd_addr (pkt_bist_rd_addr)
    );

    bist_collar_2p u_pkt_bist (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_en            (bist_en),
        .bist_wr_en         (bist_wr_en),
        .bist_rd_en         (bist_rd_en),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_exp           (bist_exp),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[0]),
        .func_hold          (pkt_hold),
        .macro_bist_en      (pkt_bist_en),
        .macro_bist_wr_en   (pkt_bist_wr_en),
        .macro_bist_wr_addr (pkt_bist_wr_addr),
        .macro_bist_wr_data (pkt_bist_wr_data),
        .macro_bist_rd_en   (pkt_bist_rd_en),
        .macro_bist_rd_addr (pkt_bist_rd_addr),
        .macro_rd_data      (pkt_rd_data)
    );

    lane_fetch u_fetch (
        .clk          (gclk),
        .rst_n        (rst_n),
        .clear        (bist_en),
        .func_hold    (pkt_hold),
        .target_valid (target_valid),
        .target_start (target_start),
        .target_words (target_words),
        .ahead        (fetch_ahead),
        .dec_start    (dec_start),
        .dec_done     (dec_done),
        .dec_end      (dec_end),
        .buf_rd_en    (pkt_rd_req),
        .buf_rd_addr  (pkt_rd_addr),
        .buf_rd_data  (pkt_rd_data),
        .buf_free_ptr (buf_free_ptr),
        .word_valid   (word_valid),
        .word_data    (word_data),
        .word_tag     (word_tag),
        .word_take    (word_take),
        .idle         (fetch_idle)
    );

    lane_decoder u_decoder (
        .clk              (gclk),
        .rst_n            (rst_n),
        .clear            (bist_en),
        .clear_state      (cfg_clear_state),
        .cfg_run          (cfg_run),
        .cfg_code_limit   (cfg_code_limit),
        .cfg_esc_code     (cfg_esc_code),
        .cfg_esc_len      (cfg_esc_len),
        .head_valid       (first_valid),
        .head_mark        (head_mark),
        .head_slot        (head_slot),
        .head_detector    (head_detector),
        .head_window      (head_window),
        .head_start       (head_start),
        .head_words       (head_words),
        .head_pop         (head_pop),
        .fetch_ahead      (fetch_ahead),
        .word_valid       (word_valid),
        .word_data        (word_data),
        .word_tag         (word_tag),
        .word_take        (word_take),
        .state_ready      (state_ready),
        .state_slot_valid (state_slot_valid),
        .state_window     (state_window),
        .start            (dec_start),
        .start_parity     (start_parity),
        .cur_slot         (cur_slot),
        .cur_window       (cur_window),
        .ctx_valid        (ctx_valid),
        .error_clear      (error_clear),
        .marker_room      (marker_room),
        .marker_push      (marker_push),
        .marker_window    (marker_window),
        .marker_restart   (marker_restart),
        .start_detector   (start_detector),
        .done             (dec_done),
        .done_end         (dec_end),
        .item_sample      (item_sample),
        .item_abort       (item_abort),
        .item_marker      (item_marker),
        .item_first       (item_first),
        .item_parity      (item_parity),
        .item_fresh       (item_fresh),
        .item_discont     (item_discont),
        .item_forward     (item_forward),
        .item_sel         (item_sel),
        .item_head        (item_head),
        .item_length      (item_length),
        .err_decode       (err_decode_raw),
        .err_discont      (err_discont_raw),
        .stopped          (dec_stopped),
        .idle             (dec_idle)
    );

    lane_symbol u_symbol (
        .clk            (gclk),
        .rst_n          (rst_n),
        .clear          (bist_en),
        .cfg_code_limit (cfg_code_limit),
        .cfg_code_index (cfg_code_index),
        .cfg_symbol     (cfg_symbol),
        .cfg_esc_len    (cfg_esc_len),
        .item_sample    (item_sample),
        .item_abort     (item_abort),
        .item_marker    (item_marker),
        .item_first     (item_first),
        .item_parity    (item_parity),
        .item_fresh     (item_fresh),
        .item_discont   (item_discont),
        .item_forward   (item_forward),
        .item_sel       (item_sel),
        .item_head      (item_head),
        .item_length    (item_length),
        .s_sample       (s_sample),
        .s_abort        (s_abort),
        .s_marker       (s_marker),
        .s_first        (s_first),
        .s_parity       (s_parity),
        .s_fresh        (s_fresh),
        .s_discont      (s_discont),
        .s_forward      (s_forward),
        .s_value        (s_value),
        .idle           (symbol_idle)
    );

    lane_pedestal #(
        .OFFSET (PED_LSB)
    ) u_pedestal (
        .clk           (gclk),
        .rst_n         (rst_n),
        .clear         (bist_en),
        .cfg_ped_limit (cfg_ped_limit),
        .s_sample      (s_sample),
        .s_abort       (s_abort),
        .s_marker      (s_marker),
        .s_first       (s_first),
        .s_parity      (s_parity),
        .s_fresh       (s_fresh),
        .s_discont     (s_discont),
        .s_forward     (s_forward),
        .s_value       (s_value),
        .load          (state_load),
        .load_word     (state_load_word),
        .load_data     (state_load_data),
        .shadow        (ped_shadow),
        .x_sample      (x_sample),
        .x_abort       (x_abort),
        .x_marker      (x_marker),
        .x_first       (x_first),
        .x_parity      (x_parity),
        .x_fresh       (x_fresh),
        .x_discont     (x_discont),
        .x_forward     (x_forward),
        .x_value       (x_value)
    );

    lane_filter #(
        .TAPS   (TAPS),
        .OFFSET (0)
    ) u_filter (
        .clk       (gclk),
        .rst_n     (rst_n),
        .clear     (bist_en),
        .cfg_coef  (cfg_coef),
        .x_sample  (x_sample),
        .x_abort   (x_abort),
        .x_marker  (x_marker),
        .x_first   (x_first),
        .x_parity  (x_parity),
        .x_fresh   (x_fresh),
        .x_discont (x_discont),
        .x_forward (x_forward),
        .x_value   (x_value),
        .load      (state_load),
        .load_word (state_load_word),
        .load_data (state_load_data),
        .shadow    (hist_shadow),
        .y_sample  (y_sample),
        .y_abort   (y_abort),
        .y_marker  (y_marker),
        .y_first   (y_first),
        .y_parity  (y_parity),
        .y_fresh   (y_fresh),
        .y_discont (y_discont),
        .y_forward (y_forward),
        .y_value   (y_value),
        .idle      (filter_idle)
    );

    lane_hit_finder #(
        .OFFSET (HIT_LSB)
    ) u_hit_finder (
        .clk            (gclk),
        .rst_n          (rst_n),
        .clear          (bist_en),
        .cfg_threshold  (cfg_threshold),
        .cfg_gap        (cfg_gap),
        .start          (dec_start),
        .start_parity   (start_parity),
        .start_window   (head_window),
        .start_detector (start_detector),
        .marker_push    (marker_push),
        .marker_window  (marker_window),
        .marker_restart (marker_restart),
        .marker_room    (marker_room),
        .y_sample       (y_sample),
        .y_abort        (y_abort),
        .y_marker       (y_marker),
        .y_first        (y_first),
        .y_parity       (y_parity),
        .y_fresh        (y_fresh),
        .y_discont      (y_discont),
        .y_forward      (y_forward),
        .y_value        (y_value),
        .load           (state_load),
        .load_word      (state_load_word),
        .load_data      (state_load_data),
        .shadow         (hit_shadow),
        .swap           (hit_swap),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .idle           (hit_idle)
    );

    // channel state
    assign state_vector = 256'({state_window, hit_shadow, ped_shadow, hist_shadow});

    lane_state_port #(
        .OFFSET (WINDOW_LSB)
    ) u_state_port (
        .clk          (gclk),
        .rst_n        (rst_n),
        .clear        (bist_en),
        .clear_state  (cfg_clear_state),
        .func_hold    (state_hold),
        .target_valid (target_valid),
        .target_slot  (target_slot),
        .start        (dec_start),
        .cur_slot     (cur_slot),
        .cur_window   (cur_window),
        .ctx_valid    (ctx_valid),
        .error_clear  (error_clear),
        .swap         (hit_swap),
        .ready        (state_ready),
        .slot_valid   (state_slot_valid),
        .window       (state_window),
        .state        (state_vector),
        .load         (state_load),
        .load_word    (state_load_word),
        .load_data    (state_load_data),
        .ram_en       (state_req),
        .ram_wr_en    (state_wr_req),
        .ram_addr     (state_addr),
        .ram_wr_data  (state_wr_data),
        .ram_rd_data  (state_rd_data),
        .idle         (state_idle)
    );

    sram_1p_256x64 u_state_ram (
        .clk          (clk),
        .en           (state_req && lane_en),
        .wr_en        (state_wr_req),
        .addr         (state_addr),
        .wr_data      (state_wr_data),
        .rd_data      (state_rd_data),
        .bist_en      (state_bist_en),
        .bist_men     (state_bist_men),
        .bist_wr_en   (state_bist_wr_en),
        .bist_addr    (state_bist_addr),
        .bist_wr_data (state_bist_wr_data)
    );

    bist_collar_1p u_state_bist (
        .clk                (clk),
        .rst_n              (rst_n),
        .bist_en            (bist_en),
        .bist_wr_en         (bist_wr_en),
        .bist_rd_en         (bist_rd_en),
        .bist_addr          (bist_addr),
        .bist_data          (bist_data),
        .bist_exp           (bist_exp),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[1]),
        .func_hold          (state_hold),
        .macro_bist_en      (state_bist_en),
        .macro_bist_men     (state_bist_men),
        .macro_bist_wr_en   (state_bist_wr_en),
        .macro_bist_addr    (state_bist_addr),
        .macro_bist_wr_data (state_bist_wr_data),
        .macro_rd_data      (state_rd_data)
    );

    // output queue
    lane_output_fifo u_out_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (bist_en),
        .push      (beat_valid),
        .push_data (beat_data),
        .lane_en   (lane_en),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .empty     (out_empty)
    );

    // Pulses from gated flops last until the next open cycle, so count them only while the gate is open
    assign err_decode   = err_decode_raw && lane_en;
    assign err_discont  = err_discont_raw && lane_en;
    assign stat_stopped = dec_stopped && !first_valid;
    assign stat_empty   = !first_valid && dec_idle && fetch_idle && symbol_idle && !x_sample && !x_abort && !x_marker
                          && filter_idle && hit_idle && state_idle && out_empty;

endmodule
