// Depth input stage P0 with its skid entry, pixel position, frame state and line start checks.
module pixel_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        halt,
    input  logic        window_ready,
    input  logic        advance,

    // DEPTH IN
    input  logic [15:0] depth_data,
    input  logic        depth_valid,
    input  logic        depth_sof,
    input  logic        depth_eol,
    output logic        depth_ready,

    // CONFIGURATION
    input  logic [2:0]  cfg_displacement,

    // WINDOW SLOTS
    input  logic [11:0] slot_free,
    output logic        slot_open_valid,
    output logic [11:0] slot_open_mask,

    // COLUMN ENGINE
    input  logic        columns_ready,
    output logic        column_demand,
    output logic        pixel_fire,
    output logic [8:0]  pixel_column,
    output logic [7:0]  pixel_line,
    output logic        pixel_eol,

    // ITEM TO P1
    output logic        item_valid,
    output logic [15:0] item_range,
    output logic        item_interpolate,
    output logic        item_sof,
    output logic        item_eol,
    output logic        item_close,
    output logic        item_token,
    output logic        item_in_range,
    output logic [7:0]  item_line,
    output logic [2:0]  item_displacement,

    // STATUS EVENTS
    output logic        event_short_line,
    output logic        event_long_line,
    output logic        event_early_sof,
    output logic        event_extra_line,
    output logic        event_wait_sof
);

    localparam logic [7:0] LAST_LINE   = 8'd239;
    localparam logic [8:0] LAST_COLUMN = 9'd319;
    localparam logic [8:0] BEYOND_COLUMN   = 9'd320;   // column count saturates here

    // SKID ENTRY
    logic        skid_valid;
    logic [15:0] skid_data;
    logic        skid_sof;
    logic        skid_eol;

    // P0 REGISTER
    logic        p0_valid;
    logic [15:0] p0_data;
    logic        p0_sof;
    logic        p0_eol;
    logic        p0_open;          // pixel of an open frame
    logic        p0_line_start;
    logic        p0_close;         // close token of an early sof still to send
    logic [8:0]  p0_column;
    logic [7:0]  p0_line;
    logic [3:0]  p0_slot;          // line mod 12

    // FRAME STATE
    logic        wait_sof;
    logic        frame_open;
    logic [8:0]  next_column;
    logic [7:0]  next_line;
    logic [3:0]  next_slot;
    logic [2:0]  frame_displacement;
    logic [7:0]  last_line;

    // ACCEPTANCE
    logic accept;
    logic drop;
    logic take;

    assign accept = depth_valid & depth_ready;
    assign drop   = accept & wait_sof & ~depth_sof;
    assign take   = accept & ~drop;

    // LINE START CHECKS
    logic        needs_check;
    logic [11:0] sof_mask;
    logic [11:0] line_mask;
    logic [11:0] needed_slots;
    logic [4:0]  row_slot;
    logic [3:0]  open_slot;
    logic [8:0]  row;
    logic        slot_ok;
    logic        checks_ok;

    assign needs_check = p0_open & p0_line_start;
    assign row         = {1'b0, p0_line} + {6'd0, frame_displacement};
    assign row_slot    = {1'b0, p0_slot} + {2'd0, frame_displacement};
    assign open_slot   = (row_slot >= 5'd12) ? 4'(row_slot - 5'd12) : row_slot[3:0];

    always_comb begin
        sof_mask = '0;
        for (int slot = 0; slot <= 4; slot++) begin
            if (3'(slot) <= cfg_displacement) begin
                sof_mask[slot] = 1'b1;
            end
        end

        line_mask = '0;
        if (row <= {1'b0, LAST_LINE}) begin
            line_mask[open_slot] = 1'b1;
        end
    end

    assign needed_slots = p0_sof ? sof_mask : line_mask;

    // Slots opened on the last edge still read free in slot_free for one cycle.
    assign slot_ok   = (needed_slots & (~slot_free | slot_open_mask)) == 12'd0;
    assign checks_ok = ~needs_check | (slot_ok & columns_ready);

    // P0 OUTPUT
    logic p0_fire;
    logic close_send;
    logic p0_free;

    assign close_send = p0_valid & p0_close & advance;
    assign p0_fire    = p0_valid & ~p0_close & advance & checks_ok;
    assign p0_free    = ~p0_valid | p0_fire;

    assign item_valid        = p0_fire | close_send;
    assign item_range        = p0_data;
    assign item_close        = p0_close;
    assign item_token        = p0_open;
    assign item_in_range     = ~p0_close & (p0_column <= LAST_COLUMN);
    assign item_interpolate  = p0_open & ~p0_close & (p0_column <= LAST_COLUMN);
    assign item_sof          = p0_sof & ~p0_close;
    assign item_eol          = p0_eol & ~p0_close;
    assign item_line         = p0_close ? last_line : p0_line;
    assign item_displacement = (p0_sof & ~p0_close) ? cfg_displacement : frame_displacement;

    assign column_demand = p0_valid & needs_check;
    assign pixel_fire    = p0_fire & p0_open;
    assign pixel_column  = p0_column;
    assign pixel_line    = p0_line;
    assign pixel_eol     = p0_eol;

    // ENTRY INTO P0
    logic        load_p0;
    logic [15:0] entry_data;
    logic        entry_sof;
    logic        entry_eol;
    logic        entry_open;
    logic [8:0]  entry_column;
    logic [7:0]  entry_line;
    logic [3:0]  entry_slot;
    logic        skid_valid_next;

    assign load_p0    = p0_free & (skid_valid | take);
    assign entry_data = skid_valid ? skid_data : depth_data;
    assign entry_sof  = skid_valid ? skid_sof : depth_sof;
    assign entry_eol  = skid_valid ? skid_eol : depth_eol;

    assign entry_open   = entry_sof | frame_open;
    assign entry_column = entry_sof ? 9'd0 : next_column;
    assign entry_line   = entry_sof ? 8'd0 : next_line;
    assign entry_slot   = entry_sof ? 4'd0 : next_slot;

    // depth_ready is only high while the skid entry is empty
    assign skid_valid_next = skid_valid ? ~p0_free : (take & ~p0_free);

    // DATA REGISTERS
    // These stay on the free clock because they sample the depth port directly, and a
    // simulator may give a gated register the port value from after the edge.
    logic skid_load;

    assign skid_load = take & ~p0_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= '0;
            skid_sof  <= 1'b0;
            skid_eol  <= 1'b0;
        end else if (skid_load) begin
            skid_data <= depth_data;
            skid_sof  <= depth_sof;
            skid_eol  <= depth_eol;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_data       <= '0;
            p0_sof        <= 1'b0;
            p0_eol        <= 1'b0;
            p0_open       <= 1'b0;
            p0_line_start <= 1'b0;
            p0_column     <= '0;
            p0_line       <= '0;
            p0_slot       <= '0;
        end else if (load_p0) begin
            p0_data       <= entry_data;
            p0_sof        <= entry_sof;
            p0_eol        <= entry_eol;
            p0_open       <= entry_open;
            p0_line_start <= entry_sof | (frame_open & (next_column == 9'd0));
            p0_column     <= entry_column;
            p0_line       <= entry_line;
            p0_slot       <= entry_slot;
        end
    end

    // CONTROL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            depth_ready <= 1'b0;
            skid_valid  <= 1'b0;
            p0_valid    <= 1'b0;
            p0_close    <= 1'b0;
        end else if (halt) begin
            depth_ready <= 1'b0;
            skid_valid  <= 1'b0;
            p0_valid    <= 1'b0;
            p0_close    <= 1'b0;
        end else begin
            depth_ready <= window_ready & ~skid_valid_next;
            skid_valid  <= skid_valid_next;

            if (load_p0) begin
                p0_valid <= 1'b1;
                p0_close <= entry_sof & frame_open;
            end else begin
                if (p0_fire) begin
                    p0_valid <= 1'b0;
                end
                if (close_send) begin
                    p0_close <= 1'b0;
                end
            end

            skid_overflow: assert (!(take && skid_valid));
            slot_taken: assert (!(p0_fire && needs_check && (needed_slots & ~slot_free) != 12'd0));
        end
    end

    // FRAME STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_sof           <= 1'b1;
            frame_open         <= 1'b0;
            next_column        <= '0;
            next_line          <= '0;
            next_slot          <= '0;
            frame_displacement <= '0;
            last_line          <= '0;
        end else begin
            if (accept & depth_sof) begin
                wait_sof <= 1'b0;
            end

            if (load_p0 & entry_open) begin
                if (entry_eol) begin
                    frame_open  <= entry_line != LAST_LINE;
                    next_column <= '0;
                    next_line   <= entry_line + 8'd1;
                    next_slot   <= (entry_slot == 4'd11) ? 4'd0 : entry_slot + 4'd1;
                end else begin
                    frame_open  <= 1'b1;
                    next_column <= (entry_column == BEYOND_COLUMN) ? BEYOND_COLUMN : entry_column + 9'd1;
                    next_line   <= entry_line;
                    next_slot   <= entry_slot;
                end
            end

            if (p0_fire & p0_sof) begin
                frame_displacement <= cfg_displacement;
            end
            if (pixel_fire) begin
                last_line <= p0_line;
            end
        end
    end

    // SLOT OPENING AND EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_open_valid  <= 1'b0;
            slot_open_mask   <= '0;
            event_short_line <= 1'b0;
            event_long_line  <= 1'b0;
            event_early_sof  <= 1'b0;
            event_extra_line <= 1'b0;
            event_wait_sof   <= 1'b0;
        end else begin
            slot_open_valid  <= p0_fire & needs_check & (needed_slots != 12'd0);
            slot_open_mask   <= (p0_fire & needs_check) ? needed_slots : 12'd0;
            event_short_line <= pixel_fire & p0_eol & (p0_column < LAST_COLUMN);
            event_long_line  <= pixel_fire & (p0_column > LAST_COLUMN);
            event_early_sof  <= close_send;
            event_extra_line <= p0_fire & ~p0_open;
            event_wait_sof   <= drop;
        end
    end

endmodule
