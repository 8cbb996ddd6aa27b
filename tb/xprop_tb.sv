// Four-state check that reset leaves no control output of glasseye_ldc unknown.
`timescale 1ns / 1ps

module xprop_tb;

    localparam real CLK_HALF_NS       = 4.35;
    localparam real RING_HALF_NS      = 10.0;
    localparam int  RESET_RING_CYCLES = 8;
    localparam int  LINE_PIXELS       = 8;
    localparam int  FRAME_LINES       = 8;
    localparam int  RUN_CYCLES        = 2400;
    localparam int  ERROR_LIMIT       = 10;

    localparam logic [5:0]  NODE             = 6'h0C;
    localparam logic [7:0]  ADDRESS_BLOCK_ID = 8'h00;
    localparam logic [7:0]  ADDRESS_CY       = 8'h06;
    localparam logic [7:0]  ADDRESS_GRID_X   = 8'h09;
    localparam logic [7:0]  ADDRESS_GRID_Y   = 8'h0A;
    localparam logic [7:0]  ADDRESS_GRID_Z   = 8'h0B;
    localparam logic [15:0] BLOCK_ID         = 16'h4C44;
    localparam int          GRID_WORDS       = 42;        // grid rows 0 and 1
    localparam logic [15:0] RAY_Z            = 16'h7FFF;
    localparam logic [15:0] PRINCIPAL_ROW    = 16'h0100;  // row 2.0 in UQ9.7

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

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #CLK_HALF_NS clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #RING_HALF_NS ring_clk = ~ring_clk;
    end

    // CHECKS
    // Registers start unknown. Checking starts at the first edge of each
    // clock, once its reset has acted.
    logic core_checked;
    logic ring_checked;
    int   errors;
    int   points;
    int   rect_pixels;
    int   writes_answered;
    int   reads_answered;
    logic read_pending;

    initial begin
        core_checked    = 1'b0;
        ring_checked    = 1'b0;
        errors          = 0;
        points          = 0;
        rect_pixels     = 0;
        writes_answered = 0;
        reads_answered  = 0;
        read_pending    = 1'b0;
    end

    task automatic unknown(input string name, input logic value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= ERROR_LIMIT) $display("X at %.2f ns: %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            unknown("depth_ready", depth_ready);
            unknown("point_valid", point_valid);
            unknown("rect_valid", rect_valid);
            unknown("mbist_done", mbist_done);
            unknown("mbist_fail", mbist_fail);
            if (point_valid === 1'b1) begin
                unknown("point_sof", point_sof);
                unknown("point_eol", point_eol);
                points++;
            end
            if (rect_valid === 1'b1) begin
                unknown("rect_sof", rect_sof);
                unknown("rect_eol", rect_eol);
                rect_pixels++;
            end
        end
    end

    // Answered packets are counted, and the read must return the block ID.
    always @(negedge ring_clk) begin
        if (ring_checked) begin
            unknown("ring_out_valid", ring_out_valid);
            if (read_pending) begin
                if (ring_out_valid === 1'b1 && ring_out_data === BLOCK_ID) reads_answered++;
                read_pending = 1'b0;
            end else if (ring_out_valid === 1'b1 && ring_out_data[15] === 1'b1
                         && ring_out_data[13:8] === NODE) begin
                if (ring_out_data[14] === 1'b1) writes_answered++;
                else read_pending = 1'b1;
            end
        end
    end

    // RING
    // A packet is a command word and a data word, followed by an idle word.
    task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data);
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data  <= {1'b0, write, NODE, address};
        @(posedge ring_clk);
        ring_in_data  <= data;
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= '0;
    endtask

    // Rays along the optical axis over grid rows 0 and 1, and a principal
    // point on row 2, put every point of the first lines into the window.
    // Points need defined rays, or the unknown contents of the grid RAMs
    // reach the window's bank selects.
    task automatic load_grid();
        ring_access(1'b1, ADDRESS_CY, PRINCIPAL_ROW);
        ring_access(1'b1, ADDRESS_GRID_X, 16'h0000);
        ring_access(1'b1, ADDRESS_GRID_Y, 16'h0000);
        for (int word = 0; word < GRID_WORDS; word++) ring_access(1'b1, ADDRESS_GRID_Z, RAY_Z);
    endtask

    // DEPTH STREAM
    task automatic send_pixel(input logic [15:0] range_value, input logic sof, input logic eol);
        depth_data  <= range_value;
        depth_sof   <= sof;
        depth_eol   <= eol;
        depth_valid <= 1'b1;
        do @(posedge clk); while (depth_ready !== 1'b1);
        depth_valid <= 1'b0;
        depth_sof   <= 1'b0;
        depth_eol   <= 1'b0;
    endtask

    // Short lines release rows to the drain within a few thousand cycles.
    task automatic send_frame();
        for (int line = 0; line < FRAME_LINES; line++) begin
            for (int column = 0; column < LINE_PIXELS; column++) begin
                send_pixel(16'h0800 + 16'(column), line == 0 && column == 0, column == LINE_PIXELS - 1);
            end
        end
    endtask

    // SEQUENCE
    initial begin
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
        depth_data    = '0;
        depth_valid   = 1'b0;
        depth_sof     = 1'b0;
        depth_eol     = 1'b0;
        point_ready   = 1'b1;
        rect_ready    = 1'b1;
        ring_in_data  = '0;
        ring_in_valid = 1'b0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = '0;
        mbist_en      = 1'b0;

        fork
            begin
                @(posedge clk);
                core_checked = 1'b1;
            end
            begin
                @(posedge ring_clk);
                ring_checked = 1'b1;
            end
        join

        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;

        repeat (8) @(posedge ring_clk);
        load_grid();
        ring_access(1'b0, ADDRESS_BLOCK_ID, 16'h0000);
        repeat (40) @(posedge ring_clk);

        send_frame();
        repeat (RUN_CYCLES) @(posedge clk);

        $display("%0d points, %0d rectified pixels, %0d writes and %0d reads answered",
                 points, rect_pixels, writes_answered, reads_answered);
        if (errors > 0) $fatal(1, "BENCH FAIL %0d unknown control outputs", errors);
        if (points != FRAME_LINES * LINE_PIXELS || rect_pixels == 0
            || writes_answered != GRID_WORDS + 3 || reads_answered != 1)
            $fatal(1, "BENCH FAIL the frame or the register accesses did not complete");
        $display("BENCH PASS");
        $finish;
    end

endmodule
