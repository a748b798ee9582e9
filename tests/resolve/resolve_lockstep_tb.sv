`timescale 1ns/1ps

module resolve_lockstep_tb;

    localparam longint PRINT_LIMIT = 10;

    localparam int READY_ALWAYS = 0;
    localparam int READY_MOSTLY = 1;
    localparam int READY_HALF = 2;
    localparam int READY_RARELY = 3;
    localparam int READY_STALL = 4;
    localparam int READY_RUNS = 5;

    // PORTS
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         start_valid = 1'b0;
    logic         start_buffer = 1'b0;
    logic [127:0] read_data = '0;
    logic         res_tready = 1'b0;
    logic         port_open = 1'b1;

    wire          ref_start_ready, dut_start_ready;
    wire          ref_read_valid, dut_read_valid;
    wire          ref_read_buffer, dut_read_buffer;
    wire [6:0]    ref_read_beat, dut_read_beat;
    wire          ref_res_tvalid, dut_res_tvalid;
    wire [127:0]  ref_res_tdata, dut_res_tdata;
    wire          ref_res_tlast, dut_res_tlast;
    wire          ref_tile_resolved, dut_tile_resolved;
    wire          ref_tile_resolved_buffer, dut_tile_resolved_buffer;

    // REFERENCE AND DESIGN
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

    wire [141:0] expected = {ref_start_ready, ref_read_valid, ref_read_buffer, ref_read_beat, ref_res_tvalid,
                             ref_res_tdata, ref_res_tlast, ref_tile_resolved, ref_tile_resolved_buffer};
    wire [141:0] actual = {dut_start_ready, dut_read_valid, dut_read_buffer, dut_read_beat, dut_res_tvalid,
                           dut_res_tdata, dut_res_tlast, dut_tile_resolved, dut_tile_resolved_buffer};

    // RANDOM NUMBERS
    // A generator of its own (xorshift64) gives the same stimulus in every simulator for one seed.
    logic [63:0] random_state;

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int below(int limit);
        logic [63:0] value;
        value = next_random();
        return int'(value[63:32] % 32'(limit));
    endfunction

    // CLOCK
    always #0.5 clk = !clk;

    // STIMULUS AND COMPARISON
    // Inputs change at the falling edge. Every output of both units comes from registers, so the outputs are
    // compared at the same edge, before the inputs change.
    longint cycles = 2000000;
    longint seed = 1;
    longint cycle;
    longint mismatches = 0;
    longint first_mismatch = -1;

    int ready_mode;
    int ready_left = 0;
    int run_left = 0;
    int start_percent;
    int phase_left = 0;
    int reset_left = 0;

    longint occupancy_cycles [4] = '{0, 0, 0, 0};
    longint pops_from_three = 0;
    longint pops_with_arrival = 0;
    longint tiles = 0;
    longint resets = 0;
    longint resets_in_tile = 0;
    longint mode_cycles [6] = '{0, 0, 0, 0, 0, 0};

    task automatic report_mismatch();
        $display("cycle %0d: mismatch", cycle);
        $display("  start_ready %b/%b read_valid %b/%b read_buffer %b/%b read_beat %0d/%0d",
                 ref_start_ready, dut_start_ready, ref_read_valid, dut_read_valid,
                 ref_read_buffer, dut_read_buffer, ref_read_beat, dut_read_beat);
        $display("  res_tvalid %b/%b res_tlast %b/%b tile_resolved %b/%b tile_resolved_buffer %b/%b",
                 ref_res_tvalid, dut_res_tvalid, ref_res_tlast, dut_res_tlast,
                 ref_tile_resolved, dut_tile_resolved, ref_tile_resolved_buffer, dut_tile_resolved_buffer);
        $display("  res_tdata %h", ref_res_tdata);
        $display("            %h", dut_res_tdata);
    endtask

    task automatic count_coverage();
        int queued;
        queued = reference.entry_valid[2] ? 3 : reference.entry_valid[1] ? 2 : reference.entry_valid[0] ? 1 : 0;
        occupancy_cycles[queued]++;
        if (rst_n && res_tready && queued == 3) begin
            pops_from_three++;
        end
        if (rst_n && res_tready && queued == 2 && reference.arrival_valid) begin
            pops_with_arrival++;
        end
        if (ref_tile_resolved === 1'b1) begin
            tiles++;
        end
        mode_cycles[ready_mode]++;
    endtask

    task automatic drive_ready();
        if (ready_left == 0) begin
            ready_mode = below(6);
            ready_left = 200 + below(ready_mode == READY_STALL ? 3000 : 6000);
            run_left = 0;
        end
        ready_left--;

        case (ready_mode)
            READY_ALWAYS: res_tready = 1'b1;
            READY_MOSTLY: res_tready = below(10) != 0;
            READY_HALF:   res_tready = below(2) != 0;
            READY_RARELY: res_tready = below(10) == 0;
            READY_STALL:  res_tready = 1'b0;
            default: begin
                if (run_left == 0) begin
                    res_tready = !res_tready;
                    run_left = 1 + below(res_tready ? 8 : 64);
                end
                run_left--;
            end
        endcase
    endtask

    task automatic drive_start();
        if (phase_left == 0) begin
            start_percent = below(3) == 0 ? 1 : 60;
            phase_left = 1000 + below(20000);
        end
        phase_left--;
        start_valid = below(100) < start_percent;
        start_buffer = below(2) != 0;
    endtask

    // Reset pulses of one to four cycles, about one in 20,000 cycles, also in the middle of a tile
    task automatic drive_reset();
        if (reset_left > 0) begin
            reset_left--;
            rst_n = reset_left == 0;
        end else if (cycle > 8 && below(20000) == 0) begin
            reset_left = 1 + below(4);
            rst_n = 1'b0;
            resets++;
            if (reference.active) begin
                resets_in_tile++;
            end
        end
    endtask

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        ready_mode = READY_ALWAYS;
        reset_left = 4;

        for (cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (actual !== expected) begin
                mismatches++;
                if (first_mismatch < 0) begin
                    first_mismatch = cycle;
                end
                if (mismatches <= PRINT_LIMIT) begin
                    report_mismatch();
                end
            end

            drive_reset();
            drive_ready();
            drive_start();
            port_open = rst_n && below(32) != 0;
            read_data = {next_random(), next_random()};
            count_coverage();
        end

        $display("seed %0d, %0d cycles, %0d reset pulses (%0d during a tile), %0d tiles resolved",
                 seed, cycles, resets, resets_in_tile, tiles);
        $display("cycles with 0, 1, 2, 3 entries queued: %0d %0d %0d %0d",
                 occupancy_cycles[0], occupancy_cycles[1], occupancy_cycles[2], occupancy_cycles[3]);
        $display("pops with three queued: %0d, pops with two queued and an arrival: %0d",
                 pops_from_three, pops_with_arrival);
        $display("cycles by res_tready mode (always, 90%%, 50%%, 10%%, stall, runs): %0d %0d %0d %0d %0d %0d",
                 mode_cycles[0], mode_cycles[1], mode_cycles[2], mode_cycles[3], mode_cycles[4], mode_cycles[5]);

        if (mismatches != 0) begin
            $display("LOCKSTEP FAIL: %0d cycles differ, the first at cycle %0d", mismatches, first_mismatch);
            $fatal(1);
        end else if (pops_from_three == 0 || pops_with_arrival == 0 || tiles == 0 || resets_in_tile == 0) begin
            $display("LOCKSTEP FAIL: the stimulus missed a case that it is meant to cover");
            $fatal(1);
        end
        $display("LOCKSTEP PASS: every output equal in all %0d cycles", cycles);
        $finish;
    end

endmodule
