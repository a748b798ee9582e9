// Iterative reciprocal of an edge slope, rounded half up, two quotient bits a cycle.
module slope_recip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        in_negative,
    input  wire [23:0] in_magnitude,  // of the signed 8.16 slope, up to 2^23
    output wire        finishing,     // result on out_recip from the next cycle
    output wire [33:0] out_recip      // signed 17.16, held until the next start
);

    // The quotient floor((2^33 + a) / 2a) has bits 32..0. Dividend bits 33..30 are 1000, so
    // quotient bits 32..30 are floor(4 / a) and are settled at the start. Dividend bits 29..0 equal
    // a, so they are loaded into the quotient register and shift out of its top as the quotient
    // bits shift in.

    // CONTROL
    reg       running;
    reg [3:0] step;

    assign finishing = running & (step == 4'd14);

    always @(posedge clk) begin
        if (!rst_n)
            running <= 1'b0;
        else if (start)
            running <= 1'b1;
        else if (finishing)
            running <= 1'b0;
    end

    always @(posedge clk) begin
        if (start)
            step <= 4'd0;
        else if (running)
            step <= step + 4'd1;
    end

    // DIVISOR
    reg  [23:0] divisor;
    reg  [25:0] triple;
    reg         negative;
    reg         unit;
    wire        operand_clk;

    clock_gate operand_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    // Slopes 0 and 1 both give exactly 2^32. Their steps run on with a divisor of 0 or 1 and are
    // overridden at the output.
    always @(posedge operand_clk) begin
        divisor <= in_magnitude;
        triple <= {2'b00, in_magnitude} + {1'b0, in_magnitude, 1'b0};
        negative <= in_negative;
        unit <= (in_magnitude[23:1] == 23'd0);
    end

    // FIRST THREE BITS
    wire below_eight = (in_magnitude[23:3] == 21'd0);

    reg  [1:0]  head_bits;              // quotient bits 31..30
    reg  [3:0]  head_remainder;

    always @(*) begin
        case (below_eight ? in_magnitude[2:0] : 3'd7)
            3'd2: begin
                head_bits = 2'b10;
                head_remainder = 4'd0;
            end
            3'd3: begin
                head_bits = 2'b01;
                head_remainder = 4'd2;
            end
            3'd4: begin
                head_bits = 2'b01;
                head_remainder = 4'd0;
            end
            default: begin
                head_bits = 2'b00;
                head_remainder = 4'd8;
            end
        endcase
    end

    // RADIX-4 STEP
    // D, 2D and 3D are tried in parallel, so one subtract sits in the cycle.
    reg  [23:0] remainder;
    reg  [31:0] quotient;

    wire [26:0] trial = {1'b0, remainder, quotient[29:28]};
    wire [26:0] less_one = trial - {2'b00, divisor, 1'b0};
    wire [26:0] less_two = trial - {1'b0, divisor, 2'b00};
    wire [26:0] less_three = trial - {triple, 1'b0};
    wire        unused_difference = &{1'b0, less_one[25:24], less_two[25:24], less_three[25:24]};
    wire [1:0]  digit = ~less_three[26] ? 2'd3 : (~less_two[26] ? 2'd2 : (~less_one[26] ? 2'd1 : 2'd0));
    reg  [23:0] remainder_next;

    always @(*) begin
        case (digit)
            2'd3:
                remainder_next = less_three[23:0];
            2'd2:
                remainder_next = less_two[23:0];
            2'd1:
                remainder_next = less_one[23:0];
            default:
                remainder_next = trial[23:0];
        endcase
    end

    wire step_clk;

    clock_gate step_gate (
        .clk(clk),
        .enable(start | running),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk) begin
        if (start) begin
            remainder <= {20'd0, head_remainder};
            quotient <= {head_bits, 6'd0, in_magnitude};
        end else begin
            remainder <= remainder_next;
            quotient <= {quotient[31:30], quotient[27:0], digit};
        end
    end

    // SIGN
    wire [33:0] magnitude_result = unit ? {2'b01, 32'd0} : {2'b00, quotient};

    assign out_recip = negative ? (~magnitude_result + 34'd1) : magnitude_result;

endmodule
