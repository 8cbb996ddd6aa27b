// Drain invariants that make the read_stage2 and entry_waiting terms of the drain's busy redundant.
`timescale 1ns / 1ps

module drain_invariant (
    input logic       clk,
    input logic       rst_n,
    input logic [3:0] read_stage2,
    input logic [3:0] entry_reading,
    input logic [3:0] entry_waiting
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    // Bank edges with read_stage2 set, by the entry flag that covers them. They are added to the
    // file named by +invariant_counts=, so that the log still ends in the bench's verdict.
    longint  edges;
    longint  stage2_edges;
    longint  reading_edges;
    longint  waiting_edges;
    int      violations;
    realtime first_violation;
    logic    armed;

    initial begin
        edges         = 0;
        stage2_edges  = 0;
        reading_edges = 0;
        waiting_edges = 0;
        violations    = 0;
        armed         = 1'b0;
    end

    // CHECK
    // The clock is the drain's gated clock, on whose edges alone these registers change. Checking
    // starts with the first core reset, because the flops power up at random.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed = 1'b1;
        end else if (armed) begin
            edges++;
            for (int bank = 0; bank < 4; bank++) begin
                if (read_stage2[bank]) begin
                    stage2_edges++;
                    if (entry_reading[bank]) begin
                        reading_edges++;
                    end else if (entry_waiting[bank]) begin
                        waiting_edges++;
                    end else begin
                        if (violations == 0) first_violation = $realtime;
                        if (violations < REPORT_LIMIT)
                            $display("ERROR %0t drain invariant: bank %0d read_stage2 set with entry_reading and entry_waiting low",
                                     $realtime, bank);
                        violations++;
                    end
                end
            end
        end
    end

    final begin
        string path;
        int    file;

        if ($value$plusargs("invariant_counts=%s", path)) begin
            file = $fopen(path, "a");
            $fdisplay(file, "stage2 %0d %0d %0d %0d %0d", edges, stage2_edges, reading_edges, waiting_edges, violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR drain invariant: %0d bank edges with read_stage2 alone, the first at %0t",
                     violations, first_violation);
    end

endmodule

// A waiting entry belongs to a row still being allocated, or to one of its last four words, which
// come after the pixel that the fill holds as its center. The center leaves only with the pixel
// after it or as the row's last column, so it stays until the waiting word is read. Halt clears
// the center and lasts until a core reset, and its edges are counted apart. The clock is the free
// one, so that an edge with the drain gate closed is seen as well.
module drain_waiting_invariant (
    input logic       clk,
    input logic       rst_n,
    input logic       halt_held,
    input logic [3:0] entry_waiting,
    input logic       alloc_active,
    input logic       center_valid
);

    localparam int REPORT_LIMIT = 10;

    // COUNTS
    longint  edges;
    longint  waiting_edges;
    longint  alloc_edges;
    longint  center_edges;
    longint  halt_edges;
    int      violations;
    realtime first_violation;
    logic    armed;

    initial begin
        edges         = 0;
        waiting_edges = 0;
        alloc_edges   = 0;
        center_edges  = 0;
        halt_edges    = 0;
        violations    = 0;
        armed         = 1'b0;
    end

    // CHECK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed = 1'b1;
        end else if (armed) begin
            edges++;
            if (entry_waiting != 4'b0000) begin
                waiting_edges++;
                if (alloc_active) begin
                    alloc_edges++;
                end else if (center_valid) begin
                    center_edges++;
                end else if (halt_held) begin
                    halt_edges++;
                end else begin
                    if (violations == 0) first_violation = $realtime;
                    if (violations < REPORT_LIMIT)
                        $display("ERROR %0t drain invariant: entry_waiting %b with alloc_active and the fill's center low",
                                 $realtime, entry_waiting);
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
            $fdisplay(file, "waiting %0d %0d %0d %0d %0d %0d", edges, waiting_edges, alloc_edges, center_edges, halt_edges,
                      violations);
            $fclose(file);
        end

        if (violations > 0)
            $display("ERROR drain invariant: %0d edges with an entry waiting alone, the first at %0t",
                     violations, first_violation);
    end

endmodule

bind drain_engine drain_invariant u_drain_invariant (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_stage2   (read_stage2),
    .entry_reading (entry_reading),
    .entry_waiting (entry_waiting)
);

bind window_unit drain_waiting_invariant u_drain_waiting_invariant (
    .clk           (clk),
    .rst_n         (rst_n),
    .halt_held     (halt_held),
    .entry_waiting (u_drain.entry_waiting),
    .alloc_active  (u_drain.alloc_active),
    .center_valid  (u_fill.center_valid)
);
