// One compressed input stream between its port and its partition.
// Two register slices carry the words. When run is cleared the port closes
// at the next packet boundary, or once the open packet has waited 1,024
// cycles for words that its source does not offer. The partition keeps its
// run until every word the port took has left the slices, so its intake
// always stops behind the last word we accepted.
module top_input_port #(
    parameter int ABANDON_CYCLES = 1024
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        run,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    output logic        part_run,
    output logic        empty
);

    logic        run_q;
    logic        in_packet;
    logic        in_packet_next;
    logic [9:0]  wait_count;
    logic        timed_out;
    logic        timed_out_next;
    logic        open_next;
    logic        port_fire;
    logic        starved;

    logic        near_valid;
    logic        near_ready;
    logic [32:0] near_data;
    logic        near_empty;
    logic        far_empty;

    // Packet tracking at the port. Only cycles in which we are ready and the
    // source offers nothing count towards the abandon.
    assign port_fire = s_axis_tvalid & s_axis_tready;
    assign starved = in_packet & s_axis_tready & ~s_axis_tvalid;
    assign in_packet_next = port_fire ? ~s_axis_tlast : in_packet;
    assign timed_out_next = ~run_q & in_packet & (timed_out | (starved & wait_count == 10'(ABANDON_CYCLES - 1)));
    assign open_next = run | (in_packet_next & ~timed_out_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            in_packet <= 1'b0;
            wait_count <= '0;
            timed_out <= 1'b0;
        end else begin
            run_q <= run;
            in_packet <= in_packet_next;
            timed_out <= timed_out_next;
            if (run_q || !in_packet) begin
                wait_count <= '0;
            end else if (starved && !timed_out) begin
                wait_count <= wait_count + 10'd1;
            end
        end
    end

    // Register slices
    axis_slice #(
        .WIDTH (33)
    ) u_slice_near (
        .clk       (clk),
        .rst_n     (rst_n),
        .open_next (open_next),
        .in_valid  (s_axis_tvalid),
        .in_ready  (s_axis_tready),
        .in_data   ({s_axis_tlast, s_axis_tdata}),
        .out_valid (near_valid),
        .out_ready (near_ready),
        .out_data  (near_data),
        .empty     (near_empty)
    );

    axis_slice #(
        .WIDTH (33)
    ) u_slice_far (
        .clk       (clk),
        .rst_n     (rst_n),
        .open_next (1'b1),
        .in_valid  (near_valid),
        .in_ready  (near_ready),
        .in_data   (near_data),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  ({m_axis_tlast, m_axis_tdata}),
        .empty     (far_empty)
    );

    assign empty = near_empty & far_empty;

    // Partition run
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_run <= 1'b0;
        end else begin
            part_run <= open_next | port_fire | ~near_empty | ~far_empty;
        end
    end

endmodule
