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
    output reg          tile_resolved_buffer
);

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
            tile_resolved <= pop && entry0[128];
        end
    end

    always @(posedge clk) begin
        tile_resolved_buffer <= entry0[129];
    end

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
