// The four rows of one view above the entering pixel, for the 5x5 census.
// The memories take the rows in turn, 16 pixels a word, and the row being
// written replaces the oldest one word by word, each word after its last
// read. All four memories are read together once a word, ahead of use, and
// every position leaves a column of five pixels: the entering pixel and the
// four above it, with pixels of rows outside the frame set to 0.

module line_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [7:0]  s_pixel,
  input  logic [12:0] s_x,
  input  logic [12:0] s_y,
  input  logic        s_in_frame,
  input  logic [12:0] row_len,
  output logic [39:0] col_pixel,
  output logic [4:0]  col_in_frame,
  output logic [12:0] col_x,
  output logic [12:0] col_y
);

  // The next word is requested at phase 13 and replaces the captured one
  // two cycles later. That is never after phase 0 of the next word, but can
  // be before phases 14 and 15 when adv stalls, so at phase 13 pixel 14 of
  // the current word is staged and pixel 15 copied aside.
  localparam logic [3:0] ReadPhase  = 4'd13;
  localparam logic [3:0] WritePhase = 4'd15;

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  logic [3:0] phase;

  assign phase = s_x[3:0];

  // Word decisions
  // A frame always starts at x = 0, so phases 1 to 15 follow the earlier
  // phases of their own word. The last-word flag and the next read address
  // are worked out from those earlier positions in two register stages,
  // increment and then compare, so no compare of the position lies between
  // the stream bus and the memory requests.
  logic [12:0] row_len_q;
  logic [8:0]  following_word;
  logic        last_word;
  logic [7:0]  next_word;
  logic        following_is_end;

  // The row length comes from across the die, so the compare takes a local
  // copy. It changes only at a frame start, long before the first phase 13.
  always_ff @(posedge clk) begin
    row_len_q <= row_len;
  end

  assign following_is_end = {following_word, 4'd0} == row_len_q;

  always_ff @(posedge gclk) begin
    following_word <= col_x[12:4] + 9'd1;
    last_word      <= following_is_end;
    next_word      <= following_is_end ? 8'd0 : following_word[7:0];
  end

  logic row_end;

  assign row_end = last_word && phase == WritePhase;

  // Row rotation
  // row_in_frame[m] belongs to the row that memory m is read for, so it
  // changes only once that row has been replaced completely. A frame start
  // in mid-row, at the end of a flush, leaves the oldest row's flag in place
  // for the new frame's first row. Only centres in the two rows above the
  // frame see it, and those are never valid.
  logic [1:0] write_mem;
  logic [3:0] row_in_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_mem    <= 2'd0;
      row_in_frame <= 4'd0;
    end else if (adv && row_end) begin
      write_mem               <= write_mem + 2'd1;
      row_in_frame[write_mem] <= s_in_frame;
    end
  end

  // Memory requests
  logic [3:0] mem_ce;
  logic       mem_we;
  logic [7:0] mem_addr;
  logic       reading;
  logic       capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce  <= 4'd0;
      mem_we  <= 1'b0;
      reading <= 1'b0;
      capture <= 1'b0;
    end else begin
      reading <= adv && phase == ReadPhase;
      capture <= reading;
      mem_we  <= adv && phase == WritePhase;
      for (int m = 0; m < 4; m++) begin
        mem_ce[m] <= adv && (phase == ReadPhase || (phase == WritePhase && write_mem == 2'(m)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && phase == ReadPhase) begin
      mem_addr <= next_word;
    end else if (adv && phase == WritePhase) begin
      mem_addr <= s_x[11:4];
    end
  end

  // Write word
  logic [127:0] pack;

  always_ff @(posedge gclk) begin
    pack <= {s_pixel, pack[127:8]};
  end

  // Memories and capture registers
  logic [127:0] read_data [4];
  logic [127:0] captured [4];
  logic [7:0]   tail [4];

  sram_256x128 u_line_0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (pack),
    .rdata (read_data[0])
  );

  sram_256x128 u_line_1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (pack),
    .rdata (read_data[1])
  );

  sram_256x128 u_line_2 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (pack),
    .rdata (read_data[2])
  );

  sram_256x128 u_line_3 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (pack),
    .rdata (read_data[3])
  );

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int m = 0; m < 4; m++) begin
        captured[m] <= read_data[m];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (phase == ReadPhase) begin
      for (int m = 0; m < 4; m++) begin
        tail[m] <= captured[m][127:120];
      end
    end
  end

  // Pixel of each memory at this position
  // Each memory's pixel is registered one position ahead (staged_pixel),
  // chosen by a one-hot copy of the phase that is also loaded one position
  // ahead, so the wide multiplexer starts and ends at registers. Phase 0 can
  // follow a position of the previous frame, where both guesses are wrong,
  // so it takes byte 0 of the captured word directly and stages byte 1. The
  // captured word cannot change between phases 0 and 1, because a frame's
  // first position comes at least four cycles after the previous frame's
  // last one, and a capture follows its read by two.
  logic [15:0] byte_select;
  logic [7:0]  next_byte [4];
  logic [7:0]  staged_pixel [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      next_byte[m] = 8'd0;
      for (int k = 1; k < 14; k++) begin
        next_byte[m] |= byte_select[k] ? captured[m][8 * (k + 1) +: 8] : 8'd0;
      end
      next_byte[m] |= byte_select[14] ? tail[m] : 8'd0;
    end
  end

  always_ff @(posedge gclk) begin
    byte_select <= 16'd1 << (phase + 4'd1);
    for (int m = 0; m < 4; m++) begin
      staged_pixel[m] <= phase == 4'd0 ? captured[m][15:8] : next_byte[m];
    end
  end

  // Column, row y - r in bits 8r + 7 .. 8r
  logic [39:0] next_pixel;
  logic [4:0]  next_in_frame;
  logic [7:0]  row_start [1:4];
  logic [7:0]  row_rest [1:4];

  always_comb begin
    next_pixel[7:0]  = s_in_frame ? s_pixel : 8'd0;
    next_in_frame[0] = s_in_frame;
    for (int r = 1; r < 5; r++) begin
      next_in_frame[r] = row_in_frame[write_mem - 2'(r)];
      row_start[r]     = next_in_frame[r] ? captured[write_mem - 2'(r)][7:0] : 8'd0;
      row_rest[r]      = next_in_frame[r] ? staged_pixel[write_mem - 2'(r)] : 8'd0;
      next_pixel[8 * r +: 8] = phase == 4'd0 ? row_start[r] : row_rest[r];
    end
  end

  always_ff @(posedge gclk) begin
    col_pixel    <= next_pixel;
    col_in_frame <= next_in_frame;
    col_x        <= s_x;
    col_y        <= s_y;
  end

endmodule
