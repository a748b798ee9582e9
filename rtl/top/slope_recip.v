// Pipelined reciprocal of a delivered edge slope, rounded half up.
module slope_recip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_negative,
    input  wire [23:0] in_magnitude,  // of the signed 8.16 slope, up to 2^23
    output wire        out_valid,
    output wire [33:0] out_recip   // signed 17.16
);

    // The quotient floor((2^33 + a) / 2a) has bits 32..0, two per stage and one in
    // the last. Dividend bits 23..0 equal a, so only the divisor travels along.
    localparam STAGES = 17;

    // DIVISOR
    // A zero slope is divided as 1. The first stage works on the input directly,
    // because its remainder starts at 1 and its compares are nearly constant.
    wire [23:0] magnitude = (in_magnitude == 24'd0) ? 24'd1 : in_magnitude;
    wire [25:0] magnitude_triple = {2'b00, magnitude} + {1'b0, magnitude, 1'b0};

    // TWO-BIT STAGES
    // Each stage tries D, 2D and 3D in parallel, so one subtract sits in the cycle.
    genvar s;
    generate
        for (s = 0; s < STAGES - 1; s = s + 1) begin : stage
            localparam HIGH_BIT = 32 - 2 * s;
            localparam LOW_BIT = HIGH_BIT - 1;

            wire        valid_in;
            wire [23:0] remainder_in;
            wire [23:0] magnitude_in;
            wire [25:0] triple_in;     // 3a, so 3D is triple_in * 2
            wire        negative_in;

            reg         valid;
            reg [23:0]  remainder;
            reg [23:0]  magnitude_held;
            reg [25:0]  triple_held;
            reg         negative;
            reg [2*s+1:0] quotient;

            if (s == 0) begin : head
                assign valid_in = in_valid;
                assign remainder_in = 24'd1;
                assign magnitude_in = magnitude;
                assign triple_in = magnitude_triple;
                assign negative_in = in_negative;
            end else begin : chain
                assign valid_in = stage[s-1].valid;
                assign remainder_in = stage[s-1].remainder;
                assign magnitude_in = stage[s-1].magnitude_held;
                assign triple_in = stage[s-1].triple_held;
                assign negative_in = stage[s-1].negative;
            end

            wire        high_dividend = (HIGH_BIT <= 23) ? magnitude_in[HIGH_BIT % 24] : 1'b0;
            wire        low_dividend = (LOW_BIT <= 23) ? magnitude_in[LOW_BIT % 24] : 1'b0;
            wire [26:0] trial = {1'b0, remainder_in, high_dividend, low_dividend};
            wire [26:0] less_one = trial - {2'b00, magnitude_in, 1'b0};
            wire [26:0] less_two = trial - {1'b0, magnitude_in, 2'b00};
            wire [26:0] less_three = trial - {triple_in, 1'b0};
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

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= valid_in;
            end

            always @(posedge clk) begin
                remainder <= remainder_next;
                magnitude_held <= magnitude_in;
                triple_held <= triple_in;
                negative <= negative_in;
            end

            if (s == 0) begin : first_digit
                always @(posedge clk)
                    quotient <= digit;
            end else begin : next_digit
                always @(posedge clk)
                    quotient <= {stage[s-1].quotient, digit};
            end
        end
    endgenerate

    // LAST BIT
    wire [23:0] last_magnitude = stage[STAGES-2].magnitude_held;
    wire        unused_triple = &{1'b0, stage[STAGES-2].triple_held};
    wire        last_fits = ({stage[STAGES-2].remainder, last_magnitude[0]} >= {last_magnitude, 1'b0});

    reg         last_valid;
    reg [32:0]  last_quotient;
    reg         last_negative;

    always @(posedge clk) begin
        if (!rst_n)
            last_valid <= 1'b0;
        else
            last_valid <= stage[STAGES-2].valid;
    end

    always @(posedge clk) begin
        last_quotient <= {stage[STAGES-2].quotient, last_fits};
        last_negative <= stage[STAGES-2].negative;
    end

    // SIGN
    reg         result_valid;
    reg [33:0]  result;

    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 1'b0;
        else
            result_valid <= last_valid;
    end

    always @(posedge clk) begin
        result <= last_negative ? (~{1'b0, last_quotient} + 34'd1) : {1'b0, last_quotient};
    end

    assign out_valid = result_valid;
    assign out_recip = result;

endmodule
