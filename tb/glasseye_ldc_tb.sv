// Self-checking top-level testbench of glasseye_ldc.
`timescale 1ns / 1ps

module glasseye_ldc_tb;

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
    localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h10;
    localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h11;

    localparam logic [15:0] BLOCK_ID = 16'h4C44;

    // SIZES AND LIMITS
    localparam int  GRID_ENTRIES      = 336;
    localparam int  GRID_COLUMNS      = 21;
    localparam int  CASE_WORDS        = 1 << 18;
    localparam int  LINE_PIXELS       = 320;
    localparam int  SWEEP_CYCLES      = 240;
    localparam int  BIST_CYCLES       = 20480;
    localparam int  BIST_MARGIN       = 1500;
    localparam int  HALT_EDGES        = 5;       // mbist_en synchronizer, halt register and output register
    localparam int  LATENCY_LIMIT     = 7;
    localparam int  RECIP_WIDTH       = 20;
    localparam int  THROUGHPUT_PIXELS = 32000;   // first 100 lines
    localparam int  QUIET_CYCLES      = 6000;
    localparam int  ERROR_LIMIT       = 10;
    localparam real RING_HALF_NS      = 10.0;

    localparam logic [31:0] STIMULUS_EMPTY = 32'hDEAD_BEEF;
    localparam logic [51:0] POINT_EMPTY    = 52'hD_EAD0_DEAD_BEEF;
    localparam logic [19:0] RECT_EMPTY     = 20'hDEAD0;
    localparam logic [47:0] GRID_EMPTY     = 48'hDEAD_0000_BEEF;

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
    string   cases_dir;
    string   case_override;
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

    // CASE DATA
    logic [31:0] stimulus        [CASE_WORDS];
    logic [51:0] expected_points [CASE_WORDS];
    logic [19:0] expected_rect   [CASE_WORDS];
    logic [47:0] grid_words      [GRID_ENTRIES];
    logic [47:0] grid2_words     [GRID_ENTRIES];
    logic [15:0] final_words     [2];
    int          points_total;
    int          rect_total;

    // CHECKER STATE
    int          cycle;
    logic        check_points;
    logic        check_rect;
    logic        outputs_silent;
    int          point_index;
    int          rect_index;
    int          points_taken;
    int          rect_taken;
    int          accepted_words;
    int          accepted_lines;
    logic        measure;
    int          accept_cycles [$];
    int          first_accept_cycle;
    int          throughput_cycle;
    int          stall_edges;
    int          max_latency;
    int          release_edges;
    logic        bist_seen;
    int          bist_edges;
    logic        point_hold;
    logic [49:0] point_held;
    logic        rect_hold;
    logic [17:0] rect_held;
    logic        rect_in_row;
    int          backlog_from;              // rectified pixels from here on are all released
    int          backlog_to;

    // SOURCE AND SINK SETTINGS
    int          gap_percent;
    int          gap_max;
    int          point_ready_percent;
    int          rect_ready_percent;
    int          point_stall;
    int          rect_stall;
    int          eol_rect_stall;
    logic        abort_stimulus;
    logic        stimulus_running;

    // REGISTER MODEL
    logic [15:0] register_model [256];

    // CLOCK-DOMAIN CHECKS
    logic [51:0] expected_point_line;
    logic [19:0] expected_rect_line;
    int          latency;

    always @(posedge clk) begin

        // Core reset and the window sweep. A reset held from time 0 has no falling edge, so outputs are
        // judged from the third edge on.
        if (!rst_n) begin
            if (cycle >= 2 && (depth_ready !== 1'b0 || point_valid !== 1'b0 || rect_valid !== 1'b0))
                fail($sformatf("outputs during core reset: depth_ready %b point_valid %b rect_valid %b", depth_ready, point_valid, rect_valid));
            release_edges = 0;
        end else begin
            if (release_edges < SWEEP_CYCLES && depth_ready === 1'b1)
                fail($sformatf("depth_ready high %0d edges after core reset, before the window sweep can end", release_edges));
            if (release_edges < SWEEP_CYCLES) release_edges++;
        end

        // Traffic halt under BIST
        if (!rst_n && !mbist_en) bist_seen = 1'b0;
        if (mbist_en && !bist_seen) begin
            bist_seen  = 1'b1;
            bist_edges = 0;
        end
        if (bist_seen) begin
            if (bist_edges >= HALT_EDGES && (depth_ready !== 1'b0 || point_valid !== 1'b0 || rect_valid !== 1'b0))
                fail($sformatf("traffic not halted %0d edges after mbist_en rose: depth_ready %b point_valid %b rect_valid %b",
                               bist_edges, depth_ready, point_valid, rect_valid));
            bist_edges++;
        end

        // Valid and ready rules
        if (rst_n && !bist_seen) begin
            if (point_hold && (point_valid !== 1'b1 || {point_eol, point_sof, point_data} !== point_held))
                fail("point withdrawn or changed before it was taken");
            if (rect_hold && (rect_valid !== 1'b1 || {rect_eol, rect_sof, rect_data} !== rect_held))
                fail("rectified pixel withdrawn or changed before it was taken");
        end
        point_hold = rst_n && point_valid === 1'b1 && !point_ready;
        point_held = {point_eol, point_sof, point_data};
        rect_hold  = rst_n && rect_valid === 1'b1 && !rect_ready;
        rect_held  = {rect_eol, rect_sof, rect_data};

        // Accepted words
        if (depth_valid && depth_ready === 1'b1) begin
            accepted_words++;
            if (depth_eol) accepted_lines++;
            if (depth_eol && eol_rect_stall > 0) rect_stall = eol_rect_stall;
            if (measure) begin
                accept_cycles.push_back(cycle);
                if (accepted_words == 1) first_accept_cycle = cycle;
                if (accepted_words == THROUGHPUT_PIXELS) throughput_cycle = cycle;
            end
        end
        if (measure && accepted_words > 0 && depth_valid && depth_ready !== 1'b1) stall_edges++;

        // Points
        if (outputs_silent && point_valid !== 1'b0) fail("point_valid high while no point may be in flight");
        if (point_valid === 1'b1 && point_ready) begin
            points_taken++;
            if (check_points) begin
                expected_point_line = expected_points[point_index];
                if (expected_point_line[51] === 1'b1 || expected_point_line === POINT_EMPTY) begin
                    fail($sformatf("point %0d beyond the %0d expected: sof %b eol %b data %012h",
                                   point_index, points_total, point_sof, point_eol, point_data));
                end else begin
                    if ({point_eol, point_sof, point_data} !== expected_point_line[49:0])
                        fail($sformatf("point %0d: got sof %b eol %b data %012h, expected sof %b eol %b data %012h",
                                       point_index, point_sof, point_eol, point_data,
                                       expected_point_line[48], expected_point_line[49], expected_point_line[47:0]));
                    point_index++;
                end
            end
            if (measure) begin
                if (accept_cycles.size() == 0) begin
                    fail("point taken with no accepted word behind it");
                end else begin
                    latency = cycle - accept_cycles.pop_front();
                    if (latency > max_latency) max_latency = latency;
                end
            end
        end

        // Rectified output rate. Once a row has started, the drain owes one pixel on every edge where
        // rect_ready is high, and between rows too where the bench knows that the next row is released.
        if (rst_n && !bist_seen && rect_ready === 1'b1 && rect_valid !== 1'b1) begin
            if (rect_in_row)
                fail($sformatf("gap in a rectified row after pixel %0d with rect_ready high", rect_taken - 1));
            else if (check_rect && rect_index > backlog_from && rect_index < backlog_to)
                fail($sformatf("gap before rectified row %0d, which was already released", rect_index / LINE_PIXELS));
        end
        if (!rst_n || bist_seen) rect_in_row = 1'b0;
        else if (rect_valid === 1'b1 && rect_ready) rect_in_row = !rect_eol;

        // Rectified pixels
        if (outputs_silent && rect_valid !== 1'b0) fail("rect_valid high while no rectified pixel may be in flight");
        if (rect_valid === 1'b1 && rect_ready) begin
            rect_taken++;
            if (check_rect) begin
                expected_rect_line = expected_rect[rect_index];
                if (expected_rect_line[19] === 1'b1 || expected_rect_line === RECT_EMPTY) begin
                    fail($sformatf("rectified pixel %0d beyond the %0d expected: sof %b eol %b data %04h",
                                   rect_index, rect_total, rect_sof, rect_eol, rect_data));
                end else begin
                    if ({rect_eol, rect_sof, rect_data} !== expected_rect_line[17:0])
                        fail($sformatf("rectified pixel %0d (row %0d column %0d): got sof %b eol %b data %04h, expected sof %b eol %b data %04h",
                                       rect_index, rect_index / LINE_PIXELS, rect_index % LINE_PIXELS,
                                       rect_sof, rect_eol, rect_data,
                                       expected_rect_line[16], expected_rect_line[17], expected_rect_line[15:0]));
                    rect_index++;
                end
            end
        end

        cycle++;
    end

    // Inputs change on the falling edge. Verilator lets the design see a write that a bench process makes
    // on the rising edge at that same edge, which the standard scheduling does not.
    // Stalls are drawn as long runs now and then, so the window fills and line starts wait.
    always @(negedge clk) begin
        if (point_stall > 0) begin
            point_stall--;
            point_ready = 1'b0;
        end else if (point_ready_percent < 100 && $urandom_range(999) < 3) begin
            point_stall = $urandom_range(200, 10);
            point_ready = 1'b0;
        end else begin
            point_ready = point_ready_percent >= 100 || $urandom_range(99) < point_ready_percent;
        end
        if (rect_stall > 0) begin
            rect_stall--;
            rect_ready = 1'b0;
        end else if (rect_ready_percent < 100 && $urandom_range(999) < 3) begin
            rect_stall = $urandom_range(400, 20);
            rect_ready = 1'b0;
        end else begin
            rect_ready = rect_ready_percent >= 100 || $urandom_range(99) < rect_ready_percent;
        end
    end

    // MODEL UPDATES
    function automatic void reset_model();
        for (int i = 0; i < 256; i++) register_model[i] = 16'h0000;
        register_model[ADDRESS_BLOCK_ID]       = BLOCK_ID;
        register_model[ADDRESS_DISPLACEMENT]   = 16'h0004;
        register_model[ADDRESS_FILL_THRESHOLD] = 16'h0020;
        register_model[ADDRESS_FX]             = 16'h7D00;
        register_model[ADDRESS_FY]             = 16'h7D00;
        register_model[ADDRESS_CX]             = 16'h5000;
        register_model[ADDRESS_CY]             = 16'h3C00;
    endfunction

    function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data, input logic [15:0] old);
        case (address)
            ADDRESS_DISPLACEMENT:   return (data[2:0] > 3'd4) ? 16'h0004 : {13'd0, data[2:0]};
            ADDRESS_FILL_THRESHOLD: return {1'b0, data[14:0]};
            ADDRESS_FX,
            ADDRESS_FY,
            ADDRESS_CX,
            ADDRESS_CY,
            ADDRESS_GRID_X,
            ADDRESS_GRID_Y,
            ADDRESS_GRID_Z:         return data;
            ADDRESS_GRID_ADDRESS:   return {7'd0, data[8:0]};
            ADDRESS_STATUS:         return old & ~data;
            ADDRESS_DROP_COUNT:     return 16'h0000;
            ADDRESS_BIST_CONTROL:   return {12'd0, data[3:0]};
            default:                return old;
        endcase
    endfunction

    function automatic void model_write(input logic [7:0] address, input logic [15:0] data);
        register_model[address] = written_value(address, data, register_model[address]);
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
        else model_write(address, data);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] value);
        logic answered;
        ring_access(1'b0, address, 16'($urandom), answered, value);
        if (!answered) fail($sformatf("read of register %02h not answered", address));
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        read_register(address, value);
        if (value !== expected) fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    endtask

    task automatic expect_model(input logic [7:0] address, input string what);
        expect_register(address, register_model[address], what);
    endtask

    // Packets are posted back to back, one idle apart, and only the last answer is awaited.
    task automatic load_grid(input logic second);
        int          first_id;
        int          last_id;
        logic [47:0] entry;
        logic        answered;
        logic        lost;
        logic [15:0] read_data;
        first_id = u_ring.post(1'b1, ADDRESS_GRID_ADDRESS, 16'h0000);
        last_id  = first_id;
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            entry = second ? grid2_words[i] : grid_words[i];
            void'(u_ring.post(1'b1, ADDRESS_GRID_X, entry[15:0]));
            void'(u_ring.post(1'b1, ADDRESS_GRID_Y, entry[31:16]));
            last_id = u_ring.post(1'b1, ADDRESS_GRID_Z, entry[47:32]);
        end
        u_ring.wait_request(last_id, answered, read_data, lost);
        for (int id = first_id; id <= last_id; id++) begin
            if (!u_ring.request_answered_of(id)) begin
                fail($sformatf("grid load: write %0d of %0d not answered", id - first_id, last_id - first_id + 1));
                break;
            end
        end
        register_model[ADDRESS_GRID_ADDRESS] = 16'h0000;
    endtask

    // CASE FILES
    task automatic read_case(input string name);
        string directory;
        logic  has_reload;
        directory = {cases_dir, "/", name};
        for (int i = 0; i < CASE_WORDS; i++) begin
            stimulus[i]        = STIMULUS_EMPTY;
            expected_points[i] = POINT_EMPTY;
            expected_rect[i]   = RECT_EMPTY;
        end
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            grid_words[i]  = GRID_EMPTY;
            grid2_words[i] = GRID_EMPTY;
        end
        final_words[0] = 16'hDEAD;
        final_words[1] = 16'hBEEF;

        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/points.hex"}, expected_points);
        $readmemh({directory, "/rect.hex"}, expected_rect);
        $readmemh({directory, "/grid.hex"}, grid_words);
        $readmemh({directory, "/final.hex"}, final_words);

        has_reload = 1'b0;
        for (int i = 0; i < CASE_WORDS; i++) begin
            if (stimulus[i] === STIMULUS_EMPTY || $isunknown(stimulus[i])) begin
                fail($sformatf("case %s: stimulus.hex missing, unreadable or without an end line", name));
                break;
            end
            if (stimulus[i][31:28] == 4'h3) has_reload = 1'b1;
            if (stimulus[i][31:28] == 4'hF) break;
        end
        if (has_reload) $readmemh({directory, "/grid2.hex"}, grid2_words);

        points_total = -1;
        for (int i = 0; i < CASE_WORDS; i++) begin
            if (expected_points[i] === POINT_EMPTY || $isunknown(expected_points[i])) break;
            if (expected_points[i][51]) begin
                points_total = i;
                break;
            end
        end
        rect_total = -1;
        for (int i = 0; i < CASE_WORDS; i++) begin
            if (expected_rect[i] === RECT_EMPTY || $isunknown(expected_rect[i])) break;
            if (expected_rect[i][19]) begin
                rect_total = i;
                break;
            end
        end
        if (points_total < 0) fail($sformatf("case %s: points.hex missing, unreadable or without an end line", name));
        if (rect_total < 0) fail($sformatf("case %s: rect.hex missing, unreadable or without an end line", name));
        if (grid_words[0] === GRID_EMPTY || grid_words[GRID_ENTRIES - 1] === GRID_EMPTY)
            fail($sformatf("case %s: grid.hex missing or short", name));
        if (has_reload && (grid2_words[0] === GRID_EMPTY || grid2_words[GRID_ENTRIES - 1] === GRID_EMPTY))
            fail($sformatf("case %s: grid2.hex missing or short", name));
        if (final_words[0] === 16'hDEAD && final_words[1] === 16'hBEEF)
            fail($sformatf("case %s: final.hex missing", name));
        $display("case %s: %0d points, %0d rectified pixels%s", name, points_total, rect_total, has_reload ? ", grid reload" : "");
    endtask

    // STIMULUS
    task automatic start_checking();
        point_index    = 0;
        rect_index     = 0;
        accepted_words = 0;
        accepted_lines = 0;
        check_points   = 1'b1;
        check_rect     = 1'b1;
        outputs_silent = 1'b0;
        abort_stimulus = 1'b0;
    endtask

    task automatic stop_checking();
        check_points = 1'b0;
        check_rect   = 1'b0;
    endtask

    // Words are offered in order and never withdrawn. Kinds 1 to 3 wait until the word before them is taken.
    task automatic drive_stimulus(input int line_limit);
        int          index;
        int          lines;
        logic [31:0] command;
        logic        accepted;
        logic        answered;
        logic [15:0] read_data;
        index = 0;
        lines = 0;
        stimulus_running = 1'b1;
        @(negedge clk);
        while (!abort_stimulus) begin
            command = stimulus[index];
            if (command[31:28] == 4'h0) begin
                if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                    depth_valid = 1'b0;
                    repeat ($urandom_range(gap_max, 1)) @(negedge clk);
                end
                depth_data  = command[15:0];
                depth_sof   = command[16];
                depth_eol   = command[17];
                depth_valid = 1'b1;
                do @(posedge clk); while (depth_ready !== 1'b1 && !abort_stimulus);
                accepted = depth_ready === 1'b1;
                @(negedge clk);
                if (!accepted) break;
                index++;
                if (command[17]) lines++;
                if (line_limit > 0 && lines >= line_limit) break;
            end else begin
                depth_valid = 1'b0;
                if (command[31:28] == 4'hF) break;
                case (command[31:28])
                    4'h1: begin
                        ring_access(1'b1, command[23:16], command[15:0], answered, read_data);
                        if (!answered) fail($sformatf("stimulus line %0d: register write not answered", index));
                        else model_write(command[23:16], command[15:0]);
                        @(negedge clk);
                    end
                    4'h2: repeat (command[15:0]) @(negedge clk);
                    4'h3: begin
                        load_grid(1'b1);
                        @(negedge clk);
                    end
                    default: begin
                        fail($sformatf("stimulus line %0d: unknown kind in %08h", index, command));
                        break;
                    end
                endcase
                index++;
            end
        end
        depth_valid      = 1'b0;
        stimulus_running = 1'b0;
    endtask

    task automatic wait_outputs(input int points_wanted, input int rect_wanted);
        int last_points;
        int last_rect;
        int quiet;
        last_points = point_index;
        last_rect   = rect_index;
        quiet       = 0;
        while (point_index < points_wanted || rect_index < rect_wanted) begin
            @(posedge clk);
            if (point_index != last_points || rect_index != last_rect) begin
                last_points = point_index;
                last_rect   = rect_index;
                quiet       = 0;
            end else if (++quiet > QUIET_CYCLES) begin
                fail($sformatf("outputs stopped at %0d of %0d points and %0d of %0d rectified pixels",
                               point_index, points_wanted, rect_index, rect_wanted));
                return;
            end
        end

        // Anything that comes after the last expected word is flagged by the checkers
        repeat (600) @(posedge clk);
    endtask

    task automatic check_final(input string name);
        expect_register(ADDRESS_STATUS, final_words[0], {name, " status"});
        expect_register(ADDRESS_DROP_COUNT, final_words[1], {name, " drop_count"});
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
            fail($sformatf("%s: mbist_done %b mbist_fail %b outside BIST", name, mbist_done, mbist_fail));
    endtask

    task automatic run_case(input string name, input logic load_grid_first);
        read_case(name);
        if (error_count > 0) return;
        if (load_grid_first) load_grid(1'b0);
        start_checking();
        drive_stimulus(0);
        wait_outputs(points_total, rect_total);
        check_final(name);
        stop_checking();
    endtask

    task automatic wait_points(input int count);
        while (point_index < count) @(posedge clk);
    endtask

    // RESETS
    task automatic power_on();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b1;
        @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1'b1;
        reset_model();
        repeat (6) @(posedge ring_clk);
    endtask

    task automatic core_reset(input int cycles);
        @(posedge clk);
        #(period_ns / 3.0);
        rst_n          = 1'b0;
        abort_stimulus = 1'b1;
        depth_valid    = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1'b1;
        reset_model();

        // The ring side may pass packets unanswered for three ring cycles after the release
        repeat (4) @(posedge ring_clk);
    endtask

    // TESTS
    task automatic test_workload();
        real pixels_per_cycle;
        watchdog_deadline = 3.0e6;
        power_on();
        measure = 1'b1;
        run_case("workload", 1'b1);
        measure = 1'b0;
        if (accepted_words < THROUGHPUT_PIXELS) begin
            fail($sformatf("workload offered only %0d pixels", accepted_words));
            return;
        end
        pixels_per_cycle = real'(THROUGHPUT_PIXELS) / real'(throughput_cycle - first_accept_cycle + 1);
        $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
        $display("FIGURE point_latency_cycles %0d", max_latency);
        if (pixels_per_cycle < 1.0) fail($sformatf("pixels_per_cycle %0.4f below 1.0", pixels_per_cycle));
        if (max_latency > LATENCY_LIMIT) fail($sformatf("point latency %0d cycles above %0d", max_latency, LATENCY_LIMIT));
        if (stall_edges > 0) fail($sformatf("depth input stalled on %0d edges of the sustained workload", stall_edges));
    endtask

    task automatic test_backpressure();
        watchdog_deadline   = 6.0e6;
        gap_percent         = 5 + $urandom_range(20);
        gap_max             = 1 + $urandom_range(12);
        point_ready_percent = 40 + $urandom_range(50);
        rect_ready_percent  = 50 + $urandom_range(45);
        $display("backpressure: gaps %0d%% up to %0d cycles, point_ready %0d%%, rect_ready %0d%%",
                 gap_percent, gap_max, point_ready_percent, rect_ready_percent);
        power_on();
        u_ring.background_percent = 5;
        run_case(case_override != "" ? case_override : "workload", 1'b1);
    endtask

    // One reset with reads in flight in both crossings, other nodes' packets and own writes while it is held,
    // and writes around its release. Command j is captured at base + 20 + 60 j ns.
    task automatic core_reset_probe(input int shift);
        realtime     base;
        realtime     release_offset;
        int          reads [4];
        logic [7:0]  read_address [4];
        logic [15:0] read_before [4];
        int          writes [5];
        logic [7:0]  write_address [5];
        logic [15:0] write_data [5];
        logic [15:0] reset_value [5];
        logic        answered;
        logic        lost;
        logic [15:0] value;
        read_address  = '{ADDRESS_BLOCK_ID, ADDRESS_FX, ADDRESS_BLOCK_ID, ADDRESS_FY};
        write_address = '{ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_FILL_THRESHOLD, ADDRESS_CX, ADDRESS_CY};
        write_data    = '{16'h1111, 16'h2222, 16'h0123, 16'h1234, 16'h2345};
        for (int i = 0; i < 4; i++) read_before[i] = register_model[read_address[i]];
        reset_model();
        for (int i = 0; i < 5; i++) reset_value[i] = register_model[write_address[i]];
        release_offset = 3.0 + $urandom_range(14);
        u_ring.wait_quiet();
        @(posedge ring_clk);
        base = $realtime;

        for (int i = 0; i < 4; i++) reads[i] = u_ring.post(1'b0, read_address[i], 16'($urandom));
        u_ring.post_random_other();
        writes[0] = u_ring.post(1'b1, write_address[0], write_data[0]);
        u_ring.post_random_other();
        writes[1] = u_ring.post(1'b1, write_address[1], write_data[1]);
        writes[2] = u_ring.post(1'b1, write_address[2], write_data[2]);
        writes[3] = u_ring.post(1'b1, write_address[3], write_data[3]);
        writes[4] = u_ring.post(1'b1, write_address[4], write_data[4]);
        u_ring.post_random_other();
        u_ring.post_random_other();

        #(base + 250.0 - $realtime);
        rst_n          = 1'b0;
        abort_stimulus = 1'b1;
        depth_valid    = 1'b0;
        stop_checking();
        outputs_silent = 1'b1;

        // Write 2 is captured shift ring cycles plus release_offset after the release
        #(base + 500.0 - 20.0 * shift - release_offset - $realtime);
        rst_n = 1'b1;
        $display("core reset released %0.1f ns before the capture of write 2", 20.0 * shift + release_offset);

        for (int i = 0; i < 4; i++) begin
            u_ring.wait_request(reads[i], answered, value, lost);
            if (answered && value !== read_before[i])
                fail($sformatf("read %0d of register %02h in flight at the reset answered with %04h, expected %04h",
                               i, read_address[i], value, read_before[i]));
        end
        for (int i = 0; i < 5; i++) begin
            u_ring.wait_request(writes[i], answered, value, lost);
            $display("write %0d to register %02h %s", i, write_address[i], answered ? "answered" : "not answered");
            read_register(write_address[i], value);
            if (value !== (answered ? write_data[i] : reset_value[i]))
                fail($sformatf("%s write of %04h to register %02h around the core reset, register reads %04h",
                               answered ? "answered" : "unanswered", write_data[i], write_address[i], value));
            if (answered) model_write(write_address[i], write_data[i]);
        end
    endtask

    task automatic test_core_reset();
        watchdog_deadline = 3.0e6;
        power_on();
        read_case("workload");
        if (error_count > 0) return;
        load_grid(1'b0);
        start_checking();
        fork
            drive_stimulus(0);
        join_none
        wait_points(12 * LINE_PIXELS);

        // The first reset lands in mid-traffic, the next two move the release by a ring cycle each
        for (int shift = 0; shift < 3; shift++) begin
            core_reset_probe(shift);
            wait (!stimulus_running);
        end

        // Everything else back at its reset value
        expect_model(ADDRESS_BLOCK_ID, "after core reset");
        expect_model(ADDRESS_FX, "after core reset");
        expect_model(ADDRESS_FY, "after core reset");
        expect_model(ADDRESS_DISPLACEMENT, "after core reset");
        expect_model(ADDRESS_STATUS, "after core reset");
        expect_model(ADDRESS_DROP_COUNT, "after core reset");
        expect_model(ADDRESS_BIST_CONTROL, "after core reset");
        expect_model(ADDRESS_GRID_ADDRESS, "after core reset");
        write_register(ADDRESS_GRID_X, 16'h0000);
        write_register(ADDRESS_GRID_Y, 16'h0000);
        write_register(ADDRESS_FILL_THRESHOLD, 16'h0020);
        write_register(ADDRESS_CX, 16'h5000);
        write_register(ADDRESS_CY, 16'h3C00);
        expect_model(ADDRESS_FILL_THRESHOLD, "restored");
        expect_model(ADDRESS_CX, "restored");
        expect_model(ADDRESS_CY, "restored");
        outputs_silent = 1'b0;

        // The grid RAMs keep their contents over a core reset
        run_case("reset_frame", 1'b0);
    endtask

    task automatic test_ring_reset();
        realtime     base;
        realtime     assert_offset;
        realtime     release_offset;
        int          probe;
        logic        answered;
        logic        lost;
        logic [15:0] value;
        watchdog_deadline = 3.0e6;
        power_on();
        read_case("reset_frame");
        if (error_count > 0) return;
        load_grid(1'b0);
        start_checking();
        fork
            begin
                drive_stimulus(0);
                wait_outputs(points_total, rect_total);
                check_final("reset_frame");
                stop_checking();
            end
            begin
                wait_points(10 * LINE_PIXELS);
                write_register(ADDRESS_GRID_X, 16'hBEEF);
                write_register(ADDRESS_GRID_Y, 16'h1357);
                u_ring.wait_quiet();
                assert_offset  = 3.0 + $urandom_range(14);
                release_offset = -7.0 + $urandom_range(14);
                @(posedge ring_clk);
                base = $realtime;

                // Back to back, with the reset between the command and data of the own write (packet 6)
                u_ring.post_random_other();
                void'(u_ring.post(1'b0, ADDRESS_FX, 16'($urandom)));
                u_ring.post_random_other();
                void'(u_ring.post(1'b0, ADDRESS_BLOCK_ID, 16'($urandom)));
                u_ring.post_random_other();
                void'(u_ring.post(1'b0, ADDRESS_CY, 16'($urandom)));
                void'(u_ring.post(1'b1, ADDRESS_GRID_Y, 16'h7777));
                u_ring.post_random_other();
                u_ring.post_random_other();
                u_ring.post_random_other();

                #(base + 380.0 + assert_offset - $realtime);
                ring_rst_n = 1'b0;
                #(base + 590.0 + release_offset - $realtime);
                ring_rst_n = 1'b1;

                // Idle on the first three edges after the release, then a read captured on the fourth
                #(base + 640.0 - $realtime);
                probe = u_ring.post(1'b0, ADDRESS_FX, 16'($urandom));
                u_ring.wait_request(probe, answered, value, lost);
                if (!answered) fail("first read after the ring reset not answered");
                else if (value !== register_model[ADDRESS_FX])
                    fail($sformatf("first read after the ring reset gave fx %04h, expected %04h", value, register_model[ADDRESS_FX]));
                expect_register(ADDRESS_GRID_X, 16'hBEEF, "grid_x over the ring reset");
                expect_register(ADDRESS_GRID_Y, 16'h1357, "grid_y after a write cut by the ring reset");
                expect_model(ADDRESS_BLOCK_ID, "after ring reset");
                expect_model(ADDRESS_DISPLACEMENT, "after ring reset");
                expect_model(ADDRESS_FILL_THRESHOLD, "after ring reset");
                expect_model(ADDRESS_FX, "after ring reset");
                expect_model(ADDRESS_FY, "after ring reset");
                expect_model(ADDRESS_CX, "after ring reset");
                expect_model(ADDRESS_CY, "after ring reset");

                // The request FIFO's core-side pointer stands elsewhere at each of these resets
                for (int round = 0; round < 4; round++) ring_reset_round(round);
            end
        join
    endtask

    // A ring reset with reads of block_id still queued, then a grid_z read. That read must be carried
    // out exactly once, so the grid address has moved on by one and grid_x holds the next entry.
    task automatic ring_reset_round(input int round);
        int          entry;
        int          probe;
        logic        answered;
        logic        lost;
        logic [15:0] value;
        logic [47:0] next_entry;
        entry      = (97 * round + 40) % GRID_ENTRIES;
        next_entry = grid_words[(entry + 1) % GRID_ENTRIES];
        write_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of(entry)});
        u_ring.wait_quiet();

        @(posedge ring_clk);
        for (int i = 0; i <= round; i++) void'(u_ring.post(1'b0, ADDRESS_BLOCK_ID, 16'($urandom)));
        repeat (3 * round + 4 + $urandom_range(1)) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        #(RING_HALF_NS / 2.0);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);

        probe = u_ring.post(1'b0, ADDRESS_GRID_Z, 16'($urandom));
        u_ring.wait_request(probe, answered, value, lost);
        if (!answered) fail($sformatf("grid_z read after ring reset %0d not answered", round));
        else if (value !== grid_words[entry][47:32])
            fail($sformatf("grid_z read after ring reset %0d gave %04h, expected %04h", round, value, grid_words[entry][47:32]));
        expect_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of((entry + 1) % GRID_ENTRIES)},
                        $sformatf("grid_address after the grid_z read that followed ring reset %0d", round));
        expect_register(ADDRESS_GRID_X, next_entry[15:0], $sformatf("grid_x after the grid_z read that followed ring reset %0d", round));
        register_model[ADDRESS_GRID_ADDRESS] = {7'd0, grid_address_of((entry + 1) % GRID_ENTRIES)};
    endtask

    function automatic logic [8:0] grid_address_of(input int index);
        return {4'(index / GRID_COLUMNS), 5'(index % GRID_COLUMNS)};
    endfunction

    task automatic test_registers();
        logic [7:0]  unlisted [8];
        logic [15:0] patterns [4];
        logic [7:0]  writable [9];
        logic [47:0] entry;
        logic [47:0] written [4];
        int          picks [4];
        int          ids [$];
        int          offered;
        logic [15:0] value;
        logic        answered;
        logic        lost;
        watchdog_deadline = 2.0e6;
        power_on();

        // Reset values and unlisted addresses
        unlisted = '{8'h07, 8'h0E, 8'h0F, 8'h12, 8'h1F, 8'h40, 8'h8C, 8'hFF};
        for (int address = 0; address <= 8'h11; address++) expect_model(8'(address), "reset value");
        foreach (unlisted[i]) expect_register(unlisted[i], 16'h0000, "unlisted address");

        // Read and write
        patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
        writable = '{ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX, ADDRESS_CY,
                     ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_BIST_CONTROL, ADDRESS_DISPLACEMENT};
        foreach (writable[i]) begin
            foreach (patterns[j]) begin
                write_register(writable[i], patterns[j]);
                expect_model(writable[i], "read after write");
            end
        end
        for (int data = 0; data < 8; data++) begin
            write_register(ADDRESS_DISPLACEMENT, 16'(data));
            expect_model(ADDRESS_DISPLACEMENT, "displacement write");
        end
        write_register(ADDRESS_BLOCK_ID, 16'h1234);
        expect_model(ADDRESS_BLOCK_ID, "block_id after a write");
        write_register(ADDRESS_BIST_STATUS, 16'hFFFF);
        expect_model(ADDRESS_BIST_STATUS, "bist_status after a write");
        foreach (unlisted[i]) begin
            write_register(unlisted[i], 16'hFFFF);
            expect_register(unlisted[i], 16'h0000, "unlisted address after a write");
        end
        reset_model();
        foreach (writable[i]) write_register(writable[i], register_model[writable[i]]);

        // Other nodes' packets and packets cut short
        for (int i = 0; i < 24; i++) begin
            u_ring.post_other(u_ring.other_node(), {2'b01, 6'd0, writable[i % 9]}, 16'($urandom));
            u_ring.post_cut(1'b1, writable[(i + 3) % 9]);
            u_ring.post_cut(1'b0, writable[(i + 5) % 9]);
        end
        u_ring.post_other(6'h0D, {2'b01, 6'd0, ADDRESS_FX}, 16'h0001);
        u_ring.post_other(6'h0B, {2'b01, 6'd0, ADDRESS_FY}, 16'h0002);
        u_ring.post_other(6'h2C, {2'b01, 6'd0, ADDRESS_CX}, 16'h0003);
        u_ring.post_other(6'h1C, {2'b11, 6'd0, ADDRESS_CY}, 16'h0004);
        u_ring.wait_quiet();
        foreach (writable[i]) expect_model(writable[i], "after other nodes' and cut packets");

        // Grid load and full readback through the moving address
        read_case("workload");
        if (error_count > 0) return;
        load_grid(1'b0);
        write_register(ADDRESS_GRID_ADDRESS, 16'h0000);
        ids.delete();
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_X, 16'($urandom)));
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_Y, 16'($urandom)));
            ids.push_back(u_ring.post(1'b0, ADDRESS_GRID_Z, 16'($urandom)));
        end
        foreach (ids[i]) begin
            u_ring.wait_request(ids[i], answered, value, lost);
            entry = grid_words[i / 3];
            if (!answered) begin
                fail($sformatf("grid readback %0d not answered", i));
                break;
            end
            if (value !== entry[16 * (i % 3) +: 16]) begin
                fail($sformatf("grid entry %0d component %0d reads %04h, expected %04h", i / 3, i % 3, value, entry[16 * (i % 3) +: 16]));
                break;
            end
        end
        expect_register(ADDRESS_GRID_ADDRESS, 16'h0000, "grid_address after reading all 336 entries");

        // Single entries, the address moving on from them, and the wrap after row 15 column 20
        picks = '{0, 20, 21 * 7 + 13, GRID_ENTRIES - 1};
        foreach (picks[i]) begin
            written[i] = {16'($urandom), 16'($urandom), 16'($urandom)};
            write_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of(picks[i])});
            write_register(ADDRESS_GRID_X, written[i][15:0]);
            write_register(ADDRESS_GRID_Y, written[i][31:16]);
            write_register(ADDRESS_GRID_Z, written[i][47:32]);
            expect_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of((picks[i] + 1) % GRID_ENTRIES)}, "grid_address after a grid_z write");
            expect_register(ADDRESS_GRID_X, written[i][15:0], "grid_x after a grid_z write");
            expect_register(ADDRESS_GRID_Y, written[i][31:16], "grid_y after a grid_z write");
        end
        foreach (picks[i]) begin
            write_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of(picks[i])});
            expect_register(ADDRESS_GRID_X, written[i][15:0], "grid_x readback");
            expect_register(ADDRESS_GRID_Y, written[i][31:16], "grid_y readback");
            expect_register(ADDRESS_GRID_Z, written[i][47:32], "grid_z readback");
            expect_register(ADDRESS_GRID_ADDRESS, {7'd0, grid_address_of((picks[i] + 1) % GRID_ENTRIES)}, "grid_address after a grid_z read");
            entry = (picks[i] + 1 == GRID_ENTRIES) ? written[0] : grid_words[picks[i] + 1];
            expect_register(ADDRESS_GRID_X, entry[15:0], "grid_x of the next entry after a grid_z read");
        end

        // Status events from a short hand-made stream of zero range
        build_status_stream(offered);
        start_checking();
        drive_stimulus(0);
        wait_outputs(points_total, rect_total);
        stop_checking();
        expect_register(ADDRESS_STATUS, 16'h0037, "status after the hand-made stream");
        expect_register(ADDRESS_DROP_COUNT, 16'(offered), "drop_count after the hand-made stream");

        // Write one to clear
        write_register(ADDRESS_STATUS, 16'h0001);
        expect_register(ADDRESS_STATUS, 16'h0036, "status after clearing bit 0");
        write_register(ADDRESS_STATUS, 16'h0000);
        expect_register(ADDRESS_STATUS, 16'h0036, "status after writing 0");
        write_register(ADDRESS_STATUS, 16'h0030);
        expect_register(ADDRESS_STATUS, 16'h0006, "status after clearing bits 4 and 5");
        write_register(ADDRESS_STATUS, 16'hFFFF);
        expect_register(ADDRESS_STATUS, 16'h0000, "status after clearing all");
        write_register(ADDRESS_DROP_COUNT, 16'h8000);
        expect_register(ADDRESS_DROP_COUNT, 16'h0000, "drop_count after a write");
    endtask

    // Three words before any sof, a one-pixel line, a line of 322 pixels, an early sof and three short lines,
    // all of range 0, so every point is 0 and every in-range point is dropped.
    task automatic build_status_stream(output int in_range);
        int lengths [5];
        in_range = 0;
        for (int i = 0; i < CASE_WORDS; i++) begin
            stimulus[i]        = STIMULUS_EMPTY;
            expected_points[i] = POINT_EMPTY;
            expected_rect[i]   = RECT_EMPTY;
        end
        for (int i = 0; i < 3; i++) stimulus[i] = 32'h0000_1234;
        lengths = '{1, 322, 2, 1, 3};
        points_total = 0;
        foreach (lengths[line]) begin
            for (int column = 0; column < lengths[line]; column++) begin
                logic sof;
                logic eol;
                sof = column == 0 && (line == 0 || line == 2);
                eol = column == lengths[line] - 1;
                stimulus[3 + points_total]      = {14'd0, eol, sof, 16'h0000};
                expected_points[points_total]   = {2'b00, eol, sof, 48'd0};
                if (column < LINE_PIXELS) in_range++;
                points_total++;
            end
        end
        stimulus[3 + points_total]    = 32'hF000_0000;
        expected_points[points_total] = 52'h8_0000_0000_0000;

        // The early sof releases rows 0 to Lmax + D = 5 of the first frame, all holes
        rect_total = 6 * LINE_PIXELS;
        for (int i = 0; i < rect_total; i++)
            expected_rect[i] = {2'b00, i % LINE_PIXELS == LINE_PIXELS - 1, i == 0, 16'h0000};
        expected_rect[rect_total] = 20'h80000;
    endtask

    // POINTS AND PROJECTION OF HAND-MADE STREAMS
    function automatic logic [15:0] converted(input logic [15:0] range_value, input logic [15:0] component);
        longint product;
        product = longint'(range_value) * longint'($signed(component));
        if (product >= 0) return 16'((product + 32768) >>> 16);
        return 16'(-((-product + 32768) >>> 16));
    endfunction

    function automatic int projected(input logic [15:0] focal, input logic [15:0] center, input int value, input int z);
        int     shift;
        longint normalized;
        longint scale;
        longint ratio;
        longint target;
        shift      = 0;
        normalized = z;
        while (normalized < (1 << 14)) begin
            normalized = normalized * 2;
            shift++;
        end
        scale = (longint'(1) << (RECIP_WIDTH + 14)) / normalized;
        shift = RECIP_WIDTH - 1 - shift;
        if (scale == (longint'(1) << RECIP_WIDTH)) begin
            scale = scale / 2;
            shift--;
        end
        ratio = (longint'(value) * scale) >>> shift;
        if (ratio > (1 << 17) - 1) ratio = (1 << 17) - 1;
        if (ratio < -(1 << 17)) ratio = -(1 << 17);
        target = (longint'(focal) * ratio + longint'(center) * (1 << 15) + (1 << 21)) >>> 22;
        if (target > 2047) target = 2047;
        if (target < -2048) target = -2048;
        return int'(target);
    endfunction

    // BANK PRESSURE STREAM
    // Every ray is (0, -1/16, 1), so ranges 20 to 38 give X = 0, Y = -1 and Z = 10 to 19. With fy = 256,
    // cx = 3 and cy = 30 these land on column 3 of ten rows from 4 to 17, all in word 1 of bank 1. Each
    // line takes the ranges whose rows it may splat, in turn, so that no two points of a group are in
    // flight together, and pixels come three at a time with two idle cycles between. The splat engine
    // then holds port A of bank 1 for three edges in every five.
    localparam int          PRESSURE_LINES  = 24;
    localparam int          PRESSURE_RANGES = 10;
    localparam logic [15:0] PRESSURE_FY     = 16'h8000;
    localparam logic [15:0] PRESSURE_CY     = 16'h0F00;
    localparam logic [15:0] PRESSURE_CX     = 16'h0180;
    localparam logic [47:0] PRESSURE_RAY    = 48'h7FFF_F800_0000;

    // A row that starts with its second word's bank held has no lookahead yet to read around it, so
    // rect_ready is held low for a while after every eol, and a row owes no pixels until it is under way.
    localparam int          ROW_STALL       = 40;

    logic [15:0] window_model [240][LINE_PIXELS];

    task automatic build_pressure_stream();
        int          displacement;
        int          command;
        int          pixel;
        int          dropped;
        int          released;
        int          last_row;
        int          lead_count;
        int          u;
        int          v [PRESSURE_RANGES];
        int          usable [$];
        logic        held [240];
        logic [15:0] range_value;
        logic [15:0] point_y [PRESSURE_RANGES];
        logic [15:0] point_z [PRESSURE_RANGES];
        logic [15:0] left;
        logic [15:0] center;
        logic [15:0] right;
        logic [15:0] data;
        for (int i = 0; i < CASE_WORDS; i++) begin
            stimulus[i]        = STIMULUS_EMPTY;
            expected_points[i] = POINT_EMPTY;
            expected_rect[i]   = RECT_EMPTY;
        end
        for (int i = 0; i < GRID_ENTRIES; i++) grid_words[i] = PRESSURE_RAY;
        for (int row = 0; row < 240; row++) begin
            held[row] = 1'b0;
            for (int column = 0; column < LINE_PIXELS; column++) window_model[row][column] = 16'h0000;
        end

        // Points and targets of the ranges
        displacement = int'(register_model[ADDRESS_DISPLACEMENT]);
        for (int i = 0; i < PRESSURE_RANGES; i++) begin
            range_value = 16'(20 + 2 * i);
            point_y[i]  = converted(range_value, PRESSURE_RAY[31:16]);
            point_z[i]  = converted(range_value, PRESSURE_RAY[47:32]);
            v[i]        = projected(PRESSURE_FY, PRESSURE_CY, int'($signed(point_y[i])), int'(point_z[i]));
            if (v[i] >= 0 && v[i] <= 239) held[v[i]] = 1'b1;
        end
        u = projected(register_model[ADDRESS_FX], PRESSURE_CX, 0, int'(point_z[0]));

        // Configuration
        command = 0;
        stimulus[command++] = {8'h10, ADDRESS_FY, PRESSURE_FY};
        stimulus[command++] = {8'h10, ADDRESS_CY, PRESSURE_CY};
        stimulus[command++] = {8'h10, ADDRESS_CX, PRESSURE_CX};

        // Lines 0 to 23, then the sof of a new frame that closes this one
        pixel      = 0;
        dropped    = 0;
        lead_count = 0;
        for (int line = 0; line <= PRESSURE_LINES; line++) begin
            usable.delete();
            for (int i = 0; i < PRESSURE_RANGES; i++)
                if (v[i] >= line - displacement && v[i] <= line + displacement) usable.push_back(i);
            if (usable.size() < 3) begin
                usable.delete();
                for (int i = 0; i < PRESSURE_RANGES; i++) usable.push_back(i);
            end
            if (line == PRESSURE_LINES) usable = '{PRESSURE_RANGES - 1};

            for (int column = 0; column < LINE_PIXELS; column++) begin
                int   choice;
                logic sof;
                logic eol;
                choice = usable[column % usable.size()];
                sof    = column == 0 && (line == 0 || line == PRESSURE_LINES);
                eol    = column == LINE_PIXELS - 1;
                stimulus[command++]    = {14'd0, eol, sof, 16'(20 + 2 * choice)};
                expected_points[pixel] = {2'b00, eol, sof, point_z[choice], point_y[choice], 16'h0000};
                pixel++;

                // The new frame's sof pixel lands far from line 0 and is dropped as well
                if (line == PRESSURE_LINES) begin
                    if (v[choice] > displacement) dropped++;
                    break;
                end

                if (v[choice] < line - displacement || v[choice] > line + displacement) dropped++;
                else if (!window_model[v[choice]][u][15] || window_model[v[choice]][u][14:0] > point_z[choice][14:0])
                    window_model[v[choice]][u] = {1'b1, point_z[choice][14:0]};
                if (column % 3 == 2 && !eol) stimulus[command++] = 32'h2000_0002;
            end

            // The row that this eol releases starts while the next line's first group is in flight.
            // Where that row holds an entry and the next line keeps bank 1 busy, the pause before the
            // next line takes the next of five lengths, so one such row meets every phase of the groups.
            released = line - displacement;
            if (line < PRESSURE_LINES - 1 && released >= 0 && held[released]) begin
                int next_usable;
                next_usable = 0;
                for (int i = 0; i < PRESSURE_RANGES; i++)
                    if (v[i] >= line + 1 - displacement && v[i] <= line + 1 + displacement) next_usable++;
                if (next_usable >= 3) begin
                    if (lead_count % 5 > 0) stimulus[command++] = 32'h2000_0000 | (lead_count % 5);
                    lead_count++;
                end
            end
        end
        stimulus[command] = 32'hF000_0000;
        points_total = pixel;
        expected_points[points_total] = 52'h8_0000_0000_0000;

        // Rows up to Lmax + D, with holes filled from the stored neighbours
        last_row   = PRESSURE_LINES - 1 + displacement;
        rect_total = 0;
        for (int row = 0; row <= last_row; row++) begin
            for (int column = 0; column < LINE_PIXELS; column++) begin
                center = window_model[row][column];
                data   = 16'h0000;
                if (center[15]) begin
                    data = {1'b0, center[14:0]};
                end else if (column > 0 && column < LINE_PIXELS - 1) begin
                    left  = window_model[row][column - 1];
                    right = window_model[row][column + 1];
                    if (left[15] && right[15] &&
                        (left[14:0] > right[14:0] ? left[14:0] - right[14:0] : right[14:0] - left[14:0]) <= register_model[ADDRESS_FILL_THRESHOLD][14:0])
                        data = {1'b1, left[14:0] < right[14:0] ? left[14:0] : right[14:0]};
                end
                expected_rect[rect_total++] = {2'b00, column == LINE_PIXELS - 1, row == 0 && column == 0, data};
            end
        end
        expected_rect[rect_total] = 20'h80000;

        // Rows from Lmax - D + 1 on are released together by the close token
        released     = PRESSURE_LINES - 1 - displacement;
        backlog_from = (released + 1) * LINE_PIXELS;
        backlog_to   = rect_total;

        final_words[0] = 16'h0024;                 // early_sof and point_dropped
        final_words[1] = 16'(dropped);
        $display("bank pressure stream: %0d points, %0d dropped, %0d rectified pixels, %0d paced row starts",
                 points_total, dropped, rect_total, lead_count);
    endtask

    task automatic test_bank_pressure();
        watchdog_deadline = 1.0e6;
        power_on();
        build_pressure_stream();
        eol_rect_stall = ROW_STALL;
        load_grid(1'b0);
        start_checking();
        drive_stimulus(0);
        wait_outputs(points_total, rect_total);
        check_final("bank pressure");
        stop_checking();
    endtask

    task automatic test_case(input string name);
        watchdog_deadline = 3.0e6;
        power_on();
        u_ring.background_percent = 3;
        run_case(name, 1'b1);
    endtask

    task automatic wait_bist_done(input int start_cycle);
        while (mbist_done !== 1'b1 && cycle - start_cycle < BIST_CYCLES + BIST_MARGIN) @(posedge clk);
        if (mbist_done !== 1'b1) begin
            fail($sformatf("mbist_done not seen %0d cycles after mbist_en rose", BIST_CYCLES + BIST_MARGIN));
        end else begin
            $display("BIST finished %0d cycles after mbist_en rose", cycle - start_cycle);
            if (cycle - start_cycle < BIST_CYCLES)
                fail($sformatf("BIST finished after %0d cycles, fewer than the %0d that March C- takes", cycle - start_cycle, BIST_CYCLES));
        end
    endtask

    task automatic test_bist();
        int start_cycle;
        watchdog_deadline = 2.0e6;
        power_on();
        read_case("workload");
        if (error_count > 0) return;
        load_grid(1'b0);
        start_checking();
        fork
            drive_stimulus(0);
        join_none
        wait_points(8 * LINE_PIXELS);

        // BIST in mid-traffic
        @(posedge clk);
        #(0.5 + $urandom_range(int'(period_ns) - 1));
        mbist_en       = 1'b1;
        abort_stimulus = 1'b1;
        start_cycle    = cycle;
        repeat (HALT_EDGES + 2) @(posedge clk);
        stop_checking();
        outputs_silent = 1'b1;
        expect_register(ADDRESS_BIST_STATUS, 16'h0200, "bist_status while BIST runs");
        wait_bist_done(start_cycle);
        if (mbist_fail !== 1'b0) fail("mbist_fail high on good RAMs");
        expect_register(ADDRESS_BIST_STATUS, 16'h0100, "bist_status after BIST");

        // Leave BIST, reset, reload and run again
        mbist_en = 1'b0;
        repeat (30) @(posedge clk);
        wait (!stimulus_running);
        outputs_silent = 1'b0;
        core_reset(10);
        repeat (4) @(posedge clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high after the core reset");
        expect_model(ADDRESS_BIST_STATUS, "bist_status after the core reset");
        load_grid(1'b0);
        start_checking();
        drive_stimulus(24);
        wait_outputs(accepted_words, (accepted_lines - 5) * LINE_PIXELS);
        stop_checking();
        if (accepted_lines < 24) fail($sformatf("only %0d lines accepted after BIST", accepted_lines));
    endtask

    task automatic test_bist_inject();
        int          ram;
        int          start_cycle;
        logic [15:0] expected;
        watchdog_deadline = 1.0e6;
        power_on();
        ram = seed % 6;
        $display("inverting the expected data of RAM %0d", ram);
        write_register(ADDRESS_BIST_CONTROL, 16'h0008 | 16'(ram));
        expect_model(ADDRESS_BIST_CONTROL, "bist_control");
        @(posedge clk);
        #(period_ns / 4.0);
        mbist_en    = 1'b1;
        start_cycle = cycle;
        wait_bist_done(start_cycle);
        if (mbist_fail !== 1'b1) fail("mbist_fail low with one RAM's expected data inverted");
        expected = 16'h0100 | (16'h0001 << ram);
        expect_register(ADDRESS_BIST_STATUS, expected, "bist_status after a run with inverted expected data");
    endtask

    // MAIN
    initial begin
        clk                 = 1'b0;
        ring_clk            = 1'b0;
        rst_n               = 1'b1;
        ring_rst_n          = 1'b1;
        depth_data          = '0;
        depth_valid         = 1'b0;
        depth_sof           = 1'b0;
        depth_eol           = 1'b0;
        point_ready         = 1'b0;
        rect_ready          = 1'b0;
        scan_en             = 1'b0;
        scan_mode           = 1'b0;
        scan_in             = '0;
        mbist_en            = 1'b0;
        error_count         = 0;
        first_error         = "";
        finished            = 1'b0;
        cycle               = 0;
        check_points        = 1'b0;
        check_rect          = 1'b0;
        outputs_silent      = 1'b0;
        point_index         = 0;
        rect_index          = 0;
        points_taken        = 0;
        rect_taken          = 0;
        accepted_words      = 0;
        accepted_lines      = 0;
        measure             = 1'b0;
        first_accept_cycle  = 0;
        throughput_cycle    = 0;
        stall_edges         = 0;
        max_latency         = 0;
        release_edges       = 0;
        bist_seen           = 1'b0;
        bist_edges          = 0;
        point_hold          = 1'b0;
        rect_hold           = 1'b0;
        rect_in_row         = 1'b0;
        backlog_from        = CASE_WORDS;
        backlog_to          = 0;
        gap_percent         = 0;
        gap_max             = 1;
        point_ready_percent = 100;
        rect_ready_percent  = 100;
        point_stall         = 0;
        rect_stall          = 0;
        eol_rect_stall      = 0;
        abort_stimulus      = 1'b0;
        stimulus_running    = 1'b0;
        watchdog_deadline   = 1.0e6;
        reset_model();

        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
        if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
        if (!$value$plusargs("case=%s", case_override)) case_override = "";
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
            "workload":      test_workload();
            "backpressure":  test_backpressure();
            "core_reset":    test_core_reset();
            "ring_reset":    test_ring_reset();
            "registers":     test_registers();
            "markers":       test_case("markers");
            "early_sof":     test_case("early_sof");
            "d_change":      test_case("d_change");
            "grid_reload":   test_case("grid_reload");
            "bist":          test_bist();
            "bist_inject":   test_bist_inject();
            "bank_pressure": test_bank_pressure();
            default:         fail($sformatf("unknown test '%s'", test_name));
        endcase

        u_ring.background_percent = 0;
        u_ring.wait_quiet();
        $display("test %s: %0d points, %0d rectified pixels, %0d ring words checked, %0d answered",
                 test_name, points_taken, rect_taken, u_ring.words_checked, u_ring.answered_count);
        finish_run();
    end

endmodule
