// Sixteen candidates of a match array, disparities 16 * INDEX to
// 16 * INDEX + 15. Each candidate compares the segment's reference word with
// its tap on the candidate register, keeps its last five costs and sums them
// around the centre, and a two-stage tree picks the cheapest candidate. The
// result is compared with the winner arriving from the previous segment and
// passed on.
//
// Census words are {row odd, valid, census}. A cost exists only where both
// words are valid and lie in the same row, which the row parity tells because
// the two are always less than a row apart.

module match_segment #(
  parameter bit RIGHT_REF = 1'b0,
  parameter int INDEX     = 0,
  parameter int STAGES    = 17,
  parameter int TAP_STAGE = 0
) (
  input  logic        clk,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [25:0] ref_in,
  output logic [25:0] ref_out,
  input  logic [25:0] cand_in,
  output logic [25:0] cand_out,
  output logic [25:0] cand_tap,
  input  logic [6:0]  chain_key_in,
  input  logic [7:0]  chain_disp_in,
  output logic [6:0]  chain_key_out,
  output logic [7:0]  chain_disp_out
);

  localparam logic [6:0] NoMatch = 7'd127;

  function automatic logic [3:0] ones(input logic [11:0] bits);
    ones = 4'd0;
    for (int i = 0; i < 12; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
  endfunction

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Reference register
  logic [25:0] reference;

  always_ff @(posedge gclk) begin
    reference <= ref_in;
  end

  assign ref_out = reference;

  // Candidate register slice
  logic [25:0] slice [STAGES];

  always_ff @(posedge gclk) begin
    slice[0] <= cand_in;
    for (int i = 1; i < STAGES; i++) begin
      slice[i] <= slice[i - 1];
    end
  end

  assign cand_out = slice[STAGES - 1];
  assign cand_tap = slice[TAP_STAGE];

  // Candidate taps
  // The right-reference array counts its segments from the east, where the
  // oldest words are, so its taps run backwards. Its candidate 15 takes the
  // word entering the slice, except in the westmost segment.
  logic [25:0] partner [16];

  for (genvar j = 0; j < 16; j++) begin : g_tap
    localparam int Tap = RIGHT_REF ? STAGES - 1 - j : j;

    if (Tap < 0) begin : g_entering
      assign partner[j] = cand_in;
    end else begin : g_stage
      assign partner[j] = slice[Tap];
    end
  end

  // XOR and partial counts
  logic [3:0]  count_low [16];
  logic [3:0]  count_high [16];
  logic [15:0] exists_count;
  logic        odd_count;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 16; j++) begin
      count_low[j]    <= ones(reference[11:0] ^ partner[j][11:0]);
      count_high[j]   <= ones(reference[23:12] ^ partner[j][23:12]);
      exists_count[j] <= reference[24] && partner[j][24] && reference[25] == partner[j][25];
    end
    odd_count <= reference[25];
  end

  // Cost history
  // term[4] is the newest cost and term[2] the centre of the aggregation.
  logic [4:0]  term [5][16];
  logic [15:0] term_exists [2:4];
  logic [4:1]  term_odd;
  logic [4:0]  next_odd;
  logic [3:0]  same_row;

  assign next_odd = {odd_count, term_odd[4:1]};

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 16; j++) begin
      term[4][j] <= exists_count[j] ? {1'b0, count_low[j]} + {1'b0, count_high[j]} : 5'd0;
      for (int t = 0; t < 4; t++) begin
        term[t][j] <= term[t + 1][j];
      end
    end
    term_exists[4] <= exists_count;
    term_exists[3] <= term_exists[4];
    term_exists[2] <= term_exists[3];
    term_odd       <= next_odd[4:1];
  end

  // Aggregation
  // Terms 0, 1, 3 and 4 count zero when they lie in another row than the
  // centre. The row compare is registered with the history, because its
  // result drives every candidate.
  logic [6:0] total [16];
  logic [6:0] key [16];

  always_ff @(posedge gclk) begin
    same_row[0] <= next_odd[0] == next_odd[2];
    same_row[1] <= next_odd[1] == next_odd[2];
    same_row[2] <= next_odd[3] == next_odd[2];
    same_row[3] <= next_odd[4] == next_odd[2];
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      total[j] = same_row[0] ? {2'd0, term[0][j]} : 7'd0;
      total[j] = total[j] + (same_row[1] ? {2'd0, term[1][j]} : 7'd0);
      total[j] = total[j] + {2'd0, term[2][j]};
      total[j] = total[j] + (same_row[2] ? {2'd0, term[3][j]} : 7'd0);
      total[j] = total[j] + (same_row[3] ? {2'd0, term[4][j]} : 7'd0);
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 16; j++) begin
      key[j] <= term_exists[2][j] ? total[j] : NoMatch;
    end
  end

  // Winner tree, sixteen to four
  // Each compare keeps the lower candidate on a tie, so ties go to the smaller disparity.
  logic [6:0] pair_key [8];
  logic [3:0] pair_index [8];
  logic [6:0] quad_key [4];
  logic [3:0] quad_index [4];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (key[2 * p + 1] < key[2 * p]) begin
        pair_key[p]   = key[2 * p + 1];
        pair_index[p] = 4'(2 * p + 1);
      end else begin
        pair_key[p]   = key[2 * p];
        pair_index[p] = 4'(2 * p);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int q = 0; q < 4; q++) begin
      if (pair_key[2 * q + 1] < pair_key[2 * q]) begin
        quad_key[q]   <= pair_key[2 * q + 1];
        quad_index[q] <= pair_index[2 * q + 1];
      end else begin
        quad_key[q]   <= pair_key[2 * q];
        quad_index[q] <= pair_index[2 * q];
      end
    end
  end

  // Winner tree, four to one
  logic [6:0] half_key [2];
  logic [3:0] half_index [2];
  logic [6:0] best_key;
  logic [3:0] best_index;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (quad_key[2 * h + 1] < quad_key[2 * h]) begin
        half_key[h]   = quad_key[2 * h + 1];
        half_index[h] = quad_index[2 * h + 1];
      end else begin
        half_key[h]   = quad_key[2 * h];
        half_index[h] = quad_index[2 * h];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (half_key[1] < half_key[0]) begin
      best_key   <= half_key[1];
      best_index <= half_index[1];
    end else begin
      best_key   <= half_key[0];
      best_index <= half_index[0];
    end
  end

  // Chain
  // The incoming winner has the smaller disparities and keeps a tie.
  always_ff @(posedge gclk) begin
    if (best_key < chain_key_in) begin
      chain_key_out  <= best_key;
      chain_disp_out <= {4'(INDEX), best_index};
    end else begin
      chain_key_out  <= chain_key_in;
      chain_disp_out <= chain_disp_in;
    end
  end

endmodule
