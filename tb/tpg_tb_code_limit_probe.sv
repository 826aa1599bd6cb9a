// Code limits held still while a decoder is busy, from taps inside the lanes (RTL only)
`timescale 1ns / 1ps

module tpg_tb_code_limit_probe (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            armed,

    // one entry per lane, partition-major (lane 2p + l)
    input  logic [7:0]      lane_reset_n,
    input  logic [7:0]      lane_busy,
    input  logic [341:0]    lane_code_limit [8]
);

    import tpg_tb_pkg::*;

    logic [341:0] previous [8];
    bit [7:0] have_previous;
    longint unsigned checked [8];

    initial begin
        have_previous = '0;
        foreach (checked[lane]) begin
            checked[lane] = 0;
        end
    end

    // Limits that differ, as "CODE_LIMIT[L] old -> new"
    function automatic string changed_entries(logic [341:0] old_value, logic [341:0] new_value);
        string text;
        text = "";
        for (int entry = 0; entry < 18; entry++) begin
            if (old_value[19*entry +: 19] !== new_value[19*entry +: 19]) begin
                text = {text, $sformatf(" CODE_LIMIT[%0d] %05h -> %05h", entry + 1, old_value[19*entry +: 19],
                                        new_value[19*entry +: 19])};
            end
        end
        return text;
    endfunction

    // The partition's timing gives the paths from the code-limit registers
    // into the decoder two cycles. That holds only if a busy decoder never
    // sees a limit that changed at the edge before.
    always @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            if (!armed || !lane_reset_n[lane]) begin
                have_previous[lane] = 0;
            end else begin
                if (lane_busy[lane] === 1'b1 && !have_previous[lane]) begin
                    fail($sformatf("cycle %0d: decoder of partition %0d lane %0d busy in its first cycle after reset",
                                   cycle, lane / 2, lane % 2));
                end else if (lane_busy[lane] === 1'b1) begin
                    checked[lane]++;
                    if (lane_code_limit[lane] !== previous[lane]) begin
                        fail($sformatf("cycle %0d: code limits of partition %0d lane %0d changed while its decoder was busy:%s",
                                       cycle, lane / 2, lane % 2,
                                       changed_entries(previous[lane], lane_code_limit[lane])));
                    end
                end
                previous[lane] = lane_code_limit[lane];
                have_previous[lane] = 1;
            end
        end
    end

    // Prints the figure, and fails when no lane was ever busy
    function automatic void judge();
        longint unsigned total;
        string spread;
        total = 0;
        spread = "";
        foreach (checked[lane]) begin
            total += checked[lane];
            spread = {spread, $sformatf(" %0d", checked[lane])};
        end
        note($sformatf("code limits checked in busy decoder cycles, by lane:%s", spread));
        $display("FIGURE code_limit_checked_cycles %0d", total);
        if (total == 0) begin
            fail("no decoder was busy, so the code limits were never checked");
        end
    endfunction

endmodule
