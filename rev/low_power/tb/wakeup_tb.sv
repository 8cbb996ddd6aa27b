// Self-checking wake-up testbench of glasseye_ldc, replaying cases with idles, stalls, accesses, resets and BIST.
`timescale 1ns / 1ps

module wakeup_tb;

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

    localparam logic [15:0] BLOCK_ID = 16'h4C44;

    // SIZES AND LIMITS
    localparam int  GRID_ENTRIES  = 336;
    localparam int  GRID_COLUMNS  = 21;
    localparam int  CASE_WORDS    = 1 << 18;
    localparam int  LINE_PIXELS   = 320;
    localparam int  SWEEP_CYCLES  = 240;
    localparam int  BIST_CYCLES   = 20480;
    localparam int  BIST_MARGIN   = 1500;
    localparam int  HALT_EDGES    = 5;         // mbist_en synchronizer, halt register and output register
    localparam int  QUIET_CYCLES  = 20000;     // longer than any stall the tests make
    localparam int  DRAIN_QUIET   = 400;       // edges without a rectified pixel once every point is out
    localparam int  LONG_IDLE     = 1500;      // edges of idle after the drain, before the next word
    localparam int  IDLE_SETTLE   = 500;       // edges from the last rectified pixel to the idle window
    localparam int  IDLE_EDGES    = 2000;      // 17.4 us at 8.70 ns
    localparam int  ERROR_LIMIT   = 10;
    localparam real RING_HALF_NS  = 10.0;

    localparam logic [31:0] STIMULUS_EMPTY = 32'hDEAD_BEEF;
    localparam logic [51:0] POINT_EMPTY    = 52'hD_EAD0_DEAD_BEEF;
    localparam logic [19:0] RECT_EMPTY     = 20'hDEAD0;
    localparam logic [47:0] GRID_EMPTY     = 48'hDEAD_0000_BEEF;

    // EVENTS BEFORE A PIXEL
    localparam int EVENT_IDLE        = 0;      // drain, then idle for value edges
    localparam int EVENT_GAP         = 1;      // depth_valid low for value edges
    localparam int EVENT_POINT_STALL = 2;      // point_ready low for value edges, words go on
    localparam int EVENT_RECT_STALL  = 3;      // rect_ready low for value edges, words go on
    localparam int EVENT_ACCESS      = 4;      // registers and one grid entry, value picks the entry
    localparam int EVENT_RESET       = 5;      // core reset for value edges, ends the replay
    localparam int EVENT_BIST        = 6;      // a whole BIST run, ends the replay
    localparam int EVENT_WINDOW      = 7;      // the idle window for power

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
    string   test_names [$];
    string   cases_dir;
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
    logic [15:0] final_words     [2];
    int          points_total;
    int          rect_total;

    // EVENT LIST, IN STIMULUS ORDER
    int event_replay [$];
    int event_frame  [$];
    int event_line   [$];
    int event_column [$];
    int event_kind   [$];
    int event_value  [$];

    // CHECKER STATE
    int          cycle;
    logic        check_points;
    logic        check_rect;
    logic        outputs_silent;
    realtime     silent_time;
    realtime     reset_fall_time;
    int          point_index;
    int          rect_index;
    int          points_taken;
    int          rect_taken;
    int          accepted_words;
    int          pointless_words;
    logic        bench_wait_sof;
    int          release_edges;
    logic        bist_seen;
    int          bist_edges;
    logic        point_hold;
    logic [49:0] point_held;
    logic        rect_hold;
    logic [17:0] rect_held;
    int          rect_quiet;
    logic        idle_window;
    int          point_stall;
    int          rect_stall;
    int          events_done;

    // REGISTER MODEL
    logic [15:0] register_model [256];

    // CORE CLOCK CHECKS
    logic [51:0] expected_point_line;
    logic [19:0] expected_rect_line;

    always @(posedge clk) begin

        // Core reset and the window sweep; the edge at the very time rst_n falls is skipped
        if (!rst_n) begin
            if (cycle >= 2 && $realtime > reset_fall_time && (depth_ready !== 1'b0 || point_valid !== 1'b0 || rect_valid !== 1'b0))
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

        // Accepted words; those dropped while the block waits for a sof give no point
        if (!rst_n) bench_wait_sof = 1'b1;
        if (depth_valid && depth_ready === 1'b1) begin
            accepted_words++;
            if (bench_wait_sof && !depth_sof) pointless_words++;
            if (depth_sof) bench_wait_sof = 1'b0;
        end

        // Idle window
        if (idle_window && (depth_valid !== 1'b0 || point_ready !== 1'b1 || rect_ready !== 1'b1 || mbist_done !== 1'b0))
            fail("idle window: a word offered, an output not ready or BIST done");

        // Points
        if (outputs_silent && $realtime > silent_time && point_valid !== 1'b0) fail("point_valid high while no point may be in flight");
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
        end

        // Rectified pixels
        if (outputs_silent && $realtime > silent_time && rect_valid !== 1'b0) fail("rect_valid high while no rectified pixel may be in flight");
        rect_quiet = rect_valid === 1'b1 ? 0 : rect_quiet + 1;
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

    always @(posedge ring_clk) begin
        if (idle_window && (ring_in_valid !== 1'b0 || ring_out_valid !== 1'b0))
            fail($sformatf("idle window: ring traffic, ring_in_valid %b ring_out_valid %b", ring_in_valid, ring_out_valid));
    end

    // Inputs change on the falling edge, as in the top-level testbench
    always @(negedge clk) begin
        point_ready = point_stall == 0;
        rect_ready  = rect_stall == 0;
        if (point_stall > 0) point_stall--;
        if (rect_stall > 0) rect_stall--;
    end

    // REGISTER MODEL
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

    function automatic void model_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] old;
        old = register_model[address];
        case (address)
            ADDRESS_DISPLACEMENT:   register_model[address] = (data[2:0] > 3'd4) ? 16'h0004 : {13'd0, data[2:0]};
            ADDRESS_FILL_THRESHOLD: register_model[address] = {1'b0, data[14:0]};
            ADDRESS_FX,
            ADDRESS_FY,
            ADDRESS_CX,
            ADDRESS_CY,
            ADDRESS_GRID_X,
            ADDRESS_GRID_Y,
            ADDRESS_GRID_Z,
            ADDRESS_MIN_RANGE:      register_model[address] = data;
            ADDRESS_GRID_ADDRESS:   register_model[address] = {7'd0, data[8:0]};
            ADDRESS_STATUS:         register_model[address] = old & ~data;
            ADDRESS_DROP_COUNT:     register_model[address] = 16'h0000;
            ADDRESS_BIST_CONTROL:   register_model[address] = {12'd0, data[3:0]};
            default:                register_model[address] = old;
        endcase
    endfunction

    // RING ACCESS
    // Accesses are listed first and then carried out by one loop. The simulator expands every call of
    // a task that waits in place, so a task called from many places makes the bench slow to build.
    logic        access_write   [$];
    logic [7:0]  access_address [$];
    logic [15:0] access_data    [$];           // written, or expected when read
    logic        access_check   [$];
    string       access_what    [$];

    function automatic void plan_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                                        input logic check, input string what);
        access_write.push_back(write);
        access_address.push_back(address);
        access_data.push_back(data);
        access_check.push_back(check);
        access_what.push_back(what);
    endfunction

    function automatic void plan_write(input logic [7:0] address, input logic [15:0] data, input string what);
        plan_access(1'b1, address, data, 1'b0, what);
    endfunction

    function automatic void plan_read(input logic [7:0] address, input logic [15:0] expected, input string what);
        plan_access(1'b0, address, expected, 1'b1, what);
    endfunction

    task automatic run_accesses();
        int          id;
        logic        answered;
        logic        lost;
        logic [15:0] value;
        while (access_write.size() > 0) begin
            id = u_ring.post(access_write[0], access_address[0], access_write[0] ? access_data[0] : 16'($urandom));
            u_ring.wait_request(id, answered, value, lost);
            if (!answered)
                fail($sformatf("%s: %s of register %02h not answered", access_what[0], access_write[0] ? "write" : "read",
                               access_address[0]));
            else if (access_write[0])
                model_write(access_address[0], access_data[0]);
            else if (access_check[0] && value !== access_data[0])
                fail($sformatf("%s: register %02h reads %04h, expected %04h", access_what[0], access_address[0], value,
                               access_data[0]));
            void'(access_write.pop_front());
            void'(access_address.pop_front());
            void'(access_data.pop_front());
            void'(access_check.pop_front());
            void'(access_what.pop_front());
        end
    endtask

    function automatic logic [15:0] grid_address_of(input int index);
        return {7'd0, 4'(index / GRID_COLUMNS), 5'(index % GRID_COLUMNS)};
    endfunction

    // Packets are posted back to back, one idle apart, and only the last answer is awaited
    task automatic load_grid();
        int          first_id;
        int          last_id;
        logic        answered;
        logic        lost;
        logic [15:0] read_data;
        first_id = u_ring.post(1'b1, ADDRESS_GRID_ADDRESS, 16'h0000);
        last_id  = first_id;
        for (int i = 0; i < GRID_ENTRIES; i++) begin
            void'(u_ring.post(1'b1, ADDRESS_GRID_X, grid_words[i][15:0]));
            void'(u_ring.post(1'b1, ADDRESS_GRID_Y, grid_words[i][31:16]));
            last_id = u_ring.post(1'b1, ADDRESS_GRID_Z, grid_words[i][47:32]);
        end
        u_ring.wait_request(last_id, answered, read_data, lost);
        for (int id = first_id; id <= last_id; id++) begin
            if (!u_ring.request_answered_of(id)) begin
                fail($sformatf("grid load: write %0d of %0d not answered", id - first_id, last_id - first_id + 1));
                break;
            end
        end
        register_model[ADDRESS_GRID_ADDRESS] = 16'h0000;
        register_model[ADDRESS_GRID_X]       = grid_words[GRID_ENTRIES - 1][15:0];
        register_model[ADDRESS_GRID_Y]       = grid_words[GRID_ENTRIES - 1][31:16];
        register_model[ADDRESS_GRID_Z]       = grid_words[GRID_ENTRIES - 1][47:32];
    endtask

    // CASE FILES
    task automatic read_case(input string name);
        string directory;
        directory = {cases_dir, "/", name};
        for (int i = 0; i < CASE_WORDS; i++) begin
            stimulus[i]        = STIMULUS_EMPTY;
            expected_points[i] = POINT_EMPTY;
            expected_rect[i]   = RECT_EMPTY;
        end
        for (int i = 0; i < GRID_ENTRIES; i++) grid_words[i] = GRID_EMPTY;
        final_words[0] = 16'hDEAD;
        final_words[1] = 16'hBEEF;

        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/points.hex"}, expected_points);
        $readmemh({directory, "/rect.hex"}, expected_rect);
        $readmemh({directory, "/grid.hex"}, grid_words);
        $readmemh({directory, "/final.hex"}, final_words);

        for (int i = 0; i < CASE_WORDS; i++) begin
            if (stimulus[i] === STIMULUS_EMPTY || $isunknown(stimulus[i])) begin
                fail($sformatf("case %s: stimulus.hex missing, unreadable or without an end line", name));
                break;
            end
            if (!(stimulus[i][31:28] inside {4'h0, 4'h1, 4'h2, 4'hF})) begin
                fail($sformatf("case %s: stimulus line %0d of a kind this testbench does not replay", name, i));
                break;
            end
            if (stimulus[i][31:28] == 4'hF) break;
        end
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
        if (final_words[0] === 16'hDEAD && final_words[1] === 16'hBEEF)
            fail($sformatf("case %s: final.hex missing", name));
        $display("case %s: %0d points, %0d rectified pixels", name, points_total, rect_total);
    endtask

    // EVENTS
    // An event belongs to the replay that the test plans next
    function automatic void add_event(input int frame, input int line, input int column, input int kind, input int value);
        event_replay.push_back(planned_replays);
        event_frame.push_back(frame);
        event_line.push_back(line);
        event_column.push_back(column);
        event_kind.push_back(kind);
        event_value.push_back(value);
    endfunction

    function automatic void drop_event();
        void'(event_replay.pop_front());
        void'(event_frame.pop_front());
        void'(event_line.pop_front());
        void'(event_column.pop_front());
        void'(event_kind.pop_front());
        void'(event_value.pop_front());
        events_done++;
    endfunction

    // PLAN OF A TEST
    localparam int STEP_POWER_ON     = 0;
    localparam int STEP_REPLAY       = 1;      // a case, with its events
    localparam int STEP_RESET_VALUES = 2;      // registers back at their reset values

    int    step_kind   [$];
    string step_text   [$];
    logic  step_load   [$];                    // the grid is loaded before the case
    logic  step_ended  [$];                    // an event must end the replay
    int    planned_replays;

    function automatic void plan_step(input int kind, input string text, input logic load, input logic ended);
        step_kind.push_back(kind);
        step_text.push_back(text);
        step_load.push_back(load);
        step_ended.push_back(ended);
        if (kind == STEP_REPLAY) planned_replays++;
    endfunction

    function automatic void clear_plan();
        step_kind.delete();
        step_text.delete();
        step_load.delete();
        step_ended.delete();
        event_replay.delete();
        event_frame.delete();
        event_line.delete();
        event_column.delete();
        event_kind.delete();
        event_value.delete();
        planned_replays = 0;
    endfunction

    // CHECKING
    task automatic start_checking();
        point_index     = 0;
        rect_index      = 0;
        accepted_words  = 0;
        pointless_words = 0;
        check_points    = 1'b1;
        check_rect      = 1'b1;
        outputs_silent  = 1'b0;
    endtask

    task automatic stop_checking();
        check_points = 1'b0;
        check_rect   = 1'b0;
    endtask

    function automatic void silence_outputs();
        silent_time    = $realtime;
        outputs_silent = 1'b1;
    endfunction

    // Every accepted word that gives a point has given it, and no rectified pixel has come for a while
    task automatic wait_drained();
        int waited;
        waited = 0;
        while (point_index < accepted_words - pointless_words || rect_quiet < DRAIN_QUIET) begin
            @(posedge clk);
            if (++waited > QUIET_CYCLES + DRAIN_QUIET) begin
                fail($sformatf("block did not drain: %0d points of %0d, %0d rectified pixels",
                               point_index, accepted_words - pointless_words, rect_index));
                return;
            end
        end
    endtask

    task automatic wait_outputs();
        int last_points;
        int last_rect;
        int quiet;
        last_points = point_index;
        last_rect   = rect_index;
        quiet       = 0;
        while (point_index < points_total || rect_index < rect_total) begin
            @(posedge clk);
            if (point_index != last_points || rect_index != last_rect) begin
                last_points = point_index;
                last_rect   = rect_index;
                quiet       = 0;
            end else if (++quiet > QUIET_CYCLES) begin
                fail($sformatf("outputs stopped at %0d of %0d points and %0d of %0d rectified pixels",
                               point_index, points_total, rect_index, rect_total));
                return;
            end
        end

        // Anything that comes after the last expected word is flagged by the checkers
        repeat (600) @(posedge clk);
    endtask

    // RESETS
    function automatic void lower_core_reset();
        reset_fall_time = $realtime;
        rst_n           = 1'b0;
    endfunction

    task automatic power_on();
        lower_core_reset();
        ring_rst_n  = 1'b0;
        mbist_en    = 1'b0;
        point_stall = 0;
        rect_stall  = 0;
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
        stop_checking();
        silence_outputs();
        lower_core_reset();
        depth_valid = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns / 2.0);
        rst_n = 1'b1;
        reset_model();

        // The ring side may pass packets unanswered for three ring cycles after the release
        repeat (4) @(posedge ring_clk);
    endtask

    function automatic void plan_reset_values(input string what);
        logic [7:0] addresses [13];
        addresses = '{ADDRESS_BLOCK_ID, ADDRESS_DISPLACEMENT, ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX,
                      ADDRESS_CY, ADDRESS_GRID_ADDRESS, ADDRESS_STATUS, ADDRESS_DROP_COUNT, ADDRESS_MIN_RANGE,
                      ADDRESS_BIST_STATUS, ADDRESS_BIST_CONTROL};
        foreach (addresses[i]) plan_read(addresses[i], register_model[addresses[i]], what);
    endfunction

    // ACCESSES WHILE CLOSED
    // Every register the model knows, writes of the values already held, a write and read-back of
    // bist_control, and one grid entry changed, read back and restored. The entry lies eight grid rows
    // away from the two that the current line reads, so the stream never meets the changed value.
    // A grid_z read moves the address on and reads the next entry, which the model takes afterwards.
    function automatic int plan_closed_access(input int line, input int pick);
        int          entry;
        int          next_entry;
        logic [47:0] original;
        logic [47:0] changed;
        logic [47:0] following;
        logic [7:0]  known [11];
        string       what;
        what  = $sformatf("access %0d while closed", pick);
        known = '{ADDRESS_BLOCK_ID, ADDRESS_DISPLACEMENT, ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX,
                  ADDRESS_CY, ADDRESS_GRID_ADDRESS, ADDRESS_MIN_RANGE, ADDRESS_BIST_STATUS, ADDRESS_BIST_CONTROL};
        foreach (known[i]) plan_read(known[i], register_model[known[i]], what);
        plan_read(ADDRESS_GRID_X, register_model[ADDRESS_GRID_X], what);
        plan_read(ADDRESS_GRID_Y, register_model[ADDRESS_GRID_Y], what);

        plan_write(ADDRESS_FX, register_model[ADDRESS_FX], what);
        plan_write(ADDRESS_FILL_THRESHOLD, register_model[ADDRESS_FILL_THRESHOLD], what);
        plan_write(ADDRESS_BIST_CONTROL, 16'h000D, what);
        plan_read(ADDRESS_BIST_CONTROL, 16'h000D, {what, ", bist_control written"});
        plan_write(ADDRESS_BIST_CONTROL, register_model[ADDRESS_BIST_CONTROL], what);
        plan_read(ADDRESS_BIST_CONTROL, register_model[ADDRESS_BIST_CONTROL], {what, ", bist_control restored"});
        plan_read(ADDRESS_FX, register_model[ADDRESS_FX], {what, ", fx written again"});
        plan_read(ADDRESS_FILL_THRESHOLD, register_model[ADDRESS_FILL_THRESHOLD], {what, ", fill_threshold written again"});

        entry      = ((line / 16 + 8) % 16) * GRID_COLUMNS + (5 * pick + 3) % GRID_COLUMNS;
        next_entry = (entry + 1) % GRID_ENTRIES;
        original   = grid_words[entry];
        following  = grid_words[next_entry];
        changed    = original ^ 48'h0040_0020_0010;
        plan_write(ADDRESS_GRID_ADDRESS, grid_address_of(entry), what);
        plan_read(ADDRESS_GRID_X, original[15:0], {what, ", grid_x of the entry"});
        plan_read(ADDRESS_GRID_Y, original[31:16], {what, ", grid_y of the entry"});
        plan_write(ADDRESS_GRID_X, changed[15:0], what);
        plan_write(ADDRESS_GRID_Y, changed[31:16], what);
        plan_write(ADDRESS_GRID_Z, changed[47:32], what);
        plan_read(ADDRESS_GRID_ADDRESS, grid_address_of(next_entry), {what, ", grid_address after a grid_z write"});
        plan_write(ADDRESS_GRID_ADDRESS, grid_address_of(entry), what);
        plan_read(ADDRESS_GRID_X, changed[15:0], {what, ", grid_x of the changed entry"});
        plan_read(ADDRESS_GRID_Y, changed[31:16], {what, ", grid_y of the changed entry"});
        plan_write(ADDRESS_GRID_X, original[15:0], what);
        plan_write(ADDRESS_GRID_Y, original[31:16], what);
        plan_write(ADDRESS_GRID_Z, original[47:32], what);
        plan_write(ADDRESS_GRID_ADDRESS, grid_address_of(entry), what);
        plan_read(ADDRESS_GRID_X, original[15:0], {what, ", grid_x of the restored entry"});
        plan_read(ADDRESS_GRID_Y, original[31:16], {what, ", grid_y of the restored entry"});
        plan_read(ADDRESS_GRID_Z, original[47:32], {what, ", grid_z of the restored entry"});
        plan_read(ADDRESS_GRID_ADDRESS, grid_address_of(next_entry), {what, ", grid_address after a grid_z read"});
        plan_read(ADDRESS_GRID_X, following[15:0], {what, ", grid_x of the next entry after a grid_z read"});
        plan_read(ADDRESS_GRID_Y, following[31:16], {what, ", grid_y of the next entry after a grid_z read"});
        return next_entry;
    endfunction

    function automatic void grid_moved_on(input int entry);
        register_model[ADDRESS_GRID_ADDRESS] = grid_address_of(entry);
        register_model[ADDRESS_GRID_X]       = grid_words[entry][15:0];
        register_model[ADDRESS_GRID_Y]       = grid_words[entry][31:16];
        register_model[ADDRESS_GRID_Z]       = grid_words[entry][47:32];
    endfunction

    // IDLE WINDOW
    // The last frame has been drained and its last row sent, nothing is offered on either input, and
    // both outputs are ready. The window opens once the window's clears have had time to end.
    task automatic idle_window_run();
        realtime from_time;
        int      frame_pixels;
        frame_pixels = rect_total;
        for (int i = 1; i < rect_total; i++) begin
            if (expected_rect[i][16]) begin
                frame_pixels = i;
                break;
            end
        end
        u_ring.wait_quiet();
        wait_drained();
        if (rect_index != frame_pixels)
            fail($sformatf("idle window: %0d of the frame's %0d rectified pixels sent", rect_index, frame_pixels));
        repeat (IDLE_SETTLE) @(posedge clk);
        silence_outputs();
        idle_window = 1'b1;
        from_time   = $realtime;
        $display("FIGURE idle_from_ns %0.1f", from_time);
        repeat (IDLE_EDGES) @(posedge clk);
        idle_window    = 1'b0;
        outputs_silent = 1'b0;
        $display("FIGURE idle_to_ns %0.1f", $realtime);
        $display("idle window of %0.2f us", ($realtime - from_time) / 1000.0);
    endtask

    // BIST
    // mbist_en rises at a random point of a cycle. BIST is left by mbist_en falling and a core reset.
    task automatic bist_run();
        int start_cycle;
        @(posedge clk);
        #(0.5 + $urandom_range(int'(period_ns) - 1));
        mbist_en    = 1'b1;
        start_cycle = cycle;
        repeat (HALT_EDGES + 2) @(posedge clk);
        stop_checking();
        silence_outputs();
        plan_read(ADDRESS_BIST_STATUS, 16'h0200, "bist_status while BIST runs");
        run_accesses();
        while (mbist_done !== 1'b1 && cycle - start_cycle < BIST_CYCLES + BIST_MARGIN) @(posedge clk);
        if (mbist_done !== 1'b1) begin
            fail($sformatf("mbist_done not seen %0d cycles after mbist_en rose", BIST_CYCLES + BIST_MARGIN));
        end else begin
            $display("BIST finished %0d cycles after mbist_en rose", cycle - start_cycle);
            if (cycle - start_cycle < BIST_CYCLES)
                fail($sformatf("BIST finished after %0d cycles, fewer than the %0d that March C- takes", cycle - start_cycle, BIST_CYCLES));
        end
        if (mbist_fail !== 1'b0) fail("mbist_fail high on good RAMs");
        plan_read(ADDRESS_BIST_STATUS, 16'h0100, "bist_status after BIST");
        run_accesses();
        mbist_en = 1'b0;
        repeat (30) @(posedge clk);
        core_reset(12);
        repeat (4) @(posedge clk);
        if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail high after the core reset");
    endtask

    // EVENT ACTIONS
    task automatic run_event(input int kind, input int value, input int line, output logic ends_replay);
        int next_entry;
        ends_replay = 1'b0;
        case (kind)
            EVENT_IDLE: begin
                wait_drained();
                repeat (value) @(posedge clk);
            end
            EVENT_GAP:         repeat (value) @(posedge clk);
            EVENT_POINT_STALL: point_stall = value;
            EVENT_RECT_STALL:  rect_stall = value;
            EVENT_ACCESS: begin
                next_entry = plan_closed_access(line, value);
                run_accesses();
                grid_moved_on(next_entry);
            end
            EVENT_WINDOW:      idle_window_run();
            EVENT_RESET: begin
                core_reset(value);
                ends_replay = 1'b1;
            end
            EVENT_BIST: begin
                bist_run();
                ends_replay = 1'b1;
            end
            default: fail($sformatf("unknown event kind %0d", kind));
        endcase
        @(negedge clk);
    endtask

    // STIMULUS
    // Pixel words are offered in order and never withdrawn. Each word's position (frame, line, column)
    // follows its markers as P0 counts it, and the replay's events at that position run before it is
    // offered. Register writes of the case wait for their answer.
    task automatic drive_case(input int replay_index, output logic interrupted);
        int          index;
        int          frame;
        int          line;
        int          column;
        int          waited;
        logic [31:0] command;
        logic        ends_replay;
        index       = 0;
        frame       = -1;
        line        = 0;
        column      = 0;
        interrupted = 1'b0;
        @(negedge clk);
        while (!interrupted) begin
            command = stimulus[index];
            if (command[31:28] == 4'h0) begin
                if (command[16]) begin
                    frame++;
                    line   = 0;
                    column = 0;
                end
                while (event_kind.size() > 0 && !interrupted && event_replay[0] == replay_index && event_frame[0] == frame
                       && event_line[0] == line && event_column[0] == column) begin
                    depth_valid = 1'b0;
                    run_event(event_kind[0], event_value[0], line, ends_replay);
                    drop_event();
                    interrupted = ends_replay;
                end
                if (interrupted) break;

                depth_data  = command[15:0];
                depth_sof   = command[16];
                depth_eol   = command[17];
                depth_valid = 1'b1;
                waited      = 0;
                do begin
                    @(posedge clk);
                    waited++;
                end while (depth_ready !== 1'b1 && waited <= QUIET_CYCLES);
                @(negedge clk);
                if (waited > QUIET_CYCLES) begin
                    fail($sformatf("word %0d (frame %0d line %0d column %0d) not accepted in %0d cycles",
                                   index, frame, line, column, QUIET_CYCLES));
                    break;
                end
                index++;
                if (command[17]) begin
                    line++;
                    column = 0;
                end else begin
                    column++;
                end
            end else begin
                depth_valid = 1'b0;
                if (command[31:28] == 4'hF) break;
                if (command[31:28] == 4'h1) begin
                    plan_write(command[23:16], command[15:0], $sformatf("stimulus line %0d", index));
                    run_accesses();
                end else begin
                    repeat (command[15:0]) @(posedge clk);
                end
                @(negedge clk);
                index++;
            end
        end
        depth_valid = 1'b0;
        if (event_kind.size() > 0 && event_replay[0] == replay_index)
            fail($sformatf("events of replay %0d not reached, the first at frame %0d line %0d column %0d",
                           replay_index, event_frame[0], event_line[0], event_column[0]));
        while (event_kind.size() > 0 && event_replay[0] == replay_index) drop_event();
    endtask

    // One pass over a case. A pass that a reset or BIST ends is checked up to that point.
    task automatic replay(input string name, input logic load_grid_first, input int replay_index, output logic interrupted);
        interrupted = 1'b1;
        read_case(name);
        if (error_count > 0) return;
        if (load_grid_first) load_grid();
        start_checking();
        drive_case(replay_index, interrupted);
        if (!interrupted) begin
            wait_outputs();
            plan_read(ADDRESS_STATUS, final_words[0], {name, " status"});
            plan_read(ADDRESS_DROP_COUNT, final_words[1], {name, " drop_count"});
            run_accesses();
            if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
                fail($sformatf("%s: mbist_done %b mbist_fail %b outside BIST", name, mbist_done, mbist_fail));
        end
        stop_checking();
    endtask

    task automatic run_plan();
        int   replay_index;
        logic interrupted;
        replay_index = 0;
        while (step_kind.size() > 0 && error_count == 0) begin
            case (step_kind[0])
                STEP_POWER_ON: power_on();
                STEP_REPLAY: begin
                    replay(step_text[0], step_load[0], replay_index, interrupted);
                    if (error_count == 0 && interrupted != step_ended[0])
                        fail($sformatf("replay %0d of %s %s", replay_index, step_text[0],
                                       interrupted ? "ended early" : "was not ended by its reset or BIST"));
                    replay_index++;
                end
                STEP_RESET_VALUES: begin
                    plan_reset_values(step_text[0]);
                    run_accesses();
                end
                default: fail($sformatf("unknown step %0d", step_kind[0]));
            endcase
            void'(step_kind.pop_front());
            void'(step_text.pop_front());
            void'(step_load.pop_front());
            void'(step_ended.pop_front());
        end
    endtask

    // TESTS
    function automatic void plan_idle();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(1, 0, 0, EVENT_WINDOW, 0);
        plan_step(STEP_REPLAY, "workload", 1'b1, 1'b0);
    endfunction

    // The first word after a long idle at every column phase of the 16-pixel segment, at line starts,
    // on an eol, and on the sof of the second frame
    function automatic void plan_segment_phase();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        for (int phase = 0; phase < 16; phase++) add_event(0, 8 + phase, 16 * (phase + 1) + phase, EVENT_IDLE, LONG_IDLE);
        add_event(0, 30, 0, EVENT_IDLE, LONG_IDLE);
        add_event(0, 31, 319, EVENT_IDLE, LONG_IDLE);
        add_event(0, 239, 0, EVENT_IDLE, LONG_IDLE);
        add_event(1, 0, 0, EVENT_IDLE, LONG_IDLE);
        add_event(1, 100, 167, EVENT_IDLE, LONG_IDLE);
        plan_step(STEP_REPLAY, "workload", 1'b1, 1'b0);
    endfunction

    function automatic void plan_closed_accesses();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 50, 100, EVENT_IDLE, 200);
        add_event(0, 50, 100, EVENT_ACCESS, 0);
        add_event(0, 121, 0, EVENT_IDLE, 200);
        add_event(0, 121, 0, EVENT_ACCESS, 1);
        add_event(1, 0, 0, EVENT_IDLE, 200);
        add_event(1, 0, 0, EVENT_ACCESS, 2);
        add_event(1, 200, 319, EVENT_IDLE, 200);
        add_event(1, 200, 319, EVENT_ACCESS, 3);
        plan_step(STEP_REPLAY, "workload", 1'b1, 1'b0);
    endfunction

    // The grid RAMs keep their contents over a core reset, so the case runs again without a load
    function automatic void plan_reset_closed();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 60, 200, EVENT_IDLE, LONG_IDLE);
        add_event(0, 60, 200, EVENT_RESET, 50);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b1);
        plan_step(STEP_RESET_VALUES, "after a core reset with every unit idle", 1'b0, 1'b0);
        plan_step(STEP_REPLAY, "early_sof", 1'b0, 1'b0);
    endfunction

    function automatic void plan_reset_streaming();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 40, 150, EVENT_RESET, 12);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b1);
        plan_step(STEP_RESET_VALUES, "after a core reset in mid-line", 1'b0, 1'b0);
        add_event(1, 10, 319, EVENT_RESET, 12);
        plan_step(STEP_REPLAY, "early_sof", 1'b0, 1'b1);
        plan_step(STEP_RESET_VALUES, "after a core reset on an eol", 1'b0, 1'b0);
        plan_step(STEP_REPLAY, "early_sof", 1'b0, 1'b0);
    endfunction

    // The grid must be loaded again after BIST
    function automatic void plan_bist_closed();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 50, 100, EVENT_IDLE, LONG_IDLE);
        add_event(0, 50, 100, EVENT_BIST, 0);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b1);
        plan_step(STEP_RESET_VALUES, "after BIST from idle and a core reset", 1'b0, 1'b0);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b0);
    endfunction

    function automatic void plan_bist_streaming();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 70, 33, EVENT_BIST, 0);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b1);
        plan_step(STEP_RESET_VALUES, "after BIST in mid-line and a core reset", 1'b0, 1'b0);
        plan_step(STEP_REPLAY, "early_sof", 1'b1, 1'b0);
    endfunction

    // Long stalls of each output and of both, in mid-line, at a line end, at a frame end, and from an
    // idle block whose outputs become ready again before the next word. Other nodes' packets pass.
    function automatic void plan_ready_rise();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 20, 50, EVENT_POINT_STALL, 5000);
        add_event(0, 40, 319, EVENT_RECT_STALL, 6000);
        add_event(0, 60, 0, EVENT_POINT_STALL, 4000);
        add_event(0, 60, 0, EVENT_RECT_STALL, 4000);
        add_event(0, 80, 160, EVENT_IDLE, 300);
        add_event(0, 80, 160, EVENT_POINT_STALL, 3000);
        add_event(0, 80, 160, EVENT_RECT_STALL, 3000);
        add_event(0, 80, 160, EVENT_GAP, 3500);
        add_event(0, 100, 10, EVENT_RECT_STALL, 3000);
        add_event(0, 100, 11, EVENT_POINT_STALL, 5000);
        add_event(0, 238, 300, EVENT_RECT_STALL, 5000);
        add_event(1, 0, 0, EVENT_POINT_STALL, 4000);
        add_event(1, 150, 77, EVENT_POINT_STALL, 8000);
        add_event(1, 150, 77, EVENT_RECT_STALL, 2000);
        plan_step(STEP_REPLAY, "workload", 1'b1, 1'b0);
        u_ring.background_percent = 3;
    endfunction

    // rect_ready held low late in a frame, so that the next sof waits in P0 for its slots while
    // everything ahead of the drain empties; the same at a line start in mid-frame
    function automatic void plan_sof_wait();
        plan_step(STEP_POWER_ON, "", 1'b0, 1'b0);
        add_event(0, 239, 0, EVENT_RECT_STALL, 6000);
        add_event(1, 119, 0, EVENT_RECT_STALL, 5000);
        add_event(1, 234, 0, EVENT_RECT_STALL, 6000);
        plan_step(STEP_REPLAY, "workload", 1'b1, 1'b0);
    endfunction

    // MAIN
    initial begin
        clk             = 1'b0;
        ring_clk        = 1'b0;
        rst_n           = 1'b1;
        ring_rst_n      = 1'b1;
        depth_data      = '0;
        depth_valid     = 1'b0;
        depth_sof       = 1'b0;
        depth_eol       = 1'b0;
        point_ready     = 1'b1;
        rect_ready      = 1'b1;
        scan_en         = 1'b0;
        scan_mode       = 1'b0;
        scan_in         = '0;
        mbist_en        = 1'b0;
        error_count     = 0;
        first_error     = "";
        finished        = 1'b0;
        cycle           = 0;
        check_points    = 1'b0;
        check_rect      = 1'b0;
        outputs_silent  = 1'b0;
        silent_time     = 0.0;
        reset_fall_time = 0.0;
        point_index     = 0;
        rect_index      = 0;
        points_taken    = 0;
        rect_taken      = 0;
        accepted_words  = 0;
        pointless_words = 0;
        bench_wait_sof  = 1'b1;
        release_edges   = 0;
        bist_seen       = 1'b0;
        bist_edges      = 0;
        point_hold      = 1'b0;
        rect_hold       = 1'b0;
        rect_quiet      = 0;
        idle_window     = 1'b0;
        point_stall     = 0;
        rect_stall      = 0;
        events_done     = 0;
        reset_model();

        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.7;
        if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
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
        lower_core_reset();
        ring_rst_n = 1'b0;

        // Tests separated by commas run in turn, each from its own power-on
        test_names.delete();
        begin
            int start;
            start = 0;
            for (int i = 0; i <= test_name.len(); i++) begin
                if (i == test_name.len() || test_name[i] == ",") begin
                    test_names.push_back(test_name.substr(start, i - 1));
                    start = i + 1;
                end
            end
        end
        foreach (test_names[i]) begin
            if (error_count > 0) break;
            if (test_names.size() > 1) $display("test %s begins at %0t", test_names[i], $realtime);
            u_ring.background_percent = 0;
            watchdog_deadline = $realtime + 5.0e6;
            clear_plan();
            case (test_names[i])
                "idle":            plan_idle();
                "segment_phase":   plan_segment_phase();
                "closed_access":   plan_closed_accesses();
                "reset_closed":    plan_reset_closed();
                "reset_streaming": plan_reset_streaming();
                "bist_closed":     plan_bist_closed();
                "bist_streaming":  plan_bist_streaming();
                "ready_rise":      plan_ready_rise();
                "sof_wait":        plan_sof_wait();
                default:           fail($sformatf("unknown test '%s'", test_names[i]));
            endcase
            run_plan();
        end

        u_ring.background_percent = 0;
        u_ring.wait_quiet();
        $display("test %s: %0d points, %0d rectified pixels, %0d events, %0d ring words checked, %0d answered",
                 test_name, points_taken, rect_taken, events_done, u_ring.words_checked, u_ring.answered_count);
        finish_run();
    end

endmodule
