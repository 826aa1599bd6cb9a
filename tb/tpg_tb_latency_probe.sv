// Decode-to-output latency of each primitive, from taps inside the lanes (RTL only)
`timescale 1ns / 1ps

module tpg_tb_latency_probe (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            armed,
    input  logic            rst_n,
    input  int unsigned     run_writes,

    // one bit per lane, partition-major (lane 2p + l)
    input  logic [7:0]      lane_reset_n,
    input  logic [7:0]      lane_clear,
    input  logic [7:0]      lane_enable,
    input  logic [7:0]      lane_decode,
    input  logic [7:0]      lane_take,
    input  logic [7:0]      lane_close,
    input  logic [63:0]     lane_beat [8],

    input  logic [63:0]     tdata,
    input  logic            tvalid,
    input  logic            tready
);

    import tpg_tb_pkg::*;

    localparam int RECORD = 1024;

    // Decode cycles of the samples between the decoder and the hit finder
    longint unsigned in_flight [8][$];

    // Primitives formed and not yet taken, each with the decode cycle of its
    // closing sample
    logic [63:0] formed_beat [$];
    longint unsigned formed_decode [$];

    // Output history since run was last set
    bit have_take;
    longint unsigned last_take;
    bit have_stall;
    longint unsigned last_stall;
    bit have_close;
    logic [15:0] closed_window;
    longint unsigned close_cycle;
    int unsigned runs_seen;

    // Primitives seen on m_axis, the first RECORD of them kept for the notes
    int unsigned measured;
    int unsigned counted;
    longint unsigned worst;
    int unsigned histogram [longint unsigned];
    logic [63:0] measured_beat [RECORD];
    longint unsigned measured_latency [RECORD];
    string measured_reason [RECORD];

    initial begin
        measured = 0;
        counted = 0;
        worst = 0;
        have_take = 0;
        have_stall = 0;
        have_close = 0;
        runs_seen = 0;
    end

    // Why a primitive decoded in the given cycle does not count, or ""
    function automatic string excluded(logic [15:0] window, longint unsigned decoded);
        if (!have_close || closed_window != window - 16'd1) begin
            return $sformatf("window %04h had not closed on m_axis since run was set", window - 16'd1);
        end
        if (close_cycle >= decoded) begin
            return $sformatf("window %04h closed on m_axis %0d cycles after the decode", window - 16'd1,
                             close_cycle - decoded);
        end
        if (have_stall && last_stall >= decoded) begin
            return $sformatf("m_axis_tready was low %0d cycles after the decode", last_stall - decoded);
        end
        if (have_take && last_take > decoded) begin
            return $sformatf("another beat left m_axis %0d cycles after the decode", last_take - decoded);
        end
        return "";
    endfunction

    function automatic void take(logic [63:0] beat);
        int index;
        longint unsigned latency;
        string reason;
        if (beat[63:62] == TYPE_END) begin
            have_close = 1;
            closed_window = beat[51:36];
            close_cycle = cycle;
            return;
        end
        if (beat[63:62] != TYPE_PRIMITIVE) begin
            return;
        end
        index = -1;
        foreach (formed_beat[i]) begin
            if (index < 0 && formed_beat[i] == beat) begin
                index = i;
            end
        end
        if (index < 0) begin
            fail($sformatf("no lane formed %s", beat_text(beat)));
            return;
        end
        latency = cycle - formed_decode[index];
        reason = excluded(beat[51:36], formed_decode[index]);
        if (measured < RECORD) begin
            measured_beat[measured] = beat;
            measured_latency[measured] = latency;
            measured_reason[measured] = reason;
        end
        measured++;
        if (reason == "") begin
            counted++;
            histogram[latency]++;
            if (latency > worst) begin
                worst = latency;
            end
        end
        formed_beat.delete(index);
        formed_decode.delete(index);
    endfunction

    // Lanes before the output, so that a beat is formed before it can leave
    always @(posedge clk) begin
        if (armed && !rst_n) begin
            for (int lane = 0; lane < 8; lane++) begin
                in_flight[lane].delete();
            end
            formed_beat.delete();
            formed_decode.delete();
            have_take = 0;
            have_stall = 0;
            have_close = 0;
        end else if (armed) begin
            for (int lane = 0; lane < 8; lane++) begin
                if (!lane_reset_n[lane] || lane_clear[lane]) begin
                    in_flight[lane].delete();
                end else if (lane_enable[lane]) begin
                    if (lane_take[lane]) begin
                        if (in_flight[lane].size() == 0) begin
                            fail($sformatf("lane %0d of partition %0d took a sample that the probe never saw decoded",
                                           lane % 2, lane / 2));
                        end else begin
                            if (lane_close[lane]) begin
                                formed_beat.push_back(lane_beat[lane]);
                                formed_decode.push_back(in_flight[lane][0]);
                            end
                            void'(in_flight[lane].pop_front());
                        end
                    end
                    if (lane_decode[lane]) begin
                        in_flight[lane].push_back(cycle);
                    end
                end
            end

            // A window closed in an earlier run does not count, because the
            // top merge waits for every partition's first item after run rises.
            if (run_writes != runs_seen) begin
                runs_seen = run_writes;
                have_take = 0;
                have_stall = 0;
                have_close = 0;
            end
            if (!tready) begin
                have_stall = 1;
                last_stall = cycle;
            end
            if (tvalid && tready) begin
                take(tdata);
                have_take = 1;
                last_take = cycle;
            end
        end
    end

    // Primitives that count, their worst latency and the spread, as a note
    function automatic int unsigned describe();
        string spread;
        spread = "";
        foreach (histogram[latency]) begin
            spread = {spread, $sformatf(" %0d:%0d", latency, histogram[latency])};
        end
        note($sformatf("decode to output: %0d of %0d primitives counted, cycles:count%s", counted, measured,
                       choose(counted == 0, " none", spread)));
        return counted;
    endfunction

    // Prints every measurement and the worst of those that count, and fails
    // above the limit or when nothing counts
    function automatic void judge(int unsigned limit);
        for (int i = 0; i < measured && i < RECORD; i++) begin
            note($sformatf("window %04h, closed at sample %0d: %0d clk cycles from the decode%s",
                           measured_beat[i][51:36], measured_beat[i][35:30], measured_latency[i],
                           choose(measured_reason[i] == "", "", {", not counted: ", measured_reason[i]})));
        end
        foreach (formed_beat[i]) begin
            fail($sformatf("%s was formed in a lane but never left m_axis", beat_text(formed_beat[i])));
        end
        if (describe() == 0) begin
            fail("no primitive was decoded with the output idle and no earlier window pending");
            return;
        end
        $display("FIGURE primitive_latency_cycles %0d", worst);
        if (worst > limit) begin
            fail($sformatf("a primitive took %0d clk cycles from the decode of its closing sample, limit %0d",
                           worst, limit));
        end
    endfunction

endmodule
