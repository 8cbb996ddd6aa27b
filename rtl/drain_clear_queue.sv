// Queue of drained words of one bank waiting to be cleared on port B.
module drain_clear_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       halt,

    // WORDS READ BY THE DRAIN
    input  logic       push,
    input  logic [8:0] push_address,
    input  logic       push_tag,
    input  logic       push_last,
    output logic       room,

    // PORT B
    input  logic       busy,                 // taken by an S3 access of the splat engine
    output logic       clear_write,
    output logic [8:0] clear_address,

    // LAST CLEAR OF A ROW IN THIS BANK, ON THE EDGE THAT WRITES IT
    output logic       row_done,
    output logic       row_done_tag
);

    logic [3:0][8:0] queue_address;
    logic [3:0]      queue_tag;
    logic [3:0]      queue_last;
    logic [1:0]      queue_head;
    logic [1:0]      queue_tail;
    logic [2:0]      queue_count;
    logic            pop;

    assign room          = queue_count != 3'd4;
    assign pop           = queue_count != 3'd0 && !busy && !halt;
    assign clear_write   = pop;
    assign clear_address = queue_address[queue_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_address <= '0;
            queue_tag     <= '0;
            queue_last    <= '0;
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_count   <= '0;
        end else begin
            if (push) begin
                queue_address[queue_tail] <= push_address;
                queue_tag[queue_tail]     <= push_tag;
                queue_last[queue_tail]    <= push_last;
                queue_tail                <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
        end
    end

    // The port register writes the clear one edge after the pop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done     <= 1'b0;
            row_done_tag <= 1'b0;
        end else begin
            row_done     <= pop && queue_last[queue_head];
            row_done_tag <= queue_tag[queue_head];
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !room))
        else $error("clear queue overflow");

endmodule
