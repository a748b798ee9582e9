// Triangle color table indexed by tag, one write port and two read ports.
module color_table (
    input  wire        clk,
    input  wire        write_valid,
    input  wire [3:0]  write_tag,
    input  wire [31:0] write_color,
    input  wire [3:0]  read0_tag,
    output wire [31:0] read0_color,
    input  wire [3:0]  read1_tag,
    output wire [31:0] read1_color
);

    reg [31:0] entry [0:15];

    always @(posedge clk) begin
        if (write_valid) begin
            entry[write_tag] <= write_color;
        end
    end

    assign read0_color = entry[read0_tag];
    assign read1_color = entry[read1_tag];

endmodule
