diff -ruN a/rtl/port/fbc_deskew.sv b/rtl/port/fbc_deskew.sv
--- a/rtl/port/fbc_deskew.sv
+++ b/rtl/port/fbc_deskew.sv
@@ -148,7 +148,7 @@
       .match_restart  (first_1),
       .match_mask     (mask_1),
       .check_reference(reference_2),
-      .check_mask     ((valid_2 && prbs_check) ? mask_2 : 4'b0000),
+      .check_mask     ((valid_2 && prbs_check && !train_2) ? mask_2 : 4'b0000),
       .error_clear    (error_clear),
       .deskewed       (lane_deskewed[lane]),
       .trained_phase  (lane_phase[lane]),
