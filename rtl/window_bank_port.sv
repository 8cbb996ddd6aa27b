// Port registers and read register of one window bank.
module window_bank_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        halt,

    // SWEEP
    input  logic        sweep_active,
    input  logic [8:0]  sweep_address_a,
    input  logic [8:0]  sweep_address_b,

    // PORT A REQUESTS
    input  logic        splat_read,
    input  logic [8:0]  splat_read_address,
    input  logic        drain_read,
    input  logic [8:0]  drain_read_address,

    // PORT B REQUESTS
    input  logic        splat_select,          // an S3 access is on this bank
    input  logic        splat_write,
    input  logic [8:0]  splat_write_address,
    input  logic [31:0] splat_write_word,
    input  logic        clear_write,
    input  logic [8:0]  clear_address,

    // READ REGISTER
    output logic [31:0] read_word,

    // RAM PINS
    output logic        a_mem_enable,
    output logic        a_write_enable,
    output logic        a_read_enable,
    output logic [8:0]  a_address,
    input  logic [31:0] a_read_data,
    output logic        b_mem_enable,
    output logic        b_write_enable,
    output logic [8:0]  b_address,
    output logic [31:0] b_write_data
);

    // PORT A
    logic       a_enable_next;
    logic       a_write_next;
    logic       a_read_next;
    logic [8:0] a_address_next;
    logic       a_enable_q;
    logic       a_write_q;
    logic       a_read_q;
    logic       a_gated_clk;

    assign a_enable_next = !halt && (sweep_active || splat_read || drain_read);
    assign a_write_next  = !halt && sweep_active;
    assign a_read_next   = !halt && !sweep_active && (splat_read || drain_read);

    always_comb begin
        if (sweep_active) begin
            a_address_next = sweep_address_a;
        end else if (splat_read) begin
            a_address_next = splat_read_address;
        end else begin
            a_address_next = drain_read_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable_q <= 1'b0;
            a_write_q  <= 1'b0;
            a_read_q   <= 1'b0;
        end else begin
            a_enable_q <= a_enable_next;
            a_write_q  <= a_write_next;
            a_read_q   <= a_read_next;
        end
    end

    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (a_enable_next),
        .test_enable (test_enable),
        .gated_clk   (a_gated_clk)
    );

    always_ff @(posedge a_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_address <= '0;
        end else begin
            a_address <= a_address_next;
        end
    end

    // READ REGISTER
    // Loads on the edge after a read, so nothing but this register follows the RAM output.
    logic read_pending;
    logic read_gated_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= a_read_q && !halt;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (read_gated_clk)
    );

    always_ff @(posedge read_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else begin
            read_word <= a_read_data;
        end
    end

    // PORT B
    logic        b_enable_next;
    logic [8:0]  b_address_next;
    logic [31:0] b_data_next;
    logic        b_enable_q;
    logic        b_gated_clk;

    assign b_enable_next = !halt && (sweep_active || splat_write || clear_write);

    // Port B only writes, and clears and the sweep write zero
    always_comb begin
        b_data_next = '0;
        if (sweep_active) begin
            b_address_next = sweep_address_b;
        end else if (splat_select) begin
            b_address_next = splat_write_address;
            b_data_next    = splat_write_word;
        end else begin
            b_address_next = clear_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_enable_q <= 1'b0;
        end else begin
            b_enable_q <= b_enable_next;
        end
    end

    clock_gate u_b_gate (
        .clk         (clk),
        .enable      (b_enable_next),
        .test_enable (test_enable),
        .gated_clk   (b_gated_clk)
    );

    always_ff @(posedge b_gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_address    <= '0;
            b_write_data <= '0;
        end else begin
            b_address    <= b_address_next;
            b_write_data <= b_data_next;
        end
    end

    // RAM ENABLES
    // Enables fall in the cycle where halt rises, not one edge later.
    assign a_mem_enable   = a_enable_q && !halt;
    assign a_write_enable = a_write_q && !halt;
    assign a_read_enable  = a_read_q && !halt;
    assign b_mem_enable   = b_enable_q && !halt;
    assign b_write_enable = b_enable_q && !halt;

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(splat_read && drain_read))
        else $error("splat and drain read one bank in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !(clear_write && (splat_select || sweep_active)))
        else $error("clear issued to a busy port B");

endmodule
