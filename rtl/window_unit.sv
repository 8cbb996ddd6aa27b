// Output window: splat engine, slot release, drain with hole fill and the post-reset sweep.
module window_unit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             halt,

    // TOKENS
    input  logic             token_valid,
    input  logic             token_close,
    input  logic             token_sof,
    input  logic             token_eol,
    input  logic [7:0]       token_line,
    input  logic [2:0]       token_displacement,
    input  logic             token_in_range,
    input  logic             token_projected,
    input  logic [11:0]      token_u,
    input  logic [11:0]      token_v,
    input  logic [14:0]      token_z,

    // WINDOW SLOTS
    output logic [11:0]      slot_free,
    input  logic             slot_open_valid,
    input  logic [11:0]      slot_open_mask,
    output logic             window_ready,

    // CONFIGURATION AND STATUS
    input  logic [14:0]      cfg_fill_threshold,
    output logic             event_point_dropped,

    // RECTIFIED OUT
    output logic [15:0]      rect_data,
    output logic             rect_valid,
    output logic             rect_sof,
    output logic             rect_eol,
    input  logic             rect_ready,

    // BANK RAMS
    output logic [3:0]       bank_a_mem_enable,
    output logic [3:0]       bank_a_write_enable,
    output logic [3:0]       bank_a_read_enable,
    output logic [3:0][8:0]  bank_a_address,
    output logic [3:0][31:0] bank_a_write_data,
    input  logic [3:0][31:0] bank_a_read_data,
    output logic [3:0]       bank_b_mem_enable,
    output logic [3:0]       bank_b_write_enable,
    output logic [3:0]       bank_b_read_enable,
    output logic [3:0][8:0]  bank_b_address,
    output logic [3:0][31:0] bank_b_write_data,
    input  logic [3:0][31:0] bank_b_read_data   // port B only writes
);

    // HALT
    // The RAM enables and rect_valid take halt as it comes. Everything else stops on a local copy one
    // edge later, which keeps the long wire from the BIST controller off the splat and drain paths.
    logic halt_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halt_held <= 1'b0;
        end else begin
            halt_held <= halt;
        end
    end

    // SWEEP
    logic       sweep_active;
    logic [8:0] sweep_address_a;
    logic [8:0] sweep_address_b;
    logic       sweep_done;

    window_sweep u_sweep (
        .clk             (clk),
        .rst_n           (rst_n),
        .sweep_active    (sweep_active),
        .sweep_address_a (sweep_address_a),
        .sweep_address_b (sweep_address_b),
        .sweep_done      (sweep_done),
        .window_ready    (window_ready)
    );

    // SPLAT ENGINE
    logic [3:0]       splat_read;
    logic [8:0]       splat_read_address;
    logic [3:0][31:0] read_word;
    logic [3:0]       splat_select;
    logic [3:0]       splat_write;
    logic [8:0]       splat_write_address;
    logic [31:0]      splat_write_word;
    logic             release_valid;
    logic             release_sof;
    logic [7:0]       release_limit;

    splat_engine u_splat (
        .clk                 (clk),
        .rst_n               (rst_n),
        .halt                (halt_held),
        .token_valid         (token_valid),
        .token_close         (token_close),
        .token_sof           (token_sof),
        .token_eol           (token_eol),
        .token_line          (token_line),
        .token_displacement  (token_displacement),
        .token_in_range      (token_in_range),
        .token_projected     (token_projected),
        .token_u             (token_u),
        .token_v             (token_v),
        .token_z             (token_z),
        .event_point_dropped (event_point_dropped),
        .read_request        (splat_read),
        .read_address        (splat_read_address),
        .read_word           (read_word),
        .write_select        (splat_select),
        .write_request       (splat_write),
        .write_address       (splat_write_address),
        .write_word          (splat_write_word),
        .release_valid       (release_valid),
        .release_sof         (release_sof),
        .release_limit       (release_limit)
    );

    // SLOTS AND RELEASE
    logic       row_valid;
    logic [3:0] row_slot;
    logic       row_first;
    logic       row_take;
    logic       row_tag;
    logic [3:0] clear_done;
    logic [3:0] clear_done_tag;

    window_slots u_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .sweep_done      (sweep_done),
        .slot_open_valid (slot_open_valid),
        .slot_open_mask  (slot_open_mask),
        .slot_free       (slot_free),
        .clear_done      (clear_done),
        .clear_done_tag  (clear_done_tag),
        .release_valid   (release_valid),
        .release_sof     (release_sof),
        .release_limit   (release_limit),
        .row_valid       (row_valid),
        .row_slot        (row_slot),
        .row_first       (row_first),
        .row_take        (row_take),
        .row_tag         (row_tag)
    );

    // DRAIN
    logic [3:0]       clear_room;
    logic [3:0]       drain_read;
    logic [3:0][8:0]  drain_read_address;
    logic [3:0]       clear_push_tag;
    logic [3:0]       clear_push_last;
    logic             entry_valid;
    logic [15:0]      entry_value;
    logic             entry_first_column;
    logic             entry_last_column;
    logic             entry_first_row;
    logic             entry_take;

    drain_engine u_drain (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .halt               (halt_held),
        .row_valid          (row_valid),
        .row_slot           (row_slot),
        .row_first          (row_first),
        .row_take           (row_take),
        .row_tag            (row_tag),
        .splat_read         (splat_read),
        .clear_room         (clear_room),
        .read_request       (drain_read),
        .read_address       (drain_read_address),
        .read_word          (read_word),
        .clear_tag          (clear_push_tag),
        .clear_last         (clear_push_last),
        .entry_valid        (entry_valid),
        .entry_value        (entry_value),
        .entry_first_column (entry_first_column),
        .entry_last_column  (entry_last_column),
        .entry_first_row    (entry_first_row),
        .entry_take         (entry_take)
    );

    drain_fill u_fill (
        .clk                (clk),
        .rst_n              (rst_n),
        .halt               (halt),
        .halt_held          (halt_held),
        .cfg_fill_threshold (cfg_fill_threshold),
        .entry_valid        (entry_valid),
        .entry_value        (entry_value),
        .entry_first_column (entry_first_column),
        .entry_last_column  (entry_last_column),
        .entry_first_row    (entry_first_row),
        .entry_take         (entry_take),
        .rect_data          (rect_data),
        .rect_valid         (rect_valid),
        .rect_sof           (rect_sof),
        .rect_eol           (rect_eol),
        .rect_ready         (rect_ready)
    );

    // BANK PORTS AND CLEAR QUEUES
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       clear_write;
        logic [8:0] clear_address;

        drain_clear_queue u_clear_queue (
            .clk           (clk),
            .rst_n         (rst_n),
            .halt          (halt_held),
            .push          (drain_read[bank]),
            .push_address  (drain_read_address[bank]),
            .push_tag      (clear_push_tag[bank]),
            .push_last     (clear_push_last[bank]),
            .room          (clear_room[bank]),
            .busy          (splat_select[bank]),
            .clear_write   (clear_write),
            .clear_address (clear_address),
            .row_done      (clear_done[bank]),
            .row_done_tag  (clear_done_tag[bank])
        );

        window_bank_port u_port (
            .clk                 (clk),
            .rst_n               (rst_n),
            .test_enable         (test_enable),
            .halt                (halt),
            .sweep_active        (sweep_active),
            .sweep_address_a     (sweep_address_a),
            .sweep_address_b     (sweep_address_b),
            .splat_read          (splat_read[bank]),
            .splat_read_address  (splat_read_address),
            .drain_read          (drain_read[bank]),
            .drain_read_address  (drain_read_address[bank]),
            .splat_select        (splat_select[bank]),
            .splat_write         (splat_write[bank]),
            .splat_write_address (splat_write_address),
            .splat_write_word    (splat_write_word),
            .clear_write         (clear_write),
            .clear_address       (clear_address),
            .read_word           (read_word[bank]),
            .a_mem_enable        (bank_a_mem_enable[bank]),
            .a_write_enable      (bank_a_write_enable[bank]),
            .a_read_enable       (bank_a_read_enable[bank]),
            .a_address           (bank_a_address[bank]),
            .a_read_data         (bank_a_read_data[bank]),
            .b_mem_enable        (bank_b_mem_enable[bank]),
            .b_write_enable      (bank_b_write_enable[bank]),
            .b_address           (bank_b_address[bank]),
            .b_write_data        (bank_b_write_data[bank])
        );
    end

    // Port A writes only the sweep's zeros, and port B never reads
    assign bank_a_write_data  = '0;
    assign bank_b_read_enable = '0;

endmodule
