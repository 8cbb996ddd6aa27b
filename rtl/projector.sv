// Pinhole projection of each point onto the rectified grid, issued as a window token.
module projector #(
    parameter int RECIP_WIDTH = 18
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        halt,

    // ITEM LEAVING P4
    input  logic        in_valid,
    input  logic [47:0] in_point,
    input  logic        in_close,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic        in_in_range,
    input  logic [7:0]  in_line,
    input  logic [2:0]  in_displacement,

    // CONFIGURATION
    input  logic [15:0] cfg_fx,
    input  logic [15:0] cfg_fy,
    input  logic [15:0] cfg_cx,
    input  logic [15:0] cfg_cy,

    // TOKENS
    output logic        token_valid,
    output logic        token_close,
    output logic        token_sof,
    output logic        token_eol,
    output logic [7:0]  token_line,
    output logic [2:0]  token_displacement,
    output logic        token_in_range,
    output logic        token_projected,
    output logic [11:0] token_u,
    output logic [11:0] token_v,
    output logic [14:0] token_z
);

    localparam int W          = RECIP_WIDTH;
    localparam int LOW_WIDTH  = W / 2;
    localparam int SIDE_WIDTH = 16;
    localparam int TAG_WIDTH  = 16 + 16 + 4 + SIDE_WIDTH;

    // NORMALIZE
    logic [15:0] point_x;
    logic [15:0] point_y;
    logic [15:0] point_z;
    logic        positive;
    logic [3:0]  leading;
    logic [14:0] normalized;

    assign point_x  = in_point[15:0];
    assign point_y  = in_point[31:16];
    assign point_z  = in_point[47:32];
    assign positive = ~point_z[15] & (point_z[14:0] != 15'd0);

    always_comb begin
        leading = 4'd14;
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
            if (point_z[bit_index]) begin
                leading = 4'(14 - bit_index);
            end
        end
    end

    assign normalized = point_z[14:0] << leading;

    logic                  normal_valid;
    logic [14:0]           normal_divisor;
    logic [3:0]            normal_shift;
    logic [15:0]           normal_x;
    logic [15:0]           normal_y;
    logic [SIDE_WIDTH-1:0] normal_side;
    logic                  normal_clk;

    clock_gate u_normal_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (normal_clk)
    );

    always_ff @(posedge normal_clk or negedge rst_n) begin
        if (!rst_n) begin
            normal_divisor <= '0;
            normal_shift   <= '0;
            normal_x       <= '0;
            normal_y       <= '0;
            normal_side    <= '0;
        end else begin
            normal_divisor <= normalized;
            normal_shift   <= leading;
            normal_x       <= point_x;
            normal_y       <= point_y;
            normal_side    <= {in_close, in_sof, in_eol, in_in_range, in_in_range & positive,
                               in_line, in_displacement};
        end
    end

    // RECIPROCAL
    logic                 recip_valid;
    logic [W-1:0]         recip;
    logic                 recip_power;
    logic [14:0]          recip_divisor;
    logic [TAG_WIDTH-1:0] recip_tag;

    reciprocal #(
        .WIDTH     (W),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_reciprocal (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .halt         (halt),
        .in_valid     (normal_valid),
        .in_divisor   (normal_divisor),
        .in_tag       ({normal_x, normal_y, normal_shift, normal_side}),
        .out_valid    (recip_valid),
        .out_quotient (recip),
        .out_power    (recip_power),
        .out_divisor  (recip_divisor),
        .out_tag      (recip_tag)
    );

    logic [15:0]           recip_x;
    logic [15:0]           recip_y;
    logic [3:0]            recip_shift;
    logic [SIDE_WIDTH-1:0] recip_side;
    logic [4:0]            ratio_shift;
    logic [14:0]           recip_z;

    assign {recip_x, recip_y, recip_shift, recip_side} = recip_tag;

    // A power of two is held one bit short, so its shift is one less.
    assign ratio_shift = recip_power ? 5'(W - 2) - {1'b0, recip_shift}
                                     : 5'(W - 1) - {1'b0, recip_shift};
    assign recip_z     = recip_divisor >> recip_shift;

    // RATIO PARTIAL PRODUCTS
    logic signed [16+LOW_WIDTH:0]     x_low_product;
    logic signed [16+W-LOW_WIDTH:0]   x_high_product;
    logic signed [16+LOW_WIDTH:0]     y_low_product;
    logic signed [16+W-LOW_WIDTH:0]   y_high_product;

    assign x_low_product  = $signed(recip_x) * $signed({1'b0, recip[LOW_WIDTH-1:0]});
    assign x_high_product = $signed(recip_x) * $signed({1'b0, recip[W-1:LOW_WIDTH]});
    assign y_low_product  = $signed(recip_y) * $signed({1'b0, recip[LOW_WIDTH-1:0]});
    assign y_high_product = $signed(recip_y) * $signed({1'b0, recip[W-1:LOW_WIDTH]});

    logic                           partial_valid;
    logic [16+LOW_WIDTH:0]          partial_x_low;
    logic [16+W-LOW_WIDTH:0]        partial_x_high;
    logic [16+LOW_WIDTH:0]          partial_y_low;
    logic [16+W-LOW_WIDTH:0]        partial_y_high;
    logic [4:0]                     partial_shift;
    logic [14:0]                    partial_z;
    logic [SIDE_WIDTH-1:0]          partial_side;
    logic                           partial_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (recip_valid),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_x_low  <= '0;
            partial_x_high <= '0;
            partial_y_low  <= '0;
            partial_y_high <= '0;
            partial_shift  <= '0;
            partial_z      <= '0;
            partial_side   <= '0;
        end else begin
            partial_x_low  <= x_low_product;
            partial_x_high <= x_high_product;
            partial_y_low  <= y_low_product;
            partial_y_high <= y_high_product;
            partial_shift  <= ratio_shift;
            partial_z      <= recip_z;
            partial_side   <= recip_side;
        end
    end

    // RATIOS
    localparam logic signed [16+W:0] RATIO_MAX = (16+W+1)'(131071);
    localparam logic signed [16+W:0] RATIO_MIN = -(16+W+1)'(131072);

    function automatic logic [17:0] ratio(input logic [16+W-LOW_WIDTH:0] high,
                                          input logic [16+LOW_WIDTH:0] low,
                                          input logic [4:0] shift);
        logic signed [16+W:0] product;
        logic signed [16+W:0] shifted;
        product = ((17+W)'($signed(high)) <<< LOW_WIDTH) + (17+W)'($signed(low));
        shifted = product >>> shift;
        if (shifted > RATIO_MAX) begin
            return 18'h1FFFF;
        end else if (shifted < RATIO_MIN) begin
            return 18'h20000;
        end
        return shifted[17:0];
    endfunction

    logic                  ratio_valid;
    logic [17:0]           ratio_x;
    logic [17:0]           ratio_y;
    logic [14:0]           ratio_z;
    logic [SIDE_WIDTH-1:0] ratio_side;
    logic                  ratio_clk;

    clock_gate u_ratio_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (test_enable),
        .gated_clk   (ratio_clk)
    );

    always_ff @(posedge ratio_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_x    <= '0;
            ratio_y    <= '0;
            ratio_z    <= '0;
            ratio_side <= '0;
        end else begin
            ratio_x    <= ratio(partial_x_high, partial_x_low, partial_shift);
            ratio_y    <= ratio(partial_y_high, partial_y_low, partial_shift);
            ratio_z    <= partial_z;
            ratio_side <= partial_side;
        end
    end

    // FOCAL PARTIAL PRODUCTS
    // The principal point and the rounding half join the upper product.
    logic signed [26:0] u_low_product;
    logic signed [27:0] u_high_product;
    logic signed [26:0] v_low_product;
    logic signed [27:0] v_high_product;

    assign u_low_product  = $signed(ratio_x) * $signed({1'b0, cfg_fx[7:0]});
    assign u_high_product = $signed(ratio_x) * $signed({1'b0, cfg_fx[15:8]})
                          + $signed({5'd0, cfg_cx, 7'd0}) + 28'sd8192;
    assign v_low_product  = $signed(ratio_y) * $signed({1'b0, cfg_fy[7:0]});
    assign v_high_product = $signed(ratio_y) * $signed({1'b0, cfg_fy[15:8]})
                          + $signed({5'd0, cfg_cy, 7'd0}) + 28'sd8192;

    logic                  focal_valid;
    logic [26:0]           focal_u_low;
    logic [27:0]           focal_u_high;
    logic [26:0]           focal_v_low;
    logic [27:0]           focal_v_high;
    logic [14:0]           focal_z;
    logic [SIDE_WIDTH-1:0] focal_side;
    logic                  focal_clk;

    clock_gate u_focal_gate (
        .clk         (clk),
        .enable      (ratio_valid),
        .test_enable (test_enable),
        .gated_clk   (focal_clk)
    );

    always_ff @(posedge focal_clk or negedge rst_n) begin
        if (!rst_n) begin
            focal_u_low  <= '0;
            focal_u_high <= '0;
            focal_v_low  <= '0;
            focal_v_high <= '0;
            focal_z      <= '0;
            focal_side   <= '0;
        end else begin
            focal_u_low  <= u_low_product;
            focal_u_high <= u_high_product;
            focal_v_low  <= v_low_product;
            focal_v_high <= v_high_product;
            focal_z      <= ratio_z;
            focal_side   <= ratio_side;
        end
    end

    // GRID POSITION
    // The sum is at least -2^33, so only the upper end needs a clamp to 12 bits.
    function automatic logic [11:0] position(input logic [27:0] high, input logic [26:0] low);
        logic signed [13:0] whole;
        logic [21:0]        unused_fraction_bits;
        {whole, unused_fraction_bits} = (36'($signed(high)) <<< 8) + 36'($signed(low));
        return (whole > 14'sd2047) ? 12'h7FF : whole[11:0];
    endfunction

    logic token_clk;

    clock_gate u_token_gate (
        .clk         (clk),
        .enable      (focal_valid),
        .test_enable (test_enable),
        .gated_clk   (token_clk)
    );

    always_ff @(posedge token_clk or negedge rst_n) begin
        if (!rst_n) begin
            token_u            <= '0;
            token_v            <= '0;
            token_z            <= '0;
            token_close        <= 1'b0;
            token_sof          <= 1'b0;
            token_eol          <= 1'b0;
            token_in_range     <= 1'b0;
            token_projected    <= 1'b0;
            token_line         <= '0;
            token_displacement <= '0;
        end else begin
            token_u <= position(focal_u_high, focal_u_low);
            token_v <= position(focal_v_high, focal_v_low);
            token_z <= focal_z;
            {token_close, token_sof, token_eol, token_in_range, token_projected,
             token_line, token_displacement} <= focal_side;
        end
    end

    // VALID CHAIN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            normal_valid  <= 1'b0;
            partial_valid <= 1'b0;
            ratio_valid   <= 1'b0;
            focal_valid   <= 1'b0;
            token_valid   <= 1'b0;
        end else if (halt) begin
            normal_valid  <= 1'b0;
            partial_valid <= 1'b0;
            ratio_valid   <= 1'b0;
            focal_valid   <= 1'b0;
            token_valid   <= 1'b0;
        end else begin
            normal_valid  <= in_valid;
            partial_valid <= recip_valid;
            ratio_valid   <= partial_valid;
            focal_valid   <= ratio_valid;
            token_valid   <= focal_valid;
        end
    end

endmodule
