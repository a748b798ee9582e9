// Two-flop synchronizer with a random transport delay on each bit ahead of its capture flop, for bench runs only.
`timescale 1ns/1ps

module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] arrived;
    reg [WIDTH-1:0] capture_stage;
    reg [WIDTH-1:0] settle_stage;

    always @(posedge clk) begin
        capture_stage <= arrived;
        settle_stage <= capture_stage;
    end

    assign data_out = settle_stage;

    // DELAY DRAW
    // The crossing bound is one clk period of the design, which the bench runs get as +period_ns. The first draw
    // reads it, because the bits may change at time 0 before any other initial block of this instance has run.
    integer bound_ps = -1;
    reg [63:0] random_state;

    function automatic [63:0] name_hash(input string name);
        reg [63:0] hash;

        hash = 64'hCBF2_9CE4_8422_2325;
        for (int k = 0; k < name.len(); k++)
            hash = (hash ^ 64'(name[k])) * 64'h0000_0100_0000_01B3;
        return hash;
    endfunction

    function integer draw_ps();
        real period_ns;
        integer seed;

        if (bound_ps < 0) begin
            if (!$value$plusargs("period_ns=%f", period_ns)) begin
                $display("BENCH FAIL sync_2ff model in %m: no +period_ns for the delay bound");
                $fatal(1, "no +period_ns");
            end
            if (!$value$plusargs("seed=%d", seed))
                seed = 1;
            bound_ps = $rtoi(period_ns * 1000.0 + 0.5);
            random_state = name_hash($sformatf("%m")) ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
            if (random_state == 64'h0)
                random_state = 64'h1;
        end
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        draw_ps = random_state % (bound_ps + 1);
    endfunction

    // BIT DELAYS
    // Each change is drawn its own delay, but never arrives ahead of an earlier change of the same bit, as a wire
    // would keep them in order.
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : line
            realtime due;
            realtime delay;

            initial begin
                due = 0.0;
                arrived[bit_index] = data_in[bit_index];
                forever begin
                    @(data_in[bit_index]);
                    delay = draw_ps() / 1000.0;
                    if ($realtime + delay < due)
                        delay = due - $realtime;
                    due = $realtime + delay;
                    arrived[bit_index] <= #(delay) data_in[bit_index];
                end
            end
        end
    endgenerate

endmodule
