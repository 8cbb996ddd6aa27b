// Post-reset sweep that writes zero to every window word on both ports.
module window_sweep (
    input  logic       clk,
    input  logic       rst_n,
    output logic       sweep_active,
    output logic [8:0] sweep_address_a,
    output logic [8:0] sweep_address_b,
    output logic       sweep_done,
    output logic       window_ready
);

    // Port A clears words 0 to 239 and port B words 240 to 479 of every bank, one each a cycle
    logic [7:0] sweep_count;
    logic       sweep_over;

    assign sweep_active = !sweep_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_over   <= 1'b0;
            sweep_count  <= '0;
            sweep_done   <= 1'b0;
            window_ready <= 1'b0;
        end else begin
            sweep_done <= sweep_active && sweep_count == 8'd239;
            if (sweep_active) begin
                sweep_count <= sweep_count + 8'd1;
                if (sweep_count == 8'd239) begin
                    sweep_over <= 1'b1;
                end
            end
            if (sweep_done) begin
                window_ready <= 1'b1;
            end
        end
    end

    assign sweep_address_a = {1'b0, sweep_count};
    assign sweep_address_b = 9'd240 + 9'(sweep_count);

endmodule
