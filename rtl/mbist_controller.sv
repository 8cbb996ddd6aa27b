// March C- memory BIST controller for the six RAMs.
module mbist_controller (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             mbist_request,
    input  logic [2:0]       cfg_inject_ram,
    input  logic             cfg_inject_enable,

    // STATUS
    output logic             traffic_halt,
    output logic [5:0]       bist_fail,
    output logic             bist_done,
    output logic             bist_running,
    output logic             mbist_done,
    output logic             mbist_fail,

    // RAY RAMS
    output logic [1:0]       ray_bist_enable,
    output logic [1:0]       ray_bist_mem_enable,
    output logic [1:0]       ray_bist_write_enable,
    output logic [1:0]       ray_bist_read_enable,
    output logic [1:0][7:0]  ray_bist_address,
    output logic [1:0][47:0] ray_bist_write_data,
    input  logic [1:0][47:0] ray_read_data,

    // WINDOW BANKS, PORT A
    output logic [3:0]       bank_a_bist_enable,
    output logic [3:0]       bank_a_bist_mem_enable,
    output logic [3:0]       bank_a_bist_write_enable,
    output logic [3:0]       bank_a_bist_read_enable,
    output logic [3:0][8:0]  bank_a_bist_address,
    output logic [3:0][31:0] bank_a_bist_write_data,
    input  logic [3:0][31:0] bank_a_read_data,

    // WINDOW BANKS, PORT B
    output logic [3:0]       bank_b_bist_enable,
    output logic [3:0]       bank_b_bist_mem_enable,
    output logic [3:0]       bank_b_bist_write_enable,
    output logic [3:0]       bank_b_bist_read_enable,
    output logic [3:0][8:0]  bank_b_bist_address,
    output logic [3:0][31:0] bank_b_bist_write_data,
    input  logic [3:0][31:0] bank_b_read_data
);

    localparam logic [2:0] LAST_ELEMENT  = 3'd5;
    localparam logic [8:0] LAST_ADDRESS  = 9'd511;
    localparam logic [1:0] SETTLE_CYCLES = 2'd2;
    localparam logic [1:0] FLUSH_CYCLES  = 2'd3;

    // SEQUENCER STATE
    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        RUN,
        FLUSH,
        DONE
    } bist_state_t;

    bist_state_t state;
    logic [1:0]  wait_count;
    logic        bist_enable;
    logic        port_b_pass;
    logic        alternating;
    logic [2:0]  element;
    logic [8:0]  address;
    logic        second_op;

    // MARCH C- ELEMENTS
    // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
    logic       op_write;
    logic       op_value;
    logic       last_op;
    logic       going_down;
    logic       last_address;
    logic [2:0] next_element;
    logic       next_going_down;

    always_comb begin
        case (element)
            3'd0:    op_value = 1'b0;
            3'd1:    op_value = second_op;
            3'd2:    op_value = !second_op;
            3'd3:    op_value = second_op;
            3'd4:    op_value = !second_op;
            default: op_value = 1'b0;
        endcase
    end

    assign op_write        = (element == 3'd0) || second_op;
    assign last_op         = (element == 3'd0) || (element == LAST_ELEMENT) || second_op;
    assign going_down      = (element == 3'd3) || (element == 3'd4);
    assign last_address    = going_down ? (address == 9'd0) : (address == LAST_ADDRESS);
    assign next_element    = (element == LAST_ELEMENT) ? 3'd0 : element + 1'b1;
    assign next_going_down = (next_element == 3'd3) || (next_element == 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            wait_count   <= '0;
            bist_enable  <= 1'b0;
            port_b_pass  <= 1'b0;
            alternating  <= 1'b0;
            element      <= '0;
            address      <= '0;
            second_op    <= 1'b0;
            traffic_halt <= 1'b0;
            bist_running <= 1'b0;
            mbist_done   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (mbist_request) begin
                        state        <= SETTLE;
                        traffic_halt <= 1'b1;
                        bist_running <= 1'b1;
                    end
                end

                // BIST_EN rises two cycles after the functional enables fall, and a
                // cycle ahead of the first BIST MEN, as the RAM datasheet asks
                SETTLE: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == SETTLE_CYCLES) begin
                        state       <= RUN;
                        wait_count  <= '0;
                        bist_enable <= 1'b1;
                    end
                end

                RUN: begin
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= going_down ? address - 1'b1 : address + 1'b1;
                        end else begin
                            element <= next_element;
                            address <= next_going_down ? LAST_ADDRESS : 9'd0;
                            if (element == LAST_ELEMENT) begin
                                alternating <= !alternating;
                                if (alternating) begin
                                    port_b_pass <= 1'b1;
                                    if (port_b_pass) state <= FLUSH;
                                end
                            end
                        end
                    end
                end

                // The last reads reach the fail bits before done rises
                FLUSH: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == FLUSH_CYCLES) begin
                        state        <= DONE;
                        bist_running <= 1'b0;
                        mbist_done   <= 1'b1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    assign bist_done = mbist_done;

    // RAM PORT REGISTERS
    logic       run_op;
    logic       ray_mem_enable;
    logic       ray_write;
    logic [7:0] ray_address;
    logic [1:0] ray_data_bits;  // {odd, even} bit of the write pattern
    logic       bank_a_mem_enable;
    logic       bank_b_mem_enable;
    logic       bank_write;
    logic [8:0] bank_address;
    logic [1:0] bank_data_bits;
    logic [1:0] op_data_bits;

    assign run_op       = (state == RUN);
    assign op_data_bits = alternating ? {op_value, !op_value} : {op_value, op_value};

    // The 256-word ray RAMs idle in the upper half of the address range
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ray_mem_enable    <= 1'b0;
            ray_write         <= 1'b0;
            ray_address       <= '0;
            ray_data_bits     <= '0;
            bank_a_mem_enable <= 1'b0;
            bank_b_mem_enable <= 1'b0;
            bank_write        <= 1'b0;
            bank_address      <= '0;
            bank_data_bits    <= '0;
        end else begin
            ray_mem_enable    <= run_op && !port_b_pass && !address[8];
            bank_a_mem_enable <= run_op && !port_b_pass;
            bank_b_mem_enable <= run_op && port_b_pass;
            if (run_op) begin
                ray_write      <= op_write;
                ray_address    <= address[7:0];
                ray_data_bits  <= op_data_bits;
                bank_write     <= op_write;
                bank_address   <= address;
                bank_data_bits <= op_data_bits;
            end
        end
    end

    assign ray_bist_enable       = {2{bist_enable}};
    assign ray_bist_mem_enable   = {2{ray_mem_enable}};
    assign ray_bist_write_enable = {2{ray_write}};
    assign ray_bist_read_enable  = {2{!ray_write}};
    assign ray_bist_address      = {2{ray_address}};
    assign ray_bist_write_data   = {2{{24{ray_data_bits}}}};

    assign bank_a_bist_enable       = {4{bist_enable}};
    assign bank_a_bist_mem_enable   = {4{bank_a_mem_enable}};
    assign bank_a_bist_write_enable = {4{bank_write}};
    assign bank_a_bist_read_enable  = {4{!bank_write}};
    assign bank_a_bist_address      = {4{bank_address}};
    assign bank_a_bist_write_data   = {4{{16{bank_data_bits}}}};

    assign bank_b_bist_enable       = {4{bist_enable}};
    assign bank_b_bist_mem_enable   = {4{bank_b_mem_enable}};
    assign bank_b_bist_write_enable = {4{bank_write}};
    assign bank_b_bist_read_enable  = {4{!bank_write}};
    assign bank_b_bist_address      = {4{bank_address}};
    assign bank_b_bist_write_data   = {4{{16{bank_data_bits}}}};

    // COMPARE PIPELINE
    // A read on the port registers gives data after the next edge, which the comparators capture
    logic ray_capture;
    logic bank_capture;
    logic capture_port_b;
    logic capture_value;
    logic capture_alternating;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ray_capture         <= 1'b0;
            bank_capture        <= 1'b0;
            capture_port_b      <= 1'b0;
            capture_value       <= 1'b0;
            capture_alternating <= 1'b0;
        end else begin
            ray_capture  <= ray_mem_enable && !ray_write;
            bank_capture <= (bank_a_mem_enable || bank_b_mem_enable) && !bank_write;
            if (bank_a_mem_enable || bank_b_mem_enable) begin
                capture_port_b      <= bank_b_mem_enable;
                capture_value       <= bank_data_bits[1];
                capture_alternating <= bank_data_bits[1] ^ bank_data_bits[0];
            end
        end
    end

    // COMPARATORS
    logic [5:0] inject;

    always_comb begin
        for (int ram = 0; ram < 6; ram++) begin
            inject[ram] = cfg_inject_enable && (cfg_inject_ram == 3'(ram));
        end
    end

    for (genvar ram = 0; ram < 2; ram++) begin : g_ray_comparator
        mbist_comparator #(
            .WIDTH (48)
        ) u_comparator (
            .clk            (clk),
            .rst_n          (rst_n),
            .read_data      (ray_read_data[ram]),
            .capture        (ray_capture),
            .expected_value (capture_value),
            .alternating    (capture_alternating),
            .invert         (inject[ram]),
            .fail           (bist_fail[ram])
        );
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_comparator
        logic [31:0] bank_read_data;

        assign bank_read_data = capture_port_b ? bank_b_read_data[bank] : bank_a_read_data[bank];

        mbist_comparator #(
            .WIDTH (32)
        ) u_comparator (
            .clk            (clk),
            .rst_n          (rst_n),
            .read_data      (bank_read_data),
            .capture        (bank_capture),
            .expected_value (capture_value),
            .alternating    (capture_alternating),
            .invert         (inject[bank + 2]),
            .fail           (bist_fail[bank + 2])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_fail <= 1'b0;
        end else begin
            mbist_fail <= |bist_fail;
        end
    end

    // CHECKS
    one_port_per_bank : assert property (
        @(posedge clk) disable iff (!rst_n) !(bank_a_mem_enable && bank_b_mem_enable));

    enable_held_from_run : assert property (
        @(posedge clk) disable iff (!rst_n) bist_enable == (state inside {RUN, FLUSH, DONE}));

    halt_held_from_start : assert property (
        @(posedge clk) disable iff (!rst_n) traffic_halt == (state != IDLE));

endmodule
