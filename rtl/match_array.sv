// Census match for one reference view over DISP_RANGE (D) disparities, as a
// chain of segments of sixteen candidates. The other view's census shifts
// through a candidate register that runs the length of the array, and the
// reference word is registered once per segment, so segment i sees it i
// positions late and taps the register i stages further on. The winner
// travels along the chain and leaves the last segment.
//
// LR (RIGHT_REF = 0) runs west to east, with the left census as reference
// and the right census in a register of D + D/16 - 1 stages. RL
// (RIGHT_REF = 1) takes LR's tap as its reference at the east end and runs
// east to west, with the left census in a register of D stages, and its
// winner returns east over two register stages.
//
// A pixel that enters the stream at position p is the centre shown on disp,
// x, y and valid at position p + 2W + D/16 + 12 in LR and
// p + 2W + D + D/16 + 13 in RL (W the row length). Of this, 2W + 4 is the
// line buffer and census and the rest is Depth below. x and y are counted
// back from cen_x and cen_y, which is exact for every frame pixel because
// the counters run on unbroken from a frame's first position to the end of
// its flush.

module match_array #(
  parameter int DISP_RANGE = 128,
  parameter bit RIGHT_REF  = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [DISP_RANGE/16-1:0] adv,
  input  logic                    scan_en,
  input  logic [12:0]             row_len,
  input  logic [12:0]             cen_x,
  input  logic [12:0]             cen_y,
  input  logic [23:0]             ref_census,
  input  logic                    ref_valid,
  input  logic                    ref_odd,
  input  logic [23:0]             cand_census,
  input  logic                    cand_valid,
  output logic [23:0]             tap_census,
  output logic                    tap_valid,
  output logic                    tap_odd,
  output logic [7:0]              disp,
  output logic [12:0]             x,
  output logic [12:0]             y,
  output logic                    valid
);

  localparam int Segments = DISP_RANGE / 16;
  localparam int Last     = Segments - 1;

  // Pipeline depth in positions
  // A segment's chain register shows a centre 8 positions after its
  // reference register did. LR adds its input register and one position per
  // later segment. RL adds the D positions to its first reference register,
  // one per later segment and the two return stages.
  localparam int SegmentDepth = 8;
  localparam int Depth        = RIGHT_REF ? DISP_RANGE + Last + SegmentDepth + 2 : 1 + Last + SegmentDepth;
  localparam int ValidDelay   = RIGHT_REF ? Last + SegmentDepth + 2 : SegmentDepth;

  // Segment chain
  logic [25:0] ref_word [Segments + 1];
  logic [25:0] cand_enter [Segments];
  logic [25:0] cand_leave [Segments];
  logic [25:0] cand_tap [Segments];
  logic [6:0]  chain_key [Segments + 1];
  logic [7:0]  chain_disp [Segments + 1];

  assign ref_word[0]   = {ref_odd, ref_valid, ref_census};
  assign chain_key[0]  = 7'd127;
  assign chain_disp[0] = 8'd0;

  for (genvar i = 0; i < Segments; i++) begin : g_seg
    localparam int Stages   = RIGHT_REF ? (i == Last ? Segments + 15 : 15) : (i == Last ? 16 : 17);
    localparam int TapStage = RIGHT_REF ? 13 : 15 - Segments;

    if (RIGHT_REF && i == Last) begin : g_first
      assign cand_enter[i] = {cen_y[0], cand_valid, cand_census};
    end else if (RIGHT_REF) begin : g_next
      assign cand_enter[i] = cand_leave[i + 1];
    end else if (i == 0) begin : g_first
      assign cand_enter[i] = {cen_y[0], cand_valid, cand_census};
    end else begin : g_next
      assign cand_enter[i] = cand_leave[i - 1];
    end

    match_segment #(
      .RIGHT_REF (RIGHT_REF),
      .INDEX     (i),
      .STAGES    (Stages),
      .TAP_STAGE (TapStage)
    ) u_seg (
      .clk            (clk),
      .adv            (adv[i]),
      .scan_en        (scan_en),
      .ref_in         (ref_word[i]),
      .ref_out        (ref_word[i + 1]),
      .cand_in        (cand_enter[i]),
      .cand_out       (cand_leave[i]),
      .cand_tap       (cand_tap[i]),
      .chain_key_in   (chain_key[i]),
      .chain_disp_in  (chain_disp[i]),
      .chain_key_out  (chain_key[i + 1]),
      .chain_disp_out (chain_disp[i + 1])
    );
  end

  // Output group, at the east end
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (RIGHT_REF ? adv[0] : adv[Last]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // Winner
  if (RIGHT_REF) begin : g_return
    logic       return_clk;
    logic [7:0] return_disp;

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (adv[Segments / 2]),
      .test_enable (scan_en),
      .gclk        (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_disp <= chain_disp[Segments];
    end

    always_ff @(posedge out_clk) begin
      disp <= return_disp;
    end
  end else begin : g_direct
    assign disp = chain_disp[Segments];
  end

  // Stage D - 2 of the candidate register
  // LR's goes to RL's first reference register, which then holds the same
  // word as LR's stage D - 1. RL's own is not used.
  localparam int TapSegment = RIGHT_REF ? 0 : Last;

  assign tap_census = cand_tap[TapSegment][23:0];
  assign tap_valid  = cand_tap[TapSegment][24];
  assign tap_odd    = cand_tap[TapSegment][25];

  // Centre valid
  // RL takes it from its first segment, which is at the east end like the outputs.
  logic [ValidDelay-1:0] valid_line;
  logic                  valid_source;

  assign valid_source = RIGHT_REF ? ref_word[1][24] : ref_word[Segments][24];

  always_ff @(posedge out_clk) begin
    valid_line <= {valid_line[ValidDelay-2:0], valid_source};
  end

  // Centre coordinates
  localparam logic [13:0] Lag = 14'(Depth - 1);

  logic [13:0] back_x;
  logic [12:0] wrap_x;

  assign back_x = {1'b0, cen_x} - Lag;
  assign wrap_x = cen_x + row_len - Lag[12:0];

  always_ff @(posedge out_clk) begin
    if (back_x[13]) begin
      x <= wrap_x;
      y <= cen_y - 13'd1;
    end else begin
      x <= back_x[12:0];
      y <= cen_y;
    end
  end

  // Settling after reset
  // The data registers have no reset and can hold valid words of a frame cut
  // by a core reset. We hold valid low for 255 positions after the reset,
  // which is more than the deepest register path (about D + D/16 + 15) and
  // less than the 2W positions before the next frame's first census centre.
  logic [7:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 8'd0;
    end else if (adv[0] && !settled) begin
      settle_count <= settle_count + 8'd1;
    end
  end

  assign valid = valid_line[ValidDelay-1] && settled;

endmodule
