// Register map, beat formats and failure reporting for the top-level testbench
`timescale 1ns / 1ps

package tpg_tb_pkg;

    // Register addresses
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_CMD        = 12'h008;
    localparam logic [11:0] ADDR_STATUS     = 12'h00C;
    localparam logic [11:0] ADDR_PART_EN    = 12'h010;
    localparam logic [11:0] ADDR_THRESHOLD  = 12'h014;
    localparam logic [11:0] ADDR_GAP        = 12'h018;
    localparam logic [11:0] ADDR_PED_LIMIT  = 12'h01C;
    localparam logic [11:0] ADDR_ESCAPE     = 12'h020;
    localparam logic [11:0] ADDR_COEF       = 12'h040;
    localparam logic [11:0] ADDR_CODE_LIMIT = 12'h080;
    localparam logic [11:0] ADDR_CODE_INDEX = 12'h084;
    localparam logic [11:0] ADDR_SYMBOL     = 12'h200;
    localparam logic [11:0] ADDR_REMAP      = 12'h400;
    localparam logic [11:0] ADDR_ERR        = 12'hC00;
    localparam logic [11:0] ADDR_BIST_FAIL  = 12'hC80;
    localparam logic [11:0] ADDR_REWIND     = 12'hC90;

    localparam logic [31:0] ID_VALUE = 32'h5450_4701;

    // STATUS bits
    localparam int STATUS_IDLE       = 0;
    localparam int STATUS_BIST_BUSY  = 1;
    localparam int STATUS_BIST_DONE  = 2;
    localparam int STATUS_BIST_PASS  = 3;
    localparam int STATUS_CLEAR_BUSY = 4;

    // Error counter numbers
    localparam int ERR_LONG    = 0;
    localparam int ERR_SHORT   = 1;
    localparam int ERR_MARKER  = 2;
    localparam int ERR_WINDOW  = 3;
    localparam int ERR_RESYNC  = 4;
    localparam int ERR_ABANDON = 5;
    localparam int ERR_DECODE  = 6;
    localparam int ERR_DISCONT = 7;

    // Beat types
    localparam logic [1:0] TYPE_PRIMITIVE = 2'b01;
    localparam logic [1:0] TYPE_END       = 2'b10;

    localparam logic [63:0] EXPECT_END = 64'hFFFF_FFFF_FFFF_FFFF;
    localparam logic [33:0] STREAM_END = 34'h2_0000_0000;
    localparam logic [43:0] CONFIG_END = 44'hFFF_0000_0000;

    function automatic logic [11:0] err_addr(int partition, int kind);
        return ADDR_ERR + 12'(32 * partition + 4 * kind);
    endfunction

    function automatic logic [11:0] rewind_addr(int partition);
        return ADDR_REWIND + 12'(4 * partition);
    endfunction

    function automatic logic [11:0] remap_addr(int partition, int channel);
        return ADDR_REMAP + 12'(512 * partition + 4 * channel);
    endfunction

    // Bits that a register keeps, or 0 for an address that is not a readable register
    function automatic logic [31:0] register_mask(logic [11:0] addr);
        logic [11:0] word;
        word = {addr[11:2], 2'b00};
        if (word == ADDR_ID) return 32'hFFFF_FFFF;
        if (word == ADDR_CTRL) return 32'h1;
        if (word == ADDR_STATUS) return 32'h1F;
        if (word == ADDR_PART_EN) return 32'hF;
        if (word == ADDR_THRESHOLD) return 32'hFFFF;
        if (word == ADDR_GAP) return 32'hF;
        if (word == ADDR_PED_LIMIT) return 32'h7F;
        if (word == ADDR_ESCAPE) return 32'h1F03_FFFF;
        if (word >= ADDR_COEF && word < ADDR_COEF + 12'd48) return 32'hFF;
        if (word >= ADDR_CODE_LIMIT && word < ADDR_CODE_LIMIT + 12'd144) begin
            return word[2] ? 32'h7F : 32'h7_FFFF;
        end
        if (word >= ADDR_SYMBOL && word < ADDR_REMAP) return 32'h7F;
        if (word >= ADDR_REMAP && word < ADDR_ERR) return 32'h3FF;
        if (word >= ADDR_ERR && word < ADDR_BIST_FAIL) return 32'hFFFF;
        if (word == ADDR_BIST_FAIL) return 32'h3_FFFF;
        if (word >= ADDR_REWIND && word < ADDR_REWIND + 12'd16) return 32'hFFFF;
        return 32'h0;
    endfunction

    // Registers that a configuration write may touch only while idle
    function automatic bit idle_only(logic [11:0] addr);
        logic [11:0] word;
        word = {addr[11:2], 2'b00};
        return (word >= ADDR_THRESHOLD && word < ADDR_ERR) || word == ADDR_CMD;
    endfunction

    // A ?: between string literals pads the shorter one, so strings are picked here
    function automatic string choose(bit condition, string when_true, string when_false);
        return condition ? when_true : when_false;
    endfunction

    function automatic string beat_text(logic [63:0] beat);
        if (beat[63:62] == TYPE_PRIMITIVE) begin
            return $sformatf("primitive %016h (detector %0d window %04h end %0d span %0d peak %0d sum %0d)",
                             beat, beat[61:52], beat[51:36], beat[35:30], beat[29:23], beat[22:12],
                             beat[11:0]);
        end
        if (beat[63:62] == TYPE_END) begin
            return $sformatf("end of window %04h (%016h)", beat[51:36], beat);
        end
        return $sformatf("beat %016h of type %b", beat, beat[63:62]);
    endfunction

    // Failure reporting
    int unsigned error_count;
    string current_step;
    bit run_over;

    // Nothing may be printed after the verdict, which must be the last line
    function automatic void fail(string message);
        if (run_over) begin
            return;
        end
        error_count++;
        $display("[%0.3f ns] ERROR in %s: %s", $realtime, current_step, message);
    endfunction

    function automatic void note(string message);
        if (run_over) begin
            return;
        end
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

endpackage
