// Z-buffered warp of one view's disparities onto the other view's row.
// A window of DISP_RANGE entries shifts with every position, and disparity d
// lands at offset d, where it wins if the entry there is a hole or farther
// away. Entries leaving the window are final, so we pack them 16 to a word
// into the z-buffer row and unpack them at the common output position.
// RIGHT_REF = 0 warps LR disparities to x - d, RIGHT_REF = 1 warps RL
// disparities to x + d.

module warp_window #(
  parameter int DISP_RANGE = 128,
  parameter bit RIGHT_REF = 1'b0,
  parameter int READ_LAG = 160
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [8:0]  row_words,

  input  logic [7:0]  in_disp,
  input  logic [11:0] in_x,
  input  logic        in_valid,

  output logic [7:0]  warped
);

  localparam int SEGMENTS = DISP_RANGE / 16;
  localparam logic [7:0] HOLE = 8'hff;

  // Offsets from the input register, in positions, of the entry leaving the
  // window and of the common output position
  localparam int RETIRE = RIGHT_REF ? 1 : DISP_RANGE;
  localparam int WRITE_PHASE = (RETIRE + 15) % 16;
  localparam int WRITE_BACK = (RETIRE + 15 - WRITE_PHASE) / 16;
  // A word is read at phase 13 of the word before it is needed, or at phase
  // 12 where 13 would meet a write in the same cycle.
  localparam int READ_PHASE = ((READ_LAG - RETIRE) % 16 == 2) ? 12 : 13;
  localparam int READ_IN_PHASE = (READ_PHASE + READ_LAG) % 16;
  localparam int READ_BACK = (READ_LAG + READ_PHASE - READ_IN_PHASE) / 16 - 1;
  localparam int LOAD_PHASE = (READ_LAG + 15) % 16;

  logic pipe_clk;

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Input register
  // The z-buffer addresses are worked out here, so that the memory inputs
  // come straight from registers.
  logic [7:0] disp;
  logic [3:0] phase;
  logic       valid;
  logic [7:0] write_addr;
  logic [7:0] read_addr;

  always_ff @(posedge pipe_clk) begin
    disp       <= in_disp;
    phase      <= in_x[3:0];
    write_addr <= word_back(in_x[11:4], 9'(WRITE_BACK), row_words);
    read_addr  <= word_back(in_x[11:4], 9'(READ_BACK), row_words);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (adv) begin
      valid <= in_valid;
    end
  end

  // Window
  // Each entry is a register of its own segment's gated clock, and window
  // only gathers their outputs, so no tool takes the window for a memory
  // with a write clock for each segment.
  logic [7:0] window [DISP_RANGE];

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_seg
    logic seg_clk;

    clock_gate u_cg (
      .clk         (clk),
      .enable      (adv),
      .test_enable (scan_en),
      .gclk        (seg_clk)
    );

    for (genvar j = 0; j < 16; j++) begin : g_entry
      localparam int OFFSET = 16 * s + j;
      localparam logic [7:0] OFFSET_VALUE = 8'(OFFSET);

      logic [7:0] entry;
      logic [7:0] shifted;
      logic       farther;
      logic       hit;

      if (RIGHT_REF && OFFSET == DISP_RANGE - 1) begin : g_new
        assign shifted = HOLE;
      end else if (RIGHT_REF) begin : g_next
        assign shifted = window[OFFSET + 1];
      end else if (OFFSET == 0) begin : g_new
        assign shifted = HOLE;
      end else begin : g_prev
        assign shifted = window[OFFSET - 1];
      end

      // Only disparity OFFSET lands here, so the depth compare is against a constant.
      if (OFFSET == 0) begin : g_zero
        assign farther = shifted == HOLE;
      end else begin : g_compare
        assign farther = shifted == HOLE || shifted < OFFSET_VALUE;
      end

      assign hit = valid && disp == OFFSET_VALUE && farther;

      always_ff @(posedge seg_clk) begin
        entry <= hit ? OFFSET_VALUE : shifted;
      end

      assign window[OFFSET] = entry;
    end
  end

  // Z-buffer row
  logic [7:0]   retired;
  logic [119:0] pack;
  logic [127:0] unpack;
  logic [127:0] capture;
  logic [127:0] rdata;
  logic         write;
  logic         read;
  logic         read_q;

  assign retired = RIGHT_REF ? window[0] : window[DISP_RANGE - 1];
  assign write      = adv && phase == 4'(WRITE_PHASE);
  assign read       = adv && phase == 4'(READ_IN_PHASE);

  sram_256x128 u_zbuf (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? write_addr : read_addr),
    .wdata ({retired, pack}),
    .rdata (rdata)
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
      capture <= rdata;
    end
  end

  always_ff @(posedge pipe_clk) begin
    pack <= {retired, pack[119:8]};
    if (phase == 4'(LOAD_PHASE)) begin
      unpack <= capture;
    end else begin
      unpack <= {8'd0, unpack[127:8]};
    end
  end

  assign warped = unpack[7:0];

  // Word index a fixed number of words back along the row
  function automatic logic [7:0] word_back(input logic [7:0] word, input logic [8:0] back, input logic [8:0] words);
    logic [8:0] diff;
    diff = {1'b0, word} - back;
    if (diff[8]) begin
      diff = diff + words;
    end
    return diff[7:0];
  endfunction

endmodule
