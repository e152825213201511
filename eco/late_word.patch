Late configuration word: the loader's reload also sets the staged rows to the
frame's first rows, for the frozen RTL of rtl/ (the 133 MHz part). Applied by
eco/fix_rtl.sh; eco/late_word_150.patch is the same hunk for the 150 MHz grade's
RTL, after grade_150/rtl.patch.

--- base/occ_loader.sv
+++ rtl/occ_loader.sv
@@ -340,6 +340,7 @@
       centre      <= centre_back;
       centre_far  <= centre_far_back;
       stage_col   <= '0;
+      stage_rows  <= FIRST_ROWS;
       stage_first <= 1'b0;
       next_frame  <= stage_frame;
       next_row    <= '0;
