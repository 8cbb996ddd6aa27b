// Window slot states, row release and the queue of released rows.
module window_slots (
    input  logic        clk,
    input  logic        rst_n,

    // SLOT STATES
    input  logic        sweep_done,
    input  logic        slot_open_valid,
    input  logic [11:0] slot_open_mask,
    output logic [11:0] slot_free,

    // LAST CLEARS OF A ROW, ONE FOR EACH BANK
    input  logic [3:0]  clear_done,
    input  logic [3:0]  clear_done_tag,

    // TOKENS LEAVING S4
    input  logic        release_valid,
    input  logic        release_sof,
    input  logic [7:0]  release_limit,

    // RELEASED ROWS, IN ORDER
    output logic        row_valid,
    output logic [3:0]  row_slot,
    output logic        row_first,
    input  logic        row_take,
    input  logic        row_tag
);

    // RELEASE POINTER
    // The frame being released and at most one frame behind it, whose sof token has left S4. A sof
    // token always follows the last marker of the old frame, so the old limit is final by then.
    logic [7:0] release_row;
    logic [3:0] release_slot;
    logic [7:0] frame_limit;                 // rows below this may be released
    logic       next_pending;
    logic [7:0] next_limit;
    logic       release_step;
    logic       frame_switch;

    assign release_step = release_row != frame_limit;
    assign frame_switch = release_row == frame_limit && next_pending;

    logic [7:0] release_row_next;
    logic [3:0] release_slot_next;
    logic [7:0] frame_limit_next;
    logic       next_pending_next;
    logic [7:0] next_limit_next;

    always_comb begin
        release_row_next  = release_row;
        release_slot_next = release_slot;
        frame_limit_next  = frame_limit;
        next_pending_next = next_pending;
        next_limit_next   = next_limit;

        // Lines only go up within a frame, so each marker's limit is at least the one before
        if (release_valid) begin
            if (release_sof || next_pending) begin
                next_pending_next = 1'b1;
                next_limit_next   = release_limit;
            end else begin
                frame_limit_next = release_limit;
            end
        end

        if (release_step) begin
            release_row_next  = release_row + 8'd1;
            release_slot_next = (release_slot == 4'd11) ? 4'd0 : release_slot + 4'd1;
        end

        if (frame_switch) begin
            release_row_next  = '0;
            release_slot_next = '0;
            frame_limit_next  = next_limit_next;
            next_pending_next = 1'b0;
        end
    end

    // Reset leaves an empty, fully released frame, so the first sof starts at row 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_row  <= '0;
            release_slot <= '0;
            frame_limit  <= '0;
            next_pending <= 1'b0;
            next_limit   <= '0;
        end else begin
            release_row  <= release_row_next;
            release_slot <= release_slot_next;
            frame_limit  <= frame_limit_next;
            next_pending <= next_pending_next;
            next_limit   <= next_limit_next;
        end
    end

    // ROW QUEUE
    // Each entry holds a different slot, so the queue never fills. Twelve entries would do, and sixteen
    // keep the pointers plain.
    logic [15:0][3:0] queue_slot;
    logic [15:0]      queue_first;
    logic [3:0]       queue_head;
    logic [3:0]       queue_tail;
    logic [4:0]       queue_count;

    assign row_valid  = queue_count != 5'd0;
    assign row_slot   = queue_slot[queue_head];
    assign row_first  = queue_first[queue_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_slot  <= '0;
            queue_first <= '0;
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (release_step) begin
                queue_slot[queue_tail]  <= release_slot;
                queue_first[queue_tail] <= release_row == 8'd0;
                queue_tail              <= queue_tail + 4'd1;
            end
            if (row_take) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + 5'(release_step) - 5'(row_take);
        end
    end

    // CLEARS OF THE ROWS BEING DRAINED
    // Rows alternate between two tags, so the banks' last clears of a row are collected under its tag,
    // and the slot is freed on the edge that writes the last of the four.
    logic [1:0][3:0] tag_done;
    logic [1:0][3:0] tag_seen;
    logic [1:0]      tag_complete;
    logic [1:0][3:0] tag_slot;
    logic            free_valid;
    logic [3:0]      free_slot;

    always_comb begin
        tag_seen = tag_done;
        for (int bank = 0; bank < 4; bank++) begin
            if (clear_done[bank]) begin
                tag_seen[clear_done_tag[bank]][bank] = 1'b1;
            end
        end
    end

    assign tag_complete = {tag_seen[1] == 4'hf, tag_seen[0] == 4'hf};
    assign free_valid   = |tag_complete;
    assign free_slot    = tag_complete[1] ? tag_slot[1] : tag_slot[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_done <= '0;
            tag_slot <= '0;
        end else begin
            tag_done <= {tag_complete[1] ? 4'h0 : tag_seen[1], tag_complete[0] ? 4'h0 : tag_seen[0]};
            if (row_take) begin
                tag_slot[row_tag] <= row_slot;
            end
        end
    end

    // SLOT STATES
    // A slot is free, open (neither free nor held) or held from its release until its last clear.
    logic [11:0] slot_held;
    logic [11:0] open_mask;
    logic [11:0] release_mask;
    logic [11:0] free_mask;

    assign open_mask    = slot_open_valid ? slot_open_mask : 12'h000;
    assign release_mask = release_step ? 12'(1 << release_slot) : 12'h000;
    assign free_mask    = free_valid ? 12'(1 << free_slot) : 12'h000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= '0;
            slot_held <= '0;
        end else begin
            slot_free <= sweep_done ? 12'hfff : (slot_free & ~open_mask) | free_mask;
            slot_held <= (slot_held | release_mask) & ~free_mask;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) (open_mask & ~slot_free) == 12'h000)
        else $error("slot opened while not free");
    assert property (@(posedge clk) disable iff (!rst_n) (release_mask & (slot_free | slot_held)) == 12'h000)
        else $error("released a row that is not open");
    assert property (@(posedge clk) disable iff (!rst_n) (free_mask & ~slot_held) == 12'h000)
        else $error("freed a slot that was not held");
    assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && release_sof && next_pending))
        else $error("a third frame reached the release pointer");
    assert property (@(posedge clk) disable iff (!rst_n) !(row_take && !row_valid))
        else $error("row taken from an empty queue");
    assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 5'd12)
        else $error("more released rows than slots");
    assert property (@(posedge clk) disable iff (!rst_n) release_row <= frame_limit)
        else $error("release pointer passed its limit");
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(release_valid && !release_sof && (next_pending ? release_limit < next_limit : release_limit < frame_limit)))
        else $error("a marker lowered the release limit");
    assert property (@(posedge clk) disable iff (!rst_n) !(row_take && tag_done[row_tag] != 4'h0))
        else $error("row tag reused before its clears were written");
    assert property (@(posedge clk) disable iff (!rst_n) !(&tag_complete))
        else $error("two rows finished clearing on one edge");

endmodule
