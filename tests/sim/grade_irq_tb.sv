// CFG_DONE and the frame-error interrupt of stereo_occ at the clock periods of the 1.65 GHz grade
`timescale 1ns/1fs

module grade_irq_tb;

  // Register map and bits, from the interface document, section "Register map"
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] ROW_LEN = 12'h004;
  localparam bit [11:0] ROWS = 12'h008;
  localparam bit [11:0] THRESH = 12'h00c;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] IRQ_STATUS = 12'h014;
  localparam bit [11:0] OCC_LEFT = 12'h018;
  localparam bit [11:0] DISOCC_RIGHT = 12'h024;

  localparam bit [31:0] ENABLE = 32'h1;
  localparam bit [31:0] IRQ_EN = 32'h2;
  localparam bit [31:0] COMMIT = 32'h4;
  localparam bit [31:0] ERR_IRQ_EN = 32'h8;
  localparam bit [31:0] CFG_IRQ_EN = 32'h10;
  localparam bit [31:0] CORE_CFG = 32'h1;
  localparam bit [31:0] ERROR = 32'h2;
  localparam bit [31:0] OVERRUN = 32'h4;
  localparam bit [31:0] FRAME = 32'h1;
  localparam bit [31:0] CFG_DONE = 32'h2;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  // A small frame, so that one early row end is quick to flush
  localparam int FRAME_WIDTH = 256;
  localparam int FRAME_ROWS = 2;
  localparam int PAIRS_BEFORE_SYNC = 40;

  // Both clocks in picoseconds, the grade's periods unless a plusarg sets them
  real core_ps = 606.1;
  real hclk_ps = 1683.5;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [7:0]  pix_left = '0;
  logic [7:0]  pix_right = '0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic        frame_sync = 1'b0;
  logic [7:0]  res_left_disp;
  logic [1:0]  res_left_class;
  logic [7:0]  res_right_disp;
  logic [1:0]  res_right_class;
  logic        res_sof;
  logic        res_eol;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'hdead_beef;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // The only slave on the bus
  assign hready = hreadyout;

  stereo_occ dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_left        (pix_left),
    .pix_right       (pix_right),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .frame_sync      (frame_sync),
    .res_left_disp   (res_left_disp),
    .res_left_class  (res_left_class),
    .res_right_disp  (res_right_disp),
    .res_right_class (res_right_class),
    .res_sof         (res_sof),
    .res_eol         (res_eol),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Failure and checks
  int checks = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.3f ns: GRADE IRQ FAIL %s", $realtime, message);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Clocks
  initial begin : clocks
    void'($value$plusargs("core_ps=%f", core_ps));
    void'($value$plusargs("hclk_ps=%f", hclk_ps));
    fork
      forever #(core_ps / 2000.0) core_clk = !core_clk;
      begin
        #(hclk_ps * 0.172 / 1000.0);
        forever #(hclk_ps / 2000.0) hclk = !hclk;
      end
    join_none
  end

  // Clock periods as the design sees them, from the rising edges at its ports
  localparam int MEASURED_CYCLES = 200;
  realtime core_edges[$];
  realtime hclk_edges[$];

  always @(posedge dut.core_clk)
    if (core_edges.size() <= MEASURED_CYCLES)
      core_edges.push_back($realtime);

  always @(posedge dut.hclk)
    if (hclk_edges.size() <= MEASURED_CYCLES)
      hclk_edges.push_back($realtime);

  task automatic report_period(string name, ref realtime edges[$], input real requested_ps, output real mean_ps);
    real shortest;
    real longest;
    real period;
    wait (edges.size() > MEASURED_CYCLES);
    shortest = 1.0e9;
    longest = 0.0;
    for (int index = 1; index <= MEASURED_CYCLES; index++) begin
      period = (edges[index] - edges[index - 1]) * 1000.0;
      if (period < shortest)
        shortest = period;
      if (period > longest)
        longest = period;
    end
    mean_ps = (edges[MEASURED_CYCLES] - edges[0]) * 1000.0 / MEASURED_CYCLES;
    $display("measured %s period %0.3f ps over %0d cycles (shortest %0.3f ps, longest %0.3f ps)", name, mean_ps,
             MEASURED_CYCLES, shortest, longest);
    check(longest - shortest < 0.002 && mean_ps - requested_ps < 0.002 && requested_ps - mean_ps < 0.002,
          $sformatf("%s runs at %0.3f to %0.3f ps where %0.3f ps was asked for", name, shortest, longest, requested_ps));
  endtask

  // Results, taken at every rising edge since res_ready stays 1
  int results = 0;
  bit core_running = 1'b0;

  initial begin : results_side
    forever begin
      @(negedge core_clk);
      if (core_running && $isunknown({res_valid, pix_ready}))
        fail($sformatf("res_valid %b or pix_ready %b is unknown after the core reset", res_valid, pix_ready));
      if (res_valid === 1'b1) begin
        check(res_sof === (results == 0), $sformatf("result %0d has res_sof %b", results, res_sof));
        check(res_eol === (results % FRAME_WIDTH == FRAME_WIDTH - 1),
              $sformatf("result %0d has res_eol %b", results, res_eol));
        results++;
      end
    end
  end

  // Bus, one transfer after the other with no idle cycle between them. Each
  // transfer keeps its read data and irq as seen in its data phase, and irq_after
  // is irq in the cycle after the last data phase.
  typedef struct {
    bit          write;
    bit [11:0]   address;
    bit [31:0]   data;
    logic [31:0] read;
    logic        irq;
    int          edge_count;
  } access_t;

  // Rising edges of hclk so far, to place a core reset against the data phases
  int hclk_count = 0;
  always @(posedge hclk)
    hclk_count++;

  access_t accesses[$];
  logic irq_after;

  function automatic void add_access(bit write, bit [11:0] address, bit [31:0] data = 0);
    access_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.read = 'x;
    entry.irq = 1'bx;
    entry.edge_count = 0;
    accesses.push_back(entry);
  endfunction

  task automatic bus_run();
    int count;
    count = accesses.size();
    for (int phase = 0; phase <= count + 1; phase++) begin
      @(negedge hclk);
      if (phase >= 1 && phase <= count) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("%s of %h: hreadyout %b hresp %b, expected a zero-wait OKAY",
                         accesses[phase - 1].write ? "write" : "read", accesses[phase - 1].address, hreadyout, hresp));
        accesses[phase - 1].read = hrdata;
        accesses[phase - 1].irq = irq;
        accesses[phase - 1].edge_count = hclk_count;
        if (!accesses[phase - 1].write && $isunknown(hrdata))
          fail($sformatf("read of %h: hrdata %h is unknown", accesses[phase - 1].address, hrdata));
      end
      if (phase == count + 1)
        irq_after = irq;
      hwdata = phase >= 1 && phase <= count && accesses[phase - 1].write ? accesses[phase - 1].data : 32'hdead_beef;
      if (phase < count) begin
        hsel = 1'b1;
        htrans = NONSEQ;
        hwrite = accesses[phase].write;
        haddr = accesses[phase].address;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        haddr = '0;
      end
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    accesses.delete();
    add_access(1'b1, address, data);
    bus_run();
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    accesses.delete();
    add_access(1'b0, address);
    bus_run();
    check(accesses[0].read === expected,
          $sformatf("%s: register %h reads %h, expected %h", what, address, accesses[0].read, expected));
  endtask

  // A write with irq at level_before in its data phase and level_after in the next cycle
  task automatic irq_write(bit [11:0] address, bit [31:0] data, bit level_before, bit level_after, string what);
    reg_write(address, data);
    check(accesses[0].irq === level_before && irq_after === level_after,
          $sformatf("%s: write of %h to %h, irq %b in its data phase and %b in the next cycle, expected %b then %b",
                    what, data, address, accesses[0].irq, irq_after, level_before, level_after));
  endtask

  task automatic irq_hold(bit level, int cycles, string what);
    repeat (cycles) begin
      @(negedge hclk);
      check(irq === level, $sformatf("%s: irq %b, expected it to stay %b", what, irq, level));
    end
  endtask

  // Configuration transfer, from the interface document, section "Configuration transfer"
  localparam int COMMIT_LIMIT = 12;

  // A commit and then CTRL in every cycle. COMMIT reads 1 from the end of the
  // write and falls within 12 hclk cycles of the last commit. CFG_DONE is set in the
  // cycle in which it falls, so with CFG_IRQ_EN set irq must read 1 exactly from the
  // first read of COMMIT at 0. A second commit, second cycles after the first, comes
  // while the transfer is outstanding and must hold CFG_DONE back until the transfer
  // that it starts has finished. CFG_DONE must be clear before the commit.
  task automatic commit_wait(bit [31:0] enables, string what, int second = 0);
    int fell;
    bit pending;
    accesses.delete();
    add_access(1'b1, CTRL, enables | COMMIT);
    repeat (second + COMMIT_LIMIT + 4)
      add_access(1'b0, CTRL);
    if (second > 0)
      accesses[second].write = 1'b1;
    if (second > 0)
      accesses[second].data = enables | COMMIT;
    bus_run();
    check(accesses[0].irq === 1'b0, $sformatf("%s: irq %b in the data phase of the commit", what, accesses[0].irq));
    fell = -1;
    for (int index = 1; index < accesses.size(); index++) begin
      if (accesses[index].write) begin
        check(fell < 0 && accesses[index].irq === 1'b0,
              $sformatf("%s: irq %b at the second commit, with CTRL.COMMIT read 0 from cycle %0d", what,
                        accesses[index].irq, fell));
        continue;
      end
      pending = accesses[index].read[2];
      if (fell < 0 && !pending)
        fell = index;
      check((accesses[index].read & ~COMMIT) === enables,
            $sformatf("%s: CTRL reads %h after writing %h", what, accesses[index].read, enables | COMMIT));
      check(!(fell >= 0 && pending), $sformatf("%s: CTRL.COMMIT reads 1 again %0d cycles after the commit", what, index));
      check(accesses[index].irq === (enables[4] & !pending),
            $sformatf("%s: irq %b %0d cycles after the commit, with CTRL.COMMIT %b and CFG_IRQ_EN %b", what,
                      accesses[index].irq, index, pending, enables[4]));
    end
    check(accesses[1].read[2] === 1'b1, $sformatf("%s: CTRL.COMMIT reads 0 right after the commit", what));
    check(fell > second && fell - second <= COMMIT_LIMIT,
          $sformatf("%s: CTRL.COMMIT reads 0 from cycle %0d after the commit, the last commit in cycle %0d", what, fell,
                    second));
    $display("%0.3f ns: %s, CTRL.COMMIT fell %0d hclk cycles after the commit", $realtime, what, fell);
    reg_expect(IRQ_STATUS, CFG_DONE, {what, ", IRQ_STATUS after the transfer"});
  endtask

  // A clear of CFG_DONE at cycle offset after a commit, with CFG_IRQ_EN set. irq in
  // the clear's data phase tells whether CFG_DONE was set before it, and CTRL.COMMIT
  // in the next read whether the transfer has ended by then. A clear in the very
  // cycle that sets CFG_DONE leaves it set.
  task automatic clear_near_end(int offset, inout int coincident);
    bit set_before;
    bit ended;
    accesses.delete();
    add_access(1'b1, CTRL, ENABLE | CFG_IRQ_EN | COMMIT);
    for (int index = 1; index < offset + COMMIT_LIMIT + 4; index++)
      add_access(index == offset, index == offset ? IRQ_STATUS : CTRL, CFG_DONE);
    bus_run();
    for (int index = 1; index < offset; index++)
      check(accesses[index].irq === !accesses[index].read[2],
            $sformatf("clear at cycle %0d: irq %b with CTRL.COMMIT %b before the clear", offset, accesses[index].irq,
                      accesses[index].read[2]));
    set_before = accesses[offset].irq;
    ended = !accesses[offset + 1].read[2];
    check(accesses[offset + 1].irq === (!set_before && ended),
          $sformatf("clear at cycle %0d: irq %b after the clear, with irq %b in its data phase and CTRL.COMMIT %b after it",
                    offset, accesses[offset + 1].irq, set_before, !ended));
    reg_expect(IRQ_STATUS, set_before ? 0 : CFG_DONE, $sformatf("clear at cycle %0d, IRQ_STATUS after the transfer", offset));
    if (!set_before)
      irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, $sformatf("CFG_DONE cleared after the clear at cycle %0d", offset));
    coincident += int'(!set_before && ended);
    $display("%0.3f ns: clear of CFG_DONE at cycle %0d after a commit, %s", $realtime, offset,
             set_before ? "after it was set" : ended ? "in the cycle that set it" : "before it was set");
  endtask

  // A core reset of 20 core_clk cycles from hclk cycle delay after a commit. A transfer
  // that ends after the reset leaves the core holding the configuration (resent if the
  // reset cleared it), and one that ends before or during it leaves the core without.
  // CFG_DONE is set in the cycle in which COMMIT falls either way.
  task automatic commit_core_reset(int delay, inout int held_count, inout int lost_count);
    int reset_start;
    int reset_end;
    int fell;
    int fall_edge;
    bit held;
    reset_start = -1;
    reset_end = -1;
    accesses.delete();
    add_access(1'b1, CTRL, ENABLE | CFG_IRQ_EN | COMMIT);
    repeat (40)
      add_access(1'b0, CTRL);
    fork
      begin
        repeat (delay + 1) @(negedge hclk);
        #(hclk_ps * 0.37 / 1000.0);
        core_rst_n = 1'b0;
        reset_start = hclk_count;
        repeat (20) @(negedge core_clk);
        #(core_ps * 0.23 / 1000.0);
        core_rst_n = 1'b1;
        reset_end = hclk_count;
      end
    join_none
    bus_run();
    check(reset_end >= 0, $sformatf("core reset %0d cycles after a commit did not end within 40 cycles", delay));
    fell = -1;
    for (int index = 1; index < accesses.size(); index++) begin
      if (fell < 0 && !accesses[index].read[2])
        fell = index;
      check(!(fell >= 0 && accesses[index].read[2]),
            $sformatf("core reset %0d cycles after a commit: CTRL.COMMIT reads 1 again", delay));
      check(accesses[index].irq === !accesses[index].read[2],
            $sformatf("core reset %0d cycles after a commit: irq %b with CTRL.COMMIT %b in cycle %0d", delay,
                      accesses[index].irq, accesses[index].read[2], index));
    end
    check(fell > 0, $sformatf("core reset %0d cycles after a commit: CTRL.COMMIT still reads 1 after 40 cycles", delay));
    fall_edge = accesses[fell].edge_count;
    accesses.delete();
    add_access(1'b0, STATUS);
    add_access(1'b0, IRQ_STATUS);
    bus_run();
    held = accesses[0].read[0];
    check(held == (fall_edge > reset_end),
          $sformatf("core reset from hclk edge %0d to %0d: CTRL.COMMIT fell at edge %0d, and STATUS.CORE_CFG reads %0d",
                    reset_start, reset_end, fall_edge, held));
    if (reset_start < fall_edge) begin
      held_count += int'(held);
      lost_count += int'(!held);
    end
    check(accesses[1].read === CFG_DONE,
          $sformatf("core reset %0d cycles after a commit: IRQ_STATUS reads %h", delay, accesses[1].read));
    irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, $sformatf("CFG_DONE cleared after a core reset %0d cycles after a commit",
                                                           delay));
    $display("%0.3f ns: core reset from hclk edge %0d to %0d, CTRL.COMMIT fell at edge %0d, STATUS.CORE_CFG %0d",
             $realtime, reset_start, reset_end, fall_edge, held);
  endtask

  // A commit and then CTRL and IRQ_STATUS in turn, for CFG_DONE itself: 0 while the
  // reads around it show COMMIT at 1, and 1 once COMMIT has read 0
  task automatic commit_status(bit [31:0] enables, string what);
    logic committing_before;
    logic committing_after;
    int fell;
    accesses.delete();
    add_access(1'b1, CTRL, enables | COMMIT);
    repeat (COMMIT_LIMIT) begin
      add_access(1'b0, CTRL);
      add_access(1'b0, IRQ_STATUS);
    end
    bus_run();
    fell = -1;
    for (int index = 2; index < accesses.size(); index += 2) begin
      committing_before = accesses[index - 1].read[2];
      committing_after = index + 1 < accesses.size() ? accesses[index + 1].read[2] : 1'b0;
      if (fell < 0 && !committing_before)
        fell = index - 1;
      if (committing_before && committing_after)
        check(accesses[index].read === 0,
              $sformatf("%s: IRQ_STATUS reads %h while CTRL.COMMIT reads 1", what, accesses[index].read));
      if (!committing_before)
        check(accesses[index].read === CFG_DONE,
              $sformatf("%s: IRQ_STATUS reads %h once CTRL.COMMIT has read 0", what, accesses[index].read));
    end
    foreach (accesses[index])
      check(accesses[index].irq === 1'b0,
            $sformatf("%s: irq %b %0d cycles after the commit, with CFG_IRQ_EN 0", what, accesses[index].irq, index));
    check(accesses[1].read[2] === 1'b1, $sformatf("%s: CTRL.COMMIT reads 0 right after the commit", what));
    check(fell >= 1 && fell <= COMMIT_LIMIT,
          $sformatf("%s: CTRL.COMMIT still reads 1 %0d hclk cycles after the commit", what, COMMIT_LIMIT));
    $display("%0.3f ns: %s, CTRL.COMMIT fell %0d hclk cycles after the commit", $realtime, what, fell);
  endtask

  // Pixel stream
  task automatic sync_pulse();
    @(negedge core_clk);
    frame_sync = 1'b1;
    @(negedge core_clk);
    frame_sync = 1'b0;
  endtask

  task automatic send_pairs(int count);
    int offered;
    offered = 0;
    while (offered < count) begin
      @(negedge core_clk);
      pix_valid = pix_ready === 1'b1;
      pix_left = 8'(8 * offered);
      pix_right = 8'(8 * offered + 3);
      if (pix_valid)
        offered++;
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
  endtask

  // Reads STATUS in every cycle until the frame's counts arrive with ERROR. irq
  // changes at the edge that sets ERROR, so every read must see irq as ERROR and
  // ERR_IRQ_EN give it.
  localparam int ARRIVAL_BATCHES = 60;

  task automatic wait_error(bit err_irq_enable, bit [31:0] status, string what);
    bit arrived;
    arrived = 1'b0;
    for (int batch = 0; batch < ARRIVAL_BATCHES && !arrived; batch++) begin
      accesses.delete();
      repeat (32)
        add_access(1'b0, STATUS);
      bus_run();
      foreach (accesses[index]) begin
        check(accesses[index].irq === (err_irq_enable & (accesses[index].read[1] | accesses[index].read[2])),
              $sformatf("%s: irq %b where STATUS reads %h with ERR_IRQ_EN %b", what, accesses[index].irq,
                        accesses[index].read, err_irq_enable));
        arrived |= accesses[index].read[1];
      end
    end
    check(arrived, $sformatf("%s: STATUS.ERROR not set after %0d hclk cycles", what, ARRIVAL_BATCHES * 34));
    reg_expect(STATUS, status, {what, ", STATUS after the counts arrived"});
    reg_expect(IRQ_STATUS, FRAME, {what, ", IRQ_STATUS after the counts arrived"});
  endtask

  task automatic expect_zero_counts(string what);
    for (bit [11:0] address = OCC_LEFT; address <= DISOCC_RIGHT; address += 4)
      reg_expect(address, 0, {what, ", counts of a frame with no rows"});
  endtask

  // Main sequence
  real core_measured;
  real hclk_measured;
  int coincident;
  int held_count;
  int lost_count;

  initial begin : main
    fork
      begin
        #(200000.0);
        fail("watchdog: the run did not end within 200 us");
      end
    join_none

    // Both resets together for eight hclk cycles, released apart
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    core_running = 1'b1;

    report_period("core_clk", core_edges, core_ps, core_measured);
    report_period("hclk", hclk_edges, hclk_ps, hclk_measured);
    $display("clock ratio hclk/core_clk %0.3f", hclk_measured / core_measured);

    // Registers and irq after reset
    check(irq === 1'b0, $sformatf("irq %b after reset", irq));
    reg_expect(CTRL, 0, "CTRL at reset");
    reg_expect(STATUS, 0, "STATUS at reset");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS at reset");

    // CFG_DONE with CFG_IRQ_EN clear
    reg_write(ROW_LEN, FRAME_WIDTH);
    reg_write(ROWS, FRAME_ROWS);
    reg_write(THRESH, 32'h0202);
    reg_expect(ROW_LEN, FRAME_WIDTH, "ROW_LEN written");
    reg_expect(ROWS, FRAME_ROWS, "ROWS written");
    commit_status(ENABLE, "first commit, CFG_IRQ_EN 0");
    reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after the first commit");
    reg_expect(CTRL, ENABLE, "CTRL after the first commit");
    reg_expect(STATUS, CORE_CFG, "STATUS after the first commit");
    irq_hold(1'b0, 20, "CFG_DONE with CFG_IRQ_EN 0");

    // Writes of 1 to other bits leave CFG_DONE set
    reg_write(IRQ_STATUS, ~CFG_DONE);
    reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after writing 1 to its other bits");
    reg_write(STATUS, '1);
    reg_expect(IRQ_STATUS, CFG_DONE, "IRQ_STATUS after writing 1 to every bit of STATUS");
    reg_expect(STATUS, CORE_CFG, "STATUS after writing 1 to every bit");

    // CFG_IRQ_EN set and clear with CFG_DONE held
    irq_write(CTRL, ENABLE | CFG_IRQ_EN, 1'b0, 1'b1, "CFG_IRQ_EN set with CFG_DONE 1");
    reg_expect(CTRL, ENABLE | CFG_IRQ_EN, "CTRL read back with CFG_IRQ_EN");
    irq_hold(1'b1, 20, "CFG_DONE with CFG_IRQ_EN 1");
    irq_write(CTRL, ENABLE, 1'b1, 1'b0, "CFG_IRQ_EN cleared");
    reg_expect(CTRL, ENABLE, "CTRL written without CFG_IRQ_EN");
    irq_write(CTRL, ENABLE | IRQ_EN | ERR_IRQ_EN, 1'b0, 1'b0, "the other enables set with CFG_DONE 1");
    irq_write(CTRL, ENABLE | CFG_IRQ_EN, 1'b0, 1'b1, "CFG_IRQ_EN set again");
    irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME written while CFG_DONE holds irq");
    irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared with CFG_IRQ_EN 1");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing CFG_DONE");
    irq_hold(1'b0, 20, "CFG_DONE cleared");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS 20 cycles after clearing CFG_DONE");

    // The driver's wait for a commit by interrupt, then a commit with CFG_IRQ_EN clear
    commit_wait(ENABLE | CFG_IRQ_EN, "a commit with CFG_IRQ_EN 1");
    irq_hold(1'b1, 20, "CFG_DONE after a commit with CFG_IRQ_EN 1");
    irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared after the interrupt");
    commit_wait(ENABLE, "a commit with CFG_IRQ_EN 0");
    irq_write(CTRL, ENABLE | CFG_IRQ_EN, 1'b0, 1'b1, "CFG_IRQ_EN set after the transfer");
    irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared");

    // Interface document, section "Configuration transfer", special cases of CFG_DONE
    commit_wait(ENABLE | CFG_IRQ_EN, "two commits two cycles apart", 2);
    irq_write(IRQ_STATUS, CFG_DONE, 1'b1, 1'b0, "CFG_DONE cleared after two commits");
    coincident = 0;
    for (int offset = 4; offset <= 12; offset++)
      clear_near_end(offset, coincident);
    check(coincident > 0, "no clear of CFG_DONE fell in the cycle that sets it");
    held_count = 0;
    lost_count = 0;
    for (int delay = 0; delay <= 14; delay++)
      commit_core_reset(delay, held_count, lost_count);
    $display("%0.3f ns: core resets during a transfer, %0d ended with the core holding the configuration, %0d without",
             $realtime, held_count, lost_count);
    check(held_count > 0, "no core reset during a transfer ended with the core holding the configuration");
    commit_wait(ENABLE, "a commit after the core resets");
    irq_write(IRQ_STATUS, CFG_DONE, 1'b0, 1'b0, "CFG_DONE cleared with CFG_IRQ_EN 0");
    $display("%0.3f ns: CFG_DONE checked, %0d checks", $realtime, checks);

    // Interface document, sections "Frames and the pixel stream" and "Counts and
    // interrupt". Frame error with both enables clear: a frame_sync before the
    // frame's first pair ends it with no rows, and its zero counts carry STATUS.ERROR.
    sync_pulse();
    repeat (8) @(negedge core_clk);
    sync_pulse();
    wait_error(1'b0, CORE_CFG | ERROR, "a frame with no rows, ERR_IRQ_EN 0");
    check(results == 0, $sformatf("a frame with no rows gave %0d results", results));
    expect_zero_counts("ERR_IRQ_EN 0");
    irq_hold(1'b0, 20, "STATUS.ERROR with ERR_IRQ_EN 0");

    // ERR_IRQ_EN set and clear with ERROR held, then the clears
    irq_write(CTRL, ENABLE | ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set with STATUS.ERROR 1");
    reg_expect(CTRL, ENABLE | ERR_IRQ_EN, "CTRL read back with ERR_IRQ_EN");
    irq_write(CTRL, ENABLE, 1'b1, 1'b0, "ERR_IRQ_EN cleared");
    irq_write(CTRL, ENABLE | IRQ_EN, 1'b0, 1'b1, "IRQ_EN set with IRQ_STATUS.FRAME 1");
    irq_write(CTRL, ENABLE | ERR_IRQ_EN, 1'b1, 1'b1, "IRQ_EN swapped for ERR_IRQ_EN");
    irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared while ERROR holds irq");
    irq_write(STATUS, OVERRUN, 1'b1, 1'b1, "OVERRUN written while ERROR holds irq");
    irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared with ERR_IRQ_EN 1");
    reg_expect(STATUS, CORE_CFG, "STATUS after clearing ERROR");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing FRAME");
    irq_hold(1'b0, 20, "ERROR cleared");

    // Frame error with ERR_IRQ_EN set: the second frame started at the sync that
    // ended the first. A frame_sync after a part of its first row ends it early,
    // the row is padded to its end, and irq rises with the counts.
    send_pairs(PAIRS_BEFORE_SYNC);
    sync_pulse();
    wait_error(1'b1, CORE_CFG | ERROR, "a frame ended in its first row, ERR_IRQ_EN 1");
    check(results == FRAME_WIDTH,
          $sformatf("a frame ended in its first row gave %0d results, expected %0d", results, FRAME_WIDTH));
    irq_hold(1'b1, 20, "STATUS.ERROR with ERR_IRQ_EN 1");
    irq_write(IRQ_STATUS, FRAME, 1'b1, 1'b1, "FRAME cleared with IRQ_EN 0 and ERROR 1");
    irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared after the interrupt");
    reg_expect(STATUS, CORE_CFG, "STATUS after the interrupt was cleared");

    // OVERRUN with ERR_IRQ_EN set. A frame that ends while the counts of the one
    // before are crossing loses its own, and the next arrival carries OVERRUN.
    sync_pulse();
    repeat (4) @(negedge core_clk);
    sync_pulse();
    wait_error(1'b1, CORE_CFG | ERROR, "a frame with no rows before a lost one");
    expect_zero_counts("before a lost frame");
    irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared before the overrun");
    irq_write(IRQ_STATUS, FRAME, 1'b0, 1'b0, "FRAME cleared before the overrun");
    repeat (100) @(negedge hclk);
    reg_expect(STATUS, CORE_CFG, "STATUS after a frame's counts were lost");
    sync_pulse();
    wait_error(1'b1, CORE_CFG | ERROR | OVERRUN, "a frame with no rows after a lost one");
    irq_write(STATUS, ERROR, 1'b1, 1'b1, "ERROR cleared while OVERRUN holds irq");
    irq_write(CTRL, ENABLE, 1'b1, 1'b0, "ERR_IRQ_EN cleared with OVERRUN 1");
    irq_write(CTRL, ENABLE | ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set with OVERRUN 1");
    irq_write(STATUS, OVERRUN, 1'b1, 1'b0, "OVERRUN cleared");
    irq_write(IRQ_STATUS, FRAME, 1'b0, 1'b0, "FRAME cleared after the overrun");
    reg_expect(STATUS, CORE_CFG, "STATUS after the overrun was cleared");

    // ENABLE 0 committed while the last frame waits for pairs, so that the sync
    // that ends it with no rows leaves the stream discarding
    commit_wait(0, "a commit of ENABLE 0");
    irq_write(IRQ_STATUS, CFG_DONE, 1'b0, 1'b0, "CFG_DONE cleared with CFG_IRQ_EN 0");
    sync_pulse();
    wait_error(1'b0, CORE_CFG | ERROR, "a frame with no rows after ERR_IRQ_EN was cleared");
    expect_zero_counts("ERR_IRQ_EN cleared");
    irq_write(CTRL, ERR_IRQ_EN, 1'b0, 1'b1, "ERR_IRQ_EN set with STATUS.ERROR 1 and ENABLE 0");
    irq_write(STATUS, ERROR, 1'b1, 1'b0, "ERROR cleared with ENABLE 0");
    irq_write(IRQ_STATUS, FRAME, 1'b0, 1'b0, "FRAME cleared with IRQ_EN 0");
    reg_expect(STATUS, CORE_CFG, "STATUS at the end");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS at the end");
    repeat (100) @(negedge core_clk);
    check(results == FRAME_WIDTH, $sformatf("%0d results at the end, expected %0d", results, FRAME_WIDTH));
    check(irq === 1'b0, $sformatf("irq %b at the end", irq));

    $display("%0.3f ns: %0d checks, %0d results", $realtime, checks, results);
    $display("GRADE IRQ PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
