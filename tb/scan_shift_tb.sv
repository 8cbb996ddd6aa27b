// Scan shift through the eight stitched chains of a glasseye_ldc netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam real HALF_NS      = 20.0;   // both clocks at 40 ns in scan_shift mode
    localparam int  ERROR_LIMIT  = 10;

    // DUT PORTS
    logic              clk;
    logic              ring_clk;
    logic              scan_en;
    logic              scan_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic [47:0] point_data;
    logic [15:0] rect_data;
    logic [15:0] ring_out_data;
    logic        depth_ready;
    logic        point_valid;
    logic        point_sof;
    logic        point_eol;
    logic        rect_valid;
    logic        rect_sof;
    logic        rect_eol;
    logic        ring_out_valid;
    logic        mbist_done;
    logic        mbist_fail;

    glasseye_ldc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .depth_data     (16'h0000),
        .depth_valid    (1'b0),
        .depth_sof      (1'b0),
        .depth_eol      (1'b0),
        .depth_ready    (depth_ready),
        .point_data     (point_data),
        .point_valid    (point_valid),
        .point_sof      (point_sof),
        .point_eol      (point_eol),
        .point_ready    (1'b1),
        .rect_data      (rect_data),
        .rect_valid     (rect_valid),
        .rect_sof       (rect_sof),
        .rect_eol       (rect_eol),
        .rect_ready     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_data   (16'h0000),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .mbist_en       (1'b0),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail)
    );

    // CLOCKS
    // Both domains take the same edges. No chain crosses a domain, so the
    // shift needs no skew between them.
    initial begin
        clk      = 1'b0;
        ring_clk = 1'b0;
        forever begin
            #HALF_NS;
            clk      = ~clk;
            ring_clk = ~ring_clk;
        end
    end

    // CHAIN LENGTHS
    int lengths[CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
                $fatal(1, "BENCH FAIL no length for chain %0d (+length%0d=N)", chain, chain);
            end
            if (lengths[chain] > longest) longest = lengths[chain];
        end
    end

    // SHIFT
    // Each step applies the next bits and reads the outputs half a period
    // before the rising edge, so a bit applied in step n is read in step
    // n + length.
    int errors;
    int misses[CHAINS];
    int cycle;

    task automatic step(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
        scan_in = bits;
        seen = scan_out;
        @(negedge clk);
        cycle++;
    endtask

    task automatic miss(input int chain, input string what);
        errors++;
        misses[chain]++;
        if (errors <= ERROR_LIMIT) $display("MISS chain %0d cycle %0d: %s", chain, cycle, what);
    endtask

    // FLUSH
    // Fill every chain with one value, then shift in the other. Each output
    // must read the fill value for exactly its length, then the other.
    task automatic flush(input logic fill, input logic follow);
        logic [CHAINS-1:0] seen;
        for (int count = 0; count < longest; count++) step({CHAINS{fill}}, seen);
        for (int count = 0; count < 2 * longest; count++) begin
            step({CHAINS{follow}}, seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                expected = count < lengths[chain] ? fill : follow;
                if (seen[chain] !== expected)
                    miss(chain, $sformatf("flush %b then %b read %b, expected %b after %0d bits",
                                          fill, follow, seen[chain], expected, count));
            end
        end
    endtask

    // PATTERN
    // A pseudo-random stream per chain must come out unchanged, delayed by
    // exactly the chain length.
    task automatic pattern(input int seed);
        logic [CHAINS-1:0] history[$];
        logic [CHAINS-1:0] seen;
        logic [CHAINS-1:0] bits;
        int state;
        state = seed;
        for (int count = 0; count < 2 * longest; count++) begin
            state = state * 1103515245 + 12345;
            bits = state[23:16];
            history.push_back(bits);
            step(bits, seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (count < lengths[chain]) continue;
                if (seen[chain] !== history[count - lengths[chain]][chain])
                    miss(chain, $sformatf("pattern read %b, shifted in %0d cycles before as %b",
                                          seen[chain], lengths[chain],
                                          history[count - lengths[chain]][chain]));
            end
        end
    endtask

    // SEQUENCE
    initial begin
        errors    = 0;
        misses    = '{default: 0};
        cycle     = 0;
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = '0;
        #1;
        @(negedge clk);

        flush(1'b0, 1'b1);
        flush(1'b1, 1'b0);
        pattern(1);

        for (int chain = 0; chain < CHAINS; chain++)
            $display("chain %0d: %0d flops, %0d misses", chain, lengths[chain], misses[chain]);
        $display("%0d shift cycles", cycle);
        if (errors > 0) $fatal(1, "BENCH FAIL %0d misses", errors);
        $display("BENCH PASS");
        $finish;
    end

endmodule
