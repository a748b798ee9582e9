// AHB-Lite register slave and the fabric side of the clear-color crossing.
module ahb_regs (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        scan_en,

    input  wire        ahb_hsel,
    input  wire [31:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    output reg         cfg_req,
    output reg  [63:0] cfg_data,
    input  wire        cfg_ack,
    input  wire        cfg_request,

    input  wire        stream_error,
    input  wire        compute_in_reset,
`ifdef FANON_BASE  // release 1.4.2 base layers
    input  wire [15:0] tile_count_gray
`else
    input  wire [15:0] tile_count_gray,
    input  wire        slice_busy
`endif
);

    localparam [2:0] ADDR_ID = 3'd0;
    localparam [2:0] ADDR_CLEAR_RG = 3'd1;
    localparam [2:0] ADDR_CLEAR_BA = 3'd2;
    localparam [2:0] ADDR_STATUS = 3'd3;
    localparam [2:0] ADDR_TILES = 3'd4;

    // {part code, base layer revision, metal revision}
`ifdef FANON_L12  // 12-lane part "FL"
    localparam [31:0] ID_VALUE = 32'h464C_0100;
`elsif FANON_BASE
    localparam [31:0] ID_VALUE = 32'h4652_0100;
`elsif FANON_GRADE_1200  // the grade's base-layer layout of release 1.6.3
    localparam [31:0] ID_VALUE = 32'h4652_0300;
`else
    localparam [31:0] ID_VALUE = 32'h4652_0102;
`endif

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    wire unused_address = &{1'b0, ahb_haddr[31:5], ahb_htrans[0]};

    // ADDRESS PHASE
    reg       data_write;
    reg [2:0] data_index;
    reg [3:0] data_lanes;

    wire access = ahb_hsel & ahb_htrans[1] & ahb_hready;

    reg [3:0] address_lanes;

    always @(*) begin
        case (ahb_hsize)
            3'd0:
                address_lanes = 4'b0001 << ahb_haddr[1:0];
            3'd1:
                address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default:
                address_lanes = 4'b1111;
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            data_write <= 1'b0;
            data_index <= 3'd0;
            data_lanes <= 4'd0;
        end else if (ahb_hready) begin
            data_write <= access & ahb_hwrite;
            data_index <= access ? ahb_haddr[4:2] : 3'd0;
            data_lanes <= address_lanes;
        end
    end

    // DATA PHASE WRITES
    reg [31:0] clear_rg;
    reg [31:0] clear_ba;
    reg [31:0] committed_rg;

    wire [31:0] write_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};
    wire        write_rg = data_write & (data_index == ADDR_CLEAR_RG);
    wire        commit = data_write & (data_index == ADDR_CLEAR_BA);

    always @(posedge hclk) begin
        if (!hresetn) begin
            clear_rg <= 32'd0;
            clear_ba <= 32'd0;
            committed_rg <= 32'd0;
        end else begin
            if (write_rg)
                clear_rg <= (clear_rg & ~write_mask) | (ahb_hwdata & write_mask);
            if (commit) begin
                clear_ba <= (clear_ba & ~write_mask) | (ahb_hwdata & write_mask);
                committed_rg <= clear_rg;
            end
        end
    end

    // CLEAR COLOR HANDSHAKE
    wire ack_seen;
    wire request_seen;

    sync_2ff #(
        .WIDTH(2)
    ) handshake_sync (
        .clk(hclk),
        .data_in({cfg_request, cfg_ack}),
        .data_out({request_seen, ack_seen})
    );

    reg  commit_waiting;
    wire transfer_start = ~cfg_req & ~ack_seen & (commit_waiting | request_seen);

    always @(posedge hclk) begin
        if (!hresetn) begin
            cfg_req <= 1'b0;
            commit_waiting <= 1'b0;
        end else begin
            if (transfer_start)
                cfg_req <= 1'b1;
            else if (ack_seen)
                cfg_req <= 1'b0;
            commit_waiting <= (commit_waiting & ~transfer_start) | commit;
        end
    end

    // Held through hresetn, so a capture still in progress on the clk side sees stable data.
    wire transfer_clk;

    clock_gate transfer_gate (
        .clk(hclk),
        .enable(transfer_start),
        .test_enable(scan_en),
        .gated_clk(transfer_clk)
    );

    always @(posedge transfer_clk) begin
        cfg_data <= {clear_ba, committed_rg};
    end

    // STATUS FROM CLK DOMAIN
    wire        error_seen;
    wire        in_reset_seen;
    wire [15:0] tiles_gray_seen;

    sync_2ff #(
        .WIDTH(18)
    ) status_sync (
        .clk(hclk),
        .data_in({compute_in_reset, stream_error, tile_count_gray}),
        .data_out({in_reset_seen, error_seen, tiles_gray_seen})
    );

`ifndef FANON_BASE
    wire busy_seen;

    sync_2ff #(
        .WIDTH(1)
    ) idle_sync (
        .clk(hclk),
        .data_in(slice_busy),
        .data_out(busy_seen)
    );
`endif

    reg [15:0] tiles_binary;
    reg [15:0] tiles_decoded;
    integer    i;

    always @(*) begin
        tiles_decoded[15] = tiles_gray_seen[15];
        for (i = 14; i >= 0; i = i - 1)
            tiles_decoded[i] = tiles_decoded[i+1] ^ tiles_gray_seen[i];
    end

    always @(posedge hclk) begin
        tiles_binary <= tiles_decoded;
    end

    // READ DATA
    always @(*) begin
        case (data_index)
            ADDR_ID:
                ahb_hrdata = ID_VALUE;
            ADDR_CLEAR_RG:
                ahb_hrdata = clear_rg;
            ADDR_CLEAR_BA:
                ahb_hrdata = clear_ba;
            ADDR_STATUS:
`ifdef FANON_BASE
                ahb_hrdata = {29'd0, commit_waiting | cfg_req, in_reset_seen, error_seen};
`else
                ahb_hrdata = {28'd0, ~busy_seen, commit_waiting | cfg_req, in_reset_seen, error_seen};
`endif
            ADDR_TILES:
`ifdef FANON_BASE
                ahb_hrdata = {16'd0, tiles_binary};
`else
                // 0 while the compute side is seen in reset, since its count is then cleared in one step.
                ahb_hrdata = in_reset_seen ? 32'd0 : {16'd0, tiles_binary};
`endif
            default:
                ahb_hrdata = 32'd0;
        endcase
    end

endmodule
