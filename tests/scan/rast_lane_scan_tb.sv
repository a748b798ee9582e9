// Scan shift bench of the lane netlist.
`timescale 1ns/1ps

module rast_lane_scan_tb;

    wire clk;
    wire [1:0] scan_in;
    wire [1:0] scan_out;

    scan_shifter #(.CHAINS(2)) shifter (
        .clock   (clk),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    rast_lane dut (
        .clk      (clk),
        .rst_n    (1'b1),
        .strap_row(1'b0),
        .strap_col(3'd0),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .vin_valid(1'b0),
        .vin_lane (3'd0),
        .vin_data ('0),
        .vout_valid(),
        .vout_lane(),
        .vout_data(),
        .rin_valid(1'b0),
        .rin_data ('0),
        .rout_valid(),
        .rout_data()
    );

endmodule
