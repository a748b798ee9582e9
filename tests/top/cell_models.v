// Behavioural clock gate standing in for the kit cell in local simulations
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);
    reg enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;
endmodule
