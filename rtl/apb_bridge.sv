// APB3 side of the register crossing, clocked by pclk.
// Each access becomes one tagged request to the core side, which answers
// with an acknowledge carrying the same tag. After our own reset or a core
// reset we copy the core's last tag, so the next request always carries a
// tag the core has not answered yet and a stale acknowledge is never taken.
module apb_bridge (
    input  logic        pclk,
    input  logic        presetn,

    // Registers are word aligned and paddr[1:0] is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // request, to clk; address, data and tag hold while req is high
    output logic        req,
    output logic        req_tag,
    output logic [9:0]  req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,

    // answer, from clk; data and error hold while ack is high
    input  logic        ack,
    input  logic        ack_tag,
    input  logic [31:0] ack_rdata,
    input  logic        ack_error,

    // synchronized core reset, low while the core is in reset
    input  logic        core_rst_n
);

    typedef enum logic [1:0] {
        RESYNC,
        READY,
        WAIT_ACK
    } state_t;

    state_t     state;
    logic [1:0] settle;
    logic       ack_s;
    logic       tag_s;
    logic       core_up_s;
    logic       core_down;
    logic       pending;
    logic       access_phase;
    logic       answer;
    logic       issue;
    logic       abort;

    // Crossings from clk
    sync_2ff #(
        .WIDTH (2)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .d     ({ack_tag, ack}),
        .q     ({tag_s, ack_s})
    );

    // The core view has no APB reset. Both clocks run during resets, so it
    // follows the core reset through an APB reset, and an access that starts
    // right after presetn rises sees the core as it is: refused while the
    // core is in reset, performed while it is up.
    sync_2ff u_core_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_up_s)
    );

    assign core_down = ~core_up_s;
    assign pending = apb_psel & ~apb_pready;
    assign access_phase = apb_psel & apb_penable & ~apb_pready;
    assign answer = (state == WAIT_ACK) & access_phase & ack_s & (tag_s == req_tag);
    assign issue = (state == READY) & core_up_s & pending & ~abort & ~ack_s;

    // Handshake
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            state <= RESYNC;
            settle <= '0;
            req <= 1'b0;
        end else begin
            case (state)
                RESYNC: begin
                    if (!core_up_s || ack_s) begin
                        settle <= '0;
                    end else if (settle != 2'd3) begin
                        settle <= settle + 2'd1;
                    end else begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (!core_up_s) begin
                        state <= RESYNC;
                        settle <= '0;
                    end else if (issue) begin
                        state <= WAIT_ACK;
                        req <= 1'b1;
                    end
                end
                default: begin
                    if (answer) begin
                        state <= READY;
                        req <= 1'b0;
                    end else if (!core_up_s) begin
                        state <= RESYNC;
                        settle <= '0;
                        req <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Completion
    // An access that is pending while we see the core in reset is refused
    // with read data 0, whether it was under way when the reset fell or
    // started during it. One that starts during it never reaches the core.
    // An answer already on its way back still wins.
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            abort <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            if (answer) begin
                apb_pready <= 1'b1;
                apb_pslverr <= ack_error;
                apb_prdata <= ack_error ? 32'd0 : ack_rdata;
                abort <= 1'b0;
            end else if (access_phase && (abort || core_down)) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= '0;
                abort <= 1'b0;
            end else if (pending && core_down) begin
                abort <= 1'b1;
            end
        end
    end

    // Request data
    // These flops have no reset, so that an APB reset cannot change them
    // while the core side may still see the last request. The tag is copied
    // only as RESYNC ends, long after the core has seen req fall.
    always_ff @(posedge pclk) begin
        if (state == RESYNC && settle == 2'd3) begin
            req_tag <= tag_s;
        end else if (issue) begin
            req_tag <= ~req_tag;
            req_addr <= apb_paddr[11:2];
            req_write <= apb_pwrite;
            req_wdata <= apb_pwdata;
        end
    end

endmodule
