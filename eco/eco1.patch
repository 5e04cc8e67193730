--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -3,6 +3,8 @@
 // addressed register at its end or reads it through a mux of registers. A bad
 // offset or size gets the two-cycle ERROR response and has no effect.
 // Counts and status bits are set by the arrival pulse from the counts crossing.
+// ECO 1 (release 1.1): CTRL bit 3, ERR_IRQ_EN, lets STATUS.ERROR and STATUS.OVERRUN
+// raise irq too.
 
 module ahb_regs (
   input  logic        clk,
@@ -131,11 +133,13 @@
 
   // Configuration registers
   logic irq_enable;
+  logic err_irq_enable;
 
   always_ff @(posedge clk) begin
     if (!hresetn) begin
       live_enable       <= 1'b0;
       irq_enable        <= 1'b0;
+      err_irq_enable    <= 1'b0;
       commit            <= 1'b0;
       live_row_len      <= 13'd3840;
       live_rows         <= 13'd2160;
@@ -146,6 +150,7 @@
       if (write_ctrl) begin
         live_enable <= hwdata[0];
         irq_enable  <= hwdata[1];
+        err_irq_enable <= hwdata[3];
       end
       if (write_row_len) begin
         live_row_len <= row_len_limited;
@@ -169,11 +174,13 @@
   logic status_overrun_next;
   logic irq_frame_next;
   logic irq_enable_next;
+  logic err_irq_enable_next;
 
   assign status_error_next   = (status_error & ~(write_status & hwdata[1])) | (stats_arrive & stats_early);
   assign status_overrun_next = (status_overrun & ~(write_status & hwdata[2])) | (stats_arrive & stats_overrun);
   assign irq_frame_next      = (irq_frame & ~(write_irq_status & hwdata[0])) | stats_arrive;
   assign irq_enable_next     = write_ctrl ? hwdata[1] : irq_enable;
+  assign err_irq_enable_next = write_ctrl ? hwdata[3] : err_irq_enable;
 
   always_ff @(posedge clk) begin
     if (!hresetn) begin
@@ -185,7 +192,8 @@
       status_error   <= status_error_next;
       status_overrun <= status_overrun_next;
       irq_frame      <= irq_frame_next;
-      irq            <= irq_frame_next & irq_enable_next;
+      irq            <= (irq_frame_next & irq_enable_next)
+                        | ((status_error_next | status_overrun_next) & err_irq_enable_next);
     end
   end
 
@@ -214,7 +222,7 @@
 
   always_comb begin
     case (data_word)
-      OFFSET_CTRL:         read_value = {29'd0, commit_busy | commit, irq_enable, live_enable};
+      OFFSET_CTRL:         read_value = {28'd0, err_irq_enable, commit_busy | commit, irq_enable, live_enable};
       OFFSET_ROW_LEN:      read_value = {19'd0, live_row_len};
       OFFSET_ROWS:         read_value = {19'd0, live_rows};
       OFFSET_THRESH:       read_value = {16'd0, live_thresh_right, live_thresh_left};
