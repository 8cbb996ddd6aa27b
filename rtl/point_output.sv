// Point output stage P5, a two-entry skid buffer at the east edge.
module point_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        halt,

    // POINT FROM P4
    input  logic        in_valid,
    input  logic [47:0] in_point,
    input  logic        in_sof,
    input  logic        in_eol,
    output logic        advance,

    // POINT OUT
    output logic [47:0] point_data,
    output logic        point_valid,
    output logic        point_sof,
    output logic        point_eol,
    input  logic        point_ready
);

    logic        skid_valid;
    logic [47:0] skid_point;
    logic        skid_sof;
    logic        skid_eol;

    logic taken;
    logic output_load;
    logic skid_load;

    // The stall sent west is the skid entry itself, never point_ready.
    assign advance = ~skid_valid;

    assign taken       = point_valid & point_ready;
    assign output_load = skid_valid ? taken : (in_valid & (~point_valid | taken));
    assign skid_load   = ~skid_valid & in_valid & point_valid & ~taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else if (halt) begin
            point_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            if (output_load) begin
                point_valid <= 1'b1;
            end else if (taken) begin
                point_valid <= 1'b0;
            end

            if (skid_load) begin
                skid_valid <= 1'b1;
            end else if (taken) begin
                skid_valid <= 1'b0;
            end

            skid_overflow: assert (!(in_valid && skid_valid));
        end
    end

    // GATED DATA REGISTERS
    logic output_clk;
    logic skid_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_data <= '0;
            point_sof  <= 1'b0;
            point_eol  <= 1'b0;
        end else if (skid_valid) begin
            point_data <= skid_point;
            point_sof  <= skid_sof;
            point_eol  <= skid_eol;
        end else begin
            point_data <= in_point;
            point_sof  <= in_sof;
            point_eol  <= in_eol;
        end
    end

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_point <= '0;
            skid_sof   <= 1'b0;
            skid_eol   <= 1'b0;
        end else begin
            skid_point <= in_point;
            skid_sof   <= in_sof;
            skid_eol   <= in_eol;
        end
    end

endmodule
