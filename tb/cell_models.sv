// Behavioural model of the kit's latch-based clock gate, for the project's own simulations.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_latched;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

// Behavioural model of the kit's two-input multiplexer.
module sg13g2_mux2_1 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);

    assign X = S ? A1 : A0;

endmodule
