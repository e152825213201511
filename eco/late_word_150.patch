Late configuration word: the loader's reload also sets the staged rows to the
frame's first rows, for the 150 MHz grade's RTL (rtl/ with grade_150/rtl.patch).
Applied by eco/fix_rtl.sh; eco/late_word.patch is the same hunk for rtl/.

--- base/occ_loader.sv
+++ rtl/occ_loader.sv
@@ -393,6 +393,7 @@
       centre      <= centre_back;
       centre_far  <= centre_far_back;
       stage_col   <= '0;
+      stage_rows  <= FIRST_ROWS;
       stage_first <= 1'b0;
       next_frame  <= stage_frame;
       next_row    <= '0;
