`timescale 1ns/1ps

module dispatch_tb;

`ifdef FANON_L12
    localparam int LANES = 12;
`else
    localparam int LANES = 16;
`endif
    localparam int ROW_LANES = LANES / 2;
    localparam int WINDOW = 8;
    localparam int PIXEL_CYCLES = 2 * WINDOW - ROW_LANES;    // 8 slots at the closest
    localparam int SETUP_TO_JOB = 19;     // second beat accepted to the first job on the row bus, dispatcher idle
    localparam int SETUP_SPACING = 17;    // first jobs of two triangles with groups, at the closest
    localparam int RETURN_TO_JOB = 6;     // last resolve beat accepted to a waiting tile's first job, at 8 lanes a row
    localparam int TAGS = 16;
`ifdef FANON_L12
    localparam logic [31:0] ID_VALUE = 32'h464C_0100;
`elsif FANON_GRADE_1200
    localparam logic [31:0] ID_VALUE = 32'h4652_0300;
`else
    localparam logic [31:0] ID_VALUE = 32'h4652_0102;
`endif
    localparam int IN_DEPTH = 4096;
    localparam int OUT_DEPTH = 16384;
    localparam longint WATCHDOG_CYCLES = 200000;
    localparam real DRIVE_SKEW_NS = 0.1;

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
    logic [1:0] ahb_htrans = 2'b00;
    wire ahb_hready;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    wire [7:0] scan_out;

    assign ahb_hready = ahb_hreadyout;

    // Inputs change a little after the edge, so that gated clocks inside still sample the old values
    wire tri_tvalid_pin;
    wire [255:0] tri_tdata_pin;
    wire tri_tlast_pin;
    wire res_tready_pin;
    wire hresetn_pin;
    wire ahb_hsel_pin;
    wire [1:0] ahb_htrans_pin;

    assign #(DRIVE_SKEW_NS) tri_tvalid_pin = tri_tvalid;
    assign #(DRIVE_SKEW_NS) tri_tdata_pin = tri_tdata;
    assign #(DRIVE_SKEW_NS) tri_tlast_pin = tri_tlast;
    assign #(DRIVE_SKEW_NS) res_tready_pin = res_tready;
    assign #(DRIVE_SKEW_NS) hresetn_pin = hresetn;
    assign #(DRIVE_SKEW_NS) ahb_hsel_pin = ahb_hsel;
    assign #(DRIVE_SKEW_NS) ahb_htrans_pin = ahb_htrans;

    fanon_rast dut (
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
        .ahb_haddr(32'd0),
        .ahb_htrans(ahb_htrans_pin),
        .ahb_hwrite(1'b0),
        .ahb_hsize(3'b010),
        .ahb_hwdata(32'd0),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

`ifdef DAMAGE_LANE_ZERO
    // A triangle that continues a window takes lane 0 however far the window has run.
    initial force dut.u_dispatch.start_lane = 3'd0;
`endif

    // RUN STATE
    longint cycle = 0;
    int errors = 0;
    bit armed = 1'b0;
    bit matching = 1'b1;
    bit trace = 1'b0;
    int unsigned random_state = 32'd1;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("DISPATCH FAIL at cycle %0d: %s", cycle, message);
        $error("%s", message);
        if (errors == 40) begin
            $display("DISPATCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic int random_below(input int limit);
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return int'((random_state >> 8) % limit);
    endfunction

    // CLOCKS
    initial begin
        real period_ns;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        fork
            forever begin
                #(period_ns / 2.0) clk = 1'b1;
                #(period_ns / 2.0) clk = 1'b0;
            end
            forever begin
                #1.25 hclk = 1'b1;
                #1.25 hclk = 1'b0;
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge clk) begin
        if (cycle > WATCHDOG_CYCLES) begin
            fail("watchdog");
            $finish;
        end
    end

    // TRIANGLES
    // One record a triangle that issues jobs, in issue order.
    typedef struct {
        int     jobs;
        bit     last;
        longint accepted;      // cycle at which its second beat was taken
        int     seen;
        longint first_cycle;
        int     first_lane;
        longint last_cycle;
        int     last_lane;
    } triangle_record;

    triangle_record triangles [$];
    logic [256:0] source_q [$];    // {tlast, beat}
    int issuing [$];               // for each accepted triangle, its index in triangles or -1

    function automatic logic [21:0] coordinate(input int tile, input int pixel);
        return 22'((tile * 16 + pixel) * 256 + 128);
    endfunction

    // A triangle whose box covers groups gx0..gx1 by gy0..gy1 of the tile; with gx0 < 0 it lies outside.
    task automatic send_triangle(input int tile_x, input int tile_y, input int gx0, input int gy0, input int gx1,
                                 input int gy1, input bit last, output int index);
        logic [255:0] first;
        logic [255:0] second;
        int x0;
        int y0;
        int x1;
        int y1;

        if (gx0 < 0) begin
            x0 = 40;
            y0 = 40;
            x1 = 43;
            y1 = 43;
        end else begin
            x0 = 4 * gx0;
            y0 = 4 * gy0;
            x1 = 4 * gx1 + 3;
            y1 = 4 * gy1 + 3;
        end
        first = '0;
        first[21:0] = coordinate(tile_x, x0);
        first[43:22] = coordinate(tile_y, y0);
        first[65:44] = coordinate(tile_x, x1);
        first[87:66] = coordinate(tile_y, y0);
        first[109:88] = coordinate(tile_x, x0);
        first[131:110] = coordinate(tile_y, y1);
        first[163:132] = 32'(random_state);
        first[172:164] = 9'(tile_x);
        first[181:173] = 9'(tile_y);
        first[255] = 1'b1;
        second = '0;
        source_q.push_back({1'b0, first});
        source_q.push_back({last, second});

        index = -1;
        if (gx0 >= 0 || last) begin
            triangle_record record;
            record.jobs = (gx0 < 0) ? 1 : 8 * (gx1 - gx0 + 1) * (gy1 - gy0 + 1);
            record.last = last;
            record.accepted = -1;
            record.seen = 0;
            triangles.push_back(record);
            index = triangles.size() - 1;
        end
        issuing.push_back(index);
    endtask

    // SOURCE
    // hold_source keeps the next beat back; every beat is offered as soon as it may be.
    bit hold_source = 1'b0;
    int accepted_triangles = 0;
    logic [255:0] first_beat_seen;

    always @(posedge clk) begin
        if (tri_tvalid_pin && tri_tready) begin
            if (!tri_tdata_pin[255]) begin
                if (issuing[accepted_triangles] >= 0)
                    triangles[issuing[accepted_triangles]].accepted = cycle;
                if (trace)
                    $display("triangle %0d %0d %064x %064x", cycle, tri_tlast_pin, first_beat_seen, tri_tdata_pin);
                accepted_triangles = accepted_triangles + 1;
            end
            void'(source_q.pop_front());
        end
    end

    always @(posedge clk) begin
        if (tri_tvalid_pin && tri_tready && tri_tdata_pin[255])
            first_beat_seen <= tri_tdata_pin;
    end

    always @(posedge clk) begin
        #(DRIVE_SKEW_NS);
        if (source_q.size() > 0 && !hold_source) begin
            tri_tvalid = 1'b1;
            tri_tdata = source_q[0][255:0];
            tri_tlast = source_q[0][256];
        end else begin
            tri_tvalid = 1'b0;
        end
    end

    // SINK
    // hold_last keeps the last beat of a tile back until release_cycle.
    bit sink_random = 1'b0;
    bit hold_last = 1'b0;
    longint release_cycle = 0;
    longint tlast_cycles [$];
    int tiles_resolved = 0;
    logic [127:0] expected_beats [$];
    int beats_checked = 0;

    always @(posedge clk) begin
        if (res_tvalid && res_tready_pin && expected_beats.size() > 0) begin
            if (res_tdata !== expected_beats[0])
                fail($sformatf("resolve beat %0d is %032x, the model gives %032x", beats_checked, res_tdata,
                               expected_beats[0]));
            void'(expected_beats.pop_front());
            beats_checked = beats_checked + 1;
        end
        if (res_tvalid && res_tready_pin && res_tlast) begin
            tlast_cycles.push_back(cycle);
            tiles_resolved = tiles_resolved + 1;
            if (trace)
                $display("resolved %0d", cycle);
        end
        #(DRIVE_SKEW_NS);
        if (sink_random)
            res_tready = random_below(4) != 0;
        else if (hold_last && res_tvalid && res_tlast)
            res_tready = (cycle >= release_cycle);
        else
            res_tready = 1'b1;
    end

    // JOB MONITOR
    wire         job_valid = dut.u_dispatch.row0_vin_valid;
    wire [2:0]   job_lane = dut.u_dispatch.row0_vin_lane;
    wire [366:0] job_data = dut.u_dispatch.row0_vin_data;

    longint lane_cycle [ROW_LANES];
    longint tag_cycle [TAGS];
    longint pixel_slot [512];
    longint pixel_cycle [512];
    bit     pixel_seen [512];
    longint window_base = 0;
    int     window_lane = 0;
    longint slot = 0;
    bit     any_job = 1'b0;
    int     current = -1;
    int     previous_tag = -1;
    int     previous_buffer = -1;
    int     jobs_seen = 0;
    longint closest_pixel_slots = 1000000;
    longint closest_pixel_cycles = 1000000;
    longint closest_tag_cycles = 1000000;
    longint first_job_cycle = -1;
    longint last_job_cycle = -1;

    initial begin
        for (int k = 0; k < ROW_LANES; k++)
            lane_cycle[k] = -1000;
        for (int k = 0; k < TAGS; k++)
            tag_cycle[k] = -1000000;
        for (int k = 0; k < 512; k++)
            pixel_seen[k] = 1'b0;
    end

    always @(posedge clk) begin
        if (armed && job_valid) begin
            int lane;
            int start;
            int group;
            int tag;
            int buffer;
            bit tile_end;
            longint base;

            lane = int'(job_lane);
            start = int'(job_data[360:358]);
            group = int'(job_data[357:354]);
            tag = int'(job_data[364:361]);
            buffer = int'(job_data[365]);
            tile_end = job_data[366];
            base = cycle - lane;
            if (trace)
                $display("job %0d %0d %0d %0d %0d %0d %0d", cycle, lane, start, group, tag, buffer, tile_end);
            if (first_job_cycle < 0)
                first_job_cycle = cycle;
            last_job_cycle = cycle;
            jobs_seen = jobs_seen + 1;

            // WINDOWS
            if (lane >= ROW_LANES)
                fail($sformatf("job on lane %0d", lane));
            if (any_job) begin
                if (base == window_base && lane > window_lane)
                    slot = slot + lane - window_lane;
                else if (base >= window_base + WINDOW)
                    slot = slot + ROW_LANES - window_lane + lane;
                else
                    fail($sformatf("lane %0d begins a window %0d cycles after the window before",
                                   lane, base - window_base));
            end else begin
                slot = lane;
            end
            any_job = 1'b1;
            window_base = base;
            window_lane = lane;

            // LANES
            if (cycle - lane_cycle[lane] < WINDOW)
                fail($sformatf("lane %0d took jobs %0d cycles apart", lane, cycle - lane_cycle[lane]));
            lane_cycle[lane] = cycle;

            // PIXELS
            // Tiles alternate buffers, so a change of buffer starts a new tile in it.
            if (buffer != previous_buffer)
                for (int k = 0; k < 256; k++)
                    pixel_seen[256 * buffer + k] = 1'b0;
            previous_buffer = buffer;
            for (int row = 0; row < 2; row++) begin
                int pixel;
                int key;

                pixel = (start + lane) % 8;
                key = 256 * buffer + 16 * (4 * (group / 4) + 2 * row + pixel / 4) + 4 * (group % 4) + pixel % 4;
                if (pixel_seen[key]) begin
                    if (slot - pixel_slot[key] < 8)
                        fail($sformatf("pixel %0d of buffer %0d twice in %0d slots", key % 256, buffer,
                                       slot - pixel_slot[key]));
                    if (cycle - pixel_cycle[key] < PIXEL_CYCLES)
                        fail($sformatf("pixel %0d of buffer %0d twice in %0d cycles", key % 256, buffer,
                                       cycle - pixel_cycle[key]));
                    if (slot - pixel_slot[key] < closest_pixel_slots)
                        closest_pixel_slots = slot - pixel_slot[key];
                    if (cycle - pixel_cycle[key] < closest_pixel_cycles)
                        closest_pixel_cycles = cycle - pixel_cycle[key];
                end
                pixel_seen[key] = 1'b1;
                pixel_slot[key] = slot;
                pixel_cycle[key] = cycle;
            end

            // TAGS
            // Consecutive triangles have different tags, so a new tag is a new triangle.
            if (tag != previous_tag && cycle - tag_cycle[tag] < closest_tag_cycles)
                closest_tag_cycles = cycle - tag_cycle[tag];
            previous_tag = tag;
            tag_cycle[tag] = cycle;

            // TRIANGLES
            if (matching && (current < 0 || triangles[current].seen == triangles[current].jobs)) begin
                if (current + 1 >= triangles.size()) begin
                    fail("a job that no triangle sent");
                end else begin
                    current = current + 1;
                    triangles[current].first_cycle = cycle;
                    triangles[current].first_lane = lane;
                end
            end
            if (matching && current >= 0) begin
                triangles[current].seen = triangles[current].seen + 1;
                triangles[current].last_cycle = cycle;
                triangles[current].last_lane = lane;
                if (tile_end != (triangles[current].last && triangles[current].seen == triangles[current].jobs))
                    fail($sformatf("tile end %0d on job %0d of %0d", tile_end, triangles[current].seen,
                                   triangles[current].jobs));
            end
        end
    end

    // EXPECTED FIRST JOB
    // A triangle ready at cycle ready takes the first slot left in the window of the job before it, or
    // starts a fresh window at lane 0 once that window has run its 8 cycles.
    function automatic longint first_slot(input longint ready, input longint previous_cycle,
                                          input int previous_lane, output int lane);
        longint base;

        base = previous_cycle - previous_lane;
        if (ready <= previous_cycle)
            ready = previous_cycle + 1;
        for (longint c = ready; c < base + WINDOW; c++) begin
            if (c - base < ROW_LANES) begin
                lane = int'(c - base);
                return c;
            end
        end
        lane = 0;
        return (ready > base + WINDOW) ? ready : base + WINDOW;
    endfunction

    // Cycle and lane of the last job of a triangle from its first.
    function automatic longint walk_end(input longint first_cycle, input int first_lane, input int jobs,
                                        output int lane);
        longint c;

        c = first_cycle;
        lane = first_lane;
        for (int k = 1; k < jobs; k++) begin
            if (lane == ROW_LANES - 1) begin
                c = c + WINDOW - lane;
                lane = 0;
            end else begin
                c = c + 1;
                lane = lane + 1;
            end
        end
        return c;
    endfunction

    task automatic wait_jobs(input int index);
        while (triangles[index].seen < triangles[index].jobs)
            @(posedge clk);
    endtask

    task automatic wait_first_job(input int index);
        while (triangles[index].seen == 0)
            @(posedge clk);
    endtask

    task automatic wait_cycle(input longint target);
        while (cycle < target)
            @(posedge clk);
    endtask

    task automatic wait_idle();
        int quiet;

        quiet = 0;
        while (quiet < 4 * WINDOW) begin
            @(posedge clk);
            if (source_q.size() > 0 || job_valid || current + 1 < triangles.size()
                || (current >= 0 && triangles[current].seen < triangles[current].jobs))
                quiet = 0;
            else
                quiet = quiet + 1;
        end
    endtask

    task automatic wait_drained(input int tiles);
        longint limit;

        limit = cycle + 20000;
        while (tiles_resolved < tiles && cycle < limit)
            @(posedge clk);
        if (tiles_resolved < tiles)
            fail($sformatf("%0d of %0d tiles resolved", tiles_resolved, tiles));
    endtask

    // NEXT SLOT AND IDLE
    // Triangle B becomes ready at each cycle around the last job of triangle A, so its first job meets every
    // position of A's last window and the idle dispatcher after it.
    int tiles_sent = 0;
    int positions_met [WINDOW + 1];

    task automatic run_slots();
        int a;
        int b;
        int expected_lane;
        int end_lane;
        int sizes [4] = '{1, 2, 3, 4};
        int position;
        longint end_cycle;
        longint expected;
        longint ready;

        for (int size = 0; size < 4; size++) begin
            for (int offset = -3; offset <= WINDOW + 3; offset++) begin
                wait_idle();
                send_triangle(20, 30, 0, 0, sizes[size] - 1, 0, 1'b0, a);
                wait_first_job(a);
                if (triangles[a].first_lane != 0 || triangles[a].first_cycle != triangles[a].accepted + SETUP_TO_JOB)
                    fail($sformatf("first job after idle at lane %0d, %0d cycles after its second beat",
                                   triangles[a].first_lane, triangles[a].first_cycle - triangles[a].accepted));
                end_cycle = walk_end(triangles[a].first_cycle, triangles[a].first_lane, triangles[a].jobs, end_lane);

                // B's second beat goes in one cycle after its first
                hold_source = 1'b1;
                send_triangle(20, 30, 1, 1, 1, 1, 1'b0, b);
                wait_cycle(end_cycle + offset - SETUP_TO_JOB - 2);
                hold_source = 1'b0;
                wait_jobs(b);
                wait_jobs(a);
                if (triangles[a].last_cycle != end_cycle || triangles[a].last_lane != end_lane)
                    fail($sformatf("walk of %0d jobs ended at cycle %0d lane %0d, not %0d lane %0d", triangles[a].jobs,
                                   triangles[a].last_cycle, triangles[a].last_lane, end_cycle, end_lane));
                ready = triangles[b].accepted + SETUP_TO_JOB;
                if (ready < triangles[a].first_cycle + SETUP_SPACING)
                    ready = triangles[a].first_cycle + SETUP_SPACING;
                expected = first_slot(ready, end_cycle, end_lane, expected_lane);
                if (triangles[b].first_cycle != expected || triangles[b].first_lane != expected_lane)
                    fail($sformatf("ready %0d cycles after the last job at lane %0d: first job at %0d lane %0d, not %0d lane %0d",
                                   ready - end_cycle, end_lane, triangles[b].first_cycle - end_cycle,
                                   triangles[b].first_lane, expected - end_cycle, expected_lane));
                position = int'(((ready > end_cycle) ? ready : end_cycle + 1) - (end_cycle - end_lane));
                if (position > WINDOW)
                    position = WINDOW;
                positions_met[position] = positions_met[position] + 1;
            end
        end

        // tile end
        send_triangle(20, 30, -1, 0, 0, 0, 1'b1, a);
        tiles_sent = tiles_sent + 1;
        wait_jobs(a);
        $display("slots: ready at window cycles 1 to 7 met %0d %0d %0d %0d %0d %0d %0d times, after the window %0d times",
                 positions_met[1], positions_met[2], positions_met[3], positions_met[4], positions_met[5],
                 positions_met[6], positions_met[7], positions_met[WINDOW]);
        for (int k = (ROW_LANES < WINDOW) ? 2 : WINDOW; k <= WINDOW; k++)
            if (positions_met[k] == 0)
                fail($sformatf("ready at window cycle %0d never met", k));
    endtask

    // CREDIT WAIT
    // Tile Z needs the buffer of tile X, whose last resolve beat is held until Z's credit comes back k cycles
    // after the last job of tile Y, the tile in between.
    int delays_met [8];

    task automatic run_credit_wait();
        int x;
        int y;
        int z;
        int end_lane;
        int expected_lane;
        longint end_cycle;
        longint expected;
        longint returned;

        for (int size = 2; size <= 4; size++) begin
            for (int k = 1; k <= WINDOW + 2; k++) begin
                wait_idle();
                wait_drained(tiles_sent);
                hold_last = 1'b1;
                release_cycle = cycle + 100000;
                send_triangle(40, 30, 1, 1, 1, 1, 1'b1, x);
                for (int t = 0; t < 8; t++)
                    send_triangle(41, 30, 0, 0, 3, 0, 1'b0, y);
                send_triangle(41, 30, 0, 1, size - 1, 1, 1'b1, y);
                send_triangle(42, 30, 2, 2, 2, 2, 1'b1, z);
                wait_first_job(y);
                end_cycle = walk_end(triangles[y].first_cycle, triangles[y].first_lane, triangles[y].jobs, end_lane);
                release_cycle = end_cycle + k - RETURN_TO_JOB + 1;
                wait_jobs(z);
                hold_last = 1'b0;
                tiles_sent = tiles_sent + 3;
                if (tlast_cycles.size() == 0 || tlast_cycles[$] != release_cycle) begin
                    fail("the held resolve beat was not taken when released");
                    continue;
                end

                // At 8 lanes a row the tile's first job comes RETURN_TO_JOB cycles after the beat.
                returned = release_cycle + RETURN_TO_JOB - 1;
                expected = first_slot(returned + 1, end_cycle, end_lane, expected_lane);
                if (triangles[z].first_cycle != expected || triangles[z].first_lane != expected_lane)
                    fail($sformatf("credit back %0d cycles after the last job: first job at %0d lane %0d, not %0d lane %0d",
                                   returned - end_cycle, triangles[z].first_cycle - end_cycle, triangles[z].first_lane,
                                   expected - end_cycle, expected_lane));
                if (triangles[z].first_cycle - returned < 1 || triangles[z].first_cycle - returned > 3)
                    fail($sformatf("tile issued %0d cycles after its credit came back",
                                   triangles[z].first_cycle - returned));
                else
                    delays_met[triangles[z].first_cycle - returned] = delays_met[triangles[z].first_cycle - returned] + 1;
            end
        end
        $display("credit wait: first job 1, 2 and 3 cycles after the return met %0d, %0d and %0d times",
                 delays_met[1], delays_met[2], delays_met[3]);
        if (delays_met[1] == 0 || (ROW_LANES < WINDOW && (delays_met[2] == 0 || delays_met[3] == 0)))
            fail("credit wait cases not all met");
        if (ROW_LANES == WINDOW && (delays_met[2] != 0 || delays_met[3] != 0))
            fail("a credit wait longer than one cycle at 8 lanes a row");
    endtask

    // TAG REUSE
    // Fifteen one-group triangles and two tile ends without groups, the densest run of tags that waits for no
    // resolve.
    task automatic run_tags();
        int index;

        wait_drained(tiles_sent);
        for (int round = 0; round < 4; round++) begin
            for (int k = 0; k < 15; k++)
                send_triangle(60 + 2 * round, 32, k % 4, k / 4, k % 4, k / 4, 1'b0, index);
            send_triangle(60 + 2 * round, 32, -1, 0, 0, 0, 1'b1, index);
            send_triangle(61 + 2 * round, 32, -1, 0, 0, 0, 1'b1, index);
            tiles_sent = tiles_sent + 2;
        end
        wait_idle();
    endtask

    // RANDOM TRAFFIC
    task automatic run_random(input int count);
        int index;
        int tile;
        int gx0;
        int gy0;
        int kind;

        sink_random = 1'b1;
        tile = 0;
        for (int k = 0; k < count; k++) begin
            kind = random_below(10);
            gx0 = random_below(4);
            gy0 = random_below(4);
            if (kind == 0)
                send_triangle(50 + tile, 31, -1, 0, 0, 0, 1'b1, index);
            else if (kind == 1)
                send_triangle(50 + tile, 31, -1, 0, 0, 0, 1'b0, index);
            else
                send_triangle(50 + tile, 31, gx0, gy0, gx0 + random_below(4 - gx0), gy0 + random_below(4 - gy0),
                              kind == 2, index);
            if (kind == 0 || kind == 2) begin
                tile = tile + 1;
                tiles_sent = tiles_sent + 1;
            end
            if (random_below(3) == 0) begin
                hold_source = 1'b1;
                repeat (random_below(40))
                    @(posedge clk);
                hold_source = 1'b0;
            end
            while (source_q.size() > 8)
                @(posedge clk);
        end
        send_triangle(50 + tile, 31, 0, 0, 0, 0, 1'b1, index);
        tiles_sent = tiles_sent + 1;
        wait_idle();
        sink_random = 1'b0;
    endtask

    // VECTOR STREAM
    // A case file's triangles at the full rate of the port, for the issue trace. Its clear color must be the
    // reset value, because no commit is made.
    logic [271:0] in_mem [IN_DEPTH];
    logic [127:0] out_mem [OUT_DEPTH];

    task automatic run_vectors(input string name);
        int count;
        int k;
        logic [255:0] first;

        $readmemh({"tests/cases/top_", name, "_in.hex"}, in_mem);
        $readmemh({"tests/cases/top_", name, "_out.hex"}, out_mem);
        for (k = 1; k <= int'(out_mem[0]); k++)
            expected_beats.push_back(out_mem[k]);
        count = int'(in_mem[0]);
        k = 1;
        while (k <= count) begin
            if (in_mem[k][263:260] == 4'd2)
                fail("the case commits a clear color");
            if (in_mem[k][263:260] != 4'd1) begin
                k = k + 1;
                continue;
            end
            first = in_mem[k][255:0];
            source_q.push_back({1'b0, first});
            source_q.push_back({in_mem[k + 1][256], in_mem[k + 1][255:0]});
            issuing.push_back(-1);
            if (in_mem[k + 1][256])
                tiles_sent = tiles_sent + 1;
            k = k + 2;
        end
    endtask

    // ID
    task automatic check_id();
        @(posedge hclk);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        @(posedge hclk);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        @(posedge hclk);
        if (ahb_hrdata !== ID_VALUE)
            fail($sformatf("ID reads %08x, not %08x", ahb_hrdata, ID_VALUE));
        else
            $display("ID %08x", ahb_hrdata);
    endtask

    // MAIN
    initial begin
        string test;
        int seed;

        if (!$value$plusargs("test=%s", test))
            test = "rules";
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'(seed);
        trace = $test$plusargs("trace");

        rst_n = 1'b0;
        hresetn = 1'b0;
        #30.0;
        rst_n = 1'b1;
        @(posedge hclk);
        hresetn <= 1'b1;
        while (tri_tready !== 1'b1)
            @(posedge clk);
        repeat (4)
            @(posedge clk);
        armed = 1'b1;
        check_id();

        if (test == "rules") begin
            run_slots();
            run_credit_wait();
            run_tags();
            run_random(300);
        end else begin
            matching = 1'b0;
            run_vectors(test);
        end
        wait_drained(tiles_sent);
        if (expected_beats.size() != 0)
            fail($sformatf("%0d resolve beats missing", expected_beats.size()));
        if (beats_checked > 0)
            $display("%0d resolve beats as the model gives them", beats_checked);

        $display("closest jobs of one pixel: %0d slots, %0d cycles; closest uses of one tag: %0d cycles",
                 closest_pixel_slots, closest_pixel_cycles, closest_tag_cycles);
        $display("%0d jobs a row from cycle %0d to %0d, %0d tiles", jobs_seen, first_job_cycle, last_job_cycle,
                 tiles_resolved);
        if (errors == 0)
            $display("DISPATCH PASS");
        else
            $display("DISPATCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
