// Self-checking top-level testbench of stereo_occ
`timescale 1ns/1ps

module stereo_occ_tb;
  import stereo_occ_tb_pkg::*;

  localparam realtime SETTLE = 0.02;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] ROW_LEN = 12'h004;
  localparam bit [11:0] ROWS = 12'h008;
  localparam bit [11:0] THRESH = 12'h00c;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] IRQ_STATUS = 12'h014;
  localparam bit [11:0] OCC_LEFT = 12'h018;
  localparam bit [11:0] DISOCC_LEFT = 12'h01c;
  localparam bit [11:0] OCC_RIGHT = 12'h020;
  localparam bit [11:0] DISOCC_RIGHT = 12'h024;

  localparam bit [31:0] ENABLE = 32'h1;
  localparam bit [31:0] IRQ_EN = 32'h2;
  localparam bit [31:0] COMMIT = 32'h4;
  localparam bit [31:0] CORE_CFG = 32'h1;
  localparam bit [31:0] ERROR = 32'h2;
  localparam bit [31:0] OVERRUN = 32'h4;
  localparam bit [31:0] FRAME = 32'h1;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.6734;
  real hclk_period = 1.6835;
  real slow_core = 1.0;
  string vector_folder = "tb/vectors";
  random_source random;

  // Ports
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
  logic        res_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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

  ahb_master bus (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // Failure and the end of a run
  int checks = 0;
  bit finished = 1'b0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("%s: FAIL %s", now(), message);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endfunction

  // Vector files, each read once
  frame_vectors loaded[string];
  int model_disp_range = 0;

  function automatic frame_vectors vectors(string name);
    frame_vectors entry;
    if (loaded.exists(name))
      return loaded[name];
    entry = new(name);
    if (!entry.load(vector_folder)) begin
      fail(entry.problem);
      return entry;
    end
    if (model_disp_range == 0)
      model_disp_range = entry.disp_range;
    else if (entry.disp_range != model_disp_range)
      fail($sformatf("%s was written for DISP_RANGE %0d, others for %0d", name, entry.disp_range, model_disp_range));
    loaded[name] = entry;
    return entry;
  endfunction

  function automatic int latency_limit(int width);
    return 3 * width + 2 * model_disp_range + 40;
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel stream and results, on the falling edge of core_clk
  // ---------------------------------------------------------------------------

  typedef enum int {ITEM_SYNC, ITEM_PAIRS, ITEM_JUNK, ITEM_IDLE, ITEM_WAIT_START} item_kind_t;

  typedef struct {
    item_kind_t kind;
    int         frame;
    int         count;
    bit         sync_on_last;
    bit         ends_frame;
  } source_item_t;

  source_item_t source_queue[$];
  int source_done = 0;
  int source_waited = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int stall_percent = 0;
  int stall_longest = 1;
  int flush_stall_percent = 0;
  int flush_stall_longest = 1;
  int ready_low_left = 0;

  frame_expect frames[int];
  frame_expect scoreboard[$];
  int next_frame_id = 0;
  frame_expect flushing_frame = null;
  frame_expect last_sent = null;

  longint cycle = 0;
  longint pairs_taken = 0;
  longint results_taken = 0;
  realtime last_result_time = 0.0;
  longint longest_latency = 0;
  int longest_latency_width = 0;

  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit core_judge = 1'b0;
  bit abandoned_this_reset = 1'b0;
  bit discard_watch = 1'b0;
  bit discard_seen = 1'b0;
  bit offered_since_reset = 1'b0;

  bit stall_watch = 1'b0;
  int stall_phase = 0;
  bit [15:0] stall_cover[2] = '{16'h0, 16'h0};

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      rst_high_edges <= rst_high_edges + 1;
      rst_low_edges <= 0;
    end else begin
      rst_low_edges <= rst_low_edges + 1;
      rst_high_edges <= 0;
    end
  end

  function automatic frame_expect add_frame(frame_vectors outcome, bit processed = 1'b1,
                                             frame_vectors other_outcome = null);
    frame_expect entry;
    entry = new(next_frame_id, outcome, outcome.pairs_in < outcome.width * outcome.rows);
    next_frame_id++;
    entry.processed = processed;
    if (other_outcome != null) begin
      if (!outcome.same_input(other_outcome))
        fail($sformatf("%s and %s cannot be outcomes of one frame: their inputs differ", outcome.name, other_outcome.name));
      entry.add_outcome(other_outcome);
    end
    frames[entry.id] = entry;
    if (processed && entry.results_out > 0)
      scoreboard.push_back(entry);
    return entry;
  endfunction

  function automatic void push_item(item_kind_t kind, int frame = -1, int count = 0,
                                    bit sync_on_last = 1'b0, bit ends_frame = 1'b0);
    source_item_t item;
    item.kind = kind;
    item.frame = frame;
    item.count = count;
    item.sync_on_last = sync_on_last;
    item.ends_frame = ends_frame;
    source_queue.push_back(item);
  endfunction

  // A frame_sync and the frame's pairs. A frame without pairs waits until its
  // start has been taken, so that the next frame_sync ends it with no rows.
  function automatic void send_frame(frame_expect entry, bit sync_on_last = 1'b0);
    bit ends_frame;
    ends_frame = last_sent != null && last_sent.processed && last_sent.early && last_sent.pairs_in > 0;
    push_item(ITEM_SYNC, -1, 0, 1'b0, ends_frame);
    if (entry.pairs_in > 0)
      push_item(ITEM_PAIRS, entry.id, entry.pairs_in, sync_on_last);
    else
      push_item(ITEM_WAIT_START, -1, 8);
    last_sent = entry;
  endfunction

  function automatic void pop_item();
    void'(source_queue.pop_front());
    source_done = 0;
    source_waited = 0;
  endfunction

  function automatic bit sink_ready();
    int percent;
    int longest;
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    percent = flushing_frame != null ? flush_stall_percent : stall_percent;
    longest = flushing_frame != null ? flush_stall_longest : stall_longest;
    if (percent > 0 && random.chance(percent)) begin
      ready_low_left = random.range(1, longest) - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Frames that a core reset cuts off are lost with their counts
  function automatic void abandon_started_frames();
    frame_expect kept[$];
    foreach (scoreboard[index]) begin
      if (scoreboard[index].taken > 0 || scoreboard[index].received > 0) begin
        scoreboard[index].abandoned = 1'b1;
        $display("%s: frame %0d (%s) cut off by the core reset after %0d pairs and %0d results",
                 now(), scoreboard[index].id, scoreboard[index].label, scoreboard[index].taken,
                 scoreboard[index].received);
      end else begin
        kept.push_back(scoreboard[index]);
      end
    end
    scoreboard = kept;
    if (flushing_frame != null && flushing_frame.abandoned)
      flushing_frame = null;
    stall_watch = 1'b0;
  endfunction

  task automatic take_result();
    frame_expect entry;
    int index;
    bit sof;
    bit eol;

    results_taken++;
    last_result_time = $realtime;
    if (scoreboard.size() == 0) begin
      fail($sformatf("result with no frame expected: disp_left %0d class_left %0d disp_right %0d class_right %0d sof %0d eol %0d",
                     res_left_disp, res_left_class, res_right_disp, res_right_class, res_sof, res_eol));
      return;
    end

    entry = scoreboard[0];
    index = entry.received;
    sof = index == 0;
    eol = entry.x_of(index) == entry.width - 1;
    if (res_sof !== sof || res_eol !== eol)
      fail($sformatf("frame %0d (%s) result %0d (x %0d, y %0d): res_sof %0d res_eol %0d, expected %0d %0d",
                     entry.id, entry.label, index, entry.x_of(index), entry.y_of(index), res_sof, res_eol, sof, eol));
    if (!entry.check_result(res_left_disp, res_left_class, res_right_disp, res_right_class)) begin
      foreach (entry.mismatch[outcome])
        $display("%s: %s", now(), entry.mismatch[outcome]);
      fail($sformatf("frame %0d: result differs from the model (first mismatch above)", entry.id));
    end
    if (index < entry.taken && entry.taken < entry.pairs_in && pairs_taken - entry.take_index[index] > longest_latency) begin
      longest_latency = pairs_taken - entry.take_index[index];
      longest_latency_width = entry.width;
    end
    checks++;
    entry.received++;
    if (entry.received == entry.results_out) begin
      entry.done = 1'b1;
      entry.choose();
      void'(scoreboard.pop_front());
      if (flushing_frame == entry)
        flushing_frame = null;
      $display("%s: frame %0d (%s) complete, %0d results", now(), entry.id,
               entry.outcomes[entry.chosen].name, entry.results_out);
    end
  endtask

  task automatic take_pair(source_item_t item, int pixel);
    frame_expect entry;
    frame_expect head;
    int oldest;

    pairs_taken++;
    if (item.kind != ITEM_PAIRS || !frames.exists(item.frame))
      return;
    entry = frames[item.frame];
    if (!entry.processed || entry.abandoned)
      return;

    entry.take_index[pixel] = pairs_taken;
    entry.taken++;
    if (entry.first_take_cycle < 0) begin
      entry.first_take_cycle = cycle;
      entry.first_take_time = $realtime;
    end
    entry.last_take_cycle = cycle;

    // The oldest result still inside must leave before the input is
    // 3W + 2D + 40 pairs past it.
    if (scoreboard.size() > 0) begin
      head = scoreboard[0];
      oldest = head.received;
      if (oldest < head.taken && pairs_taken - head.take_index[oldest] >= longint'(latency_limit(head.width)))
        fail($sformatf("frame %0d (%s) result %0d (x %0d, y %0d) has not left %0d pairs after its input (limit %0d)",
                       head.id, head.label, oldest, head.x_of(oldest), head.y_of(oldest),
                       pairs_taken - head.take_index[oldest], latency_limit(head.width)));
    end

    if (pixel == entry.pairs_in - 1) begin
      flushing_frame = entry;
      stall_watch = 1'b0;
    end else begin
      stall_watch = 1'b1;
      stall_phase = entry.x_of(pixel) % 16;
    end
  endtask

  logic [7:0] offer_left = '0;
  logic [7:0] offer_right = '0;
  bit offer_valid = 1'b0;
  bit offer_sync = 1'b0;
  source_item_t offer_item;
  int offer_pixel = 0;
  bit expect_ready_low = 1'b0;
  bit held_valid = 1'b0;
  logic [21:0] held_result = '0;

  // Decides what the source offers in this cycle, knowing pix_ready
  function automatic void source_step(logic ready);
    source_item_t item;
    frame_vectors luma;

    offer_valid = 1'b0;
    offer_sync = 1'b0;
    offer_left = 8'(random.next());
    offer_right = 8'(random.next());
    if (source_queue.size() == 0)
      return;

    item = source_queue[0];
    case (item.kind)
      ITEM_IDLE: begin
        source_waited++;
        if (source_waited >= item.count)
          pop_item();
        return;
      end
      ITEM_WAIT_START: begin
        source_waited++;
        if (source_waited >= item.count && ready === 1'b1)
          pop_item();
        return;
      end
      ITEM_SYNC: begin
        offer_sync = 1'b1;
        discard_watch = 1'b0;
        if (item.ends_frame)
          expect_ready_low = 1'b1;
        pop_item();
        // pix_valid may stay high across a frame_sync that cannot take a pair
        if (ready !== 1'b0 || source_queue.size() == 0 || source_queue[0].kind != ITEM_PAIRS)
          return;
        item = source_queue[0];
      end
      default: begin
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        if (gap_percent > 0 && random.chance(gap_percent)) begin
          gap_left = random.range(1, gap_longest) - 1;
          return;
        end
      end
    endcase

    offer_item = item;
    offer_pixel = source_done;
    offer_valid = 1'b1;
    if (item.kind == ITEM_PAIRS) begin
      luma = frames[item.frame].outcomes[0];
      offer_left = luma.luma_left[source_done];
      offer_right = luma.luma_right[source_done];
      if (item.sync_on_last && source_done == item.count - 1 && ready === 1'b1)
        offer_sync = 1'b1;
    end
  endfunction

  initial begin : core_side
    logic valid_before;
    logic ready_before;
    bit pair_taken;
    bit result_taken;
    bit check_ready_low;

    forever begin
      @(negedge core_clk);
      cycle++;
      if (!core_judge && rst_low_edges >= 5)
        core_judge = 1'b1;

      valid_before = res_valid;
      res_ready = sink_ready();
      #(SETTLE);
      ready_before = pix_ready;
      check_ready_low = expect_ready_low;
      expect_ready_low = 1'b0;
      source_step(ready_before);
      pix_valid = offer_valid;
      pix_left = offer_left;
      pix_right = offer_right;
      frame_sync = offer_sync;
      #(SETTLE);

      pair_taken = core_judge && pix_valid && pix_ready === 1'b1;
      result_taken = core_judge && res_valid === 1'b1 && res_ready;
      if (core_judge && !finished) begin
        if ($isunknown({pix_ready, res_valid}))
          fail($sformatf("pix_ready %b or res_valid %b is unknown after reset", pix_ready, res_valid));
        if (pix_ready !== ready_before)
          fail("pix_ready changed with pix_valid or frame_sync in the same cycle");
        if (res_valid !== valid_before)
          fail("res_valid changed with res_ready in the same cycle");
        if (rst_low_edges >= 5 && (pix_ready || res_valid))
          fail($sformatf("pix_ready %0d res_valid %0d during the core reset", pix_ready, res_valid));
        if (held_valid && core_rst_n && (res_valid !== 1'b1 || held_result !== {res_left_disp, res_left_class,
            res_right_disp, res_right_class, res_sof, res_eol}))
          fail("a result changed or was withdrawn before res_ready took it");
        if (check_ready_low && pix_ready)
          fail("pix_ready is 1 in the cycle after the frame's last pair or an early frame_sync");
        if (result_taken && $isunknown({res_left_disp, res_left_class, res_right_disp, res_right_class, res_sof, res_eol}))
          fail("a result taken with unknown bits");
        if (core_rst_n && rst_high_edges >= 4) begin
          if ($isunknown({res_sof, res_eol}))
            fail($sformatf("res_sof %b or res_eol %b is unknown after reset", res_sof, res_eol));
          if (res_valid === 1'b1)
            offered_since_reset = 1'b1;
          else if (!offered_since_reset && (res_sof || res_eol))
            fail($sformatf("res_sof %b res_eol %b after the core reset, before the first result", res_sof, res_eol));
        end
        if (discard_watch && core_rst_n && rst_high_edges >= 1) begin
          if (pix_ready)
            discard_seen = 1'b1;
          else if (discard_seen || rst_high_edges >= 5)
            fail($sformatf("pix_ready is 0 %0d cycles after the core reset ended, before any frame_sync (discard)",
                           rst_high_edges));
        end
      end

      if (rst_low_edges >= 5 && !abandoned_this_reset) begin
        abandoned_this_reset = 1'b1;
        abandon_started_frames();
      end
      if (core_rst_n)
        abandoned_this_reset = 1'b0;
      else
        offered_since_reset = 1'b0;

      if (result_taken)
        take_result();

      // A stall right after a taken pair, by cause and column phase
      if (stall_watch && !pair_taken) begin
        if (pix_valid && !pix_ready)
          stall_cover[1][stall_phase] = 1'b1;
        else if (!pix_valid && pix_ready)
          stall_cover[0][stall_phase] = 1'b1;
      end
      stall_watch = 1'b0;

      if (pair_taken) begin
        take_pair(offer_item, offer_pixel);
        source_done++;
        if (source_queue.size() > 0 && source_done >= source_queue[0].count)
          pop_item();
        if (offer_item.kind == ITEM_PAIRS && frames[offer_item.frame].processed && !frames[offer_item.frame].abandoned
            && !frames[offer_item.frame].early && offer_pixel == offer_item.count - 1)
          expect_ready_low = 1'b1;
      end

      held_valid = core_judge && res_valid === 1'b1 && !res_ready;
      held_result = {res_left_disp, res_left_class, res_right_disp, res_right_class, res_sof, res_eol};
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  int hrst_low_edges = 0;
  bit irq_enabled = 1'b0;
  bit fabric_reset_seen = 1'b0;
  bit read_data_phase = 1'b0;

  always @(posedge hclk) begin
    hrst_low_edges <= hresetn ? 0 : hrst_low_edges + 1;
    if (hready)
      read_data_phase <= hresetn && hsel && htrans[1] && !hwrite;
  end

  // Reset values during a fabric reset, and no unknown output after it
  initial begin : fabric_outputs
    forever begin
      @(negedge hclk);
      #(SETTLE);
      if (hrst_low_edges >= 1) begin
        fabric_reset_seen = 1'b1;
        if (!finished && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0))
          fail($sformatf("during the fabric reset hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp, hrdata, irq));
      end else if (fabric_reset_seen && !finished) begin
        if ($isunknown({hreadyout, hresp, irq}))
          fail($sformatf("hreadyout %b, hresp %b or irq %b is unknown after reset", hreadyout, hresp, irq));
        if (read_data_phase && $isunknown(hrdata))
          fail($sformatf("hrdata %h is unknown in the data phase of a read", hrdata));
      end
    end
  end

  function automatic ahb_transfer_t transfer(bit write, bit [11:0] address, bit [31:0] data = 0,
                                             bit [2:0] size = 3'd2, bit [1:0] trans = NONSEQ, bit select = 1'b1);
    ahb_transfer_t entry;
    entry.select = select;
    entry.trans = trans;
    entry.write = write;
    entry.size = size;
    entry.address = address;
    entry.data = data;
    entry.error = 1'b0;
    entry.error_first = 1'b0;
    entry.waits = 0;
    return entry;
  endfunction

  function automatic string describe(ahb_transfer_t entry);
    return $sformatf("%s of %h (size %0d, htrans %0d, hsel %0d)", entry.write ? "write" : "read",
                     entry.address, entry.size, entry.trans, entry.select);
  endfunction

  // Every bus access goes through this one process, so that the simulator
  // builds the bus sequence once rather than at each call.
  ahb_transfer_t bus_batch[$];
  bit bus_pending = 1'b0;

  initial begin : bus_server
    ahb_transfer_t batch[$];
    forever begin
      wait (bus_pending);
      batch = bus_batch;
      bus.run(batch);
      bus_batch = batch;
      bus_pending = 1'b0;
    end
  end

  function automatic bit [31:0] thresholds(frame_vectors entry);
    return {16'h0, 8'(entry.thresh_right), 8'(entry.thresh_left)};
  endfunction

  function automatic void config_writes(ref ahb_transfer_t transfers[$], input frame_vectors entry,
                                        input bit enable = 1'b1, input bit irq_enable = 1'b1);
    transfers.push_back(transfer(1'b1, ROW_LEN, entry.width));
    transfers.push_back(transfer(1'b1, ROWS, entry.rows));
    transfers.push_back(transfer(1'b1, THRESH, thresholds(entry)));
    transfers.push_back(transfer(1'b1, CTRL, (enable ? ENABLE : 0) | (irq_enable ? IRQ_EN : 0) | COMMIT));
  endfunction

  function automatic bit same_config(frame_vectors first, frame_vectors second);
    return first.width == second.width && first.rows == second.rows
           && first.thresh_left == second.thresh_left && first.thresh_right == second.thresh_right;
  endfunction

  function automatic real pair_rate(frame_expect entry);
    return real'(entry.taken) / real'(entry.last_take_cycle - entry.first_take_cycle + 1);
  endfunction

  typedef struct {
    bit [11:0] address;
    bit [31:0] written;
    bit [31:0] expected;
  } access_t;

  // Bus tasks and runs sit in a class because the simulator would otherwise
  // copy every task into each place that calls it.
  class bench_runs;

    // Starts the transfers at once, so call it just after a falling edge of hclk
    task bus_start(inout ahb_transfer_t transfers[$]);
      bus_batch = transfers;
      bus_pending = 1'b1;
      wait (!bus_pending);
      transfers = bus_batch;
    endtask

    // Runs transfers that all expect a zero-wait OKAY
    task bus_run(inout ahb_transfer_t transfers[$]);
      @(negedge hclk);
      bus_start(transfers);
      foreach (transfers[index]) begin
        if (transfers[index].select && (transfers[index].error || transfers[index].waits != 0))
          fail($sformatf("%s: error %0d after %0d wait states, expected a zero-wait OKAY",
                         describe(transfers[index]), transfers[index].error, transfers[index].waits));
        if (transfers[index].write && transfers[index].select && transfers[index].address == CTRL)
          irq_enabled = transfers[index].data[1];
      end
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(1'b1, address, data));
      bus_run(transfers);
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      ahb_transfer_t transfers[$];
      transfers.push_back(transfer(1'b0, address));
      bus_run(transfers);
      data = transfers[0].data;
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] mask = '1);
      bit [31:0] data;
      reg_read(address, data);
      checks++;
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    endtask

    task hclk_wait(int count);
      repeat (count) @(negedge hclk);
    endtask

    // Writes then reads CTRL every cycle: COMMIT must read 1 at once and 0 within
    // the specification's 12 hclk cycles of each transfer. That figure holds at the
    // function-mode rates only, so a run with a slow core clock just bounds the wait.
    task commit_run(ahb_transfer_t writes[$], int transfers_sent = 1);
      ahb_transfer_t transfers[$];
      int last_commit;
      int limit;
      int polls;
      int cleared;

      transfers = writes;
      last_commit = -1;
      foreach (transfers[index])
        if (transfers[index].write && transfers[index].address == CTRL && transfers[index].data[2])
          last_commit = index;
      limit = slow_core == 1.0 ? 12 * transfers_sent : int'(16.0 * slow_core) * transfers_sent;
      polls = limit + 2 * transfers_sent + 2;
      repeat (polls)
        transfers.push_back(transfer(1'b0, CTRL));
      bus_run(transfers);

      cleared = -1;
      for (int poll = 0; poll < polls; poll++) begin
        if (!transfers[writes.size() + poll].data[2] && cleared < 0)
          cleared = poll;
        if (transfers[writes.size() + poll].data[2] && cleared >= 0)
          fail($sformatf("CTRL.COMMIT reads 1 again %0d cycles after it cleared", poll - cleared));
      end
      checks++;
      if (last_commit >= 0 && cleared == 0)
        fail("CTRL.COMMIT reads 0 right after the committing write");
      if (cleared < 0 || cleared + writes.size() - last_commit > limit + transfers_sent)
        fail($sformatf("CTRL.COMMIT still reads 1 %0d hclk cycles after the commit (limit %0d)",
                       cleared < 0 ? polls + writes.size() - last_commit : cleared + writes.size() - last_commit,
                       limit));
      if (slow_core != 1.0)
        $display("%s: CTRL.COMMIT cleared %0d hclk cycles after the last commit", now(),
                 cleared + writes.size() - last_commit);
    endtask

    task configure(frame_vectors entry, bit enable = 1'b1, bit irq_enable = 1'b1);
      ahb_transfer_t transfers[$];
      config_writes(transfers, entry, enable, irq_enable);
      commit_run(transfers);
    endtask

    // Counts of a frame, read after its interrupt and then cleared
    task check_counts(frame_expect entry, bit error_flag = 1'b0, bit overrun_flag = 1'b0, bit core_cfg = 1'b1);
      bit [31:0] status;
      frame_vectors expected;
      int waited;
      ahb_transfer_t transfers[$];

      waited = 0;
      while (!entry.done && !entry.abandoned) begin
        hclk_wait(16);
        waited += 16;
        if (waited > 400000)
          fail($sformatf("frame %0d (%s) did not complete: %0d of %0d pairs taken, %0d of %0d results",
                         entry.id, entry.label, entry.taken, entry.pairs_in, entry.received, entry.results_out));
      end
      waited = 0;
      do begin
        reg_read(IRQ_STATUS, status);
        waited++;
        if (waited > 100)
          fail($sformatf("counts of frame %0d (%s) did not arrive (IRQ_STATUS.FRAME still 0)", entry.id, entry.label));
      end while (!status[0]);

      for (int index = 0; index < 4; index++)
        transfers.push_back(transfer(1'b0, OCC_LEFT + 12'(4 * index)));
      transfers.push_back(transfer(1'b0, STATUS));
      bus_run(transfers);
      expected = entry.outcomes[entry.chosen];
      checks++;
      if (transfers[0].data != expected.occ_left || transfers[1].data != expected.disocc_left
          || transfers[2].data != expected.occ_right || transfers[3].data != expected.disocc_right)
        fail($sformatf("frame %0d (%s) counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", entry.id, expected.name,
                       transfers[0].data, transfers[1].data, transfers[2].data, transfers[3].data,
                       expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right));
      status = transfers[4].data;
      if (status[1] != error_flag || status[2] != overrun_flag)
        fail($sformatf("frame %0d (%s): STATUS %h, expected ERROR %0d OVERRUN %0d", entry.id, expected.name,
                       status, error_flag, overrun_flag));
      if (status[0] != core_cfg)
        fail($sformatf("frame %0d (%s): STATUS.CORE_CFG reads %0d, expected %0d", entry.id, expected.name, status[0], core_cfg));
      if (irq !== irq_enabled)
        fail($sformatf("irq %b with IRQ_STATUS.FRAME 1 and IRQ_EN %0d", irq, irq_enabled));

      transfers.delete();
      transfers.push_back(transfer(1'b1, IRQ_STATUS, FRAME));
      transfers.push_back(transfer(1'b1, STATUS, ERROR | OVERRUN));
      transfers.push_back(transfer(1'b0, IRQ_STATUS));
      transfers.push_back(transfer(1'b0, STATUS));
      bus_run(transfers);
      if (transfers[2].data[0] || transfers[3].data[2:1] != 2'b00)
        fail($sformatf("IRQ_STATUS %h STATUS %h after writing 1 to clear them", transfers[2].data, transfers[3].data));
      hclk_wait(2);
      if (irq !== 1'b0)
        fail("irq stays 1 after IRQ_STATUS.FRAME was cleared");
      $display("%s: frame %0d (%s) counts %0d %0d %0d %0d, STATUS %h", now(), entry.id, expected.name,
               expected.occ_left, expected.disocc_left, expected.occ_right, expected.disocc_right, status);
    endtask

    task expect_no_counts(string why);
      bit [31:0] status;
      reg_read(IRQ_STATUS, status);
      checks++;
      if (status[0])
        fail($sformatf("IRQ_STATUS.FRAME is 1: counts arrived for %s", why));
    endtask

    task wait_taken(frame_expect entry, int count = 1);
      int waited;
      waited = 0;
      while (entry.taken < count && !entry.done) begin
        @(negedge core_clk);
        waited++;
        if (waited > 200000)
          fail($sformatf("frame %0d (%s): only %0d pairs taken", entry.id, entry.label, entry.taken));
      end
    endtask

    task wait_done(frame_expect entry);
      int waited;
      waited = 0;
      while (!entry.done && !entry.abandoned) begin
        @(negedge core_clk);
        waited++;
        if (waited > 400000)
          fail($sformatf("frame %0d (%s) did not complete: %0d of %0d pairs taken, %0d of %0d results",
                         entry.id, entry.label, entry.taken, entry.pairs_in, entry.received, entry.results_out));
      end
    endtask

    task wait_source_empty();
      int waited;
      waited = 0;
      while (source_queue.size() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > 400000)
          fail("the source did not finish sending");
      end
    endtask

    task wait_scoreboard_empty();
      while (scoreboard.size() > 0)
        wait_done(scoreboard[0]);
    endtask

    task set_stream(int gaps, int gap_max, int stalls, int stall_max, int flush_stalls = -1, int flush_max = -1);
      gap_percent = gaps;
      gap_longest = gap_max;
      stall_percent = stalls;
      stall_longest = stall_max;
      flush_stall_percent = flush_stalls < 0 ? stalls : flush_stalls;
      flush_stall_longest = flush_max < 0 ? stall_max : flush_max;
    endtask

    // Core reset with an asynchronous edge at an odd point of the cycle
    task core_reset_pulse(int cycles);
      @(negedge core_clk);
      #(core_period * 0.31);
      core_rst_n = 1'b0;
      repeat (cycles) @(negedge core_clk);
      #(core_period * 0.17);
      core_rst_n = 1'b1;
      discard_watch = 1'b1;
      discard_seen = 1'b0;
    endtask

    task poll_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, int limit, string what);
      bit [31:0] data;
      int reads;
      reads = 0;
      do begin
        reg_read(address, data);
        reads++;
        if (reads > limit)
          fail($sformatf("%s: register %h reads %h after %0d reads, expected %h under mask %h",
                         what, address, data, limit, value, mask));
      end while ((data & mask) != value);
    endtask

    // Frames one after another. Each frame's configuration is committed while the
    // frame before it is taken, and its counts are read during the next frame.
    task run_frames(string names[$], bit random_stream);
      frame_vectors entry;
      frame_vectors applied;
      frame_expect previous;
      frame_expect current;

      applied = null;
      previous = null;
      foreach (names[index]) begin
        entry = vectors(names[index]);
        if (previous != null)
          wait_taken(previous);
        if (applied == null || !same_config(applied, entry))
          configure(entry);
        applied = entry;
        if (random_stream) begin
          set_stream(random.range(5, 40), random.range(1, 8), random.range(2, 20), random.range(1, 24),
                     random.range(4, 10), random.range(8, 40));
          if (random.chance(40))
            push_item(ITEM_IDLE, -1, random.range(1, 300));
        end
        current = add_frame(entry);
        send_frame(current);
        if (previous != null)
          check_counts(previous);
        previous = current;
      end
      check_counts(previous);
    endtask

    task run_workload();
      frame_vectors first;
      frame_vectors second;
      frame_expect frame_a;
      frame_expect frame_b;
      real least;

      first = vectors("workload_a");
      second = vectors("workload_b");
      configure(first);
      set_stream(0, 1, 0, 1);
      frame_a = add_frame(first);
      send_frame(frame_a);
      if (!same_config(first, second)) begin
        wait_taken(frame_a);
        configure(second);
      end
      frame_b = add_frame(second);
      send_frame(frame_b);
      check_counts(frame_a);
      check_counts(frame_b);

      least = pair_rate(frame_a) < pair_rate(frame_b) ? pair_rate(frame_a) : pair_rate(frame_b);
      foreach (frames[id])
        $display("frame %0d (%s): %0d pairs in %0d cycles", id, frames[id].label, frames[id].taken,
                 frames[id].last_take_cycle - frames[id].first_take_cycle + 1);
      $display("FIGURE pairs_per_cycle %0.6f", least);
      $display("FIGURE workload_start_ns %0.3f", frame_a.first_take_time);
      $display("FIGURE workload_end_ns %0.3f", last_result_time);
    endtask

    task run_gaps();
      string names[$];
      string swap;
      string missing;
      int other;

      names = '{"planes", "occluder", "borders", "flat", "noise", "ramp", "edges"};
      for (int index = names.size() - 1; index > 0; index--) begin
        other = random.range(0, index);
        swap = names[index];
        names[index] = names[other];
        names[other] = swap;
      end
      run_frames(names, 1'b1);

      missing = "";
      for (int cause = 0; cause < 2; cause++)
        for (int phase = 0; phase < 16; phase++)
          if (!stall_cover[cause][phase])
            missing = {missing, $sformatf(" %s/%0d", cause == 1 ? "res_ready" : "pix_valid", phase)};
      checks++;
      if (missing != "")
        fail({"no stall right after a taken pair at column phases:", missing});
      $display("stalls after a taken pair seen at all 16 column phases, from pix_valid and from res_ready");
    endtask

    task run_rows();
      set_stream(10, 4, 8, 12);
      run_frames('{"single_row", "longest_row", "single_row", "planes"}, 1'b0);
    endtask

    task run_config();
      frame_vectors planes;
      frame_vectors zero;
      frame_vectors top;
      frame_vectors noise;
      frame_vectors noise_top;
      frame_expect frame[10];
      ahb_transfer_t writes[$];

      planes = vectors("planes");
      zero = vectors("threshold_zero");
      top = vectors("threshold_max");
      noise = vectors("noise");
      noise_top = vectors("noise_threshold_max");
      set_stream(15, 4, 10, 10);

      // Commit between frames
      configure(planes);
      frame[1] = add_frame(planes);
      send_frame(frame[1]);

      // Commit during a frame, applied at the next start
      wait_taken(frame[1], 300);
      configure(zero);
      frame[2] = add_frame(zero);
      send_frame(frame[2]);
      check_counts(frame[1]);

      // A second commit while the first transfer is outstanding sends the later registers
      wait_taken(frame[2], 300);
      writes.delete();
      writes.push_back(transfer(1'b1, THRESH, 32'h0202));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      writes.push_back(transfer(1'b1, THRESH, thresholds(top)));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      commit_run(writes, 2);
      frame[3] = add_frame(top);
      send_frame(frame[3]);
      check_counts(frame[2]);

      // A write in the cycle after a commit is not part of it
      wait_taken(frame[3], 300);
      writes.delete();
      writes.push_back(transfer(1'b1, THRESH, thresholds(zero)));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      writes.push_back(transfer(1'b1, THRESH, thresholds(top)));
      commit_run(writes);
      frame[4] = add_frame(zero);
      send_frame(frame[4]);
      check_counts(frame[3]);
      reg_expect(THRESH, thresholds(top), "THRESH written after a commit");

      // and goes with the next commit
      wait_taken(frame[4], 300);
      writes.delete();
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      commit_run(writes);
      frame[5] = add_frame(top);
      send_frame(frame[5]);
      check_counts(frame[4]);

      // ENABLE 0 in the committing write itself, and a new row length during a frame
      wait_taken(frame[5], 300);
      writes.delete();
      writes.push_back(transfer(1'b1, ROW_LEN, 512));
      writes.push_back(transfer(1'b1, ROWS, 2));
      writes.push_back(transfer(1'b1, CTRL, IRQ_EN | COMMIT));
      commit_run(writes);
      frame[6] = add_frame(planes, 1'b0);
      send_frame(frame[6]);
      check_counts(frame[5]);
      wait_source_empty();
      hclk_wait(100);
      expect_no_counts("a frame with ENABLE 0");

      // Back to processing, from discard
      configure(noise);
      frame[7] = add_frame(noise);
      send_frame(frame[7]);

      // A commit that races the next frame start gives one configuration or the other
      wait_taken(frame[7]);
      frame[8] = add_frame(noise, 1'b1, noise_top);
      send_frame(frame[8]);
      while (frame[7].received < frame[7].results_out - 6 && !frame[7].done)
        @(negedge hclk);
      writes.delete();
      writes.push_back(transfer(1'b1, THRESH, thresholds(noise_top)));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      commit_run(writes);
      frame[9] = add_frame(noise_top);
      send_frame(frame[9]);
      check_counts(frame[7]);
      check_counts(frame[8]);
      $display("frame %0d used the %s configuration", frame[8].id, frame[8].chosen == 0 ? "earlier" : "racing");
      check_counts(frame[9]);
    endtask

    task run_sync();
      frame_vectors planes;
      frame_vectors partial;
      frame_vectors flat;
      frame_vectors row_end;
      frame_vectors one_pair;
      frame_vectors no_rows;
      frame_vectors ramp;
      frame_vectors borders;
      frame_expect frame[10];

      planes = vectors("planes");
      partial = vectors("early_partial_row");
      flat = vectors("flat");
      row_end = vectors("early_row_end");
      one_pair = vectors("early_one_pair");
      no_rows = vectors("early_no_rows");
      ramp = vectors("ramp");
      borders = vectors("borders");
      set_stream(10, 4, 8, 10);

      // frame_sync during the flush, then one in the middle of a row
      configure(planes);
      frame[1] = add_frame(planes);
      send_frame(frame[1]);
      frame[2] = add_frame(partial);
      send_frame(frame[2]);

      // The last pair of frame 3 comes with the next frame_sync
      frame[3] = add_frame(flat);
      send_frame(frame[3], 1'b1);
      frame[4] = add_frame(row_end);
      push_item(ITEM_PAIRS, frame[4].id, frame[4].pairs_in);
      last_sent = frame[4];
      check_counts(frame[1]);
      check_counts(frame[2], 1'b1);
      check_counts(frame[3]);

      // An early end at a row end, then a frame of one pair
      wait_taken(frame[4]);
      configure(one_pair);
      frame[5] = add_frame(one_pair);
      send_frame(frame[5]);
      check_counts(frame[4], 1'b1);

      // frame_sync before the first pair, once the counts before it have crossed
      wait_taken(frame[5]);
      configure(ramp);
      frame[6] = add_frame(no_rows);
      send_frame(frame[6]);
      push_item(ITEM_IDLE, -1, 400);
      frame[7] = add_frame(ramp);
      send_frame(frame[7]);
      check_counts(frame[5], 1'b1);
      wait_taken(frame[7]);
      check_counts(frame[6], 1'b1);

      // Two frame_syncs while a start is pending make one frame
      configure(borders);
      push_item(ITEM_SYNC);
      push_item(ITEM_IDLE, -1, 6);
      frame[8] = add_frame(borders);
      send_frame(frame[8]);
      check_counts(frame[7]);
      check_counts(frame[8]);
      hclk_wait(200);
      expect_no_counts("a second frame_sync while a start was pending");
    endtask

    task run_core_reset();
      frame_vectors planes;
      frame_vectors occluder;
      frame_vectors zero;
      frame_vectors top;
      frame_vectors noise;
      frame_expect frame[10];
      ahb_transfer_t writes[$];
      bit [31:0] data;

      planes = vectors("planes");
      occluder = vectors("occluder");
      zero = vectors("threshold_zero");
      top = vectors("threshold_max");
      noise = vectors("noise");
      set_stream(0, 1, 6, 6);

      // Core reset alone in the middle of a frame, the source going on with it
      configure(planes);
      frame[1] = add_frame(planes);
      send_frame(frame[1]);
      wait_taken(frame[1], 1300);
      core_reset_pulse(10);
      wait_source_empty();
      checks++;
      if (!frame[1].abandoned)
        fail("frame 1 was not cut off by the core reset");

      // The fabric keeps its registers, the core needs a new commit
      hclk_wait(10);
      reg_expect(STATUS, 0, "STATUS.CORE_CFG after a core reset", CORE_CFG);
      reg_expect(CTRL, ENABLE | IRQ_EN, "CTRL after a core reset");
      reg_expect(ROW_LEN, planes.width, "ROW_LEN after a core reset");
      reg_expect(ROWS, planes.rows, "ROWS after a core reset");
      reg_expect(THRESH, thresholds(planes), "THRESH after a core reset");
      expect_no_counts("a frame cut off by a core reset");

      frame[2] = add_frame(planes, 1'b0);
      send_frame(frame[2]);
      wait_source_empty();
      hclk_wait(100);
      expect_no_counts("a frame after a core reset, before a commit");
      reg_expect(STATUS, 0, "STATUS.CORE_CFG before the next commit", CORE_CFG);

      configure(occluder);
      poll_register(STATUS, CORE_CFG, CORE_CFG, 20, "STATUS.CORE_CFG after the commit");
      frame[3] = add_frame(occluder);
      send_frame(frame[3]);
      check_counts(frame[3]);

      // Commit during a core reset, finished after it
      @(negedge core_clk);
      #(core_period * 0.37);
      core_rst_n = 1'b0;
      repeat (8) @(negedge core_clk);
      writes.delete();
      config_writes(writes, zero);
      bus_run(writes);
      hclk_wait(6);
      reg_expect(CTRL, ENABLE | IRQ_EN | COMMIT, "CTRL.COMMIT while the core is in reset");
      #(core_period * 0.21);
      core_rst_n = 1'b1;
      discard_watch = 1'b1;
      discard_seen = 1'b0;
      push_item(ITEM_JUNK, -1, 40);
      poll_register(CTRL, COMMIT, 0, 40, "CTRL.COMMIT after the core reset");
      poll_register(STATUS, CORE_CFG, CORE_CFG, 20, "STATUS.CORE_CFG after a commit made during a core reset");
      frame[4] = add_frame(zero);
      send_frame(frame[4]);
      check_counts(frame[4]);

      // Core reset right after a commit, which ends pending or lost
      writes.delete();
      writes.push_back(transfer(1'b1, THRESH, thresholds(top)));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      bus_run(writes);
      core_rst_n = 1'b0;
      repeat (10) @(negedge core_clk);
      #(core_period * 0.13);
      core_rst_n = 1'b1;
      discard_watch = 1'b1;
      discard_seen = 1'b0;
      push_item(ITEM_JUNK, -1, 40);
      poll_register(CTRL, COMMIT, 0, 40, "CTRL.COMMIT after the core reset");
      hclk_wait(10);
      reg_read(STATUS, data);
      if (data[0]) begin
        $display("%s: the commit made just before the core reset is pending after it", now());
        frame[5] = add_frame(top);
        send_frame(frame[5]);
        check_counts(frame[5]);
      end else begin
        $display("%s: the commit made just before the core reset was lost with it", now());
        frame[5] = add_frame(top, 1'b0);
        send_frame(frame[5]);
        wait_source_empty();
        hclk_wait(100);
        expect_no_counts("a frame after a core reset that lost the commit");
        configure(top);
      end

      // Core reset right after a frame's last result, whose counts may be lost
      frame[6] = add_frame(top);
      send_frame(frame[6]);
      wait_done(frame[6]);
      #(core_period * 0.29);
      core_rst_n = 1'b0;
      repeat (10) @(negedge core_clk);
      #(core_period * 0.41);
      core_rst_n = 1'b1;
      discard_watch = 1'b1;
      discard_seen = 1'b0;
      push_item(ITEM_JUNK, -1, 40);
      hclk_wait(60);
      reg_read(IRQ_STATUS, data);
      if (data[0]) begin
        $display("%s: counts of frame %0d crossed before the core reset", now(), frame[6].id);
        check_counts(frame[6], 1'b0, 1'b0, 1'b0);
      end else begin
        $display("%s: counts of frame %0d were lost with the core reset", now(), frame[6].id);
      end

      // The next frame after a new commit is correct
      wait_source_empty();
      configure(noise);
      frame[7] = add_frame(noise);
      send_frame(frame[7]);
      check_counts(frame[7]);
    endtask

    // Fabric reset for some cycles, then the given transfers from the first cycle after it
    task fabric_reset_pulse(int cycles, inout ahb_transfer_t first[$]);
      ahb_transfer_t ignored[$];

      @(negedge hclk);
      hresetn = 1'b0;
      irq_enabled = 1'b0;
      ignored.push_back(transfer(1'b1, THRESH, 32'h5a5a));
      bus_start(ignored);
      repeat (cycles) @(negedge hclk);
      hresetn = 1'b1;
      bus_start(first);
      foreach (first[index])
        if (first[index].error || first[index].waits != 0)
          fail($sformatf("%s in the first cycles after the fabric reset: error %0d, %0d wait states",
                         describe(first[index]), first[index].error, first[index].waits));
    endtask

    task expect_reset_registers(bit [31:0] thresh, string what);
      reg_expect(CTRL, 0, what);
      reg_expect(ROW_LEN, 3840, what);
      reg_expect(ROWS, 2160, what);
      reg_expect(THRESH, thresh, what);
      reg_expect(STATUS, 0, what, ERROR | OVERRUN);
      poll_register(STATUS, CORE_CFG, CORE_CFG, 10, {what, ": STATUS.CORE_CFG"});
    endtask

    task run_fabric_reset();
      frame_vectors planes;
      frame_vectors occluder;
      frame_vectors noise;
      frame_vectors noise_top;
      frame_vectors flat;
      frame_expect frame[10];
      ahb_transfer_t first[$];
      ahb_transfer_t writes[$];
      bit [31:0] data;

      planes = vectors("planes");
      occluder = vectors("occluder");
      noise = vectors("noise");
      noise_top = vectors("noise_threshold_max");
      flat = vectors("flat");
      set_stream(10, 4, 8, 10);

      // Fabric reset alone in the middle of a frame, a write at once after it
      configure(planes);
      frame[1] = add_frame(planes);
      send_frame(frame[1]);
      wait_taken(frame[1], 800);
      first.delete();
      first.push_back(transfer(1'b1, THRESH, 32'h1234));
      first.push_back(transfer(1'b0, THRESH));
      fabric_reset_pulse(8, first);
      checks++;
      if (first[1].data != 32'h1234)
        fail($sformatf("THRESH reads %h after a write in the first cycle after the fabric reset", first[1].data));
      expect_reset_registers(32'h1234, "registers after a fabric reset");
      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after a fabric reset");
      for (int index = 0; index < 4; index++)
        reg_expect(OCC_LEFT + 12'(4 * index), 0, "counts after a fabric reset");
      check_counts(frame[1]);

      // Fabric reset while a frame's counts cross, delivered or dropped
      configure(occluder);
      frame[2] = add_frame(occluder);
      send_frame(frame[2]);
      wait_done(frame[2]);
      first.delete();
      first.push_back(transfer(1'b0, IRQ_STATUS));
      fabric_reset_pulse(6, first);
      hclk_wait(30);
      reg_read(IRQ_STATUS, data);
      if (data[0]) begin
        $display("%s: counts of frame %0d delivered after the fabric reset", now(), frame[2].id);
        check_counts(frame[2]);
      end else begin
        $display("%s: counts of frame %0d dropped by the fabric reset", now(), frame[2].id);
        for (int index = 0; index < 4; index++)
          reg_expect(OCC_LEFT + 12'(4 * index), 0, "counts after a fabric reset that dropped them");
      end
      expect_reset_registers(32'h0202, "registers after a fabric reset during a counts transfer");

      // Fabric reset while a configuration crosses and a second commit waits. The
      // next frame runs with the old or the first committed configuration.
      configure(noise);
      frame[3] = add_frame(noise);
      send_frame(frame[3]);
      wait_taken(frame[3], 300);
      writes.delete();
      writes.push_back(transfer(1'b1, THRESH, thresholds(noise_top)));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      writes.push_back(transfer(1'b1, THRESH, 32'h0000));
      writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
      bus_run(writes);
      first.delete();
      first.push_back(transfer(1'b0, CTRL));
      fabric_reset_pulse(6, first);
      checks++;
      if (first[0].data != 0)
        fail($sformatf("CTRL reads %h in the first cycle after the fabric reset", first[0].data));
      frame[4] = add_frame(noise, 1'b1, noise_top);
      send_frame(frame[4]);
      check_counts(frame[3]);
      check_counts(frame[4]);
      $display("frame %0d used the %s configuration", frame[4].id, frame[4].chosen == 0 ? "old" : "committed");
      expect_reset_registers(32'h0202, "registers after a fabric reset during a configuration transfer");

      // Two frames end during a fabric reset. The first is delivered after it, the
      // second is dropped, and the frame after that carries OVERRUN.
      wait_taken(frame[4]);
      configure(planes);
      frame[5] = add_frame(planes);
      send_frame(frame[5]);
      frame[6] = add_frame(flat);
      send_frame(frame[6]);
      wait_taken(frame[5]);
      @(negedge hclk);
      hresetn = 1'b0;
      irq_enabled = 1'b0;
      wait_done(frame[6]);
      hclk_wait(100);
      first.delete();
      first.push_back(transfer(1'b1, CTRL, IRQ_EN));
      @(negedge hclk);
      hresetn = 1'b1;
      bus_start(first);
      irq_enabled = 1'b1;
      check_counts(frame[5]);
      frame[7] = add_frame(planes);
      send_frame(frame[7]);
      check_counts(frame[7], 1'b0, 1'b1);
    endtask

    task run_regs();
      access_t accesses[$];
      ahb_transfer_t transfers[$];
      ahb_transfer_t bad[$];
      frame_vectors planes;
      frame_vectors row_end;
      frame_vectors no_rows;
      frame_vectors flat;
      frame_expect frame[10];

      // Reset values
      reg_expect(CTRL, 0, "CTRL at reset");
      reg_expect(ROW_LEN, 3840, "ROW_LEN at reset");
      reg_expect(ROWS, 2160, "ROWS at reset");
      reg_expect(THRESH, 32'h0202, "THRESH at reset");
      reg_expect(STATUS, 0, "STATUS at reset");
      reg_expect(IRQ_STATUS, 0, "IRQ_STATUS at reset");
      for (int index = 0; index < 4; index++)
        reg_expect(OCC_LEFT + 12'(4 * index), 0, "counts at reset");

      // Every bit, clamping, and writes to read-only bits, each read at once
      accesses = '{
        '{CTRL, 32'hffff_fffb, 32'h3}, '{CTRL, 32'h2, 32'h2}, '{CTRL, 32'h1, 32'h1}, '{CTRL, 32'h0, 32'h0},
        '{ROW_LEN, 32'hffff_ffff, 4096}, '{ROW_LEN, 1361, 1360}, '{ROW_LEN, 100, 256}, '{ROW_LEN, 0, 256},
        '{ROW_LEN, 4095, 4080}, '{ROW_LEN, 4112, 4096}, '{ROW_LEN, 4096, 4096}, '{ROW_LEN, 272, 272},
        '{ROW_LEN, 32'hffff_e7d0, 2000}, '{ROW_LEN, 255, 256},
        '{ROWS, 0, 1}, '{ROWS, 1, 1}, '{ROWS, 4097, 4096}, '{ROWS, 32'hffff_ffff, 4096}, '{ROWS, 4096, 4096},
        '{ROWS, 32'hffff_e005, 5}, '{ROWS, 2160, 2160},
        '{THRESH, 32'hffff_ffff, 32'hffff}, '{THRESH, 32'h1234_a55a, 32'ha55a}, '{THRESH, 32'h5aa5, 32'h5aa5},
        '{STATUS, 32'hffff_ffff, 0}, '{IRQ_STATUS, 32'hffff_ffff, 0},
        '{OCC_LEFT, 32'hffff_ffff, 0}, '{DISOCC_LEFT, 32'hffff_ffff, 0},
        '{OCC_RIGHT, 32'hffff_ffff, 0}, '{DISOCC_RIGHT, 32'hffff_ffff, 0}
      };
      foreach (accesses[index]) begin
        transfers.push_back(transfer(1'b1, accesses[index].address, accesses[index].written));
        transfers.push_back(transfer(1'b0, accesses[index].address));
      end
      bus_run(transfers);
      foreach (accesses[index]) begin
        checks++;
        if (transfers[2 * index + 1].data != accesses[index].expected)
          fail($sformatf("register %h written %h reads %h, expected %h", accesses[index].address,
                         accesses[index].written, transfers[2 * index + 1].data, accesses[index].expected));
      end

      // ERROR responses, each followed at once by a good read
      reg_write(THRESH, 32'h0305);
      bad.push_back(transfer(1'b1, 12'h028, 32'h1));
      bad.push_back(transfer(1'b0, 12'h028));
      bad.push_back(transfer(1'b0, 12'hffc));
      bad.push_back(transfer(1'b1, 12'h800, 32'h7));
      bad.push_back(transfer(1'b0, 12'h001));
      bad.push_back(transfer(1'b1, 12'h006, 32'hffff));
      bad.push_back(transfer(1'b0, 12'h00e));
      bad.push_back(transfer(1'b1, ROW_LEN, 32'h300, 3'd0));
      bad.push_back(transfer(1'b1, THRESH, 32'h1111, 3'd1));
      bad.push_back(transfer(1'b0, CTRL, 0, 3'd0));
      bad.push_back(transfer(1'b1, CTRL, 32'h7, 3'd0));
      bad.push_back(transfer(1'b1, ROWS, 32'h9, 3'd3));
      bad.push_back(transfer(1'b0, OCC_LEFT, 0, 3'd1));
      transfers.delete();
      foreach (bad[index]) begin
        transfers.push_back(bad[index]);
        transfers.push_back(transfer(1'b0, THRESH));
      end
      @(negedge hclk);
      bus_start(transfers);
      foreach (bad[index]) begin
        checks++;
        if (!transfers[2 * index].error || !transfers[2 * index].error_first || transfers[2 * index].waits != 1)
          fail($sformatf("%s: error %0d (first cycle %0d) after %0d wait states, expected the two-cycle ERROR",
                         describe(bad[index]), transfers[2 * index].error, transfers[2 * index].error_first,
                         transfers[2 * index].waits));
        if (!bad[index].write && transfers[2 * index].data != 0)
          fail($sformatf("%s: hrdata %h with the ERROR response", describe(bad[index]), transfers[2 * index].data));
        if (transfers[2 * index + 1].error || transfers[2 * index + 1].waits != 0 || transfers[2 * index + 1].data != 32'h0305)
          fail($sformatf("read of THRESH right after the %s: %h, error %0d", describe(bad[index]),
                         transfers[2 * index + 1].data, transfers[2 * index + 1].error));
      end
      reg_expect(CTRL, 0, "CTRL after refused accesses");
      reg_expect(ROW_LEN, 256, "ROW_LEN after refused accesses");
      reg_expect(ROWS, 2160, "ROWS after refused accesses");

      // IDLE and BUSY, and a write to another slave with its wait state
      transfers.delete();
      transfers.push_back(transfer(1'b1, THRESH, 32'h1111, 3'd2, IDLE));
      transfers.push_back(transfer(1'b1, THRESH, 32'h2222, 3'd2, BUSY));
      transfers.push_back(transfer(1'b1, THRESH, 32'hffff_ffff, 3'd2, NONSEQ, 1'b0));
      transfers.push_back(transfer(1'b1, THRESH, 32'h3c5a));
      transfers.push_back(transfer(1'b0, THRESH));
      transfers.push_back(transfer(1'b0, THRESH, 0, 3'd2, NONSEQ, 1'b0));
      transfers.push_back(transfer(1'b0, THRESH));
      bus_run(transfers);
      checks++;
      if (transfers[2].waits != 1)
        fail("the other slave's wait state did not happen");
      if (transfers[4].data != 32'h3c5a || transfers[6].data != 32'h3c5a)
        fail($sformatf("THRESH reads %h and %h after IDLE, BUSY and another slave's transfers, expected 3c5a",
                       transfers[4].data, transfers[6].data));

      // Counts and irq with IRQ_EN 0 then 1, and write 1 to clear
      planes = vectors("planes");
      row_end = vectors("early_row_end");
      no_rows = vectors("early_no_rows");
      flat = vectors("flat");
      set_stream(10, 4, 8, 10);
      configure(planes, 1'b1, 1'b0);
      frame[1] = add_frame(planes);
      send_frame(frame[1]);
      wait_done(frame[1]);
      poll_register(IRQ_STATUS, FRAME, FRAME, 100, "IRQ_STATUS.FRAME after a frame");
      hclk_wait(2);
      checks++;
      if (irq !== 1'b0)
        fail("irq is 1 with IRQ_EN 0");
      reg_write(CTRL, ENABLE | IRQ_EN);
      hclk_wait(2);
      if (irq !== 1'b1)
        fail("irq is 0 with IRQ_STATUS.FRAME and IRQ_EN 1");
      reg_write(IRQ_STATUS, 0);
      reg_expect(IRQ_STATUS, FRAME, "IRQ_STATUS after writing 0");
      check_counts(frame[1]);

      // ERROR from an early frame, kept by writes to the other bits
      frame[2] = add_frame(row_end);
      send_frame(frame[2]);
      frame[3] = add_frame(planes);
      send_frame(frame[3]);
      wait_done(frame[2]);
      poll_register(IRQ_STATUS, FRAME, FRAME, 100, "IRQ_STATUS.FRAME after an early frame");
      reg_expect(STATUS, CORE_CFG | ERROR, "STATUS after an early frame");
      reg_write(STATUS, CORE_CFG | OVERRUN);
      reg_expect(STATUS, CORE_CFG | ERROR, "STATUS after writing its other bits");
      check_counts(frame[2], 1'b1);

      // OVERRUN from a frame with no rows that ends while the counts before it cross
      frame[4] = add_frame(no_rows);
      send_frame(frame[4]);
      frame[5] = add_frame(flat);
      send_frame(frame[5]);
      check_counts(frame[3]);
      wait_taken(frame[5], 1000);
      expect_no_counts("a frame that ended while counts were crossing");
      check_counts(frame[5], 1'b0, 1'b1);
    endtask

    // Commits remembered while a transfer is outstanding, with core_clk slower than
    // hclk. Each pair of commits is spaced differently, so that the second transfer
    // meets the core clock at another phase, and the frame after it must use the
    // later configuration.
    task run_slow_commit();
      frame_vectors family[3];
      frame_vectors first;
      frame_vectors second;
      frame_expect frame;
      ahb_transfer_t writes[$];

      family[0] = vectors("planes");
      family[1] = vectors("threshold_zero");
      family[2] = vectors("threshold_max");
      set_stream(10, 4, 8, 10);

      // One commit alone
      configure(family[0]);
      frame = add_frame(family[0]);
      send_frame(frame);
      check_counts(frame);

      // Pairs of commits
      for (int round = 0; round < 4; round++) begin
        first = family[round % 3];
        second = family[(round + 1) % 3];
        writes.delete();
        config_writes(writes, first);
        repeat (3 * round)
          writes.push_back(transfer(1'b0, CTRL, 0, 3'd2, IDLE));
        writes.push_back(transfer(1'b1, THRESH, thresholds(second)));
        writes.push_back(transfer(1'b1, CTRL, ENABLE | IRQ_EN | COMMIT));
        commit_run(writes, 2);
        frame = add_frame(second);
        send_frame(frame);
        check_counts(frame);
      end
    endtask

    // Short run for the four-state simulation: bus accesses of every kind and one
    // small frame with gaps and stalls
    task run_xcheck();
      frame_vectors row;
      frame_expect frame;
      ahb_transfer_t transfers[$];

      for (int index = 0; index < 10; index++)
        transfers.push_back(transfer(1'b0, CTRL + 12'(4 * index)));
      transfers.push_back(transfer(1'b0, 12'h028));
      transfers.push_back(transfer(1'b1, 12'h002, 32'h1));
      transfers.push_back(transfer(1'b0, THRESH, 0, 3'd2, BUSY));
      transfers.push_back(transfer(1'b0, THRESH, 0, 3'd2, NONSEQ, 1'b0));
      @(negedge hclk);
      bus_start(transfers);
      checks++;
      if (transfers[0].data != 0 || transfers[3].data != 32'h0202 || !transfers[10].error || !transfers[11].error)
        fail($sformatf("CTRL %h THRESH %h, errors %0d %0d after reset", transfers[0].data, transfers[3].data,
                       transfers[10].error, transfers[11].error));

      row = vectors("single_row");
      set_stream(20, 4, 20, 6);
      configure(row);
      frame = add_frame(row);
      send_frame(frame);
      check_counts(frame);
    endtask
  endclass

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  realtime watchdog_ns = 80000.0;
  bench_runs runs = new;

  // Clocks, with hclk at 2.5 times period_ns (1.6835 ns at 0.6734 ns) and its own
  // phase. +slow_core=F stretches core_clk alone by F.
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("slow_core=%f", slow_core));
    void'($value$plusargs("vectors=%s", vector_folder));
    random = new(seed);
    hclk_period = core_period * 2.5;
    core_period = core_period * slow_core;
    fork
      forever #(core_period / 2.0) core_clk = !core_clk;
      begin
        #(hclk_period * 0.172);
        forever #(hclk_period / 2.0) hclk = !hclk;
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "rows": watchdog_ns = 100000.0;
      "xcheck": watchdog_ns = 20000.0;
      default: watchdog_ns = 80000.0;
    endcase
    watchdog_ns = watchdog_ns * slow_core;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Both resets at once at the start, released apart
    repeat (12) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    #(core_period * 0.27);
    core_rst_n = 1'b1;
    discard_watch = 1'b1;
    discard_seen = 1'b0;
    repeat (10) @(negedge core_clk);
    $display("%s: run %s, seed %0d, core_clk period %0.4f ns, hclk period %0.4f ns", now(), test_name, seed,
             core_period, hclk_period);

    case (test_name)
      "workload": runs.run_workload();
      "gaps": runs.run_gaps();
      "rows": runs.run_rows();
      "config": runs.run_config();
      "sync": runs.run_sync();
      "core_reset": runs.run_core_reset();
      "fabric_reset": runs.run_fabric_reset();
      "regs": runs.run_regs();
      "slow_commit": runs.run_slow_commit();
      "xcheck": runs.run_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    runs.wait_source_empty();
    runs.wait_scoreboard_empty();
    repeat (20) @(negedge core_clk);
    if (scoreboard.size() != 0 || source_queue.size() != 0)
      fail("frames left over at the end of the run");
    checks++;
    $display("%s: %0d checks, %0d pairs taken, %0d results, %0d core cycles", now(), checks, pairs_taken,
             results_taken, cycle);
    if (longest_latency > 0)
      $display("longest latency seen while a frame was taken: %0d pairs at W = %0d, limit %0d", longest_latency,
               longest_latency_width, latency_limit(longest_latency_width));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
