// Range times ray in two multiplier stages and rounding to 0.5 mm, stages P1 to P4.
module point_converter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        halt,
    input  logic        advance,

    // ITEM FROM P0
    input  logic        in_valid,
    input  logic [15:0] in_range,
    input  logic [47:0] in_ray,
    input  logic        in_interpolate,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic        in_close,
    input  logic        in_token,
    input  logic        in_in_range,
    input  logic [7:0]  in_line,
    input  logic [2:0]  in_displacement,

    // ITEM IN P4
    output logic        out_valid,
    output logic [47:0] out_point,
    output logic        out_sof,
    output logic        out_eol,
    output logic        out_close,
    output logic        out_token,
    output logic        out_in_range,
    output logic [7:0]  out_line,
    output logic [2:0]  out_displacement
);

    // Markers and token fields travel unchanged from P1 to P4.
    localparam int SIDE_WIDTH = 16;

    logic [SIDE_WIDTH-1:0] in_side;

    assign in_side = {in_sof, in_eol, in_close, in_token, in_in_range, in_line, in_displacement};

    // STAGE REGISTERS
    logic                  p1_valid;
    logic [15:0]           p1_range;
    logic [47:0]           p1_ray;
    logic [SIDE_WIDTH-1:0] p1_side;

    logic                  p2_valid;
    logic [2:0][23:0]      p2_low;      // range times ray bits 7:0
    logic [2:0][23:0]      p2_high;     // range times ray bits 15:8, signed
    logic [SIDE_WIDTH-1:0] p2_side;

    logic                  p3_valid;
    logic [2:0][16:0]      p3_upper;    // product bits 31:15
    logic [2:0]            p3_sticky;   // some product bit 14:0 set
    logic [SIDE_WIDTH-1:0] p3_side;

    logic                  p4_valid;
    logic [47:0]           p4_point;
    logic [SIDE_WIDTH-1:0] p4_side;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else if (halt) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else if (advance) begin
            p1_valid <= in_valid;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
        end
    end

    // GATED CLOCKS
    logic [3:0] stage_load;
    logic [3:0] stage_clk;

    assign stage_load = {4{advance}} & {p3_valid, p2_valid, p1_valid, in_valid};

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_load[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[stage])
        );
    end

    // P1
    // A pixel that is not interpolated gets range 0, so its point is 0.
    always_ff @(posedge stage_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            p1_range <= '0;
            p1_ray   <= '0;
            p1_side  <= '0;
        end else begin
            p1_range <= in_interpolate ? in_range : 16'd0;
            p1_ray   <= in_ray;
            p1_side  <= in_side;
        end
    end

    // P2
    logic [2:0][23:0] low_product;
    logic [2:0][23:0] high_product;

    always_comb begin
        for (int component = 0; component < 3; component++) begin
            logic signed [23:0] range;
            logic signed [23:0] high;
            range = 24'($signed({1'b0, p1_range}));
            high  = 24'($signed(p1_ray[16*component+8 +: 8]));
            high_product[component] = range * high;
            low_product[component]  = p1_range * p1_ray[16*component +: 8];
        end
    end

    always_ff @(posedge stage_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            p2_low  <= '0;
            p2_high <= '0;
            p2_side <= '0;
        end else begin
            p2_low  <= low_product;
            p2_high <= high_product;
            p2_side <= p1_side;
        end
    end

    // P3
    logic [2:0][31:0] product;

    always_comb begin
        for (int component = 0; component < 3; component++) begin
            product[component] = {p2_high[component], 8'd0} + {8'd0, p2_low[component]};
        end
    end

    always_ff @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            p3_upper  <= '0;
            p3_sticky <= '0;
            p3_side   <= '0;
        end else begin
            for (int component = 0; component < 3; component++) begin
                p3_upper[component]  <= product[component][31:15];
                p3_sticky[component] <= |product[component][14:0];
            end
            p3_side <= p2_side;
        end
    end

    // P4
    // Half away from zero: a negative product rounds up only above the half.
    logic [47:0] rounded;

    always_comb begin
        for (int component = 0; component < 3; component++) begin
            logic round_up;
            round_up = p3_upper[component][0] & (~p3_upper[component][16] | p3_sticky[component]);
            rounded[16*component +: 16] = p3_upper[component][16:1] + {15'd0, round_up};
        end
    end

    always_ff @(posedge stage_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            p4_point <= '0;
            p4_side  <= '0;
        end else begin
            p4_point <= rounded;
            p4_side  <= p3_side;
        end
    end

    assign out_valid = p4_valid;
    assign out_point = p4_point;
    assign {out_sof, out_eol, out_close, out_token, out_in_range, out_line, out_displacement} = p4_side;

endmodule
