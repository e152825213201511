Reload at a frame start only after a wait: the loader's reload also needs the
loader idle for more than 16 cycles in a row, for the 150 MHz grade's RTL (rtl/
with grade_150/rtl.patch and eco/late_word_150.patch). Applied by eco/fix_rtl.sh
after those two; eco/reload.patch is the same change for the 133 MHz part.

--- base/occ_loader.sv
+++ rtl/occ_loader.sv
@@ -321,14 +321,28 @@
   // RELOAD AT A FRAME START
   // A window that waited at a frame's first position holds columns read before
   // the frame's first rows were complete. Once rows 0 to 2 are complete it steps
-  // back by LEAD and loads those columns again, once per frame start.
+  // back by LEAD and loads those columns again, once per frame start. The raster
+  // must have waited: the loader has been idle for more than 16 cycles in a row,
+  // which requests 8 to 16 cycles apart never allow, so a reload cannot take the
+  // window off the centre of a sub-block taken in continuous traffic.
   logic       frame_first;
   logic [2:0] first_rows;
   logic       window_complete;
   logic       reload_done;
+  logic [4:0] idle_count;                  // idle cycles in a row, held at 16
 
   assign frame_first = stage_first;
 
+  // The count starts at 0 after a reset. A loader's rows 0 to 2 take at least
+  // 56 beats, so the count is full long before the preload can start.
+  always_ff @(posedge clk_core or negedge rst_n)
+    if (!rst_n)
+      idle_count <= '0;
+    else if (!idle)
+      idle_count <= '0;
+    else if (!idle_count[4])
+      idle_count <= idle_count + 5'd1;
+
   always_comb
     for (int i = 0; i < 3; i++) begin
       first_rows[i] = 1'b0;
@@ -338,7 +352,7 @@
     end
 
   assign window_complete = window_lead_complete && &stage_valid;
-  assign reload = stage_full && frame_first && !reload_done && idle && at_target &&
+  assign reload = stage_full && frame_first && !reload_done && idle && idle_count[4] && at_target &&
                   &first_rows && !window_complete;
 
   always_ff @(posedge clk_core or negedge rst_n)
