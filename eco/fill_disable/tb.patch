diff -ruN a/tb/glasseye_ldc_tb.sv b/tb/glasseye_ldc_tb.sv
--- a/tb/glasseye_ldc_tb.sv
+++ b/tb/glasseye_ldc_tb.sv
@@ -173,6 +173,7 @@
     logic [47:0] grid_words      [GRID_ENTRIES];
     logic [47:0] grid2_words     [GRID_ENTRIES];
     logic [15:0] final_words     [2];
+    logic [19:0] expected_nofill [CASE_WORDS];   // release 2.3: rect_nofill.hex
     int          points_total;
     int          rect_total;
 
@@ -220,6 +221,14 @@
     realtime     reset_fall_time;
     realtime     silent_time;
 
+    // RELEASE 2.3: FILL_DISABLE
+    logic        stimulus_fill_off;         // bit 15 set in the stimulus's writes of fill_threshold
+    logic        check_switch;              // rectified pixels checked against both files
+    int          switch_first;              // first pixel that only rect_nofill.hex gives
+    int          switch_last_old;           // last pixel before it that only rect.hex gives
+    int          switch_pixels_new;
+    realtime     rect_take_times [$];
+
     // POINTS INTO P5
     // point_valid shows when a point enters an empty P5 or replaces one that is taken. One that enters
     // the skid entry behind a held point shows only at the next take, so its edge is known within the
@@ -607,6 +616,9 @@
                 if (expected_rect_line[19] === 1'b1 || expected_rect_line === RECT_EMPTY) begin
                     fail($sformatf("rectified pixel %0d beyond the %0d expected: sof %b eol %b data %04h",
                                    rect_index, rect_total, rect_sof, rect_eol, rect_data));
+                end else if (check_switch) begin
+                    switch_pixel();
+                    rect_index++;
                 end else begin
                     if ({rect_eol, rect_sof, rect_data} !== expected_rect_line[17:0])
                         fail($sformatf("rectified pixel %0d (row %0d column %0d): got sof %b eol %b data %04h, expected sof %b eol %b data %04h",
@@ -660,7 +672,7 @@
     function automatic logic [15:0] written_value(input logic [7:0] address, input logic [15:0] data, input logic [15:0] old);
         case (address)
             ADDRESS_DISPLACEMENT:   return (data[2:0] > 3'd4) ? 16'h0004 : {13'd0, data[2:0]};
-            ADDRESS_FILL_THRESHOLD: return {1'b0, data[14:0]};
+            ADDRESS_FILL_THRESHOLD: return data;          // bit 15 is fill_disable from release 2.3
             ADDRESS_FX,
             ADDRESS_FY,
             ADDRESS_CX,
@@ -841,6 +853,7 @@
         logic        accepted;
         logic        answered;
         logic [15:0] read_data;
+        logic [15:0] write_data;
         index = 0;
         lines = 0;
         stimulus_running = 1'b1;
@@ -868,10 +881,12 @@
                 if (command[31:28] == 4'hF) break;
                 case (command[31:28])
                     4'h1: begin
+                        write_data = command[15:0];
+                        if (stimulus_fill_off && command[23:16] == ADDRESS_FILL_THRESHOLD) write_data[15] = 1'b1;
                         wait_posted_writes();
-                        ring_access(1'b1, command[23:16], command[15:0], answered, read_data);
+                        ring_access(1'b1, command[23:16], write_data, answered, read_data);
                         if (!answered) fail($sformatf("stimulus line %0d: register write not answered", index));
-                        else model_write(command[23:16], command[15:0]);
+                        else model_write(command[23:16], write_data);
                         @(negedge clk);
                     end
                     4'h2: repeat (command[15:0]) @(negedge clk);
@@ -987,15 +1002,23 @@
             fail($sformatf("%s: mbist_done %b mbist_fail %b outside BIST", name, mbist_done, mbist_fail));
     endtask
 
-    task automatic run_case(input string name, input logic load_grid_first);
+    // Release 2.3: with fill_off, fill_disable is written before the stimulus and kept by its writes
+    task automatic run_case(input string name, input logic load_grid_first, input logic fill_off = 1'b0);
         read_case(name);
+        if (fill_off) begin
+            read_nofill(name);
+            for (int i = 0; i < CASE_WORDS; i++) expected_rect[i] = expected_nofill[i];
+        end
         if (error_count > 0) return;
         if (load_grid_first) load_grid(1'b0);
+        if (fill_off) write_register(ADDRESS_FILL_THRESHOLD, register_model[ADDRESS_FILL_THRESHOLD] | 16'h8000);
+        stimulus_fill_off = fill_off;
         start_checking();
         drive_stimulus(0);
         wait_outputs(points_total, rect_total);
         check_final(name);
         stop_checking();
+        stimulus_fill_off = 1'b0;
     endtask
 
     task automatic wait_points(input int count);
@@ -1458,9 +1481,11 @@
         writable = '{ADDRESS_FILL_THRESHOLD, ADDRESS_FX, ADDRESS_FY, ADDRESS_CX, ADDRESS_CY,
                      ADDRESS_GRID_X, ADDRESS_GRID_Y, ADDRESS_BIST_CONTROL, ADDRESS_DISPLACEMENT,
                      ADDRESS_MIN_RANGE};
+        // Bit 15 of fill_threshold is fill_disable from release 2.3. It stays clear here, so that the run
+        // is that of release 2.2 at the ports, and fill_disable_register tests it.
         foreach (writable[i]) begin
             foreach (patterns[j]) begin
-                write_register(writable[i], patterns[j]);
+                write_register(writable[i], writable[i] == ADDRESS_FILL_THRESHOLD ? patterns[j] & 16'h7FFF : patterns[j]);
                 expect_model(writable[i], "read after write");
             end
         end
@@ -2829,6 +2854,197 @@
         expect_register(ADDRESS_BIST_STATUS, expected, "bist_status after a run with inverted expected data");
     endtask
 
+    // RELEASE 2.3: FILL_DISABLE
+    // rect_nofill.hex holds each case's pixels with fill_disable written before the stimulus and kept set
+    // by every write of fill_threshold that the stimulus makes. The points and final registers are those
+    // of the fill-on run.
+    task automatic read_nofill(input string name);
+        int total;
+        for (int i = 0; i < CASE_WORDS; i++) expected_nofill[i] = RECT_EMPTY;
+        $readmemh({cases_dir, "/", name, "/rect_nofill.hex"}, expected_nofill);
+        total = -1;
+        for (int i = 0; i < CASE_WORDS; i++) begin
+            if (expected_nofill[i] === RECT_EMPTY || $isunknown(expected_nofill[i])) break;
+            if (expected_nofill[i][19]) begin
+                total = i;
+                break;
+            end
+        end
+        if (total != rect_total)
+            fail($sformatf("case %s: rect_nofill.hex missing, unreadable or of %0d pixels, not %0d", name, total, rect_total));
+    endtask
+
+    task automatic test_fill_disable();
+        string names [7];
+        names = '{"workload", "reset_frame", "markers", "early_sof", "d_change", "grid_reload", "fill_reset"};
+        foreach (names[i]) begin
+            if (error_count > 0) break;
+            watchdog_deadline = $realtime + 3.0e6;
+            power_on();
+            u_ring.background_percent = 3;
+            run_case(names[i], 1'b1, 1'b1);
+            expect_model(ADDRESS_FILL_THRESHOLD, {names[i], " with the fill off: fill_threshold at the end"});
+        end
+    endtask
+
+    // Bit 15 of fill_threshold reads back as written, with bits 14:0 as before and the other registers
+    // untouched, and writes of bit 15 elsewhere leave it alone. fill_reset, whose stimulus never writes
+    // fill_threshold, then runs with the fill off, and again after a core reset, which must clear the bit.
+    task automatic test_fill_disable_register();
+        logic [15:0] patterns [7];
+        logic [7:0]  others [9];
+        logic [15:0] other_data;
+        watchdog_deadline = $realtime + 3.0e6;
+        power_on();
+        expect_register(ADDRESS_FILL_THRESHOLD, 16'h0020, "fill_threshold at reset");
+        patterns = '{16'h8000, 16'h4000, 16'hFFFF, 16'h7FFF, 16'hA5A5, 16'h8030, 16'h0030};
+        others   = '{ADDRESS_DISPLACEMENT, ADDRESS_FX, ADDRESS_CY, ADDRESS_GRID_X, ADDRESS_MIN_RANGE,
+                     ADDRESS_BIST_CONTROL, 8'h12, 8'h42, 8'h82};
+        foreach (patterns[i]) begin
+            write_register(ADDRESS_FILL_THRESHOLD, patterns[i]);
+            expect_register(ADDRESS_FILL_THRESHOLD, patterns[i], "fill_threshold after its write");
+            foreach (others[j]) expect_model(others[j], $sformatf("after a write of %04h to fill_threshold", patterns[i]));
+            foreach (others[j]) begin
+                other_data = ~patterns[i] ^ 16'(j);
+                if (others[j] == ADDRESS_BIST_CONTROL) other_data[3] = 1'b0;
+                write_register(others[j], other_data);
+                expect_register(ADDRESS_FILL_THRESHOLD, patterns[i], $sformatf("fill_threshold after a write of %04h to %02h", other_data, others[j]));
+            end
+        end
+
+        // Set before a stream that never writes it, then cleared by a core reset alone
+        power_on();
+        run_case("fill_reset", 1'b1, 1'b1);
+        expect_register(ADDRESS_FILL_THRESHOLD, 16'h8020, "fill_threshold after the fill-off run");
+        core_reset(10);
+        expect_register(ADDRESS_FILL_THRESHOLD, 16'h0020, "fill_threshold after a core reset");
+        run_case("fill_reset", 1'b0);
+    endtask
+
+    // ONE WRITE OF FILL_DISABLE IN MID-ROW
+    // early_sof runs with rect_ready toggling, and fill_disable is posted once column SWITCH_COLUMN of a row
+    // with filled pixels on both sides of it has been taken. Every pixel is checked against both files. The
+    // pixels must follow rect.hex up to one point and rect_nofill.hex from there on, and that point must lie
+    // inside the row. Pixels taken before the write's command was captured were formed with the old value.
+    // Those formed after the write's edge follow the new one, and at that edge at most the output and skid
+    // registers hold pixels not yet taken, so at most two pixels after those taken by the answer can still
+    // follow the old value.
+    localparam int SWITCH_FIRST_ROW = 40;
+    localparam int SWITCH_COLUMN    = 100;
+    localparam int SWITCH_LATE      = 200;    // filled pixels right of this column show the row's new value
+    localparam int SKID_PIXELS      = 2;
+
+    function automatic void switch_pixel();
+        logic [17:0] got;
+        logic [17:0] fill_on;
+        logic [17:0] fill_off;
+        got      = {rect_eol, rect_sof, rect_data};
+        fill_on  = expected_rect[rect_index][17:0];
+        fill_off = expected_nofill[rect_index][17:0];
+        rect_take_times.push_back($realtime);
+        if (got === fill_on && got === fill_off) return;
+        if (got === fill_on) begin
+            if (switch_first < 0) switch_last_old = rect_index;
+            else fail($sformatf("rectified pixel %0d (row %0d column %0d) follows the fill again after the switch at pixel %0d",
+                                rect_index, rect_index / LINE_PIXELS, rect_index % LINE_PIXELS, switch_first));
+        end else if (got === fill_off) begin
+            if (switch_first < 0) switch_first = rect_index;
+            switch_pixels_new++;
+        end else begin
+            fail($sformatf("rectified pixel %0d (row %0d column %0d): got sof %b eol %b data %04h, expected data %04h with the fill on or %04h with it off",
+                           rect_index, rect_index / LINE_PIXELS, rect_index % LINE_PIXELS, rect_sof, rect_eol, rect_data,
+                           fill_on[15:0], fill_off[15:0]));
+        end
+    endfunction
+
+    function automatic int pixels_taken_by(input realtime moment);
+        int count;
+        count = 0;
+        while (count < rect_take_times.size() && rect_take_times[count] <= moment) count++;
+        return count;
+    endfunction
+
+    task automatic test_fill_disable_switch();
+        int          row;
+        int          early;
+        int          late;
+        int          id;
+        int          first_taken;
+        int          last_taken;
+        logic        answered;
+        logic        lost;
+        logic [15:0] value;
+        watchdog_deadline   = $realtime + 3.0e6;
+        gap_percent         = 0;
+        point_ready_percent = 100;
+        rect_ready_percent  = 50 + $urandom_range(40);
+        power_on();
+        read_case("early_sof");
+        read_nofill("early_sof");
+        if (error_count > 0) return;
+
+        // The first row with two filled pixels left of the write and two right of SWITCH_LATE
+        row = -1;
+        for (int candidate = SWITCH_FIRST_ROW; candidate < rect_total / LINE_PIXELS && row < 0; candidate++) begin
+            early = 0;
+            late  = 0;
+            for (int column = 0; column < LINE_PIXELS; column++) begin
+                if (expected_rect[candidate * LINE_PIXELS + column] === expected_nofill[candidate * LINE_PIXELS + column]) continue;
+                if (column < SWITCH_COLUMN) early++;
+                if (column > SWITCH_LATE) late++;
+            end
+            if (early >= 2 && late >= 2) row = candidate;
+        end
+        if (row < 0) begin
+            fail("fill_disable_switch: no row of early_sof has filled pixels on both sides of the write");
+            return;
+        end
+        $display("fill_disable_switch: rect_ready %0d%%, fill_disable written in row %0d after column %0d", rect_ready_percent, row, SWITCH_COLUMN);
+
+        load_grid(1'b0);
+        start_checking();
+        check_switch      = 1'b1;
+        switch_first      = -1;
+        switch_last_old   = -1;
+        switch_pixels_new = 0;
+        rect_take_times.delete();
+        fork
+            drive_stimulus(0);
+            begin
+                while (rect_index <= row * LINE_PIXELS + SWITCH_COLUMN) @(posedge clk);
+                id = u_ring.post(1'b1, ADDRESS_FILL_THRESHOLD, register_model[ADDRESS_FILL_THRESHOLD] | 16'h8000);
+                u_ring.wait_request(id, answered, value, lost);
+                if (!answered) fail("fill_disable_switch: write of fill_disable not answered");
+                else model_write(ADDRESS_FILL_THRESHOLD, register_model[ADDRESS_FILL_THRESHOLD] | 16'h8000);
+            end
+        join
+        wait_outputs(points_total, rect_total);
+        check_final("early_sof");
+        stop_checking();
+        check_switch       = 1'b0;
+        rect_ready_percent = 100;
+        rect_stall         = 0;
+        expect_model(ADDRESS_FILL_THRESHOLD, "fill_threshold after the switch");
+
+        // One switch, inside the row, between the write's capture and two pixels past its answer
+        first_taken = pixels_taken_by(u_ring.command_time_of(id));
+        last_taken  = pixels_taken_by(u_ring.answer_time_of(id));
+        $display("fill_disable_switch: write captured after pixel %0d and answered after pixel %0d; last pixel filled %0d, first left open %0d, %0d left open",
+                 first_taken - 1, last_taken - 1, switch_last_old, switch_first, switch_pixels_new);
+        if (switch_first < 0) begin
+            fail("fill_disable_switch: no pixel followed rect_nofill.hex, so fill_disable never switched");
+        end else begin
+            if (switch_first / LINE_PIXELS != row)
+                fail($sformatf("fill_disable_switch: the switch came in row %0d, not in row %0d, where the write landed", switch_first / LINE_PIXELS, row));
+            if (switch_last_old < row * LINE_PIXELS)
+                fail($sformatf("fill_disable_switch: no pixel of row %0d before the switch followed rect.hex", row));
+            if (switch_first < first_taken)
+                fail($sformatf("fill_disable_switch: pixel %0d, taken before the write was captured, was left open", switch_first));
+            if (switch_last_old > last_taken - 1 + SKID_PIXELS)
+                fail($sformatf("fill_disable_switch: pixel %0d was filled, though it was formed after the write", switch_last_old));
+        end
+    endtask
+
     // MAIN
     initial begin
         clk                 = 1'b0;
@@ -2892,6 +3108,11 @@
         boundaries_checked  = 0;
         log_drain           = 1'b0;
         capture_points      = 1'b0;
+        stimulus_fill_off   = 1'b0;
+        check_switch        = 1'b0;
+        switch_first        = -1;
+        switch_last_old     = -1;
+        switch_pixels_new   = 0;
         clear_drain_model();
         bench_wait_sof      = 1'b1;
         pointless_words     = 0;
@@ -2978,6 +3199,9 @@
                 "bank_hold":         test_bank_hold();
                 "row_margin":        test_row_margin();
                 "min_range_sof":     test_min_range_sof();
+                "fill_disable":      test_fill_disable();
+                "fill_disable_register": test_fill_disable_register();
+                "fill_disable_switch": test_fill_disable_switch();
                 default:             fail($sformatf("unknown test '%s'", test_names[i]));
             endcase
         end
