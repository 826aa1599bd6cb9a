// One 128-channel partition: the intake feeds two lanes, whose primitives and
// markers meet in a window-ordered merge. Every port is registered here, next
// to the pins, so each side of the boundary has a whole flop-to-pin budget.
module tpg_partition #(
    parameter int TAPS = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [31:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic         cfg_run,
    input  logic         cfg_wr,
    input  logic [8:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    input  logic         cfg_clear_state,

    output logic         stat_idle,
    output logic [9:0]   stat_err,

    input  logic         bist_en,
    input  logic         bist_wr_en,
    input  logic         bist_rd_en,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    input  logic         bist_exp,
    input  logic         bist_clear,
    output logic [3:0]   bist_fail,

    input  logic         scan_en,
    input  logic         test_mode,
    // The chains are stitched by the flow after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    assign scan_out = '0;

    // Input registers
    logic [31:0] s_tdata_q;
    logic        s_tvalid_q;
    logic        s_tlast_q;
    logic        m_tready_q;
    logic        run_q;
    logic        clear_state_q;
    logic        bist_en_q;
    logic        bist_wr_en_q;
    logic        bist_rd_en_q;
    logic [7:0]  bist_addr_q;
    logic        bist_data_q;
    logic        bist_exp_q;
    logic        bist_clear_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s_tvalid_q <= 1'b0;
            s_tlast_q <= 1'b0;
            m_tready_q <= 1'b0;
            run_q <= 1'b0;
            clear_state_q <= 1'b0;
            bist_en_q <= 1'b0;
            bist_wr_en_q <= 1'b0;
            bist_rd_en_q <= 1'b0;
            bist_addr_q <= '0;
            bist_data_q <= 1'b0;
            bist_exp_q <= 1'b0;
            bist_clear_q <= 1'b0;
        end else begin
            s_tvalid_q <= s_axis_tvalid;
            s_tlast_q <= s_axis_tlast;
            m_tready_q <= m_axis_tready;
            run_q <= cfg_run;
            clear_state_q <= cfg_clear_state;
            bist_en_q <= bist_en;
            bist_wr_en_q <= bist_wr_en;
            bist_rd_en_q <= bist_rd_en;
            bist_addr_q <= bist_addr;
            bist_data_q <= bist_data;
            bist_exp_q <= bist_exp;
            bist_clear_q <= bist_clear;
        end
    end

    always_ff @(posedge clk) begin
        s_tdata_q <= s_axis_tdata;
    end

    // Settings and the remap table's port
    logic [15:0]  threshold;
    logic [3:0]   gap;
    logic [6:0]   ped_limit;
    logic [95:0]  coef;
    logic [341:0] code_limit;
    logic [125:0] code_index;
    logic [895:0] symbol;
    logic [17:0]  esc_code;
    logic [4:0]   esc_len;
    logic         remap_wr;
    logic [6:0]   remap_addr;
    logic [9:0]   remap_wdata;
    logic [9:0]   remap_rdata;

    part_config u_config (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cfg_wr      (cfg_wr),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .threshold   (threshold),
        .gap         (gap),
        .ped_limit   (ped_limit),
        .coef        (coef),
        .code_limit  (code_limit),
        .code_index  (code_index),
        .symbol      (symbol),
        .esc_code    (esc_code),
        .esc_len     (esc_len),
        .remap_wr    (remap_wr),
        .remap_addr  (remap_addr),
        .remap_wdata (remap_wdata),
        .remap_rdata (remap_rdata)
    );

    // Intake
    logic [1:0]  buf_wr_en;
    logic [7:0]  buf_wr_addr;
    logic [31:0] buf_wr_data;
    logic [7:0]  buf_free_ptr [2];
    logic [1:0]  desc_valid;
    logic [1:0]  desc_ready;
    logic [1:0]  desc_mark_only;
    logic [5:0]  desc_slot [2];
    logic [9:0]  desc_detector [2];
    logic [15:0] desc_window [2];
    logic [7:0]  desc_start [2];
    logic [6:0]  desc_words [2];
    logic        start_valid;
    logic [15:0] start_window;
    logic [5:0]  intake_err;
    logic        intake_stopped;

    // s_axis_tready comes straight from a flop in the intake. That flop alone
    // also sees tvalid and tlast on the pins, so that the intake knows a
    // packet has ended in the cycle in which it takes the last word.
    part_intake u_intake (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .run            (run_q),
        .bist_en        (bist_en_q),
        .pin_valid      (s_axis_tvalid),
        .pin_last       (s_axis_tlast),
        .in_valid       (s_tvalid_q),
        .in_last        (s_tlast_q),
        .in_data        (s_tdata_q),
        .in_ready       (s_axis_tready),
        .remap_wr       (remap_wr),
        .remap_addr     (remap_addr),
        .remap_wdata    (remap_wdata),
        .remap_rdata    (remap_rdata),
        .buf_wr_en      (buf_wr_en),
        .buf_wr_addr    (buf_wr_addr),
        .buf_wr_data    (buf_wr_data),
        .buf_free_ptr   (buf_free_ptr),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_mark_only (desc_mark_only),
        .desc_slot      (desc_slot),
        .desc_detector  (desc_detector),
        .desc_window    (desc_window),
        .desc_start     (desc_start),
        .desc_words     (desc_words),
        .start_valid    (start_valid),
        .start_window   (start_window),
        .err            (intake_err),
        .stopped        (intake_stopped)
    );

    // Run as the lanes see it. It falls only once the intake has stopped, so
    // that no descriptor reaches a lane after the lane has closed its last
    // window, and it is low for one cycle when run rises, so that the lanes
    // restart with the intake and the merge.
    logic run_prev;
    logic lane_run;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            run_prev <= 1'b0;
            lane_run <= 1'b0;
        end else begin
            run_prev <= run_q;
            lane_run <= run_q ? run_prev : !intake_stopped;
        end
    end

    // Lanes
    logic        lane_out_valid [2];
    logic        lane_out_ready [2];
    logic [63:0] lane_out_data [2];
    logic [1:0]  lane_empty;
    logic [1:0]  lane_stopped;
    logic [1:0]  lane_err_decode;
    logic [1:0]  lane_err_discont;
    logic [1:0]  lane_bist_fail [2];

    for (genvar l = 0; l < 2; l++) begin : g_lane
        tpg_lane #(
            .TAPS (TAPS)
        ) u_lane (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .buf_wr_en       (buf_wr_en[l]),
            .buf_wr_addr     (buf_wr_addr),
            .buf_wr_data     (buf_wr_data),
            .buf_free_ptr    (buf_free_ptr[l]),
            .desc_valid      (desc_valid[l]),
            .desc_ready      (desc_ready[l]),
            .desc_mark_only  (desc_mark_only[l]),
            .desc_slot       (desc_slot[l]),
            .desc_detector   (desc_detector[l]),
            .desc_window     (desc_window[l]),
            .desc_start      (desc_start[l]),
            .desc_words      (desc_words[l]),
            .cfg_run         (lane_run),
            .cfg_threshold   (threshold),
            .cfg_gap         (gap),
            .cfg_ped_limit   (ped_limit),
            .cfg_coef        (coef),
            .cfg_code_limit  (code_limit),
            .cfg_code_index  (code_index),
            .cfg_symbol      (symbol),
            .cfg_esc_code    (esc_code),
            .cfg_esc_len     (esc_len),
            .cfg_clear_state (clear_state_q),
            .bist_en         (bist_en_q),
            .bist_wr_en      (bist_wr_en_q),
            .bist_rd_en      (bist_rd_en_q),
            .bist_addr       (bist_addr_q),
            .bist_data       (bist_data_q),
            .bist_exp        (bist_exp_q),
            .bist_clear      (bist_clear_q),
            .bist_fail       (lane_bist_fail[l]),
            .out_valid       (lane_out_valid[l]),
            .out_ready       (lane_out_ready[l]),
            .out_data        (lane_out_data[l]),
            .stat_empty      (lane_empty[l]),
            .stat_stopped    (lane_stopped[l]),
            .err_decode      (lane_err_decode[l]),
            .err_discont     (lane_err_discont[l])
        );
    end

    // Lane output registers
    logic [1:0]   hold_valid;
    logic [127:0] hold_data;
    logic [1:0]   merge_in_ready;
    logic [1:0]   merge_stopped;

    for (genvar l = 0; l < 2; l++) begin : g_hold
        assign lane_out_ready[l] = !hold_valid[l] || merge_in_ready[l];

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                hold_valid[l] <= 1'b0;
            end else if (lane_out_ready[l]) begin
                hold_valid[l] <= lane_out_valid[l];
            end
        end

        always_ff @(posedge clk) begin
            if (lane_out_ready[l] && lane_out_valid[l]) begin
                hold_data[64*l +: 64] <= lane_out_data[l];
            end
        end
    end

    // A lane counts as stopped for the merge only once it is also empty,
    // because it reports stopped while its last beats are still on their way.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            merge_stopped <= '0;
        end else begin
            merge_stopped <= lane_stopped & lane_empty;
        end
    end

    // Partition merge. Its output register drives m_axis directly, and it
    // sees m_axis_tready through the input register.
    logic merge_empty;

    window_merge #(
        .N_INPUTS       (2),
        .OUT_READY_LATE (1'b1)
    ) u_merge (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cfg_run           (run_q),
        .start_valid       (start_valid),
        .start_window      (start_window),
        .start_from_inputs (1'b0),
        .in_valid          (hold_valid),
        .in_ready          (merge_in_ready),
        .in_data           (hold_data),
        .in_enable         (2'b11),
        .in_stopped        (merge_stopped),
        .out_valid         (m_axis_tvalid),
        .out_ready         (m_tready_q),
        .out_data          (m_axis_tdata),
        .stat_empty        (merge_empty)
    );

    // Output registers
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stat_idle <= 1'b0;
            stat_err <= '0;
            bist_fail <= '0;
        end else begin
            stat_idle <= !run_q && intake_stopped && &lane_empty && &lane_stopped && hold_valid == '0 && merge_empty;
            stat_err <= {lane_err_discont, lane_err_decode, intake_err};
            bist_fail <= {lane_bist_fail[1], lane_bist_fail[0]};
        end
    end

endmodule
