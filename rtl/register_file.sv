// Register file reached over the register ring.
module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // REGISTER ACCESS
    input  logic        reg_request_valid,
    input  logic        reg_request_write,
    input  logic [7:0]  reg_request_address,
    input  logic [15:0] reg_request_data,
    output logic        reg_answer_valid,
    output logic [15:0] reg_answer_data,

    // CONFIGURATION
    output logic [2:0]  cfg_displacement,
    output logic [14:0] cfg_fill_threshold,
    output logic [15:0] cfg_fx,
    output logic [15:0] cfg_fy,
    output logic [15:0] cfg_cx,
    output logic [15:0] cfg_cy,
    output logic [2:0]  cfg_bist_inject_ram,
    output logic        cfg_bist_inject_enable,

    // GRID ACCESS
    output logic        grid_request_valid,
    output logic        grid_request_write,
    output logic [3:0]  grid_request_row,
    output logic [4:0]  grid_request_column,
    output logic [47:0] grid_request_data,
    input  logic        grid_answer_valid,
    input  logic [47:0] grid_answer_data,

    // STATUS
    input  logic        event_short_line,
    input  logic        event_long_line,
    input  logic        event_early_sof,
    input  logic        event_extra_line,
    input  logic        event_wait_sof,
    input  logic        event_point_dropped,
    input  logic [5:0]  bist_fail,
    input  logic        bist_done,
    input  logic        bist_running
);

    // ADDRESS MAP
    localparam logic [7:0] ADDRESS_BLOCK_ID       = 8'h00;
    localparam logic [7:0] ADDRESS_DISPLACEMENT   = 8'h01;
    localparam logic [7:0] ADDRESS_FILL_THRESHOLD = 8'h02;
    localparam logic [7:0] ADDRESS_FX             = 8'h03;
    localparam logic [7:0] ADDRESS_FY             = 8'h04;
    localparam logic [7:0] ADDRESS_CX             = 8'h05;
    localparam logic [7:0] ADDRESS_CY             = 8'h06;
    localparam logic [7:0] ADDRESS_GRID_ADDRESS   = 8'h08;
    localparam logic [7:0] ADDRESS_GRID_X         = 8'h09;
    localparam logic [7:0] ADDRESS_GRID_Y         = 8'h0A;
    localparam logic [7:0] ADDRESS_GRID_Z         = 8'h0B;
    localparam logic [7:0] ADDRESS_STATUS         = 8'h0C;
    localparam logic [7:0] ADDRESS_DROP_COUNT     = 8'h0D;
    localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h10;
    localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h11;

    localparam logic [15:0] BLOCK_ID         = 16'h4C44;
    localparam logic [2:0]  MAX_DISPLACEMENT = 3'd4;
    localparam logic [4:0]  LAST_COLUMN      = 5'd20;
    localparam logic [3:0]  LAST_ROW         = 4'd15;

    // REQUEST DECODE
    logic write_request;
    logic read_request;

    assign write_request = reg_request_valid && reg_request_write;
    assign read_request  = reg_request_valid && !reg_request_write;

    logic write_displacement;
    logic write_fill_threshold;
    logic write_fx;
    logic write_fy;
    logic write_cx;
    logic write_cy;
    logic write_grid_address;
    logic write_grid_x;
    logic write_grid_y;
    logic write_grid_z;
    logic write_status;
    logic write_drop_count;
    logic write_bist_control;
    logic read_grid_z;

    assign write_displacement   = write_request && (reg_request_address == ADDRESS_DISPLACEMENT);
    assign write_fill_threshold = write_request && (reg_request_address == ADDRESS_FILL_THRESHOLD);
    assign write_fx             = write_request && (reg_request_address == ADDRESS_FX);
    assign write_fy             = write_request && (reg_request_address == ADDRESS_FY);
    assign write_cx             = write_request && (reg_request_address == ADDRESS_CX);
    assign write_cy             = write_request && (reg_request_address == ADDRESS_CY);
    assign write_grid_address   = write_request && (reg_request_address == ADDRESS_GRID_ADDRESS);
    assign write_grid_x         = write_request && (reg_request_address == ADDRESS_GRID_X);
    assign write_grid_y         = write_request && (reg_request_address == ADDRESS_GRID_Y);
    assign write_grid_z         = write_request && (reg_request_address == ADDRESS_GRID_Z);
    assign write_status         = write_request && (reg_request_address == ADDRESS_STATUS);
    assign write_drop_count     = write_request && (reg_request_address == ADDRESS_DROP_COUNT);
    assign write_bist_control   = write_request && (reg_request_address == ADDRESS_BIST_CONTROL);
    assign read_grid_z          = read_request && (reg_request_address == ADDRESS_GRID_Z);

    // CONFIGURATION BANK CLOCK
    logic bank_clk;

    // The clock also runs during reset. In a two-state simulation a reset held from
    // time zero has no falling edge, and the bank would otherwise never take its reset values.
    clock_gate u_bank_clock_gate (
        .clk         (clk),
        .enable      (reg_request_valid || grid_answer_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
    );

    // CONFIGURATION REGISTERS
    logic [3:0]  bist_control;
    logic [3:0]  grid_row;
    logic [4:0]  grid_column;
    logic [15:0] grid_x;
    logic [15:0] grid_y;
    logic [15:0] grid_z;

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_displacement   <= MAX_DISPLACEMENT;
            cfg_fill_threshold <= 15'h0020;
            cfg_fx             <= 16'h7D00;
            cfg_fy             <= 16'h7D00;
            cfg_cx             <= 16'h5000;
            cfg_cy             <= 16'h3C00;
            bist_control       <= '0;
        end else begin
            if (write_displacement) begin
                cfg_displacement <= (reg_request_data[2:0] > MAX_DISPLACEMENT) ? MAX_DISPLACEMENT
                                                                                : reg_request_data[2:0];
            end
            if (write_fill_threshold) cfg_fill_threshold <= reg_request_data[14:0];
            if (write_fx) cfg_fx <= reg_request_data;
            if (write_fy) cfg_fy <= reg_request_data;
            if (write_cx) cfg_cx <= reg_request_data;
            if (write_cy) cfg_cy <= reg_request_data;
            if (write_bist_control) bist_control <= reg_request_data[3:0];
        end
    end

    assign cfg_bist_inject_ram    = bist_control[2:0];
    assign cfg_bist_inject_enable = bist_control[3];

    // GRID ADDRESS AND DATA
    logic [3:0] next_row;
    logic [4:0] next_column;

    // Column 20 is the last of a row, and row 15 wraps to row 0
    always_comb begin
        if (grid_column >= LAST_COLUMN) begin
            next_column = '0;
            next_row    = (grid_row == LAST_ROW) ? 4'd0 : grid_row + 1'b1;
        end else begin
            next_column = grid_column + 1'b1;
            next_row    = grid_row;
        end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_row            <= '0;
            grid_column         <= '0;
            grid_x              <= '0;
            grid_y              <= '0;
            grid_z              <= '0;
            grid_request_write  <= 1'b0;
            grid_request_row    <= '0;
            grid_request_column <= '0;
        end else begin
            if (grid_answer_valid) begin
                grid_x <= grid_answer_data[15:0];
                grid_y <= grid_answer_data[31:16];
                grid_z <= grid_answer_data[47:32];
            end
            if (write_grid_x) grid_x <= reg_request_data;
            if (write_grid_y) grid_y <= reg_request_data;
            if (write_grid_z) grid_z <= reg_request_data;

            if (write_grid_address) begin
                grid_row            <= reg_request_data[8:5];
                grid_column         <= reg_request_data[4:0];
                grid_request_write  <= 1'b0;
                grid_request_row    <= reg_request_data[8:5];
                grid_request_column <= reg_request_data[4:0];
            end else if (write_grid_z) begin
                grid_row            <= next_row;
                grid_column         <= next_column;
                grid_request_write  <= 1'b1;
                grid_request_row    <= grid_row;
                grid_request_column <= grid_column;
            end else if (read_grid_z) begin
                grid_row            <= next_row;
                grid_column         <= next_column;
                grid_request_write  <= 1'b0;
                grid_request_row    <= next_row;
                grid_request_column <= next_column;
            end
        end
    end

    // The write data is the data registers themselves, already holding the new z
    assign grid_request_data = {grid_z, grid_y, grid_x};

    // STATUS AND DROP COUNT
    logic [5:0]  status;
    logic [5:0]  status_events;
    logic [15:0] drop_count;

    assign status_events = {event_point_dropped, event_wait_sof, event_extra_line,
                            event_early_sof, event_long_line, event_short_line};

    // An event in the cycle of a clearing write is kept
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status     <= '0;
            drop_count <= '0;
        end else begin
            if (write_status) begin
                status <= (status & ~reg_request_data[5:0]) | status_events;
            end else begin
                status <= status | status_events;
            end

            if (write_drop_count) begin
                drop_count <= {15'b0, event_point_dropped};
            end else if (event_point_dropped && (drop_count != 16'hFFFF)) begin
                drop_count <= drop_count + 1'b1;
            end
        end
    end

    // READ DATA
    logic [15:0] read_data;

    always_comb begin
        case (reg_request_address)
            ADDRESS_BLOCK_ID:       read_data = BLOCK_ID;
            ADDRESS_DISPLACEMENT:   read_data = {13'b0, cfg_displacement};
            ADDRESS_FILL_THRESHOLD: read_data = {1'b0, cfg_fill_threshold};
            ADDRESS_FX:             read_data = cfg_fx;
            ADDRESS_FY:             read_data = cfg_fy;
            ADDRESS_CX:             read_data = cfg_cx;
            ADDRESS_CY:             read_data = cfg_cy;
            ADDRESS_GRID_ADDRESS:   read_data = {7'b0, grid_row, grid_column};
            ADDRESS_GRID_X:         read_data = grid_x;
            ADDRESS_GRID_Y:         read_data = grid_y;
            ADDRESS_GRID_Z:         read_data = grid_z;
            ADDRESS_STATUS:         read_data = {10'b0, status};
            ADDRESS_DROP_COUNT:     read_data = drop_count;
            ADDRESS_BIST_STATUS:    read_data = {6'b0, bist_running, bist_done, 2'b0, bist_fail};
            ADDRESS_BIST_CONTROL:   read_data = {12'b0, bist_control};
            default:                read_data = '0;
        endcase
    end

    // ANSWER AND GRID REQUEST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_answer_valid   <= 1'b0;
            reg_answer_data    <= '0;
            grid_request_valid <= 1'b0;
        end else begin
            reg_answer_valid   <= reg_request_valid;
            reg_answer_data    <= read_request ? read_data : 16'h0000;
            grid_request_valid <= write_grid_address || write_grid_z || read_grid_z;
        end
    end

    // CHECKS
    grid_answer_apart_from_data_write : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(grid_answer_valid && (write_grid_x || write_grid_y || write_grid_z)));

endmodule
