// Release of an active-low reset, synchronized to clk.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    wire rst_n_synced;

    // Assertion also passes through both flops, because no scan flop of the
    // library has an asynchronous clear.
    sync_2ff #(
        .WIDTH(1)
    ) release_sync (
        .clk(clk),
        .data_in(rst_n_in),
        .data_out(rst_n_synced)
    );

    // BYPASS
    assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
