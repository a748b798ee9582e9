// Source-over blender for the coverage results of one lane row.
module blend_unit (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        result_valid,
    input  wire [26:0] result_data,

    output wire        color_read,
    output wire [3:0]  color_tag,
    input  wire [31:0] color,

    output wire        read_valid,
    output wire        read_buffer,
    output wire [7:0]  read_address,
    input  wire [63:0] read_pixel,      // one cycle after the read, clear color where unwritten

    output wire        write_valid,
    output wire        write_buffer,
    output wire [7:0]  write_address,
    output wire [63:0] write_pixel,
    output wire        write_tile_end
);

    // RESULT CAPTURE
    reg        stage1_valid;
    reg [12:0] stage1_coverage;
    reg [3:0]  stage1_tag;
    reg [9:0]  stage1_meta;             // {tile_end, buffer, address}

    always @(posedge clk) begin
        stage1_coverage <= result_data[12:0];
        stage1_tag <= result_data[24:21];
        stage1_meta <= {result_data[26:25], result_data[20:13]};
    end

    // COLOR AND COVERAGE SCALING
    // Coverage times 65535/4096, rounded, is 16 times coverage less one above one half. The 16-bit wrap
    // turns full coverage (4096) into 0xFFFF.
    wire [15:0] coverage16 = {stage1_coverage[11:0], 4'b0} - {15'b0, stage1_coverage > 13'd2048};

    assign color_read = stage1_valid;
    assign color_tag = stage1_tag;

    reg        stage2_valid;
    reg [31:0] stage2_color;
    reg [15:0] stage2_coverage;
    reg [9:0]  stage2_meta;

    always @(posedge clk) begin
        stage2_color <= color;
        stage2_coverage <= coverage16;
        stage2_meta <= stage1_meta;
    end

    // SOURCE MULTIPLY
    reg        stage3_valid;
    reg [9:0]  stage3_meta;
    reg        stage4_valid;
    reg [9:0]  stage4_meta;
    reg        stage5_valid;
    reg [9:0]  stage5_meta;
    reg [63:0] stage5_source;
    reg [63:0] stage5_destination;

    always @(posedge clk) begin
        stage3_meta <= stage2_meta;
        stage4_meta <= stage3_meta;
        stage5_meta <= stage4_meta;
        stage5_destination <= read_pixel;
    end

    genvar ch;
    generate
        for (ch = 0; ch < 4; ch = ch + 1) begin : g_source
            reg  [15:0] stage3_low;
            reg  [15:0] stage3_high;
            reg  [31:0] stage4_rounding;

            // The 16-bit color is the 8-bit one times 257, so the multiply takes the 8-bit color
            // and the factor 257 is applied in the rounding sum.
            wire [23:0] product = {8'b0, stage3_low} + {stage3_high, 8'b0};

            always @(posedge clk) begin
                stage3_low <= stage2_color[8 * ch +: 8] * stage2_coverage[7:0];
                stage3_high <= stage2_color[8 * ch +: 8] * stage2_coverage[15:8];
                stage4_rounding <= {8'b0, product} + {product, 8'b0} + 32'd32768;
            end

            // Adding the high half back into the low half turns the division by 2^16 into an exact
            // division by 65535 for every 16-bit operand pair.
            wire        carry = stage4_rounding[15:0] > ~stage4_rounding[31:16];

            always @(posedge clk) begin
                stage5_source[16 * ch +: 16] <= stage4_rounding[31:16] + {15'b0, carry};
            end
        end
    endgenerate

    // DESTINATION READ
    assign read_valid = stage3_valid;
    assign read_buffer = stage3_meta[8];
    assign read_address = stage3_meta[7:0];

    // DESTINATION MULTIPLY, ADD AND SATURATE
    wire [15:0] inverse = ~stage5_source[63:48];

    reg        stage6_valid;
    reg [9:0]  stage6_meta;
    reg [63:0] stage6_source;
    reg        stage7_valid;
    reg [9:0]  stage7_meta;
    reg [63:0] stage7_source;
    reg        stage8_valid;
    reg [9:0]  stage8_meta;
    reg [63:0] stage8_pixel;

    always @(posedge clk) begin
        stage6_meta <= stage5_meta;
        stage6_source <= stage5_source;
        stage7_meta <= stage6_meta;
        stage7_source <= stage6_source;
        stage8_meta <= stage7_meta;
    end

    generate
        for (ch = 0; ch < 4; ch = ch + 1) begin : g_destination
            reg  [23:0] stage6_low;
            reg  [23:0] stage6_high;
            reg  [31:0] stage7_rounding;

            always @(posedge clk) begin
                stage6_low <= stage5_destination[16 * ch +: 16] * inverse[7:0];
                stage6_high <= stage5_destination[16 * ch +: 16] * inverse[15:8];
                stage7_rounding <= {8'b0, stage6_low} + {stage6_high, 8'b0} + 32'd32768;
            end

            wire        carry = stage7_rounding[15:0] > ~stage7_rounding[31:16];
            wire [16:0] sum = {1'b0, stage7_source[16 * ch +: 16]} + {1'b0, stage7_rounding[31:16]} + {16'b0, carry};

            always @(posedge clk) begin
                stage8_pixel[16 * ch +: 16] <= sum[16] ? 16'hFFFF : sum[15:0];
            end
        end
    endgenerate

    // VALID PIPELINE
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage6_valid <= 1'b0;
            stage7_valid <= 1'b0;
            stage8_valid <= 1'b0;
        end else begin
            stage1_valid <= result_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage6_valid <= stage5_valid;
            stage7_valid <= stage6_valid;
            stage8_valid <= stage7_valid;
        end
    end

    // WRITE
    assign write_valid = stage8_valid;
    assign write_buffer = stage8_meta[8];
    assign write_address = stage8_meta[7:0];
    assign write_pixel = stage8_pixel;
    assign write_tile_end = stage8_meta[9];

    // PIXEL SPACING
    // There is no forwarding between the read at stage 3 and the write at the end of stage 8, so two results
    // for the same buffer and address must arrive at least 6 cycles apart.
    wire [4:0] pixel_in_flight;

    assign pixel_in_flight[0] = stage4_valid && stage4_meta[8:0] == stage3_meta[8:0];
    assign pixel_in_flight[1] = stage5_valid && stage5_meta[8:0] == stage3_meta[8:0];
    assign pixel_in_flight[2] = stage6_valid && stage6_meta[8:0] == stage3_meta[8:0];
    assign pixel_in_flight[3] = stage7_valid && stage7_meta[8:0] == stage3_meta[8:0];
    assign pixel_in_flight[4] = stage8_valid && stage8_meta[8:0] == stage3_meta[8:0];

    always @(posedge clk) begin
        if (rst_n && stage3_valid) begin
            assert (pixel_in_flight == 5'b0);
        end
    end

endmodule
