// Double-buffered tile accumulation store with written masks, clear colors and tile-end tracking.
module accum_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         credit_take_valid,
    input  wire         credit_take_buffer,
    input  wire [63:0]  clear_color,

    input  wire         blend0_read_valid,
    input  wire         blend0_read_buffer,
    input  wire [7:0]   blend0_read_address,
    output wire [63:0]  blend0_read_pixel,
    input  wire         blend0_write_valid,
    input  wire         blend0_write_buffer,
    input  wire [7:0]   blend0_write_address,
    input  wire [63:0]  blend0_write_pixel,
    input  wire         blend0_write_tile_end,

    input  wire         blend1_read_valid,
    input  wire         blend1_read_buffer,
    input  wire [7:0]   blend1_read_address,
    output wire [63:0]  blend1_read_pixel,
    input  wire         blend1_write_valid,
    input  wire         blend1_write_buffer,
    input  wire [7:0]   blend1_write_address,
    input  wire [63:0]  blend1_write_pixel,
    input  wire         blend1_write_tile_end,

    output wire         resolve_start_valid,
    output wire         resolve_start_buffer,
    input  wire         resolve_start_ready,
    input  wire         resolve_read_valid,
    input  wire         resolve_read_buffer,
    input  wire [6:0]   resolve_read_beat,
    output wire [127:0] resolve_read_data   // one cycle after the read, pixels (x, y) and (x + 1, y)
);

    // REQUEST DECODE
    // Pixel address {y, x} maps to bank {y[1], x[0]} and word {y[3:2], y[0], x[3:1]}.
    wire [1:0] blend_read_valid = {blend1_read_valid, blend0_read_valid};
    wire [1:0] blend_read_buffer = {blend1_read_buffer, blend0_read_buffer};
    wire [7:0] blend_read_address [0:1];
    wire [1:0] blend_write_valid = {blend1_write_valid, blend0_write_valid};
    wire [1:0] blend_write_buffer = {blend1_write_buffer, blend0_write_buffer};
    wire [7:0] blend_write_address [0:1];
    wire [63:0] blend_write_pixel [0:1];

    assign blend_read_address[0] = blend0_read_address;
    assign blend_read_address[1] = blend1_read_address;
    assign blend_write_address[0] = blend0_write_address;
    assign blend_write_address[1] = blend1_write_address;
    assign blend_write_pixel[0] = blend0_write_pixel;
    assign blend_write_pixel[1] = blend1_write_pixel;

    wire [7:0] resolve_address = {resolve_read_beat, 1'b0};
    wire [5:0] resolve_word = {resolve_address[7:6], resolve_address[4], resolve_address[3:1]};

    // SRAM BANKS
    wire [63:0] bank_data [0:7];
    wire [7:0]  bank_read_blend;
    wire [7:0]  bank_read_resolve;
    wire [7:0]  bank_write;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_bank
            localparam BUFFER = i >= 4;
            localparam ROW = (i % 4) >= 2;
            localparam COLUMN = (i % 2) == 1;

            wire [5:0] read_word = {blend_read_address[ROW][7:6], blend_read_address[ROW][4], blend_read_address[ROW][3:1]};
            wire [5:0] write_word = {blend_write_address[ROW][7:6], blend_write_address[ROW][4], blend_write_address[ROW][3:1]};

            assign bank_read_blend[i] = blend_read_valid[ROW] && blend_read_buffer[ROW] == BUFFER && blend_read_address[ROW][0] == COLUMN;
            assign bank_read_resolve[i] = resolve_read_valid && resolve_read_buffer == BUFFER && resolve_address[5] == ROW;
            assign bank_write[i] = blend_write_valid[ROW] && blend_write_buffer[ROW] == BUFFER && blend_write_address[ROW][0] == COLUMN;

            accum_ram u_ram (
                .clk     (clk),
                .rd_en   (bank_read_blend[i] || bank_read_resolve[i]),
                .rd_addr (bank_read_resolve[i] ? resolve_word : read_word),
                .rd_data (bank_data[i]),
                .wr_en   (bank_write[i]),
                .wr_addr (write_word),
                .wr_data (blend_write_pixel[ROW])
            );
        end
    endgenerate

    // WRITTEN MASKS AND CLEAR COLORS
    // The masks are not reset, because a buffer is always taken, which clears its mask, before it is used.
    reg [511:0] written;                // {buffer, address}
    reg [63:0]  clear_buffer0;
    reg [63:0]  clear_buffer1;

    always @(posedge clk) begin
        if (blend0_write_valid) begin
            written[{blend0_write_buffer, blend0_write_address}] <= 1'b1;
        end
        if (blend1_write_valid) begin
            written[{blend1_write_buffer, blend1_write_address}] <= 1'b1;
        end
        if (credit_take_valid && credit_take_buffer) begin
            written[511:256] <= 256'b0;
        end
        if (credit_take_valid && !credit_take_buffer) begin
            written[255:0] <= 256'b0;
        end
    end

    wire clear0_clk;
    wire clear1_clk;

    clock_gate clear0_gate (
        .clk(clk),
        .enable(credit_take_valid && !credit_take_buffer),
        .test_enable(scan_en),
        .gated_clk(clear0_clk)
    );

    clock_gate clear1_gate (
        .clk(clk),
        .enable(credit_take_valid && credit_take_buffer),
        .test_enable(scan_en),
        .gated_clk(clear1_clk)
    );

    always @(posedge clear0_clk) begin
        clear_buffer0 <= clear_color;
    end

    always @(posedge clear1_clk) begin
        clear_buffer1 <= clear_color;
    end

    // BLEND READ RETURN
    reg [1:0] blend_return_buffer;
    reg [1:0] blend_return_column;
    reg [1:0] blend_return_written;

    always @(posedge clk) begin
        blend_return_buffer <= {blend1_read_buffer, blend0_read_buffer};
        blend_return_column <= {blend1_read_address[0], blend0_read_address[0]};
        blend_return_written[0] <= written[{blend0_read_buffer, blend0_read_address}];
        blend_return_written[1] <= written[{blend1_read_buffer, blend1_read_address}];
    end

    assign blend0_read_pixel = blend_return_written[0] ? bank_data[{blend_return_buffer[0], 1'b0, blend_return_column[0]}]
                                                      : (blend_return_buffer[0] ? clear_buffer1 : clear_buffer0);
    assign blend1_read_pixel = blend_return_written[1] ? bank_data[{blend_return_buffer[1], 1'b1, blend_return_column[1]}]
                                                      : (blend_return_buffer[1] ? clear_buffer1 : clear_buffer0);

    // RESOLVE READ RETURN
    reg       resolve_return_buffer;
    reg       resolve_return_row;
    reg [1:0] resolve_return_written;

    always @(posedge clk) begin
        resolve_return_buffer <= resolve_read_buffer;
        resolve_return_row <= resolve_address[5];
        resolve_return_written[0] <= written[{resolve_read_buffer, resolve_address}];
        resolve_return_written[1] <= written[{resolve_read_buffer, resolve_address[7:1], 1'b1}];
    end

    wire [2:0]  resolve_bank = {resolve_return_buffer, resolve_return_row, 1'b0};
    wire [63:0] resolve_clear = resolve_return_buffer ? clear_buffer1 : clear_buffer0;

    assign resolve_read_data[63:0] = resolve_return_written[0] ? bank_data[resolve_bank] : resolve_clear;
    assign resolve_read_data[127:64] = resolve_return_written[1] ? bank_data[resolve_bank | 3'd1] : resolve_clear;

    // TILE END TRACKING
    // Each row marks its part of a buffer done when its tile-end result is written. Tiles resolve in the
    // order they were taken, which alternates between the buffers.
    reg [3:0] row_done;                 // {buffer, row}
    reg       resolve_next;

    assign resolve_start_valid = resolve_next ? (row_done[3:2] == 2'b11) : (row_done[1:0] == 2'b11);
    assign resolve_start_buffer = resolve_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_done <= 4'b0000;
            resolve_next <= 1'b0;
        end else begin
            if (blend0_write_valid && blend0_write_tile_end) begin
                row_done[{blend0_write_buffer, 1'b0}] <= 1'b1;
            end
            if (blend1_write_valid && blend1_write_tile_end) begin
                row_done[{blend1_write_buffer, 1'b1}] <= 1'b1;
            end
            if (resolve_start_valid && resolve_start_ready && resolve_next) begin
                row_done[3:2] <= 2'b00;
            end
            if (resolve_start_valid && resolve_start_ready && !resolve_next) begin
                row_done[1:0] <= 2'b00;
            end
            if (resolve_start_valid && resolve_start_ready) begin
                resolve_next <= ~resolve_next;
            end
        end
    end

    // BANK CONFLICTS
    // Blender r owns banks {r, x[0]}, so a pixel of the other row would collide with the other blender.
    wire [7:0] bank_read_any [0:2];
    wire [7:0] bank_write_any [0:1];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_conflict
            wire [2:0] read_bank = {blend_read_buffer[i], blend_read_address[i][5], blend_read_address[i][0]};
            wire [2:0] write_bank = {blend_write_buffer[i], blend_write_address[i][5], blend_write_address[i][0]};

            assign bank_read_any[i] = blend_read_valid[i] ? (8'd1 << read_bank) : 8'd0;
            assign bank_write_any[i] = blend_write_valid[i] ? (8'd1 << write_bank) : 8'd0;
        end
    endgenerate

    assign bank_read_any[2] = bank_read_resolve;

    always @(posedge clk) begin
        if (rst_n) begin
            assert ((bank_read_any[0] & bank_read_any[1]) == 8'd0);
            assert ((bank_read_any[0] & bank_read_any[2]) == 8'd0);
            assert ((bank_read_any[1] & bank_read_any[2]) == 8'd0);
            assert ((bank_write_any[0] & bank_write_any[1]) == 8'd0);
            assert (!blend0_read_valid || blend0_read_address[5] == 1'b0);
            assert (!blend1_read_valid || blend1_read_address[5] == 1'b1);
            assert (!blend0_write_valid || blend0_write_address[5] == 1'b0);
            assert (!blend1_write_valid || blend1_write_address[5] == 1'b1);
        end
    end

endmodule
