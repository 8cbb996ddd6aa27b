// Lens-distortion and depth-to-point converter of the iToF depth processor.
module glasseye_ldc #(
    parameter int RECIP_WIDTH = 20
) (
    input  logic        clk,
    input  logic        rst_n,

    // DEPTH IN
    input  logic [15:0] depth_data,
    input  logic        depth_valid,
    input  logic        depth_sof,
    input  logic        depth_eol,
    output logic        depth_ready,

    // POINT OUT
    output logic [47:0] point_data,
    output logic        point_valid,
    output logic        point_sof,
    output logic        point_eol,
    input  logic        point_ready,

    // RECTIFIED OUT
    output logic [15:0] rect_data,
    output logic        rect_valid,
    output logic        rect_sof,
    output logic        rect_eol,
    input  logic        rect_ready,

    // RING
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    // SCAN
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // BIST
    input  logic        mbist_en,
    output logic        mbist_done,
    output logic        mbist_fail
);

    // RESETS AND MODE INPUTS
    logic core_rst_n;
    logic ring_rst_sync_n;
    logic mbist_request;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    sync_2ff u_mbist_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (mbist_en),
        .q     (mbist_request)
    );

    // Chains are stitched after placement
    assign scan_out = 8'h00;

    // REGISTER ACCESS, CORE SIDE OF THE RING
    logic        reg_request_valid;
    logic        reg_request_write;
    logic [7:0]  reg_request_address;
    logic [15:0] reg_request_data;
    logic        reg_answer_valid;
    logic [15:0] reg_answer_data;

    // CONFIGURATION AND STATUS
    logic [2:0]  cfg_displacement;
    logic [14:0] cfg_fill_threshold;
    logic [15:0] cfg_fx;
    logic [15:0] cfg_fy;
    logic [15:0] cfg_cx;
    logic [15:0] cfg_cy;
    logic [2:0]  cfg_bist_inject_ram;
    logic        cfg_bist_inject_enable;

    logic        event_short_line;
    logic        event_long_line;
    logic        event_early_sof;
    logic        event_extra_line;
    logic        event_wait_sof;
    logic        event_point_dropped;

    logic [5:0]  bist_fail;
    logic        bist_done;
    logic        bist_running;
    logic        traffic_halt;

    // GRID ACCESS
    logic        grid_request_valid;
    logic        grid_request_write;
    logic [3:0]  grid_request_row;
    logic [4:0]  grid_request_column;
    logic [47:0] grid_request_data;
    logic        grid_answer_valid;
    logic [47:0] grid_answer_data;

    // TOKENS, POINT PATH TO WINDOW
    logic        token_valid;
    logic        token_close;
    logic        token_sof;
    logic        token_eol;
    logic [7:0]  token_line;
    logic [2:0]  token_displacement;
    logic        token_in_range;
    logic        token_projected;
    logic [11:0] token_u;
    logic [11:0] token_v;
    logic [14:0] token_z;

    // WINDOW SLOTS
    logic [11:0] slot_free;
    logic        slot_open_valid;
    logic [11:0] slot_open_mask;
    logic        window_ready;

    // RAM FUNCTIONAL PORTS
    logic [1:0]       ray_mem_enable;
    logic [1:0]       ray_write_enable;
    logic [1:0]       ray_read_enable;
    logic [1:0][7:0]  ray_address;
    logic [1:0][47:0] ray_write_data;
    logic [1:0][47:0] ray_read_data;

    logic [3:0]       bank_a_mem_enable;
    logic [3:0]       bank_a_write_enable;
    logic [3:0]       bank_a_read_enable;
    logic [3:0][8:0]  bank_a_address;
    logic [3:0][31:0] bank_a_write_data;
    logic [3:0][31:0] bank_a_read_data;
    logic [3:0]       bank_b_mem_enable;
    logic [3:0]       bank_b_write_enable;
    logic [3:0]       bank_b_read_enable;
    logic [3:0][8:0]  bank_b_address;
    logic [3:0][31:0] bank_b_write_data;
    logic [3:0][31:0] bank_b_read_data;

    // RAM BIST PORTS
    logic [1:0]       ray_bist_enable;
    logic [1:0]       ray_bist_mem_enable;
    logic [1:0]       ray_bist_write_enable;
    logic [1:0]       ray_bist_read_enable;
    logic [1:0][7:0]  ray_bist_address;
    logic [1:0][47:0] ray_bist_write_data;

    logic [3:0]       bank_a_bist_enable;
    logic [3:0]       bank_a_bist_mem_enable;
    logic [3:0]       bank_a_bist_write_enable;
    logic [3:0]       bank_a_bist_read_enable;
    logic [3:0][8:0]  bank_a_bist_address;
    logic [3:0][31:0] bank_a_bist_write_data;
    logic [3:0]       bank_b_bist_enable;
    logic [3:0]       bank_b_bist_mem_enable;
    logic [3:0]       bank_b_bist_write_enable;
    logic [3:0]       bank_b_bist_read_enable;
    logic [3:0][8:0]  bank_b_bist_address;
    logic [3:0][31:0] bank_b_bist_write_data;

    // POINT PATH: P0 TO P5, INTERPOLATOR, CONVERTER, PROJECTOR
    point_path #(
        .RECIP_WIDTH (RECIP_WIDTH)
    ) u_point_path (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (scan_en),
        .halt                (traffic_halt),
        .depth_data          (depth_data),
        .depth_valid         (depth_valid),
        .depth_sof           (depth_sof),
        .depth_eol           (depth_eol),
        .depth_ready         (depth_ready),
        .point_data          (point_data),
        .point_valid         (point_valid),
        .point_sof           (point_sof),
        .point_eol           (point_eol),
        .point_ready         (point_ready),
        .cfg_displacement    (cfg_displacement),
        .cfg_fx              (cfg_fx),
        .cfg_fy              (cfg_fy),
        .cfg_cx              (cfg_cx),
        .cfg_cy              (cfg_cy),
        .grid_request_valid  (grid_request_valid),
        .grid_request_write  (grid_request_write),
        .grid_request_row    (grid_request_row),
        .grid_request_column (grid_request_column),
        .grid_request_data   (grid_request_data),
        .grid_answer_valid   (grid_answer_valid),
        .grid_answer_data    (grid_answer_data),
        .ray_mem_enable      (ray_mem_enable),
        .ray_write_enable    (ray_write_enable),
        .ray_read_enable     (ray_read_enable),
        .ray_address         (ray_address),
        .ray_write_data      (ray_write_data),
        .ray_read_data       (ray_read_data),
        .slot_free           (slot_free),
        .slot_open_valid     (slot_open_valid),
        .slot_open_mask      (slot_open_mask),
        .window_ready        (window_ready),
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
        .event_short_line    (event_short_line),
        .event_long_line     (event_long_line),
        .event_early_sof     (event_early_sof),
        .event_extra_line    (event_extra_line),
        .event_wait_sof      (event_wait_sof)
    );

    // WINDOW: SPLAT ENGINE, DRAIN, CLEAR SWEEP, RECTIFIED OUTPUT
    window_unit u_window (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_enable         (scan_en),
        .halt                (traffic_halt),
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
        .slot_free           (slot_free),
        .slot_open_valid     (slot_open_valid),
        .slot_open_mask      (slot_open_mask),
        .window_ready        (window_ready),
        .cfg_fill_threshold  (cfg_fill_threshold),
        .event_point_dropped (event_point_dropped),
        .rect_data           (rect_data),
        .rect_valid          (rect_valid),
        .rect_sof            (rect_sof),
        .rect_eol            (rect_eol),
        .rect_ready          (rect_ready),
        .bank_a_mem_enable   (bank_a_mem_enable),
        .bank_a_write_enable (bank_a_write_enable),
        .bank_a_read_enable  (bank_a_read_enable),
        .bank_a_address      (bank_a_address),
        .bank_a_write_data   (bank_a_write_data),
        .bank_a_read_data    (bank_a_read_data),
        .bank_b_mem_enable   (bank_b_mem_enable),
        .bank_b_write_enable (bank_b_write_enable),
        .bank_b_read_enable  (bank_b_read_enable),
        .bank_b_address      (bank_b_address),
        .bank_b_write_data   (bank_b_write_data),
        .bank_b_read_data    (bank_b_read_data)
    );

    // RING NODE
    ring_node u_ring_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_sync_n),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_mode           (scan_mode),
        .ring_in_data        (ring_in_data),
        .ring_in_valid       (ring_in_valid),
        .ring_out_data       (ring_out_data),
        .ring_out_valid      (ring_out_valid),
        .reg_request_valid   (reg_request_valid),
        .reg_request_write   (reg_request_write),
        .reg_request_address (reg_request_address),
        .reg_request_data    (reg_request_data),
        .reg_answer_valid    (reg_answer_valid),
        .reg_answer_data     (reg_answer_data)
    );

    // REGISTER FILE
    register_file u_registers (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .test_enable            (scan_en),
        .reg_request_valid      (reg_request_valid),
        .reg_request_write      (reg_request_write),
        .reg_request_address    (reg_request_address),
        .reg_request_data       (reg_request_data),
        .reg_answer_valid       (reg_answer_valid),
        .reg_answer_data        (reg_answer_data),
        .cfg_displacement       (cfg_displacement),
        .cfg_fill_threshold     (cfg_fill_threshold),
        .cfg_fx                 (cfg_fx),
        .cfg_fy                 (cfg_fy),
        .cfg_cx                 (cfg_cx),
        .cfg_cy                 (cfg_cy),
        .cfg_bist_inject_ram    (cfg_bist_inject_ram),
        .cfg_bist_inject_enable (cfg_bist_inject_enable),
        .grid_request_valid     (grid_request_valid),
        .grid_request_write     (grid_request_write),
        .grid_request_row       (grid_request_row),
        .grid_request_column    (grid_request_column),
        .grid_request_data      (grid_request_data),
        .grid_answer_valid      (grid_answer_valid),
        .grid_answer_data       (grid_answer_data),
        .event_short_line       (event_short_line),
        .event_long_line        (event_long_line),
        .event_early_sof        (event_early_sof),
        .event_extra_line       (event_extra_line),
        .event_wait_sof         (event_wait_sof),
        .event_point_dropped    (event_point_dropped),
        .bist_fail              (bist_fail),
        .bist_done              (bist_done),
        .bist_running           (bist_running)
    );

    // MEMORY BIST
    mbist_controller u_mbist (
        .clk                      (clk),
        .rst_n                    (core_rst_n),
        .mbist_request            (mbist_request),
        .cfg_inject_ram           (cfg_bist_inject_ram),
        .cfg_inject_enable        (cfg_bist_inject_enable),
        .traffic_halt             (traffic_halt),
        .bist_fail                (bist_fail),
        .bist_done                (bist_done),
        .bist_running             (bist_running),
        .mbist_done               (mbist_done),
        .mbist_fail               (mbist_fail),
        .ray_bist_enable          (ray_bist_enable),
        .ray_bist_mem_enable      (ray_bist_mem_enable),
        .ray_bist_write_enable    (ray_bist_write_enable),
        .ray_bist_read_enable     (ray_bist_read_enable),
        .ray_bist_address         (ray_bist_address),
        .ray_bist_write_data      (ray_bist_write_data),
        .ray_read_data            (ray_read_data),
        .bank_a_bist_enable       (bank_a_bist_enable),
        .bank_a_bist_mem_enable   (bank_a_bist_mem_enable),
        .bank_a_bist_write_enable (bank_a_bist_write_enable),
        .bank_a_bist_read_enable  (bank_a_bist_read_enable),
        .bank_a_bist_address      (bank_a_bist_address),
        .bank_a_bist_write_data   (bank_a_bist_write_data),
        .bank_a_read_data         (bank_a_read_data),
        .bank_b_bist_enable       (bank_b_bist_enable),
        .bank_b_bist_mem_enable   (bank_b_bist_mem_enable),
        .bank_b_bist_write_enable (bank_b_bist_write_enable),
        .bank_b_bist_read_enable  (bank_b_bist_read_enable),
        .bank_b_bist_address      (bank_b_bist_address),
        .bank_b_bist_write_data   (bank_b_bist_write_data),
        .bank_b_read_data         (bank_b_read_data)
    );

    // RAY GRID RAMS
    for (genvar ram = 0; ram < 2; ram++) begin : g_ray_ram
        ray_ram u_ray_ram (
            .clk               (clk),
            .mem_enable        (ray_mem_enable[ram]),
            .write_enable      (ray_write_enable[ram]),
            .read_enable       (ray_read_enable[ram]),
            .address           (ray_address[ram]),
            .write_data        (ray_write_data[ram]),
            .read_data         (ray_read_data[ram]),
            .bist_enable       (ray_bist_enable[ram]),
            .bist_mem_enable   (ray_bist_mem_enable[ram]),
            .bist_write_enable (ray_bist_write_enable[ram]),
            .bist_read_enable  (ray_bist_read_enable[ram]),
            .bist_address      (ray_bist_address[ram]),
            .bist_write_data   (ray_bist_write_data[ram])
        );
    end

    // WINDOW BANK RAMS
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_ram
        window_ram u_bank_ram (
            .clk                 (clk),
            .a_mem_enable        (bank_a_mem_enable[bank]),
            .a_write_enable      (bank_a_write_enable[bank]),
            .a_read_enable       (bank_a_read_enable[bank]),
            .a_address           (bank_a_address[bank]),
            .a_write_data        (bank_a_write_data[bank]),
            .a_read_data         (bank_a_read_data[bank]),
            .b_mem_enable        (bank_b_mem_enable[bank]),
            .b_write_enable      (bank_b_write_enable[bank]),
            .b_read_enable       (bank_b_read_enable[bank]),
            .b_address           (bank_b_address[bank]),
            .b_write_data        (bank_b_write_data[bank]),
            .b_read_data         (bank_b_read_data[bank]),
            .a_bist_enable       (bank_a_bist_enable[bank]),
            .a_bist_mem_enable   (bank_a_bist_mem_enable[bank]),
            .a_bist_write_enable (bank_a_bist_write_enable[bank]),
            .a_bist_read_enable  (bank_a_bist_read_enable[bank]),
            .a_bist_address      (bank_a_bist_address[bank]),
            .a_bist_write_data   (bank_a_bist_write_data[bank]),
            .b_bist_enable       (bank_b_bist_enable[bank]),
            .b_bist_mem_enable   (bank_b_bist_mem_enable[bank]),
            .b_bist_write_enable (bank_b_bist_write_enable[bank]),
            .b_bist_read_enable  (bank_b_bist_read_enable[bank]),
            .b_bist_address      (bank_b_bist_address[bank]),
            .b_bist_write_data   (bank_b_bist_write_data[bank])
        );
    end

endmodule
