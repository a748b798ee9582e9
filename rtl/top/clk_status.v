// Compute-domain status seen by the register slave: stream error, reset level, tile count, work held.
module clk_status (
    input  wire        clk,
    input  wire        rst_n,          // synchronized
    input  wire        error_set,
    input  wire        tile_resolved,
`ifndef FANON_BASE  // release 1.5 metal revision
    input  wire        work_held,
`endif
    output reg         stream_error,
    output reg         compute_in_reset,
`ifdef FANON_BASE  // release 1.4.2 base layers
    output reg  [15:0] tile_count_gray
`else
    output reg  [15:0] tile_count_gray,
    output reg         slice_busy
`endif
);

    reg  [15:0] tile_count;
    wire [15:0] tile_count_next = tile_count + 16'd1;

    // Not reset itself, so it reads 1 for as long as the reset is applied.
    always @(posedge clk) begin
        compute_in_reset <= ~rst_n;
    end

`ifndef FANON_BASE
    // Registered twice, so that the path to the register block can be split across the die. Not reset: the
    // inputs are, so both read 0 from the third edge of the reset.
    reg work_seen;

    always @(posedge clk) begin
        work_seen <= work_held;
        slice_busy <= work_seen;
    end
`endif

`ifdef FANON_BASE
    always @(posedge clk) begin
        if (!rst_n) begin
            stream_error <= 1'b0;
            tile_count <= 16'd0;
            tile_count_gray <= 16'd0;
        end else begin
            if (error_set)
                stream_error <= 1'b1;
            if (tile_resolved) begin
                tile_count <= tile_count_next;
                tile_count_gray <= tile_count_next ^ (tile_count_next >> 1);
            end
        end
    end
`else
    // COUNT CLEAR
    // The Gray count is cleared in one step, so every bit that is 1 falls at once. It is cleared only once the
    // in-reset level has reached the register side, which returns 0 for TILES from then on: the level is launched
    // by compute_in_reset, the first stage of this shift register, and the count is cleared CLEAR_STAGES edges
    // later (the specification's section Crossings). Not reset: the stages fill with ones while the reset is
    // applied, and are cleared on its release.
    localparam CLEAR_STAGES = 8;
    reg [CLEAR_STAGES-1:1] clear_delay;
    wire count_clear = clear_delay[CLEAR_STAGES-1];

    always @(posedge clk) begin
        if (rst_n) begin
            clear_delay <= {(CLEAR_STAGES-1){1'b0}};
        end else begin
            clear_delay <= {clear_delay[CLEAR_STAGES-2:1], compute_in_reset};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_error <= 1'b0;
        end else if (error_set) begin
            stream_error <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (count_clear) begin
            tile_count <= 16'd0;
            tile_count_gray <= 16'd0;
        end else begin
            if (tile_resolved) begin
                tile_count <= tile_count_next;
                tile_count_gray <= tile_count_next ^ (tile_count_next >> 1);
            end
        end
    end
`endif

endmodule
