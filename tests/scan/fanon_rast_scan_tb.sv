// Scan shift bench of the top netlist with its lanes and SRAM macros.
`timescale 1ns/1ps

module fanon_rast_scan_tb;

    wire clk;
    wire [7:0] scan_in;
    wire [7:0] scan_out;

    scan_shifter #(.CHAINS(8)) shifter (
        .clock   (clk),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    // Both clocks shift at the same period and phase; the reset synchronizers are bypassed in test mode.
    fanon_rast dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .hclk         (clk),
        .hresetn      (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .tri_tvalid   (1'b0),
        .tri_tready   (),
        .tri_tdata    ('0),
        .tri_tlast    (1'b0),
        .res_tvalid   (),
        .res_tready   (1'b1),
        .res_tdata    (),
        .res_tlast    (),
        .ahb_hsel     (1'b0),
        .ahb_haddr    ('0),
        .ahb_htrans   (2'b00),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'b000),
        .ahb_hwdata   ('0),
        .ahb_hready   (1'b1),
        .ahb_hreadyout(),
        .ahb_hresp    (),
        .ahb_hrdata   ()
    );

endmodule
