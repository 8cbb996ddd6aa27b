// Ring neighbour of the glasseye_ldc node, sending packets and checking every word that returns.
module ring_agent #(
    parameter logic [5:0] NODE = 6'h0C
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        rst_n,
    output logic [15:0] ring_in_data,
    output logic        ring_in_valid,
    input  logic [15:0] ring_out_data,
    input  logic        ring_out_valid,
    output int          error_count
);

    localparam int      DELAY       = 16;      // ring_in edge n to ring_out driven from edge n + 16
    localparam int      HISTORY     = 64;
    localparam int      REQUESTS    = 8192;
    localparam realtime RING_PERIOD = 20.0;
    localparam int      SYNC_EDGES  = 3;       // first ring edge that acts after ring_rst_n rises

    typedef enum int {
        WORD_LOST,
        WORD_IDLE,
        WORD_PASS,
        WORD_COMMAND,
        WORD_DATA
    } word_kind_t;

    typedef enum int {
        ANSWER_MUST,
        ANSWER_MUST_NOT,
        ANSWER_EITHER
    } answer_rule_t;

    // SEND QUEUE
    logic [16:0] send_words [$];
    int          send_tags  [$];
    int          driven_tag;
    int          background_percent;

    // REQUESTS
    logic [7:0]  request_address   [REQUESTS];
    logic        request_done      [REQUESTS];
    logic        request_answered  [REQUESTS];
    logic        request_lost      [REQUESTS];
    logic [15:0] request_read_data [REQUESTS];
    int          request_deadline  [REQUESTS];
    int          next_request;

    // WORDS AS CAPTURED
    logic         history_valid [HISTORY];
    logic [15:0]  history_data  [HISTORY];
    word_kind_t   history_kind  [HISTORY];
    int           history_tag   [HISTORY];
    realtime      history_time  [HISTORY];
    answer_rule_t history_rule  [HISTORY];

    // NODE STATE AS EXPECTED
    int      ring_edge;
    int      live_edges;
    logic    armed;
    logic    ring_reset_event;
    realtime core_fall_time;
    realtime core_rise_time;
    logic    command_answered;
    logic    command_write;
    int      words_checked;
    int      answered_count;

    initial begin
        ring_in_data       = '0;
        ring_in_valid      = 1'b0;
        driven_tag         = -1;
        background_percent = 0;
        next_request       = 0;
        ring_edge          = 0;
        live_edges         = 0;
        armed              = 1'b0;
        ring_reset_event   = 1'b0;
        core_fall_time     = 0.0;
        core_rise_time     = -1.0e6;
        command_answered   = 1'b0;
        command_write      = 1'b0;
        words_checked      = 0;
        answered_count     = 0;
        error_count        = 0;
        for (int i = 0; i < HISTORY; i++) begin
            history_valid[i] = 1'b0;
            history_data[i]  = '0;
            history_kind[i]  = WORD_LOST;
            history_tag[i]   = -1;
            history_time[i]  = 0.0;
            history_rule[i]  = ANSWER_EITHER;
        end
    end

    always @(negedge ring_rst_n) ring_reset_event = 1'b1;
    always @(negedge rst_n) core_fall_time = $realtime;
    always @(posedge rst_n) core_rise_time = $realtime;

    // POSTING PACKETS
    function automatic int post(input logic write, input logic [7:0] address, input logic [15:0] data);
        int id;
        int slot;
        id = next_request;
        next_request++;
        slot = id % REQUESTS;
        request_address[slot]   = address;
        request_done[slot]      = 1'b0;
        request_answered[slot]  = 1'b0;
        request_lost[slot]      = 1'b0;
        request_read_data[slot] = '0;
        request_deadline[slot]  = ring_edge + send_words.size() + 4 * DELAY;
        send_words.push_back({1'b1, 1'b0, write, NODE, address});
        send_tags.push_back(id);
        send_words.push_back({1'b1, data});
        send_tags.push_back(id);
        send_words.push_back(17'd0);
        send_tags.push_back(-1);
        return id;
    endfunction

    function automatic logic [5:0] other_node();
        logic [5:0] node;
        node = 6'($urandom_range(63));
        if (node == NODE) node = node ^ 6'h01;
        return node;
    endfunction

    function automatic void post_other(input logic [5:0] node, input logic [15:0] command_low, input logic [15:0] data);
        send_words.push_back({1'b1, command_low[15:14], node, command_low[7:0]});
        send_tags.push_back(-1);
        send_words.push_back({1'b1, data});
        send_tags.push_back(-1);
        send_words.push_back(17'd0);
        send_tags.push_back(-1);
    endfunction

    function automatic void post_random_other();
        post_other(other_node(), 16'($urandom), 16'($urandom));
    endfunction

    // An own command followed at once by an idle, which the node must pass untouched.
    function automatic void post_cut(input logic write, input logic [7:0] address);
        send_words.push_back({1'b1, 1'b0, write, NODE, address});
        send_tags.push_back(-1);
        send_words.push_back(17'd0);
        send_tags.push_back(-1);
    endfunction

    function automatic void post_idle(input int count);
        for (int i = 0; i < count; i++) begin
            send_words.push_back(17'd0);
            send_tags.push_back(-1);
        end
    endfunction

    function automatic int pending_words();
        return send_words.size();
    endfunction

    // WAITING FOR ANSWERS
    task automatic wait_request(input int id, output logic answered, output logic [15:0] read_data, output logic lost);
        int slot;
        slot = id % REQUESTS;
        while (!request_done[slot] && ring_edge <= request_deadline[slot]) @(posedge ring_clk);
        if (!request_done[slot]) begin
            report_error($sformatf("request %0d (address %02h) never came back", id, request_address[slot]));
            request_done[slot] = 1'b1;
            request_lost[slot] = 1'b1;
        end
        answered  = request_answered[slot];
        read_data = request_read_data[slot];
        lost      = request_lost[slot];
    endtask

    task automatic wait_quiet();
        while (send_words.size() > 0) @(posedge ring_clk);
        repeat (DELAY + 4) @(posedge ring_clk);
    endtask

    function automatic logic request_answered_of(input int id);
        return request_answered[id % REQUESTS];
    endfunction

    function automatic logic request_lost_of(input int id);
        return request_lost[id % REQUESTS];
    endfunction

    function automatic void report_error(input string text);
        error_count++;
        $display("ERROR %0t ring: %s", $realtime, text);
    endfunction

    function automatic answer_rule_t capture_rule(input realtime now);
        if (!rst_n || core_fall_time > core_rise_time) return ANSWER_MUST_NOT;
        if (now - core_rise_time < 2.0 * RING_PERIOD) return ANSWER_MUST_NOT;
        if (now - core_rise_time <= 3.0 * RING_PERIOD) return ANSWER_EITHER;
        return ANSWER_MUST;
    endfunction

    function automatic void finish_request(input int tag, input logic lost);
        int slot;
        if (tag < 0) return;
        slot = tag % REQUESTS;
        if (request_done[slot]) return;
        request_lost[slot] = lost;
        request_done[slot] = 1'b1;
    endfunction

    // Words still in the delay line when ring_rst_n falls are gone, and so are their requests.
    function automatic void drop_history();
        for (int i = 0; i < HISTORY; i++) begin
            if (history_kind[i] == WORD_COMMAND || history_kind[i] == WORD_DATA) finish_request(history_tag[i], 1'b1);
            history_kind[i] = WORD_LOST;
        end
    endfunction

    // CAPTURE AND CHECK
    logic [15:0]  in_data;
    logic         in_valid;
    int           in_tag;
    int           slot_now;
    int           slot_before;
    int           slot_out;
    word_kind_t   kind;
    answer_rule_t rule;
    logic [16:0]  next_word;
    int           next_tag;

    always @(posedge ring_clk) begin
        in_data     = ring_in_data;
        in_valid    = ring_in_valid;
        in_tag      = driven_tag;
        slot_now    = ring_edge % HISTORY;
        slot_before = (ring_edge + HISTORY - 1) % HISTORY;

        // Ring reset
        if (ring_reset_event) begin
            drop_history();
            live_edges       = 0;
            armed            = 1'b0;
            ring_reset_event = 1'b0;
        end
        if (!ring_rst_n) begin
            live_edges = 0;
            armed      = 1'b0;
        end else if (live_edges < SYNC_EDGES) begin
            live_edges++;
        end

        // Framing of the captured word
        rule = ANSWER_EITHER;
        if (live_edges < SYNC_EDGES) begin
            kind = WORD_LOST;
        end else if (!armed) begin
            kind  = in_valid ? WORD_LOST : WORD_IDLE;
            armed = !in_valid;
        end else if (!in_valid) begin
            kind = WORD_IDLE;
            if (history_kind[slot_before] == WORD_COMMAND) history_kind[slot_before] = WORD_PASS;
        end else if (!history_valid[slot_before]) begin
            if (in_data[13:8] == NODE) begin
                kind = WORD_COMMAND;
                rule = capture_rule($realtime);
            end else begin
                kind = WORD_PASS;
            end
        end else if (history_kind[slot_before] == WORD_COMMAND) begin
            kind = WORD_DATA;
        end else begin
            kind = WORD_PASS;
        end
        if (kind == WORD_LOST && in_valid && in_tag >= 0) finish_request(in_tag, 1'b1);
        history_valid[slot_now] = in_valid;
        history_data[slot_now]  = in_data;
        history_kind[slot_now]  = kind;
        history_tag[slot_now]   = in_tag;
        history_time[slot_now]  = $realtime;
        history_rule[slot_now]  = rule;

        // Output against the word captured DELAY + 1 edges ago
        if (!ring_rst_n) begin
            if (ring_edge >= 2 && ring_out_valid !== 1'b0) report_error("ring_out_valid high during ring reset");
        end else if (ring_edge >= DELAY + 1) begin
            slot_out = (ring_edge - DELAY - 1) % HISTORY;
            words_checked++;
            case (history_kind[slot_out])
                WORD_LOST, WORD_IDLE: begin
                    if (ring_out_valid !== 1'b0)
                        report_error($sformatf("word %04h out where an idle was due (captured %0t)", ring_out_data, history_time[slot_out]));
                end
                WORD_PASS: begin
                    if (ring_out_valid !== 1'b1 || ring_out_data !== history_data[slot_out])
                        report_error($sformatf("word %04h captured at %0t came out as valid %b data %04h",
                                               history_data[slot_out], history_time[slot_out], ring_out_valid, ring_out_data));
                end
                WORD_COMMAND: begin
                    rule = history_rule[slot_out];
                    if (rule == ANSWER_MUST && core_fall_time > history_time[slot_out]) rule = ANSWER_EITHER;
                    command_write    = history_data[slot_out][14];
                    command_answered = 1'b0;
                    if (ring_out_valid !== 1'b1 || ring_out_data[14:0] !== history_data[slot_out][14:0]) begin
                        report_error($sformatf("own command %04h captured at %0t came out as valid %b data %04h",
                                               history_data[slot_out], history_time[slot_out], ring_out_valid, ring_out_data));
                    end else begin
                        command_answered = ring_out_data[15] & ~history_data[slot_out][15];
                        if (rule == ANSWER_MUST && !command_answered)
                            report_error($sformatf("own command %04h captured at %0t not answered", history_data[slot_out], history_time[slot_out]));
                        if (rule == ANSWER_MUST_NOT && command_answered)
                            report_error($sformatf("own command %04h captured at %0t answered, %s", history_data[slot_out], history_time[slot_out],
                                                   core_rise_time > core_fall_time && history_time[slot_out] > core_rise_time ?
                                                   $sformatf("%0.1f ns after rst_n rose, before the ring side can see the core reset end",
                                                             history_time[slot_out] - core_rise_time) :
                                                   "while the core was in reset"));
                    end
                    if (command_answered) answered_count++;
                    if (history_tag[slot_out] >= 0) request_answered[history_tag[slot_out] % REQUESTS] = command_answered;
                end
                WORD_DATA: begin
                    if (ring_out_valid !== 1'b1) begin
                        report_error($sformatf("data word captured at %0t missing on ring_out", history_time[slot_out]));
                    end else if (command_answered && !command_write) begin
                        if (history_tag[slot_out] >= 0) request_read_data[history_tag[slot_out] % REQUESTS] = ring_out_data;
                    end else if (ring_out_data !== history_data[slot_out]) begin
                        report_error($sformatf("data word %04h captured at %0t changed to %04h",
                                               history_data[slot_out], history_time[slot_out], ring_out_data));
                    end
                    finish_request(history_tag[slot_out], 1'b0);
                end
                default: ;
            endcase
        end else if (ring_out_valid !== 1'b0) begin
            report_error("ring_out_valid high before any word could have passed");
        end

        ring_edge++;
    end

    // DRIVE
    // ring_in changes on the falling edge, so a packet posted on a rising edge is captured one cycle later.
    always @(negedge ring_clk) begin
        if (send_words.size() == 0 && background_percent > 0 && $urandom_range(99) < background_percent) post_random_other();
        if (send_words.size() > 0) begin
            next_word = send_words.pop_front();
            next_tag  = send_tags.pop_front();
        end else begin
            next_word = 17'd0;
            next_tag  = -1;
        end
        ring_in_valid = next_word[16];
        ring_in_data  = next_word[15:0];
        driven_tag    = next_tag;
    end

endmodule
