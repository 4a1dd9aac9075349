Maintenance releases 1.1.1, 1.2.1 and 1.3.1: the result fields res_pkt and
res_last are held low with res_valid in the first cycle of a reset
(interface specification sections 6.1 and 7). Applied by make after the
released patches, to copies of the 1.1 and 1.3 sources.
--- a/rtl/txc_top_results.sv
+++ b/rtl/txc_top_results.sv
@@ -77,8 +77,8 @@
       statistics_done <= 1'b0;
     end else begin
       res_valid <= rst_n & (pixel_result | statistics_valid | status_sent);
-      res_pkt <= ~pixel_result & (statistics_valid | status_sent);
-      res_last <= pixel_result ? line_last[LAST_DELAY-1] : (statistics_valid ? statistics_last : status_sent);
+      res_pkt <= rst_n & ~pixel_result & (statistics_valid | status_sent);
+      res_last <= rst_n & (pixel_result ? line_last[LAST_DELAY-1] : (statistics_valid ? statistics_last : status_sent));
       statistics_done <= statistics_valid & statistics_last;
     end
   end
