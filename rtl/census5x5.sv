// 5x5 census of one view. The window holds the last five columns from the
// line buffer, and its centre is two columns and two rows behind the
// entering pixel. A census bit is 1 when its neighbour lies in the frame and
// is darker than the centre. Columns are checked against the centre's x and
// the row length, rows by the in-frame flags of the centre column.

module census5x5 (
  input  logic        clk,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [12:0] row_len,
  input  logic [39:0] col_pixel,
  input  logic [4:0]  col_in_frame,
  input  logic [12:0] col_x,
  input  logic [12:0] col_y,
  output logic [23:0] census,
  output logic        census_valid,
  output logic [12:0] census_x,
  output logic [12:0] census_y
);

  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Window
  // window[4] is the entering column and window[2] the centre one.
  logic [39:0] column [4];
  logic [39:0] window [5];
  logic [4:0]  next_in_frame;
  logic [4:0]  centre_in_frame;
  logic [12:0] next_x;
  logic [12:0] centre_x;
  logic [12:0] next_y;
  logic [12:0] centre_y;

  always_ff @(posedge gclk) begin
    column[3] <= col_pixel;
    for (int c = 0; c < 3; c++) begin
      column[c] <= column[c + 1];
    end
    next_in_frame   <= col_in_frame;
    centre_in_frame <= next_in_frame;
    next_x          <= col_x;
    centre_x        <= next_x;
    next_y          <= col_y;
    centre_y        <= next_y;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window[c] = column[c];
    end
    window[4] = col_pixel;
  end

  // Columns inside the row
  // The flags of the centre column are registered with it, and the sum they
  // compare one position before that, so the adder and the compare with the
  // row length stay out of the census stage. After a frame start or a core
  // reset the flags can hold the old row length for one position, while
  // the centre is padding or left from a cut frame, and no result uses its
  // census.
  logic [12:0] row_len_q;
  logic [11:0] next_end;
  logic        next_near_end;
  logic [1:0]  west_in_row;
  logic [1:0]  east_in_row;
  logic [4:0]  column_in_row;

  // The row length comes from across the die, so the compare takes a local copy.
  always_ff @(posedge clk) begin
    row_len_q <= row_len;
  end

  assign next_near_end = {next_end, 1'b0} == row_len_q;

  always_ff @(posedge gclk) begin
    next_end       <= col_x[12:1] + 12'd1;
    west_in_row[0] <= next_x[12:1] != 12'd0;
    west_in_row[1] <= next_x != 13'd0;
    east_in_row[0] <= !(next_near_end && next_x[0]);
    east_in_row[1] <= !next_near_end;
  end

  assign column_in_row = {east_in_row, 1'b1, west_in_row};

  // Census bits
  logic [7:0]  centre;
  logic [23:0] bits;

  assign centre = window[2][23:16];

  for (genvar c = 0; c < 5; c++) begin : g_column
    for (genvar r = 0; r < 5; r++) begin : g_row
      localparam int Place = 5 * c + r;

      if (Place != 12) begin : g_bit
        localparam int Bit = Place < 12 ? Place : Place - 1;

        assign bits[Bit] = column_in_row[c] && centre_in_frame[r] && window[c][8 * r +: 8] < centre;
      end
    end
  end

  always_ff @(posedge gclk) begin
    census       <= bits;
    census_valid <= centre_in_frame[2];
    census_x     <= centre_x;
    census_y     <= centre_y - 13'd2;
  end

endmodule
