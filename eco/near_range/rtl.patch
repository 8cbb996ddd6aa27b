diff -ru a/rtl/glasseye_ldc.sv b/rtl/glasseye_ldc.sv
--- a/rtl/glasseye_ldc.sv
+++ b/rtl/glasseye_ldc.sv
@@ -85,6 +85,7 @@
 
     // CONFIGURATION AND STATUS
     logic [2:0]  cfg_displacement;
+    logic [15:0] cfg_min_range;
     logic [14:0] cfg_fill_threshold;
     logic [15:0] cfg_fx;
     logic [15:0] cfg_fy;
@@ -99,6 +100,7 @@
     logic        event_extra_line;
     logic        event_wait_sof;
     logic        event_point_dropped;
+    logic        event_near_range;
 
     logic [5:0]  bist_fail;
     logic        bist_done;
@@ -194,6 +196,7 @@
         .point_eol           (point_eol),
         .point_ready         (point_ready),
         .cfg_displacement    (cfg_displacement),
+        .cfg_min_range       (cfg_min_range),
         .cfg_fx              (cfg_fx),
         .cfg_fy              (cfg_fy),
         .cfg_cx              (cfg_cx),
@@ -230,7 +233,8 @@
         .event_long_line     (event_long_line),
         .event_early_sof     (event_early_sof),
         .event_extra_line    (event_extra_line),
-        .event_wait_sof      (event_wait_sof)
+        .event_wait_sof      (event_wait_sof),
+        .event_near_range    (event_near_range)
     );
 
     // WINDOW: SPLAT ENGINE, DRAIN, CLEAR SWEEP, RECTIFIED OUTPUT
@@ -306,6 +310,7 @@
         .reg_answer_valid       (reg_answer_valid),
         .reg_answer_data        (reg_answer_data),
         .cfg_displacement       (cfg_displacement),
+        .cfg_min_range          (cfg_min_range),
         .cfg_fill_threshold     (cfg_fill_threshold),
         .cfg_fx                 (cfg_fx),
         .cfg_fy                 (cfg_fy),
@@ -326,6 +331,7 @@
         .event_extra_line       (event_extra_line),
         .event_wait_sof         (event_wait_sof),
         .event_point_dropped    (event_point_dropped),
+        .event_near_range       (event_near_range),
         .bist_fail              (bist_fail),
         .bist_done              (bist_done),
         .bist_running           (bist_running)
diff -ru a/rtl/pixel_input.sv b/rtl/pixel_input.sv
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -15,6 +15,7 @@
 
     // CONFIGURATION
     input  logic [2:0]  cfg_displacement,
+    input  logic [15:0] cfg_min_range,
 
     // WINDOW SLOTS
     input  logic [11:0] slot_free,
@@ -46,7 +47,8 @@
     output logic        event_long_line,
     output logic        event_early_sof,
     output logic        event_extra_line,
-    output logic        event_wait_sof
+    output logic        event_wait_sof,
+    output logic        event_near_range
 );
 
     localparam logic [7:0] LAST_LINE   = 8'd239;
@@ -78,6 +80,7 @@
     logic [7:0]  next_line;
     logic [3:0]  next_slot;
     logic [2:0]  frame_displacement;
+    logic [15:0] frame_min_range;  // working copy of min_range, taken with each sof
     logic [7:0]  last_line;
 
     // ACCEPTANCE
@@ -134,12 +137,22 @@
     assign p0_fire    = p0_valid & ~p0_close & advance & checks_ok;
     assign p0_free    = ~p0_valid | p0_fire;
 
+    // NEAR PIXEL
+    // A pixel of an open frame inside the grid whose range is below the frame's
+    // min_range. The sof pixel is judged by the value that it takes, as D is.
+    logic [15:0] near_limit;
+    logic        near;
+
+    assign near_limit = (p0_sof & ~p0_close) ? cfg_min_range : frame_min_range;
+    assign near       = p0_open & ~p0_close & (p0_column <= LAST_COLUMN) & (p0_data < near_limit);
+
+    // A near pixel is treated as a pixel beyond column 319: point 0, no splat.
     assign item_valid        = p0_fire | close_send;
     assign item_range        = p0_data;
     assign item_close        = p0_close;
     assign item_token        = p0_open;
-    assign item_in_range     = ~p0_close & (p0_column <= LAST_COLUMN);
-    assign item_interpolate  = p0_open & ~p0_close & (p0_column <= LAST_COLUMN);
+    assign item_in_range     = ~p0_close & (p0_column <= LAST_COLUMN) & ~near;
+    assign item_interpolate  = p0_open & ~p0_close & (p0_column <= LAST_COLUMN) & ~near;
     assign item_sof          = p0_sof & ~p0_close;
     assign item_eol          = p0_eol & ~p0_close;
     assign item_line         = p0_close ? last_line : p0_line;
@@ -258,6 +271,7 @@
             next_line          <= '0;
             next_slot          <= '0;
             frame_displacement <= '0;
+            frame_min_range    <= '0;
             last_line          <= '0;
         end else begin
             if (accept & depth_sof) begin
@@ -280,6 +294,7 @@
 
             if (p0_fire & p0_sof) begin
                 frame_displacement <= cfg_displacement;
+                frame_min_range    <= cfg_min_range;
             end
             if (pixel_fire) begin
                 last_line <= p0_line;
@@ -297,6 +312,7 @@
             event_early_sof  <= 1'b0;
             event_extra_line <= 1'b0;
             event_wait_sof   <= 1'b0;
+            event_near_range <= 1'b0;
         end else begin
             slot_open_valid  <= p0_fire & needs_check & (needed_slots != 12'd0);
             slot_open_mask   <= (p0_fire & needs_check) ? needed_slots : 12'd0;
@@ -305,6 +321,7 @@
             event_early_sof  <= close_send;
             event_extra_line <= p0_fire & ~p0_open;
             event_wait_sof   <= drop;
+            event_near_range <= p0_fire & near;
         end
     end
 
diff -ru a/rtl/point_path.sv b/rtl/point_path.sv
--- a/rtl/point_path.sv
+++ b/rtl/point_path.sv
@@ -23,6 +23,7 @@
 
     // CONFIGURATION
     input  logic [2:0]       cfg_displacement,
+    input  logic [15:0]      cfg_min_range,
     input  logic [15:0]      cfg_fx,
     input  logic [15:0]      cfg_fy,
     input  logic [15:0]      cfg_cx,
@@ -69,7 +70,8 @@
     output logic             event_long_line,
     output logic             event_early_sof,
     output logic             event_extra_line,
-    output logic             event_wait_sof
+    output logic             event_wait_sof,
+    output logic             event_near_range
 );
 
     logic advance;
@@ -118,6 +120,7 @@
         .depth_eol          (depth_eol),
         .depth_ready        (depth_ready),
         .cfg_displacement   (cfg_displacement),
+        .cfg_min_range      (cfg_min_range),
         .slot_free          (slot_free),
         .slot_open_valid    (slot_open_valid),
         .slot_open_mask     (slot_open_mask),
@@ -141,7 +144,8 @@
         .event_long_line    (event_long_line),
         .event_early_sof    (event_early_sof),
         .event_extra_line   (event_extra_line),
-        .event_wait_sof     (event_wait_sof)
+        .event_wait_sof     (event_wait_sof),
+        .event_near_range   (event_near_range)
     );
 
     ray_interpolator u_ray_interpolator (
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -14,6 +14,7 @@
 
     // CONFIGURATION
     output logic [2:0]  cfg_displacement,
+    output logic [15:0] cfg_min_range,
     output logic [14:0] cfg_fill_threshold,
     output logic [15:0] cfg_fx,
     output logic [15:0] cfg_fy,
@@ -38,6 +39,7 @@
     input  logic        event_extra_line,
     input  logic        event_wait_sof,
     input  logic        event_point_dropped,
+    input  logic        event_near_range,
     input  logic [5:0]  bist_fail,
     input  logic        bist_done,
     input  logic        bist_running
@@ -57,6 +59,7 @@
     localparam logic [7:0] ADDRESS_GRID_Z         = 8'h0B;
     localparam logic [7:0] ADDRESS_STATUS         = 8'h0C;
     localparam logic [7:0] ADDRESS_DROP_COUNT     = 8'h0D;
+    localparam logic [7:0] ADDRESS_MIN_RANGE      = 8'h0E;
     localparam logic [7:0] ADDRESS_BIST_STATUS    = 8'h10;
     localparam logic [7:0] ADDRESS_BIST_CONTROL   = 8'h11;
 
@@ -84,6 +87,7 @@
     logic write_grid_z;
     logic write_status;
     logic write_drop_count;
+    logic write_min_range;
     logic write_bist_control;
     logic read_grid_z;
 
@@ -99,6 +103,7 @@
     assign write_grid_z         = write_request && (reg_request_address == ADDRESS_GRID_Z);
     assign write_status         = write_request && (reg_request_address == ADDRESS_STATUS);
     assign write_drop_count     = write_request && (reg_request_address == ADDRESS_DROP_COUNT);
+    assign write_min_range      = write_request && (reg_request_address == ADDRESS_MIN_RANGE);
     assign write_bist_control   = write_request && (reg_request_address == ADDRESS_BIST_CONTROL);
     assign read_grid_z          = read_request && (reg_request_address == ADDRESS_GRID_Z);
 
@@ -130,6 +135,7 @@
             cfg_fy             <= 16'h7D00;
             cfg_cx             <= 16'h5000;
             cfg_cy             <= 16'h3C00;
+            cfg_min_range      <= '0;
             bist_control       <= '0;
         end else begin
             if (write_displacement) begin
@@ -141,6 +147,7 @@
             if (write_fy) cfg_fy <= reg_request_data;
             if (write_cx) cfg_cx <= reg_request_data;
             if (write_cy) cfg_cy <= reg_request_data;
+            if (write_min_range) cfg_min_range <= reg_request_data;
             if (write_bist_control) bist_control <= reg_request_data[3:0];
         end
     end
@@ -209,12 +216,13 @@
     assign grid_request_data = {grid_z, grid_y, grid_x};
 
     // STATUS AND DROP COUNT
-    logic [5:0]  status;
-    logic [5:0]  status_events;
+    logic [6:0]  status;
+    logic [6:0]  status_events;
     logic [15:0] drop_count;
 
-    assign status_events = {event_point_dropped, event_wait_sof, event_extra_line,
-                            event_early_sof, event_long_line, event_short_line};
+    assign status_events = {event_near_range, event_point_dropped, event_wait_sof,
+                            event_extra_line, event_early_sof, event_long_line,
+                            event_short_line};
 
     // An event in the cycle of a clearing write is kept
     always_ff @(posedge clk or negedge rst_n) begin
@@ -223,7 +231,7 @@
             drop_count <= '0;
         end else begin
             if (write_status) begin
-                status <= (status & ~reg_request_data[5:0]) | status_events;
+                status <= (status & ~reg_request_data[6:0]) | status_events;
             end else begin
                 status <= status | status_events;
             end
@@ -252,8 +260,9 @@
             ADDRESS_GRID_X:         read_data = grid_x;
             ADDRESS_GRID_Y:         read_data = grid_y;
             ADDRESS_GRID_Z:         read_data = grid_z;
-            ADDRESS_STATUS:         read_data = {10'b0, status};
+            ADDRESS_STATUS:         read_data = {9'b0, status};
             ADDRESS_DROP_COUNT:     read_data = drop_count;
+            ADDRESS_MIN_RANGE:      read_data = cfg_min_range;
             ADDRESS_BIST_STATUS:    read_data = {6'b0, bist_running, bist_done, 2'b0, bist_fail};
             ADDRESS_BIST_CONTROL:   read_data = {12'b0, bist_control};
             default:                read_data = '0;
