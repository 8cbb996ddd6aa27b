--- a/rtl/drain_engine.sv
+++ b/rtl/drain_engine.sv
@@ -52,14 +52,20 @@
     // HEAD OF THE BUFFER
     // The head word moves into its own register when the word before it is finished. That frees its
     // buffer entry two cycles early and gives the lookahead three cycles of slack on a blocked bank.
+    // A row's first word enters an empty register only with the row's second word ready as well
+    // (release 1.3), since column 1 waits for column 2 and would otherwise leave a gap after column 0.
+    // A busy register, which still holds the previous row's last word, loads as before.
     logic [1:0] head_bank;
     logic       current_valid;
     logic       current_half;
     logic       load_current;
+    logic       second_word_due;
     logic [3:0] freeing;
 
-    assign load_current = entry_ready[head_bank] && (!current_valid || (entry_take && current_half)) && !halt;
-    assign freeing      = load_current ? 4'(1 << head_bank) : 4'b0000;
+    assign second_word_due = !current_valid && entry_row_start[head_bank] && !entry_ready[head_bank + 2'd1];
+    assign load_current    = entry_ready[head_bank] && (!current_valid || (entry_take && current_half)) && !halt
+                          && !second_word_due;
+    assign freeing         = load_current ? 4'(1 << head_bank) : 4'b0000;
 
     // ROW WORDS IN ORDER
     logic       alloc_active;
