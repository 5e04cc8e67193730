// Stereo occlusion classifier, top level

module stereo_occ #(
  parameter int DISP_RANGE = 96
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [7:0]  pix_left,
  input  logic [7:0]  pix_right,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        frame_sync,

  output logic [7:0]  res_left_disp,
  output logic [1:0]  res_left_class,
  output logic [7:0]  res_right_disp,
  output logic [1:0]  res_right_class,
  output logic        res_sof,
  output logic        res_eol,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // Pipeline offsets
  // The match arrays show d_L 2W + 2 + LR_EXTRA positions after its pixel
  // entered and d_R 2W + 2 + (DISP_RANGE - 1) + RL_EXTRA positions after.
  // Both figures follow from the census window and the depth of match_array,
  // and must change with them. The classifiers meet both views at a common
  // position DISP_RANGE + MARGIN behind d_L, where every alignment and
  // z-buffer row has at least 19 positions between writing a word and reading
  // it. A result then enters res_out 3W + DISP_RANGE + LR_EXTRA + MARGIN + 10
  // positions after its pair.
  localparam int LR_EXTRA = DISP_RANGE / 16 + 10;
  localparam int RL_EXTRA = DISP_RANGE / 16 + 12;
  localparam int RL_SKEW = RL_EXTRA - LR_EXTRA;
  localparam int MARGIN = 20 + (RL_SKEW > 0 ? RL_SKEW : 0);

  localparam int WARP_LR_LAG = DISP_RANGE + MARGIN - 1;
  localparam int WARP_RL_LAG = MARGIN - RL_SKEW;
  localparam int CLASSIFY_LEFT_LAG = DISP_RANGE + MARGIN;
  localparam int CLASSIFY_RIGHT_LAG = MARGIN + 1 - RL_SKEW;

  // Copies of adv, one for each match segment and each other unit
  localparam int SEGMENTS = DISP_RANGE / 16;
  localparam int ADV_LINE_LEFT = 0;
  localparam int ADV_LINE_RIGHT = 1;
  localparam int ADV_CENSUS_LEFT = 2;
  localparam int ADV_CENSUS_RIGHT = 3;
  localparam int ADV_MATCH_LR = 4;
  localparam int ADV_MATCH_RL = ADV_MATCH_LR + SEGMENTS;
  localparam int ADV_WARP_LR = ADV_MATCH_RL + SEGMENTS;
  localparam int ADV_WARP_RL = ADV_WARP_LR + 1;
  localparam int ADV_CLASSIFY_LEFT = ADV_WARP_LR + 2;
  localparam int ADV_CLASSIFY_RIGHT = ADV_WARP_LR + 3;
  localparam int ADV_MEDIAN_LEFT = ADV_WARP_LR + 4;
  localparam int ADV_MEDIAN_RIGHT = ADV_WARP_LR + 5;
  localparam int ADV_OUT = ADV_WARP_LR + 6;
  localparam int ADV_COPIES = ADV_WARP_LR + 7;

  // Core reset
  logic core_rst;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  // Registers and crossings
  logic        live_enable;
  logic [12:0] live_row_len;
  logic [12:0] live_rows;
  logic [7:0]  live_thresh_left;
  logic [7:0]  live_thresh_right;
  logic        commit;
  logic        commit_busy;
  logic        core_cfg;

  logic        pend_enable;
  logic [12:0] pend_row_len;
  logic [12:0] pend_rows;
  logic [7:0]  pend_thresh_left;
  logic [7:0]  pend_thresh_right;
  logic        pend_new;
  logic        take;

  logic        stats_load;
  logic        stats_busy;
  logic [24:0] stats_occ_left;
  logic [24:0] stats_disocc_left;
  logic [24:0] stats_occ_right;
  logic [24:0] stats_disocc_right;
  logic        stats_early;
  logic        stats_overrun;

  logic        arrive;
  logic [24:0] arr_occ_left;
  logic [24:0] arr_disocc_left;
  logic [24:0] arr_occ_right;
  logic [24:0] arr_disocc_right;
  logic        arr_early;
  logic        arr_overrun;

  ahb_regs u_regs (
    .clk                (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .irq                (irq),
    .live_enable        (live_enable),
    .live_row_len       (live_row_len),
    .live_rows          (live_rows),
    .live_thresh_left   (live_thresh_left),
    .live_thresh_right  (live_thresh_right),
    .commit             (commit),
    .commit_busy        (commit_busy),
    .core_cfg           (core_cfg),
    .stats_arrive       (arrive),
    .stats_occ_left     (arr_occ_left),
    .stats_disocc_left  (arr_disocc_left),
    .stats_occ_right    (arr_occ_right),
    .stats_disocc_right (arr_disocc_right),
    .stats_early        (arr_early),
    .stats_overrun      (arr_overrun)
  );

  cfg_sync u_cfg_sync (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .live_enable       (live_enable),
    .live_row_len      (live_row_len),
    .live_rows         (live_rows),
    .live_thresh_left  (live_thresh_left),
    .live_thresh_right (live_thresh_right),
    .commit            (commit),
    .commit_busy       (commit_busy),
    .core_cfg          (core_cfg),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .pend_enable       (pend_enable),
    .pend_row_len      (pend_row_len),
    .pend_rows         (pend_rows),
    .pend_thresh_left  (pend_thresh_left),
    .pend_thresh_right (pend_thresh_right),
    .pend_new          (pend_new),
    .take              (take)
  );

  stats_sync u_stats_sync (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .load             (stats_load),
    .occ_left         (stats_occ_left),
    .disocc_left      (stats_disocc_left),
    .occ_right        (stats_occ_right),
    .disocc_right     (stats_disocc_right),
    .early            (stats_early),
    .overrun          (stats_overrun),
    .busy             (stats_busy),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .arrive           (arrive),
    .arr_occ_left     (arr_occ_left),
    .arr_disocc_left  (arr_disocc_left),
    .arr_occ_right    (arr_occ_right),
    .arr_disocc_right (arr_disocc_right),
    .arr_early        (arr_early),
    .arr_overrun      (arr_overrun)
  );

  // Stream control
  logic [7:0]            s_left;
  logic [7:0]            s_right;
  logic [12:0]           s_x;
  logic [12:0]           s_y;
  logic                  s_in_frame;
  logic [12:0]           row_len;
  logic [7:0]            thresh_left;
  logic [7:0]            thresh_right;
  logic [ADV_COPIES-1:0] adv;

  logic                  credit;
  logic                  last_taken;
  logic                  frame_start;
  logic                  frame_done;
  logic                  frame_early;
  logic                  result_take;
  logic [1:0]            take_class_left;
  logic [1:0]            take_class_right;

  stream_ctrl #(
    .ADV_COPIES (ADV_COPIES)
  ) u_stream (
    .clk               (core_clk),
    .rst               (core_rst),
    .pix_left          (pix_left),
    .pix_right         (pix_right),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .frame_sync        (frame_sync),
    .pend_enable       (pend_enable),
    .pend_row_len      (pend_row_len),
    .pend_rows         (pend_rows),
    .pend_thresh_left  (pend_thresh_left),
    .pend_thresh_right (pend_thresh_right),
    .pend_new          (pend_new),
    .take              (take),
    .credit            (credit),
    .last_taken        (last_taken),
    .frame_start       (frame_start),
    .frame_done        (frame_done),
    .frame_early       (frame_early),
    .s_left            (s_left),
    .s_right           (s_right),
    .s_x               (s_x),
    .s_y               (s_y),
    .s_in_frame        (s_in_frame),
    .row_len           (row_len),
    .thresh_left       (thresh_left),
    .thresh_right      (thresh_right),
    .adv               (adv)
  );

  frame_stats u_stats (
    .clk           (core_clk),
    .rst           (core_rst),
    .frame_start   (frame_start),
    .result_take   (result_take),
    .class_left    (take_class_left),
    .class_right   (take_class_right),
    .frame_done    (frame_done),
    .frame_early   (frame_early),
    .stats_load    (stats_load),
    .occ_left      (stats_occ_left),
    .disocc_left   (stats_disocc_left),
    .occ_right     (stats_occ_right),
    .disocc_right  (stats_disocc_right),
    .stats_early   (stats_early),
    .stats_overrun (stats_overrun),
    .stats_busy    (stats_busy)
  );

  // Front end
  logic [39:0] column_left;
  logic [39:0] column_right;
  logic [4:0]  column_in_frame_left;
  logic [4:0]  column_in_frame_right;
  logic [12:0] column_x_left;
  logic [12:0] column_y_left;
  logic [12:0] column_x_right;
  logic [12:0] column_y_right;

  logic [23:0] census_left;
  logic [23:0] census_right;
  logic        census_valid_left;
  logic        census_valid_right;
  logic [12:0] census_x;
  logic [12:0] census_y;

  logic [23:0] tap_census;
  logic        tap_valid;
  logic        tap_odd;

  logic [7:0]  lr_disp;
  logic [12:0] lr_x;
  logic        lr_valid;
  logic [7:0]  rl_disp;
  logic [12:0] rl_x;
  logic        rl_valid;

  line_buffer u_lb_left (
    .clk          (core_clk),
    .rst          (core_rst),
    .adv          (adv[ADV_LINE_LEFT]),
    .scan_en      (scan_en),
    .s_pixel      (s_left),
    .s_x          (s_x),
    .s_y          (s_y),
    .s_in_frame   (s_in_frame),
    .row_len      (row_len),
    .col_pixel    (column_left),
    .col_in_frame (column_in_frame_left),
    .col_x        (column_x_left),
    .col_y        (column_y_left)
  );

  line_buffer u_lb_right (
    .clk          (core_clk),
    .rst          (core_rst),
    .adv          (adv[ADV_LINE_RIGHT]),
    .scan_en      (scan_en),
    .s_pixel      (s_right),
    .s_x          (s_x),
    .s_y          (s_y),
    .s_in_frame   (s_in_frame),
    .row_len      (row_len),
    .col_pixel    (column_right),
    .col_in_frame (column_in_frame_right),
    .col_x        (column_x_right),
    .col_y        (column_y_right)
  );

  census5x5 u_census_left (
    .clk          (core_clk),
    .adv          (adv[ADV_CENSUS_LEFT]),
    .scan_en      (scan_en),
    .row_len      (row_len),
    .col_pixel    (column_left),
    .col_in_frame (column_in_frame_left),
    .col_x        (column_x_left),
    .col_y        (column_y_left),
    .census       (census_left),
    .census_valid (census_valid_left),
    .census_x     (census_x),
    .census_y     (census_y)
  );

  // Both censuses count the same centre, so the left one alone gives its coordinates.
  /* verilator lint_off PINCONNECTEMPTY */
  census5x5 u_census_right (
    .clk          (core_clk),
    .adv          (adv[ADV_CENSUS_RIGHT]),
    .scan_en      (scan_en),
    .row_len      (row_len),
    .col_pixel    (column_right),
    .col_in_frame (column_in_frame_right),
    .col_x        (column_x_right),
    .col_y        (column_y_right),
    .census       (census_right),
    .census_valid (census_valid_right),
    .census_x     (),
    .census_y     ()
  );

  match_array #(
    .DISP_RANGE (DISP_RANGE),
    .RIGHT_REF  (1'b0)
  ) u_match_lr (
    .clk         (core_clk),
    .rst         (core_rst),
    .adv         (adv[ADV_MATCH_LR +: SEGMENTS]),
    .scan_en     (scan_en),
    .row_len     (row_len),
    .cen_x       (census_x),
    .cen_y       (census_y),
    .ref_census  (census_left),
    .ref_valid   (census_valid_left),
    .ref_odd     (census_y[0]),
    .cand_census (census_right),
    .cand_valid  (census_valid_right),
    .tap_census  (tap_census),
    .tap_valid   (tap_valid),
    .tap_odd     (tap_odd),
    .disp        (lr_disp),
    .x           (lr_x),
    .y           (),
    .valid       (lr_valid)
  );

  // The right reference is the right census D - 1 positions late, taken from the LR array.
  match_array #(
    .DISP_RANGE (DISP_RANGE),
    .RIGHT_REF  (1'b1)
  ) u_match_rl (
    .clk         (core_clk),
    .rst         (core_rst),
    .adv         (adv[ADV_MATCH_RL +: SEGMENTS]),
    .scan_en     (scan_en),
    .row_len     (row_len),
    .cen_x       (census_x),
    .cen_y       (census_y),
    .ref_census  (tap_census),
    .ref_valid   (tap_valid),
    .ref_odd     (tap_odd),
    .cand_census (census_left),
    .cand_valid  (census_valid_left),
    .tap_census  (),
    .tap_valid   (),
    .tap_odd     (),
    .disp        (rl_disp),
    .x           (rl_x),
    .y           (),
    .valid       (rl_valid)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Warp
  logic [7:0] warped_right;
  logic [7:0] warped_left;

  warp_window #(
    .DISP_RANGE (DISP_RANGE),
    .RIGHT_REF  (1'b0),
    .READ_LAG   (WARP_LR_LAG)
  ) u_warp_lr (
    .clk      (core_clk),
    .rst      (core_rst),
    .adv      (adv[ADV_WARP_LR]),
    .scan_en  (scan_en),
    .row_words (row_len[12:4]),
    .in_disp  (lr_disp),
    .in_x     (lr_x[11:0]),
    .in_valid (lr_valid),
    .warped   (warped_right)
  );

  warp_window #(
    .DISP_RANGE (DISP_RANGE),
    .RIGHT_REF  (1'b1),
    .READ_LAG   (WARP_RL_LAG)
  ) u_warp_rl (
    .clk      (core_clk),
    .rst      (core_rst),
    .adv      (adv[ADV_WARP_RL]),
    .scan_en  (scan_en),
    .row_words (row_len[12:4]),
    .in_disp  (rl_disp),
    .in_x     (rl_x[11:0]),
    .in_valid (rl_valid),
    .warped   (warped_left)
  );

  // Classifiers
  logic [7:0]  class_disp_left;
  logic [1:0]  class_left;
  logic [12:0] class_x_left;
  logic        class_valid_left;
  logic [7:0]  class_disp_right;
  logic [1:0]  class_right;
  logic [12:0] class_x_right;
  logic        class_valid_right;

  occ_classify #(
    .READ_LAG (CLASSIFY_LEFT_LAG)
  ) u_classify_left (
    .clk       (core_clk),
    .rst       (core_rst),
    .adv       (adv[ADV_CLASSIFY_LEFT]),
    .scan_en   (scan_en),
    .row_len   (row_len),
    .thresh    (thresh_left),
    .own_disp  (lr_disp),
    .own_x     (lr_x),
    .own_valid (lr_valid),
    .warped    (warped_left),
    .out_disp  (class_disp_left),
    .out_class (class_left),
    .out_x     (class_x_left),
    .out_valid (class_valid_left)
  );

  occ_classify #(
    .READ_LAG (CLASSIFY_RIGHT_LAG)
  ) u_classify_right (
    .clk       (core_clk),
    .rst       (core_rst),
    .adv       (adv[ADV_CLASSIFY_RIGHT]),
    .scan_en   (scan_en),
    .row_len   (row_len),
    .thresh    (thresh_right),
    .own_disp  (rl_disp),
    .own_x     (rl_x),
    .own_valid (rl_valid),
    .warped    (warped_right),
    .out_disp  (class_disp_right),
    .out_class (class_right),
    .out_x     (class_x_right),
    .out_valid (class_valid_right)
  );

  // Medians
  logic [7:0] median_disp_left;
  logic [1:0] median_class_left;
  logic       median_valid;
  logic       median_sof;
  logic       median_eol;
  logic       median_last;
  logic [7:0] median_disp_right;
  logic [1:0] median_class_right;

  median3x3 u_median_left (
    .clk       (core_clk),
    .rst       (core_rst),
    .adv       (adv[ADV_MEDIAN_LEFT]),
    .scan_en   (scan_en),
    .row_len   (row_len),
    .in_disp   (class_disp_left),
    .in_class  (class_left),
    .in_x      (class_x_left),
    .in_valid  (class_valid_left),
    .out_disp  (median_disp_left),
    .out_class (median_class_left),
    .out_valid (median_valid),
    .out_sof   (median_sof),
    .out_eol   (median_eol),
    .out_last  (median_last)
  );

  // Both medians see the same positions, so the left one alone flags the results.
  /* verilator lint_off PINCONNECTEMPTY */
  median3x3 u_median_right (
    .clk       (core_clk),
    .rst       (core_rst),
    .adv       (adv[ADV_MEDIAN_RIGHT]),
    .scan_en   (scan_en),
    .row_len   (row_len),
    .in_disp   (class_disp_right),
    .in_class  (class_right),
    .in_x      (class_x_right),
    .in_valid  (class_valid_right),
    .out_disp  (median_disp_right),
    .out_class (median_class_right),
    .out_valid (),
    .out_sof   (),
    .out_eol   (),
    .out_last  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output
  res_out u_res_out (
    .clk              (core_clk),
    .rst              (core_rst),
    .adv              (adv[ADV_OUT]),
    .in_valid         (median_valid),
    .in_sof           (median_sof),
    .in_eol           (median_eol),
    .in_last          (median_last),
    .in_left_disp     (median_disp_left),
    .in_left_class    (median_class_left),
    .in_right_disp    (median_disp_right),
    .in_right_class   (median_class_right),
    .res_left_disp    (res_left_disp),
    .res_left_class   (res_left_class),
    .res_right_disp   (res_right_disp),
    .res_right_class  (res_right_class),
    .res_sof          (res_sof),
    .res_eol          (res_eol),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .credit           (credit),
    .result_take      (result_take),
    .take_class_left  (take_class_left),
    .take_class_right (take_class_right),
    .last_taken       (last_taken)
  );

endmodule
