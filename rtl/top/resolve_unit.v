// Tile resolve reader feeding the registered resolve stream.
module resolve_unit (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start_valid,
    input  wire         start_buffer,
    output wire         start_ready,

    output wire         read_valid,
    output wire         read_buffer,
    output wire [6:0]   read_beat,
    input  wire [127:0] read_data,

    output wire         res_tvalid,
    input  wire         res_tready,
    output wire [127:0] res_tdata,
    output wire         res_tlast,

    output reg          tile_resolved,
`ifdef FANON_BASE  // release 1.4.2 base layers
    output reg          tile_resolved_buffer
`else
    output reg          tile_resolved_buffer,
    // The rst_n port, which gates res_tvalid at the port: a last beat is counted only where the port offered it.
    input  wire         port_open
`endif
);

`ifdef FANON_GRADE_1200
    // OUTPUT QUEUE
    // 1,200 MHz grade. Release 1.5's sign-off timed res_tready into u_resolve.entry1[105] at +24.6 ps with a
    // 943 ps clock, through the pop logic into all three entries; at 833 ps that path is about 85 ps short.
    // The head register drives the port, and the entries behind it wait in a store of two slots that is written
    // in arrival order. res_tready reaches the head, entry_valid and tile_resolved only, and at each of them it
    // selects between two next states that are computed from registers alone.
    reg [2:0]   entry_valid;            // head, second, third
    reg [129:0] head;                   // {buffer, last, data}
    reg [129:0] store0;
    reg [129:0] store1;
    reg         write_slot;

    reg         arrival_valid;
    reg         arrival_last;
    reg         arrival_buffer;

    wire [129:0] arrival_entry = {arrival_buffer, arrival_last, read_data};

    // Store write
    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
        end else if (arrival_valid) begin
            write_slot <= !write_slot;
        end
    end

    always @(posedge clk) begin
        if (arrival_valid && !write_slot) begin
            store0 <= arrival_entry;
        end
        if (arrival_valid && write_slot) begin
            store1 <= arrival_entry;
        end
    end

    // The second entry was written last when two entries are queued, and one write before that when three are.
    // Its slot follows from the write slot and entry_valid[2], so no read pointer hangs on res_tready.
    wire         read_slot = entry_valid[2] ? write_slot : !write_slot;
    wire [129:0] second = read_slot ? store1 : store0;

    // Both next states are kept as nets, so that res_tready stays the select of the last gate before each
    // register. Without the keep, synthesis merged res_tready into the head's select ahead of its fan-out tree.

    // Next state without a pop
    wire [2:0] kept_hold = entry_valid;
    wire [2:0] fill_hold = arrival_valid ? (~kept_hold & {kept_hold[1:0], 1'b1}) : 3'b000;
    (* keep *) wire [2:0] valid_hold = kept_hold | fill_hold;
    (* keep *) wire [129:0] head_hold = kept_hold[0] ? head : arrival_entry;

    // Next state with a pop
    wire [2:0] kept_pop = entry_valid[0] ? {1'b0, entry_valid[2:1]} : entry_valid;
    wire [2:0] fill_pop = arrival_valid ? (~kept_pop & {kept_pop[1:0], 1'b1}) : 3'b000;
    (* keep *) wire [2:0] valid_pop = kept_pop | fill_pop;
    (* keep *) wire [129:0] head_pop = kept_pop[0] ? second : arrival_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 3'b000;
        end else begin
            entry_valid <= res_tready ? valid_pop : valid_hold;
        end
    end

    always @(posedge clk) begin
        head <= res_tready ? head_pop : head_hold;
    end

    assign res_tvalid = entry_valid[0];
    assign res_tdata = head[127:0];
    assign res_tlast = head[128];

    // TILE RESOLVED
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_resolved <= 1'b0;
        end else begin
            tile_resolved <= res_tready && entry_valid[0] && head[128] && port_open;
        end
    end

    always @(posedge clk) begin
        tile_resolved_buffer <= head[129];
    end

`else
    // OUTPUT QUEUE
    // Three entries with the head driving the port. A read is issued only when the queue can take its data
    // without counting this cycle's pop, so res_tready reaches registers only.
    reg [2:0]   entry_valid;
    reg [129:0] entry0;                 // {buffer, last, data}
    reg [129:0] entry1;
    reg [129:0] entry2;

    reg         arrival_valid;
    reg         arrival_last;
    reg         arrival_buffer;

    wire [129:0] arrival_entry = {arrival_buffer, arrival_last, read_data};

    wire       pop = entry_valid[0] && res_tready;
    wire [2:0] kept = pop ? {1'b0, entry_valid[2:1]} : entry_valid;
    wire [2:0] fill = arrival_valid ? (~kept & {kept[1:0], 1'b1}) : 3'b000;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 3'b000;
        end else begin
            entry_valid <= kept | fill;
        end
    end

    always @(posedge clk) begin
        entry0 <= kept[0] ? (pop ? entry1 : entry0) : arrival_entry;
        entry1 <= kept[1] ? (pop ? entry2 : entry1) : arrival_entry;
        entry2 <= kept[2] ? entry2 : arrival_entry;
    end

    assign res_tvalid = entry_valid[0];
    assign res_tdata = entry0[127:0];
    assign res_tlast = entry0[128];

    // TILE RESOLVED
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_resolved <= 1'b0;
        end else begin
`ifdef FANON_BASE
            tile_resolved <= pop && entry0[128];
`else
            tile_resolved <= pop && entry0[128] && port_open;
`endif
        end
    end

    always @(posedge clk) begin
        tile_resolved_buffer <= entry0[129];
    end

`endif

    // BEAT READS
    reg       active;
    reg       buffer;
    reg [6:0] beat;

    wire issue = active && !entry_valid[2] && !(entry_valid[1] && arrival_valid);

    assign start_ready = !active;
    assign read_valid = issue;
    assign read_buffer = buffer;
    assign read_beat = beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= issue;
            if (start_valid && !active) begin
                active <= 1'b1;
            end else if (issue && beat == 7'd127) begin
                active <= 1'b0;
            end
        end
    end

    // The beat counter is reset, because the last-beat flag that follows it reaches res_tlast even while idle.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 7'd0;
        end else if (start_valid && !active) begin
            beat <= 7'd0;
        end else if (issue) begin
            beat <= beat + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (start_valid && !active) begin
            buffer <= start_buffer;
        end
        arrival_last <= beat == 7'd127;
        arrival_buffer <= buffer;
    end

endmodule
