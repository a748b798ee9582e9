// Top of the coverage rasterizer and blend slice.
module fanon_rast #(
`ifdef FANON_L12  // 12-lane derivative
    parameter LANES = 12
`else
    parameter LANES = 16
`endif
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         tri_tvalid,
    output wire         tri_tready,
    input  wire [255:0] tri_tdata,
    input  wire         tri_tlast,

    output wire         res_tvalid,
    input  wire         res_tready,
    output wire [127:0] res_tdata,
    output wire         res_tlast,

    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam ROW_LANES = LANES / 2;
    localparam LANE_RESET_STAGES = 3;
    localparam EAST_STAGES = 3;         // dispatcher to blend side, and back

    // RESETS
    wire core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // The lane reset is pipelined along the channel like the job bus it travels with. Its last stage is one
    // register a lane, next to the lane's pin, so that every lane sees the same sharp edge.
    reg [LANE_RESET_STAGES-2:0] lane_reset_pipe;

    always @(posedge clk) begin
        lane_reset_pipe <= {lane_reset_pipe[LANE_RESET_STAGES-3:0], core_rst_n};
    end

    wire lane_reset_shared = lane_reset_pipe[LANE_RESET_STAGES-2];

    // CONFIGURATION AND STATUS
    wire        cfg_req;
    wire [63:0] cfg_data;
    wire        cfg_ack;
    wire        cfg_request;
    wire        cfg_ready;
    wire [63:0] clear_color;
    wire        error_set;
    wire        tile_resolved;
    wire        stream_error;
    wire        compute_in_reset;
    wire [15:0] tile_count_gray;
`ifndef FANON_BASE  // release 1.5 metal revision
    wire        ingress_holding;
    wire        tiles_held;
    wire        slice_busy;
`endif

    ahb_regs u_regs (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .scan_en          (scan_en),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .cfg_req          (cfg_req),
        .cfg_data         (cfg_data),
        .cfg_ack          (cfg_ack),
        .cfg_request      (cfg_request),
        .stream_error     (stream_error),
        .compute_in_reset (compute_in_reset),
`ifdef FANON_BASE  // release 1.4.2 base layers
        .tile_count_gray  (tile_count_gray)
`else
        .tile_count_gray  (tile_count_gray),
        .slice_busy       (slice_busy)
`endif
    );

    config_receiver u_config (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .hresetn     (hresetn),
        .scan_en     (scan_en),
        .cfg_req     (cfg_req),
        .cfg_data    (cfg_data),
        .cfg_ack     (cfg_ack),
        .cfg_request (cfg_request),
        .clear_color (clear_color),
        .cfg_ready   (cfg_ready)
    );

    clk_status u_status (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .error_set        (error_set),
        .tile_resolved    (tile_resolved),
`ifndef FANON_BASE
        .work_held        (ingress_holding | tiles_held),
`endif
        .stream_error     (stream_error),
        .compute_in_reset (compute_in_reset),
`ifdef FANON_BASE
        .tile_count_gray  (tile_count_gray)
`else
        .tile_count_gray  (tile_count_gray),
        .slice_busy       (slice_busy)
`endif
    );

    // INGRESS AND DISPATCH
    wire         tri_valid;
    wire         tri_ready;
    wire [255:0] tri_beat0;
    wire [255:0] tri_beat1;
    wire         tri_last;

    tri_ingress u_ingress (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .rst_n_async (rst_n),
        .scan_en     (scan_en),
        .cfg_ready   (cfg_ready),
        .tri_tvalid  (tri_tvalid),
        .tri_tready  (tri_tready),
        .tri_tdata   (tri_tdata),
        .tri_tlast   (tri_tlast),
        .tri_valid   (tri_valid),
        .tri_ready   (tri_ready),
        .tri_beat0   (tri_beat0),
        .tri_beat1   (tri_beat1),
        .tri_last    (tri_last),
`ifdef FANON_BASE
        .error_set   (error_set)
`else
        .error_set   (error_set),
        .holding     (ingress_holding)
`endif
    );

    wire         row_vin_valid [0:1];
    wire [2:0]   row_vin_lane  [0:1];
    wire [366:0] row_vin_data  [0:1];
    wire         color_write_valid;
    wire [3:0]   color_write_tag;
    wire [31:0]  color_write_data;
    wire         credit_take_valid;
    wire         credit_take_buffer;
    wire         credit_return_valid;
    wire         credit_return_buffer;

    tile_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .tri_valid            (tri_valid),
        .tri_ready            (tri_ready),
        .tri_beat0            (tri_beat0),
        .tri_beat1            (tri_beat1),
        .tri_last             (tri_last),
        .row0_vin_valid       (row_vin_valid[0]),
        .row0_vin_lane        (row_vin_lane[0]),
        .row0_vin_data        (row_vin_data[0]),
        .row1_vin_valid       (row_vin_valid[1]),
        .row1_vin_lane        (row_vin_lane[1]),
        .row1_vin_data        (row_vin_data[1]),
        .color_write_valid    (color_write_valid),
        .color_write_tag      (color_write_tag),
        .color_write_data     (color_write_data),
        .credit_take_valid    (credit_take_valid),
        .credit_take_buffer   (credit_take_buffer),
        .credit_return_valid  (credit_return_valid),
`ifdef FANON_BASE
        .credit_return_buffer (credit_return_buffer)
`else
        .credit_return_buffer (credit_return_buffer),
        .tiles_held           (tiles_held)
`endif
    );

    // LANE ROWS
    wire        row_result_valid [0:1];
    wire [26:0] row_result_data  [0:1];

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 2; r = r + 1) begin : row
            wire         job_valid [0:ROW_LANES];
            wire [2:0]   job_lane  [0:ROW_LANES];
            wire [366:0] job_data  [0:ROW_LANES];
            wire         result_valid [0:ROW_LANES];
            wire [26:0]  result_data  [0:ROW_LANES];
            wire [1:0]   chain [0:ROW_LANES];

            assign job_valid[0] = row_vin_valid[r];
            assign job_lane[0] = row_vin_lane[r];
            assign job_data[0] = row_vin_data[r];
            assign result_valid[0] = 1'b0;
            assign result_data[0] = 27'd0;
            assign chain[0] = scan_in[2 * r +: 2];

            for (c = 0; c < ROW_LANES; c = c + 1) begin : column
                reg lane_rst_n;

                always @(posedge clk) begin
                    lane_rst_n <= lane_reset_shared;
                end

                rast_lane u_lane (
                    .clk        (clk),
                    .rst_n      (lane_rst_n),
                    .strap_row  (r == 1),
                    .strap_col  (c[2:0]),
                    .scan_en    (scan_en),
                    .scan_in    (chain[c]),
                    .scan_out   (chain[c + 1]),
                    .vin_valid  (job_valid[c]),
                    .vin_lane   (job_lane[c]),
                    .vin_data   (job_data[c]),
                    .vout_valid (job_valid[c + 1]),
                    .vout_lane  (job_lane[c + 1]),
                    .vout_data  (job_data[c + 1]),
                    .rin_valid  (result_valid[c]),
                    .rin_data   (result_data[c]),
                    .rout_valid (result_valid[c + 1]),
                    .rout_data  (result_data[c + 1])
                );
            end

            assign row_result_valid[r] = result_valid[ROW_LANES];
            assign row_result_data[r] = result_data[ROW_LANES];
            assign scan_out[2 * r +: 2] = chain[ROW_LANES];

            // The east lane's job outputs end the bus.
            wire unused_job_end = &{1'b0, job_valid[ROW_LANES], job_lane[ROW_LANES], job_data[ROW_LANES]};
        end
    endgenerate

    assign scan_out[7:4] = 4'b0000;

    wire unused_scan_in = &{1'b0, scan_in[7:4]};

    // CROSS-DIE PIPELINES
    // The color table writes, buffer takes and credit returns cross the lane rows, so each gets a few stages.
    reg [EAST_STAGES-1:0]    color_pipe_valid;
    reg [36*EAST_STAGES-1:0] color_pipe_word;      // {tag, color} a stage
    reg [EAST_STAGES-1:0]    take_pipe_valid;
    reg [EAST_STAGES-1:0]    take_pipe_buffer;
    reg [EAST_STAGES-1:0]    return_pipe_valid;
    reg [EAST_STAGES-1:0]    return_pipe_buffer;
    wire                     resolved_buffer;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            color_pipe_valid <= {EAST_STAGES{1'b0}};
            take_pipe_valid <= {EAST_STAGES{1'b0}};
            return_pipe_valid <= {EAST_STAGES{1'b0}};
        end else begin
            color_pipe_valid <= {color_pipe_valid[EAST_STAGES-2:0], color_write_valid};
            take_pipe_valid <= {take_pipe_valid[EAST_STAGES-2:0], credit_take_valid};
            return_pipe_valid <= {return_pipe_valid[EAST_STAGES-2:0], tile_resolved};
        end
    end

    always @(posedge clk) begin
        color_pipe_word <= {color_pipe_word[36*(EAST_STAGES-1)-1:0], color_write_tag, color_write_data};
        take_pipe_buffer <= {take_pipe_buffer[EAST_STAGES-2:0], credit_take_buffer};
        return_pipe_buffer <= {return_pipe_buffer[EAST_STAGES-2:0], resolved_buffer};
    end

    wire [35:0] color_pipe_last = color_pipe_word[36*EAST_STAGES-1 -: 36];

    assign credit_return_valid = return_pipe_valid[EAST_STAGES-1];
    assign credit_return_buffer = return_pipe_buffer[EAST_STAGES-1];

    // COLOR TABLE
    wire        color_read [0:1];
    wire [3:0]  color_tag  [0:1];
    wire [31:0] color      [0:1];

    color_table u_color_table (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_valid (color_pipe_valid[EAST_STAGES-1]),
        .write_tag   (color_pipe_last[35:32]),
        .write_color (color_pipe_last[31:0]),
        .read0_tag   (color_tag[0]),
        .read0_color (color[0]),
        .read1_tag   (color_tag[1]),
        .read1_color (color[1])
    );

    // BLENDERS
    wire        blend_read_valid    [0:1];
    wire        blend_read_buffer   [0:1];
    wire [7:0]  blend_read_address  [0:1];
    wire [63:0] blend_read_pixel    [0:1];
    wire        blend_write_valid   [0:1];
    wire        blend_write_buffer  [0:1];
    wire [7:0]  blend_write_address [0:1];
    wire [63:0] blend_write_pixel   [0:1];
    wire        blend_write_tile_end [0:1];

    generate
        for (r = 0; r < 2; r = r + 1) begin : blend
            blend_unit u_blend (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .result_valid   (row_result_valid[r]),
                .result_data    (row_result_data[r]),
                .color_read     (color_read[r]),
                .color_tag      (color_tag[r]),
                .color          (color[r]),
                .read_valid     (blend_read_valid[r]),
                .read_buffer    (blend_read_buffer[r]),
                .read_address   (blend_read_address[r]),
                .read_pixel     (blend_read_pixel[r]),
                .write_valid    (blend_write_valid[r]),
                .write_buffer   (blend_write_buffer[r]),
                .write_address  (blend_write_address[r]),
                .write_pixel    (blend_write_pixel[r]),
                .write_tile_end (blend_write_tile_end[r])
            );
        end
    endgenerate

    // ACCUMULATION BUFFERS
    wire         resolve_start_valid;
    wire         resolve_start_buffer;
    wire         resolve_start_ready;
    wire         resolve_read_valid;
    wire         resolve_read_buffer;
    wire [6:0]   resolve_read_beat;
    wire [127:0] resolve_read_data;

    accum_buffer u_accum (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .credit_take_valid     (take_pipe_valid[EAST_STAGES-1]),
        .credit_take_buffer    (take_pipe_buffer[EAST_STAGES-1]),
        .clear_color           (clear_color),
        .blend0_read_valid     (blend_read_valid[0]),
        .blend0_read_buffer    (blend_read_buffer[0]),
        .blend0_read_address   (blend_read_address[0]),
        .blend0_read_pixel     (blend_read_pixel[0]),
        .blend0_write_valid    (blend_write_valid[0]),
        .blend0_write_buffer   (blend_write_buffer[0]),
        .blend0_write_address  (blend_write_address[0]),
        .blend0_write_pixel    (blend_write_pixel[0]),
        .blend0_write_tile_end (blend_write_tile_end[0]),
        .blend1_read_valid     (blend_read_valid[1]),
        .blend1_read_buffer    (blend_read_buffer[1]),
        .blend1_read_address   (blend_read_address[1]),
        .blend1_read_pixel     (blend_read_pixel[1]),
        .blend1_write_valid    (blend_write_valid[1]),
        .blend1_write_buffer   (blend_write_buffer[1]),
        .blend1_write_address  (blend_write_address[1]),
        .blend1_write_pixel    (blend_write_pixel[1]),
        .blend1_write_tile_end (blend_write_tile_end[1]),
        .resolve_start_valid   (resolve_start_valid),
        .resolve_start_buffer  (resolve_start_buffer),
        .resolve_start_ready   (resolve_start_ready),
        .resolve_read_valid    (resolve_read_valid),
        .resolve_read_buffer   (resolve_read_buffer),
        .resolve_read_beat     (resolve_read_beat),
        .resolve_read_data     (resolve_read_data)
    );

    // RESOLVE STREAM
    wire resolve_valid;

    resolve_unit u_resolve (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .start_valid          (resolve_start_valid),
        .start_buffer         (resolve_start_buffer),
        .start_ready          (resolve_start_ready),
        .read_valid           (resolve_read_valid),
        .read_buffer          (resolve_read_buffer),
        .read_beat            (resolve_read_beat),
        .read_data            (resolve_read_data),
        .res_tvalid           (resolve_valid),
        .res_tready           (res_tready),
        .res_tdata            (res_tdata),
        .res_tlast            (res_tlast),
        .tile_resolved        (tile_resolved),
`ifdef FANON_BASE
        .tile_resolved_buffer (resolved_buffer)
`else
        .tile_resolved_buffer (resolved_buffer),
        .port_open            (rst_n)
`endif
    );

    // Held low straight from the port so that no beat is offered while the compute reset is asserted.
    assign res_tvalid = resolve_valid && rst_n;

    // TAG REUSE CHECK
    // Tags are reused without tracking, which is safe only while every job reaches the color table read
    // within 121 cycles of its issue: a tag comes back at least 128 cycles after its triangle's last window
    // starts, and a job can issue in cycle 7 of a window. With fewer than 8 lanes a row, set-up and buffer
    // credits keep it at least 176 cycles after the last job. One job a row at a time is followed to check
    // that.
    generate
        for (r = 0; r < 2; r = r + 1) begin : tag_check
            reg [7:0] in_flight;
            reg       tracking;
            reg [7:0] ahead;
            reg [7:0] age;

            wire issue = row_vin_valid[r];
            wire read = color_read[r];

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    in_flight <= 8'd0;
                    tracking <= 1'b0;
                end else begin
                    in_flight <= in_flight + {7'd0, issue} - {7'd0, read};
                    if (tracking) begin
                        if (read && ahead == 8'd0) begin
                            tracking <= 1'b0;
                        end
                    end else if (issue) begin
                        tracking <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (tracking) begin
                    if (read) begin
                        ahead <= ahead - 8'd1;
                    end
                    if (!age[7]) begin
                        age <= age + 8'd1;
                    end
                end else begin
                    ahead <= in_flight - {7'd0, read};
                    age <= 8'd1;
                end
            end

            always @(posedge clk) begin
                if (core_rst_n && tracking && read && ahead == 8'd0) begin
                    assert (age < 8'd121);
                end
            end
        end
    endgenerate

    // LANE SPACING CHECK
    // A lane takes at most one job in 8 cycles, also when a triangle continues a window.
    generate
        for (r = 0; r < 2; r = r + 1) begin : spacing_check
            for (c = 0; c < ROW_LANES; c = c + 1) begin : lane
                reg [3:0] since;

                wire issue = row_vin_valid[r] && row_vin_lane[r] == c;

                always @(posedge clk) begin
                    if (!core_rst_n) begin
                        since <= 4'd8;
                    end else if (issue) begin
                        since <= 4'd1;
                    end else if (since < 4'd8) begin
                        since <= since + 4'd1;
                    end
                end

                always @(posedge clk) begin
                    if (core_rst_n && issue) begin
                        assert (since >= 4'd8);
                    end
                end
            end
        end
    endgenerate

endmodule
