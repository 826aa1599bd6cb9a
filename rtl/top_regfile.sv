// Register file, clocked by clk.
// Each access from the crossing is decoded in its first cycle, where writes
// take effect, and answered one cycle later through a two-stage read mux.
// Settings and REMAP live in the partitions. Their accesses are forwarded
// over the partitions' configuration port, and reads wait a fixed number of
// cycles for the answer.
module top_regfile #(
    // A partition's answer is back within 8 cycles: the address register,
    // two register stages on the way to the southern pair, at most 4 cycles
    // in the partition and one register on the way back.
    parameter int PART_WAIT = 12
) (
    input  logic         clk,
    input  logic         rst_n,

    // one access at a time from the crossing
    input  logic         access_start,
    input  logic         access_write,
    input  logic [9:0]   access_addr,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,
    output logic         access_error,

    // status
    input  logic         idle,
    input  logic         bist_busy,
    input  logic         bist_done,
    input  logic         bist_pass,
    input  logic [17:0]  bist_fail,
    input  logic [39:0]  stat_err,

    // control
    output logic         run,
    output logic [3:0]   part_en,
    output logic         clear_state,
    output logic         clear_busy,
    output logic         bist_start,

    // configuration port of every partition, partition p on cfg_wr[p] and
    // cfg_rdata[32p+31:32p]
    output logic [3:0]   cfg_wr,
    output logic [8:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    // REMAP is 10 bits wide, so partitions 1 to 3 are only read on bits 9:0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] cfg_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [31:0] BLOCK_ID = 32'h5450_4701;

    typedef enum logic [1:0] {
        READ_SMALL,
        READ_ERR,
        READ_PART,
        READ_ZERO
    } read_group_t;

    // Address decode
    logic        is_id;
    logic        is_ctrl;
    logic        is_cmd;
    logic        is_status;
    logic        is_part_en;
    logic        is_threshold;
    logic        is_gap;
    logic        is_ped_limit;
    logic        is_escape;
    logic        is_coef;
    logic        is_code;
    logic        is_symbol;
    logic        is_setting;
    logic        is_remap;
    logic        is_err;
    logic        is_rewind;
    logic        is_bist_fail;
    logic        forwarded;
    logic        mapped;
    logic        idle_only;
    logic        refused;
    logic        write_ok;
    logic [1:0]  remap_part;
    logic [1:0]  err_part;
    logic [2:0]  err_index;

    assign is_id = (access_addr == 10'h000);
    assign is_ctrl = (access_addr == 10'h001);
    assign is_cmd = (access_addr == 10'h002);
    assign is_status = (access_addr == 10'h003);
    assign is_part_en = (access_addr == 10'h004);
    assign is_threshold = (access_addr == 10'h005);
    assign is_gap = (access_addr == 10'h006);
    assign is_ped_limit = (access_addr == 10'h007);
    assign is_escape = (access_addr == 10'h008);
    assign is_coef = (access_addr >= 10'h010) && (access_addr <= 10'h01B);
    assign is_code = (access_addr >= 10'h020) && (access_addr <= 10'h043);
    assign is_symbol = (access_addr[9:7] == 3'd1);
    assign is_remap = (access_addr >= 10'h100) && (access_addr <= 10'h2FF);
    assign is_err = (access_addr[9:5] == 5'b11000);
    assign is_bist_fail = (access_addr == 10'h320);
    assign is_rewind = (access_addr[9:2] == 8'hC9);

    assign remap_part = 2'(access_addr[9:7] - 3'd2);
    assign err_part = access_addr[4:3];
    assign err_index = access_addr[2:0];

    assign is_setting = is_threshold | is_gap | is_ped_limit | is_escape | is_coef | is_code
                      | is_symbol;
    assign forwarded = is_setting | is_remap;
    assign mapped = is_id | is_ctrl | is_cmd | is_status | is_part_en | forwarded | is_err
                  | is_bist_fail | is_rewind;
    assign idle_only = is_cmd | forwarded;

    // Refused writes, besides unmapped addresses
    assign refused = access_write & ((idle_only & ~idle)
                   | (is_ctrl & access_wdata[0] & (bist_busy | clear_busy)));
    assign write_ok = access_start & access_write & mapped & ~refused;

    // Control registers
    logic [3:0] clear_count;

    assign clear_busy = (clear_count != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            part_en <= 4'hF;
            clear_state <= 1'b0;
            clear_count <= '0;
            bist_start <= 1'b0;
        end else begin
            clear_state <= 1'b0;
            bist_start <= 1'b0;
            if (clear_busy) begin
                clear_count <= clear_count - 4'd1;
            end
            if (write_ok && is_ctrl) begin
                run <= access_wdata[0];
            end
            if (write_ok && is_part_en) begin
                part_en <= access_wdata[3:0];
            end
            if (write_ok && is_cmd && access_wdata[0]) begin
                clear_state <= 1'b1;
                clear_count <= 4'd8;
            end
            if (write_ok && is_cmd && access_wdata[1]) begin
                bist_start <= 1'b1;
            end
        end
    end

    // Configuration port
    // A settings write goes to every partition at once and a REMAP write to
    // its own partition only. The address is held until the next forwarded
    // access, which keeps it stable while a read waits for its answer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_wr <= '0;
            cfg_addr <= '0;
            cfg_wdata <= '0;
        end else begin
            cfg_wr <= '0;
            if (access_start && forwarded) begin
                cfg_addr <= is_remap ? {2'b10, access_addr[6:0]} : access_addr[8:0];
            end
            if (access_start && forwarded && access_write) begin
                cfg_wdata <= access_wdata;
            end
            if (write_ok && is_setting) begin
                cfg_wr <= 4'hF;
            end
            if (write_ok && is_remap) begin
                cfg_wr[remap_part] <= 1'b1;
            end
        end
    end

    // Error counters
    // A write clears the counter and wins over an error in the same cycle.
    // The two lanes' decode and discontinuity pulses add to one counter.
    // Window and resync pulses together are a rewind and count in neither.
    logic [15:0] err_count [32];
    logic [15:0] rewind_count [4];

    for (genvar p = 0; p < 4; p++) begin : g_err_part
        for (genvar k = 0; k < 8; k++) begin : g_err
            logic [15:0] count;
            logic [1:0]  increment;
            logic [16:0] sum;
            logic        cleared;

            if (k == 3 || k == 4) begin : g_window
                assign increment = {1'b0, stat_err[10*p + k] & ~stat_err[10*p + 7 - k]};
            end else if (k < 6) begin : g_single
                assign increment = {1'b0, stat_err[10*p + k]};
            end else begin : g_pair
                assign increment = 2'(stat_err[10*p + 2*k - 6]) + 2'(stat_err[10*p + 2*k - 5]);
            end

            assign sum = {1'b0, count} + {15'd0, increment};
            assign cleared = write_ok & is_err & (err_part == 2'(p)) & (err_index == 3'(k));
            assign err_count[8*p + k] = count;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= '0;
                end else if (cleared) begin
                    count <= '0;
                end else if (sum[16]) begin
                    count <= 16'hFFFF;
                end else begin
                    count <= sum[15:0];
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                rewind_count[p] <= '0;
            end else if (write_ok && is_rewind && access_addr[1:0] == 2'(p)) begin
                rewind_count[p] <= '0;
            end else if (stat_err[10*p + 3] && stat_err[10*p + 4] && rewind_count[p] != 16'hFFFF) begin
                rewind_count[p] <= rewind_count[p] + 16'd1;
            end
        end
    end

    // Read, first stage
    logic [31:0]  small_value;
    logic [31:0]  small_q;
    logic [15:0]  err_q;
    logic [1:0]   part_q;
    read_group_t  group_q;
    logic         error_q;
    logic         busy;
    logic [3:0]   wait_count;

    always_comb begin
        small_value = '0;
        if (is_id) begin
            small_value = BLOCK_ID;
        end
        if (is_ctrl) begin
            small_value = {31'd0, run};
        end
        if (is_status) begin
            small_value = {27'd0, clear_busy, bist_pass, bist_done, bist_busy, idle};
        end
        if (is_part_en) begin
            small_value = {28'd0, part_en};
        end
        if (is_bist_fail) begin
            small_value = {14'd0, bist_fail};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            small_q <= '0;
            err_q <= '0;
            part_q <= '0;
            group_q <= READ_ZERO;
            error_q <= 1'b0;
            busy <= 1'b0;
            wait_count <= '0;
        end else if (access_start) begin
            small_q <= small_value;
            err_q <= is_rewind ? rewind_count[access_addr[1:0]] : err_count[{err_part, err_index}];
            part_q <= is_remap ? remap_part : 2'd0;
            error_q <= ~mapped | refused;
            busy <= 1'b1;
            if (!mapped || access_write) begin
                group_q <= READ_ZERO;
                wait_count <= '0;
            end else if (is_err || is_rewind) begin
                group_q <= READ_ERR;
                wait_count <= '0;
            end else if (forwarded) begin
                group_q <= READ_PART;
                wait_count <= 4'(PART_WAIT);
            end else begin
                group_q <= READ_SMALL;
                wait_count <= '0;
            end
        end else if (busy && wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
        end else begin
            busy <= 1'b0;
        end
    end

    // Read, second stage, into the crossing's answer register
    assign access_done = busy & (wait_count == 4'd0);
    assign access_error = error_q;

    always_comb begin
        case (group_q)
            READ_SMALL: access_rdata = small_q;
            READ_ERR: access_rdata = {16'd0, err_q};
            READ_PART: access_rdata = {(part_q == 2'd0) ? cfg_rdata[31:10] : 22'd0, cfg_rdata[32*part_q +: 10]};
            default: access_rdata = '0;
        endcase
    end

endmodule
