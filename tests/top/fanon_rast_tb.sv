`timescale 1ns/1ps

module fanon_rast_tb;

    // The derivative's define sets the design's own lane count, so the instance below takes no parameter.
    // DUT_LANES overrides it instead, for runs outside sign-off.
`ifdef FANON_L12
    localparam int LANES = 12;
`elsif DUT_LANES
    localparam int LANES = `DUT_LANES;
`else
    localparam int LANES = 16;
`endif
    localparam int ROW_LANES = LANES / 2;

    typedef longint unsigned word64;

    localparam int TILE_BEATS = 128;
    localparam int IN_DEPTH = 4096;
    localparam int OUT_DEPTH = 16384;
    localparam int READY_LIMIT = 200;
    localparam int PROGRESS_LIMIT = 20000;
    localparam int POLL_LIMIT = 400;
    localparam real WATCHDOG_NS = 200000.0;
    localparam real HCLK_HALF_NS = 1.25;
    localparam real DRIVE_SKEW_NS = 0.1;
    localparam real RST_MIN_NS = 24.0;
    localparam real FIGURE_FLOOR = 0.975 * LANES / 8;

    localparam logic [31:0] REG_ID = 32'h00;
    localparam logic [31:0] REG_CLEAR_RG = 32'h04;
    localparam logic [31:0] REG_CLEAR_BA = 32'h08;
    localparam logic [31:0] REG_STATUS = 32'h0C;
    localparam logic [31:0] REG_TILES = 32'h10;
`ifdef FANON_L12
    localparam logic [31:0] ID_VALUE = 32'h464C_0100;
`elsif FANON_GRADE_1200
    localparam logic [31:0] ID_VALUE = 32'h4652_0300;
`else
    localparam logic [31:0] ID_VALUE = 32'h4652_0102;
`endif
    localparam logic [31:0] STATUS_IDLE = 32'h8;

    localparam logic [3:0] KIND_TRIANGLE = 4'd1;
    localparam logic [3:0] KIND_CLEAR = 4'd2;
    localparam logic [3:0] KIND_END = 4'd15;

    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_STRETCHES = 2;
    localparam int SINK_HOLD = 3;
    localparam int SINK_HOLD_LAST = 4;

    localparam logic [1:0] HTRANS_IDLE = 2'b00;
    localparam logic [1:0] HTRANS_BUSY = 2'b01;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ = 2'b11;

    // PORTS
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    logic tri_tvalid = 1'b0;
    wire tri_tready;
    logic [255:0] tri_tdata = '0;
    logic tri_tlast = 1'b0;

    wire res_tvalid;
    logic res_tready = 1'b0;
    wire [127:0] res_tdata;
    wire res_tlast;

    logic ahb_hsel = 1'b0;
    logic [31:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = HTRANS_IDLE;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = '0;
    wire ahb_hready;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;
    wire [7:0] scan_out;

    // Single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    // Inputs change a little after the edge that launched them, as from a flop, so that clocks
    // which pass through gates or buffers inside the design still sample the old values
    wire hresetn_pin;
    wire tri_tvalid_pin;
    wire [255:0] tri_tdata_pin;
    wire tri_tlast_pin;
    wire res_tready_pin;
    wire ahb_hsel_pin;
    wire [31:0] ahb_haddr_pin;
    wire [1:0] ahb_htrans_pin;
    wire ahb_hwrite_pin;
    wire [2:0] ahb_hsize_pin;
    wire [31:0] ahb_hwdata_pin;

    assign #(DRIVE_SKEW_NS) hresetn_pin = hresetn;
    assign #(DRIVE_SKEW_NS) tri_tvalid_pin = tri_tvalid;
    assign #(DRIVE_SKEW_NS) tri_tdata_pin = tri_tdata;
    assign #(DRIVE_SKEW_NS) tri_tlast_pin = tri_tlast;
    assign #(DRIVE_SKEW_NS) res_tready_pin = res_tready;
    assign #(DRIVE_SKEW_NS) ahb_hsel_pin = ahb_hsel;
    assign #(DRIVE_SKEW_NS) ahb_haddr_pin = ahb_haddr;
    assign #(DRIVE_SKEW_NS) ahb_htrans_pin = ahb_htrans;
    assign #(DRIVE_SKEW_NS) ahb_hwrite_pin = ahb_hwrite;
    assign #(DRIVE_SKEW_NS) ahb_hsize_pin = ahb_hsize;
    assign #(DRIVE_SKEW_NS) ahb_hwdata_pin = ahb_hwdata;

`ifdef FANON_L12
    fanon_rast dut (
`elsif DUT_LANES
    fanon_rast #(.LANES(LANES)) dut (
`else
    fanon_rast dut (
`endif
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn_pin),
        .tri_tvalid(tri_tvalid_pin),
        .tri_tready(tri_tready),
        .tri_tdata(tri_tdata_pin),
        .tri_tlast(tri_tlast_pin),
        .res_tvalid(res_tvalid),
        .res_tready(res_tready_pin),
        .res_tdata(res_tdata),
        .res_tlast(res_tlast),
        .ahb_hsel(ahb_hsel_pin),
        .ahb_haddr(ahb_haddr_pin),
        .ahb_htrans(ahb_htrans_pin),
        .ahb_hwrite(ahb_hwrite_pin),
        .ahb_hsize(ahb_hsize_pin),
        .ahb_hwdata(ahb_hwdata_pin),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // BENCH STATE
    string test_name = "";
    string cases_dir = "tests/cases";
    int seed = 1;
    real period_ns = 0.943;
    real clk_high_ns = 0.471;
    real clk_low_ns = 0.472;
    real hclk_phase_ns = 0.0;
    longint cycle = 0;
    bit failed = 1'b0;
    bit checks_armed = 1'b0;
    bit ahb_checks_armed = 1'b0;
    word64 random_state = 64'h2545_F491_4F6C_DD1D;

    logic [271:0] in_mem [IN_DEPTH];
    logic [127:0] out_mem [OUT_DEPTH];
    int in_count = 0;
    int out_count = 0;

    logic [63:0] known_clear = '0;
    logic [255:0] known_first = '0;
    logic [255:0] known_second = '0;
    int known_end = 0;
    logic [127:0] known_out [TILE_BEATS];
    logic [63:0] committed_clear = '0;

    logic [271:0] source_q [$];
    bit source_busy = 1'b0;
    bit source_abort = 1'b0;
    int source_gap_percent = 0;
    int beats_sent = 0;
    longint accept_cycles [$];
    event beat_accepted;

    logic [127:0] expect_q [$];
    logic [127:0] expect_alt_q [$];     // the same beat, or the one a tile gives with its other permitted clear color
    int tile_choice = 0;                // 0 open, 1 first expectation, 2 alternate
    int alternate_tiles = 0;
    int sink_mode = SINK_HOLD;
    int last_hold_cycles = 0;
    int last_hold_left = 0;
    bit last_held = 1'b0;
    int stretch_left = 0;
    bit stretch_low = 1'b0;
    int beat_in_tile = 0;
    int results_accepted = 0;
    int tiles_resolved = 0;
    longint last_result_cycle = 0;
    longint last_progress_cycle = 0;
    bit hold_pending = 1'b0;
    logic [127:0] hold_data = '0;
    logic hold_last = 1'b0;
    int rst_high_cycles = 0;
    longint tile_end_cycles [$];        // clk edges that took a res_tlast beat

    bit ahb_busy = 1'b0;
    logic [31:0] sequence_address [8];
    logic sequence_write [8];
    logic [31:0] sequence_wdata [8];
    logic [31:0] sequence_rdata [8];
    logic sequence_select [8];
    logic [1:0] sequence_trans [8];
    logic [2:0] sequence_size [8];
    real rst_assert_time = 0.0;

    // FAILURE AND RANDOM
    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s: %s (clk cycle %0d, %0.3f ns)", test_name, reason, cycle, $realtime);
            $error("%s", reason);
        end
        $finish;
    endtask

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        if (limit <= 1)
            return 0;
        return int'(random_state % word64'(limit));
    endfunction

    function automatic real random_ns(input real low, input real high);
        return low + (high - low) * real'(random_below(1001)) / 1000.0;
    endfunction

    function automatic logic [31:0] random_word();
        return {16'(random_below(65536)), 16'(random_below(65536))};
    endfunction

    // Offset into the current clk cycle, kept off both edges
    function automatic real inside_cycle();
        return random_ns(0.05, period_ns - 0.05);
    endfunction

    // CLOCKS
    initial begin : clocks
        int period_ps;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", cases_dir));
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;

        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_high_ns = real'(period_ps / 2) / 1000.0;
        clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
        random_state = random_state ^ (word64'(seed) * 64'h9E37_79B9_7F4A_7C15);
        repeat (4)
            void'(random_below(2));
        hclk_phase_ns = real'((seed * 7919) % 2500) / 1000.0;

        fork
            forever begin
                #(clk_low_ns) clk = 1'b1;
                #(clk_high_ns) clk = 1'b0;
            end
            begin
                #(hclk_phase_ns);
                forever begin
                    #(HCLK_HALF_NS) hclk = 1'b1;
                    #(HCLK_HALF_NS) hclk = 1'b0;
                end
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // WATCHDOGS
    initial begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not finish");
    end

    always @(posedge clk) begin
        if (expect_q.size() == 0 && source_q.size() == 0 && !source_busy)
            last_progress_cycle <= cycle;
        else if (cycle - last_progress_cycle > PROGRESS_LIMIT)
            fail($sformatf("no progress for %0d cycles: %0d resolve beats and %0d input words outstanding",
                           PROGRESS_LIMIT, expect_q.size(), source_q.size()));
    end

    // RESET AND BUS MONITORS
    initial begin
        #1.0;
        checks_armed = 1'b1;
    end

    always @(clk) begin
        if (checks_armed && rst_n === 1'b0) begin
            if (tri_tready !== 1'b0)
                fail("tri_tready is not 0 while rst_n is low");
            if (res_tvalid !== 1'b0)
                fail("res_tvalid is not 0 while rst_n is low");
        end
    end

    always @(posedge hclk) begin
        if (ahb_checks_armed) begin
            if (ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout is not 1");
            if (ahb_hresp !== 1'b0)
                fail("ahb_hresp is not OKAY");
        end
    end

    // TRIANGLE SOURCE
    function automatic logic [271:0] triangle_word(input logic [255:0] payload, input logic last);
        return {8'h0, KIND_TRIANGLE, 3'b000, last, payload};
    endfunction

    initial begin : source
        logic [271:0] word;
        bit accepted;

        @(posedge clk);
        forever begin
            if (source_q.size() == 0) begin
                source_busy = 1'b0;
                tri_tvalid <= 1'b0;
                tri_tdata <= {random_word(), random_word(), random_word(), random_word(),
                              random_word(), random_word(), random_word(), random_word()};
                tri_tlast <= 1'(random_below(2));
                @(posedge clk);
                continue;
            end

            source_busy = 1'b1;
            word = source_q.pop_front();
            case (word[263:260])
                KIND_TRIANGLE: begin
                    while (!source_abort && random_below(100) < source_gap_percent) begin
                        tri_tvalid <= 1'b0;
                        tri_tdata <= ~word[255:0];
                        tri_tlast <= ~word[256];
                        @(posedge clk);
                    end
                    tri_tvalid <= 1'b1;
                    tri_tdata <= word[255:0];
                    tri_tlast <= word[256];
                    accepted = 1'b0;
                    while (!accepted && !source_abort) begin
                        @(posedge clk);
                        accepted = (tri_tready === 1'b1);
                    end
                    tri_tvalid <= 1'b0;
                    if (accepted) begin
                        beats_sent = beats_sent + 1;
                        accept_cycles.push_back(cycle);
                        -> beat_accepted;
                    end
                end

                KIND_CLEAR: begin
                    tri_tvalid <= 1'b0;
                    commit_clear(word[63:0]);
                    @(posedge clk);
                end

                KIND_END: ;

                default:
                    fail($sformatf("input word of unknown kind %0d", word[263:260]));
            endcase
        end
    end

    // RESOLVE SINK
    always @(posedge clk) begin
        logic [127:0] expected;
        logic [127:0] alternate;
        int next_beat;

        rst_high_cycles <= rst_n ? rst_high_cycles + 1 : 0;

        if (rst_n !== 1'b1) begin
            beat_in_tile <= 0;
            hold_pending <= 1'b0;
        end else begin
            if (hold_pending && (res_tvalid !== 1'b1 || res_tdata !== hold_data || res_tlast !== hold_last))
                fail("resolve beat changed or withdrawn while res_tready was low");

            if (rst_high_cycles > 2 && res_tvalid !== 1'b0 && expect_q.size() == 0)
                fail($sformatf("res_tvalid is %b with no tile outstanding", res_tvalid));

            if (res_tvalid === 1'b1 && res_tready) begin
                if (expect_q.size() == 0)
                    fail("resolve beat with no tile outstanding");
                expected = expect_q.pop_front();
                alternate = expect_alt_q.pop_front();
                if (beat_in_tile == 0)
                    tile_choice = 0;
                if (expected !== alternate && tile_choice == 0)
                    tile_choice = (res_tdata === alternate) ? 2 : 1;
                if (tile_choice == 2)
                    expected = alternate;
                if (res_tdata !== expected)
                    fail($sformatf("resolve beat %0d of tile %0d (y %0d, x %0d): got %032h, expected %032h",
                                   beat_in_tile, tiles_resolved, beat_in_tile >> 3, 2 * (beat_in_tile & 7),
                                   res_tdata, expected));
                if (beat_in_tile == TILE_BEATS - 1 && tile_choice == 2)
                    alternate_tiles = alternate_tiles + 1;
                if (res_tlast !== (beat_in_tile == TILE_BEATS - 1))
                    fail($sformatf("res_tlast is %b on beat %0d of a tile", res_tlast, beat_in_tile));
                beat_in_tile <= (beat_in_tile + 1) % TILE_BEATS;
                results_accepted <= results_accepted + 1;
                if (beat_in_tile == TILE_BEATS - 1) begin
                    tiles_resolved <= tiles_resolved + 1;
                    tile_end_cycles.push_back(cycle);
                end
                last_result_cycle <= cycle;
                last_progress_cycle <= cycle;
            end

            hold_pending <= (res_tvalid === 1'b1) && !res_tready;
            hold_data <= res_tdata;
            hold_last <= res_tlast;
        end

        if (tri_tvalid && tri_tready === 1'b1)
            last_progress_cycle <= cycle;

        case (sink_mode)
            SINK_ALWAYS:
                res_tready <= 1'b1;
            SINK_RANDOM:
                res_tready <= (random_below(100) < 60);
            SINK_STRETCHES: begin
                if (stretch_left == 0) begin
                    stretch_low = !stretch_low;
                    stretch_left = stretch_low ? 200 + random_below(1000) : 30 + random_below(300);
                end
                stretch_left = stretch_left - 1;
                res_tready <= !stretch_low;
            end
            // Holds the last beat of every tile for last_hold_cycles, deciding one beat ahead because
            // res_tready is registered.
            SINK_HOLD_LAST: begin
                next_beat = (res_tvalid === 1'b1 && res_tready && rst_n === 1'b1) ? beat_in_tile + 1 : beat_in_tile;
                if (next_beat != TILE_BEATS - 1)
                    last_hold_left = last_hold_cycles;
                last_held = (next_beat == TILE_BEATS - 1) && last_hold_left > 0;
                if (last_held)
                    last_hold_left = last_hold_left - 1;
                res_tready <= !last_held;
            end
            default:
                res_tready <= 1'b0;
        endcase
    end

    // AHB MASTER
    // Runs count transfers back to back, starting at the hclk edge the caller has just reached
    task automatic ahb_run(input int count);
        int address_index;
        int data_index;

        if (ahb_busy)
            fail("two bench processes on the AHB at once");
        ahb_busy = 1'b1;
        address_index = 0;
        data_index = -1;
        ahb_present(address_index, count);
        forever begin
            @(posedge hclk);
            if (ahb_hready !== 1'b1)
                continue;
            if (data_index >= 0 && !sequence_write[data_index])
                sequence_rdata[data_index] = ahb_hrdata;
            data_index = (address_index < count) ? address_index : -1;
            if (data_index >= 0 && sequence_write[data_index])
                ahb_hwdata <= sequence_wdata[data_index];
            else
                ahb_hwdata <= random_word();
            address_index = address_index + 1;
            ahb_present(address_index, count);
            if (data_index < 0)
                break;
        end
        ahb_busy = 1'b0;
    endtask

    task automatic ahb_present(input int index, input int count);
        if (index < count) begin
            ahb_hsel <= sequence_select[index];
            ahb_haddr <= sequence_address[index];
            ahb_htrans <= sequence_trans[index];
            ahb_hwrite <= sequence_write[index];
            ahb_hsize <= sequence_size[index];
        end else begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= HTRANS_IDLE;
            ahb_hwrite <= 1'(random_below(2));
            ahb_haddr <= random_word();
        end
    endtask

    task automatic ahb_set(input int index, input logic [31:0] address, input logic write, input logic [31:0] data);
        sequence_address[index] = address;
        sequence_write[index] = write;
        sequence_wdata[index] = data;
        sequence_select[index] = 1'b1;
        sequence_trans[index] = HTRANS_NONSEQ;
        sequence_size[index] = 3'b010;
    endtask

    task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
        @(posedge hclk);
        ahb_set(0, address, 1'b1, data);
        ahb_run(1);
    endtask

    task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
        @(posedge hclk);
        ahb_set(0, address, 1'b0, 32'h0);
        ahb_run(1);
        data = sequence_rdata[0];
    endtask

    task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;

        ahb_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: read %08h at %08h, expected %08h", what, value, address, expected));
    endtask

    task automatic ahb_poll(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
        logic [31:0] value;

        for (int k = 0; k < POLL_LIMIT; k++) begin
            ahb_read(address, value);
            if ((value & mask) === expected)
                return;
        end
        fail($sformatf("%s: %08h still reads %08h", what, address, value));
    endtask

    task automatic commit_clear(input logic [63:0] color);
        ahb_write(REG_CLEAR_RG, color[31:0]);
        ahb_write(REG_CLEAR_BA, color[63:32]);
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "clear color commit never taken");
        committed_clear = color;
    endtask

    // TILE ENDS AT THE PORT
    // Counted at the port whatever rst_n is. The reset tests clear the count as rst_n falls.
    int port_tiles = 0;
    realtime port_tile_time = 0.0;

    always @(posedge clk) begin
        if (res_tvalid === 1'b1 && res_tready_pin === 1'b1 && res_tlast === 1'b1) begin
            port_tiles <= port_tiles + 1;
            port_tile_time <= $realtime;
        end
    end

    // TILES WATCH
    // Back-to-back TILES reads, one in every hclk cycle, each kept with the hclk edge that ends its data phase.
    // Starts at the hclk edge the caller has just reached and runs until watch_stop is set.
    bit watch_stop = 1'b0;
    logic [31:0] watch_values [$];
    realtime watch_times [$];

    task automatic watch_tiles();
        bit data_due;

        if (ahb_busy)
            fail("two bench processes on the AHB at once");
        ahb_busy = 1'b1;
        watch_values.delete();
        watch_times.delete();
        ahb_hsel <= 1'b1;
        ahb_haddr <= REG_TILES;
        ahb_htrans <= HTRANS_NONSEQ;
        ahb_hwrite <= 1'b0;
        ahb_hsize <= 3'b010;

        data_due = 1'b0;
        while (!watch_stop) begin
            @(posedge hclk);
            if (ahb_hready !== 1'b1)
                fail("ahb_hready low during the TILES watch");
            if (data_due) begin
                watch_values.push_back(ahb_hrdata);
                watch_times.push_back($realtime);
            end
            data_due = 1'b1;
        end

        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        @(posedge hclk);
        watch_values.push_back(ahb_hrdata);
        watch_times.push_back($realtime);
        ahb_busy = 1'b0;
    endtask

    task automatic watch_start();
        @(posedge hclk);
        watch_stop = 1'b0;
        fork
            watch_tiles();
        join_none
    endtask

    task automatic watch_end();
        watch_stop = 1'b1;
        wait (!ahb_busy);
        watch_stop = 1'b0;
    endtask

    // The reads up to cut_time may return the count before the reset or 0, and once 0 they stay 0. Later reads
    // may return 0 or after_count, and once after_count they stay there. The last read must be after_count.
    task automatic judge_watch(input string what, input int before_count, input realtime cut_time,
                               input int after_count);
        logic [31:0] value;
        bit zero_seen;
        bit after_seen;

        if (watch_values.size() == 0)
            fail({what, ": no TILES read was made"});
        zero_seen = 1'b0;
        after_seen = 1'b0;
        foreach (watch_values[k]) begin
            value = watch_values[k];
            if ($isunknown(value))
                fail($sformatf("%s: TILES read %08h at %0.3f ns", what, value, watch_times[k]));
            if (watch_times[k] <= cut_time) begin
                if (value != 0 && (zero_seen || value != before_count))
                    fail($sformatf("%s: TILES read %0d at %0.3f ns, expected %s", what, value, watch_times[k],
                                   zero_seen ? "0 after a read of 0" : $sformatf("%0d or 0", before_count)));
                zero_seen = zero_seen || value == 0;
            end else begin
                if (value != after_count && (after_seen || value != 0))
                    fail($sformatf("%s: TILES read %0d at %0.3f ns, after the reset expected %s", what, value,
                                   watch_times[k], after_seen ? $sformatf("%0d", after_count)
                                                              : $sformatf("0 or %0d", after_count)));
                after_seen = after_seen || value == after_count;
            end
        end
        if (!zero_seen)
            fail($sformatf("%s: TILES never read 0 after rst_n, last read %0d", what, value));
        if (value != after_count)
            fail($sformatf("%s: the last TILES read is %0d, expected %0d", what, value, after_count));
    endtask

    // CLEAR COLOR CAPTURE
    // The clk side captures a commit at the third clk edge after its request rises, through the request's
    // two-flop synchronizer. The request rises at the hclk edge that ends the CLEAR_BA write's data phase or at
    // the next one, and a clk edge at the same time as that hclk edge is counted as seeing it, so the window
    // below is never narrower than the true one.
    localparam int EDGE_HISTORY = 4096;

    realtime edge_time [EDGE_HISTORY];
    longint last_edge = -1;

    always @(posedge clk) begin
        edge_time[cycle % EDGE_HISTORY] = $realtime;
        last_edge = cycle;
    end

    // Number of the first clk edge at the given time or after it, or strictly after it
    task automatic edge_after(input realtime moment, input bit strictly, output longint found);
        longint k;

        found = -1;
        for (k = last_edge; k >= 0 && k > last_edge - EDGE_HISTORY; k--) begin
            if (strictly ? edge_time[k % EDGE_HISTORY] <= moment : edge_time[k % EDGE_HISTORY] < moment)
                break;
            found = k;
        end
        if (found < 0 || k <= last_edge - EDGE_HISTORY)
            fail($sformatf("no clk edge on record around %0.3f ns", moment));
    endtask

    // First and last clk edge at which a commit whose CLEAR_BA data phase ended at written_ns can be captured
    task automatic capture_window(input realtime written_ns, output longint first, output longint last);
        edge_after(written_ns, 1'b0, first);
        edge_after(written_ns + 2.0 * HCLK_HALF_NS, 1'b1, last);
        first = first + 2;
        last = last + 2;
    endtask

    // IDLE MODEL
    // The work the ports show as held, turned into the value that the last of the clk side's idle registers
    // takes at each clk edge: busy, idle, or either where the specification leaves it open.
    localparam int CLK_BUSY = 0;
    localparam int CLK_IDLE = 1;
    localparam int CLK_EITHER = 2;
    localparam int CLK_HISTORY = 64;
    localparam int HCLK_HISTORY = 8;
    localparam int REGISTER_STAGES = 2;
    localparam int CREDIT_CYCLES = 4;
    localparam int RESET_IDLE_EDGES = 5;
    localparam int SYNC_EDGES = 3;

    bit idle_checks_armed = 1'b0;
    bit model_second_due = 1'b0;        // a first beat waits for its second
    bit model_tile_open = 1'b0;
    int model_tiles_closed = 0;         // taken whole up to tri_tlast, res_tlast beat not yet accepted
    longint model_credit_edges [$];     // clk edges at which returned credits are back
    bit model_dropped = 1'b0;           // a malformed beat may still be in the ingress registers
    int model_reset_edges = 0;
    bit model_reset_from_work = 1'b1;   // power-on counts as a reset from an unknown state
    int register_stage [REGISTER_STAGES] = '{default: CLK_EITHER};

    longint clk_edges = 0;
    realtime clk_edge_time [CLK_HISTORY];
    int clk_edge_state [CLK_HISTORY];
    longint hclk_edges = 0;
    realtime hclk_edge_time [HCLK_HISTORY];
    bit status_read_due = 1'b0;
    bit status_read_ready_low = 1'b0;
    longint status_read_edge = 0;
    int reads_busy = 0;
    int reads_idle = 0;
    int reads_either = 0;
    int reads_idle_ready_low = 0;
    int case_busy = 0;
    int case_idle = 0;
    int case_either = 0;

    function automatic bit model_holds_work();
        return model_second_due || model_tile_open || model_tiles_closed != 0 || model_credit_edges.size() != 0;
    endfunction

    always @(negedge rst_n) begin
        model_reset_from_work = model_holds_work() || model_dropped || model_reset_edges < RESET_IDLE_EDGES;
        model_reset_edges = 0;
        model_second_due = 1'b0;
        model_tile_open = 1'b0;
        model_tiles_closed = 0;
        model_credit_edges.delete();
        model_dropped = 1'b0;
    end

    always @(posedge clk) begin
        longint edge_index;
        int state;

        // REGISTER VALUES AT THIS EDGE
        edge_index = clk_edges;
        for (int k = REGISTER_STAGES - 1; k > 0; k--)
            register_stage[k] = register_stage[k - 1];
        if (model_holds_work())
            register_stage[0] = CLK_BUSY;
        else if (model_dropped)
            register_stage[0] = CLK_EITHER;
        else
            register_stage[0] = CLK_IDLE;
        state = register_stage[REGISTER_STAGES - 1];
        if (model_reset_edges < RESET_IDLE_EDGES) begin
            model_reset_edges = model_reset_edges + 1;
            if (model_reset_edges < RESET_IDLE_EDGES && model_reset_from_work)
                state = CLK_EITHER;
        end
        clk_edge_time[edge_index % CLK_HISTORY] = $realtime;
        clk_edge_state[edge_index % CLK_HISTORY] = state;
        clk_edges = edge_index + 1;

        // CREDITS BACK
        while (model_credit_edges.size() != 0 && model_credit_edges[0] <= edge_index)
            void'(model_credit_edges.pop_front());

        // TILE ENDS
        if (rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready_pin === 1'b1 && res_tlast === 1'b1) begin
            if (model_tiles_closed == 0) begin
                if (idle_checks_armed)
                    fail("res_tlast beat accepted for a tile that no tri_tlast closed");
            end else begin
                model_tiles_closed = model_tiles_closed - 1;
            end
            model_credit_edges.push_back(edge_index + CREDIT_CYCLES);
            // The last tile's end also ends any malformed beat taken before it
            if (!model_second_due && !model_tile_open && model_tiles_closed == 0)
                model_dropped = 1'b0;
        end

        // INGRESS STATES
        if (rst_n === 1'b1 && tri_tvalid_pin === 1'b1 && tri_tready === 1'b1) begin
            if (tri_tdata_pin[255] && !tri_tlast_pin) begin
                model_dropped = model_dropped || model_second_due;
                model_second_due = 1'b1;
            end else if (tri_tdata_pin[255]) begin
                model_second_due = 1'b0;
                model_dropped = 1'b1;
            end else if (model_second_due) begin
                model_second_due = 1'b0;
                model_tile_open = !tri_tlast_pin;
                if (tri_tlast_pin)
                    model_tiles_closed = model_tiles_closed + 1;
            end else begin
                model_dropped = 1'b1;
            end
        end
    end

    // STATUS READS
    // A read is judged when the register held one value from before the second hclk edge ahead of the read's
    // data phase up to the start of that data phase, which is then the third hclk edge after the value was taken
    // or later. Reads nearer a change may return either value.
    task automatic judge_idle_bit(input logic [31:0] value, input longint data_edge, input bit ready_low);
        realtime low;
        realtime high;
        realtime since;
        int state;
        int entry;
        bit complete;
        longint k;

        low = hclk_edge_time[(data_edge - (SYNC_EDGES - 1)) % HCLK_HISTORY];
        high = hclk_edge_time[data_edge % HCLK_HISTORY];
        state = -1;
        complete = 1'b0;
        since = high;
        for (k = clk_edges - 1; k >= 0 && k >= clk_edges - CLK_HISTORY; k--) begin
            if (clk_edge_time[k % CLK_HISTORY] > high)
                continue;
            entry = clk_edge_state[k % CLK_HISTORY];
            state = (state < 0 || state == entry) ? entry : CLK_EITHER;
            since = clk_edge_time[k % CLK_HISTORY];
            if (since < low) begin
                complete = 1'b1;
                break;
            end
        end
        if (!complete)
            state = CLK_EITHER;

        // Back to where the clk side took this value, for the message
        for (k = k - 1; state != CLK_EITHER && k >= 0 && k >= clk_edges - CLK_HISTORY; k--) begin
            if (clk_edge_state[k % CLK_HISTORY] != state)
                break;
            since = clk_edge_time[k % CLK_HISTORY];
        end

        if ($isunknown(value[3]))
            fail($sformatf("STATUS bit 3 is unknown at %0.3f ns (%08h)", high, value));
        case (state)
            CLK_BUSY: begin
                reads_busy = reads_busy + 1;
                if (value[3] !== 1'b0)
                    fail($sformatf("STATUS bit 3 reads idle at %0.3f ns (%08h), work held since the clk edge at %0.3f ns",
                                   high, value, since));
            end
            CLK_IDLE: begin
                reads_idle = reads_idle + 1;
                if (ready_low)
                    reads_idle_ready_low = reads_idle_ready_low + 1;
                if (value[3] !== 1'b1)
                    fail($sformatf("STATUS bit 3 reads busy at %0.3f ns (%08h), clk side idle since the edge at %0.3f ns",
                                   high, value, since));
            end
            default:
                reads_either = reads_either + 1;
        endcase
    endtask

    always @(posedge hclk) begin
        hclk_edge_time[hclk_edges % HCLK_HISTORY] = $realtime;
        if (idle_checks_armed && status_read_due && hresetn_pin === 1'b1)
            judge_idle_bit(ahb_hrdata, status_read_edge, status_read_ready_low);
        status_read_due = hresetn_pin === 1'b1 && ahb_hready === 1'b1 && ahb_hsel_pin === 1'b1
                          && ahb_htrans_pin[1] === 1'b1 && ahb_hwrite_pin === 1'b0 && ahb_haddr_pin[4:2] === 3'd3;
        status_read_ready_low = tri_tready === 1'b0;
        status_read_edge = hclk_edges;
        hclk_edges = hclk_edges + 1;
    end

    // STATUS POLLER
    bit poller_held = 1'b1;

    task automatic status_poller();
        int count;

        forever begin
            @(posedge hclk);
            if (poller_held)
                continue;
            count = 1 + random_below(8);
            for (int k = 0; k < count; k++)
                ahb_set(k, REG_STATUS, 1'b0, 32'h0);
            ahb_run(count);
        end
    endtask

    // Returns with the bus free, at or after the hclk edge that ended the poller's last transfer
    task automatic poller_stop();
        poller_held = 1'b1;
        do
            @(posedge hclk);
        while (ahb_busy);
    endtask

    task automatic poller_start();
        poller_held = 1'b0;
    endtask

    task automatic idle_case(input string name, input bit need_busy, input bit need_idle);
        int busy;
        int idle;
        int either;

        busy = reads_busy - case_busy;
        idle = reads_idle - case_idle;
        either = reads_either - case_either;
        $display("idle: %s: %0d STATUS reads judged busy, %0d idle, %0d open", name, busy, idle, either);
        if (need_busy && busy == 0)
            fail($sformatf("idle: %s: no STATUS read fell where work was surely held", name));
        if (need_idle && idle == 0)
            fail($sformatf("idle: %s: no STATUS read fell where the slice was surely idle", name));
        case_busy = reads_busy;
        case_idle = reads_idle;
        case_either = reads_either;
    endtask

    // VECTOR FILES
    task automatic load_vectors(input string name);
        string in_path;
        string out_path;
        int fd;

        in_path = {cases_dir, "/top_", name, "_in.hex"};
        out_path = {cases_dir, "/top_", name, "_out.hex"};
        fd = $fopen(in_path, "r");
        if (fd == 0)
            fail({"vector file missing: ", in_path});
        $fclose(fd);
        fd = $fopen(out_path, "r");
        if (fd == 0)
            fail({"vector file missing: ", out_path});
        $fclose(fd);

        for (int k = 0; k < IN_DEPTH; k++)
            in_mem[k] = '0;
        for (int k = 0; k < OUT_DEPTH; k++)
            out_mem[k] = '0;
        $readmemh(in_path, in_mem);
        $readmemh(out_path, out_mem);
        in_count = int'(in_mem[0]);
        out_count = int'(out_mem[0]);
        if (in_count < 1 || in_count >= IN_DEPTH)
            fail($sformatf("%s holds %0d words", in_path, in_count));
        if (out_count < 0 || out_count >= OUT_DEPTH || out_count % TILE_BEATS != 0)
            fail($sformatf("%s holds %0d beats", out_path, out_count));
    endtask

    // The first tile of the one-group stream and its clear color serve as the known tile
    task automatic take_known_tile();
        int k;

        load_vectors("onegroup");
        k = 1;
        while (k <= in_count && in_mem[k][263:260] != KIND_TRIANGLE) begin
            if (in_mem[k][263:260] == KIND_CLEAR)
                known_clear = in_mem[k][63:0];
            k = k + 1;
        end
        known_first = in_mem[k][255:0];
        known_second = in_mem[k + 1][255:0];
        known_end = k + 1;
        if (in_mem[k + 1][263:260] != KIND_TRIANGLE || !in_mem[k + 1][256] || !known_first[255] || known_second[255]
            || out_count < TILE_BEATS)
            fail("the one-group stream does not open with a one-triangle tile");
        for (int b = 0; b < TILE_BEATS; b++)
            known_out[b] = out_mem[1 + b];
    endtask

    task automatic expect_beat(input logic [127:0] beat, input logic [127:0] alternate);
        expect_q.push_back(beat);
        expect_alt_q.push_back(alternate);
    endtask

    task automatic push_expected_file(input int first, input int last);
        for (int k = first; k <= last; k++)
            expect_beat(out_mem[k], out_mem[k]);
    endtask

    task automatic push_source_words(input int first, input int last);
        for (int k = first; k <= last; k++)
            source_q.push_back(in_mem[k]);
    endtask

    task automatic send_known();
        for (int b = 0; b < TILE_BEATS; b++)
            expect_beat(known_out[b], known_out[b]);
        source_q.push_back(triangle_word(known_first, 1'b0));
        source_q.push_back(triangle_word(known_second, 1'b1));
    endtask

    // REFERENCE BLEND
    function automatic word64 mul16(input word64 x, input word64 y);
        return (2 * x * y + 65535) / 131070;
    endfunction

    function automatic logic [63:0] blend_pixel(input logic [31:0] color, input int coverage,
                                                input logic [63:0] destination);
        word64 cov16;
        word64 source [4];
        word64 inverse;
        word64 value;
        logic [63:0] pixel;

        cov16 = (word64'(coverage) * 65535 + 2048) / 4096;
        for (int ch = 0; ch < 4; ch++)
            source[ch] = mul16(word64'(color[8 * ch +: 8]) * 257, cov16);
        inverse = 65535 - source[3];
        for (int ch = 0; ch < 4; ch++) begin
            value = source[ch] + mul16(word64'(destination[16 * ch +: 16]), inverse);
            pixel[16 * ch +: 16] = (value > 65535) ? 16'hFFFF : value[15:0];
        end
        return pixel;
    endfunction

    // Right isosceles triangles on whole pixels with legs along the axes. Their crossings are exact,
    // so a pixel is fully covered, half covered (on the hypotenuse) or not covered at all.
    function automatic logic [255:0] right_first(input int tile_x, input int tile_y, input int corner_x,
                                                 input int corner_y, input int sign_x, input int sign_y,
                                                 input int leg, input logic [31:0] color);
        logic [255:0] beat;
        int origin_x;
        int origin_y;

        origin_x = (tile_x * 16 + corner_x) * 256;
        origin_y = (tile_y * 16 + corner_y) * 256;
        beat = '0;
        beat[21:0] = 22'(origin_x);
        beat[43:22] = 22'(origin_y);
        beat[65:44] = 22'(origin_x + sign_x * leg * 256);
        beat[87:66] = 22'(origin_y);
        beat[109:88] = 22'(origin_x);
        beat[131:110] = 22'(origin_y + sign_y * leg * 256);
        beat[163:132] = color;
        beat[172:164] = 9'(tile_x);
        beat[181:173] = 9'(tile_y);
        beat[255] = 1'b1;
        return beat;
    endfunction

    // Slopes as the setup unit delivers them: a vertical or horizontal edge saturates its infinite slope
    function automatic logic [255:0] right_second(input int sign_x, input int sign_y);
        logic [255:0] beat;
        logic [23:0] diagonal;

        diagonal = (sign_x * sign_y > 0) ? 24'hFF0000 : 24'h010000;
        beat = '0;
        beat[47:24] = (sign_x > 0) ? 24'h7FFFFF : 24'h800000;
        beat[71:48] = diagonal;
        beat[95:72] = diagonal;
        beat[119:96] = (sign_y > 0) ? 24'h800000 : 24'h7FFFFF;
        return beat;
    endfunction

    function automatic int right_coverage(input int x, input int y, input int corner_x, input int corner_y,
                                          input int sign_x, input int sign_y, input int leg);
        int i;
        int j;

        i = (sign_x > 0) ? x - corner_x : corner_x - 1 - x;
        j = (sign_y > 0) ? y - corner_y : corner_y - 1 - y;
        if (i < 0 || j < 0)
            return 0;
        if (i + j <= leg - 2)
            return 4096;
        if (i + j == leg - 1)
            return 2048;
        return 0;
    endfunction

    // REFERENCE COVERAGE
    function automatic longint reciprocal(input longint slope);
        longint magnitude;
        longint result;

        magnitude = (slope < 0) ? -slope : slope;
        if (magnitude == 0)
            magnitude = 1;
        result = ((longint'(1) <<< 33) + magnitude) / (2 * magnitude);
        return (slope < 0) ? -result : result;
    endfunction

    // One clip stage (axis 0 clips x, axis 1 clips y)
    function automatic void clip_stage(input int axis, input longint bound, input bit keep_above,
                                       input longint anchor [3][2], input longint slope [3], inout int count,
                                       inout longint vertex [8][2], inout int line [8]);
        longint kept [8][2];
        int kept_line [8];
        int kept_count;
        int other;
        int q;
        bit p_in;
        bit q_in;
        longint across;
        longint low;
        longint high;

        other = 1 - axis;
        kept_count = 0;
        for (int k = 0; k < count; k++) begin
            q = (k + 1) % count;
            p_in = keep_above ? (vertex[k][axis] >= bound) : (vertex[k][axis] <= bound);
            q_in = keep_above ? (vertex[q][axis] >= bound) : (vertex[q][axis] <= bound);
            if (p_in && kept_count < 8) begin
                kept[kept_count] = vertex[k];
                kept_line[kept_count] = line[k];
                kept_count = kept_count + 1;
            end
            if (p_in != q_in) begin
                if (line[k] == 3) begin
                    across = vertex[k][other];
                end else begin
                    across = anchor[line[k]][other]
                             + (((bound - anchor[line[k]][axis]) * slope[line[k]] + 32768) >>> 16);
                    low = (vertex[k][other] < vertex[q][other]) ? vertex[k][other] : vertex[q][other];
                    high = (vertex[k][other] > vertex[q][other]) ? vertex[k][other] : vertex[q][other];
                    across = (across < low) ? low : (across > high) ? high : across;
                end
                if (kept_count < 8) begin
                    kept[kept_count][axis] = bound;
                    kept[kept_count][other] = across;
                    kept_line[kept_count] = p_in ? 3 : line[k];
                    kept_count = kept_count + 1;
                end
            end
        end
        count = kept_count;
        vertex = kept;
        line = kept_line;
    endfunction

    // Coverage of pixel (px, py) by a triangle given as its two beats, as a lane computes it
    function automatic int reference_coverage(input logic [255:0] first, input logic [255:0] second, input int px,
                                              input int py);
        longint anchor [3][2];
        longint dydx [3];
        longint dxdy [3];
        longint delivered_dydx;
        longint delivered_dxdy;
        longint vertex [8][2];
        int line [8];
        int count;
        longint twice_area;
        logic signed [39:0] wrapped;
        longint magnitude;
        longint quotient;

        for (int v = 0; v < 3; v++) begin
            anchor[v][0] = longint'($signed(first[44 * v +: 22])) - longint'(px) * 256;
            anchor[v][1] = longint'($signed(first[44 * v + 22 +: 22])) - longint'(py) * 256;
            vertex[v] = anchor[v];
            line[v] = v;
        end
        for (int e = 0; e < 3; e++) begin
            delivered_dydx = longint'($signed(second[48 * e +: 24]));
            delivered_dxdy = longint'($signed(second[48 * e + 24 +: 24]));
            if ((delivered_dydx < 0 ? -delivered_dydx : delivered_dydx)
                <= (delivered_dxdy < 0 ? -delivered_dxdy : delivered_dxdy)) begin
                dydx[e] = delivered_dydx;
                dxdy[e] = reciprocal(delivered_dydx);
            end else begin
                dydx[e] = reciprocal(delivered_dxdy);
                dxdy[e] = delivered_dxdy;
            end
        end

        count = 3;
        clip_stage(0, 0, 1'b1, anchor, dydx, count, vertex, line);
        clip_stage(0, 256, 1'b0, anchor, dydx, count, vertex, line);
        clip_stage(1, 0, 1'b1, anchor, dxdy, count, vertex, line);
        clip_stage(1, 256, 1'b0, anchor, dxdy, count, vertex, line);
        if (count == 0)
            return 0;

        twice_area = 0;
        for (int k = 0; k < count; k++)
            twice_area = twice_area + vertex[k][0] * vertex[(k + 1) % count][1]
                         - vertex[(k + 1) % count][0] * vertex[k][1];
        wrapped = 40'(twice_area);
        magnitude = (wrapped < 0) ? -longint'(wrapped) : longint'(wrapped);
        quotient = magnitude >> 5;
        if ((magnitude & 31) > 16 || ((magnitude & 31) == 16 && quotient[0]))
            quotient = quotient + 1;
        return (quotient > 4096) ? 4096 : int'(quotient);
    endfunction

    // Slope as the setup unit delivers it, truncated and saturated to signed 8.16
    function automatic logic [23:0] delivered_slope(input longint rise, input longint run);
        longint slope;

        if (run == 0)
            return (rise > 0) ? 24'h7FFFFF : 24'h800000;
        slope = rise * 65536 / run;
        if (slope > 64'sh7FFFFF)
            return 24'h7FFFFF;
        if (slope < -64'sh800000)
            return 24'h800000;
        return 24'(slope);
    endfunction

    // The long edge runs from a vertex far outside the tile into pixel (corner_x, corner_y), and its slope in
    // the steep axis is delivered as unit (0 or +-1 LSB), so the reciprocal takes its unit case. The far vertex
    // is placed where the crossing made with that reciprocal lands inside the pixel and moves the polygon.
    function automatic logic [511:0] unit_slope_triangle(input int tile_x, input int tile_y, input int corner_x,
                                                         input int corner_y, input int edge_index,
                                                         input int orientation, input int reach, input int unit,
                                                         input logic [31:0] color);
        longint layout [3][2];
        longint vertex [3][2];
        longint swapped;
        logic [255:0] first;
        logic [255:0] second;
        int v;

        layout[0] = '{-reach, 100 - longint'(reach) * 65536};
        layout[1] = '{200, 200};
        layout[2] = '{768, -1024};
        for (int k = 0; k < 3; k++) begin
            if (orientation[0])
                layout[k][0] = 256 - layout[k][0];
            if (orientation[1])
                layout[k][1] = 256 - layout[k][1];
            if (orientation[2]) begin
                swapped = layout[k][0];
                layout[k][0] = layout[k][1];
                layout[k][1] = swapped;
            end
            v = (edge_index + k) % 3;
            vertex[v][0] = longint'(tile_x * 16 + corner_x) * 256 + layout[k][0];
            vertex[v][1] = longint'(tile_y * 16 + corner_y) * 256 + layout[k][1];
        end

        first = '0;
        second = '0;
        for (v = 0; v < 3; v++) begin
            first[44 * v +: 22] = 22'(vertex[v][0]);
            first[44 * v + 22 +: 22] = 22'(vertex[v][1]);
            second[48 * v +: 24] = delivered_slope(vertex[(v + 1) % 3][1] - vertex[v][1],
                                                   vertex[(v + 1) % 3][0] - vertex[v][0]);
            second[48 * v + 24 +: 24] = delivered_slope(vertex[(v + 1) % 3][0] - vertex[v][0],
                                                        vertex[(v + 1) % 3][1] - vertex[v][1]);
        end
        if (orientation[2])
            second[48 * edge_index +: 24] = 24'(unit);
        else
            second[48 * edge_index + 24 +: 24] = 24'(unit);
        first[163:132] = color;
        first[172:164] = 9'(tile_x);
        first[181:173] = 9'(tile_y);
        first[255] = 1'b1;
        return {second, first};
    endfunction

    // SHADOW TILE
    logic [63:0] shadow [256];
    int shadow_tile_x = 0;
    int shadow_tile_y = 0;
    bit shadow_sends = 1'b1;

    task automatic shadow_begin(input int tile_x, input int tile_y, input logic [63:0] clear);
        shadow_tile_x = tile_x;
        shadow_tile_y = tile_y;
        for (int k = 0; k < 256; k++)
            shadow[k] = clear;
    endtask

    // The box starts at tile pixel (box_x, box_y) and spans leg + 1 pixels; every pixel of its groups blends
    task automatic shadow_triangle(input int box_x, input int box_y, input int sign_x, input int sign_y,
                                   input int leg, input logic [31:0] color, input logic last);
        int corner_x;
        int corner_y;

        corner_x = (sign_x > 0) ? box_x : box_x + leg;
        corner_y = (sign_y > 0) ? box_y : box_y + leg;
        for (int y = 4 * (box_y >> 2); y < 4 * (((box_y + leg) >> 2) + 1); y++)
            for (int x = 4 * (box_x >> 2); x < 4 * (((box_x + leg) >> 2) + 1); x++)
                shadow[16 * y + x] = blend_pixel(color,
                                                 right_coverage(x, y, corner_x, corner_y, sign_x, sign_y, leg),
                                                 shadow[16 * y + x]);
        if (shadow_sends) begin
            source_q.push_back(triangle_word(right_first(shadow_tile_x, shadow_tile_y, corner_x, corner_y, sign_x,
                                                         sign_y, leg, color), 1'b0));
            source_q.push_back(triangle_word(right_second(sign_x, sign_y), last));
        end
    endtask

    // Any triangle; every pixel of the groups it walks blends with the reference coverage
    task automatic shadow_general(input logic [255:0] first, input logic [255:0] second, input logic last);
        int group_x_first;
        int group_x_last;
        int group_y_first;
        int group_y_last;

        if (walk_groups(first, group_x_first, group_x_last, group_y_first, group_y_last))
            for (int y = 4 * group_y_first; y < 4 * group_y_last + 4; y++)
                for (int x = 4 * group_x_first; x < 4 * group_x_last + 4; x++)
                    shadow[16 * y + x] = blend_pixel(first[163:132],
                                                     reference_coverage(first, second, 16 * shadow_tile_x + x,
                                                                        16 * shadow_tile_y + y),
                                                     shadow[16 * y + x]);
        source_q.push_back(triangle_word(first, 1'b0));
        source_q.push_back(triangle_word(second, last));
    endtask

    task automatic shadow_finish();
        for (int b = 0; b < TILE_BEATS; b++)
            expect_beat({shadow[2 * b + 1], shadow[2 * b]}, {shadow[2 * b + 1], shadow[2 * b]});
    endtask

    task automatic send_synthetic(input int tile_x, input int tile_y, input int group_x, input int group_y,
                                  input logic [31:0] color, input logic [63:0] clear);
        shadow_begin(tile_x, tile_y, clear);
        shadow_triangle(4 * group_x, 4 * group_y, 1, 1, 3, color, 1'b1);
        shadow_finish();
    endtask

    task automatic send_synthetic_either(input int tile_x, input int tile_y, input int group_x, input int group_y,
                                         input logic [31:0] color, input logic [63:0] clear,
                                         input logic [63:0] alternate);
        logic [63:0] other [256];

        shadow_begin(tile_x, tile_y, alternate);
        shadow_sends = 1'b0;
        shadow_triangle(4 * group_x, 4 * group_y, 1, 1, 3, color, 1'b1);
        shadow_sends = 1'b1;
        other = shadow;
        shadow_begin(tile_x, tile_y, clear);
        shadow_triangle(4 * group_x, 4 * group_y, 1, 1, 3, color, 1'b1);
        for (int b = 0; b < TILE_BEATS; b++)
            expect_beat({shadow[2 * b + 1], shadow[2 * b]}, {other[2 * b + 1], other[2 * b]});
    endtask

    // Chains of four-group triangles. Each starts in the group where the one before ended, or in a group
    // that differs from it in a single address bit, so forwarding sees true and false matches in
    // back-to-back windows.
    task automatic send_hazard_chain(input int tile_x, input int tile_y, input int count, inout int group_x,
                                     inout int group_y, input logic [63:0] clear);
        int next_x;
        int next_y;
        int kind;
        int tries;

        shadow_begin(tile_x, tile_y, clear);
        for (int k = 0; k < count; k++) begin
            kind = k % 5;
            tries = 0;
            do begin
                next_x = group_x ^ ((kind == 1) ? 1 : (kind == 2) ? 2 : 0);
                next_y = group_y ^ ((kind == 3) ? 1 : (kind == 4) ? 2 : 0);
                kind = (kind + 1) % 5;
                tries = tries + 1;
            end while ((next_x > 2 || next_y > 2) && tries < 5);
            if (next_x > 2 || next_y > 2) begin
                next_x = random_below(3);
                next_y = random_below(3);
            end
            if (k == count - 1) begin
                next_x = (next_x > 1) ? 1 : next_x;
                next_y = (next_y > 1) ? 1 : next_y;
            end
            shadow_triangle(4 * next_x + 1 + random_below(3), 4 * next_y + 1 + random_below(3),
                            random_below(2) ? 1 : -1, random_below(2) ? 1 : -1, 3 + random_below(2),
                            random_color8(), k == count - 1);
            group_x = next_x + 1;
            group_y = next_y + 1;
        end
        shadow_finish();
    endtask

    function automatic logic [31:0] random_color8();
        logic [7:0] alpha;

        alpha = 8'(random_below(256));
        return {alpha, 8'(random_below(int'(alpha) + 1)), 8'(random_below(int'(alpha) + 1)),
                8'(random_below(int'(alpha) + 1))};
    endfunction

    // WALK COUNT
    // Group range of a triangle's walk in its tile, as the dispatcher clamps the bounding box
    function automatic bit walk_groups(input logic [255:0] first, output int group_x_first, output int group_x_last,
                                       output int group_y_first, output int group_y_last);
        int xs [3];
        int ys [3];
        int x_min;
        int x_max;
        int y_min;
        int y_max;
        int origin_x;
        int origin_y;
        int x0;
        int x1;
        int y0;
        int y1;

        for (int v = 0; v < 3; v++) begin
            xs[v] = int'($signed(first[44 * v +: 22]));
            ys[v] = int'($signed(first[44 * v + 22 +: 22]));
        end
        x_min = xs[0];
        x_max = xs[0];
        y_min = ys[0];
        y_max = ys[0];
        for (int v = 1; v < 3; v++) begin
            x_min = (xs[v] < x_min) ? xs[v] : x_min;
            x_max = (xs[v] > x_max) ? xs[v] : x_max;
            y_min = (ys[v] < y_min) ? ys[v] : y_min;
            y_max = (ys[v] > y_max) ? ys[v] : y_max;
        end

        origin_x = int'(first[172:164]) * 16;
        origin_y = int'(first[181:173]) * 16;
        x0 = ((x_min >>> 8) > origin_x) ? (x_min >>> 8) : origin_x;
        x1 = ((x_max >>> 8) < origin_x + 15) ? (x_max >>> 8) : origin_x + 15;
        y0 = ((y_min >>> 8) > origin_y) ? (y_min >>> 8) : origin_y;
        y1 = ((y_max >>> 8) < origin_y + 15) ? (y_max >>> 8) : origin_y + 15;
        group_x_first = (x0 - origin_x) >> 2;
        group_x_last = (x1 - origin_x) >> 2;
        group_y_first = (y0 - origin_y) >> 2;
        group_y_last = (y1 - origin_y) >> 2;
        return x0 <= x1 && y0 <= y1;
    endfunction

    function automatic int triangle_jobs(input logic [255:0] first, input logic last);
        int group_x_first;
        int group_x_last;
        int group_y_first;
        int group_y_last;

        if (!walk_groups(first, group_x_first, group_x_last, group_y_first, group_y_last))
            return last ? 2 : 0;
        return 16 * (group_x_last - group_x_first + 1) * (group_y_last - group_y_first + 1);
    endfunction

    function automatic longint stream_jobs();
        longint jobs;
        logic [255:0] first;

        jobs = 0;
        first = '0;
        for (int k = 1; k <= in_count; k++) begin
            if (in_mem[k][263:260] == KIND_TRIANGLE) begin
                if (in_mem[k][255])
                    first = in_mem[k][255:0];
                else
                    jobs = jobs + triangle_jobs(first, in_mem[k][256]);
            end
        end
        return jobs;
    endfunction

    // COMMON STEPS
    task automatic wait_tri_ready(input string what);
        for (int k = 0; k < READY_LIMIT; k++) begin
            @(posedge clk);
            if (tri_tready === 1'b1)
                return;
        end
        fail($sformatf("tri_tready did not rise within %0d cycles %s", READY_LIMIT, what));
    endtask

    task automatic wait_drained(input string what);
        while (expect_q.size() != 0 || source_q.size() != 0 || source_busy)
            @(posedge clk);
        repeat (300) begin
            @(posedge clk);
            if (res_tvalid === 1'b1)
                fail({"resolve beats beyond the expected ones after ", what});
        end
    endtask

    task automatic start_up();
        rst_n = 1'b0;
        hresetn <= 1'b0;
        #(30.0 + random_ns(0.0, 5.0));
        rst_n = 1'b1;

        // No register values can arrive while the fabric is held in reset
        repeat (30) begin
            @(posedge clk);
            if (tri_tready !== 1'b0)
                fail("tri_tready rose before the register values crossed");
        end

        @(posedge hclk);
        hresetn <= 1'b1;
        @(posedge hclk);
        ahb_checks_armed = 1'b1;
        wait_tri_ready("after power-on reset");
    endtask

    task automatic drop_traffic();
        source_abort = 1'b1;
        source_q.delete();
        expect_q.delete();
        expect_alt_q.delete();
        wait (!source_busy);
        source_abort = 1'b0;
        tiles_resolved = 0;
    endtask

    task automatic assert_rst_n();
        rst_n = 1'b0;
        rst_assert_time = $realtime;
        #0.01;
        if (tri_tready !== 1'b0 || res_tvalid !== 1'b0)
            fail("tri_tready or res_tvalid not forced to 0 as rst_n fell");
        drop_traffic();
    endtask

    task automatic release_rst_n(input real length_ns);
        real remaining;

        remaining = rst_assert_time + length_ns - $realtime;
        if (remaining > 0.0)
            #(remaining);
        rst_n = 1'b1;
    endtask

    task automatic pulse_hresetn_min();
        @(posedge hclk);
        hresetn <= 1'b0;
        repeat (4)
            @(posedge hclk);
        hresetn <= 1'b1;
    endtask

    task automatic check_registers_idle(input logic error_bit, input int tiles);
        ahb_expect(REG_STATUS, STATUS_IDLE | {31'h0, error_bit}, "STATUS at rest");
        ahb_poll(REG_TILES, 32'hFFFF, 32'(tiles & 16'hFFFF), "TILES does not count the resolved tiles");
    endtask

    // TESTS
    task automatic run_vectors(input string name, input int gap_percent, input int sink, input int hold_cycles);
        load_vectors(name);
        start_up();
        source_gap_percent = gap_percent;
        sink_mode = (hold_cycles > 0) ? SINK_HOLD : sink;
        push_expected_file(1, out_count);
        push_source_words(1, in_count);

        if (hold_cycles > 0) begin
            repeat (hold_cycles)
                @(posedge clk);
            if (res_tvalid !== 1'b1)
                fail("no tile is offered while res_tready is held low");
            sink_mode = sink;
        end

        wait_drained(name);
        $display("%s: %0d resolve beats matched", name, out_count);
        check_registers_idle(1'b0, out_count / TILE_BEATS);
    endtask

    task automatic run_hazard();
        int group_x;
        int group_y;
        logic [63:0] clear;

        load_vectors("hazard");
        start_up();
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;
        push_expected_file(1, out_count);
        push_source_words(1, in_count);
        wait_drained("hazard");
        $display("hazard: %0d resolve beats matched", out_count);

        // FORWARDING CHAINS
        clear = {random_word(), random_word()};
        commit_clear(clear);
        group_x = random_below(3);
        group_y = random_below(3);
        send_hazard_chain(77, 301, 60, group_x, group_y, clear);
        send_hazard_chain(77, 302, 30, group_x, group_y, clear);
        send_hazard_chain(78, 302, 30, group_x, group_y, clear);
        wait_drained("forwarding chains");
        $display("hazard: forwarding chains matched");
        check_registers_idle(1'b0, out_count / TILE_BEATS + 3);

        // ONE TILE TWICE
        // Back to back in the two buffers, so the second tile blends its pixels while the first one still
        // blends and resolves the same pixels, and each must start from the clear color.
        send_hazard_chain(79, 302, 20, group_x, group_y, clear);
        send_hazard_chain(79, 302, 20, group_x, group_y, clear);
        wait_drained("one tile twice");
        $display("hazard: one tile twice in a row matched");
        check_registers_idle(1'b0, out_count / TILE_BEATS + 5);
    endtask

    task automatic run_workload();
        longint calibration;
        longint start_cycle;
        longint end_cycle;
        longint cycles;
        longint jobs;
        int issue_cycles;
        real figure;

        load_vectors("workload");
        start_up();
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;

        // CALIBRATION
        accept_cycles.delete();
        send_synthetic(7, 3, 2, 1, 32'hC0906030, committed_clear);
        wait_drained("calibration tile");
        calibration = last_result_cycle - accept_cycles[1];

        // STREAM
        accept_cycles.delete();
        push_expected_file(1, out_count);
        push_source_words(1, in_count);
        wait_drained("workload");
        start_cycle = accept_cycles[1];
        end_cycle = last_result_cycle;

        // Results are the 16 lane jobs of every walked group. At the ports the span from the first
        // triangle's second beat to the last resolve beat also holds set-up, lane, blend and resolve
        // latency. The one-group calibration tile shows that latency plus the span of its own jobs, so
        // subtracting the difference leaves the cycles from the first result to the last. Its 8 jobs a row
        // start at lane 0 of a fresh window and take ROW_LANES slots of each 8-cycle window.
        issue_cycles = 8 * (7 / ROW_LANES) + 7 % ROW_LANES + 1;
        cycles = (end_cycle - start_cycle) - (calibration - issue_cycles);
        jobs = stream_jobs();
        if (cycles <= 0)
            fail($sformatf("issue span of %0d cycles", cycles));
        figure = real'(jobs) / real'(cycles);
        $display("workload: %0d lane jobs over %0d cycles (port span %0d, calibration %0d, its jobs %0d)",
                 jobs, cycles, end_cycle - start_cycle, calibration, issue_cycles);
        $display("FIGURE results_per_cycle %0.3f", figure);
        if (figure < FIGURE_FLOOR)
            fail($sformatf("results per cycle %0.4f below %0.4f", figure, FIGURE_FLOOR));
        check_registers_idle(1'b0, out_count / TILE_BEATS + 1);
    endtask

    task automatic run_random();
        logic [63:0] clear;
        logic [511:0] beats;
        logic [31:0] color;

        run_vectors("random", 40, SINK_RANDOM, 0);

        // UNIT SLOPES
        clear = {random_word(), random_word()};
        commit_clear(clear);
        for (int orientation = 0; orientation < 8; orientation++)
            for (int unit = -1; unit <= 1; unit++) begin
                shadow_begin(200 + orientation, 250 + unit, clear);
                for (int e = 0; e < 3; e++) begin
                    color = random_word();
                    beats = unit_slope_triangle(200 + orientation, 250 + unit, 4 + 3 * e, 5 + 2 * e, e, orientation,
                                                1 + random_below(15), unit, {8'hFF, color[23:0]});
                    shadow_general(beats[255:0], beats[511:256], e == 2);
                end
                shadow_finish();
            end
        wait_drained("unit slopes");
        $display("random: unit slope tiles matched");
        check_registers_idle(1'b0, out_count / TILE_BEATS + 24);
    endtask

    // TILE SHAPES
    // One right triangle at a random place and orientation, whose box covers 1, 2, 4, 6, 9 or 16 groups
    function automatic int shape_groups(input int shape);
        case (shape)
            0: return 1;
            1: return 2;
            2: return 4;
            3: return 6;
            4: return 9;
            default: return 16;
        endcase
    endfunction

    task automatic shadow_shape(input int shape, input logic [31:0] color, input logic last);
        int group_x;
        int group_y;
        int sign_x;
        int sign_y;

        group_x = random_below(2);
        group_y = random_below(2);
        sign_x = random_below(2) ? 1 : -1;
        sign_y = random_below(2) ? 1 : -1;
        case (shape)
            0: shadow_triangle(4 * (2 * group_x + random_below(2)), 4 * (2 * group_y + random_below(2)), sign_x, sign_y,
                               3, color, last);
            1: shadow_triangle(4 * group_x + 2, 4 * group_y, sign_x, sign_y, 3, color, last);
            2: shadow_triangle(4 * group_x + 2, 4 * group_y + 2, sign_x, sign_y, 3, color, last);
            3: shadow_triangle(4 * group_x, 4 * group_y + 2, sign_x, sign_y, 7, color, last);
            4: shadow_triangle(4 * group_x + 2, 4 * group_y + 2, sign_x, sign_y, 7, color, last);
            default: shadow_triangle(0, 0, sign_x, sign_y, 15, color, last);
        endcase
    endtask

    // Edge of the last job of a triangle of n groups whose second beat was accepted with the dispatcher idle: 19
    // cycles of set-up, then 8 slots a group from lane 0 of a fresh window
    function automatic longint last_job_edge(input longint accepted_at, input int groups);
        return accepted_at + 19 + 8 * ((8 * groups - 1) / ROW_LANES) + (8 * groups - 1) % ROW_LANES;
    endfunction

    // COMMIT AGAINST A CREDIT WAIT
    // Tile A's last resolve beat is held, tile B of 4 to 16 groups takes the other buffer from an idle dispatcher,
    // and tile C waits for A's buffer. A's beat is let go so that its credit is back 1 to 8 cycles after B's last
    // job, inside B's last window or just after it. C's first job takes the next lane slot after the return, one
    // cycle later or up to 8 - ROW_LANES more when the window's empty slots come first, and C's buffer is taken 3
    // cycles after that job. A commit is timed so that its capture falls just after the latest take allowed, or
    // well before the earliest, using the delay from commit start to capture that the previous commit showed.
    localparam int CREDIT_SWEEP = 32;
    localparam int WAIT_LIMIT = 9 - ROW_LANES;

    task automatic commit_against_credit_wait();
        logic [63:0] old_color;
        logic [63:0] new_color;
        realtime written_ns;
        int shape;
        int capture_target;             // edges after the held last beat is taken
        longint capture_delay;
        longint return_edge;
        longint release_at;
        longint commit_at;
        longint tile_end;
        longint take_first;
        longint take_last;
        longint capture_first;
        longint capture_last;
        int alternates;
        int old_tiles;
        int new_tiles;
        int before_take;
        int after_take;

        source_gap_percent = 0;
        old_tiles = 0;
        new_tiles = 0;
        before_take = 0;
        after_take = 0;
        capture_delay = $rtoi(10.0 * HCLK_HALF_NS / period_ns) + 3;
        for (int point = 0; point < CREDIT_SWEEP; point++) begin
            old_color = committed_clear;
            new_color = {random_word(), random_word()};
            alternates = alternate_tiles;

            // TILE A
            sink_mode = SINK_HOLD_LAST;
            last_hold_cycles = PROGRESS_LIMIT;
            last_held = 1'b0;
            send_synthetic(160 + point, 80, random_below(4), random_below(4), random_color8(), old_color);
            while (!last_held)
                @(posedge clk);
            repeat (20)
                @(posedge clk);

            // TILES B AND C
            shape = 2 + point / 8;
            accept_cycles.delete();
            shadow_begin(160 + point, 81, old_color);
            shadow_shape(shape, random_color8(), 1'b1);
            shadow_finish();
            send_synthetic_either(160 + point, 82, random_below(4), random_below(4), random_color8(), old_color,
                                  new_color);
            while (accept_cycles.size() < 2)
                @(posedge clk);

            // The beat is taken two edges after the sink lets it go, because res_tready is registered
            return_edge = last_job_edge(accept_cycles[1], shape_groups(shape)) + 1 + point % 8;
            release_at = return_edge - CREDIT_CYCLES - 2;
            case ((point + point / 8) % 4)
                0: capture_target = CREDIT_CYCLES + WAIT_LIMIT + 3;
                1: capture_target = CREDIT_CYCLES + WAIT_LIMIT + 4;
                2: capture_target = CREDIT_CYCLES + WAIT_LIMIT + 5;
                default: capture_target = CREDIT_CYCLES - 3;
            endcase
            commit_at = return_edge - CREDIT_CYCLES + capture_target - capture_delay;

            // COMMIT AND RELEASE
            tile_end_cycles.delete();
            fork
                begin
                    while (cycle < release_at)
                        @(posedge clk);
                    #(DRIVE_SKEW_NS);
                    sink_mode = SINK_ALWAYS;
                end
                begin
                    while (cycle < commit_at)
                        @(posedge clk);
                    ahb_write(REG_CLEAR_RG, new_color[31:0]);
                    ahb_write(REG_CLEAR_BA, new_color[63:32]);
                    written_ns = $realtime;
                end
            join
            ahb_poll(REG_STATUS, 32'h4, 32'h0, "commit against a credit wait never taken");
            committed_clear = new_color;
            wait_drained($sformatf("commit against a credit return %0d cycles after the last job", 1 + point % 8));

            // JUDGEMENT
            tile_end = tile_end_cycles[0];
            if (tile_end + CREDIT_CYCLES != return_edge)
                fail($sformatf("the held last beat was taken at edge %0d, not %0d", tile_end, return_edge - CREDIT_CYCLES));
            take_first = tile_end + CREDIT_CYCLES + 1 + 3;
            take_last = tile_end + CREDIT_CYCLES + WAIT_LIMIT + 3;
            capture_window(written_ns, capture_first, capture_last);
            capture_delay = capture_first - commit_at;
            before_take = before_take + ((capture_last < take_first) ? 1 : 0);
            after_take = after_take + ((capture_first >= take_last) ? 1 : 0);
            if (alternate_tiles != alternates) begin
                new_tiles = new_tiles + 1;
                if (capture_first >= take_last)
                    fail($sformatf("a tile that waited for a credit used a color captured %0d edges or more after the last beat that returned it, after %0d",
                                   capture_first - tile_end, take_last - tile_end));
            end else begin
                old_tiles = old_tiles + 1;
                if (capture_last < take_first)
                    fail($sformatf("a tile that waited for a credit kept the old color captured %0d edges or less after the last beat that returned it, before %0d",
                                   capture_last - tile_end, take_first - tile_end));
            end
        end
        if (before_take == 0 || after_take == 0)
            fail($sformatf("the credit wait sweep has %0d captures surely before the take and %0d surely after it",
                           before_take, after_take));
        $display("clearcolor: commits against a credit wait, %0d tiles kept the old color, %0d took the new one",
                 old_tiles, new_tiles);
        $display("clearcolor: %0d commits captured surely before the take at edge E+%0d, %0d surely after edge E+%0d",
                 before_take, take_first - tile_end, after_take, take_last - tile_end);
    endtask

    task automatic run_clearcolor();
        logic [63:0] old_color;
        logic [63:0] new_color;
        longint accepted_at;
        longint written_at;
        realtime written_ns;
        longint taken_at;
        longint capture_first;
        longint capture_last;
        int alternates;
        int old_tiles;
        int new_tiles;
        int before_take;
        int after_take;

        run_vectors("clearcolor", 5, SINK_STRETCHES, 0);

        // COMMIT AGAINST A TILE START
        // A one-triangle tile and a commit start a swept number of cycles apart. The tile's first job issues 19
        // cycles after its second beat and its buffer is taken 3 cycles later, with the color then held.
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;
        old_tiles = 0;
        new_tiles = 0;
        before_take = 0;
        after_take = 0;
        for (int delay = -12; delay < 12; delay++) begin
            old_color = committed_clear;
            new_color = {random_word(), random_word()};
            alternates = alternate_tiles;
            accept_cycles.delete();
            fork
                begin
                    repeat ((delay < 0) ? -delay : 0)
                        @(posedge clk);
                    send_synthetic_either(102 + delay, 40, (delay + 12) % 4, ((delay + 12) / 4) % 4, random_color8(),
                                          old_color, new_color);
                end
                begin
                    repeat ((delay > 0) ? delay : 0)
                        @(posedge clk);
                    ahb_write(REG_CLEAR_RG, new_color[31:0]);
                    ahb_write(REG_CLEAR_BA, new_color[63:32]);
                    written_at = cycle;
                    written_ns = $realtime;
                end
            join
            while (accept_cycles.size() < 2)
                @(posedge clk);
            accepted_at = accept_cycles[1];
            ahb_poll(REG_STATUS, 32'h4, 32'h0, "commit against a tile start never taken");
            taken_at = cycle;
            committed_clear = new_color;
            wait_drained($sformatf("commit %0d cycles after a tile", delay));

            // The take is at the 22nd edge after the second beat
            capture_window(written_ns, capture_first, capture_last);
            before_take = before_take + ((capture_last < accepted_at + 22) ? 1 : 0);
            after_take = after_take + ((capture_first >= accepted_at + 22) ? 1 : 0);
            if (alternate_tiles != alternates) begin
                new_tiles = new_tiles + 1;
                if (written_at > accepted_at + 22)
                    fail($sformatf("a tile used a color committed %0d cycles after its second beat, after its buffer was taken",
                                   written_at - accepted_at));
                if (capture_first >= accepted_at + 22)
                    fail($sformatf("a tile used a color captured %0d cycles or more after its second beat, after its buffer was taken",
                                   capture_first - accepted_at));
            end else begin
                old_tiles = old_tiles + 1;
                if (taken_at < accepted_at + 22)
                    fail($sformatf("a tile kept the old color although the commit was taken %0d cycles after its second beat",
                                   taken_at - accepted_at));
                if (capture_last < accepted_at + 22)
                    fail($sformatf("a tile kept the old color although the commit was captured %0d cycles or less after its second beat",
                                   capture_last - accepted_at));
            end
        end
        if (old_tiles == 0 || new_tiles == 0)
            fail($sformatf("the commit sweep did not cross a buffer take: %0d tiles old, %0d new", old_tiles, new_tiles));
        if (before_take == 0 || after_take == 0)
            fail($sformatf("the commit sweep has %0d captures surely before the take and %0d surely after it",
                           before_take, after_take));
        $display("clearcolor: commits against a tile start, %0d tiles kept the old color, %0d took the new one",
                 old_tiles, new_tiles);
        $display("clearcolor: %0d commits captured surely before the take at the 22nd edge, %0d surely after it",
                 before_take, after_take);

        if (ROW_LANES < 8)
            commit_against_credit_wait();
        check_registers_idle(1'b0, out_count / TILE_BEATS + 24 + ((ROW_LANES < 8) ? 3 * CREDIT_SWEEP : 0));
    endtask

    // BACK-TO-BACK TILES
    // Tiles of each shape with no gap between them. With six lanes a row a walk of n groups ends 2n - 1 lanes
    // after the one it started on (mod 6), so tile ends and buffer swaps fall at every lane of a window and the
    // next tile's first jobs share that window. Short tiles come faster than a tile resolves, so most of them also
    // wait for a credit.
    localparam int BACK_TO_BACK_TILES = 18;

    task automatic back_to_back_tiles();
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;
        for (int k = 0; k < BACK_TO_BACK_TILES; k++) begin
            shadow_begin(120 + k, 310, committed_clear);
            shadow_shape(k % 6, random_color8(), 1'b1);
            shadow_finish();
        end
        wait_drained("back-to-back tiles");
        $display("onegroup: %0d back-to-back tiles matched", BACK_TO_BACK_TILES);
    endtask

    task automatic run_onegroup();
        run_vectors("onegroup", 0, SINK_STRETCHES, 3000);

        // CREDIT RETURNS AGAINST TILE ENDS
        // Tile A is followed by tile B of fourteen one-group triangles and by tile C, which waits for A's buffer.
        // The last beat of every tile is held for a swept time, so A's credit returns at every offset from the
        // starts of B's triangles, its last one included.
        sink_mode = SINK_HOLD_LAST;
        source_gap_percent = 0;
        for (int hold = 0; hold < 48; hold++) begin
            last_hold_cycles = hold;
            shadow_begin(100 + hold, 300, committed_clear);
            shadow_triangle(random_below(13), random_below(13), 1, 1, 2, random_color8(), 1'b1);
            shadow_finish();
            shadow_begin(100 + hold, 301, committed_clear);
            for (int t = 0; t < 14; t++)
                shadow_triangle(4 * (t % 4) + random_below(2), 4 * (t / 4) + random_below(2), 1, 1, 2,
                                random_color8(), t == 13);
            shadow_finish();
            shadow_begin(100 + hold, 302, committed_clear);
            shadow_triangle(random_below(13), random_below(13), -1, 1, 2, random_color8(), 1'b1);
            shadow_finish();
            wait_drained($sformatf("tile ends with the last beat held %0d cycles", hold));
        end
        $display("onegroup: credit returns against tile ends matched");

        if (ROW_LANES < 8)
            back_to_back_tiles();
        check_registers_idle(1'b0, out_count / TILE_BEATS + 144 + ((ROW_LANES < 8) ? BACK_TO_BACK_TILES : 0));
    endtask

    task automatic run_reset_compute();
        logic [31:0] value;
        int target;

        take_known_tile();
        start_up();
        commit_clear(known_clear);
        sink_mode = SINK_RANDOM;
        source_gap_percent = 10;

        for (int position = 0; position < 4; position++) begin
            beats_sent = 0;
            results_accepted = 0;
            push_expected_file(TILE_BEATS + 1, out_count);
            push_source_words(known_end + 1, in_count);

            case (position)
                0: target = 5;
                1: target = 4;
                2: target = 8;
                default: target = 0;
            endcase
            if (position < 3) begin
                do
                    @(beat_accepted);
                while (beats_sent != target);
                if (position == 2)
                    repeat (10 + random_below(40))
                        @(posedge clk);
            end else begin
                target = TILE_BEATS + 8 + random_below(110);
                while (results_accepted < target)
                    @(posedge clk);
            end

            #(inside_cycle());
            assert_rst_n();
            send_known();
            release_rst_n(random_ns(RST_MIN_NS, 60.0));
            wait_tri_ready("after rst_n");
            wait_drained($sformatf("rst_n at position %0d", position));
            $display("reset_compute: rst_n at position %0d, known tile matched", position);
        end

        ahb_expect(REG_CLEAR_RG, known_clear[31:0], "CLEAR_RG after rst_n");
        ahb_expect(REG_CLEAR_BA, known_clear[63:32], "CLEAR_BA after rst_n");
        ahb_expect(REG_STATUS, STATUS_IDLE, "STATUS after rst_n");

        // HALF A TRIANGLE ACROSS RST_N
        // The first beat is taken before the reset and the second one is offered through it, so after release
        // it is a lone second beat and no tile may come of the pair.
        source_gap_percent = 0;
        beats_sent = 0;
        source_q.push_back(triangle_word(known_first, 1'b0));
        while (beats_sent != 1)
            @(posedge clk);
        repeat (random_below(20))
            @(posedge clk);
        #(inside_cycle());
        rst_n = 1'b0;
        rst_assert_time = $realtime;
        source_q.push_back(triangle_word(known_second, 1'b1));
        release_rst_n(random_ns(RST_MIN_NS, 40.0));
        wait_tri_ready("after rst_n with a second beat offered");
        while (beats_sent != 2)
            @(posedge clk);
        wait_drained("half a triangle across rst_n");
        ahb_poll(REG_STATUS, 32'h1, 32'h1, "second beat offered through rst_n not dropped as a lone beat");
        send_known();
        wait_drained("known tile after half a triangle");
        $display("reset_compute: the second beat offered through rst_n was dropped, known tile matched");
    endtask

    task automatic run_reset_fabric();
        logic [31:0] staged_rg;
        logic [31:0] staged_ba;
        real asserted_at;
        int first_word;
        int group_x;
        int group_y;
        logic [271:0] held_words [$];

        take_known_tile();
        start_up();
        commit_clear(known_clear);
        source_gap_percent = 0;

        // TILES IN FLIGHT
        sink_mode = SINK_HOLD;
        first_word = known_end - 1;
        push_expected_file(1, 2 * TILE_BEATS);
        push_source_words(first_word, first_word + 3);
        while (source_q.size() != 0 || source_busy)
            @(posedge clk);
        repeat (100)
            @(posedge clk);
        if (res_tvalid !== 1'b1)
            fail("first tile not offered while res_tready is held low");

        #(inside_cycle());
        hresetn <= 1'b0;
        asserted_at = $realtime;
        repeat (10)
            @(posedge clk);
        send_synthetic(40, 9, 3, 0, random_color8(), 64'h0);
        while ($realtime < asserted_at + 30.0) begin
            @(posedge clk);
            if (tri_tready !== 1'b0)
                fail("tri_tready high while hresetn is low");
        end
        @(posedge hclk);
        hresetn <= 1'b1;
        @(posedge clk);
        if (tri_tready !== 1'b0)
            fail("tri_tready high as hresetn ends");
        wait_tri_ready("after hresetn");
        sink_mode = SINK_RANDOM;
        wait_drained("hresetn with tiles in flight");
        committed_clear = '0;
        ahb_expect(REG_CLEAR_RG, 32'h0, "CLEAR_RG after hresetn");
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA after hresetn");
        check_registers_idle(1'b0, 3);
        $display("reset_fabric: tiles in flight resolved, clear color back to 0");

        // FIRST CYCLE AFTER HRESETN
        staged_rg = random_word();
        staged_ba = random_word();
        @(posedge clk);
        #(inside_cycle());
        hresetn <= 1'b0;
        repeat (5 + random_below(3))
            @(posedge hclk);
        hresetn <= 1'b1;
        ahb_set(0, REG_CLEAR_RG, 1'b1, staged_rg);
        ahb_set(1, REG_CLEAR_RG, 1'b0, 32'h0);
        ahb_set(2, REG_CLEAR_BA, 1'b0, 32'h0);
        ahb_set(3, REG_ID, 1'b0, 32'h0);
        ahb_run(4);
        if (sequence_rdata[1] !== staged_rg)
            fail($sformatf("CLEAR_RG written in the first cycle after hresetn reads %08h, expected %08h",
                           sequence_rdata[1], staged_rg));
        if (sequence_rdata[2] !== 32'h0)
            fail($sformatf("CLEAR_BA reads %08h after hresetn", sequence_rdata[2]));
        if (sequence_rdata[3] !== ID_VALUE)
            fail($sformatf("ID reads %08h after hresetn", sequence_rdata[3]));
        ahb_write(REG_CLEAR_BA, staged_ba);
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "clear color commit after hresetn never taken");
        committed_clear = {staged_ba, staged_rg};
        send_synthetic(41, 9, 0, 3, random_color8(), committed_clear);
        wait_drained("commit after hresetn");
        $display("reset_fabric: first-cycle write and read served, new clear color used");

        // HRESETN WHILE A TILE STREAMS
        // The tile's first four triangles and its buffer take come before the reset, and the other ones are
        // offered from the cycle hresetn falls, with the ingress empty. Beats can be taken up to the fifth clk
        // edge after the fall and the rest wait for the new values. The tile keeps its color.
        commit_clear({random_word(), random_word()});
        sink_mode = SINK_RANDOM;
        source_gap_percent = 0;
        beats_sent = 0;
        group_x = 0;
        group_y = 0;
        send_hazard_chain(42, 9, 24, group_x, group_y, committed_clear);
        held_words = source_q[8:$];
        source_q = source_q[0:7];
        while (beats_sent < 8)
            @(posedge clk);
        repeat (200)
            @(posedge clk);
        #(0.3);
        hresetn <= 1'b0;
        asserted_at = $realtime;
        foreach (held_words[k])
            source_q.push_back(held_words[k]);
        repeat (5)
            @(posedge clk);
        #(DRIVE_SKEW_NS);
        first_word = beats_sent;
        while ($realtime < asserted_at + 12.0) begin
            @(posedge clk);
            if (tri_tready !== 1'b0)
                fail("tri_tready high at the sixth clk edge after hresetn fell or later");
        end
        @(posedge hclk);
        hresetn <= 1'b1;
        if (beats_sent != first_word)
            fail("triangle beats taken while hresetn was low");
        committed_clear = '0;
        wait_drained("tile streaming through hresetn");
        send_synthetic(43, 9, 1, 2, random_color8(), committed_clear);
        wait_drained("tile after hresetn");
        $display("reset_fabric: %0d beats taken after hresetn fell, the tile kept its color, the next one used the reset value",
                 first_word - 8);
    endtask

    task automatic run_reset_min();
        logic [63:0] color;
        real asserted_at;
        real skew;

        take_known_tile();
        start_up();
        commit_clear(known_clear);
        sink_mode = SINK_RANDOM;
        source_gap_percent = 10;

        // RST_N ALONE
        repeat (3) begin
            send_known();
            repeat (random_below(250))
                @(posedge clk);
            #(inside_cycle());
            assert_rst_n();
            send_known();
            release_rst_n(RST_MIN_NS);
            wait_tri_ready("after a minimum rst_n");
            wait_drained("minimum rst_n");
        end
        $display("reset_min: rst_n alone passed");

        // HRESETN ALONE
        repeat (3) begin
            repeat (random_below(60))
                @(posedge hclk);
            pulse_hresetn_min();
            @(posedge clk);
            if (tri_tready !== 1'b0)
                fail("tri_tready high as a minimum hresetn ends");
            wait_tri_ready("after a minimum hresetn");
            send_synthetic(random_below(512), random_below(512), random_below(4), random_below(4),
                           random_color8(), 64'h0);
            wait_drained("minimum hresetn");
            commit_clear(known_clear);
        end
        $display("reset_min: hresetn alone passed");

        // BOTH RESETS
        repeat (3) begin
            skew = random_ns(0.0, 12.0);
            @(posedge clk);
            #(inside_cycle());
            fork
                begin
                    assert_rst_n();
                    release_rst_n(RST_MIN_NS);
                end
                begin
                    #(skew);
                    pulse_hresetn_min();
                end
            join
            wait_tri_ready("after both resets");
            send_synthetic(random_below(512), random_below(512), random_below(4), random_below(4),
                           random_color8(), 64'h0);
            wait_drained("both resets");
            commit_clear(known_clear);
            send_known();
            wait_drained("known tile after both resets");
        end
        $display("reset_min: both resets passed");

        // TEST MODE BYPASS
        @(negedge clk);
        test_mode = 1'b1;
        @(negedge clk);
        #0.05;
        assert_rst_n();
        send_known();
        repeat (26)
            @(negedge clk);
        #0.05;
        rst_n = 1'b1;
        wait_tri_ready("after rst_n with test_mode");
        wait_drained("rst_n with test_mode");
        @(negedge clk);
        test_mode = 1'b0;
        $display("reset_min: test_mode reset bypass passed");

        // HRESETN ACROSS A CLEAR COLOR TRANSFER
        for (int offset = 0; offset < 16; offset++) begin
            color = {random_word(), random_word()};
            ahb_write(REG_CLEAR_RG, color[31:0]);
            ahb_write(REG_CLEAR_BA, color[63:32]);
            @(posedge clk);
            repeat (offset)
                @(posedge clk);
            #(inside_cycle());
            hresetn <= 1'b0;
            asserted_at = $realtime;
            while ($realtime < asserted_at + 10.0)
                @(posedge hclk);
            hresetn <= 1'b1;
            @(posedge clk);
            if (tri_tready !== 1'b0)
                fail($sformatf("tri_tready high as hresetn ends (offset %0d)", offset));
            wait_tri_ready($sformatf("after hresetn at offset %0d of a transfer", offset));
            ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA after hresetn");
            ahb_expect(REG_STATUS, STATUS_IDLE, "STATUS after hresetn");
            send_synthetic(300 + offset, 17, offset % 4, offset / 4, random_color8(), 64'h0);
            wait_drained($sformatf("hresetn at offset %0d of a transfer", offset));
        end
        $display("reset_min: hresetn across a clear color transfer passed");
    endtask

    // RST_N AGAINST A LAST BEAT
    // Beat 127 of a tile is on the port for the one cycle before edge E, and rst_n falls in the low half of that
    // cycle, swept from 1 ps before E to 1 ps after the falling clk edge. The port refuses the beat, so TILES may
    // return only the tiles the port took before it, or 0. Each trial ends with one tile after the release.
    localparam int LASTBEAT_TRIALS = 48;

    task automatic run_reset_lastbeat();
        int period_ps;
        int low_ps;
        int offset_ps;
        int extra;
        int counted;
        string what;

        take_known_tile();
        start_up();
        commit_clear(known_clear);
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        low_ps = $rtoi(clk_low_ns * 1000.0 + 0.5);
        port_tiles = 0;

        for (int trial = 0; trial < LASTBEAT_TRIALS; trial++) begin
            offset_ps = 1 + (low_ps - 2) * trial / (LASTBEAT_TRIALS - 1);
            what = $sformatf("reset_lastbeat trial %0d, rst_n %0d ps before the edge", trial, offset_ps);

            // TILES BEFORE THE CUT
            extra = random_below(3);
            counted = port_tiles + extra;
            repeat (random_below(8))
                @(posedge clk);
            repeat (extra + 1)
                send_known();
            while (port_tiles != counted)
                @(posedge clk);
            repeat (4)
                @(posedge hclk);
            watch_start();

            // RST_N BEFORE EDGE E
            do begin
                @(posedge clk);
                #(DRIVE_SKEW_NS);
            end while (res_tvalid !== 1'b1 || res_tlast !== 1'b1);
            if (port_tiles != counted)
                fail($sformatf("%s: %0d tiles taken before the last beat, expected %0d", what, port_tiles, counted));
            #(real'(period_ps - offset_ps) / 1000.0 - DRIVE_SKEW_NS);
            rst_n = 1'b0;
            rst_assert_time = $realtime;
            port_tiles = 0;
            @(posedge clk);
            #(DRIVE_SKEW_NS);
            if (port_tiles != 0)
                fail($sformatf("%s: the port took the last beat at the edge after rst_n fell", what));
            drop_traffic();
            release_rst_n(RST_MIN_NS);

            // ONE TILE AFTER THE RELEASE
            wait_tri_ready({"after rst_n in ", what});
            send_known();
            while (port_tiles != 1)
                @(posedge clk);
            repeat (5)
                @(posedge hclk);
            watch_end();
            judge_watch(what, counted, port_tile_time, 1);
            wait_drained(what);
        end
        $display("reset_lastbeat: %0d trials, rst_n from 1 to %0d ps before the edge, TILES read the count or 0",
                 LASTBEAT_TRIALS, low_ps - 1);
    endtask

    // RST_N AGAINST THE GRAY CLEAR
    // Counts whose Gray codes have several ones (10, 21 and 85 are 0x0F, 0x1F and 0x7F) are cleared by rst_n at
    // random phases. Only with the synchronizer model of BENCH_SYNC_SKEW does each bit reach the hclk capture
    // flops at its own time; with ideal wires the test would pass whatever the clear does, so it refuses to run.
    localparam int SKEW_COUNTS [3] = '{10, 21, 85};
    localparam int SKEW_TRIALS [3] = '{30, 14, 4};

    task automatic run_reset_tiles_skew();
        int trial;
        string what;

`ifndef BENCH_SYNC_SKEW
        fail("reset_tiles_skew needs the synchronizer model with bit skew (define BENCH_SYNC_SKEW)");
`endif
        take_known_tile();
        start_up();
        commit_clear(known_clear);
        sink_mode = SINK_ALWAYS;
        source_gap_percent = 0;
        port_tiles = 0;

        trial = 0;
        for (int c = 0; c < 3; c++) begin
            repeat (SKEW_TRIALS[c]) begin
                what = $sformatf("reset_tiles_skew trial %0d, count %0d", trial, SKEW_COUNTS[c]);
                repeat (SKEW_COUNTS[c])
                    send_known();
                wait_drained(what);
                if (port_tiles != SKEW_COUNTS[c])
                    fail($sformatf("%s: the port took %0d tiles", what, port_tiles));

                // The clear comes a fixed number of clk edges after the fall, so the fall is placed at any
                // distance from the hclk edges first, then kept off the clk edges.
                watch_start();
                #(random_ns(5.0, 15.0));
                @(posedge clk);
                #(inside_cycle());
                rst_n = 1'b0;
                rst_assert_time = $realtime;
                port_tiles = 0;
                release_rst_n(RST_MIN_NS);
                wait_tri_ready({"after rst_n in ", what});
                repeat (4)
                    @(posedge hclk);
                watch_end();
                judge_watch(what, SKEW_COUNTS[c], $realtime, 0);
                trial = trial + 1;
            end
        end
        $display("reset_tiles_skew: %0d trials at counts %0d, %0d and %0d, TILES read the count or 0", trial,
                 SKEW_COUNTS[0], SKEW_COUNTS[1], SKEW_COUNTS[2]);
    endtask

    task automatic run_malformed();
        logic [255:0] poison;
        logic [255:0] other;

        take_known_tile();
        start_up();
        commit_clear(known_clear);
        sink_mode = SINK_RANDOM;
        source_gap_percent = 15;

        // Covers the whole known tile, so it changes every beat if it is ever taken
        poison = right_first(0, 0, 0, 0, 1, 1, 3, 32'hFF_FF_FF_FF);
        poison[21:0] = 22'((int'(known_first[172:164]) * 16 - 20) * 256);
        poison[43:22] = 22'((int'(known_first[181:173]) * 16 - 20) * 256);
        poison[65:44] = 22'((int'(known_first[172:164]) * 16 + 60) * 256);
        poison[87:66] = poison[43:22];
        poison[109:88] = poison[21:0];
        poison[131:110] = 22'((int'(known_first[181:173]) * 16 + 60) * 256);
        poison[181:164] = known_first[181:164];
        other = poison;
        other[163:132] = 32'hFF_00_00_FF;

        ahb_expect(REG_STATUS, STATUS_IDLE, "STATUS before any stream error");

        // SECOND BEAT WITHOUT A FIRST
        source_q.push_back(triangle_word(right_second(1, 1), 1'b1));
        source_q.push_back(triangle_word(right_second(1, 1), 1'b0));
        wait_drained("lone second beats");
        ahb_poll(REG_STATUS, 32'h1, 32'h1, "stream error not flagged for a lone second beat");
        send_known();
        wait_drained("known tile after lone second beats");

        // TWO FIRST BEATS IN A ROW
        source_q.push_back(triangle_word(poison, 1'b0));
        send_known();
        wait_drained("known tile after a dropped first beat");

        // TLAST ON A FIRST BEAT
        source_q.push_back(triangle_word(poison, 1'b1));
        send_known();
        wait_drained("known tile after a first beat with tlast");

        source_q.push_back(triangle_word(poison, 1'b0));
        source_q.push_back(triangle_word(other, 1'b1));
        send_known();
        wait_drained("known tile after a held first beat and a first beat with tlast");

        // A second beat right after a dropped first beat must not pair with it
        source_q.push_back(triangle_word(poison, 1'b1));
        source_q.push_back(triangle_word(right_second(1, 1), 1'b0));
        send_known();
        wait_drained("known tile after a first beat with tlast and a second beat");

        source_q.push_back(triangle_word(poison, 1'b0));
        source_q.push_back(triangle_word(other, 1'b1));
        source_q.push_back(triangle_word(right_second(1, 1), 1'b0));
        send_known();
        wait_drained("known tile after two dropped first beats and a second beat");

        // THREE FIRST BEATS IN A ROW
        source_q.push_back(triangle_word(poison, 1'b0));
        source_q.push_back(triangle_word(other, 1'b0));
        send_known();
        wait_drained("known tile after two dropped first beats");

        ahb_expect(REG_STATUS, STATUS_IDLE | 32'h1, "STATUS keeps the stream error");
        check_registers_idle(1'b1, 7);

        @(posedge clk);
        #(inside_cycle());
        assert_rst_n();
        release_rst_n(RST_MIN_NS);
        wait_tri_ready("after rst_n");
        ahb_poll(REG_STATUS, 32'h3, 32'h0, "stream error not cleared by rst_n");
        send_known();
        wait_drained("known tile after rst_n");
        $display("malformed: dropped beats never contributed");
    endtask

    task automatic run_registers();
        logic [31:0] rg;
        logic [31:0] ba;
        logic [31:0] value;
        logic [63:0] commits [3];
        logic [63:0] color;
        int held_beats;

        take_known_tile();
        start_up();
        sink_mode = SINK_RANDOM;
        source_gap_percent = 10;

        // RESET VALUES AND DECODE
        ahb_expect(REG_ID, ID_VALUE, "ID");
        ahb_expect(REG_CLEAR_RG, 32'h0, "CLEAR_RG reset value");
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA reset value");
        ahb_expect(REG_STATUS, STATUS_IDLE, "STATUS reset value");
        ahb_expect(REG_TILES, 32'h0, "TILES reset value");
        for (int k = 5; k < 8; k++)
            ahb_expect(32'(4 * k), 32'h0, "undefined address");
        ahb_expect(32'h1234_5620, ID_VALUE, "ID through upper address bits");
        ahb_expect(32'hFFFF_FFE3, ID_VALUE, "ID through byte address bits");
        ahb_expect(32'hABCD_E01C, 32'h0, "undefined address through upper bits");

        // READ BACK
        rg = random_word();
        ba = random_word();
        ahb_write(REG_CLEAR_RG, rg);
        ahb_expect(REG_CLEAR_RG, rg, "CLEAR_RG read-back");
        @(posedge hclk);
        ahb_set(0, REG_CLEAR_BA, 1'b1, ba);
        ahb_set(1, REG_STATUS, 1'b0, 32'h0);
        ahb_run(2);
        if (sequence_rdata[1][2] !== 1'b1)
            fail($sformatf("STATUS reads %08h right after a commit, bit 2 not set", sequence_rdata[1]));
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "commit never taken");
        committed_clear = {ba, rg};
        ahb_expect(REG_CLEAR_BA, ba, "CLEAR_BA read-back");

        // IGNORED WRITES
        ahb_write(32'h14, 32'hFFFF_FFFF);
        ahb_write(32'h1C, 32'hFFFF_FFFF);
        ahb_write(REG_ID, 32'h0);
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_TILES, 32'hFFFF_FFFF);
        @(posedge hclk);
        ahb_set(0, REG_CLEAR_RG, 1'b1, ~rg);
        sequence_select[0] = 1'b0;
        ahb_set(1, REG_CLEAR_RG, 1'b1, ~rg);
        sequence_trans[1] = HTRANS_IDLE;
        ahb_set(2, REG_CLEAR_BA, 1'b1, ~ba);
        sequence_trans[2] = HTRANS_BUSY;
        ahb_run(3);
        ahb_expect(32'h14, 32'h0, "undefined address after a write");
        ahb_expect(REG_ID, ID_VALUE, "ID after a write");
        ahb_expect(REG_STATUS, STATUS_IDLE, "STATUS after a write");
        ahb_expect(REG_TILES, 32'h0, "TILES after a write");
        ahb_expect(REG_CLEAR_RG, rg, "CLEAR_RG after ignored transfers");
        ahb_expect(REG_CLEAR_BA, ba, "CLEAR_BA after ignored transfers");

        // BACK TO BACK
        @(posedge hclk);
        ahb_set(0, REG_CLEAR_RG, 1'b1, ~rg);
        ahb_set(1, REG_CLEAR_RG, 1'b0, 32'h0);
        ahb_set(2, REG_CLEAR_RG, 1'b1, rg);
        ahb_set(3, REG_CLEAR_RG + 32'h4000_0000, 1'b0, 32'h0);
        ahb_set(4, REG_ID, 1'b0, 32'h0);
        ahb_set(5, REG_CLEAR_BA, 1'b0, 32'h0);
        sequence_trans[5] = HTRANS_SEQ;
        ahb_run(6);
        if (sequence_rdata[1] !== ~rg || sequence_rdata[3] !== rg || sequence_rdata[4] !== ID_VALUE
            || sequence_rdata[5] !== ba)
            fail($sformatf("back-to-back reads %08h %08h %08h %08h", sequence_rdata[1], sequence_rdata[3],
                           sequence_rdata[4], sequence_rdata[5]));

        // TILES
        send_synthetic(12, 34, 1, 1, random_color8(), committed_clear);
        wait_drained("first counted tile");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd1, "TILES after one tile");
        sink_mode = SINK_HOLD;
        send_synthetic(13, 34, 2, 3, random_color8(), committed_clear);
        repeat (400)
            @(posedge clk);
        ahb_expect(REG_TILES, 32'd1, "TILES while a tile waits to resolve");
        sink_mode = SINK_RANDOM;
        wait_drained("second counted tile");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd2, "TILES after two tiles");
        commit_clear(known_clear);
        send_known();
        wait_drained("known tile");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd3, "TILES after three tiles");

        // STATUS FOLLOWS RST_N
        @(posedge clk);
        #(inside_cycle());
        assert_rst_n();
        ahb_poll(REG_STATUS, 32'h2, 32'h2, "STATUS bit 1 not set while rst_n is low");
        release_rst_n(100.0);
        ahb_poll(REG_STATUS, 32'h2, 32'h0, "STATUS bit 1 not cleared after rst_n");
        ahb_expect(REG_CLEAR_RG, known_clear[31:0], "CLEAR_RG after rst_n");
        ahb_expect(REG_CLEAR_BA, known_clear[63:32], "CLEAR_BA after rst_n");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd0, "TILES after rst_n");
        wait_tri_ready("after rst_n");
        send_known();
        wait_drained("known tile after rst_n");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd1, "TILES after rst_n and one tile");

        // SUB-WORD WRITES
        rg = random_word();
        ba = random_word();
        @(posedge hclk);
        ahb_set(0, REG_CLEAR_RG + 2, 1'b1, {rg[31:16], ~rg[15:0]});
        sequence_size[0] = 3'b001;
        ahb_set(1, REG_CLEAR_RG + 1, 1'b1, {~rg[31:16], rg[15:8], ~rg[7:0]});
        sequence_size[1] = 3'b000;
        ahb_set(2, REG_CLEAR_BA + 3, 1'b1, {ba[31:24], ~ba[23:0]});
        sequence_size[2] = 3'b000;
        ahb_set(3, REG_CLEAR_BA, 1'b1, {~ba[31:16], ba[15:0]});
        sequence_size[3] = 3'b001;
        ahb_run(4);
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "commit by a sub-word write never taken");
        ahb_expect(REG_CLEAR_RG, {rg[31:8], known_clear[7:0]}, "CLEAR_RG after halfword and byte writes");
        ahb_expect(REG_CLEAR_BA, {ba[31:24], known_clear[55:48], ba[15:0]}, "CLEAR_BA after byte and halfword writes");

        // SEVERAL COMMITS IN ONE TRANSFER
        // The second and third commits are made while the first one crosses, so they cross as one with the
        // values of the third.
        @(posedge hclk);
        for (int k = 0; k < 3; k++) begin
            commits[k] = {random_word(), random_word()};
            ahb_set(2 * k, REG_CLEAR_RG, 1'b1, commits[k][31:0]);
            ahb_set(2 * k + 1, REG_CLEAR_BA, 1'b1, commits[k][63:32]);
        end
        ahb_set(6, REG_STATUS, 1'b0, 32'h0);
        ahb_run(7);
        if (sequence_rdata[6][2] !== 1'b1)
            fail($sformatf("STATUS reads %08h after three commits, bit 2 not set", sequence_rdata[6]));
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "back-to-back commits never taken");
        committed_clear = commits[2];
        send_synthetic(14, 34, 0, 2, random_color8(), committed_clear);
        wait_drained("tile after back-to-back commits");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd2, "TILES after the tile of the back-to-back commits");

        // LAST BEAT HELD
        // While the last beat of the first tile waits, TILES keeps its count and the buffer's credit stays out, so
        // the third tile cannot start and the ingress fills.
        sink_mode = SINK_HOLD_LAST;
        last_hold_cycles = 600;
        source_gap_percent = 0;
        beats_sent = 0;
        for (int k = 0; k < 6; k++)
            send_synthetic(20 + k, 35, k % 4, 3 - k % 4, random_color8(), committed_clear);
        wait (last_held);
        repeat (150)
            @(posedge clk);
        if (res_tvalid !== 1'b1 || res_tlast !== 1'b1)
            fail("the held last beat is not offered");
        ahb_expect(REG_TILES, 32'd2, "TILES while the last beat of a tile waits");
        held_beats = beats_sent;
        repeat (300) begin
            @(posedge clk);
            if (beats_sent != held_beats)
                fail("a triangle beat was taken while a buffer's credit waited for its last resolve beat");
        end
        if (held_beats >= 12 || tri_tready !== 1'b0)
            fail($sformatf("%0d of 12 beats taken and tri_tready %b while a last beat is held", held_beats, tri_tready));
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd3, "TILES after the held last beat was taken");
        sink_mode = SINK_RANDOM;
        wait_drained("tiles behind a held last beat");
        ahb_poll(REG_TILES, 32'hFFFF_FFFF, 32'd8, "TILES after the tiles behind a held last beat");

        // COMMIT WHILE RST_N IS LOW
        color = {random_word(), random_word()};
        @(posedge clk);
        #(inside_cycle());
        assert_rst_n();
        ahb_write(REG_CLEAR_RG, color[31:0]);
        ahb_write(REG_CLEAR_BA, color[63:32]);
        for (int k = 0; k < 8; k++) begin
            ahb_read(REG_STATUS, value);
            if (value[2] !== 1'b1)
                fail($sformatf("STATUS reads %08h while rst_n is low, the commit is not pending", value));
        end
        release_rst_n(100.0);
        ahb_poll(REG_STATUS, 32'h4, 32'h0, "commit made while rst_n was low never taken");
        committed_clear = color;
        wait_tri_ready("after rst_n with a commit pending");
        send_synthetic(15, 34, 3, 1, random_color8(), committed_clear);
        wait_drained("tile after a commit made while rst_n was low");

        // HRESETN CLEARS THE REGISTERS
        pulse_hresetn_min();
        ahb_expect(REG_CLEAR_RG, 32'h0, "CLEAR_RG after hresetn");
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA after hresetn");
        ahb_expect(REG_ID, ID_VALUE, "ID after hresetn");

        // HRESETN ACROSS TRANSFERS
        // Transfer k has its address phase at edge k + 1 and its data phase at edge k + 2, and hresetn is low at
        // edges 4 to 7. Transfer 2 loses its data phase, 3 to 6 are ignored (6 although its data phase is after
        // the reset) and 7 is the first one served.
        rg = random_word();
        ba = random_word();
        @(posedge hclk);
        ahb_set(0, REG_CLEAR_RG, 1'b1, rg);
        ahb_set(1, REG_CLEAR_BA, 1'b1, ba);
        ahb_set(2, REG_CLEAR_RG, 1'b1, ~rg);
        ahb_set(3, REG_CLEAR_BA, 1'b1, ~ba);
        ahb_set(4, REG_CLEAR_RG, 1'b1, rg ^ 32'h5555_5555);
        ahb_set(5, REG_CLEAR_BA, 1'b1, ba ^ 32'h5555_5555);
        ahb_set(6, REG_CLEAR_RG, 1'b1, ~rg);
        ahb_set(7, REG_CLEAR_RG, 1'b0, 32'h0);
        fork
            ahb_run(8);
            begin
                repeat (3)
                    @(posedge hclk);
                hresetn <= 1'b0;
                repeat (4)
                    @(posedge hclk);
                hresetn <= 1'b1;
            end
        join
        if (sequence_rdata[7] !== 32'h0)
            fail($sformatf("CLEAR_RG reads %08h after writes across hresetn", sequence_rdata[7]));
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA after writes across hresetn");
        committed_clear = '0;
        wait_tri_ready("after hresetn across transfers");
        send_synthetic(16, 34, 2, 2, random_color8(), committed_clear);
        wait_drained("tile after hresetn across transfers");
        $display("registers: all checks passed");
    endtask

    task automatic run_idle();
        logic [63:0] color;
        logic [255:0] poison;
        logic [271:0] second_word;
        int group_x;
        int group_y;
        int ready_low_reads;

        start_up();
        sink_mode = SINK_RANDOM;
        source_gap_percent = 10;
        idle_checks_armed = 1'b1;
        fork
            status_poller();
        join_none
        poller_start();

        // AT REST
        repeat (100)
            @(posedge clk);
        idle_case("at rest after both resets", 1'b0, 1'b1);

        // WORKLOAD
        // The last beat of every tile waits, so a tile is still held after all its other beats have left
        sink_mode = SINK_HOLD_LAST;
        last_hold_cycles = 60;
        group_x = random_below(3);
        group_y = random_below(3);
        send_hazard_chain(60, 70, 6, group_x, group_y, committed_clear);
        send_synthetic(61, 70, 2, 1, random_color8(), committed_clear);
        send_hazard_chain(62, 70, 4, group_x, group_y, committed_clear);
        wait_drained("workload");
        idle_case("workload and its end", 1'b1, 1'b1);

        // HRESETN ALONE
        // The clear color is still at its reset value, so the tiles in flight resolve alike with either value
        last_hold_cycles = 300;
        beats_sent = 0;
        send_hazard_chain(63, 70, 6, group_x, group_y, committed_clear);
        send_synthetic(64, 70, 1, 3, random_color8(), committed_clear);
        while (beats_sent < 6)
            @(posedge clk);
        repeat (100)
            @(posedge clk);
        idle_case("traffic before hresetn", 1'b1, 1'b0);
        poller_stop();
        pulse_hresetn_min();
        poller_start();
        repeat (100)
            @(posedge clk);
        idle_case("work held through hresetn", 1'b1, 1'b0);
        wait_drained("hresetn during traffic");
        idle_case("end of the tiles of hresetn", 1'b0, 1'b1);

        // tri_tready stays low until the new register values arrive, which is no work. The reads start in the
        // first hclk cycle after hresetn, because the values arrive only a few cycles later.
        poller_stop();
        pulse_hresetn_min();
        ready_low_reads = reads_idle_ready_low;
        for (int k = 0; k < 4; k++)
            ahb_set(k, REG_STATUS, 1'b0, 32'h0);
        ahb_run(4);
        poller_start();
        wait_tri_ready("after hresetn at rest");
        repeat (100)
            @(posedge clk);
        idle_case("hresetn at rest", 1'b0, 1'b1);
        $display("idle: %0d STATUS reads judged idle while tri_tready was low after hresetn",
                 reads_idle_ready_low - ready_low_reads);
        if (reads_idle_ready_low == ready_low_reads)
            fail("no STATUS read judged idle while tri_tready was low after hresetn");

        // RST_N ALONE
        sink_mode = SINK_RANDOM;
        results_accepted = 0;
        send_hazard_chain(65, 70, 6, group_x, group_y, committed_clear);
        send_synthetic(66, 70, 3, 2, random_color8(), committed_clear);
        while (results_accepted < 40)
            @(posedge clk);
        idle_case("traffic before rst_n", 1'b1, 1'b0);
        #(inside_cycle());
        assert_rst_n();
        release_rst_n(random_ns(RST_MIN_NS, 60.0));
        idle_case("rst_n low", 1'b0, 1'b1);
        wait_tri_ready("after rst_n");
        repeat (100)
            @(posedge clk);
        idle_case("after rst_n", 1'b0, 1'b1);

        // STREAM ERROR AT REST
        // A lone second beat and a first beat with tri_tlast are dropped. Their stay in the ingress registers has
        // no bound of its own, so bit 3 is judged again only after the next tile.
        poison = right_first(67, 70, 0, 0, 1, 1, 15, 32'hFFFF_FFFF);
        source_q.push_back(triangle_word(right_second(1, 1), 1'b0));
        source_q.push_back(triangle_word(poison, 1'b1));
        while (source_q.size() != 0 || source_busy)
            @(posedge clk);
        poller_stop();
        ahb_poll(REG_STATUS, 32'h1, 32'h1, "stream error not flagged for dropped beats");
        poller_start();
        send_synthetic(67, 70, 1, 1, random_color8(), committed_clear);
        wait_drained("tile after dropped beats");
        idle_case("stream error at rest", 1'b1, 1'b1);

        // STREAM ERROR IN AN OPEN TILE
        // A lone second beat with tri_tlast must not close the tile
        poison = right_first(68, 70, 0, 0, 1, 1, 15, 32'hFFFF_FFFF);
        shadow_begin(68, 70, committed_clear);
        shadow_triangle(1, 1, 1, 1, 3, random_color8(), 1'b0);
        source_q.push_back(triangle_word(right_second(1, 1), 1'b1));
        source_q.push_back(triangle_word(poison, 1'b1));
        source_q.push_back(triangle_word(poison, 1'b0));
        shadow_triangle(5, 8, -1, 1, 3, random_color8(), 1'b1);
        shadow_finish();
        wait_drained("stream error in an open tile");
        idle_case("stream error in an open tile", 1'b1, 1'b1);

        // FIRST BEAT WAITING FOR ITS SECOND
        beats_sent = 0;
        shadow_begin(69, 70, committed_clear);
        shadow_triangle(6, 2, 1, -1, 3, random_color8(), 1'b1);
        second_word = source_q.pop_back();
        while (beats_sent < 1)
            @(posedge clk);
        repeat (200)
            @(posedge clk);
        idle_case("first beat waiting for its second", 1'b1, 1'b0);
        source_q.push_back(second_word);
        shadow_finish();
        wait_drained("triangle completed after a pause");
        idle_case("end of the waiting triangle's tile", 1'b0, 1'b1);

        // OPEN TILE OF DROPPED TRIANGLES
        // The leading triangles lie left of the tile, so they have no groups and issue nothing
        beats_sent = 0;
        shadow_begin(72, 70, committed_clear);
        for (int k = 0; k < 3; k++)
            shadow_general(right_first(72, 70, -10, 4 * k + 2, 1, 1, 3, random_color8()), right_second(1, 1), 1'b0);
        while (beats_sent < 6)
            @(posedge clk);
        repeat (300)
            @(posedge clk);
        idle_case("open tile of dropped triangles", 1'b1, 1'b0);
        shadow_triangle(9, 9, 1, 1, 3, random_color8(), 1'b1);
        shadow_finish();
        wait_drained("open tile of dropped triangles");
        idle_case("end of the tile of dropped triangles", 1'b0, 1'b1);

        // CLEAR COLOR COMMIT
        poller_stop();
        commit_clear({random_word(), random_word()});
        poller_start();
        repeat (50)
            @(posedge clk);
        idle_case("commit at rest", 1'b0, 1'b1);

        // The tile latched its color long before its last beat, so the commit applies to the next tile only
        sink_mode = SINK_HOLD_LAST;
        last_hold_cycles = 400;
        send_synthetic(70, 70, 3, 0, random_color8(), committed_clear);
        wait (last_held);
        repeat (20)
            @(posedge clk);
        poller_stop();
        color = {random_word(), random_word()};
        commit_clear(color);
        poller_start();
        idle_case("commit while a last beat is held", 1'b1, 1'b0);
        wait_drained("tile held through a commit");
        sink_mode = SINK_RANDOM;
        send_synthetic(71, 70, 0, 1, random_color8(), committed_clear);
        wait_drained("tile after a commit");
        idle_case("tiles around a commit", 1'b1, 1'b1);

        // END OF TRAFFIC
        repeat (200)
            @(posedge clk);
        idle_case("end of traffic", 1'b0, 1'b1);
        poller_stop();
        check_registers_idle(1'b1, tiles_resolved);
        ahb_expect(REG_ID, ID_VALUE, "ID");
        $display("idle: %0d STATUS reads judged busy, %0d idle, %0d open", reads_busy, reads_idle, reads_either);
    endtask

`ifdef BENCH_PROBES
    // LANE AND BLENDER PROBES
    // Built only outside sign-off, whose bench rules forbid names inside the design because the same runs go on
    // netlists. A lane takes the job on its west pins when the job names its own column.
    genvar probe_row;
    genvar probe_column;

    generate
        for (probe_row = 0; probe_row < 2; probe_row++) begin : row_probe
            for (probe_column = 0; probe_column < ROW_LANES; probe_column++) begin : lane_probe
                longint last_job = 0;
                bit job_seen = 1'b0;

                always @(posedge clk) begin
                    if (dut.row[probe_row].job_valid[probe_column] === 1'b1
                        && dut.row[probe_row].job_lane[probe_column] === 3'(probe_column)) begin
                        if (job_seen && cycle - last_job < 8)
                            fail($sformatf("lane %0d of row %0d took two jobs %0d cycles apart", probe_column, probe_row,
                                           cycle - last_job));
                        job_seen = 1'b1;
                        last_job = cycle;
                    end
                end
            end

            // The blender asserts the same at the next edge, but some simulators report a failed assertion and
            // run on, so the run is ended here first.
            always @(negedge clk) begin
                if (dut.blend[probe_row].u_blend.rst_n === 1'b1 && dut.blend[probe_row].u_blend.stage3_valid === 1'b1
                    && dut.blend[probe_row].u_blend.pixel_in_flight !== 5'b0)
                    fail($sformatf("blender %0d has two results for one pixel within 6 cycles", probe_row));
            end
        end
    endgenerate

`endif
    // TEST SELECTION
    // A run may name several tests, separated by commas, which follow one another with the traffic dropped
    // between them; sign-off takes twelve runs at most.
    string tests [$];

    task automatic run_test(input string name);
        case (name)
            "workload":
                run_workload();
            "hazard":
                run_hazard();
            "zerocov":
                run_vectors("zerocov", 10, SINK_RANDOM, 0);
            "clearcolor":
                run_clearcolor();
            "emptylast":
                run_vectors("emptylast", 20, SINK_RANDOM, 0);
            "onegroup":
                run_onegroup();
            "random":
                run_random();
            "lanes12", "lanes14": begin
                if (name != $sformatf("lanes%0d", LANES))
                    fail($sformatf("%s needs the design built with its LANES, this one has %0d", name, LANES));
                run_vectors(name, 10, SINK_RANDOM, 0);
            end
            "reset_compute":
                run_reset_compute();
            "reset_fabric":
                run_reset_fabric();
            "reset_min":
                run_reset_min();
            "reset_lastbeat":
                run_reset_lastbeat();
            "reset_tiles_skew":
                run_reset_tiles_skew();
            "malformed":
                run_malformed();
            "registers":
                run_registers();
            "idle":
                run_idle();
            default:
                fail({"unknown test '", name, "'"});
        endcase
    endtask

    initial begin : main
        int start;

        #0.001;
        start = 0;
        for (int k = 0; k <= test_name.len(); k++) begin
            if (k == test_name.len() || test_name[k] == ",") begin
                tests.push_back(test_name.substr(start, k - 1));
                start = k + 1;
            end
        end
        foreach (tests[k]) begin
            // The next test starts with rst_n falling, away from the clock edges that the reset monitor samples
            if (k > 0) begin
                drop_traffic();
                @(posedge clk);
                #(DRIVE_SKEW_NS);
            end
            run_test(tests[k]);
        end

        $display("BENCH PASS");
        $finish;
    end

endmodule
