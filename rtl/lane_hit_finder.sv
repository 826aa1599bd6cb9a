// Hit finder at the end of the lane pipeline. It merges over-threshold runs of
// the filter output into primitives and turns marker items into end-of-window
// or restart beats, so all leave in pipeline order. The open hit of a channel
// is swapped with the state port at the first item of each packet.
module lane_hit_finder #(
    parameter int OFFSET = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic [15:0] cfg_threshold,
    input  logic [3:0]  cfg_gap,

    // packet and marker windows from the decoder
    input  logic        start,
    input  logic        start_parity,
    input  logic [15:0] start_window,
    input  logic [9:0]  start_detector,
    input  logic        marker_push,
    input  logic [15:0] marker_window,
    input  logic        marker_restart,
    output logic        marker_room,

    input  logic        y_sample,
    input  logic        y_abort,
    input  logic        y_marker,
    input  logic        y_first,
    input  logic        y_parity,
    input  logic        y_fresh,
    input  logic        y_discont,
    input  logic        y_forward,
    input  logic [15:0] y_value,

    input  logic        load,
    input  logic [1:0]  load_word,
    input  logic [63:0] load_data,
    output logic [38:0] shadow,
    output logic        swap,

    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        idle
);

    // open hit, packed as in the channel state
    logic        active;
    logic [3:0]  gap;
    logic [6:0]  span;
    logic [10:0] peak;
    logic [15:0] sum;
    logic [5:0]  sample_index;

    logic [15:0] packet_window [2];
    logic [9:0]  packet_detector [2];
    logic [15:0] marker_entry [2];
    logic        marker_is_restart [2];
    logic        marker_read;
    logic        marker_write;
    logic [1:0]  marker_count;

    logic [38:0] live;
    logic [38:0] ctx;
    logic        ctx_active;
    logic [3:0]  ctx_gap;
    logic [6:0]  ctx_span;
    logic [10:0] ctx_peak;
    logic [15:0] ctx_sum;
    logic [5:0]  index;
    logic        over;
    logic [10:0] y_peak;
    logic [17:0] sum_wide;
    logic [15:0] sum_next;
    logic [7:0]  span_wide;
    logic [6:0]  span_next;
    logic [4:0]  gap_next;
    logic        close;

    logic        next_active;
    logic [3:0]  next_gap;
    logic [6:0]  next_span;
    logic [10:0] next_peak;
    logic [15:0] next_sum;

    // windows of the two packets that can be in flight
    always_ff @(posedge clk) begin
        if (start) begin
            packet_window[start_parity]   <= start_window;
            packet_detector[start_parity] <= start_detector;
        end
    end

    // marker windows
    assign marker_room  = marker_count != 2'd2;
    assign marker_write = marker_push && marker_room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_read  <= 1'b0;
            marker_count <= '0;
        end else if (clear) begin
            marker_read  <= 1'b0;
            marker_count <= '0;
        end else begin
            if (y_marker) begin
                marker_read <= ~marker_read;
            end
            marker_count <= marker_count + 2'(marker_write) - 2'(y_marker);
        end
    end

    always_ff @(posedge clk) begin
        if (marker_write) begin
            marker_entry[marker_read ^ marker_count[0]] <= marker_window;
            marker_is_restart[marker_read ^ marker_count[0]] <= marker_restart;
        end
    end

    // context of this item
    assign live = {sum, peak, span, gap, active};
    assign swap = y_first && (y_sample || y_abort);

    always_comb begin
        if (y_first && (y_fresh || y_discont)) begin
            ctx = '0;
        end else if (y_first && !y_forward) begin
            ctx = shadow;
        end else begin
            ctx = live;
        end
    end

    assign {ctx_sum, ctx_peak, ctx_span, ctx_gap, ctx_active} = ctx;

    // hit update
    assign index = y_first ? 6'd0 : sample_index + 6'd1;
    assign over  = $signed(y_value) > $signed(cfg_threshold);

    always_comb begin
        if (y_value[15]) begin
            y_peak = '0;
        end else if (y_value[14:11] != 4'd0) begin
            y_peak = 11'h7ff;
        end else begin
            y_peak = y_value[10:0];
        end
    end

    assign sum_wide = (ctx_active ? {2'b00, ctx_sum} : 18'd0) + {{2{y_value[15]}}, y_value};

    always_comb begin
        if (sum_wide[17]) begin
            sum_next = '0;
        end else if (sum_wide[16]) begin
            sum_next = 16'hffff;
        end else begin
            sum_next = sum_wide[15:0];
        end
    end

    assign span_wide = 8'(ctx_span) + 8'(ctx_gap) + 8'd1;
    assign span_next = span_wide[7] ? 7'h7f : span_wide[6:0];
    assign gap_next  = 5'(ctx_gap) + 5'd1;
    assign close     = y_sample && !over && ctx_active && gap_next > 5'(cfg_gap);

    always_comb begin
        next_active = ctx_active;
        next_gap    = ctx_gap;
        next_span   = ctx_span;
        next_peak   = ctx_peak;
        next_sum    = ctx_sum;
        if (y_abort) begin
            next_active = 1'b0;
        end else if (over) begin
            next_active = 1'b1;
            next_gap    = '0;
            next_span   = ctx_active ? span_next : 7'd1;
            next_peak   = ctx_active && ctx_peak > y_peak ? ctx_peak : y_peak;
            next_sum    = sum_next;
        end else if (close) begin
            next_active = 1'b0;
        end else if (ctx_active) begin
            next_gap = gap_next[3:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (clear) begin
            active <= 1'b0;
        end else if (y_sample || y_abort) begin
            active <= next_active;
        end
    end

    always_ff @(posedge clk) begin
        if (y_sample) begin
            gap          <= next_gap;
            span         <= next_span;
            peak         <= next_peak;
            sum          <= next_sum;
            sample_index <= index;
        end
    end

    // gather and scatter
    always_ff @(posedge clk) begin
        for (int i = 0; i < 39; i++) begin
            if (swap) begin
                shadow[i] <= live[i];
            end else if (load && load_word == 2'((OFFSET + i) / 64)) begin
                shadow[i] <= load_data[(OFFSET + i) % 64];
            end
        end
    end

    // primitive or end-of-window beat
    assign beat_valid = close || y_marker;

    always_comb begin
        if (y_marker) begin
            beat_data = {1'b1, marker_is_restart[marker_read], 10'd0, marker_entry[marker_read], 36'd0};
        end else begin
            beat_data = {2'b01, packet_detector[y_parity], packet_window[y_parity], index, ctx_span, ctx_peak, ctx_sum[15:4]};
        end
    end

    assign idle = !y_sample && !y_abort && !y_marker && marker_count == 2'd0;

endmodule
