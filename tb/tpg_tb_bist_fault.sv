// Stuck read-data bits in the kit's SRAM models, for the bench's bist_fault run

package tpg_tb_bist_fault_pkg;

    function automatic bit holds(string text, string part);
        for (int index = 0; index + part.len() <= text.len(); index++) begin
            if (text.substr(index, index + part.len() - 1) == part) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // An instance is the requested macro when its full name holds every
    // word of the request. Words rather than a path, because the netlists
    // and the sign-off's mutant build flatten a level into escaped names.
    function automatic bit requested(string where, string words);
        int start;
        start = 0;
        for (int index = 0; index <= words.len(); index++) begin
            if (index == words.len() || words[index] == " ") begin
                if (index > start && !holds(where, words.substr(start, index - 1))) begin
                    return 0;
                end
                start = index + 1;
            end
        end
        return words.len() > 0;
    endfunction

endpackage

// Two-port macro: bit 13 of the read port B
module tpg_tb_bist_fault_2p;

    import tpg_tb_bist_fault_pkg::*;

    string where;
    bit forced;

    initial begin
        where = $sformatf("%m");
        forever begin
            @(tpg_tb.fault_change);
            if (forced) begin
                release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[13];
                forced = 0;
                tpg_tb.faults_forced--;
            end
            if (requested(where, tpg_tb.fault_macro)) begin
                if (tpg_tb.fault_value) begin
                    force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[13] = 1'b1;
                end else begin
                    force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[13] = 1'b0;
                end
                forced = 1;
                tpg_tb.faults_forced++;
                tpg_tb.fault_place = where;
            end
        end
    end

endmodule

// Single-port macro: bit 40 of the read data
module tpg_tb_bist_fault_1p;

    import tpg_tb_bist_fault_pkg::*;

    string where;
    bit forced;

    initial begin
        where = $sformatf("%m");
        forever begin
            @(tpg_tb.fault_change);
            if (forced) begin
                release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[40];
                forced = 0;
                tpg_tb.faults_forced--;
            end
            if (requested(where, tpg_tb.fault_macro)) begin
                if (tpg_tb.fault_value) begin
                    force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[40] = 1'b1;
                end else begin
                    force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[40] = 1'b0;
                end
                forced = 1;
                tpg_tb.faults_forced++;
                tpg_tb.fault_place = where;
            end
        end
    end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist tpg_tb_bist_fault_2p u_bench_fault ();
bind RM_IHPSG13_1P_256x64_c2_bm_bist tpg_tb_bist_fault_1p u_bench_fault ();
