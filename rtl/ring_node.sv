// Register ring node with its crossings into the core domain.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,

    // RING
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    // REGISTER ACCESS
    output logic        reg_request_valid,
    output logic        reg_request_write,
    output logic [7:0]  reg_request_address,
    output logic [15:0] reg_request_data,
    input  logic        reg_answer_valid,
    input  logic [15:0] reg_answer_data
);

    localparam int TAG_WIDTH = 3;

    // Pops are six cycles apart, so that a read of a grid data register
    // that follows a grid_address write finds the entry already loaded
    localparam int REQUEST_SPACING = 6;

    // RESET COPIES
    logic core_rst_copy_n;  // ring domain
    logic ring_rst_copy_n;  // core domain
    logic core_in_reset;
    logic ring_in_reset;

    reset_copy u_core_reset_copy (
        .clk          (ring_clk),
        .rst_n        (ring_rst_n),
        .source_rst_n (rst_n),
        .scan_mode    (scan_mode),
        .copy_rst_n   (core_rst_copy_n)
    );

    reset_copy u_ring_reset_copy (
        .clk          (clk),
        .rst_n        (rst_n),
        .source_rst_n (ring_rst_n),
        .scan_mode    (scan_mode),
        .copy_rst_n   (ring_rst_copy_n)
    );

    assign core_in_reset = !core_rst_copy_n;
    assign ring_in_reset = !ring_rst_copy_n;

    // RING SIDE
    logic                 request_push;
    logic                 request_write;
    logic [7:0]           request_address;
    logic [15:0]          request_data;
    logic [TAG_WIDTH-1:0] request_tag;
    logic                 request_full;
    logic                 answer_pop;
    logic [TAG_WIDTH-1:0] answer_tag;
    logic [15:0]          answer_data;
    logic                 answer_written;
    logic                 answer_empty;

    ring_framer #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_framer (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .core_in_reset   (core_in_reset),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .request_push    (request_push),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_tag     (request_tag),
        .request_full    (request_full),
        .answer_pop      (answer_pop),
        .answer_tag      (answer_tag),
        .answer_data     (answer_data),
        .answer_written  (answer_written),
        .answer_empty    (answer_empty)
    );

    // CROSSING FIFOS
    logic                 request_pop;
    logic                 request_written;
    logic                 request_empty;
    logic                 fifo_write;
    logic [7:0]           fifo_address;
    logic [15:0]          fifo_data;
    logic [TAG_WIDTH-1:0] fifo_tag;
    logic                 answer_push;
    logic                 answer_full;
    logic [TAG_WIDTH-1:0] pending_tag;

    async_fifo #(
        .WIDTH         (TAG_WIDTH + 25),
        .ADDRESS_WIDTH (2)
    ) u_request_fifo (
        .write_clk    (ring_clk),
        .write_rst_n  (ring_rst_n),
        .write_clear  (core_in_reset),
        .write_enable (request_push),
        .write_data   ({request_tag, request_write, request_address, request_data}),
        .write_full   (request_full),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_clear   (ring_in_reset),
        .read_enable  (request_pop),
        .read_data    ({fifo_tag, fifo_write, fifo_address, fifo_data}),
        .read_written (request_written),
        .read_empty   (request_empty)
    );

    async_fifo #(
        .WIDTH         (TAG_WIDTH + 16),
        .ADDRESS_WIDTH (2)
    ) u_answer_fifo (
        .write_clk    (clk),
        .write_rst_n  (rst_n),
        .write_clear  (ring_in_reset),
        .write_enable (answer_push),
        .write_data   ({pending_tag, reg_answer_data}),
        .write_full   (answer_full),
        .read_clk     (ring_clk),
        .read_rst_n   (ring_rst_n),
        .read_clear   (core_in_reset),
        .read_enable  (answer_pop),
        .read_data    ({answer_tag, answer_data}),
        .read_written (answer_written),
        .read_empty   (answer_empty)
    );

    // CORE SIDE
    logic [2:0] request_wait;
    logic       answer_due;

    assign request_pop = !request_empty && (request_wait == '0);
    assign answer_push = answer_due && reg_answer_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_request_valid   <= 1'b0;
            reg_request_write   <= 1'b0;
            reg_request_address <= '0;
            reg_request_data    <= '0;
            pending_tag         <= '0;
            request_wait        <= '0;
            answer_due          <= 1'b0;
        end else if (ring_in_reset) begin
            reg_request_valid <= 1'b0;
            request_wait      <= '0;
            answer_due        <= 1'b0;
        end else begin
            reg_request_valid <= request_pop && request_written;
            answer_due        <= reg_request_valid;
            if (request_pop) begin
                reg_request_write   <= fifo_write;
                reg_request_address <= fifo_address;
                reg_request_data    <= fifo_data;
                pending_tag         <= fifo_tag;
                request_wait        <= 3'(REQUEST_SPACING - 1);
            end else if (request_wait != '0) begin
                request_wait <= request_wait - 1'b1;
            end
        end
    end

    // CHECKS
    answer_never_dropped : assert property (
        @(posedge clk) disable iff (!rst_n) !(answer_push && answer_full && !ring_in_reset));

    one_request_at_a_time : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(reg_request_valid && (answer_due || (request_wait != 3'(REQUEST_SPACING - 1)))));

    answer_follows_request : assert property (
        @(posedge clk) disable iff (!rst_n) (answer_due == reg_answer_valid) || ring_in_reset);

endmodule
