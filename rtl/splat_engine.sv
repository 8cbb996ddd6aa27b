// Splat pipeline S0 to S4 with the three-deep result bypass.
module splat_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             halt,

    // TOKENS
    input  logic             token_valid,
    input  logic             token_close,
    input  logic             token_sof,
    input  logic             token_eol,
    input  logic [7:0]       token_line,
    input  logic [2:0]       token_displacement,
    input  logic             token_in_range,
    input  logic             token_projected,
    input  logic [11:0]      token_u,
    input  logic [11:0]      token_v,
    input  logic [14:0]      token_z,
    output logic             event_point_dropped,

    // PORT A, REQUESTED IN S0
    output logic [3:0]       read_request,
    output logic [8:0]       read_address,
    input  logic [3:0][31:0] read_word,

    // PORT B, REQUESTED IN S3
    output logic [3:0]       write_select,
    output logic [3:0]       write_request,
    output logic [8:0]       write_address,
    output logic [31:0]      write_word,

    // TOKENS LEAVING S4
    output logic             release_valid,
    output logic             release_sof,
    output logic [7:0]       release_limit
);

    function automatic logic [8:0] window_address(input logic [3:0] slot, input logic [5:0] column_group);
        return 9'(slot) * 9'd40 + 9'(column_group);
    endfunction

    // S0: GRID AND DISPLACEMENT TESTS
    logic       point;
    logic       on_grid;
    logic [8:0] row_reach;
    logic [8:0] line_reach;
    logic       in_band;
    logic       access;

    assign point   = token_valid && !token_close && token_in_range && !halt;
    assign on_grid = token_projected
                  && !token_u[11] && token_u[10:0] <= 11'd319
                  && !token_v[11] && token_v[10:0] <= 11'd239;

    // Unsigned compare is enough, because v' is only used when it is on the grid
    assign row_reach  = {1'b0, token_v[7:0]} + 9'(token_displacement);
    assign line_reach = {1'b0, token_line} + 9'(token_displacement);
    assign in_band    = row_reach >= {1'b0, token_line} && {1'b0, token_v[7:0]} <= line_reach;
    assign access     = point && on_grid && in_band;

    // S0: SLOT, WORD AND BANK
    // v' mod 12 is taken as (v' / 4 mod 3, v' mod 4) to keep the divider off this path.
    logic [1:0]  slot_group;
    logic [3:0]  slot;
    logic [7:0]  word;
    logic [11:0] key;

    assign slot_group = 2'(token_v[7:2] % 6'd3);
    assign slot       = {slot_group, token_v[1:0]};
    assign word       = token_u[8:1];
    assign key        = {slot, word};

    // S0: WORDS IN FLIGHT
    logic [3:1]       stage_valid;
    logic [3:1][11:0] stage_key;
    logic [3:1]       match;
    logic             skip;
    logic [3:0]       source;                // R1, R2, R3, read register

    always_comb begin
        for (int stage = 1; stage <= 3; stage++) begin
            match[stage] = stage_valid[stage] && stage_key[stage] == key;
        end
    end

    assign skip   = |match;
    assign source = {!skip, match[3] && !match[2] && !match[1], match[2] && !match[1], match[1]};

    assign read_request = (access && !skip) ? 4'(1 << word[1:0]) : 4'b0000;
    assign read_address = window_address(slot, word[7:2]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_point_dropped <= 1'b0;
        end else begin
            event_point_dropped <= point && !(on_grid && in_band);
        end
    end

    // S1 TO S3 STAGE REGISTERS
    logic [3:1]       stage_half;
    logic [3:1][14:0] stage_z;
    logic [3:1][3:0]  stage_source;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            stage_key    <= '0;
            stage_half   <= '0;
            stage_z      <= '0;
            stage_source <= '0;
            write_select <= '0;
        end else begin
            stage_valid  <= {stage_valid[2:1], access};
            stage_key    <= {stage_key[2:1], key};
            stage_half   <= {stage_half[2:1], token_u[0]};
            stage_z      <= {stage_z[2:1], token_z};
            stage_source <= {stage_source[2:1], source};
            write_select <= stage_valid[2] ? 4'(1 << stage_key[2][1:0]) : 4'b0000;
        end
    end

    // S3: BYPASS AND DEPTH COMPARE
    // This is the single-cycle loop, so the source select is a register and the bank select of the
    // read registers sits outside it.
    logic [3:1][31:0] result_word;           // R1 is the youngest result
    logic [31:0]      bank_word;
    logic [31:0]      stored_word;
    logic [15:0]      stored_entry;
    logic [15:0]      new_entry;
    logic             wins;
    logic [15:0]      kept_entry;
    logic [31:0]      next_word;

    assign bank_word = read_word[stage_key[3][1:0]];

    assign stored_word = ({32{stage_source[3][0]}} & result_word[1])
                       | ({32{stage_source[3][1]}} & result_word[2])
                       | ({32{stage_source[3][2]}} & result_word[3])
                       | ({32{stage_source[3][3]}} & bank_word);

    assign stored_entry = stage_half[3] ? stored_word[31:16] : stored_word[15:0];
    assign new_entry    = {1'b1, stage_z[3]};
    assign wins         = !stored_entry[15] || stored_entry[14:0] > stage_z[3];
    assign kept_entry   = wins ? new_entry : stored_entry;
    assign next_word    = stage_half[3] ? {kept_entry, stored_word[15:0]} : {stored_word[31:16], kept_entry};

    // Every access leaves a result, written or not, and the older ones only shift
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_word <= '0;
        end else begin
            result_word <= {result_word[2:1], next_word};
        end
    end

    assign write_request = write_select & {4{wins}};
    assign write_address = window_address(stage_key[3][11:8], stage_key[3][7:2]);
    assign write_word    = next_word;

    // RELEASE TOKENS
    // Each marker token carries a row limit, and the rows below it are released when the token leaves S4.
    logic       marker;
    logic [8:0] close_reach;
    logic [7:0] limit;

    assign marker      = token_valid && (token_sof || token_eol || token_close) && !halt;
    assign close_reach = {1'b0, token_line} + 9'(token_displacement);

    always_comb begin
        if (token_close) begin
            limit = (close_reach >= 9'd239) ? 8'd240 : 8'(close_reach + 9'd1);
        end else if (token_eol && token_line == 8'd239) begin
            limit = 8'd240;
        end else if (token_eol && token_line >= 8'(token_displacement)) begin
            limit = token_line - 8'(token_displacement) + 8'd1;
        end else begin
            limit = 8'd0;
        end
    end

    logic [4:1]      marker_valid;
    logic [4:1]      marker_sof;
    logic [4:1][7:0] marker_limit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_valid <= '0;
            marker_sof   <= '0;
            marker_limit <= '0;
        end else begin
            marker_valid <= {marker_valid[3:1], marker};
            marker_sof   <= {marker_sof[3:1], token_sof && !token_close};
            marker_limit <= {marker_limit[3:1], limit};
        end
    end

    assign release_valid = marker_valid[4];
    assign release_sof   = marker_sof[4];
    assign release_limit = marker_limit[4];

endmodule
