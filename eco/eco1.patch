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
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=core_reset",
       "+test=fabric_reset",
       "+test=regs",
-      "+test=slow_commit +slow_core=6.3"
+      "+test=slow_commit +slow_core=6.3",
+      "+test=err_irq"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/stereo_occ_tb.sv
+++ b/tb/stereo_occ_tb.sv
@@ -20,6 +20,7 @@
   localparam bit [31:0] ENABLE = 32'h1;
   localparam bit [31:0] IRQ_EN = 32'h2;
   localparam bit [31:0] COMMIT = 32'h4;
+  localparam bit [31:0] ERR_IRQ_EN = 32'h8;
   localparam bit [31:0] CORE_CFG = 32'h1;
   localparam bit [31:0] ERROR = 32'h2;
   localparam bit [31:0] OVERRUN = 32'h4;
@@ -560,6 +561,7 @@
 
   int hrst_low_edges = 0;
   bit irq_enabled = 1'b0;
+  bit err_irq_enabled = 1'b0;
   bit fabric_reset_seen = 1'b0;
   bit read_data_phase = 1'b0;
 
@@ -569,11 +571,17 @@
       read_data_phase <= hresetn && hsel && htrans[1] && !hwrite;
   end
 
+  // irq at every falling edge of hclk, and a level that it must keep while irq_watch is set
+  logic irq_trace[$];
+  bit irq_watch = 1'b0;
+  bit irq_level = 1'b0;
+
   // Reset values during a fabric reset, and no unknown output after it
   initial begin : fabric_outputs
     forever begin
       @(negedge hclk);
       #(SETTLE);
+      irq_trace.push_back(irq);
       if (hrst_low_edges >= 1) begin
         fabric_reset_seen = 1'b1;
         if (!finished && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0))
@@ -583,6 +591,8 @@
           fail($sformatf("hreadyout %b, hresp %b or irq %b is unknown after reset", hreadyout, hresp, irq));
         if (read_data_phase && $isunknown(hrdata))
           fail($sformatf("hrdata %h is unknown in the data phase of a read", hrdata));
+        if (irq_watch && irq !== irq_level)
+          fail($sformatf("irq %b where it must stay %b", irq, irq_level));
       end
     end
   end
@@ -628,11 +638,13 @@
   endfunction
 
   function automatic void config_writes(ref ahb_transfer_t transfers[$], input frame_vectors entry,
-                                        input bit enable = 1'b1, input bit irq_enable = 1'b1);
+                                        input bit enable = 1'b1, input bit irq_enable = 1'b1,
+                                        input bit err_irq_enable = 1'b0);
     transfers.push_back(transfer(1'b1, ROW_LEN, entry.width));
     transfers.push_back(transfer(1'b1, ROWS, entry.rows));
     transfers.push_back(transfer(1'b1, THRESH, thresholds(entry)));
-    transfers.push_back(transfer(1'b1, CTRL, (enable ? ENABLE : 0) | (irq_enable ? IRQ_EN : 0) | COMMIT));
+    transfers.push_back(transfer(1'b1, CTRL, (enable ? ENABLE : 0) | (irq_enable ? IRQ_EN : 0)
+                                 | (err_irq_enable ? ERR_IRQ_EN : 0) | COMMIT));
   endfunction
 
   function automatic bit same_config(frame_vectors first, frame_vectors second);
@@ -653,6 +665,7 @@
   // Bus tasks and runs sit in a class because the simulator would otherwise
   // copy every task into each place that calls it.
   class bench_runs;
+    int trace_start;
 
     // Starts the transfers at once, so call it just after a falling edge of hclk
     task bus_start(inout ahb_transfer_t transfers[$]);
@@ -665,16 +678,45 @@
     // Runs transfers that all expect a zero-wait OKAY
     task bus_run(inout ahb_transfer_t transfers[$]);
       @(negedge hclk);
+      trace_start = irq_trace.size();
       bus_start(transfers);
       foreach (transfers[index]) begin
         if (transfers[index].select && (transfers[index].error || transfers[index].waits != 0))
           fail($sformatf("%s: error %0d after %0d wait states, expected a zero-wait OKAY",
                          describe(transfers[index]), transfers[index].error, transfers[index].waits));
-        if (transfers[index].write && transfers[index].select && transfers[index].address == CTRL)
+        if (transfers[index].write && transfers[index].select && transfers[index].address == CTRL) begin
           irq_enabled = transfers[index].data[1];
+          err_irq_enabled = transfers[index].data[3];
+        end
       end
     endtask
 
+    // Runs transfers like bus_run and gives irq as seen in the data phase of
+    // each, and in the cycle after the last one
+    task bus_trace(inout ahb_transfer_t transfers[$], output logic seen[$]);
+      int last;
+      bus_run(transfers);
+      last = trace_start + transfers.size() + 1;
+      #(2 * SETTLE);
+      if (irq_trace.size() <= last)
+        fail($sformatf("irq trace holds %0d cycles, expected %0d", irq_trace.size(), last + 1));
+      seen.delete();
+      for (int index = trace_start + 1; index <= last; index++)
+        seen.push_back(irq_trace[index]);
+    endtask
+
+    // A write with irq at level_before in its data phase and at level_after in the next cycle
+    task irq_write(bit [11:0] address, bit [31:0] data, bit level_before, bit level_after, string what);
+      ahb_transfer_t transfers[$];
+      logic seen[$];
+      transfers.push_back(transfer(1'b1, address, data));
+      bus_trace(transfers, seen);
+      checks++;
+      if (seen[0] !== level_before || seen[1] !== level_after)
+        fail($sformatf("%s: write of %h to %h, irq %b in its data phase and %b in the next cycle, expected %b then %b",
+                       what, data, address, seen[0], seen[1], level_before, level_after));
+    endtask
+
     task reg_write(bit [11:0] address, bit [31:0] data);
       ahb_transfer_t transfers[$];
       transfers.push_back(transfer(1'b1, address, data));
@@ -740,16 +782,42 @@
                  cleared + writes.size() - last_commit);
     endtask
 
-    task configure(frame_vectors entry, bit enable = 1'b1, bit irq_enable = 1'b1);
+    task configure(frame_vectors entry, bit enable = 1'b1, bit irq_enable = 1'b1, bit err_irq_enable = 1'b0);
       ahb_transfer_t transfers[$];
-      config_writes(transfers, entry, enable, irq_enable);
+      config_writes(transfers, entry, enable, irq_enable, err_irq_enable);
       commit_run(transfers);
     endtask
 
+    // Counts and STATUS of a frame whose counts have arrived
+    task expect_counts(frame_expect entry, bit error_flag = 1'b0, bit overrun_flag = 1'b0, bit core_cfg = 1'b1);
+      bit [31:0] status;
+      frame_vectors expected;
+      ahb_transfer_t transfers[$];
+
+      for (int index = 0; index < 4; index++)
+        transfers.push_back(transfer(1'b0, OCC_LEFT + 12'(4 * index)));
+      transfers.push_back(transfer(1'b0, STATUS));
+      bus_run(transfers);
+      expected = entry.outcomes[entry.chosen];
+      checks++;
+      if (transfers[0].data != expected.occ_left || transfers[1].data != expected.disocc_left
+          || transfers[2].data != expected.occ_right || transfers[3].data != expected.disocc_right)
+        fail($sformatf("frame %0d (%s) counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", entry.id, expected.name,
+                       transfers[0].data, transfers[1].data, transfers[2].data, transfers[3].data,
+                       expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right));
+      status = transfers[4].data;
+      if (status[1] != error_flag || status[2] != overrun_flag)
+        fail($sformatf("frame %0d (%s): STATUS %h, expected ERROR %0d OVERRUN %0d", entry.id, expected.name,
+                       status, error_flag, overrun_flag));
+      if (status[0] != core_cfg)
+        fail($sformatf("frame %0d (%s): STATUS.CORE_CFG reads %0d, expected %0d", entry.id, expected.name, status[0], core_cfg));
+      $display("%s: frame %0d (%s) counts %0d %0d %0d %0d, STATUS %h", now(), entry.id, expected.name,
+               expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right, status);
+    endtask
+
     // Counts of a frame, read after its interrupt and then cleared
     task check_counts(frame_expect entry, bit error_flag = 1'b0, bit overrun_flag = 1'b0, bit core_cfg = 1'b1);
       bit [31:0] status;
-      frame_vectors expected;
       int waited;
       ahb_transfer_t transfers[$];
 
@@ -769,25 +837,10 @@
           fail($sformatf("counts of frame %0d (%s) did not arrive (IRQ_STATUS.FRAME still 0)", entry.id, entry.label));
       end while (!status[0]);
 
-      for (int index = 0; index < 4; index++)
-        transfers.push_back(transfer(1'b0, OCC_LEFT + 12'(4 * index)));
-      transfers.push_back(transfer(1'b0, STATUS));
-      bus_run(transfers);
-      expected = entry.outcomes[entry.chosen];
-      checks++;
-      if (transfers[0].data != expected.occ_left || transfers[1].data != expected.disocc_left
-          || transfers[2].data != expected.occ_right || transfers[3].data != expected.disocc_right)
-        fail($sformatf("frame %0d (%s) counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", entry.id, expected.name,
-                       transfers[0].data, transfers[1].data, transfers[2].data, transfers[3].data,
-                       expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right));
-      status = transfers[4].data;
-      if (status[1] != error_flag || status[2] != overrun_flag)
-        fail($sformatf("frame %0d (%s): STATUS %h, expected ERROR %0d OVERRUN %0d", entry.id, expected.name,
-                       status, error_flag, overrun_flag));
-      if (status[0] != core_cfg)
-        fail($sformatf("frame %0d (%s): STATUS.CORE_CFG reads %0d, expected %0d", entry.id, expected.name, status[0], core_cfg));
-      if (irq !== irq_enabled)
-        fail($sformatf("irq %b with IRQ_STATUS.FRAME 1 and IRQ_EN %0d", irq, irq_enabled));
+      expect_counts(entry, error_flag, overrun_flag, core_cfg);
+      if (irq !== (irq_enabled | (err_irq_enabled & (error_flag | overrun_flag))))
+        fail($sformatf("irq %b with IRQ_STATUS.FRAME 1, IRQ_EN %0d, ERR_IRQ_EN %0d, ERROR %0d and OVERRUN %0d",
+                       irq, irq_enabled, err_irq_enabled, error_flag, overrun_flag));
 
       transfers.delete();
       transfers.push_back(transfer(1'b1, IRQ_STATUS, FRAME));
@@ -800,8 +853,6 @@
       hclk_wait(2);
       if (irq !== 1'b0)
         fail("irq stays 1 after IRQ_STATUS.FRAME was cleared");
-      $display("%s: frame %0d (%s) counts %0d %0d %0d %0d, STATUS %h", now(), entry.id, expected.name,
-               expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right, status);
     endtask
 
     task expect_no_counts(string why);
@@ -1283,6 +1334,7 @@
       @(negedge hclk);
       hresetn = 1'b0;
       irq_enabled = 1'b0;
+      err_irq_enabled = 1'b0;
       ignored.push_back(transfer(1'b1, THRESH, 32'h5a5a));
       bus_start(ignored);
       repeat (cycles) @(negedge hclk);
@@ -1432,7 +1484,7 @@
 
       // Every bit, clamping, and writes to read-only bits, each read at once
       accesses = '{
-        '{CTRL, 32'hffff_fffb, 32'h3}, '{CTRL, 32'h2, 32'h2}, '{CTRL, 32'h1, 32'h1}, '{CTRL, 32'h0, 32'h0},
+        '{CTRL, 32'hffff_fffb, 32'hb}, '{CTRL, 32'h2, 32'h2}, '{CTRL, 32'h1, 32'h1}, '{CTRL, 32'h0, 32'h0},
         '{ROW_LEN, 32'hffff_ffff, 4096}, '{ROW_LEN, 1361, 1360}, '{ROW_LEN, 100, 256}, '{ROW_LEN, 0, 256},
         '{ROW_LEN, 4095, 4080}, '{ROW_LEN, 4112, 4096}, '{ROW_LEN, 4096, 4096}, '{ROW_LEN, 272, 272},
         '{ROW_LEN, 32'hffff_e7d0, 2000}, '{ROW_LEN, 255, 256},
@@ -1595,6 +1647,299 @@
       end
     endtask
 
+    // Reads IRQ_STATUS in every hclk cycle while the counts of a frame arrive.
+    // STATUS changes at the same edge as IRQ_STATUS.FRAME, so irq must be at
+    // level_before up to the first read of FRAME 1 and at level_after from that read on.
+    task watch_arrival(frame_expect entry, bit level_before, bit level_after);
+      ahb_transfer_t reads[$];
+      logic seen[$];
+      int arrival;
+
+      while (entry.received + 12 < entry.results_out && !entry.done)
+        @(negedge hclk);
+      repeat (64)
+        reads.push_back(transfer(1'b0, IRQ_STATUS));
+      bus_trace(reads, seen);
+      arrival = -1;
+      foreach (reads[index])
+        if (reads[index].data[0] && arrival < 0)
+          arrival = index;
+      checks++;
+      if (arrival <= 0)
+        fail($sformatf("frame %0d (%s): IRQ_STATUS.FRAME %s", entry.id, entry.label,
+                       arrival < 0 ? "did not rise while it was read" : "was already 1 when its counts were awaited"));
+      $display("%s: counts of frame %0d (%s) arrived in read %0d of IRQ_STATUS", now(), entry.id, entry.label, arrival);
+      foreach (seen[index])
+        if (seen[index] !== (index >= arrival ? level_after : level_before))
+          fail($sformatf("frame %0d (%s): irq %b %0d cycles %s the counts arrived, expected %b", entry.id, entry.label,
+                         seen[index], index >= arrival ? index - arrival : arrival - index,
+                         index >= arrival ? "after" : "before", index >= arrival ? level_after : level_before));
+    endtask
+
+    // Clears STATUS.ERROR in every other cycle, with a read of STATUS between,
+    // while an early frame's counts arrive with ERR_IRQ_EN 1 and IRQ_EN 0. When
+    // the arrival meets a clear, ERROR stays set, the read after it sees 1 and
+    // irq is high for two cycles. When it meets a read, the next clear takes
+    // ERROR away after one cycle of irq. met tells which happened.
+    task clear_at_arrival(frame_expect entry, output bit met);
+      ahb_transfer_t transfers[$];
+      logic seen[$];
+      int rise;
+      int high;
+      int read_set;
+
+      while (entry.received + 12 < entry.results_out && !entry.done)
+        @(negedge hclk);
+      repeat (40) begin
+        transfers.push_back(transfer(1'b1, STATUS, ERROR));
+        transfers.push_back(transfer(1'b0, STATUS));
+      end
+      bus_trace(transfers, seen);
+      rise = -1;
+      high = 0;
+      foreach (seen[index]) begin
+        if (seen[index] === 1'b1 && rise < 0)
+          rise = index;
+        high += int'(seen[index] === 1'b1);
+      end
+      read_set = -1;
+      foreach (transfers[index])
+        if (!transfers[index].write && transfers[index].data[1] && read_set < 0)
+          read_set = index;
+      met = read_set >= 0;
+      checks++;
+      if (rise <= 0)
+        fail($sformatf("frame %0d (%s): irq %s while STATUS.ERROR was cleared in every other cycle", entry.id,
+                       entry.label, rise < 0 ? "never rose" : "was already 1"));
+      else if (met && (read_set != rise || high != 2))
+        fail($sformatf("frame %0d (%s): STATUS.ERROR read 1 in transfer %0d, irq high from %0d for %0d cycles, expected from %0d for 2",
+                       entry.id, entry.label, read_set, rise, high, read_set));
+      else if (!met && (rise % 2 != 0 || high != 1))
+        fail($sformatf("frame %0d (%s): irq high from transfer %0d for %0d cycles with no read of STATUS.ERROR 1, expected one cycle in a clear",
+                       entry.id, entry.label, rise, high));
+      $display("%s: frame %0d (%s) counts arrived in the cycle of %s", now(), entry.id, entry.label,
+               met ? "a clear of STATUS.ERROR" : "a read");
+    endtask
+
+    // ERR_IRQ_EN and the ERROR and OVERRUN terms of irq, by source and enable,
+    // clears, and both resets in mid-traffic
+    task run_err_irq();
+      frame_vectors planes;
+      frame_vectors flat;
+      frame_vectors row_end;
+      frame_vectors no_rows;
+      frame_vectors one_pair;
+      frame_expect frame[24];
+      ahb_transfer_t transfers[$];
+      bit met;
+
+      planes = vectors("planes");
+      flat = vectors("flat");
+      row_end = vectors("early_row_end");
+      no_rows = vectors("early_no_rows");
+      one_pair = vectors("early_one_pair");
+      set_stream(10, 4, 8, 10);
+
+      // Both enables 0: an early frame raises no irq. Then each enable alone
+      // passes its own source, and ERROR holds irq once FRAME is cleared.
+      configure(planes, 1'b1, 1'b0);
+      frame[1] = add_frame(row_end);
+      send_frame(frame[1]);
+      frame[2] = add_frame(planes);
+      send_frame(frame[2]);
+      watch_arrival(frame[1], 1'b0, 1'b0);
+      expect_counts(frame[1], 1'b1);
+      irq_write(CTRL, ENABLE | ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set with STATUS.ERROR 1");
+      reg_expect(CTRL, ENABLE | ERR_IRQ_EN, "CTRL read back with ERR_IRQ_EN");
+      irq_write(CTRL, ENABLE, 1'b1, 1'b0, "ERR_IRQ_EN cleared");
+      irq_write(CTRL, ENABLE | IRQ_EN, 1'b0, 1'b1, "IRQ_EN set with IRQ_STATUS.FRAME 1");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b1, 1'b1, "both enables set");
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared while ERROR holds irq");
+      irq_write(CTRL, ENABLE | IRQ_EN, 1'b1, 1'b0, "ERR_IRQ_EN cleared with ERROR alone");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set again");
+      irq_write(STATUS, OVERRUN, 1'b1, 1'b1, "OVERRUN cleared while ERROR holds irq");
+      irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared");
+      reg_expect(STATUS, CORE_CFG, "STATUS after clearing ERROR");
+      irq_write(CTRL, ENABLE, 1'b0, 1'b0, "both enables cleared");
+      watch_arrival(frame[2], 1'b0, 1'b0);
+      check_counts(frame[2]);
+
+      // ERR_IRQ_EN alone: ERROR from an early frame and OVERRUN from lost counts
+      // raise irq, FRAME alone does not
+      configure(planes, 1'b1, 1'b0, 1'b1);
+      reg_expect(CTRL, ENABLE | ERR_IRQ_EN, "CTRL after a commit with ERR_IRQ_EN");
+      frame[3] = add_frame(row_end);
+      send_frame(frame[3]);
+      frame[4] = add_frame(planes);
+      send_frame(frame[4]);
+      watch_arrival(frame[3], 1'b0, 1'b1);
+      expect_counts(frame[3], 1'b1);
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared with IRQ_EN 0 and ERROR 1");
+      irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared with IRQ_EN 0");
+      frame[5] = add_frame(no_rows);
+      send_frame(frame[5]);
+      frame[6] = add_frame(flat);
+      send_frame(frame[6]);
+      watch_arrival(frame[4], 1'b0, 1'b0);
+      check_counts(frame[4]);
+      wait_taken(frame[6], 1000);
+      expect_no_counts("a frame that ended while counts were crossing");
+      watch_arrival(frame[6], 1'b0, 1'b1);
+      expect_counts(frame[6], 1'b0, 1'b1);
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared with IRQ_EN 0 and OVERRUN 1");
+      irq_write(STATUS, ERROR, 1'b1, 1'b1, "ERROR cleared while OVERRUN holds irq");
+      irq_write(STATUS, OVERRUN, 1'b1, 1'b0, "OVERRUN cleared");
+
+      // Both enables: FRAME alone, then ERROR and OVERRUN together, cleared one
+      // at a time with irq falling at the last
+      configure(planes, 1'b1, 1'b1, 1'b1);
+      frame[7] = add_frame(planes);
+      send_frame(frame[7]);
+      frame[8] = add_frame(no_rows);
+      send_frame(frame[8]);
+      frame[9] = add_frame(row_end);
+      send_frame(frame[9]);
+      for (int index = 10; index < 14; index++) begin
+        frame[index] = add_frame(row_end);
+        send_frame(frame[index]);
+      end
+      frame[14] = add_frame(planes);
+      send_frame(frame[14]);
+      watch_arrival(frame[7], 1'b0, 1'b1);
+      check_counts(frame[7]);
+      watch_arrival(frame[9], 1'b0, 1'b1);
+      expect_counts(frame[9], 1'b1, 1'b1);
+      irq_write(STATUS, ERROR, 1'b1, 1'b1, "ERROR cleared while OVERRUN and FRAME hold irq");
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared while OVERRUN holds irq");
+      irq_write(STATUS, OVERRUN, 1'b1, 1'b0, "OVERRUN cleared last");
+      reg_expect(STATUS, CORE_CFG, "STATUS after clearing ERROR and OVERRUN");
+
+      // A clear of ERROR in the cycle that sets it, on the early frames that
+      // follow until one arrival meets a clear
+      irq_write(CTRL, ENABLE | ERR_IRQ_EN, 1'b0, 1'b0, "IRQ_EN cleared");
+      met = 1'b0;
+      for (int index = 10; index < 14; index++) begin
+        if (met) begin
+          check_counts(frame[index], 1'b1);
+        end else begin
+          clear_at_arrival(frame[index], met);
+          expect_counts(frame[index]);
+          irq_write(IRQ_STATUS, FRAME, 1'b0, 1'b0, "FRAME cleared after the clears of ERROR");
+        end
+      end
+      checks++;
+      if (!met)
+        fail("no arrival of ERROR met a clear of it");
+      check_counts(frame[14]);
+
+      // ERR_IRQ_EN kept by reconfigurations that write it again, then cleared
+      // by a CTRL write without it
+      configure(one_pair, 1'b1, 1'b1, 1'b1);
+      reg_expect(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, "CTRL after a commit that keeps ERR_IRQ_EN");
+      frame[15] = add_frame(one_pair);
+      send_frame(frame[15]);
+      wait_taken(frame[15]);
+      configure(planes, 1'b1, 1'b1, 1'b1);
+      frame[16] = add_frame(planes);
+      send_frame(frame[16]);
+      watch_arrival(frame[15], 1'b0, 1'b1);
+      expect_counts(frame[15], 1'b1);
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared after a reconfiguration, ERROR holding irq");
+      irq_write(CTRL, ENABLE | IRQ_EN, 1'b1, 1'b0, "CTRL written without ERR_IRQ_EN");
+      reg_expect(CTRL, ENABLE | IRQ_EN, "CTRL written without ERR_IRQ_EN");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set with ERROR 1");
+
+      // Fabric reset alone in the middle of a frame clears ERR_IRQ_EN, ERROR and
+      // irq. The first transfers after it read CTRL, set ERR_IRQ_EN and read both.
+      wait_taken(frame[16], 800);
+      transfers.delete();
+      transfers.push_back(transfer(1'b0, CTRL));
+      transfers.push_back(transfer(1'b1, CTRL, ENABLE | ERR_IRQ_EN));
+      transfers.push_back(transfer(1'b0, CTRL));
+      transfers.push_back(transfer(1'b0, STATUS));
+      fabric_reset_pulse(8, transfers);
+      err_irq_enabled = 1'b1;
+      checks++;
+      if (transfers[0].data != 0 || transfers[2].data != (ENABLE | ERR_IRQ_EN) || transfers[3].data[2:1] != 2'b00)
+        fail($sformatf("after a fabric reset CTRL reads %h, then %h once written with %h, and STATUS %h",
+                       transfers[0].data, transfers[2].data, ENABLE | ERR_IRQ_EN, transfers[3].data));
+      irq_level = 1'b0;
+      irq_watch = 1'b1;
+      watch_arrival(frame[16], 1'b0, 1'b0);
+      check_counts(frame[16]);
+      irq_watch = 1'b0;
+
+      // Core reset alone in the middle of a frame keeps ERR_IRQ_EN, ERROR and irq.
+      // The first transfers after it read CTRL and STATUS.
+      configure(planes, 1'b1, 1'b0, 1'b1);
+      frame[17] = add_frame(row_end);
+      send_frame(frame[17]);
+      frame[18] = add_frame(planes);
+      send_frame(frame[18]);
+      watch_arrival(frame[17], 1'b0, 1'b1);
+      expect_counts(frame[17], 1'b1);
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared before a core reset");
+      wait_taken(frame[18], 1300);
+      irq_level = 1'b1;
+      irq_watch = 1'b1;
+      core_reset_pulse(10);
+      transfers.delete();
+      transfers.push_back(transfer(1'b0, CTRL));
+      transfers.push_back(transfer(1'b0, STATUS));
+      bus_run(transfers);
+      checks++;
+      if ((transfers[0].data & ~COMMIT) != (ENABLE | ERR_IRQ_EN) || transfers[1].data[2:1] != 2'b01)
+        fail($sformatf("after a core reset CTRL reads %h and STATUS %h", transfers[0].data, transfers[1].data));
+      wait_source_empty();
+      checks++;
+      if (!frame[18].abandoned)
+        fail($sformatf("frame %0d was not cut off by the core reset", frame[18].id));
+      hclk_wait(10);
+      reg_expect(STATUS, ERROR, "STATUS after a core reset", CORE_CFG | ERROR | OVERRUN);
+      irq_watch = 1'b0;
+      irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared after a core reset");
+
+      // Counts lost just before a core reset leave no OVERRUN for the frame after it
+      configure(planes, 1'b1, 1'b0, 1'b1);
+      poll_register(STATUS, CORE_CFG, CORE_CFG, 20, "STATUS.CORE_CFG after the commit");
+      frame[19] = add_frame(planes);
+      send_frame(frame[19]);
+      frame[20] = add_frame(no_rows);
+      send_frame(frame[20]);
+      push_item(ITEM_SYNC);
+      irq_level = 1'b0;
+      irq_watch = 1'b1;
+      watch_arrival(frame[19], 1'b0, 1'b0);
+      check_counts(frame[19]);
+      wait_source_empty();
+      hclk_wait(100);
+      expect_no_counts("a frame that ended while counts were crossing");
+      core_reset_pulse(10);
+      transfers.delete();
+      transfers.push_back(transfer(1'b0, STATUS));
+      bus_run(transfers);
+      checks++;
+      if (transfers[0].data[2:1] != 2'b00)
+        fail($sformatf("STATUS reads %h in the first cycle after a core reset", transfers[0].data));
+      hclk_wait(10);
+      reg_expect(STATUS, 0, "STATUS after a core reset that dropped an overrun", CORE_CFG | ERROR | OVERRUN);
+      configure(flat, 1'b1, 1'b0, 1'b1);
+      frame[21] = add_frame(flat);
+      send_frame(frame[21]);
+      watch_arrival(frame[21], 1'b0, 1'b0);
+      check_counts(frame[21]);
+
+      // A frame discarded with ENABLE 0 sends no counts and raises nothing
+      configure(planes, 1'b0, 1'b0, 1'b1);
+      frame[22] = add_frame(planes, 1'b0);
+      send_frame(frame[22]);
+      wait_source_empty();
+      hclk_wait(100);
+      expect_no_counts("a frame with ENABLE 0");
+      reg_expect(STATUS, CORE_CFG, "STATUS after a frame with ENABLE 0");
+      irq_watch = 1'b0;
+    endtask
+
     // Short run for the four-state simulation: bus accesses of every kind and one
     // small frame with gaps and stalls
     task run_xcheck();
@@ -1654,6 +1999,7 @@
       "workload": watchdog_ns = 120000.0;
       "rows": watchdog_ns = 100000.0;
       "xcheck": watchdog_ns = 20000.0;
+      "err_irq": watchdog_ns = 120000.0;
       default: watchdog_ns = 80000.0;
     endcase
     watchdog_ns = watchdog_ns * slow_core;
@@ -1687,6 +2033,7 @@
       "fabric_reset": runs.run_fabric_reset();
       "regs": runs.run_regs();
       "slow_commit": runs.run_slow_commit();
+      "err_irq": runs.run_err_irq();
       "xcheck": runs.run_xcheck();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
