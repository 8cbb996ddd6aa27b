// Hole fill and the rectified output register with its skid entry.
module drain_fill (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        halt,
    input  logic        halt_held,
    input  logic [14:0] cfg_fill_threshold,

    // ENTRIES IN COLUMN ORDER
    input  logic        entry_valid,
    input  logic [15:0] entry_value,
    input  logic        entry_first_column,
    input  logic        entry_last_column,
    input  logic        entry_first_row,
    output logic        entry_take,

    // RECTIFIED OUT
    output logic [15:0] rect_data,
    output logic        rect_valid,
    output logic        rect_sof,
    output logic        rect_eol,
    input  logic        rect_ready
);

    // CENTER COLUMN
    // A column goes out once its right neighbour has arrived. Column 319 needs none.
    logic        center_valid;
    logic [15:0] center_value;
    logic        center_first_column;
    logic        center_last_column;
    logic        center_first_row;
    logic [15:0] left_value;
    logic        spare_valid;
    logic        emit;

    assign emit       = center_valid && (entry_valid || center_last_column) && !spare_valid && !halt_held;
    assign entry_take = entry_valid && (emit || !center_valid) && !halt_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            center_valid        <= 1'b0;
            center_value        <= '0;
            center_first_column <= 1'b0;
            center_last_column  <= 1'b0;
            center_first_row    <= 1'b0;
            left_value          <= '0;
        end else begin
            if (entry_take) begin
                center_valid        <= 1'b1;
                center_value        <= entry_value;
                center_first_column <= entry_first_column;
                center_last_column  <= entry_last_column;
                center_first_row    <= entry_first_row;
            end else if (emit || halt_held) begin
                center_valid <= 1'b0;
            end
            if (emit) begin
                left_value <= center_value;
            end
        end
    end

    // HOLE FILL
    // The threshold is taken as column 0 goes out, so a register write acts from the next row. The
    // left neighbour keeps Z + T and Z - T, which leaves three compares side by side on the right one.
    logic [14:0] row_threshold;
    logic [14:0] threshold;
    logic [15:0] left_high;
    logic [16:0] left_low;                   // signed

    assign threshold = center_first_column ? cfg_fill_threshold : row_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_threshold <= '0;
            left_high     <= '0;
            left_low      <= '0;
        end else if (emit) begin
            row_threshold <= threshold;
            left_high     <= {1'b0, center_value[14:0]} + {1'b0, threshold};
            left_low      <= {2'b00, center_value[14:0]} - {2'b00, threshold};
        end
    end

    logic [14:0] left_z;
    logic [14:0] right_z;
    logic        near;
    logic        left_nearer;
    logic        fill;
    logic [15:0] pixel;

    assign left_z      = left_value[14:0];
    assign right_z     = entry_value[14:0];
    assign near        = {1'b0, right_z} <= left_high && $signed({2'b00, right_z}) >= $signed(left_low);
    assign left_nearer = left_z <= right_z;

    assign fill = !center_value[15] && left_value[15] && entry_value[15] && near
               && !center_first_column && !center_last_column;

    always_comb begin
        if (center_value[15]) begin
            pixel = {1'b0, center_value[14:0]};
        end else if (fill) begin
            pixel = {1'b1, left_nearer ? left_z : right_z};
        end else begin
            pixel = 16'h0000;
        end
    end

    // OUTPUT AND SKID ENTRY
    // Internal flow stops on the skid entry's own state, so rect_ready only reaches these registers.
    logic [15:0] spare_data;
    logic        spare_sof;
    logic        spare_eol;
    logic        pixel_sof;

    assign pixel_sof = center_first_row && center_first_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rect_valid  <= 1'b0;
            rect_data   <= '0;
            rect_sof    <= 1'b0;
            rect_eol    <= 1'b0;
            spare_valid <= 1'b0;
            spare_data  <= '0;
            spare_sof   <= 1'b0;
            spare_eol   <= 1'b0;
        end else if (halt) begin
            rect_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!rect_valid || rect_ready) begin
            if (spare_valid) begin
                rect_valid  <= 1'b1;
                rect_data   <= spare_data;
                rect_sof    <= spare_sof;
                rect_eol    <= spare_eol;
                spare_valid <= 1'b0;
            end else begin
                rect_valid <= emit;
                if (emit) begin
                    rect_data <= pixel;
                    rect_sof  <= pixel_sof;
                    rect_eol  <= center_last_column;
                end
            end
        end else if (emit) begin
            spare_valid <= 1'b1;
            spare_data  <= pixel;
            spare_sof   <= pixel_sof;
            spare_eol   <= center_last_column;
        end
    end

endmodule
