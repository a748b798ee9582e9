module resolve_equiv (
    input wire         clk,
    input wire         rst_n,
    input wire         start_valid,
    input wire         start_buffer,
    input wire [127:0] read_data,
    input wire         res_tready,
    input wire         port_open
);

    wire         ref_start_ready, dut_start_ready;
    wire         ref_read_valid, dut_read_valid;
    wire         ref_read_buffer, dut_read_buffer;
    wire [6:0]   ref_read_beat, dut_read_beat;
    wire         ref_res_tvalid, dut_res_tvalid;
    wire [127:0] ref_res_tdata, dut_res_tdata;
    wire         ref_res_tlast, dut_res_tlast;
    wire         ref_tile_resolved, dut_tile_resolved;
    wire         ref_tile_resolved_buffer, dut_tile_resolved_buffer;

    resolve_unit_ref reference (
        .clk                  (clk),
        .rst_n                (rst_n),
        .start_valid          (start_valid),
        .start_buffer         (start_buffer),
        .start_ready          (ref_start_ready),
        .read_valid           (ref_read_valid),
        .read_buffer          (ref_read_buffer),
        .read_beat            (ref_read_beat),
        .read_data            (read_data),
        .res_tvalid           (ref_res_tvalid),
        .res_tready           (res_tready),
        .res_tdata            (ref_res_tdata),
        .res_tlast            (ref_res_tlast),
        .tile_resolved        (ref_tile_resolved),
        .tile_resolved_buffer (ref_tile_resolved_buffer),
        .port_open            (port_open)
    );

    resolve_unit dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .start_valid          (start_valid),
        .start_buffer         (start_buffer),
        .start_ready          (dut_start_ready),
        .read_valid           (dut_read_valid),
        .read_buffer          (dut_read_buffer),
        .read_beat            (dut_read_beat),
        .read_data            (read_data),
        .res_tvalid           (dut_res_tvalid),
        .res_tready           (res_tready),
        .res_tdata            (dut_res_tdata),
        .res_tlast            (dut_res_tlast),
        .tile_resolved        (dut_tile_resolved),
        .tile_resolved_buffer (dut_tile_resolved_buffer),
        .port_open            (port_open)
    );

    // OUTPUTS
    always @* begin
        assert (dut_start_ready == ref_start_ready);
        assert (dut_read_valid == ref_read_valid);
        assert (dut_read_buffer == ref_read_buffer);
        assert (dut_read_beat == ref_read_beat);
        assert (dut_res_tvalid == ref_res_tvalid);
        assert (dut_res_tdata == ref_res_tdata);
        assert (dut_res_tlast == ref_res_tlast);
        assert (dut_tile_resolved == ref_tile_resolved);
        assert (dut_tile_resolved_buffer == ref_tile_resolved_buffer);
    end

    // STATE MAPPING
    // These strengthen the induction. Output equality alone is not inductive, because a stall can hold an
    // unreachable pair of queues unchanged for any number of cycles.
    wire [2:0] entry_valid = reference.entry_valid;

    always @* begin
        assert (dut.entry_valid == entry_valid);
        assert (entry_valid == 3'b000 || entry_valid == 3'b001 || entry_valid == 3'b011 || entry_valid == 3'b111);
        assert (!(reference.arrival_valid && entry_valid[2]));

        assert (dut.head == reference.entry0);
        assert (!entry_valid[1] || dut.second == reference.entry1);
        assert (!entry_valid[2] || (dut.write_slot ? dut.store0 : dut.store1) == reference.entry2);

        assert (dut.arrival_valid == reference.arrival_valid);
        assert (dut.arrival_last == reference.arrival_last);
        assert (dut.arrival_buffer == reference.arrival_buffer);
        assert (dut.active == reference.active);
        assert (dut.buffer == reference.buffer);
        assert (dut.beat == reference.beat);
    end

endmodule
