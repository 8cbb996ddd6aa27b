// BIST comparator placed beside one RAM.
module mbist_comparator #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] read_data,
    input  logic             capture,         // read data is on the RAM output this cycle
    input  logic             expected_value,  // March value 0 or 1
    input  logic             alternating,     // background 0101... in place of solid
    input  logic             invert,
    output logic             fail
);

    logic [WIDTH-1:0] captured_data;
    logic             check;
    logic             check_value;
    logic             check_alternating;
    logic             check_invert;
    logic [WIDTH-1:0] expected_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_data     <= '0;
            check             <= 1'b0;
            check_value       <= 1'b0;
            check_alternating <= 1'b0;
            check_invert      <= 1'b0;
        end else begin
            check <= capture;
            if (capture) begin
                captured_data     <= read_data;
                check_value       <= expected_value;
                check_alternating <= alternating;
                check_invert      <= invert;
            end
        end
    end

    // Value 0 is 0101... on the alternating background, with bit 0 set
    always_comb begin
        if (check_alternating) begin
            expected_data = {(WIDTH / 2){check_value, !check_value}};
        end else begin
            expected_data = {WIDTH{check_value}};
        end
        expected_data = expected_data ^ {WIDTH{check_invert}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (check && (captured_data != expected_data)) begin
            fail <= 1'b1;
        end
    end

endmodule
