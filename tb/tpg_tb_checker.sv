// Output checker: compares the primitive stream with the model window by window
`timescale 1ns / 1ps

module tpg_tb_checker (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            armed,
    input  logic [63:0]     tdata,
    input  logic            tvalid,
    input  logic            tlast,
    input  logic            tready
);

    import tpg_tb_pkg::*;

    localparam int DEPTH = 1 << 18;

    logic [63:0] expected [DEPTH];
    int unsigned expected_count;

    // Open window segment: its primitives as a multiset and the index of its end beat
    bit comparing;
    int unsigned position;
    int unsigned segment_end;
    int unsigned remaining [logic [63:0]];

    int unsigned beats;
    int unsigned primitives;
    int unsigned absent;
    int unsigned windows;
    bit have_window;
    logic [15:0] last_window;

    // Handshake history for the stability rule and burst length
    bit previous_valid;
    bit previous_ready;
    logic [63:0] previous_data;
    int unsigned burst;
    int unsigned longest_burst;

    // Primitives that may be missing: those of the given detectors from the
    // given window on
    bit partial;
    logic [9:0] partial_first_detector;
    logic [9:0] partial_last_detector;
    logic [15:0] partial_window;

    // Rewind cases. origin.hex gives the source partition and the number of
    // rewinds that it made before each expected primitive. A window whose end
    // beat does not follow the one before starts a new top epoch. The end
    // beats must come exactly as expected, the primitives of each partition
    // keep its window order, and late_allowed says where a primitive may
    // leave outside its own window.
    bit rewinding;
    logic [7:0] origin [DEPTH];
    bit taken [];
    int unsigned group_of [];
    int unsigned group_left [];
    int unsigned group_partition [];
    int unsigned groups;
    int unsigned segment;
    int unsigned segments;
    logic [15:0] segment_window [];
    int unsigned segment_epoch [];
    int unsigned late;
    int unsigned late_in_segment [];
    int unsigned ahead_in_segment [];

    // Primitives taken, with the cycle in which each was first offered
    localparam int RECORD = 1024;
    longint unsigned offer_cycle;
    int unsigned recorded;
    logic [63:0] recorded_beat [RECORD];
    longint unsigned recorded_offer [RECORD];

    // Reads expect.hex and returns the number of beats before the end marker, or -1
    function automatic int load(string path);
        int index;
        for (int i = 0; i < DEPTH; i++) begin
            expected[i] = 64'hFFFF_FFFF_FFFF_FFFE;
        end
        $readmemh(path, expected);
        partial = 0;
        rewinding = 0;
        index = 0;
        while (index < DEPTH && expected[index] != EXPECT_END) begin
            if (expected[index][63:62] != TYPE_PRIMITIVE && expected[index][63:62] != TYPE_END) begin
                fail($sformatf("%s: line %0d holds %016h, not a beat (missing or damaged file)",
                               path, index, expected[index]));
                expected_count = 0;
                return -1;
            end
            index++;
        end
        if (index == DEPTH) begin
            fail($sformatf("%s: no end marker", path));
            expected_count = 0;
            return -1;
        end
        if (index == 0) begin
            fail($sformatf("%s: no beats", path));
            expected_count = 0;
            return -1;
        end
        if (expected[index - 1][63:62] != TYPE_END) begin
            fail($sformatf("%s: primitives after the last end-of-window beat", path));
            expected_count = 0;
            return -1;
        end
        expected_count = index;
        return index;
    endfunction

    // Keeps the beats up to the end of the given window
    function automatic bit cut_after_window(logic [15:0] window);
        for (int i = 0; i < expected_count; i++) begin
            if (expected[i][63:62] == TYPE_END && expected[i][51:36] == window) begin
                expected_count = i + 1;
                return 1;
            end
        end
        return 0;
    endfunction

    // Reads origin.hex after expect.hex and returns its number of lines, or -1
    function automatic int load_origins(string path);
        int index;
        for (int i = 0; i < DEPTH; i++) begin
            origin[i] = 8'hFF;
        end
        $readmemh(path, origin);
        index = 0;
        while (index < DEPTH && origin[index] != 8'hFF) begin
            index++;
        end
        if (index != int'(expected_count)) begin
            fail($sformatf("%s: %0d lines for %0d expected beats (missing or damaged file)", path, index,
                           expected_count));
            return -1;
        end
        for (int i = 0; i < index; i++) begin
            if (expected[i][63:62] == TYPE_PRIMITIVE && origin[i][7:4] > 4'd3) begin
                fail($sformatf("%s: line %0d names partition %0d", path, i, origin[i][7:4]));
                return -1;
            end
        end
        rewinding = 1;
        return index;
    endfunction

    function automatic int unsigned origin_partition(int unsigned index);
        return int'(origin[index][7:4]);
    endfunction

    function automatic int unsigned origin_epoch(int unsigned index);
        return int'(origin[index][3:0]);
    endfunction

    function automatic bit behind(logic [15:0] window, logic [15:0] current);
        return window != current && 16'(window - current) >= 16'h8000;
    endfunction

    // Groups of one partition's primitives with one epoch and window, in
    // expected order, and the window and top epoch of every segment
    function automatic void prepare_rewinds();
        int last_group [4];
        int unsigned last_key [4];
        int unsigned key;
        int unsigned epoch;
        taken = new[expected_count];
        group_of = new[expected_count];
        group_left = new[expected_count];
        group_partition = new[expected_count];
        segment_window = new[expected_count];
        segment_epoch = new[expected_count];
        late_in_segment = new[expected_count];
        ahead_in_segment = new[expected_count];
        groups = 0;
        segments = 0;
        epoch = 0;
        for (int p = 0; p < 4; p++) begin
            last_group[p] = -1;
            last_key[p] = 0;
        end
        for (int unsigned i = 0; i < expected_count; i++) begin
            taken[i] = 0;
            if (expected[i][63:62] == TYPE_PRIMITIVE) begin
                key = (origin_epoch(i) << 16) | 32'(expected[i][51:36]);
                if (last_group[origin_partition(i)] < 0 || last_key[origin_partition(i)] != key) begin
                    last_group[origin_partition(i)] = int'(groups);
                    last_key[origin_partition(i)] = key;
                    group_left[groups] = 0;
                    group_partition[groups] = origin_partition(i);
                    groups++;
                end
                group_of[i] = last_group[origin_partition(i)];
                group_left[group_of[i]]++;
            end else begin
                if (segments > 0 && expected[i][51:36] != segment_window[segments - 1] + 16'd1) begin
                    epoch++;
                end
                segment_window[segments] = expected[i][51:36];
                segment_epoch[segments] = epoch;
                late_in_segment[segments] = 0;
                ahead_in_segment[segments] = 0;
                segments++;
            end
        end
        segment = 0;
        late = 0;
    endfunction

    function automatic int oldest_group(int unsigned partition);
        for (int unsigned g = 0; g < groups; g++) begin
            if (group_partition[g] == partition && group_left[g] != 0) begin
                return int'(g);
            end
        end
        return -1;
    endfunction

    function automatic string origin_text(int unsigned index);
        return $sformatf("partition %0d after %0d rewinds", origin_partition(index), origin_epoch(index));
    endfunction

    // Where a primitive may leave outside its own window. An input out of
    // step passes its primitives at once, whatever their window. A partition
    // that has rewound more often than the output has stepped back may be out
    // of step anywhere. One that has rewound as often is in step in the first
    // epoch. After a step back it may stay out of step while its next window
    // lies more than three windows past C, and it then owes nothing before
    // that window. The first window of a new epoch also holds what left
    // before the step back itself, which the ports do not show.
    function automatic bit late_allowed(int unsigned index, logic [15:0] window);
        logic [15:0] current;
        current = segment_window[segment];
        if (origin_epoch(index) > segment_epoch[segment]) begin
            return 1;
        end
        if (segment_epoch[segment] == 0) begin
            return 0;
        end
        if (segment_epoch[segment] != segment_epoch[segment - 1]) begin
            return 1;
        end
        return behind(current + 16'd3, window);
    endfunction

    function automatic void take_rewound(logic [63:0] beat);
        int found;
        int ordered;
        int oldest;
        int unsigned count;
        string text;
        logic [15:0] window;
        logic [15:0] current;

        window = beat[51:36];
        current = segment_window[segment];
        if (beat[63:62] == TYPE_PRIMITIVE) begin
            found = -1;
            ordered = -1;
            for (int unsigned i = 0; i < expected_count; i++) begin
                if (!taken[i] && expected[i] == beat) begin
                    if (found < 0) begin
                        found = int'(i);
                    end
                    if (oldest_group(origin_partition(i)) == int'(group_of[i])) begin
                        ordered = int'(i);
                        break;
                    end
                end
            end
            if (found < 0) begin
                fail($sformatf("output beat %0d is not expected, or came twice: %s", beats, beat_text(beat)));
                return;
            end
            if (ordered < 0) begin
                oldest = oldest_group(origin_partition(found));
                for (int unsigned i = 0; i < expected_count; i++) begin
                    if (!taken[i] && expected[i][63:62] == TYPE_PRIMITIVE && int'(group_of[i]) == oldest) begin
                        text = beat_text(expected[i]);
                        break;
                    end
                end
                fail($sformatf("output beat %0d of %s came before its earlier window: %s\n    still missing %s",
                               beats, origin_text(found), beat_text(beat), text));
                ordered = found;
            end
            taken[ordered] = 1;
            group_left[group_of[ordered]]--;
            if (origin_epoch(ordered) < segment_epoch[segment]) begin
                fail($sformatf("output beat %0d of %s came after the top merge stepped back: %s", beats,
                               origin_text(ordered), beat_text(beat)));
            end else if (window != current && !late_allowed(ordered, window)) begin
                fail($sformatf("output beat %0d of %s in open window %04h: %s", beats, origin_text(ordered),
                               current, beat_text(beat)));
            end
            if (window != current) begin
                late++;
                late_in_segment[segment]++;
            end
            if (behind(current, window)) begin
                ahead_in_segment[segment]++;
            end
            return;
        end

        windows++;
        if (beat != expected[segment_end]) begin
            fail($sformatf("output beat %0d is %s, expected %s", beats, beat_text(beat),
                           beat_text(expected[segment_end])));
        end

        // In-step primitives of this window, and after the last end beat every primitive
        count = 0;
        text = "";
        for (int unsigned i = 0; i < expected_count; i++) begin
            if (!taken[i] && expected[i][63:62] == TYPE_PRIMITIVE
                && (segment + 1 == segments
                    || (origin_epoch(i) == segment_epoch[segment] && !behind(current, expected[i][51:36])))) begin
                if (count < 3) begin
                    text = {text, $sformatf("\n    missing %s of %s", beat_text(expected[i]), origin_text(i))};
                end
                count++;
            end
        end
        if (count != 0) begin
            fail($sformatf("output beat %0d closes the window with %0d primitives missing: %s%s", beats, count,
                           beat_text(beat), text));
        end
        have_window = 1;
        last_window = window;
        position = segment_end + 1;
        segment++;
        segment_end = position;
        while (segment_end < expected_count && expected[segment_end][63:62] != TYPE_END) begin
            segment_end++;
        end
    endfunction

    // Primitives of other windows, or of later windows only, that left in
    // the window closed by the given end beat of the first top epoch, or -1
    // if there is no such window
    function automatic int late_before(logic [15:0] window, bit ahead_only);
        for (int unsigned s = 0; s < segments; s++) begin
            if (segment_epoch[s] == 0 && segment_window[s] == window) begin
                return int'(ahead_only ? ahead_in_segment[s] : late_in_segment[s]);
            end
        end
        return -1;
    endfunction

    function automatic int unsigned top_epochs();
        return segments == 0 ? 0 : segment_epoch[segments - 1] + 1;
    endfunction

    function automatic void open_segment();
        remaining.delete();
        segment_end = position;
        while (segment_end < expected_count && expected[segment_end][63:62] != TYPE_END) begin
            remaining[expected[segment_end]]++;
            segment_end++;
        end
    endfunction

    function automatic void start();
        position = 0;
        beats = 0;
        primitives = 0;
        absent = 0;
        windows = 0;
        have_window = 0;
        longest_burst = 0;
        recorded = 0;
        open_segment();
        if (rewinding) begin
            prepare_rewinds();
        end
        comparing = 1;
    endfunction

    // From now on any beat is an error
    function automatic void expect_nothing();
        comparing = 0;
        remaining.delete();
    endfunction

    function automatic bit complete();
        return comparing && position >= expected_count;
    endfunction

    function automatic void allow_missing(logic [9:0] first_detector, logic [9:0] last_detector,
                                          logic [15:0] window);
        partial = 1;
        partial_first_detector = first_detector;
        partial_last_detector = last_detector;
        partial_window = window;
    endfunction

    function automatic bit optional(logic [63:0] beat);
        return partial && beat[61:52] >= partial_first_detector && beat[61:52] <= partial_last_detector
               && 16'(beat[51:36] - partial_window) < 16'h8000;
    endfunction

    // Primitives of the open window still missing, apart from optional ones
    function automatic int unsigned missing_count(output string text);
        int unsigned count;
        count = 0;
        text = "";
        foreach (remaining[beat]) begin
            if (optional(beat)) begin
                absent += remaining[beat];
            end else begin
                if (count < 3) begin
                    text = {text, "\n    missing ", beat_text(beat)};
                end
                count += remaining[beat];
            end
        end
        return count;
    endfunction

    function automatic void take(logic [63:0] beat);
        int unsigned missing;
        string text;
        beats++;
        if (!comparing) begin
            fail($sformatf("unexpected output beat %0d: %s", beats, beat_text(beat)));
            return;
        end
        if (position >= expected_count) begin
            fail($sformatf("output beat %0d after the last expected beat: %s", beats, beat_text(beat)));
            return;
        end

        if (rewinding && (beat[63:62] == TYPE_PRIMITIVE || beat[63:62] == TYPE_END)) begin
            if (beat[63:62] == TYPE_PRIMITIVE) begin
                primitives++;
            end
            take_rewound(beat);
            return;
        end

        if (beat[63:62] == TYPE_PRIMITIVE) begin
            primitives++;
            if (recorded < RECORD) begin
                recorded_beat[recorded] = beat;
                recorded_offer[recorded] = offer_cycle;
                recorded++;
            end
            if (remaining.exists(beat)) begin
                remaining[beat]--;
                if (remaining[beat] == 0) begin
                    remaining.delete(beat);
                end
            end else begin
                fail($sformatf("output beat %0d is not expected before %s: %s", beats,
                               beat_text(expected[segment_end]), beat_text(beat)));
            end
        end else if (beat[63:62] == TYPE_END) begin
            windows++;
            missing = missing_count(text);
            if (missing != 0) begin
                fail($sformatf("output beat %0d closes the window with %0d primitives missing: %s%s",
                               beats, missing, beat_text(beat), text));
            end
            if (beat != expected[segment_end]) begin
                fail($sformatf("output beat %0d is %s, expected %s", beats, beat_text(beat),
                               beat_text(expected[segment_end])));
            end
            if (have_window && beat[51:36] != last_window + 16'd1) begin
                fail($sformatf("output beat %0d closes window %04h after window %04h", beats,
                               beat[51:36], last_window));
            end
            have_window = 1;
            last_window = beat[51:36];
            position = segment_end + 1;
            open_segment();
        end else begin
            fail($sformatf("output beat %0d has type %b: %016h", beats, beat[63:62], beat));
        end
    endfunction

    initial begin
        comparing = 0;
        expected_count = 0;
        position = 0;
        beats = 0;
        primitives = 0;
        windows = 0;
        have_window = 0;
        previous_valid = 0;
        previous_ready = 0;
        burst = 0;
        longest_burst = 0;
        partial = 0;
        recorded = 0;
        offer_cycle = 0;
        rewinding = 0;
        segments = 0;
        late = 0;
    end

    always @(posedge clk) begin
        if (armed) begin
            if (previous_valid && !previous_ready && (!tvalid || tdata != previous_data)) begin
                fail($sformatf("m_axis changed before it was taken: %s became valid %b %s",
                               beat_text(previous_data), tvalid, beat_text(tdata)));
            end
            if (tvalid && tlast != tdata[63]) begin
                fail($sformatf("m_axis_tlast is %b on %s", tlast, beat_text(tdata)));
            end
            if (tvalid && (!previous_valid || previous_ready)) begin
                offer_cycle = cycle;
            end
            if (tvalid && tready) begin
                take(tdata);
                burst++;
                if (burst > longest_burst) begin
                    longest_burst = burst;
                end
            end else begin
                burst = 0;
            end
            previous_valid = tvalid;
            previous_ready = tready;
            previous_data = tdata;
        end else begin
            previous_valid = 0;
            burst = 0;
        end
    end

endmodule
