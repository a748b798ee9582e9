// Two-flop synchronizer for levels entering the clock domain of clk.
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] capture_stage;  // may go metastable
    reg [WIDTH-1:0] settle_stage;

    always @(posedge clk) begin
        capture_stage <= data_in;
        settle_stage <= capture_stage;
    end

    assign data_out = settle_stage;

endmodule
