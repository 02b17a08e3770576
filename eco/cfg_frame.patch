diff --git a/rtl/age_cfg_ring.v b/rtl/age_cfg_ring.v
index 99cf882..b5e3a6e 100644
--- a/rtl/age_cfg_ring.v
+++ b/rtl/age_cfg_ring.v
@@ -135,8 +135,9 @@ module age_cfg_ring (
       start_request <= 1'b0;
     end else begin
       in_valid_q <= in_valid;
-      if (in_valid_q)
-        data_next <= !data_next;
+      // a frame's data byte comes in the cycle after its header, so a
+      // cycle without a byte ends a frame and a lone byte is dropped
+      data_next <= header;
       if (header) begin
         frame_write <= take_write;
         frame_read <= take_read;
