// Occluded and disoccluded counts of each view over a frame's results.
// The inputs are registered first, so the result taken in the cycle of
// frame_done, and a frame start in the same cycle, are counted in order.
// A frame that ends while the previous counts are still crossing is dropped,
// and the next load carries the overrun flag.

module frame_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic        result_take,
  input  logic [1:0]  class_left,
  input  logic [1:0]  class_right,
  input  logic        frame_done,
  input  logic        frame_early,
  output logic        stats_load,
  output logic [24:0] occ_left,
  output logic [24:0] disocc_left,
  output logic [24:0] occ_right,
  output logic [24:0] disocc_right,
  output logic        stats_early,
  output logic        stats_overrun,
  input  logic        stats_busy
);

  localparam logic [1:0] CLASS_OCCLUDED    = 2'd1;
  localparam logic [1:0] CLASS_DISOCCLUDED = 2'd2;

  // Input registers
  logic       start_q;
  logic       take_q;
  logic [1:0] class_left_q;
  logic [1:0] class_right_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      take_q  <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      start_q <= frame_start;
      take_q  <= result_take;
      done_q  <= frame_done;
    end
  end

  always_ff @(posedge clk) begin
    class_left_q  <= class_left;
    class_right_q <= class_right;
    stats_early   <= frame_early;
  end

  // Counters
  // The outputs include the result taken in the load cycle, and a frame start
  // in that cycle clears the counters behind them.
  logic [24:0] count_occ_left;
  logic [24:0] count_disocc_left;
  logic [24:0] count_occ_right;
  logic [24:0] count_disocc_right;

  assign occ_left     = count_occ_left + 25'(take_q & (class_left_q == CLASS_OCCLUDED));
  assign disocc_left  = count_disocc_left + 25'(take_q & (class_left_q == CLASS_DISOCCLUDED));
  assign occ_right    = count_occ_right + 25'(take_q & (class_right_q == CLASS_OCCLUDED));
  assign disocc_right = count_disocc_right + 25'(take_q & (class_right_q == CLASS_DISOCCLUDED));

  always_ff @(posedge clk) begin
    if (start_q) begin
      count_occ_left     <= 25'd0;
      count_disocc_left  <= 25'd0;
      count_occ_right    <= 25'd0;
      count_disocc_right <= 25'd0;
    end else begin
      count_occ_left     <= occ_left;
      count_disocc_left  <= disocc_left;
      count_occ_right    <= occ_right;
      count_disocc_right <= disocc_right;
    end
  end

  // Load or overrun
  assign stats_load = done_q & ~stats_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      stats_overrun <= 1'b0;
    end else if (stats_load) begin
      stats_overrun <= 1'b0;
    end else if (done_q) begin
      stats_overrun <= 1'b1;
    end
  end

endmodule
