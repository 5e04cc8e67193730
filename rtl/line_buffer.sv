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
  // be before phases 14 and 15 when adv stalls, so those two pixels of the
  // current word are copied aside at phase 13.
  localparam logic [3:0] ReadPhase  = 4'd13;
  localparam logic [3:0] WritePhase = 4'd15;

  logic [3:0] phase;
  logic       last_word;
  logic       row_end;

  assign phase     = s_x[3:0];
  assign last_word = {s_x[12:4], 4'd0} + 13'd16 == row_len;
  assign row_end   = last_word && phase == WritePhase;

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
      mem_addr <= last_word ? 8'd0 : s_x[11:4] + 8'd1;
    end else if (adv && phase == WritePhase) begin
      mem_addr <= s_x[11:4];
    end
  end

  // Data path registers
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Write word
  logic [127:0] pack;

  always_ff @(posedge gclk) begin
    pack <= {s_pixel, pack[127:8]};
  end

  // Memories and capture registers
  logic [127:0] read_data [4];
  logic [127:0] captured [4];
  logic [15:0]  tail [4];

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
        tail[m] <= captured[m][127:112];
      end
    end
  end

  // Pixel of each memory at this position
  logic [7:0] mem_pixel [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (phase == 4'd14) begin
        mem_pixel[m] = tail[m][7:0];
      end else if (phase == 4'd15) begin
        mem_pixel[m] = tail[m][15:8];
      end else begin
        mem_pixel[m] = captured[m][8 * phase +: 8];
      end
    end
  end

  // Column, row y - r in bits 8r + 7 .. 8r
  logic [39:0] next_pixel;
  logic [4:0]  next_in_frame;

  always_comb begin
    next_pixel[7:0]  = s_in_frame ? s_pixel : 8'd0;
    next_in_frame[0] = s_in_frame;
    for (int r = 1; r < 5; r++) begin
      next_in_frame[r]       = row_in_frame[write_mem - 2'(r)];
      next_pixel[8 * r +: 8] = next_in_frame[r] ? mem_pixel[write_mem - 2'(r)] : 8'd0;
    end
  end

  always_ff @(posedge gclk) begin
    col_pixel    <= next_pixel;
    col_in_frame <= next_in_frame;
    col_x        <= s_x;
    col_y        <= s_y;
  end

endmodule
