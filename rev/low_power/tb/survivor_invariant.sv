// Internal rules that make the mutant survivors of release 2.1 equivalent, each checked where it lives.
`timescale 1ns / 1ps

// A row puts exactly 40 words into each bank's clear queue and the queue starts at entry 0 after a
// reset, so a row's last clear always leaves from entry 3. The row-done tag then reads the same entry
// whatever bit 0 of its select is. The clock is the drain's, on whose edges alone row_done loads.
module clear_queue_invariant (
    input logic       clk,
    input logic       rst_n,
    input logic       pop,
    input logic [1:0] queue_head,
    input logic [3:0] queue_last,
    input logic [3:0] queue_tag
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  edges;
    longint  last_clears;
    longint  odd_tag_edges;        // a select with bit 0 forced high would take another tag
    int      violations;
    realtime first_violation;
    logic    armed;

    initial begin
        edges         = 0;
        last_clears   = 0;
        odd_tag_edges = 0;
        violations    = 0;
        armed         = 1'b0;
    end

    // CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed = 1'b1;
        end else if (armed) begin
            edges++;
            if (queue_tag[queue_head] != queue_tag[queue_head | 2'd1]) odd_tag_edges++;
            if (pop && queue_last[queue_head]) begin
                last_clears++;
                if (queue_head != 2'd3) begin
                    if (violations == 0) first_violation = $realtime;
                    if (violations < REPORT_LIMIT)
                        $display("ERROR %0t clear queue invariant: a row's last clear in entry %0d", $realtime, queue_head);
                    violations++;
                end
            end
        end
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "queue %0d %0d %0d %0d", edges, last_clears, odd_tag_edges, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR clear queue invariant: %0d last clears outside entry 3, the first at %0t", violations,
                     first_violation);
    end

endmodule

// No port A read is requested during the post-reset sweep, and under halt only in its first cycle:
// the splat engine and the drain stop on halt_held, one edge after halt. The clock is the free one,
// which the bank port runs on.
module bank_request_invariant (
    input logic clk,
    input logic rst_n,
    input logic halt,
    input logic sweep_active,
    input logic splat_read,
    input logic drain_read
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  edges;
    longint  sweep_edges;
    longint  halt_edges;
    longint  first_halt_requests;
    int      violations;
    realtime first_violation;
    logic    armed;
    logic    halt_before;

    initial begin
        edges               = 0;
        sweep_edges         = 0;
        halt_edges          = 0;
        first_halt_requests = 0;
        violations          = 0;
        armed               = 1'b0;
        halt_before         = 1'b0;
    end

    function automatic void report(input string what);
        if (violations == 0) first_violation = $realtime;
        if (violations < REPORT_LIMIT)
            $display("ERROR %0t bank port invariant: read requested %s", $realtime, what);
        violations++;
    endfunction

    // CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       = 1'b1;
            halt_before = 1'b0;
        end else if (armed) begin
            edges++;
            if (sweep_active) sweep_edges++;
            if (halt) halt_edges++;
            if (splat_read || drain_read) begin
                if (sweep_active) begin
                    report("during the sweep");
                end else if (halt && halt_before) begin
                    report("after the first cycle of halt");
                end else if (halt) begin
                    first_halt_requests++;
                end
            end
            halt_before = halt;
        end
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "request %0d %0d %0d %0d %0d", edges, sweep_edges, halt_edges, first_halt_requests, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR bank port invariant: %0d reads requested in the sweep or in halt, the first at %0t",
                     violations, first_violation);
    end

endmodule

// Halt comes from the BIST controller, whose DONE state is left only by a core reset, so halt never
// falls between two core resets.
module halt_invariant (
    input logic clk,
    input logic rst_n,
    input logic halt
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  edges;
    longint  halt_edges;
    longint  halts;
    int      violations;
    realtime first_violation;
    logic    armed;
    logic    halt_before;

    initial begin
        edges       = 0;
        halt_edges  = 0;
        halts       = 0;
        violations  = 0;
        armed       = 1'b0;
        halt_before = 1'b0;
    end

    // CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       = 1'b1;
            halt_before = 1'b0;
        end else if (armed) begin
            edges++;
            if (halt) halt_edges++;
            if (halt && !halt_before) halts++;
            if (!halt && halt_before) begin
                if (violations == 0) first_violation = $realtime;
                if (violations < REPORT_LIMIT)
                    $display("ERROR %0t halt invariant: halt fell without a core reset", $realtime);
                violations++;
            end
            halt_before = halt;
        end
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "halt %0d %0d %0d %0d", edges, halt_edges, halts, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR halt invariant: halt fell %0d times between core resets, the first at %0t", violations,
                     first_violation);
    end

endmodule

// From the second edge of halt on, the point unit holds nothing: P0 to P5, the converter and the
// projector have cleared their valid flags, and the skid entry is empty. A stuck skid entry or a
// late stage valid then stalls and loads nothing. The rule is checked on the free clock, because a
// mutant that keeps the unit busy also keeps its gate open. Point clock edges under halt, where the
// halt branch of the point output runs, are counted apart.
module point_halt_invariant (
    input logic clk,
    input logic point_clk,
    input logic rst_n,
    input logic halt,
    input logic point_busy,
    input logic skid_valid,
    input logic point_valid
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  edges;
    longint  held_edges;
    longint  halts;
    longint  busy_halts;            // the unit held an item at the first edge of halt
    longint  skid_halts;            // the skid entry was full at the first edge of halt
    longint  branch_edges;
    int      violations;
    realtime first_violation;
    logic    armed;
    logic    halt_before;

    initial begin
        edges        = 0;
        held_edges   = 0;
        halts        = 0;
        busy_halts   = 0;
        skid_halts   = 0;
        branch_edges = 0;
        violations   = 0;
        armed        = 1'b0;
        halt_before  = 1'b0;
    end

    // CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       = 1'b1;
            halt_before = 1'b0;
        end else if (armed) begin
            edges++;
            if (halt && halt_before) begin
                held_edges++;
                if (point_busy) begin
                    if (violations == 0) first_violation = $realtime;
                    if (violations < REPORT_LIMIT)
                        $display("ERROR %0t point invariant: point unit busy after the first edge of halt (skid %b point %b)",
                                 $realtime, skid_valid, point_valid);
                    violations++;
                end
            end else if (halt) begin
                halts++;
                if (point_busy) busy_halts++;
                if (skid_valid) skid_halts++;
            end
            halt_before = halt;
        end
    end

    always @(posedge point_clk) begin
        if (armed && rst_n && halt) branch_edges++;
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "point %0d %0d %0d %0d %0d %0d %0d", edges, held_edges, halts, busy_halts, skid_halts,
                      branch_edges, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR point invariant: %0d edges with the point unit busy under halt, the first at %0t", violations,
                     first_violation);
    end

endmodule

// The core reset synchronizer holds the core reset for exactly two clk edges after rst_n is released,
// whatever the pin's pulse, so every flop on the free clock takes its D input twice at the end of
// each core reset. At those two edges halt and the inputs of sweep_done and fetch_data are low,
// because they depend on reset registers alone. Earlier edges of a reset are not checked: a flop
// that powers up inside a reset keeps its random value in simulation until its clock runs. With
// scan_mode high the synchronizer is bypassed, and such resets are counted apart.
module reset_invariant (
    input logic clk,
    input logic rst_n,                  // the pin
    input logic core_rst_n,
    input logic scan_mode,
    input logic halt,
    input logic sweep_done_next,
    input logic fetch_data_next
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  resets;
    longint  reset_edges;
    longint  release_edges;
    longint  scan_resets;
    int      violations;
    realtime first_violation;
    logic    in_reset;
    int      edges_since_release;

    initial begin
        resets              = 0;
        reset_edges         = 0;
        release_edges       = 0;
        scan_resets         = 0;
        violations          = 0;
        in_reset            = 1'b0;
        edges_since_release = 0;
    end

    function automatic void report(input string what);
        if (violations == 0) first_violation = $realtime;
        if (violations < REPORT_LIMIT) $display("ERROR %0t reset invariant: %s", $realtime, what);
        violations++;
    endfunction

    // CHECK
    // A reset still held when the run ends is not counted.
    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_reset = 1'b1;
            reset_edges++;
            if (rst_n) begin
                edges_since_release++;
                if (halt || sweep_done_next || fetch_data_next)
                    report($sformatf("halt %b, sweep_done input %b, fetch_data input %b at a clk edge after rst_n's release",
                                     halt, sweep_done_next, fetch_data_next));
            end else begin
                edges_since_release = 0;
            end
        end else if (in_reset) begin
            in_reset = 1'b0;
            resets++;
            release_edges += edges_since_release;
            if (scan_mode) begin
                scan_resets++;
            end else if (edges_since_release != 2) begin
                report($sformatf("core reset released %0d clk edges after rst_n", edges_since_release));
            end
            edges_since_release = 0;
        end
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "reset %0d %0d %0d %0d %0d", resets, reset_edges, release_edges, scan_resets, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR reset invariant: %0d core reset faults, the first at %0t", violations, first_violation);
    end

endmodule

bind drain_clear_queue clear_queue_invariant u_clear_queue_invariant (
    .clk        (clk),
    .rst_n      (rst_n),
    .pop        (pop),
    .queue_head (queue_head),
    .queue_last (queue_last),
    .queue_tag  (queue_tag)
);

bind window_bank_port bank_request_invariant u_bank_request_invariant (
    .clk          (clk),
    .rst_n        (rst_n),
    .halt         (halt),
    .sweep_active (sweep_active),
    .splat_read   (splat_read),
    .drain_read   (drain_read)
);

bind glasseye_ldc halt_invariant u_halt_invariant (
    .clk   (clk),
    .rst_n (core_rst_n),
    .halt  (traffic_halt)
);

bind point_path point_halt_invariant u_point_halt_invariant (
    .clk         (clk),
    .point_clk   (point_clk),
    .rst_n       (rst_n),
    .halt        (halt),
    .point_busy  (point_busy),
    .skid_valid  (u_point_output.skid_valid),
    .point_valid (u_point_output.point_valid)
);

bind glasseye_ldc reset_invariant u_reset_invariant (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .halt            (traffic_halt),
    .sweep_done_next (u_window.u_sweep.sweep_active && u_window.u_sweep.sweep_count == 8'd239),
    .fetch_data_next (u_point_path.u_ray_interpolator.fetch_access && !u_point_path.u_ray_interpolator.redirect)
);
