// Point path from depth input to point output, with the ray interpolator and the projector.
module point_path #(
    parameter int RECIP_WIDTH = 18
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             halt,

    // DEPTH IN
    input  logic [15:0]      depth_data,
    input  logic             depth_valid,
    input  logic             depth_sof,
    input  logic             depth_eol,
    output logic             depth_ready,

    // POINT OUT
    output logic [47:0]      point_data,
    output logic             point_valid,
    output logic             point_sof,
    output logic             point_eol,
    input  logic             point_ready,

    // CONFIGURATION
    input  logic [2:0]       cfg_displacement,
    input  logic [15:0]      cfg_fx,
    input  logic [15:0]      cfg_fy,
    input  logic [15:0]      cfg_cx,
    input  logic [15:0]      cfg_cy,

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
    input  logic [1:0][47:0] ray_read_data,

    // WINDOW SLOTS
    input  logic [11:0]      slot_free,
    output logic             slot_open_valid,
    output logic [11:0]      slot_open_mask,
    input  logic             window_ready,

    // TOKENS
    output logic             token_valid,
    output logic             token_close,
    output logic             token_sof,
    output logic             token_eol,
    output logic [7:0]       token_line,
    output logic [2:0]       token_displacement,
    output logic             token_in_range,
    output logic             token_projected,
    output logic [11:0]      token_u,
    output logic [11:0]      token_v,
    output logic [14:0]      token_z,

    // STATUS EVENTS
    output logic             event_short_line,
    output logic             event_long_line,
    output logic             event_early_sof,
    output logic             event_extra_line,
    output logic             event_wait_sof
);

    logic advance;

    // P0 TO ENGINE
    logic       column_demand;
    logic       columns_ready;
    logic       pixel_fire;
    logic [8:0] pixel_column;
    logic [7:0] pixel_line;
    logic       pixel_eol;

    // P0 TO P1
    logic        item_valid;
    logic [15:0] item_range;
    logic [47:0] item_ray;
    logic        item_interpolate;
    logic        item_sof;
    logic        item_eol;
    logic        item_close;
    logic        item_token;
    logic        item_in_range;
    logic [7:0]  item_line;
    logic [2:0]  item_displacement;

    // P4
    logic        p4_valid;
    logic [47:0] p4_point;
    logic        p4_sof;
    logic        p4_eol;
    logic        p4_close;
    logic        p4_token;
    logic        p4_in_range;
    logic [7:0]  p4_line;
    logic [2:0]  p4_displacement;

    pixel_input u_pixel_input (
        .clk                (clk),
        .rst_n              (rst_n),
        .halt               (halt),
        .window_ready       (window_ready),
        .advance            (advance),
        .depth_data         (depth_data),
        .depth_valid        (depth_valid),
        .depth_sof          (depth_sof),
        .depth_eol          (depth_eol),
        .depth_ready        (depth_ready),
        .cfg_displacement   (cfg_displacement),
        .slot_free          (slot_free),
        .slot_open_valid    (slot_open_valid),
        .slot_open_mask     (slot_open_mask),
        .columns_ready      (columns_ready),
        .column_demand      (column_demand),
        .pixel_fire         (pixel_fire),
        .pixel_column       (pixel_column),
        .pixel_line         (pixel_line),
        .pixel_eol          (pixel_eol),
        .item_valid         (item_valid),
        .item_range         (item_range),
        .item_interpolate   (item_interpolate),
        .item_sof           (item_sof),
        .item_eol           (item_eol),
        .item_close         (item_close),
        .item_token         (item_token),
        .item_in_range      (item_in_range),
        .item_line          (item_line),
        .item_displacement  (item_displacement),
        .event_short_line   (event_short_line),
        .event_long_line    (event_long_line),
        .event_early_sof    (event_early_sof),
        .event_extra_line   (event_extra_line),
        .event_wait_sof     (event_wait_sof)
    );

    ray_interpolator u_ray_interpolator (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .halt                (halt),
        .column_demand       (column_demand),
        .pixel_fire          (pixel_fire),
        .pixel_column        (pixel_column),
        .pixel_line          (pixel_line),
        .pixel_eol           (pixel_eol),
        .columns_ready       (columns_ready),
        .ray                 (item_ray),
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
        .ray_read_data       (ray_read_data)
    );

    point_converter u_point_converter (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .halt             (halt),
        .advance          (advance),
        .in_valid         (item_valid),
        .in_range         (item_range),
        .in_ray           (item_ray),
        .in_interpolate   (item_interpolate),
        .in_sof           (item_sof),
        .in_eol           (item_eol),
        .in_close         (item_close),
        .in_token         (item_token),
        .in_in_range      (item_in_range),
        .in_line          (item_line),
        .in_displacement  (item_displacement),
        .out_valid        (p4_valid),
        .out_point        (p4_point),
        .out_sof          (p4_sof),
        .out_eol          (p4_eol),
        .out_close        (p4_close),
        .out_token        (p4_token),
        .out_in_range     (p4_in_range),
        .out_line         (p4_line),
        .out_displacement (p4_displacement)
    );

    // Items leave P4 together: the point into P5 and the token into the projector.
    point_output u_point_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .halt        (halt),
        .in_valid    (advance & p4_valid & ~p4_close),
        .in_point    (p4_point),
        .in_sof      (p4_sof),
        .in_eol      (p4_eol),
        .advance     (advance),
        .point_data  (point_data),
        .point_valid (point_valid),
        .point_sof   (point_sof),
        .point_eol   (point_eol),
        .point_ready (point_ready)
    );

    projector #(
        .RECIP_WIDTH (RECIP_WIDTH)
    ) u_projector (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .halt               (halt),
        .in_valid           (advance & p4_valid & p4_token),
        .in_point           (p4_point),
        .in_close           (p4_close),
        .in_sof             (p4_sof),
        .in_eol             (p4_eol),
        .in_in_range        (p4_in_range),
        .in_line            (p4_line),
        .in_displacement    (p4_displacement),
        .cfg_fx             (cfg_fx),
        .cfg_fy             (cfg_fy),
        .cfg_cx             (cfg_cx),
        .cfg_cy             (cfg_cy),
        .token_valid        (token_valid),
        .token_close        (token_close),
        .token_sof          (token_sof),
        .token_eol          (token_eol),
        .token_line         (token_line),
        .token_displacement (token_displacement),
        .token_in_range     (token_in_range),
        .token_projected    (token_projected),
        .token_u            (token_u),
        .token_v            (token_v),
        .token_z            (token_z)
    );

endmodule
