`timescale 1ns/1ps

module fanon_rast_tb;

`ifdef DUT_LANES
    localparam int LANES = `DUT_LANES;
`else
    localparam int LANES = 16;
`endif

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
    localparam real FIGURE_FLOOR = 1.95;

    localparam logic [31:0] REG_ID = 32'h00;
    localparam logic [31:0] REG_CLEAR_RG = 32'h04;
    localparam logic [31:0] REG_CLEAR_BA = 32'h08;
    localparam logic [31:0] REG_STATUS = 32'h0C;
    localparam logic [31:0] REG_TILES = 32'h10;
    localparam logic [31:0] ID_VALUE = 32'h4652_0100;

    localparam logic [3:0] KIND_TRIANGLE = 4'd1;
    localparam logic [3:0] KIND_CLEAR = 4'd2;
    localparam logic [3:0] KIND_END = 4'd15;

    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_STRETCHES = 2;
    localparam int SINK_HOLD = 3;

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

`ifdef DUT_LANES
    fanon_rast #(.LANES(`DUT_LANES)) dut (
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
    int sink_mode = SINK_HOLD;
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
                if (res_tdata !== expected)
                    fail($sformatf("resolve beat %0d of tile %0d (y %0d, x %0d): got %032h, expected %032h",
                                   beat_in_tile, tiles_resolved, beat_in_tile >> 3, 2 * (beat_in_tile & 7),
                                   res_tdata, expected));
                if (res_tlast !== (beat_in_tile == TILE_BEATS - 1))
                    fail($sformatf("res_tlast is %b on beat %0d of a tile", res_tlast, beat_in_tile));
                beat_in_tile <= (beat_in_tile + 1) % TILE_BEATS;
                results_accepted <= results_accepted + 1;
                if (beat_in_tile == TILE_BEATS - 1)
                    tiles_resolved <= tiles_resolved + 1;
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

    task automatic push_expected_file(input int first, input int last);
        for (int k = first; k <= last; k++)
            expect_q.push_back(out_mem[k]);
    endtask

    task automatic push_source_words(input int first, input int last);
        for (int k = first; k <= last; k++)
            source_q.push_back(in_mem[k]);
    endtask

    task automatic send_known();
        for (int b = 0; b < TILE_BEATS; b++)
            expect_q.push_back(known_out[b]);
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
        source_q.push_back(triangle_word(right_first(shadow_tile_x, shadow_tile_y, corner_x, corner_y, sign_x,
                                                     sign_y, leg, color), 1'b0));
        source_q.push_back(triangle_word(right_second(sign_x, sign_y), last));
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
            expect_q.push_back({shadow[2 * b + 1], shadow[2 * b]});
    endtask

    task automatic send_synthetic(input int tile_x, input int tile_y, input int group_x, input int group_y,
                                  input logic [31:0] color, input logic [63:0] clear);
        shadow_begin(tile_x, tile_y, clear);
        shadow_triangle(4 * group_x, 4 * group_y, 1, 1, 3, color, 1'b1);
        shadow_finish();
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
        ahb_expect(REG_STATUS, {31'h0, error_bit}, "STATUS at rest");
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
    endtask

    task automatic run_workload();
        longint calibration;
        longint start_cycle;
        longint end_cycle;
        longint cycles;
        longint jobs;
        int window_cycles;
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
        // latency. The one-group calibration tile shows that latency plus its own issue windows, so
        // subtracting the difference leaves the cycles from the first result to the last.
        window_cycles = 8 * ((8 + LANES / 2 - 1) / (LANES / 2));
        cycles = (end_cycle - start_cycle) - (calibration - window_cycles);
        jobs = stream_jobs();
        if (cycles <= 0)
            fail($sformatf("issue span of %0d cycles", cycles));
        figure = real'(jobs) / real'(cycles);
        $display("workload: %0d lane jobs over %0d cycles (port span %0d, calibration %0d, window %0d)",
                 jobs, cycles, end_cycle - start_cycle, calibration, window_cycles);
        $display("FIGURE results_per_cycle %0.3f", figure);
        if (figure < FIGURE_FLOOR)
            fail($sformatf("results per cycle %0.4f below %0.2f", figure, FIGURE_FLOOR));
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
        ahb_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
    endtask

    task automatic run_reset_fabric();
        logic [31:0] staged_rg;
        logic [31:0] staged_ba;
        real asserted_at;
        int first_word;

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
            ahb_expect(REG_STATUS, 32'h0, "STATUS after hresetn");
            send_synthetic(300 + offset, 17, offset % 4, offset / 4, random_color8(), 64'h0);
            wait_drained($sformatf("hresetn at offset %0d of a transfer", offset));
        end
        $display("reset_min: hresetn across a clear color transfer passed");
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

        ahb_expect(REG_STATUS, 32'h0, "STATUS before any stream error");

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

        ahb_expect(REG_STATUS, 32'h1, "STATUS keeps the stream error");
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

        take_known_tile();
        start_up();
        sink_mode = SINK_RANDOM;
        source_gap_percent = 10;

        // RESET VALUES AND DECODE
        ahb_expect(REG_ID, ID_VALUE, "ID");
        ahb_expect(REG_CLEAR_RG, 32'h0, "CLEAR_RG reset value");
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA reset value");
        ahb_expect(REG_STATUS, 32'h0, "STATUS reset value");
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
        ahb_expect(REG_STATUS, 32'h0, "STATUS after a write");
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

        // HRESETN CLEARS THE REGISTERS
        pulse_hresetn_min();
        ahb_expect(REG_CLEAR_RG, 32'h0, "CLEAR_RG after hresetn");
        ahb_expect(REG_CLEAR_BA, 32'h0, "CLEAR_BA after hresetn");
        ahb_expect(REG_ID, ID_VALUE, "ID after hresetn");
        $display("registers: all checks passed");
    endtask

    // TEST SELECTION
    initial begin : main
        #0.001;
        case (test_name)
            "workload":
                run_workload();
            "hazard":
                run_hazard();
            "zerocov":
                run_vectors("zerocov", 10, SINK_RANDOM, 0);
            "clearcolor":
                run_vectors("clearcolor", 5, SINK_STRETCHES, 0);
            "emptylast":
                run_vectors("emptylast", 20, SINK_RANDOM, 0);
            "onegroup":
                run_vectors("onegroup", 0, SINK_STRETCHES, 3000);
            "random":
                run_random();
            "lanes12", "lanes14": begin
                if (test_name != $sformatf("lanes%0d", LANES))
                    fail($sformatf("%s needs the design built with its LANES, this one has %0d", test_name, LANES));
                run_vectors(test_name, 10, SINK_RANDOM, 0);
            end
            "reset_compute":
                run_reset_compute();
            "reset_fabric":
                run_reset_fabric();
            "reset_min":
                run_reset_min();
            "malformed":
                run_malformed();
            "registers":
                run_registers();
            default:
                fail({"unknown test '", test_name, "'"});
        endcase

        $display("BENCH PASS");
        $finish;
    end

endmodule
