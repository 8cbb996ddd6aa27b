// Unit clock enables of release 2.0, formed on the release 1.3 RTL and checked against its registers.
`timescale 1ns / 1ps

module unit_enables #(
    parameter int RECIP_WIDTH = 20
) (
    input  logic clk,
    input  logic rst_n,
    input  logic core_rst_n,
    input  logic mbist_request,
    input  logic bist_running,
    input  logic token_valid
);

    localparam int RECIP_STAGES = (RECIP_WIDTH + 1) / 3;
    localparam int UNITS        = 5;
    localparam int GROUPS       = 13;
    localparam int WIDTH        = 1024;
    localparam int REPORT_LIMIT = 10;

    localparam int POINT  = 0;
    localparam int COLUMN = 1;
    localparam int SPLAT  = 2;
    localparam int DRAIN  = 3;
    localparam int BIST   = 4;

    // RESET
    // Every gate is open while the synchronized core reset is asserted, because a reset held
    // from time zero has no edge and gated flops reset only on a clock.
    logic reset_active;

    assign reset_active = !core_rst_n;

    // POINT PATH
    logic [RECIP_STAGES-1:0] recip_valid;

    for (genvar stage = 0; stage < RECIP_STAGES; stage++) begin : g_recip_valid
        assign recip_valid[stage] = u_point_path.u_projector.u_reciprocal.g_stage[stage].valid_q;
    end

    logic point_work;

    assign point_work = u_point_path.u_pixel_input.p0_valid
                      | u_point_path.u_point_converter.p1_valid
                      | u_point_path.u_point_converter.p2_valid
                      | u_point_path.u_point_converter.p3_valid
                      | u_point_path.u_point_converter.p4_valid
                      | u_point_path.u_point_output.point_valid
                      | u_point_path.u_point_output.skid_valid
                      | u_point_path.u_projector.normal_valid
                      | (|recip_valid)
                      | u_point_path.u_projector.partial_valid
                      | u_point_path.u_projector.ratio_valid
                      | u_point_path.u_projector.focal_valid
                      | token_valid;

    // COLUMN ENGINE
    // The load conditions of the engine's own leaf gates, with the first flag of each RAM access
    // pipeline so that its fraction and row bits move on with it.
    logic column_work;

    assign column_work = u_point_path.u_ray_interpolator.access_load
                       | u_point_path.u_ray_interpolator.word_load
                       | u_point_path.u_ray_interpolator.queue_load
                       | u_point_path.u_ray_interpolator.column_load
                       | u_point_path.u_ray_interpolator.redirect
                       | u_point_path.u_ray_interpolator.fetch_issued
                       | u_point_path.u_ray_interpolator.grid_read_issued;

    // SPLAT ENGINE
    logic splat_work;

    assign splat_work = token_valid
                      | (|u_window.u_splat.stage_valid)
                      | (|u_window.u_splat.marker_valid);

    // DRAIN
    logic [3:0] clear_work;

    for (genvar bank = 0; bank < 4; bank++) begin : g_clear_work
        assign clear_work[bank] = (u_window.g_bank[bank].u_clear_queue.queue_count != 3'd0)
                                | u_window.g_bank[bank].u_clear_queue.row_done;
    end

    logic drain_work;

    assign drain_work = u_window.row_valid
                      | u_window.u_drain.alloc_active
                      | (|u_window.u_drain.entry_waiting)
                      | (|u_window.u_drain.entry_reading)
                      | (|u_window.u_drain.entry_ready)
                      | (|u_window.u_drain.read_stage1)
                      | (|u_window.u_drain.read_stage2)
                      | (|u_window.u_drain.read_stage3)
                      | u_window.u_drain.current_valid
                      | u_window.u_fill.center_valid
                      | u_window.u_fill.spare_valid
                      | u_window.u_fill.rect_valid
                      | (|clear_work);

    // UNIT ENABLES
    logic [UNITS-1:0] unit_enable;

    assign unit_enable[POINT]  = point_work | reset_active;
    assign unit_enable[COLUMN] = column_work | bist_running | reset_active;
    assign unit_enable[SPLAT]  = splat_work | reset_active;
    assign unit_enable[DRAIN]  = drain_work | reset_active;
    assign unit_enable[BIST]   = mbist_request | bist_running | reset_active;

    // WATCHED REGISTERS
    // A group's register must keep its value on every edge that its unit's enable leaves closed,
    // where its care bits are set after that edge. Data that only shifts bubbles (splat stages,
    // marker limits, fraction and row bits of a RAM access) is cared for only while its stage is valid.
    // The bypass words of S3 are left out, because their validity is that of words already gone.
    logic [GROUPS-1:0][WIDTH-1:0] state;
    logic [GROUPS-1:0][WIDTH-1:0] care;
    int                           group_unit [GROUPS];
    string                        group_name [GROUPS];

    initial begin
        group_unit[0]  = POINT;
        group_name[0]  = "point converter P1 to P4";
        group_unit[1]  = POINT;
        group_name[1]  = "point output P5";
        group_unit[2]  = POINT;
        group_name[2]  = "projector";
        group_unit[3]  = POINT;
        group_name[3]  = "reciprocal";
        group_unit[4]  = COLUMN;
        group_name[4]  = "column engine data";
        group_unit[5]  = COLUMN;
        group_name[5]  = "column engine access pipeline";
        group_unit[6]  = SPLAT;
        group_name[6]  = "splat control";
        group_unit[7]  = SPLAT;
        group_name[7]  = "splat stage data";
        group_unit[8]  = DRAIN;
        group_name[8]  = "drain engine";
        group_unit[9]  = DRAIN;
        group_name[9]  = "drain fill and rectified output";
        group_unit[10] = DRAIN;
        group_name[10] = "clear queues";
        group_unit[11] = BIST;
        group_name[11] = "BIST controller";
        group_unit[12] = BIST;
        group_name[12] = "BIST comparators";
    end

    // POINT PATH GROUPS
    assign state[0] = WIDTH'({u_point_path.u_point_converter.p1_valid,
                              u_point_path.u_point_converter.p2_valid,
                              u_point_path.u_point_converter.p3_valid,
                              u_point_path.u_point_converter.p4_valid,
                              u_point_path.u_point_converter.p1_range,
                              u_point_path.u_point_converter.p1_ray,
                              u_point_path.u_point_converter.p1_side,
                              u_point_path.u_point_converter.p2_low,
                              u_point_path.u_point_converter.p2_high,
                              u_point_path.u_point_converter.p2_side,
                              u_point_path.u_point_converter.p3_upper,
                              u_point_path.u_point_converter.p3_sticky,
                              u_point_path.u_point_converter.p3_side,
                              u_point_path.u_point_converter.p4_point,
                              u_point_path.u_point_converter.p4_side});
    assign care[0]  = '1;

    assign state[1] = WIDTH'({u_point_path.u_point_output.point_valid,
                              u_point_path.u_point_output.skid_valid,
                              u_point_path.u_point_output.point_data,
                              u_point_path.u_point_output.point_sof,
                              u_point_path.u_point_output.point_eol,
                              u_point_path.u_point_output.skid_point,
                              u_point_path.u_point_output.skid_sof,
                              u_point_path.u_point_output.skid_eol});
    assign care[1]  = '1;

    assign state[2] = WIDTH'({u_point_path.u_projector.normal_valid,
                              u_point_path.u_projector.partial_valid,
                              u_point_path.u_projector.ratio_valid,
                              u_point_path.u_projector.focal_valid,
                              u_point_path.u_projector.token_valid,
                              u_point_path.u_projector.normal_divisor,
                              u_point_path.u_projector.normal_shift,
                              u_point_path.u_projector.normal_x,
                              u_point_path.u_projector.normal_y,
                              u_point_path.u_projector.normal_side,
                              u_point_path.u_projector.partial_x_low,
                              u_point_path.u_projector.partial_x_high,
                              u_point_path.u_projector.partial_y_low,
                              u_point_path.u_projector.partial_y_high,
                              u_point_path.u_projector.partial_shift,
                              u_point_path.u_projector.partial_z,
                              u_point_path.u_projector.partial_side,
                              u_point_path.u_projector.ratio_x,
                              u_point_path.u_projector.ratio_y,
                              u_point_path.u_projector.ratio_z,
                              u_point_path.u_projector.ratio_side,
                              u_point_path.u_projector.focal_u_low,
                              u_point_path.u_projector.focal_u_high,
                              u_point_path.u_projector.focal_v_low,
                              u_point_path.u_projector.focal_v_high,
                              u_point_path.u_projector.focal_z,
                              u_point_path.u_projector.focal_side,
                              u_point_path.u_projector.token_u,
                              u_point_path.u_projector.token_v,
                              u_point_path.u_projector.token_z,
                              u_point_path.u_projector.token_close,
                              u_point_path.u_projector.token_sof,
                              u_point_path.u_projector.token_eol,
                              u_point_path.u_projector.token_in_range,
                              u_point_path.u_projector.token_projected,
                              u_point_path.u_projector.token_line,
                              u_point_path.u_projector.token_displacement});
    assign care[2]  = '1;

    // One slice of 120 bits a reciprocal stage, the last one without a remainder
    localparam int STAGE_BITS = 120;

    logic [RECIP_STAGES-1:0][STAGE_BITS-1:0] recip_state;

    for (genvar stage = 0; stage < RECIP_STAGES; stage++) begin : g_recip_state
        if (stage < RECIP_STAGES - 1) begin : g_middle
            assign recip_state[stage] = STAGE_BITS'({
                u_point_path.u_projector.u_reciprocal.g_stage[stage].valid_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].divisor_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].quotient_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].power_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].tag_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].g_remainder.remainder_q});
        end else begin : g_last
            assign recip_state[stage] = STAGE_BITS'({
                u_point_path.u_projector.u_reciprocal.g_stage[stage].valid_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].divisor_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].quotient_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].power_q,
                u_point_path.u_projector.u_reciprocal.g_stage[stage].tag_q});
        end
    end

    assign state[3] = WIDTH'(recip_state);
    assign care[3]  = '1;

    // COLUMN ENGINE GROUPS
    assign state[4] = WIDTH'({u_point_path.u_ray_interpolator.address_q,
                              u_point_path.u_ray_interpolator.write_data_q,
                              u_point_path.u_ray_interpolator.ram_word,
                              u_point_path.u_ray_interpolator.queue,
                              u_point_path.u_ray_interpolator.column_left,
                              u_point_path.u_ray_interpolator.column_step});
    assign care[4]  = '1;

    assign state[5] = WIDTH'({u_point_path.u_ray_interpolator.fraction_issued,
                              u_point_path.u_ray_interpolator.odd_issued,
                              u_point_path.u_ray_interpolator.fraction_access,
                              u_point_path.u_ray_interpolator.odd_access,
                              u_point_path.u_ray_interpolator.fraction_data,
                              u_point_path.u_ray_interpolator.odd_data,
                              u_point_path.u_ray_interpolator.grid_ram_issued,
                              u_point_path.u_ray_interpolator.grid_ram_access,
                              u_point_path.u_ray_interpolator.grid_ram_data});
    assign care[5]  = WIDTH'({{5{u_point_path.u_ray_interpolator.fetch_issued}},
                              {5{u_point_path.u_ray_interpolator.fetch_access}},
                              {5{u_point_path.u_ray_interpolator.fetch_data}},
                              u_point_path.u_ray_interpolator.grid_read_issued,
                              u_point_path.u_ray_interpolator.grid_read_access,
                              u_point_path.u_ray_interpolator.grid_answer_valid});

    // SPLAT ENGINE GROUPS
    assign state[6] = WIDTH'({u_window.u_splat.stage_valid,
                              u_window.u_splat.write_select,
                              u_window.u_splat.marker_valid});
    assign care[6]  = '1;

    logic [3:1][31:0] stage_data;
    logic [3:1][31:0] stage_care;
    logic [4:1][8:0]  marker_data;
    logic [4:1][8:0]  marker_care;

    for (genvar stage = 1; stage <= 3; stage++) begin : g_stage_data
        assign stage_data[stage] = {u_window.u_splat.stage_key[stage],
                                    u_window.u_splat.stage_half[stage],
                                    u_window.u_splat.stage_z[stage],
                                    u_window.u_splat.stage_source[stage]};
        assign stage_care[stage] = {32{u_window.u_splat.stage_valid[stage]}};
    end

    for (genvar stage = 1; stage <= 4; stage++) begin : g_marker_data
        assign marker_data[stage] = {u_window.u_splat.marker_sof[stage], u_window.u_splat.marker_limit[stage]};
        assign marker_care[stage] = {9{u_window.u_splat.marker_valid[stage]}};
    end

    assign state[7] = WIDTH'({stage_data, marker_data});
    assign care[7]  = WIDTH'({stage_care, marker_care});

    // DRAIN GROUPS
    logic [3:0][31:0] entry_word;

    for (genvar bank = 0; bank < 4; bank++) begin : g_entry_word
        assign entry_word[bank] = u_window.u_drain.g_entry[bank].word;
    end

    assign state[8] = WIDTH'({u_window.u_drain.alloc_active,
                              u_window.u_drain.alloc_word,
                              u_window.u_drain.alloc_address,
                              u_window.u_drain.alloc_first_row,
                              u_window.u_drain.alloc_tag,
                              u_window.u_drain.read_stage1,
                              u_window.u_drain.read_stage2,
                              u_window.u_drain.read_stage3,
                              u_window.u_drain.entry_waiting,
                              u_window.u_drain.entry_reading,
                              u_window.u_drain.entry_ready,
                              u_window.u_drain.entry_address,
                              u_window.u_drain.entry_tag,
                              u_window.u_drain.entry_first_row_flag,
                              u_window.u_drain.entry_row_start,
                              u_window.u_drain.entry_row_end,
                              u_window.u_drain.entry_bank_last,
                              entry_word,
                              u_window.u_drain.head_bank,
                              u_window.u_drain.current_valid,
                              u_window.u_drain.current_half,
                              u_window.u_drain.current_first_row,
                              u_window.u_drain.current_row_start,
                              u_window.u_drain.current_row_end,
                              u_window.u_drain.current_word});
    assign care[8]  = '1;

    assign state[9] = WIDTH'({u_window.u_fill.center_valid,
                              u_window.u_fill.center_value,
                              u_window.u_fill.center_first_column,
                              u_window.u_fill.center_last_column,
                              u_window.u_fill.center_first_row,
                              u_window.u_fill.left_value,
                              u_window.u_fill.row_threshold,
                              u_window.u_fill.left_high,
                              u_window.u_fill.left_low,
                              u_window.u_fill.rect_valid,
                              u_window.u_fill.rect_data,
                              u_window.u_fill.rect_sof,
                              u_window.u_fill.rect_eol,
                              u_window.u_fill.spare_valid,
                              u_window.u_fill.spare_data,
                              u_window.u_fill.spare_sof,
                              u_window.u_fill.spare_eol});
    assign care[9]  = '1;

    localparam int QUEUE_BITS = 64;

    logic [3:0][QUEUE_BITS-1:0] queue_state;

    for (genvar bank = 0; bank < 4; bank++) begin : g_queue_state
        assign queue_state[bank] = QUEUE_BITS'({u_window.g_bank[bank].u_clear_queue.queue_address,
                                                u_window.g_bank[bank].u_clear_queue.queue_tag,
                                                u_window.g_bank[bank].u_clear_queue.queue_last,
                                                u_window.g_bank[bank].u_clear_queue.queue_head,
                                                u_window.g_bank[bank].u_clear_queue.queue_tail,
                                                u_window.g_bank[bank].u_clear_queue.queue_count,
                                                u_window.g_bank[bank].u_clear_queue.row_done,
                                                u_window.g_bank[bank].u_clear_queue.row_done_tag});
    end

    assign state[10] = WIDTH'(queue_state);
    assign care[10]  = '1;

    // BIST GROUPS
    assign state[11] = WIDTH'({u_mbist.state,
                               u_mbist.wait_count,
                               u_mbist.bist_enable,
                               u_mbist.port_b_pass,
                               u_mbist.alternating,
                               u_mbist.element,
                               u_mbist.address,
                               u_mbist.second_op,
                               u_mbist.traffic_halt,
                               u_mbist.bist_running,
                               u_mbist.mbist_done,
                               u_mbist.mbist_fail,
                               u_mbist.ray_mem_enable,
                               u_mbist.ray_write,
                               u_mbist.ray_address,
                               u_mbist.ray_data_bits,
                               u_mbist.bank_a_mem_enable,
                               u_mbist.bank_b_mem_enable,
                               u_mbist.bank_write,
                               u_mbist.bank_address,
                               u_mbist.bank_data_bits,
                               u_mbist.ray_capture,
                               u_mbist.bank_capture,
                               u_mbist.capture_port_b,
                               u_mbist.capture_value,
                               u_mbist.capture_alternating});
    assign care[11]  = '1;

    localparam int COMPARATOR_BITS = 64;

    logic [5:0][COMPARATOR_BITS-1:0] comparator_state;

    for (genvar ram = 0; ram < 2; ram++) begin : g_ray_comparator_state
        assign comparator_state[ram] = COMPARATOR_BITS'({
            u_mbist.g_ray_comparator[ram].u_comparator.captured_data,
            u_mbist.g_ray_comparator[ram].u_comparator.check,
            u_mbist.g_ray_comparator[ram].u_comparator.check_value,
            u_mbist.g_ray_comparator[ram].u_comparator.check_alternating,
            u_mbist.g_ray_comparator[ram].u_comparator.check_invert,
            u_mbist.g_ray_comparator[ram].u_comparator.fail});
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_comparator_state
        assign comparator_state[bank + 2] = COMPARATOR_BITS'({
            u_mbist.g_bank_comparator[bank].u_comparator.captured_data,
            u_mbist.g_bank_comparator[bank].u_comparator.check,
            u_mbist.g_bank_comparator[bank].u_comparator.check_value,
            u_mbist.g_bank_comparator[bank].u_comparator.check_alternating,
            u_mbist.g_bank_comparator[bank].u_comparator.check_invert,
            u_mbist.g_bank_comparator[bank].u_comparator.fail});
    end

    assign state[12] = WIDTH'(comparator_state);
    assign care[12]  = '1;

    // ENABLE-LOW SHARES
    // Counted from the first core reset on. They go to the file named by +enable_shares=,
    // so that the log still ends in the bench's verdict.
    longint edges;
    longint closed_edges [UNITS];
    string  unit_name [UNITS];

    initial begin
        edges = 0;
        foreach (closed_edges[unit]) closed_edges[unit] = 0;
        unit_name[POINT]  = "point_path";
        unit_name[COLUMN] = "column_engine";
        unit_name[SPLAT]  = "splat_engine";
        unit_name[DRAIN]  = "drain";
        unit_name[BIST]   = "bist";
    end

    // CHECK
    // Checking starts with the first core reset, because the flops power up at random.
    logic                         armed;
    logic [UNITS-1:0]             closed;
    logic [GROUPS-1:0][WIDTH-1:0] state_before;
    int                           violations;
    realtime                      first_violation;
    string                        first_group;

    initial begin
        armed      = 1'b0;
        violations = 0;
    end

    always @(posedge clk) begin
        if (armed && core_rst_n) begin
            for (int group = 0; group < GROUPS; group++) begin
                if (closed[group_unit[group]] && ((state[group] ^ state_before[group]) & care[group]) != '0) begin
                    if (violations == 0) begin
                        first_violation = $realtime;
                        first_group     = group_name[group];
                    end
                    if (violations < REPORT_LIMIT) begin
                        $display("ERROR %0t unit enables: %s changed on an edge with its enable low",
                                 $realtime, group_name[group]);
                    end
                    violations++;
                end
            end
        end

        if (armed) begin
            edges++;
            for (int unit = 0; unit < UNITS; unit++) begin
                if (!unit_enable[unit]) closed_edges[unit]++;
            end
        end

        armed        = armed || !core_rst_n;
        closed       = ~unit_enable;
        state_before = state;
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("enable_shares=%s", path)) begin
            file = $fopen(path, "w");
            for (int unit = 0; unit < UNITS; unit++) begin
                $fdisplay(file, "ENABLE %s low %.1f%% of %0d edges", unit_name[unit],
                          edges == 0 ? 0.0 : 100.0 * real'(closed_edges[unit]) / real'(edges), edges);
            end
            $fclose(file);
        end

        if (violations > 0) begin
            $display("ERROR unit enables: %0d changes behind a low enable, the first at %0t in the %s",
                     violations, first_violation, first_group);
        end
    end

endmodule

bind glasseye_ldc unit_enables #(
    .RECIP_WIDTH (RECIP_WIDTH)
) u_unit_enables (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .mbist_request (mbist_request),
    .bist_running  (bist_running),
    .token_valid   (token_valid)
);
