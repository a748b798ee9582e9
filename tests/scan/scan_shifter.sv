// Scan shift driver that applies a pattern file and records every chain output per cycle.
`timescale 1ns/1ps

module scan_shifter #(
    parameter int CHAINS = 2
) (
    output logic              clock,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam real PERIOD_NS = 5.0;

    int cycles;
    string pattern_file;
    string output_file;
    int output_handle;
    logic [CHAINS-1:0] pattern [];

    initial begin
        clock = 1'b0;
        scan_in = '0;

        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
                || !$value$plusargs("output=%s", output_file)) begin
            $fatal(1, "scan_shifter needs +cycles, +pattern and +output");
        end
        pattern = new[cycles];
        $readmemb(pattern_file, pattern);
        output_handle = $fopen(output_file, "w");
        if (output_handle == 0) begin
            $fatal(1, "cannot write %s", output_file);
        end

        // Inputs change in the low phase and outputs are sampled just before the rising edge, while the
        // lockup latches are still transparent.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(PERIOD_NS / 4);
            scan_in = pattern[cycle];
            #(PERIOD_NS / 5);
            $fdisplay(output_handle, "%b", scan_out);
            #(PERIOD_NS / 20);
            clock = 1'b1;
            #(PERIOD_NS / 2);
            clock = 1'b0;
        end

        $fclose(output_handle);
        $display("scan_shifter: %0d cycles shifted", cycles);
        $finish;
    end

endmodule
