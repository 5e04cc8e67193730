--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -16,6 +16,7 @@
   input  logic        commit,
   output logic        commit_busy,
   output logic        core_cfg,
+  output logic        transfer_done,
   input  logic        core_clk,
   input  logic        core_rst,
   output logic        pend_enable,
@@ -153,4 +154,7 @@
 
   assign core_cfg = held_synced;
 
+  // Last transfer ended and held
+  assign transfer_done = done & held_synced & ~start;
+
 endmodule
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -5,6 +5,8 @@
 // Counts and status bits are set by the arrival pulse from the counts crossing.
 // ECO 1 (release 1.1): CTRL bit 3, ERR_IRQ_EN, lets STATUS.ERROR and STATUS.OVERRUN
 // raise irq too.
+// ECO 2 (release 1.3): IRQ_STATUS bit 1, CFG_DONE, is set when a configuration transfer
+// ends with no other one to follow, and CTRL bit 4, CFG_IRQ_EN, lets it raise irq.
 
 module ahb_regs (
   input  logic        clk,
@@ -30,6 +32,7 @@
   output logic        commit,
   input  logic        commit_busy,
   input  logic        core_cfg,
+  input  logic        transfer_done,
   input  logic        stats_arrive,
   input  logic [24:0] stats_occ_left,
   input  logic [24:0] stats_disocc_left,
@@ -134,12 +137,14 @@
   // Configuration registers
   logic irq_enable;
   logic err_irq_enable;
+  logic cfg_irq_enable;
 
   always_ff @(posedge clk) begin
     if (!hresetn) begin
       live_enable       <= 1'b0;
       irq_enable        <= 1'b0;
       err_irq_enable    <= 1'b0;
+      cfg_irq_enable    <= 1'b0;
       commit            <= 1'b0;
       live_row_len      <= 13'd3840;
       live_rows         <= 13'd2160;
@@ -151,6 +156,7 @@
         live_enable <= hwdata[0];
         irq_enable  <= hwdata[1];
         err_irq_enable <= hwdata[3];
+        cfg_irq_enable <= hwdata[4];
       end
       if (write_row_len) begin
         live_row_len <= row_len_limited;
@@ -170,30 +176,38 @@
   logic status_error;
   logic status_overrun;
   logic irq_frame;
+  logic cfg_done;
   logic status_error_next;
   logic status_overrun_next;
   logic irq_frame_next;
   logic irq_enable_next;
   logic err_irq_enable_next;
+  logic cfg_done_next;
+  logic cfg_irq_enable_next;
 
   assign status_error_next   = (status_error & ~(write_status & hwdata[1])) | (stats_arrive & stats_early);
   assign status_overrun_next = (status_overrun & ~(write_status & hwdata[2])) | (stats_arrive & stats_overrun);
   assign irq_frame_next      = (irq_frame & ~(write_irq_status & hwdata[0])) | stats_arrive;
   assign irq_enable_next     = write_ctrl ? hwdata[1] : irq_enable;
   assign err_irq_enable_next = write_ctrl ? hwdata[3] : err_irq_enable;
+  assign cfg_done_next       = (cfg_done & ~(write_irq_status & hwdata[1])) | transfer_done;
+  assign cfg_irq_enable_next = write_ctrl ? hwdata[4] : cfg_irq_enable;
 
   always_ff @(posedge clk) begin
     if (!hresetn) begin
       status_error   <= 1'b0;
       status_overrun <= 1'b0;
       irq_frame      <= 1'b0;
+      cfg_done       <= 1'b0;
       irq            <= 1'b0;
     end else begin
       status_error   <= status_error_next;
       status_overrun <= status_overrun_next;
       irq_frame      <= irq_frame_next;
+      cfg_done       <= cfg_done_next;
       irq            <= (irq_frame_next & irq_enable_next)
-                        | ((status_error_next | status_overrun_next) & err_irq_enable_next);
+                        | ((status_error_next | status_overrun_next) & err_irq_enable_next)
+                        | (cfg_done_next & cfg_irq_enable_next);
     end
   end
 
@@ -222,12 +236,12 @@
 
   always_comb begin
     case (data_word)
-      OFFSET_CTRL:         read_value = {28'd0, err_irq_enable, commit_busy | commit, irq_enable, live_enable};
+      OFFSET_CTRL:         read_value = {27'd0, cfg_irq_enable, err_irq_enable, commit_busy | commit, irq_enable, live_enable};
       OFFSET_ROW_LEN:      read_value = {19'd0, live_row_len};
       OFFSET_ROWS:         read_value = {19'd0, live_rows};
       OFFSET_THRESH:       read_value = {16'd0, live_thresh_right, live_thresh_left};
       OFFSET_STATUS:       read_value = {29'd0, status_overrun, status_error, core_cfg};
-      OFFSET_IRQ_STATUS:   read_value = {31'd0, irq_frame};
+      OFFSET_IRQ_STATUS:   read_value = {30'd0, cfg_done, irq_frame};
       OFFSET_OCC_LEFT:     read_value = {7'd0, occ_left};
       OFFSET_DISOCC_LEFT:  read_value = {7'd0, disocc_left};
       OFFSET_OCC_RIGHT:    read_value = {7'd0, occ_right};
--- a/rtl/stereo_occ.sv
+++ b/rtl/stereo_occ.sv
@@ -101,6 +101,7 @@
   logic        commit;
   logic        commit_busy;
   logic        core_cfg;
+  logic        transfer_done;
 
   logic        pend_enable;
   logic [12:0] pend_row_len;
@@ -149,6 +150,7 @@
     .commit             (commit),
     .commit_busy        (commit_busy),
     .core_cfg           (core_cfg),
+    .transfer_done      (transfer_done),
     .stats_arrive       (arrive),
     .stats_occ_left     (arr_occ_left),
     .stats_disocc_left  (arr_disocc_left),
@@ -169,6 +171,7 @@
     .commit            (commit),
     .commit_busy       (commit_busy),
     .core_cfg          (core_cfg),
+    .transfer_done     (transfer_done),
     .core_clk          (core_clk),
     .core_rst          (core_rst),
     .pend_enable       (pend_enable),
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=fabric_reset",
       "+test=regs",
       "+test=slow_commit +slow_core=6.3",
-      "+test=err_irq"
+      "+test=interrupts"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/stereo_occ_tb.sv
+++ b/tb/stereo_occ_tb.sv
@@ -21,10 +21,12 @@
   localparam bit [31:0] IRQ_EN = 32'h2;
   localparam bit [31:0] COMMIT = 32'h4;
   localparam bit [31:0] ERR_IRQ_EN = 32'h8;
+  localparam bit [31:0] CFG_IRQ_EN = 32'h10;
   localparam bit [31:0] CORE_CFG = 32'h1;
   localparam bit [31:0] ERROR = 32'h2;
   localparam bit [31:0] OVERRUN = 32'h4;
   localparam bit [31:0] FRAME = 32'h1;
+  localparam bit [31:0] CFG_DONE = 32'h2;
 
   // Run options
   string test_name = "workload";
@@ -1484,7 +1486,7 @@
 
       // Every bit, clamping, and writes to read-only bits, each read at once
       accesses = '{
-        '{CTRL, 32'hffff_fffb, 32'hb}, '{CTRL, 32'h2, 32'h2}, '{CTRL, 32'h1, 32'h1}, '{CTRL, 32'h0, 32'h0},
+        '{CTRL, 32'hffff_fffb, 32'h1b}, '{CTRL, 32'h2, 32'h2}, '{CTRL, 32'h1, 32'h1}, '{CTRL, 32'h0, 32'h0},
         '{ROW_LEN, 32'hffff_ffff, 4096}, '{ROW_LEN, 1361, 1360}, '{ROW_LEN, 100, 256}, '{ROW_LEN, 0, 256},
         '{ROW_LEN, 4095, 4080}, '{ROW_LEN, 4112, 4096}, '{ROW_LEN, 4096, 4096}, '{ROW_LEN, 272, 272},
         '{ROW_LEN, 32'hffff_e7d0, 2000}, '{ROW_LEN, 255, 256},
@@ -1582,7 +1584,7 @@
       if (irq !== 1'b1)
         fail("irq is 0 with IRQ_STATUS.FRAME and IRQ_EN 1");
       reg_write(IRQ_STATUS, 0);
-      reg_expect(IRQ_STATUS, FRAME, "IRQ_STATUS after writing 0");
+      reg_expect(IRQ_STATUS, FRAME | CFG_DONE, "IRQ_STATUS after writing 0");
       check_counts(frame[1]);
 
       // ERROR from an early frame, kept by writes to the other bits
@@ -1940,6 +1942,371 @@
       irq_watch = 1'b0;
     endtask
 
+    // First read of COMMIT 0
+    function int commit_cleared(ahb_transfer_t transfers[$], int first);
+      for (int index = first; index < transfers.size(); index++)
+        if (!transfers[index].write && transfers[index].address == CTRL && !transfers[index].data[2])
+          return index;
+      return -1;
+    endfunction
+
+    // irq rising at index rise
+    // With CFG_IRQ_EN as the only enable, irq shows CFG_DONE in every cycle.
+    function void expect_rise(logic seen[$], int first, int rise, int last, string what);
+      checks++;
+      for (int index = first; index <= last; index++)
+        if (seen[index] !== (index >= rise)) begin
+          fail($sformatf("%s: irq %b %0d cycles after the commit, expected it to rise %0d cycles after it",
+                         what, seen[index], index - first, rise - first));
+          return;
+        end
+    endfunction
+
+    // Commit, then reads of CTRL
+    function void push_commit(ref ahb_transfer_t transfers[$], input int reads);
+      transfers.push_back(transfer(1'b1, CTRL, ENABLE | CFG_IRQ_EN | COMMIT));
+      repeat (reads)
+        transfers.push_back(transfer(1'b0, CTRL));
+    endfunction
+
+    // The same, then CFG_DONE cleared
+    function void push_cleared_commit(ref ahb_transfer_t transfers[$], input int reads);
+      push_commit(transfers, reads);
+      transfers.push_back(transfer(1'b1, IRQ_STATUS, CFG_DONE));
+      transfers.push_back(transfer(1'b0, IRQ_STATUS));
+    endfunction
+
+    // Lone commit in a trial
+    function int lone_cleared(ahb_transfer_t transfers[$], logic seen[$], int first, int reads, string what);
+      int cleared;
+      cleared = commit_cleared(transfers, first + 1);
+      checks++;
+      if (cleared < 0 || cleared > first + reads) begin
+        fail($sformatf("%s: CTRL.COMMIT still reads 1 %0d cycles after a lone commit", what, reads));
+        return -1;
+      end
+      expect_rise(seen, first, cleared, first + reads + 1, what);
+      if (seen[first + reads + 2] !== 1'b0 || transfers[first + reads + 2].data != 0)
+        fail($sformatf("%s: irq %b and IRQ_STATUS %h after CFG_DONE was cleared", what, seen[first + reads + 2],
+                       transfers[first + reads + 2].data));
+      return cleared - first;
+    endfunction
+
+    // Last transfer's end, from its write
+    int transfer_end = -1;
+
+    // Lone commit, cycle by cycle
+    task commit_done(string what);
+      ahb_transfer_t transfers[$];
+      logic seen[$];
+      int cleared;
+
+      push_commit(transfers, 21);
+      transfers.push_back(transfer(1'b0, IRQ_STATUS));
+      bus_trace(transfers, seen);
+      cleared = commit_cleared(transfers, 1);
+      checks++;
+      if (cleared < 0)
+        fail($sformatf("%s: CTRL.COMMIT still reads 1 21 cycles after the commit", what));
+      expect_rise(seen, 0, cleared, transfers.size() - 1, what);
+      if (transfers[22].data != CFG_DONE)
+        fail($sformatf("%s: IRQ_STATUS reads %h after the transfer, expected %h", what, transfers[22].data, CFG_DONE));
+      transfer_end = cleared - 1;
+      $display("%s: %s, CTRL.COMMIT and CFG_DONE changed %0d cycles after the commit", now(), what, cleared);
+    endtask
+
+    // Second commit or clear near a transfer's end
+    // At the function-mode rates the clocks' phase repeats every two hclk cycles,
+    // so lone commits an even number of cycles before and after the one under test
+    // time its transfer. The clock periods are rounded to the time precision and
+    // drift slowly, so we run the trial again when the two disagree or the second
+    // write missed the cycle it was meant for.
+    task end_trial(bit second_commit, int offset, bit from_end, string what);
+      ahb_transfer_t transfers[$];
+      logic seen[$];
+      int first_end;
+      int last_end;
+      int placed;
+      int relation;
+      int ended;
+      int cleared;
+      bit timed;
+
+      timed = 1'b0;
+      for (int attempt = 0; attempt < 8 && !timed; attempt++) begin
+        placed = from_end ? transfer_end + offset : offset;
+        transfers.delete();
+        push_cleared_commit(transfers, 21);
+        push_cleared_commit(transfers, 41);
+        push_cleared_commit(transfers, 21);
+        transfers[24 + placed] = second_commit ? transfer(1'b1, CTRL, ENABLE | CFG_IRQ_EN | COMMIT)
+                                               : transfer(1'b1, IRQ_STATUS, CFG_DONE);
+        bus_trace(transfers, seen);
+        first_end = lone_cleared(transfers, seen, 0, 21, {what, ", lone commit before it"}) - 1;
+        last_end = lone_cleared(transfers, seen, 68, 21, {what, ", lone commit after it"}) - 1;
+        relation = placed - first_end;
+        timed = first_end == last_end && (!from_end || relation == offset);
+        transfer_end = last_end;
+      end
+      checks++;
+      if (!timed)
+        fail($sformatf("%s: the transfer time changed in every one of 8 trials", what));
+
+      ended = 24 + transfer_end;
+      cleared = commit_cleared(transfers, 25);
+      if (second_commit && relation < 0) begin
+        // One CFG_DONE, after the second transfer
+        if (cleared <= ended + 2)
+          fail($sformatf("%s: CTRL.COMMIT reads 0 %0d cycles after the first commit, before a second transfer",
+                         what, cleared - 24));
+        expect_rise(seen, 24, cleared, 66, what);
+      end else if (second_commit && relation == 0) begin
+        // CFG_DONE for the first, COMMIT kept
+        if (cleared <= ended + 2)
+          fail($sformatf("%s: CTRL.COMMIT reads 0 %0d cycles after the first commit", what, cleared - 24));
+        expect_rise(seen, 24, ended + 1, 66, what);
+      end else if (!second_commit && relation == 0) begin
+        // Set wins over the clear
+        if (cleared != ended + 1)
+          fail($sformatf("%s: CTRL.COMMIT reads 0 %0d cycles after the commit, expected %0d", what, cleared - 24,
+                         ended + 1 - 24));
+        expect_rise(seen, 24, ended + 1, 66, what);
+      end else if (!second_commit && relation == 1) begin
+        // Cleared one cycle later
+        if (cleared != ended + 2 || transfers[ended].data[2] !== 1'b1)
+          fail($sformatf("%s: CTRL.COMMIT reads 0 %0d cycles after the commit, expected %0d", what, cleared - 24,
+                         ended + 2 - 24));
+        checks++;
+        for (int index = 24; index <= 66; index++)
+          if (seen[index] !== (index == ended + 1))
+            fail($sformatf("%s: irq %b %0d cycles after the commit, expected one cycle high %0d cycles after it",
+                           what, seen[index], index - 24, ended + 1 - 24));
+      end else begin
+        fail($sformatf("%s: the second write fell %0d cycles after the end of the transfer, which this trial does not check",
+                       what, relation));
+      end
+      $display("%s: %s, %0d cycles after the commit, %0d from the end of its transfer", now(), what, placed, relation);
+    endtask
+
+    // Core reset edges in the irq trace
+    int reset_start;
+    int reset_end;
+
+    // Core reset during a transfer
+    // Afterwards the core holds the configuration exactly when the transfer, sent
+    // again, ended after the reset. One that ended before the reset took the
+    // configuration away leaves CFG_DONE set with STATUS.CORE_CFG 0.
+    task commit_core_reset(int cycles, output bit held, output bit raced);
+      ahb_transfer_t transfers[$];
+      logic seen[$];
+      int cleared;
+      int started;
+      int ended;
+      bit [31:0] status;
+      string outcome;
+
+      push_commit(transfers, 63);
+      reset_start = -1;
+      reset_end = -1;
+      fork
+        begin
+          repeat (cycles + 1) @(negedge hclk);
+          #(hclk_period * 0.37);
+          core_rst_n = 1'b0;
+          reset_start = irq_trace.size();
+          repeat (20) @(negedge core_clk);
+          #(core_period * 0.23);
+          core_rst_n = 1'b1;
+          reset_end = irq_trace.size();
+          discard_watch = 1'b1;
+          discard_seen = 1'b0;
+        end
+      join_none
+      bus_trace(transfers, seen);
+      checks++;
+      if (reset_end < 0)
+        fail("the core reset did not end within the trial");
+      started = reset_start - trace_start - 1;
+      ended = reset_end - trace_start - 1;
+      cleared = commit_cleared(transfers, 1);
+      if (cleared < 0)
+        fail($sformatf("core reset %0d cycles after a commit: CTRL.COMMIT still reads 1 after 63 cycles", cycles));
+      expect_rise(seen, 0, cleared, transfers.size() - 1, $sformatf("core reset %0d cycles after a commit", cycles));
+
+      reg_read(STATUS, status);
+      held = status[0];
+      raced = !held && cleared > started;
+      checks++;
+      if (held != (cleared > ended))
+        fail($sformatf("core reset in cycles %0d to %0d after a commit: CTRL.COMMIT reads 0 from cycle %0d, and STATUS.CORE_CFG %0d",
+                       started, ended, cleared, held));
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after a transfer with a core reset");
+      reg_write(IRQ_STATUS, CFG_DONE);
+      if (held)
+        outcome = "the configuration was sent again";
+      else if (raced)
+        outcome = "the transfer ended before the reset took the configuration";
+      else
+        outcome = "the reset came after the transfer";
+      $display("%s: core reset in cycles %0d to %0d after a commit, COMMIT and CFG_DONE changed in cycle %0d, %s",
+               now(), started, ended, cleared, outcome);
+    endtask
+
+    // CFG_DONE and CFG_IRQ_EN
+    // Both resets again, as at the start of a run, so that one run can hold two tests: sign-off
+    // takes at most 12 runs of a bench.
+    task restart();
+      @(negedge hclk);
+      hresetn = 1'b0;
+      core_rst_n = 1'b0;
+      irq_enabled = 1'b0;
+      err_irq_enabled = 1'b0;
+      irq_watch = 1'b0;
+      repeat (12) @(negedge core_clk);
+      @(negedge hclk);
+      hresetn = 1'b1;
+      repeat (3) @(negedge core_clk);
+      #(core_period * 0.27);
+      core_rst_n = 1'b1;
+      discard_watch = 1'b1;
+      discard_seen = 1'b0;
+      repeat (10) @(negedge core_clk);
+      $display("%s: both resets again", now());
+    endtask
+
+    task run_cfg_done();
+      frame_vectors row;
+      frame_expect frame[4];
+      ahb_transfer_t transfers[$];
+      int resent;
+      int raced;
+      bit held;
+      bit late;
+
+      checks++;
+      if (slow_core != 1.0)
+        fail("run cfg_done times transfers at the function-mode clock rates and takes no +slow_core");
+      row = vectors("single_row");
+      set_stream(10, 4, 8, 10);
+
+      // Set with CFG_IRQ_EN 0
+      reg_expect(CTRL, 0, "CTRL at reset");
+      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS at reset");
+      irq_level = 1'b0;
+      irq_watch = 1'b1;
+      configure(row, 1'b1, 1'b1);
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after a commit");
+      reg_expect(CTRL, ENABLE | IRQ_EN, "CTRL after a commit");
+
+      // Write one to clear
+      reg_write(IRQ_STATUS, ~CFG_DONE);
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after writing 1 to its other bits");
+      reg_write(STATUS, '1);
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after writing 1 to every bit of STATUS");
+      reg_write(IRQ_STATUS, CFG_DONE);
+      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after writing 1 to CFG_DONE");
+      hclk_wait(20);
+      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS 20 cycles after CFG_DONE was cleared");
+
+      // FRAME and CFG_DONE apart
+      reg_write(CTRL, ENABLE);
+      frame[0] = add_frame(row);
+      send_frame(frame[0]);
+      wait_done(frame[0]);
+      poll_register(IRQ_STATUS, FRAME, FRAME, 100, "IRQ_STATUS.FRAME after a frame");
+      expect_counts(frame[0]);
+      configure(row, 1'b1, 1'b0);
+      reg_expect(IRQ_STATUS, FRAME | CFG_DONE, "IRQ_STATUS after a frame and a commit");
+      reg_write(IRQ_STATUS, CFG_DONE);
+      reg_expect(IRQ_STATUS, FRAME, "IRQ_STATUS after clearing CFG_DONE");
+      configure(row, 1'b1, 1'b0);
+      reg_write(IRQ_STATUS, FRAME);
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after clearing FRAME");
+      irq_watch = 1'b0;
+
+      // Interrupt enable
+      irq_write(CTRL, ENABLE | CFG_IRQ_EN, 1'b0, 1'b1, "CFG_IRQ_EN set with CFG_DONE 1");
+      reg_expect(CTRL, ENABLE | CFG_IRQ_EN, "CTRL read back with CFG_IRQ_EN");
+      irq_write(CTRL, ENABLE, 1'b1, 1'b0, "CFG_IRQ_EN cleared");
+      reg_expect(CTRL, ENABLE, "CTRL written without CFG_IRQ_EN");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b0, 1'b0, "the other enables set with CFG_DONE 1");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN | CFG_IRQ_EN, 1'b0, 1'b1, "every enable set");
+      reg_expect(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN | CFG_IRQ_EN, "CTRL read back with every enable");
+      irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b1, 1'b0, "CFG_IRQ_EN cleared with the other enables set");
+      irq_write(CTRL, ENABLE | CFG_IRQ_EN, 1'b0, 1'b1, "CFG_IRQ_EN set again");
+      irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME written while CFG_DONE holds irq");
+      irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared with CFG_IRQ_EN 1");
+      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing CFG_DONE with CFG_IRQ_EN 1");
+
+      // Commits and clears near a transfer's end
+      commit_done("a lone commit");
+      irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared after a lone commit");
+      end_trial(1'b1, 2, 1'b0, "a second commit while the transfer is outstanding");
+      end_trial(1'b1, -1, 1'b1, "a commit in the cycle in which the transfer ends");
+      end_trial(1'b1, 0, 1'b1, "a write of COMMIT in the cycle in which the transfer ends");
+      end_trial(1'b0, 0, 1'b1, "a clear of CFG_DONE in the cycle in which it is set");
+      end_trial(1'b0, 1, 1'b1, "a clear of CFG_DONE in the cycle after it is set");
+
+      // Core reset after the transfer
+      commit_done("a commit before a core reset");
+      irq_level = 1'b1;
+      irq_watch = 1'b1;
+      core_reset_pulse(10);
+      poll_register(STATUS, CORE_CFG, 0, 20, "STATUS.CORE_CFG after a core reset");
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after a core reset");
+      irq_watch = 1'b0;
+      irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared after a core reset");
+
+      // Core resets across a transfer
+      resent = 0;
+      raced = 0;
+      for (int cycles = 0; cycles <= transfer_end + 2; cycles++) begin
+        commit_core_reset(cycles, held, late);
+        resent += int'(held);
+        raced += int'(late);
+      end
+      checks++;
+      if (resent == 0 || raced == 0)
+        fail($sformatf("core resets during a transfer: %0d ended in a resend and %0d began before the end without one",
+                       resent, raced));
+
+      // Fabric reset with irq high
+      commit_done("a commit before a fabric reset");
+      transfers.delete();
+      transfers.push_back(transfer(1'b0, CTRL));
+      transfers.push_back(transfer(1'b0, IRQ_STATUS));
+      fabric_reset_pulse(8, transfers);
+      checks++;
+      if (transfers[0].data != 0 || transfers[1].data != 0)
+        fail($sformatf("after a fabric reset CTRL reads %h and IRQ_STATUS %h", transfers[0].data, transfers[1].data));
+
+      // Fabric reset during a transfer
+      irq_level = 1'b0;
+      irq_watch = 1'b1;
+      reg_write(CTRL, ENABLE | CFG_IRQ_EN | COMMIT);
+      transfers.delete();
+      transfers.push_back(transfer(1'b1, CTRL, ENABLE | CFG_IRQ_EN));
+      transfers.push_back(transfer(1'b0, CTRL));
+      transfers.push_back(transfer(1'b0, IRQ_STATUS));
+      fabric_reset_pulse(4, transfers);
+      checks++;
+      if (transfers[1].data != (ENABLE | CFG_IRQ_EN) || transfers[2].data != 0)
+        fail($sformatf("after a fabric reset during a transfer CTRL reads %h and IRQ_STATUS %h", transfers[1].data,
+                       transfers[2].data));
+      hclk_wait(40);
+      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after a fabric reset during a transfer");
+      irq_watch = 1'b0;
+      commit_done("the first commit after a fabric reset during a transfer");
+      irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared after a fabric reset");
+
+      // Frame interrupt alone
+      configure(row);
+      frame[1] = add_frame(row);
+      send_frame(frame[1]);
+      check_counts(frame[1]);
+      reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after the counts were read and cleared");
+    endtask
+
     // Short run for the four-state simulation: bus accesses of every kind and one
     // small frame with gaps and stalls
     task run_xcheck();
@@ -2000,6 +2367,7 @@
       "rows": watchdog_ns = 100000.0;
       "xcheck": watchdog_ns = 20000.0;
       "err_irq": watchdog_ns = 120000.0;
+      "interrupts": watchdog_ns = 200000.0;
       default: watchdog_ns = 80000.0;
     endcase
     watchdog_ns = watchdog_ns * slow_core;
@@ -2034,6 +2402,14 @@
       "regs": runs.run_regs();
       "slow_commit": runs.run_slow_commit();
       "err_irq": runs.run_err_irq();
+      "cfg_done": runs.run_cfg_done();
+      "interrupts": begin
+        runs.run_err_irq();
+        runs.wait_source_empty();
+        runs.wait_scoreboard_empty();
+        runs.restart();
+        runs.run_cfg_done();
+      end
       "xcheck": runs.run_xcheck();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
