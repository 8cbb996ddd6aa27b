// Ray grid column engine, horizontal interpolation and grid access on the two ray RAMs.
module ray_interpolator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             halt,

    // PIXEL IN P0
    input  logic             column_demand,
    input  logic             pixel_fire,
    input  logic [8:0]       pixel_column,
    input  logic [7:0]       pixel_line,
    input  logic             pixel_eol,
    output logic             columns_ready,
    output logic [47:0]      ray,

    // GRID ACCESS
    input  logic             grid_request_valid,
    input  logic             grid_request_write,
    input  logic [3:0]       grid_request_row,
    input  logic [4:0]       grid_request_column,
    input  logic [47:0]      grid_request_data,
    output logic             grid_answer_valid,
    output logic [47:0]      grid_answer_data,

    // RAY RAMS
    output logic [1:0]       ray_mem_enable,
    output logic [1:0]       ray_write_enable,
    output logic [1:0]       ray_read_enable,
    output logic [1:0][7:0]  ray_address,
    output logic [1:0][47:0] ray_write_data,
    input  logic [1:0][47:0] ray_read_data
);

    localparam logic [7:0] LAST_LINE        = 8'd239;
    localparam logic [4:0] LAST_GRID_COLUMN = 5'd20;
    localparam logic [4:0] LAST_SEGMENT     = 5'd19;

    function automatic logic [7:0] grid_address(input logic [2:0] pair, input logic [4:0] column);
        return {1'b0, pair, 4'd0} + {3'd0, pair, 2'd0} + {5'd0, pair} + {3'd0, column};
    endfunction

    function automatic logic [7:0] following_line(input logic [7:0] line);
        return (line == LAST_LINE) ? 8'd0 : line + 8'd1;
    endfunction

    // FETCH STATE
    logic [7:0] fetch_line;
    logic [4:0] fetch_column;
    logic       stale;             // grid written since column 0 of fetch_line was read

    // RAM ACCESS PIPELINE
    logic             fetch_issued;
    logic             fetch_access;
    logic             fetch_data;
    logic             grid_read_issued;
    logic             grid_read_access;
    logic             grid_ram_issued;
    logic             grid_ram_access;
    logic             grid_ram_data;
    logic [3:0]       fraction_issued;
    logic [3:0]       fraction_access;
    logic [3:0]       fraction_data;
    logic             odd_issued;      // top grid row is in RAM 1
    logic             odd_access;
    logic             odd_data;
    logic [1:0][47:0] ram_word;

    // COLUMN QUEUE AND REGISTERS
    logic [1:0]             queue_count;
    logic [1:0][2:0][19:0]  queue;
    logic [2:0][19:0]       column_left;
    logic [2:0][20:0]       column_step;   // right column minus left column
    logic                   columns_valid; // registers hold columns 0 and 1 of columns_line
    logic [7:0]             columns_line;

    // LINE EVENTS FROM P0
    logic       line_end;
    logic       shift;
    logic [7:0] next_pixel_line;

    assign line_end        = pixel_fire & pixel_eol;
    assign shift           = pixel_fire & ~pixel_eol & (pixel_column[3:0] == 4'hF)
                           & (pixel_column[8:4] < LAST_SEGMENT);
    assign next_pixel_line = following_line(pixel_line);

    // LINE POSITION
    logic       between_lines;     // no line in progress
    logic [7:0] expected_line;     // line of the next line start

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            between_lines <= 1'b1;
            expected_line <= '0;
        end else if (pixel_fire) begin
            between_lines <= pixel_eol;
            if (pixel_eol) begin
                expected_line <= next_pixel_line;
            end
        end
    end

    // FETCH CONTROL
    // Between lines the engine keeps the columns of the expected next line loaded, and a
    // line start in P0 asks for its own line, which differs after an early sof.
    logic [2:0] pending;
    logic [7:0] demand_line;
    logic       demand_ready;
    logic       demand_open;
    logic       first_issued;
    logic       following;
    logic       redirect;
    logic       demand_load;
    logic       eol_load;
    logic       load;
    logic [7:0] issue_line;
    logic [4:0] issue_column;
    logic [2:0] issue_pending;
    logic       fetch_go;
    logic       grid_write;

    assign pending = {1'b0, queue_count} + {2'd0, fetch_issued} + {2'd0, fetch_access}
                   + {2'd0, fetch_data};

    assign demand_line  = column_demand ? pixel_line : expected_line;
    assign demand_ready = columns_valid & (columns_line == demand_line);
    assign demand_open  = (column_demand | between_lines) & ~demand_ready;

    // Once column 0 is issued, everything queued or in flight belongs to fetch_line.
    assign first_issued = (fetch_column == 5'd1) | (fetch_column == 5'd2)
                        | ((fetch_column == 5'd0) & (pending == 3'd0));
    assign following    = (fetch_line == demand_line) & first_issued & ~stale;

    assign redirect    = demand_open & ~following;
    assign demand_load = demand_open & following & (queue_count == 2'd2);
    assign eol_load    = line_end & (fetch_line == next_pixel_line) & (queue_count == 2'd2) & ~stale;
    assign load        = demand_load | eol_load;

    // A redirect drops what is queued or in flight and issues column 0 at once.
    assign issue_line    = redirect ? demand_line : fetch_line;
    assign issue_column  = redirect ? 5'd0 : fetch_column;
    assign issue_pending = redirect ? 3'd0 : pending;

    assign grid_write = grid_request_valid & grid_request_write;
    assign fetch_go   = ~grid_request_valid & ~halt
                      & ((issue_pending == 3'd0) | ((issue_column == 5'd1) & (issue_pending == 3'd1)));

    assign columns_ready = columns_valid & (columns_line == pixel_line);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_line   <= '0;
            fetch_column <= '0;
            stale        <= 1'b0;
        end else begin
            if (fetch_go) begin
                fetch_line   <= (issue_column == LAST_GRID_COLUMN) ? following_line(issue_line) : issue_line;
                fetch_column <= (issue_column == LAST_GRID_COLUMN) ? 5'd0 : issue_column + 5'd1;
            end else if (redirect) begin
                fetch_line   <= issue_line;
                fetch_column <= 5'd0;
            end

            if (grid_write) begin
                stale <= 1'b1;
            end else if (fetch_go & (issue_column == 5'd0)) begin
                stale <= 1'b0;
            end

            load_complete: assert (!load || fetch_column == 5'd2);
        end
    end

    // RAM CONTROL REGISTERS
    logic [1:0]      mem_enable_q;
    logic [1:0]      write_enable_q;
    logic [1:0]      read_enable_q;
    logic [1:0][7:0] address_q;
    logic [47:0]     write_data_q;
    logic            access_load;
    logic            access_clk;
    logic [2:0]      upper_pair;
    logic [2:0]      lower_pair;
    logic [2:0]      request_pair;

    assign access_load  = grid_request_valid | fetch_go;
    assign lower_pair   = issue_line[7:5];
    assign upper_pair   = issue_line[7:5] + {2'd0, issue_line[4]};
    assign request_pair = grid_request_row[3:1];

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_load),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            address_q    <= '0;
            write_data_q <= '0;
        end else if (grid_request_valid) begin
            address_q[grid_request_row[0]] <= grid_address(request_pair, grid_request_column);
            write_data_q                   <= grid_request_data;
        end else begin
            address_q[0] <= grid_address(upper_pair, issue_column);
            address_q[1] <= grid_address(lower_pair, issue_column);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable_q     <= '0;
            write_enable_q   <= '0;
            read_enable_q    <= '0;
            fetch_issued     <= 1'b0;
            fetch_access     <= 1'b0;
            fetch_data       <= 1'b0;
            grid_read_issued <= 1'b0;
            grid_read_access <= 1'b0;
            grid_answer_valid <= 1'b0;
            grid_ram_issued  <= 1'b0;
            grid_ram_access  <= 1'b0;
            grid_ram_data    <= 1'b0;
            fraction_issued  <= '0;
            fraction_access  <= '0;
            fraction_data    <= '0;
            odd_issued       <= 1'b0;
            odd_access       <= 1'b0;
            odd_data         <= 1'b0;
        end else if (halt) begin
            mem_enable_q      <= '0;
            write_enable_q    <= '0;
            read_enable_q     <= '0;
            fetch_issued      <= 1'b0;
            fetch_access      <= 1'b0;
            fetch_data        <= 1'b0;
            grid_read_issued  <= 1'b0;
            grid_read_access  <= 1'b0;
            grid_answer_valid <= 1'b0;
        end else begin
            if (grid_request_valid) begin
                mem_enable_q   <= grid_request_row[0] ? 2'b10 : 2'b01;
                write_enable_q <= (grid_request_row[0] ? 2'b10 : 2'b01) & {2{grid_request_write}};
                read_enable_q  <= (grid_request_row[0] ? 2'b10 : 2'b01) & {2{~grid_request_write}};
            end else begin
                mem_enable_q   <= {2{fetch_go}};
                write_enable_q <= 2'b00;
                read_enable_q  <= {2{fetch_go}};
            end

            fetch_issued      <= fetch_go;
            fetch_access      <= fetch_issued & ~redirect;
            fetch_data        <= fetch_access & ~redirect;
            grid_read_issued  <= grid_request_valid & ~grid_request_write;
            grid_read_access  <= grid_read_issued;
            grid_answer_valid <= grid_read_access;
            grid_ram_issued   <= grid_request_row[0];
            grid_ram_access   <= grid_ram_issued;
            grid_ram_data     <= grid_ram_access;
            fraction_issued   <= issue_line[3:0];
            fraction_access   <= fraction_issued;
            fraction_data     <= fraction_access;
            odd_issued        <= issue_line[4];
            odd_access        <= odd_issued;
            odd_data          <= odd_access;

            ram_conflict: assert (!(grid_request_valid && fetch_go));
        end
    end

    assign ray_mem_enable   = mem_enable_q & ~{2{halt}};
    assign ray_write_enable = write_enable_q & ~{2{halt}};
    assign ray_read_enable  = read_enable_q & ~{2{halt}};
    assign ray_address      = address_q;
    assign ray_write_data   = {write_data_q, write_data_q};

    // READ DATA
    logic word_load;
    logic word_clk;

    assign word_load = fetch_access | grid_read_access;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    // The RAM data arrives late in the cycle, so this register is all that follows it.
    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_word <= '0;
        end else begin
            ram_word <= ray_read_data;
        end
    end

    assign grid_answer_data = grid_ram_data ? ram_word[1] : ram_word[0];

    // VERTICAL STEP
    logic [47:0]      top_word;
    logic [47:0]      bottom_word;
    logic [2:0][19:0] column_value;

    assign top_word    = odd_data ? ram_word[1] : ram_word[0];
    assign bottom_word = odd_data ? ram_word[0] : ram_word[1];

    // V = 16 * top + fv * (bottom - top) is exact in 20 bits, and so is every sum below.
    always_comb begin
        for (int component = 0; component < 3; component++) begin
            logic signed [19:0] top;
            logic signed [19:0] difference;
            logic signed [19:0] fraction;
            top        = 20'($signed(top_word[16*component +: 16]));
            difference = 20'($signed(bottom_word[16*component +: 16])) - top;
            fraction   = 20'($signed({1'b0, fraction_data}));
            column_value[component] = (top <<< 4) + difference * fraction;
        end
    end

    // COLUMN QUEUE
    logic push;
    logic queue_load;
    logic queue_clk;

    assign push       = fetch_data & ~redirect;
    assign queue_load = push | shift;

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_load),
        .test_enable (test_enable),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= '0;
        end else if (!fetch_data) begin
            queue[0] <= queue[1];
        end else if (queue_count == 2'd0) begin
            queue[0] <= column_value;
        end else begin
            queue[1] <= column_value;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else begin
            if (halt | load | redirect) begin
                queue_count <= '0;
            end else if (push) begin
                queue_count <= queue_count + 2'd1;
            end else if (shift) begin
                queue_count <= queue_count - 2'd1;
            end

            queue_overflow: assert (halt || !(push && (shift || queue_count == 2'd2)));
            column_missing: assert (halt || !(shift && queue_count == 2'd0));
        end
    end

    // COLUMN REGISTERS
    logic             column_load;
    logic             column_clk;
    logic [2:0][19:0] column_right;

    assign column_load = load | shift;

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_load),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
    );

    always_comb begin
        for (int component = 0; component < 3; component++) begin
            column_right[component] = column_left[component] + column_step[component][19:0];
        end
    end

    // The data select is the P0 register, not the fire decision, which only enables the clock.
    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            column_left <= '0;
            column_step <= '0;
        end else begin
            for (int component = 0; component < 3; component++) begin
                if (demand_load | pixel_eol) begin
                    column_left[component] <= queue[0][component];
                    column_step[component] <= 21'($signed(queue[1][component]))
                                            - 21'($signed(queue[0][component]));
                end else begin
                    column_left[component] <= column_right[component];
                    column_step[component] <= 21'($signed(queue[0][component]))
                                            - 21'($signed(column_right[component]));
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            columns_valid <= 1'b0;
            columns_line  <= '0;
        end else if (halt | grid_write) begin
            columns_valid <= 1'b0;
        end else if (load) begin
            columns_valid <= 1'b1;
            columns_line  <= fetch_line;
        end else if (shift | line_end) begin
            columns_valid <= 1'b0;
        end
    end

    // HORIZONTAL STEP
    always_comb begin
        for (int component = 0; component < 3; component++) begin
            logic signed [23:0] left;
            logic signed [23:0] step;
            logic signed [23:0] fraction;
            logic [7:0]         unused_fraction_bits;
            left     = 24'($signed(column_left[component]));
            step     = 24'($signed(column_step[component]));
            fraction = 24'($signed({1'b0, pixel_column[3:0]}));
            {ray[16*component +: 16], unused_fraction_bits} = (left <<< 4) + step * fraction + 24'sd128;
        end
    end

endmodule
