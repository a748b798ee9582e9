// Triangle color table indexed by tag, one write port and two read ports.
module color_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [3:0]  write_tag,
    input  wire [31:0] write_color,
    input  wire [3:0]  read0_tag,
    output wire [31:0] read0_color,
    input  wire [3:0]  read1_tag,
    output wire [31:0] read1_color
);

    wire [31:0] entry [0:15];

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : tag
            reg  [31:0] color;
            wire        entry_clk;

            clock_gate entry_gate (
                .clk(clk),
                .enable(write_valid & (write_tag == t[3:0])),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                color <= write_color;
            end

            assign entry[t] = color;
        end
    endgenerate

    assign read0_color = entry[read0_tag];
    assign read1_color = entry[read1_tag];

endmodule
