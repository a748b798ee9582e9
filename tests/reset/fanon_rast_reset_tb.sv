// Four-state reset bench of the top: every control output and the idle bit must be known once both resets have ended.
`timescale 1ns/1ps

module fanon_rast_reset_tb;

    localparam real CLK_HALF_NS = 0.4715;
    localparam real HCLK_HALF_NS = 1.25;
    localparam real RST_NS = 24.0;
    localparam int HRESET_CYCLES = 4;
    localparam int WATCH_CYCLES = 400;
    localparam int CHECKS = 6;
    localparam int STATUS_READS = 24;
    localparam logic [31:0] REG_STATUS = 32'h0C;

    // PORTS
    // Nothing is initialized, so every register of the design starts unknown.
    logic clk = 1'b0;
    logic hclk = 1'b1;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    wire tri_tready;
    wire res_tvalid;
    wire [127:0] res_tdata;
    wire res_tlast;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire [7:0] scan_out;

    logic ahb_hsel = 1'b0;
    logic [31:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = 2'b00;

    fanon_rast dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .tri_tvalid   (1'b0),
        .tri_tready   (tri_tready),
        .tri_tdata    ('0),
        .tri_tlast    (1'b0),
        .res_tvalid   (res_tvalid),
        .res_tready   (1'b1),
        .res_tdata    (res_tdata),
        .res_tlast    (res_tlast),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'b010),
        .ahb_hwdata   ('0),
        .ahb_hready   (1'b1),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    always #(CLK_HALF_NS) clk = ~clk;
    always #(HCLK_HALF_NS) hclk = ~hclk;

    // RESETS
    // hclk starts high, so hresetn ends on its fourth rising edge, 10 ns in, and that edge still sees it low.
    // rst_n ends at its minimum length, away from any clk edge.
    initial begin
        #(HRESET_CYCLES * 2 * HCLK_HALF_NS);
        hresetn <= 1'b1;
    end

    initial begin
        #(RST_NS);
        rst_n = 1'b1;
    end

    // STATUS READS
    // Back to back from the first hclk cycle that hresetn allows, driven and sampled on the falling edge. The
    // first data phase starts at 12.5 ns, after the idle bit's bound from an unknown state: the fifth clk edge
    // (4.2 ns), where the second idle register has taken the reset, and three hclk edges more (10 ns).
    int status_unknown = 0;
    int status_busy = 0;
    realtime status_first_read = 0.0;
    realtime status_first_bad = 0.0;
    logic [31:0] status_bad_value = '0;
    bit status_done = 1'b0;

    initial begin
        realtime data_phase;

        wait (hresetn === 1'b1);
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_haddr = REG_STATUS;
        ahb_htrans = 2'b10;
        for (int k = 0; k < STATUS_READS; k++) begin
            @(posedge hclk);
            data_phase = $realtime;
            if (k == 0)
                status_first_read = data_phase;
            @(negedge hclk);
            if (k == STATUS_READS - 1) begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
            end
            if ($isunknown(ahb_hrdata[3]) || ahb_hrdata[3] !== 1'b1) begin
                if (status_unknown + status_busy == 0) begin
                    status_first_bad = data_phase;
                    status_bad_value = ahb_hrdata;
                end
                if ($isunknown(ahb_hrdata[3]))
                    status_unknown++;
                else
                    status_busy++;
            end
        end
        status_done = 1'b1;
    end

    // CHECKS
    string names [CHECKS] = '{"tri_tready", "res_tvalid", "res_tlast", "ahb_hreadyout", "ahb_hresp",
                              "res_tdata while res_tvalid"};
    int unknown_count [CHECKS];
    realtime first_unknown [CHECKS];

    function automatic logic [CHECKS-1:0] unknown_now();
        unknown_now[0] = $isunknown(tri_tready);
        unknown_now[1] = $isunknown(res_tvalid);
        unknown_now[2] = $isunknown(res_tlast);
        unknown_now[3] = $isunknown(ahb_hreadyout);
        unknown_now[4] = $isunknown(ahb_hresp);
        unknown_now[5] = res_tvalid === 1'b1 && $isunknown(res_tdata);
    endfunction

    initial begin
        logic [CHECKS-1:0] unknown;
        int passed;
        int failed;

        // Without an unknown start the bench proves nothing.
        #(CLK_HALF_NS / 2);
        if (!$isunknown({tri_tready, res_tvalid, res_tlast, ahb_hreadyout, ahb_hresp})) begin
            $error("the control outputs are known before any clock edge, so the run did not start from X");
        end

        wait (rst_n === 1'b1 && hresetn === 1'b1);

        // Sampled in the middle of each clk low phase, after both clocks' edges have settled
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
            @(negedge clk);
            #(CLK_HALF_NS / 2);
            unknown = unknown_now();
            for (int i = 0; i < CHECKS; i++) begin
                if (unknown[i]) begin
                    if (unknown_count[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown_count[i]++;
                end
            end
        end

        wait (status_done);
        passed = 0;
        failed = 0;
        for (int i = 0; i < CHECKS; i++) begin
            if (unknown_count[i] == 0) begin
                $display("reset: %s known for %0d cycles after release: pass", names[i], WATCH_CYCLES);
                passed++;
            end else begin
                $display("reset: %s unknown in %0d of %0d cycles, first at %0.3f ns: FAIL", names[i],
                         unknown_count[i], WATCH_CYCLES, first_unknown[i]);
                failed++;
            end
        end
        if (status_unknown + status_busy == 0) begin
            $display("reset: STATUS bit 3 idle in %0d reads from %0.3f ns: pass", STATUS_READS, status_first_read);
            passed++;
        end else begin
            $display("reset: STATUS bit 3 %s in %0d of %0d reads, first at %0.3f ns (%08h): FAIL",
                     status_unknown != 0 ? "unknown" : "busy", status_unknown + status_busy, STATUS_READS,
                     status_first_bad, status_bad_value);
            failed++;
        end
        $display("RESET %s", failed == 0 ? "PASS" : "FAIL");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("control outputs or STATUS bit 3 not as required after reset");
        end
        $finish;
    end

endmodule
