// 3x3 median of one view's disparity and class, with edge replication.
// The two rows above the input come back from SRAM, so every position brings
// a column of three values, which we sort after replacing rows outside the
// frame. The median of nine is the median of the largest low, the middle
// middle and the smallest high of three sorted columns. The centre is one row
// and one column behind the input.

module median3x3 (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [12:0] row_len,

  input  logic [7:0]  in_disp,
  input  logic [1:0]  in_class,
  input  logic [12:0] in_x,
  input  logic        in_valid,

  output logic [7:0]  out_disp,
  output logic [1:0]  out_class,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_last
);

  typedef struct packed {
    logic [7:0] disp;
    logic [1:0] class_code;
  } value_t;

  typedef struct packed {
    value_t low;
    value_t middle;
    value_t high;
  } column_t;

  // Three values and their order, a <= b, b <= c and a <= c for each field
  typedef struct packed {
    value_t a;
    value_t b;
    value_t c;
  } triple_t;

  typedef struct packed {
    logic [2:0] disp;
    logic [2:0] class_code;
  } order_t;

  logic row_clk;
  logic window_clk;

  clock_gate u_cg_rows (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  clock_gate u_cg_window (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  // Row memories
  // Row 0 holds the row above the input and row 1 the one above that. Both
  // are read three positions before a word is needed, and the word read from
  // row 0 is written on into row 1 at the same address.
  logic [3:0]   phase;
  logic [7:0]   word;
  logic [7:0]   next_word;
  logic         read;
  logic         write;
  logic         read_q;

  logic [119:0] pack_disp;
  logic [29:0]  pack_class;
  logic [127:0] rdata_disp [2];
  logic [31:0]  rdata_class [2];
  logic [127:0] capture_disp [2];
  logic [31:0]  capture_class [2];
  logic [127:0] unpack_disp [2];
  logic [31:0]  unpack_class [2];

  assign phase = in_x[3:0];
  assign word  = in_x[11:4];
  assign read  = adv && phase == 4'd13;
  assign write = adv && phase == 4'd15;

  // The next word is taken one position early, from the same word, so that
  // the memory address comes from a register.
  always_ff @(posedge row_clk) begin
    next_word <= {1'b0, word} + 9'd1 == row_len[12:4] ? 8'd0 : word + 8'd1;
  end

  sram_256x128 u_disp_row_0 (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (write ? word : next_word),
    .wdata ({in_disp, pack_disp}),
    .rdata (rdata_disp[0])
  );

  sram_256x128 u_disp_row_1 (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (next_word),
    .wdata (capture_disp[0]),
    .rdata (rdata_disp[1])
  );

  sram_256x32 u_class_row_0 (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (write ? word : next_word),
    .wdata ({in_class, pack_class}),
    .rdata (rdata_class[0])
  );

  sram_256x32 u_class_row_1 (
    .clk   (clk),
    .ce    (read || write),
    .we    (write),
    .addr  (next_word),
    .wdata (capture_class[0]),
    .rdata (rdata_class[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      capture_disp  <= rdata_disp;
      capture_class <= rdata_class;
    end
  end

  always_ff @(posedge row_clk) begin
    pack_disp  <= {in_disp, pack_disp[119:8]};
    pack_class <= {in_class, pack_class[29:2]};
    for (int r = 0; r < 2; r++) begin
      if (phase == 4'd15) begin
        unpack_disp[r]  <= capture_disp[r];
        unpack_class[r] <= capture_class[r];
      end else begin
        unpack_disp[r]  <= {8'd0, unpack_disp[r][127:8]};
        unpack_class[r] <= {2'd0, unpack_class[r][31:2]};
      end
    end
  end

  // Row flags
  // Frame membership changes only at row ends. mid_row_valid belongs to the
  // centre row and top_row_valid to the row above it.
  logic last_col;
  logic mid_row_valid;
  logic top_row_valid;

  assign last_col = in_x == row_len - 13'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_row_valid <= 1'b0;
      top_row_valid <= 1'b0;
    end else if (adv && last_col) begin
      mid_row_valid <= in_valid;
      top_row_valid <= mid_row_valid;
    end
  end

  // Entering column, rows outside the frame replaced
  value_t top;
  value_t middle;
  value_t bottom;

  assign middle = '{disp: unpack_disp[0][7:0], class_code: unpack_class[0][1:0]};
  assign top    = top_row_valid ? '{disp: unpack_disp[1][7:0], class_code: unpack_class[1][1:0]} : middle;
  assign bottom = in_valid ? '{disp: in_disp, class_code: in_class} : middle;

  // Column sort
  // Every stage either compares or selects, so no stage holds two compares in a row.
  triple_t entering;
  triple_t sort_values;
  order_t  sort_order;
  logic    sort_first;
  logic    sort_last;
  logic    sort_sof;
  logic    sort_eol;
  logic    sort_end;

  assign entering = '{a: top, b: middle, c: bottom};

  always_ff @(posedge window_clk) begin
    sort_values <= entering;
    sort_order  <= order(entering);
    sort_first  <= in_x == 13'd0;
    sort_last   <= last_col;
    sort_sof    <= in_x == 13'd0 && !top_row_valid;
    sort_eol    <= last_col;
    sort_end    <= last_col && !in_valid;
  end

  // Window of sorted columns, column 1 being the centre
  column_t col [3];
  logic    newest_first;
  logic    newest_last;
  logic    newest_sof;
  logic    newest_eol;
  logic    newest_end;
  logic    centre_first;
  logic    centre_last;
  logic    centre_sof;
  logic    centre_eol;
  logic    centre_end;

  always_ff @(posedge window_clk) begin
    col[2] <= '{
      low:    lowest(sort_values, sort_order),
      middle: median(sort_values, sort_order),
      high:   highest(sort_values, sort_order)
    };
    col[1] <= col[2];
    col[0] <= col[1];
    newest_first <= sort_first;
    newest_last  <= sort_last;
    newest_sof   <= sort_sof;
    newest_eol   <= sort_eol;
    newest_end   <= sort_end;
    centre_first <= newest_first;
    centre_last  <= newest_last;
    centre_sof   <= newest_sof;
    centre_eol   <= newest_eol;
    centre_end   <= newest_end;
  end

  // Columns outside the frame replaced by the centre
  column_t left;
  column_t right;
  triple_t lows;
  triple_t middles;
  triple_t highs;

  assign left    = centre_first ? col[1] : col[0];
  assign right   = centre_last ? col[1] : col[2];
  assign lows    = '{a: left.low, b: col[1].low, c: right.low};
  assign middles = '{a: left.middle, b: col[1].middle, c: right.middle};
  assign highs   = '{a: left.high, b: col[1].high, c: right.high};

  // Median of nine
  triple_t part_lows;
  triple_t part_middles;
  triple_t part_highs;
  order_t  part_lows_order;
  order_t  part_middles_order;
  order_t  part_highs_order;
  logic    part_sof;
  logic    part_eol;
  logic    part_end;

  always_ff @(posedge window_clk) begin
    part_lows          <= lows;
    part_middles       <= middles;
    part_highs         <= highs;
    part_lows_order    <= order(lows);
    part_middles_order <= order(middles);
    part_highs_order   <= order(highs);
    part_sof           <= centre_sof;
    part_eol           <= centre_eol;
    part_end           <= centre_end;
  end

  triple_t three;
  logic    three_sof;
  logic    three_eol;
  logic    three_end;

  always_ff @(posedge window_clk) begin
    three <= '{
      a: highest(part_lows, part_lows_order),
      b: median(part_middles, part_middles_order),
      c: lowest(part_highs, part_highs_order)
    };
    three_sof <= part_sof;
    three_eol <= part_eol;
    three_end <= part_end;
  end

  triple_t final_values;
  order_t  final_order;
  logic    final_sof;
  logic    final_eol;
  logic    final_end;

  always_ff @(posedge window_clk) begin
    final_values <= three;
    final_order  <= order(three);
    final_sof    <= three_sof;
    final_eol    <= three_eol;
    final_end    <= three_end;
  end

  value_t result;

  assign result = median(final_values, final_order);

  always_ff @(posedge window_clk) begin
    out_disp  <= result.disp;
    out_class <= result.class_code;
    out_sof   <= final_sof;
    out_eol   <= final_eol;
    out_last  <= final_end;
  end

  // Valid flags, reset so that nothing stale leaves after a core reset
  logic [5:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else if (adv) begin
      valid_pipe <= {valid_pipe[4:0], mid_row_valid};
      out_valid  <= valid_pipe[5];
    end
  end

  // Order and selection of three values
  // Disparity and class are ordered separately. The struct only carries them together.
  function automatic logic [2:0] order_of(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return {a <= b, b <= c, a <= c};
  endfunction

  function automatic order_t order(input triple_t t);
    order_t o;
    o.disp       = order_of(t.a.disp, t.b.disp, t.c.disp);
    o.class_code = order_of({6'd0, t.a.class_code}, {6'd0, t.b.class_code}, {6'd0, t.c.class_code});
    return o;
  endfunction

  function automatic logic [7:0] pick_low(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [2:0] o);
    logic ab, bc, ac;
    {ab, bc, ac} = o;
    return (ab && ac) ? a : bc ? b : c;
  endfunction

  function automatic logic [7:0] pick_high(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [2:0] o);
    logic ab, bc, ac;
    {ab, bc, ac} = o;
    return (bc && ac) ? c : ab ? b : a;
  endfunction

  function automatic logic [7:0] pick_median(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c, input logic [2:0] o);
    logic ab, bc, ac;
    {ab, bc, ac} = o;
    if (ab) begin
      return bc ? b : ac ? c : a;
    end
    return ac ? a : bc ? c : b;
  endfunction

  function automatic value_t lowest(input triple_t t, input order_t o);
    value_t v;
    v.disp       = pick_low(t.a.disp, t.b.disp, t.c.disp, o.disp);
    v.class_code = 2'(pick_low({6'd0, t.a.class_code}, {6'd0, t.b.class_code}, {6'd0, t.c.class_code}, o.class_code));
    return v;
  endfunction

  function automatic value_t highest(input triple_t t, input order_t o);
    value_t v;
    v.disp       = pick_high(t.a.disp, t.b.disp, t.c.disp, o.disp);
    v.class_code = 2'(pick_high({6'd0, t.a.class_code}, {6'd0, t.b.class_code}, {6'd0, t.c.class_code}, o.class_code));
    return v;
  endfunction

  function automatic value_t median(input triple_t t, input order_t o);
    value_t v;
    v.disp       = pick_median(t.a.disp, t.b.disp, t.c.disp, o.disp);
    v.class_code = 2'(pick_median({6'd0, t.a.class_code}, {6'd0, t.b.class_code}, {6'd0, t.c.class_code}, o.class_code));
    return v;
  endfunction

endmodule
