// Asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
    parameter int WIDTH         = 16,
    parameter int ADDRESS_WIDTH = 2
) (
    // WRITE SIDE
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_clear,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_full,

    // READ SIDE
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             read_clear,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_written,  // the word was written since the write side's last reset
    output logic             read_empty
);

    localparam int DEPTH         = 1 << ADDRESS_WIDTH;
    localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

    logic [DEPTH-1:0][WIDTH-1:0] storage;
    logic [DEPTH-1:0]            written;

    logic [POINTER_WIDTH-1:0] write_binary;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] write_gray_synced;  // read domain
    logic [POINTER_WIDTH-1:0] read_binary;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_gray_synced;   // write domain

    // WRITE SIDE
    logic                     push;
    logic [POINTER_WIDTH-1:0] write_binary_next;
    logic                     full;

    // Full when the write pointer is a whole lap ahead, which in Gray code inverts the top two bits
    assign full = (write_gray == {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                  read_gray_synced[POINTER_WIDTH-3:0]});

    assign write_full        = full || write_clear;
    assign push              = write_enable && !write_full;
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            storage <= '0;
            written <= '0;
        end else if (push) begin
            storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
            written[write_binary[ADDRESS_WIDTH-1:0]] <= 1'b1;
        end
    end

    gray_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // READ SIDE
    logic                     pop;
    logic [POINTER_WIDTH-1:0] read_binary_next;
    logic                     empty;

    assign empty            = (read_gray == write_gray_synced);
    assign read_empty       = empty || read_clear;
    assign pop              = read_enable && !read_empty;
    assign read_binary_next = read_binary + 1'b1;

    // Words are held in the write domain until the synchronized pointer shows them.
    // A reset of the write side clears them before the read side's own clear arrives,
    // and the reader must then drop a word that read_written shows as cleared.
    assign read_data    = storage[read_binary[ADDRESS_WIDTH-1:0]];
    assign read_written = written[read_binary[ADDRESS_WIDTH-1:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    gray_sync #(
        .WIDTH (POINTER_WIDTH)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // CHECKS
    write_never_when_full : assert property (
        @(posedge write_clk) disable iff (!write_rst_n) !(write_enable && full && !write_clear));

    read_never_when_empty : assert property (
        @(posedge read_clk) disable iff (!read_rst_n) !(read_enable && empty && !read_clear));

endmodule
