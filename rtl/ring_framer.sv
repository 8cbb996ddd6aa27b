// Ring side of the register ring node.
module ring_framer #(
    parameter logic [5:0] NODE_NUMBER = 6'h0C,
    parameter int         TAG_WIDTH   = 3
) (
    input  logic                 ring_clk,
    input  logic                 ring_rst_n,
    input  logic                 core_in_reset,  // ring copy of the core reset

    // RING PORTS
    input  logic [15:0]          ring_in_data,
    input  logic                 ring_in_valid,
    output logic [15:0]          ring_out_data,
    output logic                 ring_out_valid,

    // REQUEST FIFO, WRITE SIDE
    output logic                 request_push,
    output logic                 request_write,
    output logic [7:0]           request_address,
    output logic [15:0]          request_data,
    output logic [TAG_WIDTH-1:0] request_tag,
    input  logic                 request_full,

    // ANSWER FIFO, READ SIDE
    output logic                 answer_pop,
    input  logic [TAG_WIDTH-1:0] answer_tag,
    input  logic [15:0]          answer_data,
    input  logic                 answer_written,
    input  logic                 answer_empty
);

    // The capture register is stage 0 and the output register stage 16
    localparam int LAST_STAGE = 15;

    // CAPTURE
    logic [15:0] capture_data;
    logic        capture_valid;
    logic        capture_live;        // stage 0 holds a sampled word, not its reset value
    logic        capture_core_ready;  // the core was out of reset when stage 0 was sampled
    logic        command_core_ready;  // the same for the word in stage 1

    // A packet is served only if the core was seen out of reset before its command
    // was captured, as well as when it is pushed
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            capture_data       <= '0;
            capture_valid      <= 1'b0;
            capture_live       <= 1'b0;
            capture_core_ready <= 1'b0;
            command_core_ready <= 1'b0;
        end else begin
            capture_data       <= ring_in_data;
            capture_valid      <= ring_in_valid;
            capture_live       <= 1'b1;
            capture_core_ready <= !core_in_reset;
            command_core_ready <= capture_core_ready;
        end
    end

    // FRAMING
    typedef enum logic [1:0] {
        WAIT_IDLE,
        WAIT_COMMAND,
        WAIT_DATA,
        SKIP_EXTRA
    } frame_state_t;

    frame_state_t frame_state;
    logic         word_accepted;  // stage 0 passes on as it came
    logic         packet_complete;
    logic         own_packet;

    logic [LAST_STAGE:1][15:0] line_data;
    logic [LAST_STAGE:1]       line_valid;
    logic [LAST_STAGE:2]       line_pushed;  // own command word with a request in flight

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_state <= WAIT_IDLE;
        end else if (capture_live) begin
            case (frame_state)
                WAIT_IDLE:    if (!capture_valid) frame_state <= WAIT_COMMAND;
                WAIT_COMMAND: if (capture_valid) frame_state <= WAIT_DATA;
                WAIT_DATA:    frame_state <= capture_valid ? SKIP_EXTRA : WAIT_COMMAND;
                default:      if (!capture_valid) frame_state <= WAIT_COMMAND;
            endcase
        end
    end

    // Words before the first idle after a ring reset leave as idles
    assign word_accepted = capture_live && (frame_state != WAIT_IDLE);

    // Stage 1 holds the command while stage 0 holds its data word
    assign packet_complete = capture_live && (frame_state == WAIT_DATA) && capture_valid;
    assign own_packet      = (line_data[1][13:8] == NODE_NUMBER);

    // REQUEST PUSH
    logic                 push_wanted;
    logic [TAG_WIDTH-1:0] push_tag;
    logic [TAG_WIDTH-1:0] leave_tag;

    assign push_wanted     = packet_complete && own_packet && command_core_ready && !core_in_reset;
    assign request_push    = push_wanted && !request_full;
    assign request_write   = line_data[1][14];
    assign request_address = line_data[1][7:0];
    assign request_data    = capture_data;
    assign request_tag     = push_tag;

    // DELAY LINE
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            line_data   <= '0;
            line_valid  <= '0;
            line_pushed <= '0;
        end else begin
            line_data[1]  <= capture_data;
            line_valid[1] <= capture_valid && word_accepted;
            for (int stage = 2; stage <= LAST_STAGE; stage++) begin
                line_data[stage]  <= line_data[stage-1];
                line_valid[stage] <= line_valid[stage-1];
            end
            line_pushed[2] <= request_push;
            for (int stage = 3; stage <= LAST_STAGE; stage++) begin
                line_pushed[stage] <= line_pushed[stage-1];
            end
        end
    end

    // ANSWER REGISTER
    logic                 held_valid;
    logic [TAG_WIDTH-1:0] held_tag;
    logic [15:0]          held_data;
    logic                 held_in_flight;
    logic                 command_leaving;
    logic                 command_answered;
    logic                 held_free;
    logic [TAG_WIDTH-1:0] held_age;
    logic [TAG_WIDTH-1:0] tags_in_flight;

    // An answer is kept only while its packet is still in the delay line
    assign held_age         = held_tag - leave_tag;
    assign tags_in_flight   = push_tag - leave_tag;
    assign held_in_flight   = held_age < tags_in_flight;
    assign command_leaving  = line_pushed[LAST_STAGE];
    assign command_answered = command_leaving && held_valid && (held_tag == leave_tag) && !core_in_reset;
    assign held_free        = !held_valid || !held_in_flight || command_answered;
    assign answer_pop       = held_free && !answer_empty;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_valid <= 1'b0;
            held_tag   <= '0;
            held_data  <= '0;
        end else if (core_in_reset) begin
            held_valid <= 1'b0;
        end else if (held_free) begin
            held_valid <= answer_pop && answer_written;
            if (answer_pop) begin
                held_tag  <= answer_tag;
                held_data <= answer_data;
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            push_tag  <= '0;
            leave_tag <= '0;
        end else begin
            if (request_push) push_tag <= push_tag + 1'b1;
            if (command_leaving) leave_tag <= leave_tag + 1'b1;
        end
    end

    // OUTPUT
    logic        replace_next;
    logic [15:0] replace_data;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_data  <= '0;
            ring_out_valid <= 1'b0;
            replace_next   <= 1'b0;
            replace_data   <= '0;
        end else begin
            ring_out_valid <= line_valid[LAST_STAGE];
            if (replace_next) begin
                ring_out_data <= replace_data;
            end else begin
                ring_out_data <= line_data[LAST_STAGE] | {command_answered, 15'b0};
            end
            replace_next <= command_answered && !line_data[LAST_STAGE][14];
            if (command_answered) replace_data <= held_data;
        end
    end

    // CHECKS
    request_never_dropped : assert property (
        @(posedge ring_clk) disable iff (!ring_rst_n) !(push_wanted && request_full));

    pushed_word_is_command : assert property (
        @(posedge ring_clk) disable iff (!ring_rst_n) !(command_leaving && !line_valid[LAST_STAGE]));

    tags_never_wrap : assert property (
        @(posedge ring_clk) disable iff (!ring_rst_n) !(request_push && (tags_in_flight == '1)));

endmodule
