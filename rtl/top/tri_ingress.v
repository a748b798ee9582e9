// Triangle stream slave: skid buffer, beat pairing and a two-triangle queue.
module tri_ingress (
    input  wire         clk,
    input  wire         rst_n,        // synchronized
    input  wire         rst_n_async,  // raw port, gates tri_tready only
    input  wire         scan_en,
    input  wire         cfg_ready,

    input  wire         tri_tvalid,
    output wire         tri_tready,
    input  wire [255:0] tri_tdata,
    input  wire         tri_tlast,

    output wire         tri_valid,
    input  wire         tri_ready,
    output wire [255:0] tri_beat0,
    output wire [255:0] tri_beat1,
    output wire         tri_last,

`ifdef FANON_BASE  // release 1.4.2 base layers
    output reg          error_set
`else
    output reg          error_set,
    output wire         holding       // a beat, a triangle or an open tile is held
`endif
);

    // Only bits 181:0, the first-beat mark and tlast are kept. Reserved bits are
    // ignored on entry and presented as zero.
    localparam BEAT_BITS = 184;  // {tlast, mark, data[181:0]}

    wire [BEAT_BITS-1:0] port_beat = {tri_tlast, tri_tdata[255], tri_tdata[181:0]};
    wire unused_reserved = &{1'b0, tri_tdata[254:182]};

    // SKID BUFFER
    reg                  ready_q;
    reg                  main_valid;
    reg [BEAT_BITS-1:0]  main_beat;
    reg                  skid_valid;
    reg [BEAT_BITS-1:0]  skid_beat;
    wire                 main_pop;

    wire accept = tri_tvalid & ready_q;
    wire main_load = ~main_valid | main_pop;
    wire skid_fill = accept & ~main_load;
    wire skid_next = skid_valid ? ~main_load : skid_fill;

    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            if (main_load)
                main_valid <= skid_valid | accept;
            skid_valid <= skid_next;
            ready_q <= cfg_ready & ~skid_next;
        end
    end

    // The skid register samples the port whenever it is empty, so its load does
    // not wait for tri_tvalid.
    wire skid_clk;
    wire main_clk;

    clock_gate skid_gate (
        .clk(clk),
        .enable(ready_q),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
    );

    clock_gate main_gate (
        .clk(clk),
        .enable(main_load),
        .test_enable(scan_en),
        .gated_clk(main_clk)
    );

    always @(posedge skid_clk) begin
        skid_beat <= port_beat;
    end

    always @(posedge main_clk) begin
        main_beat <= skid_valid ? skid_beat : port_beat;
    end

    assign tri_tready = ready_q & rst_n_async;

    // BEAT PAIRING
    wire         beat_last = main_beat[183];
    wire         beat_first = main_beat[182];
    wire [181:0] beat_data = main_beat[181:0];

    reg          expect_second;
    reg  [181:0] first_beat;
    wire         queue_full;

    wire complete = main_valid & expect_second & ~beat_first;
    wire push = complete & ~queue_full;
    assign main_pop = main_valid & (~complete | ~queue_full);

    wire take_first = main_pop & beat_first & ~beat_last;
    wire malformed = main_pop & ((~expect_second & ~beat_first) | (beat_first & beat_last) | (expect_second & beat_first));

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_second <= 1'b0;
            error_set <= 1'b0;
        end else begin
            if (main_pop)
                expect_second <= take_first;
            error_set <= malformed;
        end
    end

    wire first_clk;

    clock_gate first_gate (
        .clk(clk),
        .enable(take_first),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    always @(posedge first_clk) begin
        first_beat <= beat_data;
    end

    // TRIANGLE QUEUE
    localparam ENTRY_BITS = 182 + 144 + 1;

    wire [ENTRY_BITS-1:0] entry [0:1];
    reg                  write_slot;
    reg                  read_slot;
    reg [1:0]            count;

    wire pop = tri_valid & tri_ready;
    assign queue_full = count[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push)
                write_slot <= ~write_slot;
            if (pop)
                read_slot <= ~read_slot;
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : slot
            reg [ENTRY_BITS-1:0] stored;
            wire                 slot_clk;

            clock_gate slot_gate (
                .clk(clk),
                .enable(push & (write_slot == s[0])),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                stored <= {beat_last, beat_data[143:0], first_beat};
            end

            assign entry[s] = stored;
        end
    endgenerate

    wire [ENTRY_BITS-1:0] head = entry[read_slot];

`ifndef FANON_BASE
    // OPEN TILE
    // A tile is open from its first accepted triangle until the triangle with tri_tlast. Tracked where triangles
    // enter the queue: a triangle without tlast opens the tile (or keeps it open), one with tlast closes it.
    reg stream_tile_open;

    always @(posedge clk) begin
        if (!rst_n)
            stream_tile_open <= 1'b0;
        else if (push)
            stream_tile_open <= ~beat_last;
    end

    assign holding = main_valid | skid_valid | expect_second | (count != 2'd0) | stream_tile_open;
`endif

    assign tri_valid = (count != 2'd0);
    assign tri_beat0 = {1'b1, 73'd0, head[181:0]};
    assign tri_beat1 = {1'b0, 111'd0, head[325:182]};
    assign tri_last = head[326];

endmodule
