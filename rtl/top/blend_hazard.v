// Scoreboard of pixels with a blend write in flight, selecting the forwarded destination.
module blend_hazard (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       lookup_valid,    // blend entering the destination-select stage next cycle
    input  wire       lookup_buffer,
    input  wire [7:0] lookup_address,
    output reg  [2:0] forward_select,  // one-hot, bit 0 = write stage, bit 2 = oldest held result
    output wire       forward_miss     // same pixel too close behind to forward
);

    // KEYS IN FLIGHT
    // Slot k holds the key of the blend k + 1 stages ahead of the lookup stage.
    reg [4:0]  slot_valid;
    reg [4:0]  slot_buffer;
    reg [39:0] slot_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 5'b0;
        end else begin
            slot_valid <= {slot_valid[3:0], lookup_valid};
        end
    end

    always @(posedge clk) begin
        slot_buffer <= {slot_buffer[3:0], lookup_buffer};
        slot_address <= {slot_address[31:0], lookup_address};
    end

    // COMPARE
    wire [4:0] match;

    genvar j;
    generate
        for (j = 0; j < 5; j = j + 1) begin : g_compare
            assign match[j] = lookup_valid && slot_valid[j] && slot_buffer[j] == lookup_buffer && slot_address[8 * j +: 8] == lookup_address;
        end
    endgenerate

    // Slots 2 to 4 move to the write stage and the two held results next cycle. A match in slot 0 or 1
    // has no result in time, which the row slotting rules out.
    assign forward_miss = match[0] || match[1];

    // YOUNGEST WINS
    always @(posedge clk) begin
        if (!rst_n) begin
            forward_select <= 3'b0;
        end else if (match[2]) begin
            forward_select <= 3'b001;
        end else if (match[3]) begin
            forward_select <= 3'b010;
        end else if (match[4]) begin
            forward_select <= 3'b100;
        end else begin
            forward_select <= 3'b000;
        end
    end

endmodule
