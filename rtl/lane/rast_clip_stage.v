// One Sutherland-Hodgman clip of the pixel polygon against an axis-parallel pixel boundary.
module rast_clip_stage #(
    parameter AXIS = 0,               // 0 clips against x = BOUNDARY, 1 against y = BOUNDARY
    parameter BOUNDARY = 0,
    parameter KEEP_ABOVE = 1,         // 1 keeps coordinate >= BOUNDARY, 0 keeps <= BOUNDARY
    parameter FRAME = 8,              // input slots, one pair per cycle
    parameter IN_X_BITS = 24,
    parameter IN_Y_BITS = 24,
    parameter SLOTS = 8,              // output slots per bank
    parameter OUT_X_BITS = 24,
    parameter OUT_Y_BITS = 24,
    parameter CARRY_BITS = 14,
    parameter TABLE_REGISTER = 1,     // 0 when the source holds table_in through the whole frame
    parameter OUT_TABLE = 0,          // 0 whole table, 1 carry and anchors, 2 carry only
    parameter IN_VERTEX_BITS = IN_X_BITS + IN_Y_BITS + 2,
    parameter OUT_VERTEX_BITS = OUT_X_BITS + OUT_Y_BITS + 2,
    parameter TABLE_BITS = CARRY_BITS + 3 * 34 + 3 * 48,
    parameter OUT_TABLE_BITS = CARRY_BITS + ((OUT_TABLE == 0) ? 3 * 34 : 0) + ((OUT_TABLE < 2) ? 3 * 48 : 0)
) (
    input  wire                                 clk,
    input  wire                                 rst_n,
    input  wire                                 scan_en,

    input  wire                                 arm,
    input  wire [3:0]                           in_count,
    input  wire                                 in_bank,
    input  wire [2*FRAME*IN_VERTEX_BITS-1:0]    in_vertices,
    input  wire [TABLE_BITS-1:0]                table_in,

    output wire                                 out_arm,
    output wire [3:0]                           out_count,
    output wire                                 out_bank,
    output wire [2*SLOTS*OUT_VERTEX_BITS-1:0]   out_vertices,
    output wire [OUT_TABLE_BITS-1:0]            table_out
);

    localparam [1:0] CLIP_LINE = 2'd3;
    localparam [31:0] FRAME_END = FRAME - 1;
    localparam [2:0] LAST_PAIR = FRAME_END[2:0];
    localparam [3:0] SLOT_COUNT = SLOTS;
    localparam signed [23:0] BOUNDARY_COORDINATE = BOUNDARY;
    localparam SLOPES_LOW = 3 * 48;
    localparam CARRY_LOW = SLOPES_LOW + 3 * 34;
    localparam CLIP_OFFSET = AXIS * 24;       // clipped coordinate within an anchor
    localparam OTHER_OFFSET = 24 - AXIS * 24;
    localparam CROSS_BITS = AXIS ? OUT_X_BITS : OUT_Y_BITS;

    // The next stage samples table_out FRAME + 2 cycles after the frame start,
    // and a new job may reload the table 8 cycles after it, so long frames
    // pass on a copy taken at the last pair.
    localparam HOLD_TABLE = (FRAME > 5) ? 1 : 0;

    // FRAME CONTROL
    reg        active;
    reg [2:0]  pair;
    reg [3:0]  input_count;
    reg        read_bank;
    reg        write_bank;
    reg [3:0]  emitted;           // output vertices so far in this frame

    wire last_pair = active && (pair == LAST_PAIR);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            pair <= 3'd0;
            write_bank <= 1'b0;
        end else if (arm) begin
            active <= 1'b1;
            pair <= 3'd0;
            write_bank <= ~write_bank;
        end else if (active) begin
            pair <= pair + 3'd1;
            if (last_pair) begin
                active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (arm) begin
            input_count <= in_count;
            read_bank <= in_bank;
        end
    end

    // EDGE TABLE
    wire [TABLE_BITS-1:0]     table_now;
    wire [OUT_TABLE_BITS-1:0] table_next;

    generate
        if (TABLE_REGISTER != 0) begin : g_table
            reg [TABLE_BITS-1:0] table_held;
            wire                 table_clk;

            clock_gate table_gate (
                .clk(clk),
                .enable(arm),
                .test_enable(scan_en),
                .gated_clk(table_clk)
            );

            always @(posedge table_clk) begin
                table_held <= table_in;
            end

            assign table_now = table_held;
        end else begin : g_table_direct
            assign table_now = table_in;
        end

        if (OUT_TABLE == 0) begin : g_next_whole
            assign table_next = table_now;
        end else if (OUT_TABLE == 1) begin : g_next_anchors
            assign table_next = {table_now[TABLE_BITS-1:CARRY_LOW], table_now[SLOPES_LOW-1:0]};
        end else begin : g_next_carry
            assign table_next = table_now[TABLE_BITS-1:CARRY_LOW];
        end

        if (HOLD_TABLE != 0) begin : g_pass
            reg [OUT_TABLE_BITS-1:0] table_pass;
            wire                     pass_clk;

            clock_gate pass_gate (
                .clk(clk),
                .enable(last_pair),
                .test_enable(scan_en),
                .gated_clk(pass_clk)
            );

            always @(posedge pass_clk) begin
                table_pass <= table_next;
            end

            assign table_out = table_pass;
        end else begin : g_pass_direct
            assign table_out = table_next;
        end
    endgenerate

    // INPUT SLOTS
    // Each bank is padded to eight slots so {bank, pair} indexes the read directly.
    wire [23:0] slot_x [0:15];
    wire [23:0] slot_y [0:15];
    wire [1:0]  slot_line [0:15];

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_in_bank
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_in_slot
                if (slot < FRAME) begin : g_used
                    wire [IN_VERTEX_BITS-1:0] stored = in_vertices[(bank*FRAME + slot)*IN_VERTEX_BITS +: IN_VERTEX_BITS];

                    // Narrow slots hold coordinates already inside [0, 256].
                    if (IN_X_BITS == 24) begin : g_x_full
                        assign slot_x[bank*8 + slot] = stored[23:0];
                    end else begin : g_x_narrow
                        assign slot_x[bank*8 + slot] = {{(24 - IN_X_BITS){1'b0}}, stored[IN_X_BITS-1:0]};
                    end

                    if (IN_Y_BITS == 24) begin : g_y_full
                        assign slot_y[bank*8 + slot] = stored[IN_X_BITS +: 24];
                    end else begin : g_y_narrow
                        assign slot_y[bank*8 + slot] = {{(24 - IN_Y_BITS){1'b0}}, stored[IN_X_BITS +: IN_Y_BITS]};
                    end

                    assign slot_line[bank*8 + slot] = stored[IN_VERTEX_BITS-1 -: 2];
                end else begin : g_pad
                    assign slot_x[bank*8 + slot] = 24'd0;
                    assign slot_y[bank*8 + slot] = 24'd0;
                    assign slot_line[bank*8 + slot] = 2'd0;
                end
            end
        end
    endgenerate

    // PAIR SELECT
    wire [3:0] pair_next = {1'b0, pair} + 4'd1;
    wire [2:0] q_index = (pair_next >= input_count) ? 3'd0 : pair_next[2:0];
    wire [3:0] p_slot = {read_bank, pair};
    wire [3:0] q_slot = {read_bank, q_index};

    wire [23:0] p_x = slot_x[p_slot];
    wire [23:0] p_y = slot_y[p_slot];
    wire [1:0]  p_line = slot_line[p_slot];
    wire [23:0] q_x = slot_x[q_slot];
    wire [23:0] q_y = slot_y[q_slot];

    wire [23:0] p_clip = AXIS ? p_y : p_x;
    wire [23:0] p_other = AXIS ? p_x : p_y;
    wire [23:0] q_clip = AXIS ? q_y : q_x;
    wire [23:0] q_other = AXIS ? q_x : q_y;

    wire p_in = KEEP_ABOVE ? ($signed(p_clip) >= BOUNDARY_COORDINATE) : ($signed(p_clip) <= BOUNDARY_COORDINATE);
    wire q_in = KEEP_ABOVE ? ($signed(q_clip) >= BOUNDARY_COORDINATE) : ($signed(q_clip) <= BOUNDARY_COORDINATE);

    wire pair_valid = active && ({1'b0, pair} < input_count);
    wire emit_p = pair_valid && p_in;
    wire emit_i = pair_valid && (p_in != q_in);

    // OUTPUT INDEX
    wire [3:0] emitted_before = (pair == 3'd0) ? 4'd0 : emitted;
    wire [3:0] index_i_wide = emitted_before + {3'd0, emit_p};
    wire [3:0] emitted_sum = index_i_wide + {3'd0, emit_i};
    wire [3:0] emitted_after = (emitted_sum > SLOT_COUNT) ? SLOT_COUNT : emitted_sum;
    wire write_p = emit_p && (emitted_before < SLOT_COUNT);
    wire write_i = emit_i && (index_i_wide < SLOT_COUNT);

    always @(posedge clk) begin
        if (!rst_n) begin
            emitted <= 4'd0;
        end else if (active) begin
            emitted <= emitted_after;
        end
    end

    // ANCHOR AND SLOPE
    reg [23:0] anchor_clip;
    reg [23:0] anchor_other;
    reg [33:0] slope;

    always @(*) begin
        case (p_line)
            2'd0: begin
                anchor_clip = table_now[0*48 + CLIP_OFFSET +: 24];
                anchor_other = table_now[0*48 + OTHER_OFFSET +: 24];
                slope = table_now[SLOPES_LOW + 0*34 +: 34];
            end
            2'd1: begin
                anchor_clip = table_now[1*48 + CLIP_OFFSET +: 24];
                anchor_other = table_now[1*48 + OTHER_OFFSET +: 24];
                slope = table_now[SLOPES_LOW + 1*34 +: 34];
            end
            2'd2: begin
                anchor_clip = table_now[2*48 + CLIP_OFFSET +: 24];
                anchor_other = table_now[2*48 + OTHER_OFFSET +: 24];
                slope = table_now[SLOPES_LOW + 2*34 +: 34];
            end
            default: begin
                // A clip-made segment is axis-parallel, so the crossing keeps P.
                anchor_clip = BOUNDARY_COORDINATE;
                anchor_other = p_other;
                slope = 34'd0;
            end
        endcase
    end

    wire signed [24:0] distance = $signed({BOUNDARY_COORDINATE[23], BOUNDARY_COORDINATE}) - $signed({anchor_clip[23], anchor_clip});

    // S0 REGISTER
    wire [OUT_VERTEX_BITS-1:0] vertex_p = {p_line, p_y[OUT_Y_BITS-1:0], p_x[OUT_X_BITS-1:0]};

    reg                       s0_valid;
    reg                       s0_last;
    reg                       s0_bank;
    reg                       s0_write_p;
    reg                       s0_write_i;
    reg [2:0]                 s0_index_p;
    reg [2:0]                 s0_index_i;
    reg [3:0]                 s0_count;
    reg [1:0]                 s0_i_line;
    reg [OUT_VERTEX_BITS-1:0] s0_vertex_p;
    reg [23:0]                s0_p_other;
    reg [23:0]                s0_q_other;
    reg [23:0]                s0_anchor;
    reg signed [24:0]         s0_distance;
    reg [33:0]                s0_slope;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
        end else begin
            s0_valid <= active;
        end
    end

    always @(posedge clk) begin
        s0_last <= last_pair;
        s0_bank <= write_bank;
        s0_write_p <= write_p;
        s0_write_i <= write_i;
        s0_index_p <= emitted_before[2:0];
        s0_index_i <= index_i_wide[2:0];
        s0_count <= emitted_after;
        s0_i_line <= p_in ? CLIP_LINE : p_line;
        s0_vertex_p <= vertex_p;
        s0_p_other <= p_other;
        s0_q_other <= q_other;
        s0_anchor <= anchor_other;
        s0_distance <= distance;
        s0_slope <= slope;
    end

    // S1 LOW PRODUCT AND BOUNDS
    // The low 17 slope bits form an unsigned digit; the rounding constant is added here.
    wire signed [42:0] low_product = s0_distance * $signed({1'b0, s0_slope[16:0]});
    wire signed [42:0] low_rounded = low_product + 43'sd32768;
    wire               unused_low_bits = ^{low_rounded[42], low_rounded[15:0]};

    wire signed [24:0] p_relative = $signed({s0_p_other[23], s0_p_other}) - $signed({s0_anchor[23], s0_anchor});
    wire signed [24:0] q_relative = $signed({s0_q_other[23], s0_q_other}) - $signed({s0_anchor[23], s0_anchor});
    wire               p_lower = $signed(s0_p_other) <= $signed(s0_q_other);

    reg                       s1_valid;
    reg                       s1_last;
    reg                       s1_bank;
    reg                       s1_write_p;
    reg                       s1_write_i;
    reg [2:0]                 s1_index_p;
    reg [2:0]                 s1_index_i;
    reg [3:0]                 s1_count;
    reg [1:0]                 s1_i_line;
    reg [OUT_VERTEX_BITS-1:0] s1_vertex_p;
    reg [CROSS_BITS-1:0]      s1_anchor;
    reg signed [24:0]         s1_lower;
    reg signed [24:0]         s1_upper;
    reg signed [25:0]         s1_low_part;
    reg signed [24:0]         s1_distance;
    reg signed [16:0]         s1_slope_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
        end
    end

    always @(posedge clk) begin
        s1_last <= s0_last;
        s1_bank <= s0_bank;
        s1_write_p <= s0_write_p;
        s1_write_i <= s0_write_i;
        s1_index_p <= s0_index_p;
        s1_index_i <= s0_index_i;
        s1_count <= s0_count;
        s1_i_line <= s0_i_line;
        s1_vertex_p <= s0_vertex_p;
        s1_anchor <= s0_anchor[CROSS_BITS-1:0];
        s1_lower <= p_lower ? p_relative : q_relative;
        s1_upper <= p_lower ? q_relative : p_relative;
        s1_low_part <= low_rounded[41:16];
        s1_distance <= s0_distance;
        s1_slope_high <= s0_slope[33:17];
    end

    // S2 HIGH PRODUCT
    wire signed [43:0] high_product = s1_distance * s1_slope_high;
    wire signed [43:0] low_wide = {{18{s1_low_part[25]}}, s1_low_part};
    wire signed [43:0] offset = (high_product <<< 1) + low_wide;

    reg                       s2_valid;
    reg                       s2_last;
    reg                       s2_bank;
    reg                       s2_write_p;
    reg                       s2_write_i;
    reg [2:0]                 s2_index_p;
    reg [2:0]                 s2_index_i;
    reg [3:0]                 s2_count;
    reg [1:0]                 s2_i_line;
    reg [OUT_VERTEX_BITS-1:0] s2_vertex_p;
    reg [CROSS_BITS-1:0]      s2_anchor;
    reg signed [24:0]         s2_lower;
    reg signed [24:0]         s2_upper;
    reg [CROSS_BITS-1:0]      s2_low_coordinate;
    reg [CROSS_BITS-1:0]      s2_high_coordinate;
    reg signed [43:0]         s2_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s2_last <= s1_last;
        s2_bank <= s1_bank;
        s2_write_p <= s1_write_p;
        s2_write_i <= s1_write_i;
        s2_index_p <= s1_index_p;
        s2_index_i <= s1_index_i;
        s2_count <= s1_count;
        s2_i_line <= s1_i_line;
        s2_vertex_p <= s1_vertex_p;
        s2_anchor <= s1_anchor;
        s2_lower <= s1_lower;
        s2_upper <= s1_upper;
        s2_low_coordinate <= s1_anchor + s1_lower[CROSS_BITS-1:0];
        s2_high_coordinate <= s1_anchor + s1_upper[CROSS_BITS-1:0];
        s2_offset <= offset;
    end

    // S3 CLAMP AND WRITE
    // The offset is compared against the bounds taken relative to the anchor,
    // so the compare and the add run side by side. A result inside the bounds
    // lies between two stored coordinates, so its low bits are exact.
    wire signed [43:0] lower_wide = {{19{s2_lower[24]}}, s2_lower};
    wire signed [43:0] upper_wide = {{19{s2_upper[24]}}, s2_upper};
    wire below = s2_offset < lower_wide;
    wire above = s2_offset > upper_wide;

    wire [CROSS_BITS-1:0] crossing_free = s2_anchor + s2_offset[CROSS_BITS-1:0];
    wire [CROSS_BITS-1:0] crossing = below ? s2_low_coordinate : (above ? s2_high_coordinate : crossing_free);

    wire [OUT_VERTEX_BITS-1:0] vertex_i;

    generate
        if (AXIS == 0) begin : g_cross_y
            assign vertex_i = {s2_i_line, crossing, BOUNDARY_COORDINATE[OUT_X_BITS-1:0]};
        end else begin : g_cross_x
            assign vertex_i = {s2_i_line, BOUNDARY_COORDINATE[OUT_Y_BITS-1:0], crossing};
        end
    endgenerate

    assign out_arm = s2_valid && s2_last;
    assign out_count = s2_count;
    assign out_bank = s2_bank;

    // OUTPUT BANKS
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire bank_write = s2_valid && (s2_write_p || s2_write_i) && ((bank == 0) ? !s2_bank : s2_bank);
            wire bank_clk;

            clock_gate bank_gate (
                .clk(clk),
                .enable(bank_write),
                .test_enable(scan_en),
                .gated_clk(bank_clk)
            );

            for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_out_slot
                reg [OUT_VERTEX_BITS-1:0] vertex;

                always @(posedge bank_clk) begin
                    if (s2_write_p && s2_index_p == slot) begin
                        vertex <= s2_vertex_p;
                    end else if (s2_write_i && s2_index_i == slot) begin
                        vertex <= vertex_i;
                    end
                end

                assign out_vertices[(bank*SLOTS + slot)*OUT_VERTEX_BITS +: OUT_VERTEX_BITS] = vertex;
            end
        end
    endgenerate

endmodule
