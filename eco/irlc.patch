--- a/rtl/irlc_ib_slice.sv
+++ b/rtl/irlc_ib_slice.sv
@@ -138,12 +138,14 @@
   assign is_error     = i4_class == WORD_ERROR;
   assign marker_count = i4_data[COUNT_BITS-1:0];
 
-  // Behind means a difference of 128 to 255, ahead one of 1 to 127
+  // Behind means a difference of 129 to 255, ahead one of 1 to 128. A
+  // marker exactly 128 ahead comes from a full hold buffer whose NAK was
+  // lost, so it must raise DROP and a NAK rather than set incoming.
   assign lag        = incoming - expected;
   assign marker_lag = marker_count - expected;
   assign in_step    = lag == '0;
-  assign behind     = lag[COUNT_BITS-1];
-  assign marker_ok  = marker_lag == '0 || marker_lag[COUNT_BITS-1];
+  assign behind     = lag[COUNT_BITS-1] && |lag[COUNT_BITS-2:0];
+  assign marker_ok  = marker_lag == '0 || (marker_lag[COUNT_BITS-1] && |marker_lag[COUNT_BITS-2:0]);
 
   assign taken     = is_flit & ~drop & in_step;
   assign duplicate = is_flit & ~drop & behind;
@@ -279,4 +281,8 @@
   credits_bounded  : assert property (@(posedge clk_free) disable iff (rst_credit !== 1'b0) !(credit_q && !spend && credits == '1));
   entry_apart      : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drain && taken && !direct && issued[ADDR_BITS-1:0] == expected[ADDR_BITS-1:0]));
 
+  // Incoming is set only by a marker that is not ahead and then counts up
+  // to expected, so a flit never meets a difference of exactly 128
+  flit_edge_unreached : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(is_flit && !drop && lag == 8'h80));
+
 endmodule
--- a/rtl/irlc_sideband.sv
+++ b/rtl/irlc_sideband.sv
@@ -28,6 +28,7 @@
 
   // receive frame
   input  logic                   relock,           // link not ACTIVE
+  input  logic                   link_clear,       // registered, link restart
   output logic                   rx_lock,          // a TRAIN set the frame
   output logic                   rx_shifted,       // the mirror's frame has moved
 
@@ -175,7 +176,26 @@
     end
   end
 
-  assign symbol_live = rx_live[2];
+  // After a core reset or a link restart the mirror may still send
+  // symbols of the old session until it has restarted too, so nothing is
+  // decoded until the third end of an odd frame, 8N + 1 to 12N cycles
+  // later. The frame counter is not cleared by a restart. link_clear
+  // rises at the edge after the restart and quiet one edge later, so
+  // link_clear also stops the decode in the cycle between.
+  logic       quiet;
+  logic [1:0] quiet_frames;
+
+  always_ff @(posedge clk) begin
+    if (rst || link_clear) begin
+      quiet        <= 1'b1;
+      quiet_frames <= '0;
+    end else if (quiet && prepare_cycle == LAST_CYCLE && prepare_odd_frame) begin
+      quiet        <= quiet_frames != 2'd2;
+      quiet_frames <= quiet_frames + 1'b1;
+    end
+  end
+
+  assign symbol_live = rx_live[2] && !quiet && !link_clear;
 
   // ----------------------------------------------------------------------
   // Decode
--- a/rtl/irlc_throttle.sv
+++ b/rtl/irlc_throttle.sv
@@ -216,6 +216,7 @@
     .rd_ptr           (elastic_rd_ptr),
     .running          (elastic_running),
     .relock           (!active),
+    .link_clear       (link_clear),
     .rx_lock          (rx_lock),
     .rx_shifted       (rx_shifted),
     .rx_valid         (rx_valid),
