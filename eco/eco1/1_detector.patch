diff --git a/rtl/lane/agave_detector.sv b/rtl/lane/agave_detector.sv
index 04d67fe..339c603 100644
--- a/rtl/lane/agave_detector.sv
+++ b/rtl/lane/agave_detector.sv
@@ -21,11 +21,11 @@ module agave_detector (
 );
 
     // -------------------------------------------------------------------------
-    //  Magnitude over threshold
+    //  Magnitude at or over threshold
     // -------------------------------------------------------------------------
 
-    // |d| > T is tested as d > T or d + T < 0, which avoids forming |d| and
-    // keeps each test to one carry chain.
+    // |d| >= T is tested as d >= T or d + T <= 0, which avoids forming |d|
+    // and keeps each test to one carry chain.
     logic signed [17:0] threshold_signed;
     logic               above_i;
     logic               above_q;
@@ -33,10 +33,10 @@ module agave_detector (
     logic               below_q;
 
     assign threshold_signed = $signed({2'b00, threshold});
-    assign above_i          = 18'(sample_i) > threshold_signed;
-    assign above_q          = 18'(sample_q) > threshold_signed;
-    assign below_i          = (18'(sample_i) + threshold_signed) < 18'sd0;
-    assign below_q          = (18'(sample_q) + threshold_signed) < 18'sd0;
+    assign above_i          = 18'(sample_i) >= threshold_signed;
+    assign above_q          = 18'(sample_q) >= threshold_signed;
+    assign below_i          = (18'(sample_i) + threshold_signed) <= 18'sd0;
+    assign below_q          = (18'(sample_q) + threshold_signed) <= 18'sd0;
 
     // -------------------------------------------------------------------------
     //  Gain state
