// Records every output port of glasseye_ldc on every edge of its clock, as running hashes and an optional window.
module port_trace (
    input logic        clk,
    input logic        depth_ready,
    input logic [47:0] point_data,
    input logic        point_valid,
    input logic        point_sof,
    input logic        point_eol,
    input logic [15:0] rect_data,
    input logic        rect_valid,
    input logic        rect_sof,
    input logic        rect_eol,
    input logic        mbist_done,
    input logic        mbist_fail,
    input logic        ring_clk,
    input logic [15:0] ring_out_data,
    input logic        ring_out_valid
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam longint unsigned HASH_START = 64'hCBF2_9CE4_8422_2325;
    localparam longint unsigned HASH_PRIME = 64'h0000_0100_0000_01B3;

    // SETTINGS
    string  file_name;
    int     file;
    longint interval;
    real    from_ns;
    real    to_ns;

    // RUNNING STATE PER CLOCK
    longint unsigned core_hash;
    longint unsigned ring_hash;
    longint          core_edges;
    longint          ring_edges;

    initial begin
        file = 0;
        core_hash  = HASH_START;
        ring_hash  = HASH_START;
        core_edges = 0;
        ring_edges = 0;
        if (!$value$plusargs("port_trace_interval=%d", interval)) interval = 8192;
        if (!$value$plusargs("port_trace_from_ns=%f", from_ns)) from_ns = -1.0;
        if (!$value$plusargs("port_trace_to_ns=%f", to_ns)) to_ns = 1.0e18;
        if ($value$plusargs("port_trace=%s", file_name)) begin
            file = $fopen(file_name, "w");
            if (file == 0) $display("ERROR port trace: cannot open %s", file_name);
            else $fdisplay(file, "START interval %0d from_ns %0.3f", interval, from_ns);
        end
    end

    // The value of every port goes into the hash in fixed fields, so that a shift between two ports
    // cannot cancel out.
    function automatic longint unsigned mix(input longint unsigned hash, input longint unsigned value);
        for (int i = 0; i < 8; i++) hash = (hash ^ ((value >> (8 * i)) & 64'hFF)) * HASH_PRIME;
        return hash;
    endfunction

    function automatic logic in_window();
        return from_ns >= 0.0 && $realtime >= from_ns && $realtime <= to_ns;
    endfunction

    // CORE CLOCK
    // Ports are read as the edge sees them, before any register behind it takes its new value.
    always @(posedge clk) begin
        if (file != 0) begin
            core_hash = mix(core_hash, {16'd0, point_data});
            core_hash = mix(core_hash, {rect_data, 8'd0, depth_ready, point_valid, point_sof, point_eol,
                                        rect_valid, rect_sof, rect_eol, mbist_done, 8'd0, 7'd0, mbist_fail, 16'd0});
            core_edges++;
            if (in_window())
                $fdisplay(file, "EDGE clk %0d %0.3f depth_ready %b point_valid %b point_sof %b point_eol %b point_data %012h rect_valid %b rect_sof %b rect_eol %b rect_data %04h mbist_done %b mbist_fail %b",
                          core_edges, $realtime, depth_ready, point_valid, point_sof, point_eol, point_data,
                          rect_valid, rect_sof, rect_eol, rect_data, mbist_done, mbist_fail);
            if (core_edges % interval == 0)
                $fdisplay(file, "CHECK clk %0d %0.3f %016h", core_edges, $realtime, core_hash);
        end
    end

    // RING CLOCK
    always @(posedge ring_clk) begin
        if (file != 0) begin
            ring_hash = mix(ring_hash, {47'd0, ring_out_valid, ring_out_data});
            ring_edges++;
            if (in_window())
                $fdisplay(file, "EDGE ring %0d %0.3f ring_out_valid %b ring_out_data %04h",
                          ring_edges, $realtime, ring_out_valid, ring_out_data);
            if (ring_edges % interval == 0)
                $fdisplay(file, "CHECK ring %0d %0.3f %016h", ring_edges, $realtime, ring_hash);
        end
    end

    // A run that ends without these lines did not finish
    final begin
        if (file != 0) begin
            $fdisplay(file, "END clk %0d %0.3f %016h", core_edges, $realtime, core_hash);
            $fdisplay(file, "END ring %0d %0.3f %016h", ring_edges, $realtime, ring_hash);
            $fclose(file);
        end
    end

endmodule

bind glasseye_ldc port_trace u_port_trace (
    .clk            (clk),
    .depth_ready    (depth_ready),
    .point_data     (point_data),
    .point_valid    (point_valid),
    .point_sof      (point_sof),
    .point_eol      (point_eol),
    .rect_data      (rect_data),
    .rect_valid     (rect_valid),
    .rect_sof       (rect_sof),
    .rect_eol       (rect_eol),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .ring_clk       (ring_clk),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
);
