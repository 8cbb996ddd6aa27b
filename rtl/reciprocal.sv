// Pipelined non-restoring reciprocal floor(2^(WIDTH+14) / divisor) of a normalized divisor.
module reciprocal #(
    parameter int WIDTH     = 18,
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic                 halt,

    input  logic                 in_valid,
    input  logic [14:0]          in_divisor,     // bit 14 set
    input  logic [TAG_WIDTH-1:0] in_tag,

    output logic                 out_valid,
    output logic [WIDTH-1:0]     out_quotient,
    output logic                 out_power,      // divisor was 2^14, quotient held at 2^(WIDTH-1)
    output logic [14:0]          out_divisor,
    output logic [TAG_WIDTH-1:0] out_tag
);

    // The leading quotient bit is always one, so WIDTH-1 steps remain.
    localparam int STEPS           = WIDTH - 1;
    localparam int STEPS_PER_STAGE = 3;          // three add steps fit a 7 ns stage
    localparam int STAGES          = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int FIRST = stage * STEPS_PER_STAGE;

        // STAGE REGISTERS
        logic                 valid_q;
        logic [14:0]          divisor_q;
        logic [WIDTH-1:0]     quotient_q;
        logic                 power_q;
        logic [TAG_WIDTH-1:0] tag_q;

        logic                 previous_valid;
        logic [15:0]          previous_remainder;
        logic [14:0]          previous_divisor;
        logic [WIDTH-1:0]     previous_quotient;
        logic                 previous_power;
        logic [TAG_WIDTH-1:0] previous_tag;
        logic [15:0]          remainder;
        logic [WIDTH-1:0]     quotient;
        logic                 stage_clk;

        if (stage == 0) begin : g_first
            assign previous_valid     = in_valid;
            assign previous_remainder = 16'h8000 - {1'b0, in_divisor};
            assign previous_divisor   = in_divisor;
            assign previous_quotient  = {1'b1, {(WIDTH-1){1'b0}}};
            assign previous_power     = in_divisor == 15'h4000;
            assign previous_tag       = in_tag;
        end else begin : g_next
            assign previous_valid     = g_stage[stage-1].valid_q;
            assign previous_remainder = g_stage[stage-1].g_remainder.remainder_q;
            assign previous_divisor   = g_stage[stage-1].divisor_q;
            assign previous_quotient  = g_stage[stage-1].quotient_q;
            assign previous_power     = g_stage[stage-1].power_q;
            assign previous_tag       = g_stage[stage-1].tag_q;
        end

        // Each step adds or subtracts the divisor by the sign of the remainder, and the
        // new sign gives the quotient bit, which equals the restoring bit. The remainder
        // stays within the divisor, so 16 bits hold it without overflow.
        always_comb begin
            remainder = previous_remainder;
            quotient  = previous_quotient;
            for (int step = FIRST; step < FIRST + STEPS_PER_STAGE; step++) begin
                if (step < STEPS) begin
                    logic [15:0] doubled;
                    doubled = {remainder[14:0], 1'b0};
                    if (remainder[15]) begin
                        remainder = doubled + {1'b0, previous_divisor};
                    end else begin
                        remainder = doubled - {1'b0, previous_divisor};
                    end
                    quotient[WIDTH-2-step] = ~remainder[15];
                end
            end
            if (stage == STAGES - 1 && previous_power) begin
                quotient = {1'b1, {(WIDTH-1){1'b0}}};
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= previous_valid & ~halt;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (previous_valid),
            .test_enable (test_enable),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                divisor_q   <= '0;
                quotient_q  <= '0;
                power_q     <= 1'b0;
                tag_q       <= '0;
            end else begin
                divisor_q   <= previous_divisor;
                quotient_q  <= quotient;
                power_q     <= previous_power;
                tag_q       <= previous_tag;
            end
        end

        // REMAINDER, ALL BUT THE LAST STAGE
        if (stage < STAGES - 1) begin : g_remainder
            logic [15:0] remainder_q;

            always_ff @(posedge stage_clk or negedge rst_n) begin
                if (!rst_n) begin
                    remainder_q <= '0;
                end else begin
                    remainder_q <= remainder;
                end
            end
        end
    end

    assign out_valid    = g_stage[STAGES-1].valid_q;
    assign out_quotient = g_stage[STAGES-1].quotient_q;
    assign out_power    = g_stage[STAGES-1].power_q;
    assign out_divisor  = g_stage[STAGES-1].divisor_q;
    assign out_tag      = g_stage[STAGES-1].tag_q;

endmodule
