// Testbench of glasseye_ldc for resets that reach the flops of a crossing unevenly.
`timescale 1ns / 1ps

module reset_crossing_tb;

    // REGISTER MAP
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
    localparam logic [7:0] ADDRESS_MIN_RANGE      = 8'h0E;
    localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h10;
    localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h11;

    localparam logic [7:0] ADDRESSES [16] = '{
        ADDRESS_BLOCK_ID, ADDRESS_DISPLACEMENT, ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX,
        ADDRESS_CY, ADDRESS_GRID_ADDRESS, ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_GRID_Z, ADDRESS_STATUS,
        ADDRESS_DROP_COUNT, ADDRESS_MIN_RANGE, ADDRESS_BIST_STATUS, ADDRESS_BIST_CONTROL};

    // SIZES AND LIMITS
    localparam int  GRID_ENTRIES  = 336;
    localparam int  GRID_COLUMNS  = 21;
    localparam int  RESET_RING    = 6;         // ring cycles a reset is held, one over the least
    localparam int  ERROR_LIMIT   = 10;
    localparam real RING_HALF_NS  = 10.0;
    localparam real SKEW_NS       = 0.1;       // from a clock edge to the reset that is modelled beside it

    // DUT PORTS
    logic        clk;
    logic        rst_n;
    logic [15:0] depth_data;
    logic        depth_valid;
    logic        depth_sof;
    logic        depth_eol;
    logic        depth_ready;
    logic [47:0] point_data;
    logic        point_valid;
    logic        point_sof;
    logic        point_eol;
    logic        point_ready;
    logic [15:0] rect_data;
    logic        rect_valid;
    logic        rect_sof;
    logic        rect_eol;
    logic        rect_ready;
    logic        ring_clk;
    logic        ring_rst_n;
    logic [15:0] ring_in_data;
    logic        ring_in_valid;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        mbist_en;
    logic        mbist_done;
    logic        mbist_fail;

    int          ring_errors;

    glasseye_ldc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .depth_data     (depth_data),
        .depth_valid    (depth_valid),
        .depth_sof      (depth_sof),
        .depth_eol      (depth_eol),
        .depth_ready    (depth_ready),
        .point_data     (point_data),
        .point_valid    (point_valid),
        .point_sof      (point_sof),
        .point_eol      (point_eol),
        .point_ready    (point_ready),
        .rect_data      (rect_data),
        .rect_valid     (rect_valid),
        .rect_sof       (rect_sof),
        .rect_eol       (rect_eol),
        .rect_ready     (rect_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_en       (mbist_en),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    ring_agent u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .rst_n          (rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .error_count    (ring_errors)
    );

    // RUN SETTINGS
    string   test_name;
    int      seed;
    real     period_ns;
    real     ring_phase_ns;
    realtime watchdog_deadline;

    // VERDICT
    int    error_count;
    string first_error;
    logic  finished;

    function automatic void finish_run();
        if (finished) return;
        finished = 1'b1;
        if (error_count == 0 && ring_errors > 0) first_error = $sformatf("%0d ring word errors", ring_errors);
        if (error_count + ring_errors > 0) $display("BENCH FAIL %s", first_error);
        else $display("BENCH PASS");
        $finish;
    endfunction

    function automatic void fail(input string text);
        error_count++;
        if (error_count == 1) first_error = text;
        $display("ERROR %0t %s", $realtime, text);
        if (error_count >= ERROR_LIMIT) finish_run();
    endfunction

    always @(ring_errors) begin
        if (ring_errors >= ERROR_LIMIT) finish_run();
    end

    // REGISTERS AS HELD
    // The register file's flops, read directly, in the form a ring read returns them.
    function automatic logic [15:0] held_register(input logic [7:0] address);
        case (address)
            ADDRESS_BLOCK_ID:       return 16'h4C44;
            ADDRESS_DISPLACEMENT:   return {13'd0, dut.u_registers.cfg_displacement};
            ADDRESS_FILL_THRESHOLD: return {dut.u_registers.cfg_fill_disable, dut.u_registers.cfg_fill_threshold};
            ADDRESS_FX:             return dut.u_registers.cfg_fx;
            ADDRESS_FY:             return dut.u_registers.cfg_fy;
            ADDRESS_CX:             return dut.u_registers.cfg_cx;
            ADDRESS_CY:             return dut.u_registers.cfg_cy;
            ADDRESS_GRID_ADDRESS:   return {7'd0, dut.u_registers.grid_row, dut.u_registers.grid_column};
            ADDRESS_GRID_X:         return dut.u_registers.grid_x;
            ADDRESS_GRID_Y:         return dut.u_registers.grid_y;
            ADDRESS_GRID_Z:         return dut.u_registers.grid_z;
            ADDRESS_STATUS:         return {9'd0, dut.u_registers.status};
            ADDRESS_DROP_COUNT:     return dut.u_registers.drop_count;
            ADDRESS_MIN_RANGE:      return dut.u_registers.cfg_min_range;
            ADDRESS_BIST_STATUS:    return {6'd0, dut.u_registers.bist_running, dut.u_registers.bist_done,
                                            2'd0, dut.u_registers.bist_fail};
            ADDRESS_BIST_CONTROL:   return {12'd0, dut.u_registers.bist_control};
            default:                return 16'h0000;
        endcase
    endfunction

    // RING ACCESS
    task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                               output logic answered, output logic [15:0] read_data);
        int   id;
        logic lost;
        id = u_ring.post(write, address, data);
        u_ring.wait_request(id, answered, read_data, lost);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        logic        answered;
        logic [15:0] read_data;
        ring_access(1'b1, address, data, answered, read_data);
        if (!answered) fail($sformatf("write of %04h to register %02h not answered", data, address));
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] value);
        logic answered;
        ring_access(1'b0, address, 16'($urandom), answered, value);
        if (!answered) fail($sformatf("read of register %02h not answered", address));
    endtask

    // ANSWERS AS PUSHED AND AS HELD
    // Each answer that the framer takes must be the word that the core pushed for its tag. It is
    // checked when it is taken, since an answer left over from a packet that has gone may be held on.
    logic [15:0] pushed_answer [8];
    logic        pushed_valid  [8];
    logic        powered;                   // both resets have been through power-on
    logic        last_held_valid;
    logic [2:0]  last_held_tag;
    logic [15:0] last_held_data;

    initial begin
        for (int tag = 0; tag < 8; tag++) pushed_valid[tag] = 1'b0;
        powered         = 1'b0;
        last_held_valid = 1'b0;
        last_held_tag   = '0;
        last_held_data  = '0;
    end

    always @(negedge clk) begin
        if (dut.u_ring_node.answer_push) begin
            pushed_answer[dut.u_ring_node.pending_tag] = dut.u_ring_node.reg_answer_data;
            pushed_valid[dut.u_ring_node.pending_tag]  = 1'b1;
        end
    end

    always @(negedge ring_clk) begin
        if (powered && ring_rst_n && dut.u_ring_node.u_framer.held_valid
            && (!last_held_valid || dut.u_ring_node.u_framer.held_tag !== last_held_tag
                || dut.u_ring_node.u_framer.held_data !== last_held_data)) begin
            if (!pushed_valid[dut.u_ring_node.u_framer.held_tag]
                || dut.u_ring_node.u_framer.held_data !== pushed_answer[dut.u_ring_node.u_framer.held_tag])
                fail($sformatf("framer took answer %04h with tag %0d, the core pushed %s", dut.u_ring_node.u_framer.held_data,
                               dut.u_ring_node.u_framer.held_tag, pushed_valid[dut.u_ring_node.u_framer.held_tag] ?
                               $sformatf("%04h for that tag", pushed_answer[dut.u_ring_node.u_framer.held_tag]) : "none"));
        end
        last_held_valid = dut.u_ring_node.u_framer.held_valid;
        last_held_tag   = dut.u_ring_node.u_framer.held_tag;
        last_held_data  = dut.u_ring_node.u_framer.held_data;
    end

    // RESETS
    task automatic power_on();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (RESET_RING) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b1;
        @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1'b1;
        repeat (RESET_RING) @(posedge ring_clk);
        powered = 1'b1;
    endtask

    task automatic release_ring_reset();
        repeat (RESET_RING) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
    endtask

    task automatic release_core_reset();
        repeat (RESET_RING) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
    endtask

    // REQUEST FIFO UNDER A RING RESET
    logic [27:0] request_forced;

    task automatic force_request_slot(input logic [1:0] slot);
        case (slot)
            2'd0: force dut.u_ring_node.u_request_fifo.storage[0] = request_forced;
            2'd1: force dut.u_ring_node.u_request_fifo.storage[1] = request_forced;
            2'd2: force dut.u_ring_node.u_request_fifo.storage[2] = request_forced;
            default: force dut.u_ring_node.u_request_fifo.storage[3] = request_forced;
        endcase
    endtask

    task automatic release_request_slot(input logic [1:0] slot);
        case (slot)
            2'd0: release dut.u_ring_node.u_request_fifo.storage[0];
            2'd1: release dut.u_ring_node.u_request_fifo.storage[1];
            2'd2: release dut.u_ring_node.u_request_fifo.storage[2];
            default: release dut.u_ring_node.u_request_fifo.storage[3];
        endcase
    endtask

    // A write of 0x7D00 to fx, popped on the clk edge beside which ring_rst_n falls. Where the words take
    // the ring reset, the low cleared_bits of the popped word are forced to 0 before the edge and
    // ring_rst_n falls just after it, as if the reset reached those bits ahead of the flag and pointers.
    task automatic request_round(input int cleared_bits, input logic words_reset);
        logic [15:0] earlier [16];
        logic [15:0] value;
        logic [1:0]  slot;
        int          waited;

        write_register(ADDRESS_FX, 16'h1234);
        u_ring.wait_quiet();
        foreach (ADDRESSES[i]) earlier[i] = held_register(ADDRESSES[i]);

        // Pop
        @(posedge ring_clk);
        void'(u_ring.post(1'b1, ADDRESS_FX, 16'h7D00));
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!dut.u_ring_node.request_pop && waited < 200);
        if (!dut.u_ring_node.request_pop) begin
            fail("the fx write never reached the head of the request FIFO");
            return;
        end
        slot = dut.u_ring_node.u_request_fifo.read_binary[1:0];
        if (words_reset) begin
            request_forced = dut.u_ring_node.u_request_fifo.storage[slot] & ~((28'd1 << cleared_bits) - 28'd1);
            $display("%0t request slot %0d: %07h forced to %07h, ring_rst_n falls %0.1f ns after the pop edge", $realtime, slot,
                     dut.u_ring_node.u_request_fifo.storage[slot], request_forced, SKEW_NS);
            force_request_slot(slot);
            @(posedge clk);
            #(SKEW_NS);
        end else begin
            $display("%0t request slot %0d: ring_rst_n falls %0.1f ns before the pop edge", $realtime, slot, SKEW_NS);
            #(period_ns / 2.0 - SKEW_NS);
        end
        ring_rst_n = 1'b0;

        // The forced bits are released under the reset, which then clears them too
        repeat (2) @(posedge ring_clk);
        if (words_reset) release_request_slot(slot);
        release_ring_reset();

        // Registers as held
        foreach (ADDRESSES[i]) begin
            value = held_register(ADDRESSES[i]);
            if (ADDRESSES[i] == ADDRESS_FX) begin
                if (value !== earlier[i] && value !== 16'h7D00)
                    fail($sformatf("fx holds %04h after the ring reset, neither %04h nor 7D00", value, earlier[i]));
            end else if (value !== earlier[i]) begin
                fail($sformatf("register %02h holds %04h after the ring reset, was %04h", ADDRESSES[i], value, earlier[i]));
            end
        end

        // Registers over the ring, grid_z last since its read moves the grid address on
        foreach (ADDRESSES[i]) begin
            read_register(ADDRESSES[i], value);
            if (ADDRESSES[i] == ADDRESS_FX) begin
                if (value !== earlier[i] && value !== 16'h7D00)
                    fail($sformatf("fx reads %04h after the ring reset, neither %04h nor 7D00", value, earlier[i]));
                else $display("%0t fx reads %04h after the ring reset", $realtime, value);
            end else if (value !== earlier[i]) begin
                fail($sformatf("register %02h reads %04h after the ring reset, was %04h", ADDRESSES[i], value, earlier[i]));
            end
        end
    endtask

    task automatic test_request_fifo();
        logic [3:0][27:0] words;
        logic             words_reset;
        watchdog_deadline = $realtime + 2.0e5;
        power_on();

        // Probe with a word left in a slot over a ring reset of the least length
        write_register(ADDRESS_FX, 16'h1234);
        u_ring.wait_quiet();
        words = dut.u_ring_node.u_request_fifo.storage;
        @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b0;
        release_ring_reset();
        words_reset = (dut.u_ring_node.u_request_fifo.storage !== words);
        if (words_reset) $display("request FIFO words take the ring reset (%028h, then %028h)", words, dut.u_ring_node.u_request_fifo.storage);
        else $display("request FIFO words keep over the ring reset (%028h)", words);

        // Cleared bits 11:0 leave fx with 7000, bits 16:0 turn the write into one of 0000 to fill_threshold
        request_round(12, words_reset);
        request_round(17, words_reset);
    endtask

    // ANSWER FIFO UNDER A CORE RESET
    logic [18:0] answer_forced;

    task automatic force_answer_slot(input logic [1:0] slot);
        case (slot)
            2'd0: force dut.u_ring_node.u_answer_fifo.storage[0] = answer_forced;
            2'd1: force dut.u_ring_node.u_answer_fifo.storage[1] = answer_forced;
            2'd2: force dut.u_ring_node.u_answer_fifo.storage[2] = answer_forced;
            default: force dut.u_ring_node.u_answer_fifo.storage[3] = answer_forced;
        endcase
    endtask

    task automatic release_answer_slot(input logic [1:0] slot);
        case (slot)
            2'd0: release dut.u_ring_node.u_answer_fifo.storage[0];
            2'd1: release dut.u_ring_node.u_answer_fifo.storage[1];
            2'd2: release dut.u_ring_node.u_answer_fifo.storage[2];
            default: release dut.u_ring_node.u_answer_fifo.storage[3];
        endcase
    endtask

    localparam logic [7:0]  READ_ADDRESSES [5] = '{ADDRESS_FX, ADDRESS_FY, ADDRESS_CX, ADDRESS_CY, ADDRESS_FX};
    localparam logic [15:0] READ_VALUES    [4] = '{16'h5A3C, 16'hC3A5, 16'h1E2D, 16'hB4F7};

    task automatic write_read_values();
        for (int i = 0; i < 4; i++) write_register(READ_ADDRESSES[i], READ_VALUES[i]);
        u_ring.wait_quiet();
    endtask

    // Five reads back to back, with the core reset beside the pop of one answer. Where the words take the
    // core reset, the bits of cleared_mask are forced to 0 before the pop edge and rst_n falls just after
    // it, as if the reset reached those bits ahead of the flag and pointers.
    task automatic answer_round(input int pop_number, input logic [18:0] cleared_mask, input logic words_reset);
        int          ids [5];
        int          pops;
        int          waited;
        logic [1:0]  slot;
        logic        answered;
        logic        lost;
        logic [15:0] value;

        write_read_values();
        @(posedge ring_clk);
        foreach (ids[i]) ids[i] = u_ring.post(1'b0, READ_ADDRESSES[i], 16'($urandom));

        // Pop
        pops   = 0;
        waited = 0;
        while (pops < pop_number && waited < 200) begin
            @(negedge ring_clk);
            waited++;
            if (dut.u_ring_node.u_framer.answer_pop) pops++;
        end
        if (pops < pop_number) begin
            fail($sformatf("answer %0d was never popped", pop_number));
            return;
        end
        slot = dut.u_ring_node.u_answer_fifo.read_binary[1:0];
        if (words_reset) begin
            answer_forced = dut.u_ring_node.u_answer_fifo.storage[slot] & ~cleared_mask;
            $display("%0t answer slot %0d: %05h forced to %05h, rst_n falls %0.1f ns after the pop edge", $realtime, slot,
                     dut.u_ring_node.u_answer_fifo.storage[slot], answer_forced, SKEW_NS);
            force_answer_slot(slot);
            @(posedge ring_clk);
            #(SKEW_NS);
        end else begin
            $display("%0t answer slot %0d: rst_n falls %0.1f ns before the pop edge", $realtime, slot, SKEW_NS);
            #(RING_HALF_NS - SKEW_NS);
        end
        rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        if (words_reset) release_answer_slot(slot);
        release_core_reset();

        // Each read leaves unanswered or with the value of its own register
        foreach (ids[i]) begin
            u_ring.wait_request(ids[i], answered, value, lost);
            $display("read %0d of register %02h: %s", i, READ_ADDRESSES[i],
                     lost ? "lost" : answered ? $sformatf("answered %04h", value) : "unanswered");
            if (answered && value !== READ_VALUES[i % 4])
                fail($sformatf("read %0d of register %02h answered %04h, expected %04h", i, READ_ADDRESSES[i], value, READ_VALUES[i % 4]));
        end
    endtask

    task automatic test_answer_fifo();
        logic [3:0][18:0] words;
        logic             words_reset;
        logic [15:0]      value;
        watchdog_deadline = $realtime + 2.0e5;
        power_on();

        // Probe with an answer left in a slot over a core reset of the least length
        write_read_values();
        read_register(ADDRESS_FX, value);
        u_ring.wait_quiet();
        words = dut.u_ring_node.u_answer_fifo.storage;
        @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        rst_n = 1'b0;
        release_core_reset();
        words_reset = (dut.u_ring_node.u_answer_fifo.storage !== words);
        if (words_reset) $display("answer FIFO words take the core reset (%020h, then %020h)", words, dut.u_ring_node.u_answer_fifo.storage);
        else $display("answer FIFO words keep over the core reset (%020h)", words);

        // The low byte of the data, then the tag and the low nibble
        answer_round(1, 19'h000FF, words_reset);
        answer_round(2, 19'h7000F, words_reset);
    endtask

    // RAY RAM WRITE UNDER A CORE RESET
    logic [47:0] grid_words [GRID_ENTRIES];
    logic [1:0]  memory_enable_held;
    logic [1:0]  write_enable_held;

    function automatic logic [8:0] grid_address_of(input int index);
        return {4'(index / GRID_COLUMNS), 5'(index % GRID_COLUMNS)};
    endfunction

    // Rows alternate between the two RAMs, and each pair of rows fills 21 words of both
    function automatic logic [47:0] ram_word(input int index);
        int row;
        int address;
        row     = index / GRID_COLUMNS;
        address = (row / 2) * GRID_COLUMNS + index % GRID_COLUMNS;
        if (row % 2 == 0) return dut.g_ray_ram[0].u_ray_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        else return dut.g_ray_ram[1].u_ray_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    function automatic logic [47:0] random_entry();
        return {16'($urandom) | 16'h0101, 16'($urandom) | 16'h0101, 16'($urandom) | 16'h0101};
    endfunction

    // Packets go back to back, one idle apart, and every answer is checked once the last is in
    task automatic load_grid();
        int          ids [$];
        logic        answered;
        logic        lost;
        logic [15:0] value;
        ids.push_back(u_ring.post(1'b1, ADDRESS_GRID_ADDRESS, 16'h0000));
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            ids.push_back(u_ring.post(1'b1, ADDRESS_GRID_X, grid_words[i][15:0]));
            ids.push_back(u_ring.post(1'b1, ADDRESS_GRID_Y, grid_words[i][31:16]));
            ids.push_back(u_ring.post(1'b1, ADDRESS_GRID_Z, grid_words[i][47:32]));
        end
        foreach (ids[i]) begin
            u_ring.wait_request(ids[i], answered, value, lost);
            if (!answered) begin
                fail($sformatf("grid load: write %0d of %0d not answered", i, ids.size()));
                break;
            end
        end
    endtask

    // Entry i is read as x, y and z after a grid_address write of 0, and each z read moves on to the next entry
    task automatic read_grid(output logic [47:0] words [GRID_ENTRIES], output logic complete);
        int          ids [$];
        logic        answered;
        logic        lost;
        logic [15:0] value;
        complete = 1'b1;
        ids.push_back(u_ring.post(1'b1, ADDRESS_GRID_ADDRESS, 16'h0000));
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_X, 16'($urandom)));
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_Y, 16'($urandom)));
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_Z, 16'($urandom)));
        end
        foreach (ids[i]) begin
            u_ring.wait_request(ids[i], answered, value, lost);
            if (!answered) begin
                fail($sformatf("grid read-back: access %0d of %0d not answered", i, ids.size()));
                complete = 1'b0;
                return;
            end
            if (i > 0) words[(i - 1) / 3][16 * ((i - 1) % 3) +: 16] = value;
        end
    endtask

    task automatic test_ray_write();
        int          target;
        logic [47:0] entry;
        logic [47:0] expected;
        logic [47:0] found [GRID_ENTRIES];
        logic        complete;
        int          waited;
        watchdog_deadline = $realtime + 5.0e5;
        power_on();

        foreach (grid_words[i]) grid_words[i] = random_entry();
        load_grid();
        foreach (grid_words[i]) begin
            if (ram_word(i) !== grid_words[i]) begin
                fail($sformatf("grid entry %0d holds %012h after the load, loaded %012h", i, ram_word(i), grid_words[i]));
                return;
            end
        end

        // Entries 0 and 21 sit at address 0 of the two RAMs and are left out as targets
        target = GRID_COLUMNS + 1 + $urandom_range(GRID_ENTRIES - GRID_COLUMNS - 2);
        do entry = random_entry(); while (entry == grid_words[target]);
        write_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of(target)});
        write_register(ADDRESS_GRID_X, entry[15:0]);
        write_register(ADDRESS_GRID_Y, entry[31:16]);
        u_ring.wait_quiet();
        @(posedge ring_clk);
        void'(u_ring.post(1'b1, ADDRESS_GRID_Z, entry[47:32]));

        // The cycle in which the write stands at the RAM's inputs
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!(|(dut.u_point_path.u_ray_interpolator.mem_enable_q & dut.u_point_path.u_ray_interpolator.write_enable_q))
                   && waited < 200);
        memory_enable_held = dut.u_point_path.u_ray_interpolator.mem_enable_q;
        write_enable_held  = dut.u_point_path.u_ray_interpolator.write_enable_q;
        if (!(|(memory_enable_held & write_enable_held))) begin
            fail("the grid_z write never reached the ray RAMs");
            return;
        end
        $display("%0t entry %0d (%012h to %012h): enables %b/%b, address %02h/%02h, rst_n falls %0.1f ns before the RAM edge",
                 $realtime, target, grid_words[target], entry, memory_enable_held, write_enable_held,
                 dut.u_point_path.u_ray_interpolator.address_q[1], dut.u_point_path.u_ray_interpolator.address_q[0], SKEW_NS);

        // The enables hold over the RAM edge, so that they see the reset after the address and data registers
        force dut.u_point_path.u_ray_interpolator.mem_enable_q   = memory_enable_held;
        force dut.u_point_path.u_ray_interpolator.write_enable_q = write_enable_held;
        #(period_ns / 2.0 - SKEW_NS);
        rst_n = 1'b0;
        @(posedge clk);
        #(SKEW_NS);
        force dut.u_point_path.u_ray_interpolator.mem_enable_q   = 2'b00;
        force dut.u_point_path.u_ray_interpolator.write_enable_q = 2'b00;
        @(posedge clk);
        release dut.u_point_path.u_ray_interpolator.mem_enable_q;
        release dut.u_point_path.u_ray_interpolator.write_enable_q;
        release_core_reset();

        // RAM models
        foreach (grid_words[i]) begin
            if (i == target) begin
                if (ram_word(i) !== grid_words[i] && ram_word(i) !== entry)
                    fail($sformatf("RAM: written entry %0d holds %012h, neither %012h nor %012h", i, ram_word(i), grid_words[i], entry));
            end else if (ram_word(i) !== grid_words[i]) begin
                fail($sformatf("RAM: entry %0d holds %012h, loaded %012h", i, ram_word(i), grid_words[i]));
            end
        end

        // Over the ring
        read_grid(found, complete);
        if (!complete) return;
        foreach (grid_words[i]) begin
            expected = (i == target && found[i] === entry) ? entry : grid_words[i];
            if (found[i] !== expected)
                fail($sformatf("ring: grid entry %0d reads %012h, loaded %012h", i, found[i], grid_words[i]));
        end
        $display("entry %0d reads %012h after the reset", target, found[target]);
    endtask

    // MAIN
    initial begin
        clk               = 1'b0;
        ring_clk          = 1'b0;
        rst_n             = 1'b1;
        ring_rst_n        = 1'b1;
        depth_data        = '0;
        depth_valid       = 1'b0;
        depth_sof         = 1'b0;
        depth_eol         = 1'b0;
        point_ready       = 1'b1;
        rect_ready        = 1'b1;
        scan_en           = 1'b0;
        scan_mode         = 1'b0;
        scan_in           = '0;
        mbist_en          = 1'b0;
        error_count       = 0;
        first_error       = "";
        finished          = 1'b0;
        watchdog_deadline = 1.0e6;

        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
        void'($urandom(seed));
        ring_phase_ns = 0.5 + $urandom_range(1900) / 100.0;
        $display("test %s seed %0d clk %0.2f ns ring_clk 20 ns from %0.2f ns", test_name, seed, period_ns, ring_phase_ns);

        // Clocks and watchdog
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_phase_ns);
                forever #(RING_HALF_NS) ring_clk = ~ring_clk;
            end
            forever begin
                #10000.0;
                if ($realtime > watchdog_deadline) begin
                    fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
                    finish_run();
                end
            end
        join_none

        // A falling edge on both resets, so that every flop starts from its reset value
        #0.1;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;

        case (test_name)
            "request_fifo": test_request_fifo();
            "answer_fifo":  test_answer_fifo();
            "ray_write":    test_ray_write();
            default:        fail($sformatf("unknown test '%s'", test_name));
        endcase

        u_ring.wait_quiet();
        $display("test %s: %0d ring words checked, %0d answered", test_name, u_ring.words_checked, u_ring.answered_count);
        finish_run();
    end

endmodule
