module tpg_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic [31:0] s0_axis_tdata,
    input  logic        s0_axis_tvalid,
    input  logic        s0_axis_tlast,
    output logic        s0_axis_tready,
    input  logic [31:0] s1_axis_tdata,
    input  logic        s1_axis_tvalid,
    input  logic        s1_axis_tlast,
    output logic        s1_axis_tready,
    input  logic [31:0] s2_axis_tdata,
    input  logic        s2_axis_tvalid,
    input  logic        s2_axis_tlast,
    output logic        s2_axis_tready,
    input  logic [31:0] s3_axis_tdata,
    input  logic        s3_axis_tvalid,
    input  logic        s3_axis_tlast,
    output logic        s3_axis_tready,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        scan_en,
    input  logic        test_mode,
    // Bits 19:16 feed the top's own chains, which the flow stitches
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    // Resets
    // The bridge samples core_rst_n through a synchronizer to learn that the
    // core was reset, so it is also used as data there.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic apb_rst_n;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    // APB crossing
    logic        req;
    logic        req_tag;
    logic [9:0]  req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        ack;
    logic        ack_tag;
    logic [31:0] ack_rdata;
    logic        ack_error;

    apb_bridge u_apb (
        .pclk        (pclk),
        .presetn     (apb_rst_n),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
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
    logic        access_done;
    logic [31:0] access_rdata;
    logic        access_error;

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

    // Register file
    logic         idle;
    logic         bist_busy;
    logic         bist_done;
    logic         bist_pass;
    logic [17:0]  bist_fail;
    logic [39:0]  stat_err;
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
        .rst_n        (core_rst_n),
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

    // Memory BIST
    logic       bist_en;
    logic       bist_wr_en;
    logic       bist_rd_en;
    logic [7:0] bist_addr;
    logic       bist_data;
    logic       bist_exp;
    logic       bist_clear;

    bist_march u_bist (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .start      (bist_start),
        .fail       (bist_fail),
        .busy       (bist_busy),
        .done       (bist_done),
        .pass       (bist_pass),
        .bist_en    (bist_en),
        .bist_wr_en (bist_wr_en),
        .bist_rd_en (bist_rd_en),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear)
    );

    // Input ports
    logic [31:0] s_tdata [4];
    logic [3:0]  s_tvalid;
    logic [3:0]  s_tlast;
    logic [3:0]  s_tready;
    logic [31:0] in_tdata [4];
    logic [3:0]  in_tvalid;
    logic [3:0]  in_tlast;
    logic [3:0]  in_tready;
    logic [3:0]  port_run;
    logic [3:0]  port_empty;

    assign s_tdata[0] = s0_axis_tdata;
    assign s_tdata[1] = s1_axis_tdata;
    assign s_tdata[2] = s2_axis_tdata;
    assign s_tdata[3] = s3_axis_tdata;
    assign s_tvalid = {s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid};
    assign s_tlast = {s3_axis_tlast, s2_axis_tlast, s1_axis_tlast, s0_axis_tlast};
    assign s0_axis_tready = s_tready[0];
    assign s1_axis_tready = s_tready[1];
    assign s2_axis_tready = s_tready[2];
    assign s3_axis_tready = s_tready[3];

    for (genvar p = 0; p < 4; p++) begin : g_input
        top_input_port u_port (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .run           (run),
            .s_axis_tdata  (s_tdata[p]),
            .s_axis_tvalid (s_tvalid[p]),
            .s_axis_tlast  (s_tlast[p]),
            .s_axis_tready (s_tready[p]),
            .m_axis_tdata  (in_tdata[p]),
            .m_axis_tvalid (in_tvalid[p]),
            .m_axis_tlast  (in_tlast[p]),
            .m_axis_tready (in_tready[p]),
            .part_run      (port_run[p]),
            .empty         (port_empty[p])
        );
    end

    // Distribution beside each pair of partitions
    logic [1:0]  pair_run [2];
    logic        pair_clear_state [2];
    logic [1:0]  pair_cfg_wr [2];
    logic [8:0]  pair_cfg_addr [2];
    logic [31:0] pair_cfg_wdata [2];
    logic        pair_bist_en [2];
    logic        pair_bist_wr_en [2];
    logic        pair_bist_rd_en [2];
    logic [7:0]  pair_bist_addr [2];
    logic        pair_bist_data [2];
    logic        pair_bist_exp [2];
    logic        pair_bist_clear [2];
    logic [1:0]  pair_stat_idle_in [2];
    logic [19:0] pair_stat_err_in [2];
    logic [63:0] pair_cfg_rdata_in [2];
    logic [7:0]  pair_bist_fail_in [2];
    logic [1:0]  pair_stat_idle [2];
    logic [19:0] pair_stat_err [2];
    logic [63:0] pair_cfg_rdata [2];
    logic [7:0]  pair_bist_fail [2];

    top_cfg_stage u_cfg_north (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .run_in          (port_run[1:0]),
        .clear_state_in  (clear_state),
        .cfg_wr_in       (cfg_wr[1:0]),
        .cfg_addr_in     (cfg_addr),
        .cfg_wdata_in    (cfg_wdata),
        .bist_en_in      (bist_en),
        .bist_wr_en_in   (bist_wr_en),
        .bist_rd_en_in   (bist_rd_en),
        .bist_addr_in    (bist_addr),
        .bist_data_in    (bist_data),
        .bist_exp_in     (bist_exp),
        .bist_clear_in   (bist_clear),
        .run_out         (pair_run[0]),
        .clear_state_out (pair_clear_state[0]),
        .cfg_wr_out      (pair_cfg_wr[0]),
        .cfg_addr_out    (pair_cfg_addr[0]),
        .cfg_wdata_out   (pair_cfg_wdata[0]),
        .bist_en_out     (pair_bist_en[0]),
        .bist_wr_en_out  (pair_bist_wr_en[0]),
        .bist_rd_en_out  (pair_bist_rd_en[0]),
        .bist_addr_out   (pair_bist_addr[0]),
        .bist_data_out   (pair_bist_data[0]),
        .bist_exp_out    (pair_bist_exp[0]),
        .bist_clear_out  (pair_bist_clear[0]),
        .stat_idle_in    (pair_stat_idle_in[0]),
        .stat_err_in     (pair_stat_err_in[0]),
        .cfg_rdata_in    (pair_cfg_rdata_in[0]),
        .bist_fail_in    (pair_bist_fail_in[0]),
        .stat_idle_out   (pair_stat_idle[0]),
        .stat_err_out    (pair_stat_err[0]),
        .cfg_rdata_out   (pair_cfg_rdata[0]),
        .bist_fail_out   (pair_bist_fail[0])
    );

    // The south set takes its copy from the north set. Fed from the same
    // registers, the two sets would be equal and synthesis would merge them
    // into one. The south pair sees every change a cycle later, so its
    // write strobes are delayed by one cycle to match.
    logic [1:0] south_cfg_wr;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            south_cfg_wr <= '0;
        end else begin
            south_cfg_wr <= cfg_wr[3:2];
        end
    end

    top_cfg_stage u_cfg_south (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .run_in          (port_run[3:2]),
        .clear_state_in  (pair_clear_state[0]),
        .cfg_wr_in       (south_cfg_wr),
        .cfg_addr_in     (pair_cfg_addr[0]),
        .cfg_wdata_in    (pair_cfg_wdata[0]),
        .bist_en_in      (pair_bist_en[0]),
        .bist_wr_en_in   (pair_bist_wr_en[0]),
        .bist_rd_en_in   (pair_bist_rd_en[0]),
        .bist_addr_in    (pair_bist_addr[0]),
        .bist_data_in    (pair_bist_data[0]),
        .bist_exp_in     (pair_bist_exp[0]),
        .bist_clear_in   (pair_bist_clear[0]),
        .run_out         (pair_run[1]),
        .clear_state_out (pair_clear_state[1]),
        .cfg_wr_out      (pair_cfg_wr[1]),
        .cfg_addr_out    (pair_cfg_addr[1]),
        .cfg_wdata_out   (pair_cfg_wdata[1]),
        .bist_en_out     (pair_bist_en[1]),
        .bist_wr_en_out  (pair_bist_wr_en[1]),
        .bist_rd_en_out  (pair_bist_rd_en[1]),
        .bist_addr_out   (pair_bist_addr[1]),
        .bist_data_out   (pair_bist_data[1]),
        .bist_exp_out    (pair_bist_exp[1]),
        .bist_clear_out  (pair_bist_clear[1]),
        .stat_idle_in    (pair_stat_idle_in[1]),
        .stat_err_in     (pair_stat_err_in[1]),
        .cfg_rdata_in    (pair_cfg_rdata_in[1]),
        .bist_fail_in    (pair_bist_fail_in[1]),
        .stat_idle_out   (pair_stat_idle[1]),
        .stat_err_out    (pair_stat_err[1]),
        .cfg_rdata_out   (pair_cfg_rdata[1]),
        .bist_fail_out   (pair_bist_fail[1])
    );

    // Partitions
    logic [63:0] part_tdata [4];
    logic [3:0]  part_tvalid;
    logic [3:0]  part_tready;
    logic [31:0] part_cfg_rdata [4];
    logic [3:0]  part_stat_idle;
    logic [9:0]  part_stat_err [4];
    logic [3:0]  part_bist_fail [4];
    logic [3:0]  part_scan_out [4];

    // Read-back bits that no partition register has (31:29 and 23:19) are
    // constant in the partition's view and would leave unclocked flops here
    localparam logic [31:0] CFG_READ_BITS = 32'h1F07_FFFF;

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair_return
        assign pair_stat_idle_in[pair] = part_stat_idle[2*pair +: 2];
        assign pair_stat_err_in[pair] = {part_stat_err[2*pair + 1], part_stat_err[2*pair]};
        assign pair_cfg_rdata_in[pair] = {part_cfg_rdata[2*pair + 1] & CFG_READ_BITS, part_cfg_rdata[2*pair] & CFG_READ_BITS};
        assign pair_bist_fail_in[pair] = {part_bist_fail[2*pair + 1], part_bist_fail[2*pair]};
    end

    tpg_partition u_part0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .s_axis_tdata    (in_tdata[0]),
        .s_axis_tvalid   (in_tvalid[0]),
        .s_axis_tlast    (in_tlast[0]),
        .s_axis_tready   (in_tready[0]),
        .m_axis_tdata    (part_tdata[0]),
        .m_axis_tvalid   (part_tvalid[0]),
        .m_axis_tready   (part_tready[0]),
        .cfg_run         (pair_run[0][0]),
        .cfg_wr          (pair_cfg_wr[0][0]),
        .cfg_addr        (pair_cfg_addr[0]),
        .cfg_wdata       (pair_cfg_wdata[0]),
        .cfg_rdata       (part_cfg_rdata[0]),
        .cfg_clear_state (pair_clear_state[0]),
        .stat_idle       (part_stat_idle[0]),
        .stat_err        (part_stat_err[0]),
        .bist_en         (pair_bist_en[0]),
        .bist_wr_en      (pair_bist_wr_en[0]),
        .bist_rd_en      (pair_bist_rd_en[0]),
        .bist_addr       (pair_bist_addr[0]),
        .bist_data       (pair_bist_data[0]),
        .bist_exp        (pair_bist_exp[0]),
        .bist_clear      (pair_bist_clear[0]),
        .bist_fail       (part_bist_fail[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:0]),
        .scan_out        (part_scan_out[0])
    );

    tpg_partition u_part1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .s_axis_tdata    (in_tdata[1]),
        .s_axis_tvalid   (in_tvalid[1]),
        .s_axis_tlast    (in_tlast[1]),
        .s_axis_tready   (in_tready[1]),
        .m_axis_tdata    (part_tdata[1]),
        .m_axis_tvalid   (part_tvalid[1]),
        .m_axis_tready   (part_tready[1]),
        .cfg_run         (pair_run[0][1]),
        .cfg_wr          (pair_cfg_wr[0][1]),
        .cfg_addr        (pair_cfg_addr[0]),
        .cfg_wdata       (pair_cfg_wdata[0]),
        .cfg_rdata       (part_cfg_rdata[1]),
        .cfg_clear_state (pair_clear_state[0]),
        .stat_idle       (part_stat_idle[1]),
        .stat_err        (part_stat_err[1]),
        .bist_en         (pair_bist_en[0]),
        .bist_wr_en      (pair_bist_wr_en[0]),
        .bist_rd_en      (pair_bist_rd_en[0]),
        .bist_addr       (pair_bist_addr[0]),
        .bist_data       (pair_bist_data[0]),
        .bist_exp        (pair_bist_exp[0]),
        .bist_clear      (pair_bist_clear[0]),
        .bist_fail       (part_bist_fail[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (part_scan_out[1])
    );

    tpg_partition u_part2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .s_axis_tdata    (in_tdata[2]),
        .s_axis_tvalid   (in_tvalid[2]),
        .s_axis_tlast    (in_tlast[2]),
        .s_axis_tready   (in_tready[2]),
        .m_axis_tdata    (part_tdata[2]),
        .m_axis_tvalid   (part_tvalid[2]),
        .m_axis_tready   (part_tready[2]),
        .cfg_run         (pair_run[1][0]),
        .cfg_wr          (pair_cfg_wr[1][0]),
        .cfg_addr        (pair_cfg_addr[1]),
        .cfg_wdata       (pair_cfg_wdata[1]),
        .cfg_rdata       (part_cfg_rdata[2]),
        .cfg_clear_state (pair_clear_state[1]),
        .stat_idle       (part_stat_idle[2]),
        .stat_err        (part_stat_err[2]),
        .bist_en         (pair_bist_en[1]),
        .bist_wr_en      (pair_bist_wr_en[1]),
        .bist_rd_en      (pair_bist_rd_en[1]),
        .bist_addr       (pair_bist_addr[1]),
        .bist_data       (pair_bist_data[1]),
        .bist_exp        (pair_bist_exp[1]),
        .bist_clear      (pair_bist_clear[1]),
        .bist_fail       (part_bist_fail[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (part_scan_out[2])
    );

    tpg_partition u_part3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .s_axis_tdata    (in_tdata[3]),
        .s_axis_tvalid   (in_tvalid[3]),
        .s_axis_tlast    (in_tlast[3]),
        .s_axis_tready   (in_tready[3]),
        .m_axis_tdata    (part_tdata[3]),
        .m_axis_tvalid   (part_tvalid[3]),
        .m_axis_tready   (part_tready[3]),
        .cfg_run         (pair_run[1][1]),
        .cfg_wr          (pair_cfg_wr[1][1]),
        .cfg_addr        (pair_cfg_addr[1]),
        .cfg_wdata       (pair_cfg_wdata[1]),
        .cfg_rdata       (part_cfg_rdata[3]),
        .cfg_clear_state (pair_clear_state[1]),
        .stat_idle       (part_stat_idle[3]),
        .stat_err        (part_stat_err[3]),
        .bist_en         (pair_bist_en[1]),
        .bist_wr_en      (pair_bist_wr_en[1]),
        .bist_rd_en      (pair_bist_rd_en[1]),
        .bist_addr       (pair_bist_addr[1]),
        .bist_data       (pair_bist_data[1]),
        .bist_exp        (pair_bist_exp[1]),
        .bist_clear      (pair_bist_clear[1]),
        .bist_fail       (part_bist_fail[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (part_scan_out[3])
    );

    // Spine slices from the partitions to the merge
    logic [63:0] mid_tdata [4];
    logic [3:0]  mid_tvalid;
    logic [3:0]  mid_tready;
    logic [3:0]  mid_empty;
    logic [63:0] merge_in_tdata [4];
    logic [3:0]  merge_in_tvalid;
    logic [3:0]  merge_in_tready;
    logic [3:0]  near_empty;

    for (genvar p = 0; p < 4; p++) begin : g_spine
        axis_slice #(
            .WIDTH (64)
        ) u_slice_far (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .open_next (1'b1),
            .in_valid  (part_tvalid[p]),
            .in_ready  (part_tready[p]),
            .in_data   (part_tdata[p]),
            .out_valid (mid_tvalid[p]),
            .out_ready (mid_tready[p]),
            .out_data  (mid_tdata[p]),
            .empty     (mid_empty[p])
        );

        axis_slice #(
            .WIDTH (64)
        ) u_slice_near (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .open_next (1'b1),
            .in_valid  (mid_tvalid[p]),
            .in_ready  (mid_tready[p]),
            .in_data   (mid_tdata[p]),
            .out_valid (merge_in_tvalid[p]),
            .out_ready (merge_in_tready[p]),
            .out_data  (merge_in_tdata[p]),
            .empty     (near_empty[p])
        );
    end

    // Stopped partitions
    // stat_idle is trusted only after it has been high for seven cycles,
    // longer than its own path back here, and while both slices are empty,
    // so the merge never takes a partition as stopped with a marker still
    // on its way.
    logic [3:0] stat_idle;
    logic [2:0] idle_age [4];
    logic [3:0] in_stopped;

    assign stat_idle = {pair_stat_idle[1], pair_stat_idle[0]};

    for (genvar p = 0; p < 4; p++) begin : g_stopped
        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                idle_age[p] <= '0;
            end else if (!stat_idle[p]) begin
                idle_age[p] <= '0;
            end else if (idle_age[p] != 3'd7) begin
                idle_age[p] <= idle_age[p] + 3'd1;
            end
        end

        assign in_stopped[p] = (idle_age[p] == 3'd7) & mid_empty[p] & near_empty[p];
    end

    // Top merge
    logic        merge_run;
    logic [63:0] merge_tdata;
    logic        merge_tvalid;
    logic        merge_tready;
    logic        merge_empty;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            merge_run <= 1'b0;
        end else begin
            merge_run <= |{pair_run[1], pair_run[0]};
        end
    end

    window_merge #(
        .N_INPUTS     (4),
        .HOLD_RESTART (1'b0)
    ) u_merge (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cfg_run           (merge_run),
        .start_valid       (1'b0),
        .start_window      (16'd0),
        .start_from_inputs (1'b1),
        .in_valid          (merge_in_tvalid),
        .in_ready          (merge_in_tready),
        .in_data           ({merge_in_tdata[3], merge_in_tdata[2], merge_in_tdata[1], merge_in_tdata[0]}),
        .in_enable         (part_en),
        .in_stopped        (in_stopped),
        .out_valid         (merge_tvalid),
        .out_ready         (merge_tready),
        .out_data          (merge_tdata),
        .stat_empty        (merge_empty)
    );

    // Output FIFO
    logic [63:0] fifo_tdata;
    logic        fifo_tvalid;
    logic        fifo_tready;
    logic        fifo_empty;
    logic [1:0]  fifo_bist_fail;

    out_fifo u_out_fifo (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .in_valid   (merge_tvalid),
        .in_ready   (merge_tready),
        .in_data    (merge_tdata),
        .out_valid  (fifo_tvalid),
        .out_ready  (fifo_tready),
        .out_data   (fifo_tdata),
        .empty      (fifo_empty),
        .bist_en    (bist_en),
        .bist_wr_en (bist_wr_en),
        .bist_rd_en (bist_rd_en),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_exp   (bist_exp),
        .bist_clear (bist_clear),
        .bist_fail  (fifo_bist_fail)
    );

    // Output register
    logic output_empty;

    axis_slice #(
        .WIDTH (64)
    ) u_out_reg (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .open_next (1'b1),
        .in_valid  (fifo_tvalid),
        .in_ready  (fifo_tready),
        .in_data   (fifo_tdata),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  (m_axis_tdata),
        .empty     (output_empty)
    );

    assign m_axis_tlast = m_axis_tdata[63];

    // Status back to the register file

    assign stat_err = {pair_stat_err[1], pair_stat_err[0]};
    assign cfg_rdata = {pair_cfg_rdata[1], pair_cfg_rdata[0]};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_fail <= '0;
        end else begin
            bist_fail <= {fifo_bist_fail, pair_bist_fail[1], pair_bist_fail[0]};
        end
    end

    // Idle
    // Every part must look idle for eight cycles in a row, which covers the
    // partitions' own delay between seeing run fall and reporting stat_idle.
    logic       idle_now;
    logic [3:0] idle_count;

    assign idle_now = ~run & ~|port_run & (&port_empty) & ~|{pair_run[1], pair_run[0]}
                    & (&stat_idle) & (&mid_empty) & (&near_empty) & merge_empty & fifo_empty
                    & output_empty & ~bist_busy & ~clear_busy;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            idle_count <= 4'd8;
        end else if (!idle_now) begin
            idle_count <= '0;
        end else if (idle_count != 4'd8) begin
            idle_count <= idle_count + 4'd1;
        end
    end

    assign idle = (idle_count == 4'd8);

    // Scan outputs are held at 0 outside test_mode. The top's own chains
    // (16 to 19) are stitched by the flow.
    assign scan_out[15:0] = {part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]}
                          & {16{test_mode}};
    assign scan_out[19:16] = 4'd0;

endmodule
