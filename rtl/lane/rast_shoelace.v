// Shoelace area of the clipped polygon, rounded to 1.12 pixel coverage.
module rast_shoelace #(
    parameter META_BITS = 14
) (
    input  wire                         clk,
    input  wire                         rst_n,

    input  wire                         arm,
    input  wire [3:0]                   in_count,
    input  wire                         in_bank,
    input  wire [16*20-1:0]             in_vertices,      // two banks of 8 {line, y[8:0], x[8:0]}
    input  wire [META_BITS-1:0]         meta_in,

    output wire                         result_valid,
    output wire [META_BITS+12:0]        result_data
);

    localparam VERTEX_BITS = 20;
    localparam [12:0] FULL_COVERAGE = 13'd4096;

    // FRAME CONTROL
    reg        active;
    reg [2:0]  term;
    reg [3:0]  input_count;
    reg        read_bank;
    reg [META_BITS-1:0] meta;
    reg [META_BITS-1:0] meta_pass;

    wire last_term = active && (term == 3'd7);

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            term <= 3'd0;
        end else if (arm) begin
            active <= 1'b1;
            term <= 3'd0;
        end else if (active) begin
            term <= term + 3'd1;
            if (last_term) begin
                active <= 1'b0;
            end
        end
    end

    // The result leaves after the next job may have armed, so the tag travels on in a second copy.
    always @(posedge clk) begin
        if (arm) begin
            input_count <= in_count;
            read_bank <= in_bank;
            meta <= meta_in;
        end
        if (last_term) begin
            meta_pass <= meta;
        end
    end

    // VERTEX READ
    wire [3:0] term_next = {1'b0, term} + 4'd1;
    wire [2:0] next_index = (term_next >= input_count) ? 3'd0 : term_next[2:0];
    wire [3:0] a_slot = {read_bank, term};
    wire [3:0] b_slot = {read_bank, next_index};

    wire [VERTEX_BITS-1:0] vertex_a = in_vertices[a_slot*VERTEX_BITS +: VERTEX_BITS];
    wire [VERTEX_BITS-1:0] vertex_b = in_vertices[b_slot*VERTEX_BITS +: VERTEX_BITS];

    wire unused_lines = ^{vertex_a[19:18], vertex_b[19:18]};

    wire term_valid = active && ({1'b0, term} < input_count);

    reg       t0_valid;
    reg       t0_first;
    reg       t0_last;
    reg [8:0] t0_xa;
    reg [8:0] t0_ya;
    reg [8:0] t0_xb;
    reg [8:0] t0_yb;

    always @(posedge clk) begin
        if (!rst_n) begin
            t0_valid <= 1'b0;
        end else begin
            t0_valid <= active;
        end
    end

    always @(posedge clk) begin
        t0_first <= (term == 3'd0);
        t0_last <= last_term;
        t0_xa <= term_valid ? vertex_a[8:0] : 9'd0;
        t0_ya <= term_valid ? vertex_a[17:9] : 9'd0;
        t0_xb <= term_valid ? vertex_b[8:0] : 9'd0;
        t0_yb <= term_valid ? vertex_b[17:9] : 9'd0;
    end

    // CROSS PRODUCTS
    reg        t1_valid;
    reg        t1_first;
    reg        t1_last;
    reg [16:0] t1_forward;
    reg [16:0] t1_backward;

    always @(posedge clk) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= t0_valid;
        end
    end

    always @(posedge clk) begin
        t1_first <= t0_first;
        t1_last <= t0_last;
        t1_forward <= t0_xa * t0_yb;
        t1_backward <= t0_xb * t0_ya;
    end

    // ACCUMULATE
    reg        [39:0] area;
    reg               area_done;
    wire       [39:0] area_base = t1_first ? 40'd0 : area;
    wire       [39:0] area_sum = area_base + {23'd0, t1_forward} - {23'd0, t1_backward};

    always @(posedge clk) begin
        if (t1_valid) begin
            area <= area_sum;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            area_done <= 1'b0;
        end else begin
            area_done <= t1_valid && t1_last;
        end
    end

    // MAGNITUDE
    reg        magnitude_valid;
    reg [39:0] magnitude;

    always @(posedge clk) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
        end else begin
            magnitude_valid <= area_done;
        end
    end

    always @(posedge clk) begin
        if (area_done) begin
            magnitude <= area[39] ? (40'd0 - area) : area;
        end
    end

    // ROUND AND CLAMP
    wire [34:0] quotient = magnitude[39:5];
    wire [4:0]  remainder = magnitude[4:0];
    wire        round_up = (remainder > 5'd16) || ((remainder == 5'd16) && quotient[0]);
    wire [34:0] rounded = quotient + {34'd0, round_up};
    wire        saturate = (rounded > {22'd0, FULL_COVERAGE});
    wire [12:0] coverage = saturate ? FULL_COVERAGE : rounded[12:0];

    assign result_valid = magnitude_valid;
    assign result_data = {meta_pass, coverage};

endmodule
