diff -ruN a/rtl/drain_fill.sv b/rtl/drain_fill.sv
--- a/rtl/drain_fill.sv
+++ b/rtl/drain_fill.sv
@@ -6,6 +6,7 @@
     input  logic        halt,
     input  logic        halt_held,
     input  logic [14:0] cfg_fill_threshold,
+    input  logic        cfg_fill_disable,
 
     // ENTRIES IN COLUMN ORDER
     input  logic        entry_valid,
@@ -123,8 +124,9 @@
     assign near        = {1'b0, right_z} <= left_high && $signed({2'b00, right_z}) >= $signed(left_low);
     assign left_nearer = left_z <= right_z;
 
+    // fill_disable acts on every pixel formed after its edge, not per row as the threshold does.
     assign fill = !center_value[15] && left_value[15] && entry_value[15] && near
-               && !center_first_column && !center_last_column;
+               && !center_first_column && !center_last_column && !cfg_fill_disable;
 
     always_comb begin
         if (center_value[15]) begin
diff -ruN a/rtl/glasseye_ldc.sv b/rtl/glasseye_ldc.sv
--- a/rtl/glasseye_ldc.sv
+++ b/rtl/glasseye_ldc.sv
@@ -87,6 +87,7 @@
     logic [2:0]  cfg_displacement;
     logic [15:0] cfg_min_range;
     logic [14:0] cfg_fill_threshold;
+    logic        cfg_fill_disable;
     logic [15:0] cfg_fx;
     logic [15:0] cfg_fy;
     logic [15:0] cfg_cx;
@@ -324,6 +325,7 @@
         .slot_open_mask      (slot_open_mask),
         .window_ready        (window_ready),
         .cfg_fill_threshold  (cfg_fill_threshold),
+        .cfg_fill_disable    (cfg_fill_disable),
         .event_point_dropped (event_point_dropped),
         .rect_data           (rect_data),
         .rect_valid          (rect_valid),
@@ -378,6 +380,7 @@
         .cfg_displacement       (cfg_displacement),
         .cfg_min_range          (cfg_min_range),
         .cfg_fill_threshold     (cfg_fill_threshold),
+        .cfg_fill_disable       (cfg_fill_disable),
         .cfg_fx                 (cfg_fx),
         .cfg_fy                 (cfg_fy),
         .cfg_cx                 (cfg_cx),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,6 +16,7 @@
     output logic [2:0]  cfg_displacement,
     output logic [15:0] cfg_min_range,
     output logic [14:0] cfg_fill_threshold,
+    output logic        cfg_fill_disable,
     output logic [15:0] cfg_fx,
     output logic [15:0] cfg_fy,
     output logic [15:0] cfg_cx,
@@ -131,12 +132,15 @@
         if (!rst_n) begin
             cfg_displacement <= MAX_DISPLACEMENT;
             bist_control     <= '0;
+            cfg_fill_disable <= 1'b0;
         end else begin
             if (write_displacement) begin
                 cfg_displacement <= (reg_request_data[2:0] > MAX_DISPLACEMENT) ? MAX_DISPLACEMENT
                                                                                 : reg_request_data[2:0];
             end
             if (write_bist_control) bist_control <= reg_request_data[3:0];
+            // Bit 15 of the fill threshold's address turns the hole fill off (release 2.3).
+            if (write_fill_threshold) cfg_fill_disable <= reg_request_data[15];
         end
     end
 
@@ -405,7 +409,7 @@
         case (reg_request_address)
             ADDRESS_BLOCK_ID:       read_data = BLOCK_ID;
             ADDRESS_DISPLACEMENT:   read_data = {13'b0, cfg_displacement};
-            ADDRESS_FILL_THRESHOLD: read_data = {1'b0, cfg_fill_threshold};
+            ADDRESS_FILL_THRESHOLD: read_data = {cfg_fill_disable, cfg_fill_threshold};
             ADDRESS_FX:             read_data = cfg_fx;
             ADDRESS_FY:             read_data = cfg_fy;
             ADDRESS_CX:             read_data = cfg_cx;
diff -ruN a/rtl/window_unit.sv b/rtl/window_unit.sv
--- a/rtl/window_unit.sv
+++ b/rtl/window_unit.sv
@@ -32,6 +32,7 @@
 
     // CONFIGURATION AND STATUS
     input  logic [14:0]      cfg_fill_threshold,
+    input  logic             cfg_fill_disable,
     output logic             event_point_dropped,
 
     // RECTIFIED OUT
@@ -208,6 +209,7 @@
         .halt               (halt),
         .halt_held          (halt_held),
         .cfg_fill_threshold (cfg_fill_threshold),
+        .cfg_fill_disable   (cfg_fill_disable),
         .entry_valid        (entry_valid),
         .entry_value        (entry_value),
         .entry_first_column (entry_first_column),
