// Compute side of the clear-color crossing and the stream enable that waits for it.
module config_receiver (
    input  wire        clk,
    input  wire        rst_n,        // synchronized
    input  wire        hresetn,      // raw fabric reset
    input  wire        scan_en,
    input  wire        cfg_req,
    input  wire [63:0] cfg_data,
    output reg         cfg_ack,
    output reg         cfg_request,
    output reg  [63:0] clear_color,
    output reg         cfg_ready
);

    wire req_seen;
    wire fabric_running;

    sync_2ff #(
        .WIDTH(2)
    ) crossing_sync (
        .clk(clk),
        .data_in({hresetn, cfg_req}),
        .data_out({fabric_running, req_seen})
    );

    // Captures wait while the fabric reset is seen, because a request raised
    // before that reset may still be in the synchronizer.
    wire capture = req_seen & ~cfg_ack & fabric_running;

    // HANDSHAKE
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_request <= 1'b0;
            cfg_ready <= 1'b0;
        end else begin
            if (capture)
                cfg_ack <= 1'b1;
            else if (~req_seen)
                cfg_ack <= 1'b0;

            if (~fabric_running) begin
                cfg_ready <= 1'b0;
                cfg_request <= 1'b1;
            end else if (capture) begin
                cfg_ready <= 1'b1;
                cfg_request <= 1'b0;
            end else if (~cfg_ready) begin
                cfg_request <= 1'b1;
            end
        end
    end

    // CLEAR COLOR
    wire capture_clk;

    clock_gate capture_gate (
        .clk(clk),
        .enable(capture),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        clear_color <= cfg_data;
    end

endmodule
