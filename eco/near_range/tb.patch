diff -ruN a/tb/glasseye_ldc_tb.sv b/tb/glasseye_ldc_tb.sv
--- a/tb/glasseye_ldc_tb.sv
+++ b/tb/glasseye_ldc_tb.sv
@@ -17,6 +17,7 @@
     localparam logic [7:0] ADDRESS_GRID_Z         = 8'h0B;
     localparam logic [7:0] ADDRESS_STATUS         = 8'h0C;
     localparam logic [7:0] ADDRESS_DROP_COUNT     = 8'h0D;
+    localparam logic [7:0] ADDRESS_MIN_RANGE      = 8'h0E;   // release 1.2
     localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h10;
     localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h11;
 
@@ -123,6 +124,7 @@
 
     // RUN SETTINGS
     string   test_name;
+    string   test_names [$];
     string   cases_dir;
     string   case_override;
     int      seed;
@@ -182,6 +184,10 @@
     int          throughput_cycle;
     int          stall_edges;
     int          max_latency;
+    int          max_latency_mid_line;      // release 1.2: leaving out line starts and the two words after
+    int          since_line_start;
+    logic        after_eol;
+    logic        accept_mid_line [$];
     int          release_edges;
     logic        bist_seen;
     int          bist_edges;
@@ -190,8 +196,15 @@
     logic        rect_hold;
     logic [17:0] rect_held;
     logic        rect_in_row;
+    logic        row_start_allowance;       // release 1.2 bench: see the rectified output rate
+    logic        rect_between_rows_idle;
+    logic        rect_row_after_idle;
+    int          rect_row_pixels;
     int          backlog_from;              // rectified pixels from here on are all released
     int          backlog_to;
+    logic        bench_wait_sof;            // release 1.2: the block drops words until a sof
+    int          pointless_words;           // accepted words that give no point
+    int          posted_writes [$];         // release 1.2: ids of writes posted by the stimulus
 
     // SOURCE AND SINK SETTINGS
     int          gap_percent;
@@ -252,12 +265,18 @@
         rect_held  = {rect_eol, rect_sof, rect_data};
 
         // Accepted words
+        if (!rst_n) bench_wait_sof = 1'b1;
         if (depth_valid && depth_ready === 1'b1) begin
+            if (bench_wait_sof && !depth_sof) pointless_words++;
+            if (depth_sof) bench_wait_sof = 1'b0;
             accepted_words++;
             if (depth_eol) accepted_lines++;
             if (depth_eol && eol_rect_stall > 0) rect_stall = eol_rect_stall;
             if (measure) begin
                 accept_cycles.push_back(cycle);
+                since_line_start = (depth_sof || after_eol) ? 0 : since_line_start + 1;
+                accept_mid_line.push_back(since_line_start > 2);
+                after_eol = depth_eol;
                 if (accepted_words == 1) first_accept_cycle = cycle;
                 if (accepted_words == THROUGHPUT_PIXELS) throughput_cycle = cycle;
             end
@@ -287,18 +306,31 @@
                 end else begin
                     latency = cycle - accept_cycles.pop_front();
                     if (latency > max_latency) max_latency = latency;
+                    if (accept_mid_line.pop_front() && latency > max_latency_mid_line) max_latency_mid_line = latency;
                 end
             end
         end
 
         // Rectified output rate. Once a row has started, the drain owes one pixel on every edge where
         // rect_ready is high, and between rows too where the bench knows that the next row is released.
+        // The specification lets a row that starts after the drain has been idle start with a gap, when
+        // the splat engine holds the bank of the row's second word just then. Where row_start_allowance is
+        // set, a row whose first pixel came after a cycle with no pixel offered may pause before its third.
         if (rst_n && !bist_seen && rect_ready === 1'b1 && rect_valid !== 1'b1) begin
-            if (rect_in_row)
+            if (rect_in_row && !(row_start_allowance && rect_row_after_idle && rect_row_pixels < 2))
                 fail($sformatf("gap in a rectified row after pixel %0d with rect_ready high", rect_taken - 1));
             else if (check_rect && rect_index > backlog_from && rect_index < backlog_to)
                 fail($sformatf("gap before rectified row %0d, which was already released", rect_index / LINE_PIXELS));
         end
+        if (!rect_in_row && rect_valid !== 1'b1) rect_between_rows_idle = 1'b1;
+        if (rect_valid === 1'b1 && rect_ready) begin
+            if (!rect_in_row) begin
+                rect_row_after_idle    = rect_between_rows_idle;
+                rect_row_pixels        = 0;
+            end
+            rect_row_pixels++;
+            if (rect_eol) rect_between_rows_idle = 1'b0;
+        end
         if (!rst_n || bist_seen) rect_in_row = 1'b0;
         else if (rect_valid === 1'b1 && rect_ready) rect_in_row = !rect_eol;
 
@@ -376,6 +408,7 @@
             ADDRESS_STATUS:         return old & ~data;
             ADDRESS_DROP_COUNT:     return 16'h0000;
             ADDRESS_BIST_CONTROL:   return {12'd0, data[3:0]};
+            ADDRESS_MIN_RANGE:      return data;
             default:                return old;
         endcase
     endfunction
@@ -506,14 +539,15 @@
 
     // STIMULUS
     task automatic start_checking();
-        point_index    = 0;
-        rect_index     = 0;
-        accepted_words = 0;
-        accepted_lines = 0;
-        check_points   = 1'b1;
-        check_rect     = 1'b1;
-        outputs_silent = 1'b0;
-        abort_stimulus = 1'b0;
+        point_index     = 0;
+        rect_index      = 0;
+        accepted_words  = 0;
+        accepted_lines  = 0;
+        pointless_words = 0;
+        check_points    = 1'b1;
+        check_rect      = 1'b1;
+        outputs_silent  = 1'b0;
+        abort_stimulus  = 1'b0;
     endtask
 
     task automatic stop_checking();
@@ -556,6 +590,7 @@
                 if (command[31:28] == 4'hF) break;
                 case (command[31:28])
                     4'h1: begin
+                        wait_posted_writes();
                         ring_access(1'b1, command[23:16], command[15:0], answered, read_data);
                         if (!answered) fail($sformatf("stimulus line %0d: register write not answered", index));
                         else model_write(command[23:16], command[15:0]);
@@ -566,6 +601,27 @@
                         load_grid(1'b1);
                         @(negedge clk);
                     end
+
+                    // Release 1.2: a register read once every point of the words before it has
+                    // been taken and its window events are over, against the model's value
+                    4'h4: begin
+                        wait_posted_writes();
+                        wait_drained();
+                        read_register(command[23:16], read_data);
+                        if (read_data !== command[15:0])
+                            fail($sformatf("stimulus line %0d: register %02h reads %04h, the model %04h (%0d points in)",
+                                           index, command[23:16], read_data, command[15:0], point_index));
+                        @(negedge clk);
+                    end
+
+                    // Release 1.2: a write posted on the ring while the words go on; its answer is
+                    // awaited at the next command that stops the stream, or at the end
+                    4'h5: begin
+                        posted_writes.push_back(u_ring.post(1'b1, command[23:16], command[15:0]));
+                        model_write(command[23:16], command[15:0]);
+                        index++;
+                        continue;
+                    end
                     default: begin
                         fail($sformatf("stimulus line %0d: unknown kind in %08h", index, command));
                         break;
@@ -575,9 +631,36 @@
             end
         end
         depth_valid      = 1'b0;
+        if (!abort_stimulus) wait_posted_writes();
+        posted_writes.delete();
         stimulus_running = 1'b0;
     endtask
 
+    task automatic wait_posted_writes();
+        logic        answered;
+        logic        lost;
+        logic [15:0] read_data;
+        while (posted_writes.size() > 0) begin
+            u_ring.wait_request(posted_writes[0], answered, read_data, lost);
+            if (!answered) fail($sformatf("posted write %0d not answered", posted_writes[0]));
+            void'(posted_writes.pop_front());
+        end
+    endtask
+
+    // Every accepted word that gives a point has given it, and the window has had time for its events
+    task automatic wait_drained();
+        int waited;
+        waited = 0;
+        while (point_index < accepted_words - pointless_words) begin
+            @(posedge clk);
+            if (++waited > QUIET_CYCLES) begin
+                fail($sformatf("stream did not drain: %0d points of %0d", point_index, accepted_words - pointless_words));
+                return;
+            end
+        end
+        repeat (64) @(posedge clk);
+    endtask
+
     task automatic wait_outputs(input int points_wanted, input int rect_wanted);
         int last_points;
         int last_rect;
@@ -656,7 +739,7 @@
     // TESTS
     task automatic test_workload();
         real pixels_per_cycle;
-        watchdog_deadline = 3.0e6;
+        watchdog_deadline = $realtime + 3.0e6;
         power_on();
         measure = 1'b1;
         run_case("workload", 1'b1);
@@ -674,7 +757,7 @@
     endtask
 
     task automatic test_backpressure();
-        watchdog_deadline   = 6.0e6;
+        watchdog_deadline   = $realtime + 6.0e6;
         gap_percent         = 5 + $urandom_range(20);
         gap_max             = 1 + $urandom_range(12);
         point_ready_percent = 40 + $urandom_range(50);
@@ -688,7 +771,8 @@
 
     // One reset with reads in flight in both crossings, other nodes' packets and own writes while it is held,
     // and writes around its release. Command j is captured at base + 20 + 60 j ns.
-    task automatic core_reset_probe(input int shift);
+    // Release 1.2 (near): min_range is read in flight and is write 2, the write around the release.
+    task automatic core_reset_probe(input int shift, input logic near = 1'b0);
         realtime     base;
         realtime     release_offset;
         int          reads [4];
@@ -704,6 +788,11 @@
         read_address  = '{ADDRESS_BLOCK_ID, ADDRESS_FX, ADDRESS_BLOCK_ID, ADDRESS_FY};
         write_address = '{ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_FILL_THRESHOLD, ADDRESS_CX, ADDRESS_CY};
         write_data    = '{16'h1111, 16'h2222, 16'h0123, 16'h1234, 16'h2345};
+        if (near) begin
+            read_address[1]  = ADDRESS_MIN_RANGE;
+            write_address[2] = ADDRESS_MIN_RANGE;
+            write_data[2]    = 16'hC35A ^ 16'(shift);
+        end
         for (int i = 0; i < 4; i++) read_before[i] = register_model[read_address[i]];
         reset_model();
         for (int i = 0; i < 5; i++) reset_value[i] = register_model[write_address[i]];
@@ -752,9 +841,52 @@
         end
     endtask
 
+    // A core reset in each of the last four cycles of the post-reset sweep. After every release
+    // depth_ready must stay low for the whole sweep, as long as after a reset that met no sweep.
+    task automatic pulse_core_reset();
+        @(posedge clk);
+        #(period_ns / 3.0);
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        #(period_ns / 2.0);
+        rst_n = 1'b1;
+    endtask
+
+    task automatic sweep_end_resets();
+        int release_cycle;
+        int full_sweep;
+        int edges;
+        pulse_core_reset();
+        release_cycle = cycle;
+        while (depth_ready !== 1'b1 && cycle - release_cycle < 400) begin
+            @(posedge clk);
+            #(period_ns / 4.0);
+        end
+        full_sweep = cycle - release_cycle;
+        if (full_sweep < 240) fail($sformatf("depth_ready rose %0d edges after a core reset, before the sweep's 240", full_sweep));
+        for (int early = 1; early <= 4; early++) begin
+            pulse_core_reset();
+            release_cycle = cycle;
+            repeat (full_sweep - early) @(posedge clk);
+            pulse_core_reset();
+            release_cycle = cycle;
+            while (depth_ready !== 1'b1 && cycle - release_cycle < 400) begin
+                @(posedge clk);
+                #(period_ns / 4.0);
+            end
+            edges = cycle - release_cycle;
+            if (edges != full_sweep)
+                fail($sformatf("a core reset %0d edges before the sweep's end: depth_ready rose %0d edges after release, not %0d",
+                               early, edges, full_sweep));
+        end
+        reset_model();
+        repeat (4) @(posedge ring_clk);
+    endtask
+
     task automatic test_core_reset();
-        watchdog_deadline = 3.0e6;
+        watchdog_deadline = $realtime + 3.0e6;
         power_on();
+        sweep_end_resets();
         read_case("workload");
         if (error_count > 0) return;
         load_grid(1'b0);
@@ -789,10 +921,43 @@
         expect_model(ADDRESS_CY, "restored");
         outputs_silent = 1'b0;
 
-        // The grid RAMs keep their contents over a core reset
+        // Release 1.2: the same resets in the traffic of near_range, with min_range set
+        core_reset_near();
+
+        // The grid RAMs keep their contents over a core reset, and min_range is back at 0
         run_case("reset_frame", 1'b0);
     endtask
 
+    // Release 1.2. A core reset in mid-frame of near_range, with min_range set and near pixels in flight,
+    // then three more with min_range written just before. Each time min_range is read in flight and written
+    // just after the release (shift 0 and 1 before the ring side can see it end, 2 around that point, 3 in
+    // the first ring cycle that must be answered): unanswered it must read 0, answered the value written.
+    // A last core reset alone with min_range set leaves 0, and reset_frame then runs with the outputs of
+    // release 1.1.
+    task automatic core_reset_near();
+        watchdog_deadline = $realtime + 3.0e6;
+        read_case("near_range");
+        if (error_count > 0) return;
+        start_checking();
+        fork
+            drive_stimulus(0);
+        join_none
+        wait_points(12 * LINE_PIXELS);
+        if (register_model[ADDRESS_MIN_RANGE] == 16'h0000) fail("near_range has not set min_range by line 12");
+        for (int shift = 0; shift < 4; shift++) begin
+            if (shift > 0) write_register(ADDRESS_MIN_RANGE, 16'h0F0F << shift);
+            core_reset_probe(shift, 1'b1);
+            wait (!stimulus_running);
+            expect_model(ADDRESS_MIN_RANGE, $sformatf("min_range after core reset %0d", shift));
+        end
+        write_register(ADDRESS_MIN_RANGE, 16'hFFFF);
+        expect_model(ADDRESS_MIN_RANGE, "min_range before the last core reset");
+        core_reset(10);
+        expect_model(ADDRESS_MIN_RANGE, "min_range after a core reset alone");
+        expect_model(ADDRESS_STATUS, "status after a core reset alone");
+        outputs_silent = 1'b0;
+    endtask
+
     task automatic test_ring_reset();
         realtime     base;
         realtime     assert_offset;
@@ -801,7 +966,7 @@
         logic        answered;
         logic        lost;
         logic [15:0] value;
-        watchdog_deadline = 3.0e6;
+        watchdog_deadline = $realtime + 3.0e6;
         power_on();
         read_case("reset_frame");
         if (error_count > 0) return;
@@ -862,6 +1027,74 @@
                 for (int round = 0; round < 4; round++) ring_reset_round(round);
             end
         join
+
+        // Release 1.2: a ring reset alone in the traffic of near_range
+        ring_reset_near();
+    endtask
+
+    // Release 1.2. near_range runs from a fresh start; after 10 lines of its first frame, with min_range set
+    // and near pixels flowing, a ring reset cuts an own write of min_range between its command and data,
+    // and the first packet after the release reads min_range: it keeps the frame's value. The frames go on
+    // against the model, so a write carried out by mistake or a limit lost would show in their points too.
+    task automatic ring_reset_near();
+        realtime     base;
+        realtime     assert_offset;
+        realtime     release_offset;
+        int          probe;
+        logic        answered;
+        logic        lost;
+        logic [15:0] value;
+        logic [15:0] kept;
+        watchdog_deadline = $realtime + 3.0e6;
+        power_on();
+        read_case("near_range");
+        if (error_count > 0) return;
+        load_grid(1'b0);
+        start_checking();
+        fork
+            begin
+                drive_stimulus(0);
+                wait_outputs(points_total, rect_total);
+                check_final("near_range after a ring reset");
+                stop_checking();
+            end
+            begin
+                wait_points(10 * LINE_PIXELS);
+                kept = register_model[ADDRESS_MIN_RANGE];
+                if (kept == 16'h0000) fail("near_range has not set min_range by line 10");
+                u_ring.wait_quiet();
+                assert_offset  = 3.0 + $urandom_range(14);
+                release_offset = -7.0 + $urandom_range(14);
+                @(posedge ring_clk);
+                base = $realtime;
+
+                // As in the 1.1 round: the own write (packet 6) is cut by the reset
+                u_ring.post_random_other();
+                void'(u_ring.post(1'b0, ADDRESS_MIN_RANGE, 16'($urandom)));
+                u_ring.post_random_other();
+                void'(u_ring.post(1'b0, ADDRESS_BLOCK_ID, 16'($urandom)));
+                u_ring.post_random_other();
+                void'(u_ring.post(1'b0, ADDRESS_STATUS, 16'($urandom)));
+                void'(u_ring.post(1'b1, ADDRESS_MIN_RANGE, 16'h0001));
+                u_ring.post_random_other();
+                u_ring.post_random_other();
+                u_ring.post_random_other();
+
+                #(base + 380.0 + assert_offset - $realtime);
+                ring_rst_n = 1'b0;
+                #(base + 590.0 + release_offset - $realtime);
+                ring_rst_n = 1'b1;
+
+                #(base + 640.0 - $realtime);
+                probe = u_ring.post(1'b0, ADDRESS_MIN_RANGE, 16'($urandom));
+                u_ring.wait_request(probe, answered, value, lost);
+                if (!answered) fail("first read after the ring reset in near_range not answered");
+                else if (value !== kept)
+                    fail($sformatf("first read after the ring reset gave min_range %04h, expected %04h", value, kept));
+                expect_model(ADDRESS_DISPLACEMENT, "after a ring reset in near_range");
+                expect_model(ADDRESS_FX, "after a ring reset in near_range");
+            end
+        join
     endtask
 
     // A ring reset with reads of block_id still queued, then a grid_z read. That read must be carried
@@ -904,9 +1137,9 @@
     endfunction
 
     task automatic test_registers();
-        logic [7:0]  unlisted [8];
+        logic [7:0]  unlisted [12];
         logic [15:0] patterns [4];
-        logic [7:0]  writable [9];
+        logic [7:0]  writable [10];
         logic [47:0] entry;
         logic [47:0] written [4];
         int          picks [4];
@@ -915,18 +1148,21 @@
         logic [15:0] value;
         logic        answered;
         logic        lost;
-        watchdog_deadline = 2.0e6;
+        watchdog_deadline = $realtime + 2.0e6;
         power_on();
 
         // Reset values and unlisted addresses
-        unlisted = '{8'h07, 8'h0E, 8'h0F, 8'h12, 8'h1F, 8'h40, 8'h8C, 8'hFF};
+        // 0x0E is min_range from release 1.2, so the probe moves to 0x13; 0x1E to 0x8E differ from it in
+        // one more address bit, so a write there must leave min_range alone
+        unlisted = '{8'h07, 8'h13, 8'h0F, 8'h12, 8'h1F, 8'h40, 8'h8C, 8'hFF, 8'h1E, 8'h2E, 8'h4E, 8'h8E};
         for (int address = 0; address <= 8'h11; address++) expect_model(8'(address), "reset value");
         foreach (unlisted[i]) expect_register(unlisted[i], 16'h0000, "unlisted address");
 
         // Read and write
         patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
         writable = '{ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX, ADDRESS_CY,
-                     ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_BIST_CONTROL, ADDRESS_DISPLACEMENT};
+                     ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_BIST_CONTROL, ADDRESS_DISPLACEMENT,
+                     ADDRESS_MIN_RANGE};
         foreach (writable[i]) begin
             foreach (patterns[j]) begin
                 write_register(writable[i], patterns[j]);
@@ -945,14 +1181,18 @@
             write_register(unlisted[i], 16'hFFFF);
             expect_register(unlisted[i], 16'h0000, "unlisted address after a write");
         end
+        // The reads of grid_z above moved the grid address, which the register model does not follow
+        for (int address = 0; address <= 8'h11; address++)
+            if (address != ADDRESS_GRID_Z && address != ADDRESS_GRID_ADDRESS)
+                expect_model(8'(address), "after writes to unlisted addresses");
         reset_model();
         foreach (writable[i]) write_register(writable[i], register_model[writable[i]]);
 
         // Other nodes' packets and packets cut short
         for (int i = 0; i < 24; i++) begin
-            u_ring.post_other(u_ring.other_node(), {2'b01, 6'd0, writable[i % 9]}, 16'($urandom));
-            u_ring.post_cut(1'b1, writable[(i + 3) % 9]);
-            u_ring.post_cut(1'b0, writable[(i + 5) % 9]);
+            u_ring.post_other(u_ring.other_node(), {2'b01, 6'd0, writable[i % 10]}, 16'($urandom));
+            u_ring.post_cut(1'b1, writable[(i + 3) % 10]);
+            u_ring.post_cut(1'b0, writable[(i + 5) % 10]);
         end
         u_ring.post_other(6'h0D, {2'b01, 6'd0, ADDRESS_FX}, 16'h0001);
         u_ring.post_other(6'h0B, {2'b01, 6'd0, ADDRESS_FY}, 16'h0002);
@@ -1028,6 +1268,159 @@
         expect_register(ADDRESS_STATUS, 16'h0000, "status after clearing all");
         write_register(ADDRESS_DROP_COUNT, 16'h8000);
         expect_register(ADDRESS_DROP_COUNT, 16'h0000, "drop_count after a write");
+
+        // Release 1.2: status bit 6 against its write of 1 to clear
+        near_status_sweep();
+    endtask
+
+    // RELEASE 1.2: NEAR EVENTS AND THE WRITE OF 1 TO STATUS BIT 6
+    // Every ray is (0, 0, 1) and cy puts every point on row 255, so a far pixel gives {Z, 0, 0} and is
+    // dropped, and a near one gives 0 and is not counted. Each line has 321 pixels: 300 far, 20 near
+    // (columns 300 to 319) and column 320 of range 0, which is beyond the grid and so not near. P0
+    // registers the near event of column 319 and, one edge later, the long_line event of column 320.
+    // In each line after the first, a write of 1 to bits 6 and 1 of status is posted at one fixed phase
+    // of both clocks, and the last 21 pixels are offered one core cycle later than in the line before.
+    // A bit reads 1 afterwards exactly when its last event came on the edge of the write or later. So
+    // line by line the two bits must read (0, 0), then (0, 1) in exactly one line, the one whose near
+    // event came on the edge before the write, then (1, 1). A near event that lost to the clear of its
+    // own cycle would give (0, 1) twice; a clear that did not act, or column 320 taken as near, none.
+    localparam int          SWEEP_LINES = 60;
+    localparam int          SWEEP_POST  = 40;
+    localparam logic [15:0] SWEEP_LIMIT = 16'h0800;
+    localparam logic [15:0] SWEEP_FAR   = 16'h1000;
+    localparam logic [15:0] SWEEP_NEAR  = 16'h07FF;
+    localparam logic [47:0] SWEEP_RAY   = 48'h7FFF_0000_0000;
+    localparam logic [15:0] SWEEP_CY    = 16'h7F80;
+
+    task automatic offer_word(input logic [15:0] range_value, input logic sof, input logic eol);
+        depth_data  = range_value;
+        depth_sof   = sof;
+        depth_eol   = eol;
+        depth_valid = 1'b1;
+        do @(posedge clk); while (depth_ready !== 1'b1);
+        @(negedge clk);
+        depth_valid = 1'b0;
+    endtask
+
+    task automatic offer_sweep_tail();
+        for (int column = 300; column <= 320; column++)
+            offer_word(column < 320 ? SWEEP_NEAR : 16'h0000, 1'b0, column == 320);
+    endtask
+
+    function automatic int greatest_divisor(input int a, input int b);
+        while (b != 0) begin
+            int r;
+            r = a % b;
+            a = b;
+            b = r;
+        end
+        return a;
+    endfunction
+
+    task automatic near_status_sweep();
+        int          align;
+        int          period_ps;
+        int          id;
+        int          once;
+        int          far_pixels;
+        logic        answered;
+        logic        lost;
+        logic [15:0] value;
+        logic [15:0] far_z;
+        logic [1:0]  seen [SWEEP_LINES];
+        string       pattern;
+
+        // Stream, points and rows
+        for (int i = 0; i < CASE_WORDS; i++) begin
+            expected_points[i] = POINT_EMPTY;
+            expected_rect[i]   = RECT_EMPTY;
+        end
+        far_z        = converted(SWEEP_FAR, SWEEP_RAY[47:32]);
+        points_total = 0;
+        far_pixels   = 0;
+        for (int line = 0; line <= SWEEP_LINES; line++) begin
+            for (int column = 0; column <= LINE_PIXELS; column++) begin
+                expected_points[points_total++] = {2'b00, column == LINE_PIXELS, line == 0 && column == 0,
+                                                   column < 300 ? {far_z, 32'd0} : 48'd0};
+                if (column < 300) far_pixels++;
+            end
+        end
+        expected_points[points_total++] = {3'b001, far_z, 32'd0};     // the sof that closes the frame
+        far_pixels++;
+        expected_points[points_total]   = 52'h8_0000_0000_0000;
+        rect_total = (SWEEP_LINES + 5) * LINE_PIXELS;                   // rows up to Lmax + D
+        for (int i = 0; i < rect_total; i++)
+            expected_rect[i] = {2'b00, i % LINE_PIXELS == LINE_PIXELS - 1, i == 0, 16'h0000};
+        expected_rect[rect_total] = 20'h80000;
+
+        // From a fresh start, since the status stream leaves a frame open. Grid, camera and limit.
+        watchdog_deadline = $realtime + 2.0e6;
+        power_on();
+        for (int i = 0; i < GRID_ENTRIES; i++) grid_words[i] = SWEEP_RAY;
+        load_grid(1'b0);
+        write_register(ADDRESS_CY, SWEEP_CY);
+        write_register(ADDRESS_DISPLACEMENT, 16'h0004);
+        write_register(ADDRESS_MIN_RANGE, SWEEP_LIMIT);
+        write_register(ADDRESS_STATUS, 16'hFFFF);
+        write_register(ADDRESS_DROP_COUNT, 16'h0000);
+        expect_model(ADDRESS_MIN_RANGE, "min_range before the sweep");
+
+        // Both clocks come back to one phase every align core cycles
+        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+        align     = 20000 / greatest_divisor(period_ps, 20000);
+
+        start_checking();
+        for (int line = 0; line <= SWEEP_LINES; line++) begin
+            for (int column = 0; column < 300; column++) offer_word(SWEEP_FAR, line == 0 && column == 0, 1'b0);
+            if (line == 0) begin
+                offer_sweep_tail();
+                continue;
+            end
+            wait_drained();
+            u_ring.wait_quiet();
+            @(negedge clk);
+            while (cycle % align != 0) @(negedge clk);
+            fork
+                begin
+                    repeat (SWEEP_POST) @(negedge clk);
+                    id = u_ring.post(1'b1, ADDRESS_STATUS, 16'h0042);
+                end
+                begin
+                    repeat (line - 1) @(negedge clk);
+                    offer_sweep_tail();
+                end
+            join
+            u_ring.wait_request(id, answered, value, lost);
+            if (!answered) fail($sformatf("sweep line %0d: write of 1 to status bits 6 and 1 not answered", line));
+            wait_drained();
+            read_register(ADDRESS_STATUS, value);
+            seen[line - 1] = {value[6], value[1]};
+        end
+        offer_word(SWEEP_FAR, 1'b1, 1'b0);
+        wait_outputs(points_total, rect_total);
+        stop_checking();
+
+        // (0, 0) ... (0, 1) once ... (1, 1)
+        pattern = "";
+        once    = 0;
+        foreach (seen[i]) begin
+            pattern = {pattern, seen[i] == 2'b00 ? "0" : seen[i] == 2'b01 ? "1" : seen[i] == 2'b11 ? "3" : "2"};
+            if (seen[i] == 2'b01) once++;
+            if (seen[i] == 2'b10) fail($sformatf("sweep offset %0d: near_range set but long_line cleared, one edge after it", i));
+            if (i > 0 && seen[i] < seen[i - 1]) fail($sformatf("sweep offset %0d: status bits (6, 1) went back from %b to %b", i, seen[i - 1], seen[i]));
+        end
+        $display("near sweep, status bits (6, 1) by offset: %s", pattern);
+        if (seen[0] !== 2'b00) fail("sweep: events before the write of 1 left status bits 6 or 1 set");
+        if (seen[SWEEP_LINES - 1] !== 2'b11) fail("sweep: events after the write of 1 did not set status bits 6 and 1");
+        if (once != 1) fail($sformatf("sweep: %0d offsets with bit 6 clear and bit 1 set, expected exactly 1", once));
+
+        expect_register(ADDRESS_STATUS, 16'h0066, "status after the sweep");
+        expect_register(ADDRESS_DROP_COUNT, 16'(far_pixels), "drop_count after the sweep: far pixels only");
+        write_register(ADDRESS_STATUS, 16'h0040);
+        expect_register(ADDRESS_STATUS, 16'h0026, "status after clearing bit 6");
+        write_register(ADDRESS_STATUS, 16'hFFBF);
+        expect_register(ADDRESS_STATUS, 16'h0000, "status after clearing the others");
+        expect_model(ADDRESS_MIN_RANGE, "min_range after the sweep");
     endtask
 
     // Three words before any sof, a one-pixel line, a line of 322 pixels, an early sof and three short lines,
@@ -1255,7 +1648,7 @@
     endtask
 
     task automatic test_bank_pressure();
-        watchdog_deadline = 1.0e6;
+        watchdog_deadline = $realtime + 1.0e6;
         power_on();
         build_pressure_stream();
         eol_rect_stall = ROW_STALL;
@@ -1268,12 +1661,107 @@
     endtask
 
     task automatic test_case(input string name);
-        watchdog_deadline = 3.0e6;
+        watchdog_deadline = $realtime + 3.0e6;
         power_on();
         u_ring.background_percent = 3;
         run_case(name, 1'b1);
     endtask
 
+    // RELEASE 1.2: THE NEAR-RANGE CASES
+    // near_range with the ring quiet but for its own accesses, so that its last frame of near pixels
+    // runs with no ring traffic at all before the final status read, and every point's latency measured.
+    task automatic test_near_range();
+        watchdog_deadline = $realtime + 3.0e6;
+        power_on();
+        u_ring.background_percent = 0;
+        accept_cycles.delete();
+        accept_mid_line.delete();
+        after_eol            = 1'b1;
+        max_latency_mid_line = 0;
+        measure              = 1'b1;
+        run_case("near_range", 1'b1);
+        measure = 1'b0;
+
+        // A line start may wait in P0 for its slot and columns, so it and the two words behind it are left out
+        $display("near_range: largest point latency %0d cycles in mid-line", max_latency_mid_line);
+        if (max_latency_mid_line > LATENCY_LIMIT)
+            fail($sformatf("near_range: point latency %0d cycles in mid-line, above %0d", max_latency_mid_line, LATENCY_LIMIT));
+    endtask
+
+    // near_range again with gaps, random back-pressure on both outputs and other nodes' packets, so that
+    // its min_range writes in mid-frame meet every state of the pipeline. With gaps in the input the drain
+    // often idles, and a row may then start with a gap as the specification allows (see the output rate).
+    task automatic test_near_backpressure();
+        watchdog_deadline   = $realtime + 6.0e6;
+        gap_percent         = 5 + $urandom_range(20);
+        gap_max             = 1 + $urandom_range(12);
+        point_ready_percent = 40 + $urandom_range(50);
+        rect_ready_percent  = 50 + $urandom_range(45);
+        $display("near_backpressure: gaps %0d%% up to %0d cycles, point_ready %0d%%, rect_ready %0d%%",
+                 gap_percent, gap_max, point_ready_percent, rect_ready_percent);
+        power_on();
+        u_ring.background_percent = 5;
+        row_start_allowance       = 1'b1;
+        run_case("near_range", 1'b1);
+        row_start_allowance = 1'b0;
+        gap_percent         = 0;
+        point_ready_percent = 100;
+        rect_ready_percent  = 100;
+        point_stall         = 0;
+        rect_stall          = 0;
+    endtask
+
+    // Single release 1.2 scenarios, for runs outside the sign-off list
+    task automatic test_near_status();
+        watchdog_deadline = $realtime + 2.0e6;
+        near_status_sweep();
+    endtask
+
+    task automatic test_near_core_reset();
+        watchdog_deadline = $realtime + 3.0e6;
+        power_on();
+        read_case("workload");
+        if (error_count > 0) return;
+        load_grid(1'b0);
+        core_reset_near();
+        run_case("reset_frame", 1'b0);
+    endtask
+
+    // The eol of a short line on a near pixel. Its markers count as any pixel's, so short_line is set with
+    // near_range. Rays and camera as in the sweep: far pixels are dropped.
+    task automatic test_near_short_line();
+        logic [15:0] far_z;
+        watchdog_deadline = $realtime + 1.0e6;
+        power_on();
+        for (int i = 0; i < CASE_WORDS; i++) begin
+            expected_points[i] = POINT_EMPTY;
+            expected_rect[i]   = RECT_EMPTY;
+        end
+        far_z = converted(SWEEP_FAR, SWEEP_RAY[47:32]);
+        for (int i = 0; i < GRID_ENTRIES; i++) grid_words[i] = SWEEP_RAY;
+        load_grid(1'b0);
+        write_register(ADDRESS_CY, SWEEP_CY);
+        write_register(ADDRESS_MIN_RANGE, SWEEP_LIMIT);
+        points_total = 0;
+        for (int column = 0; column <= 11; column++)
+            expected_points[points_total++] = {2'b00, column == 11, column == 0, column < 11 ? {far_z, 32'd0} : 48'd0};
+        for (int column = 0; column < LINE_PIXELS; column++)
+            expected_points[points_total++] = {2'b00, column == LINE_PIXELS - 1, 1'b0, far_z, 32'd0};
+        expected_points[points_total++] = {3'b001, far_z, 32'd0};
+        expected_points[points_total]   = 52'h8_0000_0000_0000;
+        rect_total = 6 * LINE_PIXELS;
+        for (int i = 0; i < rect_total; i++)
+            expected_rect[i] = {2'b00, i % LINE_PIXELS == LINE_PIXELS - 1, i == 0, 16'h0000};
+        expected_rect[rect_total] = 20'h80000;
+        start_checking();
+        for (int column = 0; column <= 11; column++) offer_word(column < 11 ? SWEEP_FAR : SWEEP_NEAR, column == 0, column == 11);
+        for (int column = 0; column < LINE_PIXELS; column++) offer_word(SWEEP_FAR, 1'b0, column == LINE_PIXELS - 1);
+        offer_word(SWEEP_FAR, 1'b1, 1'b0);
+        wait_outputs(points_total, rect_total);
+        stop_checking();
+        expect_register(ADDRESS_STATUS, 16'h0065, "status after a near eol that ends a short line");
+    endtask
+
     task automatic wait_bist_done(input int start_cycle);
         while (mbist_done !== 1'b1 && cycle - start_cycle < BIST_CYCLES + BIST_MARGIN) @(posedge clk);
         if (mbist_done !== 1'b1) begin
@@ -1287,7 +1775,7 @@
 
     task automatic test_bist();
         int start_cycle;
-        watchdog_deadline = 2.0e6;
+        watchdog_deadline = $realtime + 2.0e6;
         power_on();
         read_case("workload");
         if (error_count > 0) return;
@@ -1333,7 +1821,7 @@
         int          ram;
         int          start_cycle;
         logic [15:0] expected;
-        watchdog_deadline = 1.0e6;
+        watchdog_deadline = $realtime + 1.0e6;
         power_on();
         ram = seed % 6;
         $display("inverting the expected data of RAM %0d", ram);
@@ -1383,14 +1871,23 @@
         throughput_cycle    = 0;
         stall_edges         = 0;
         max_latency         = 0;
+        max_latency_mid_line = 0;
+        since_line_start    = 0;
+        after_eol           = 1'b1;
         release_edges       = 0;
         bist_seen           = 1'b0;
         bist_edges          = 0;
         point_hold          = 1'b0;
         rect_hold           = 1'b0;
         rect_in_row         = 1'b0;
+        row_start_allowance = 1'b0;
+        rect_between_rows_idle = 1'b1;
+        rect_row_after_idle = 1'b0;
+        rect_row_pixels     = 0;
         backlog_from        = CASE_WORDS;
         backlog_to          = 0;
+        bench_wait_sof      = 1'b1;
+        pointless_words     = 0;
         gap_percent         = 0;
         gap_max             = 1;
         point_ready_percent = 100;
@@ -1400,7 +1897,7 @@
         eol_rect_stall      = 0;
         abort_stimulus      = 1'b0;
         stimulus_running    = 1'b0;
-        watchdog_deadline   = 1.0e6;
+        watchdog_deadline   = $realtime + 1.0e6;
         reset_model();
 
         if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -1433,21 +1930,45 @@
         rst_n      = 1'b0;
         ring_rst_n = 1'b0;
 
-        case (test_name)
-            "workload":      test_workload();
-            "backpressure":  test_backpressure();
-            "core_reset":    test_core_reset();
-            "ring_reset":    test_ring_reset();
-            "registers":     test_registers();
-            "markers":       test_case("markers");
-            "early_sof":     test_case("early_sof");
-            "d_change":      test_case("d_change");
-            "grid_reload":   test_case("grid_reload");
-            "bist":          test_bist();
-            "bist_inject":   test_bist_inject();
-            "bank_pressure": test_bank_pressure();
-            default:         fail($sformatf("unknown test '%s'", test_name));
-        endcase
+        // A run may name several tests, separated by commas; they run in turn, each from its own power-on
+        test_names.delete();
+        begin
+            int start;
+            start = 0;
+            for (int i = 0; i <= test_name.len(); i++) begin
+                if (i == test_name.len() || test_name[i] == ",") begin
+                    test_names.push_back(test_name.substr(start, i - 1));
+                    start = i + 1;
+                end
+            end
+        end
+        foreach (test_names[i]) begin
+            if (error_count > 0) break;
+            if (test_names.size() > 1) $display("test %s begins at %0t", test_names[i], $realtime);
+            u_ring.background_percent = 0;
+            case (test_names[i])
+                "workload":          test_workload();
+                "backpressure":      test_backpressure();
+                "core_reset":        test_core_reset();
+                "ring_reset":        test_ring_reset();
+                "registers":         test_registers();
+                "markers":           test_case("markers");
+                "early_sof":         test_case("early_sof");
+                "d_change":          test_case("d_change");
+                "grid_reload":       test_case("grid_reload");
+                "bist":              test_bist();
+                "bist_inject":       test_bist_inject();
+                "bank_pressure":     test_bank_pressure();
+                "near_range":        test_near_range();
+                "near_edges":        test_case("near_edges");
+                "near_backpressure": test_near_backpressure();
+                "near_status":       test_near_status();
+                "near_core_reset":   test_near_core_reset();
+                "near_ring_reset":   ring_reset_near();
+                "near_short_line":   test_near_short_line();
+                default:             fail($sformatf("unknown test '%s'", test_names[i]));
+            endcase
+        end
 
         u_ring.background_percent = 0;
         u_ring.wait_quiet();
