// Accumulation SRAM bank, one 64 x 64 register-file macro.
module accum_ram (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [5:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (rd_en),
        .wen_in    (wr_en),
        .raddr_in  (rd_addr),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (rd_data)
    );

endmodule
