// Occlusion class of one view at the common output position.
// The view's own disparity goes through the alignment row, 16 to a word, and
// comes back READ_LAG positions later next to the warped value of the same
// pixel. A hole gives disoccluded and a difference above the threshold gives
// occluded. The column and frame flag of that position are derived here for
// the median.

module occ_classify #(
  parameter int READ_LAG = 160
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        scan_en,
  input  logic [12:0] row_len,
  input  logic [7:0]  thresh,

  input  logic [7:0]  own_disp,
  input  logic [12:0] own_x,
  input  logic        own_valid,
  input  logic [7:0]  warped,

  output logic [7:0]  out_disp,
  output logic [1:0]  out_class,
  output logic [12:0] out_x,
  output logic        out_valid
);

  localparam logic [7:0] HOLE = 8'hff;
  localparam logic [1:0] VISIBLE = 2'd0;
  localparam logic [1:0] OCCLUDED = 2'd1;
  localparam logic [1:0] DISOCCLUDED = 2'd2;

  // Offsets from the input register, one position behind the ports
  localparam int LAG = READ_LAG - 1;
  // A word is read at phase 13 of the word before it is needed, or at phase
  // 12 where 13 would meet a write in the same cycle.
  localparam int READ_PHASE = (LAG % 16 == 2) ? 12 : 13;
  localparam int READ_IN_PHASE = (READ_PHASE + LAG) % 16;
  localparam int READ_BACK = (LAG + READ_PHASE - READ_IN_PHASE) / 16 - 1;
  localparam int LOAD_PHASE = (LAG + 15) % 16;
  localparam logic [12:0] LAG_VALUE = 13'(LAG);

  logic pipe_clk;

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (adv),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Input register
  // The read address is worked out here, so that the memory inputs come
  // straight from registers.
  logic [7:0]  own;
  logic [12:0] x;
  logic        valid;
  logic [7:0]  read_addr;
  logic [7:0]  word_wrap;
  logic [12:0] back_x;
  logic        same_row;

  always_ff @(posedge pipe_clk) begin
    own       <= own_disp;
    x         <= own_x;
    read_addr <= own_x[11:4] >= 8'(READ_BACK) ? own_x[11:4] - 8'(READ_BACK) : own_x[11:4] + word_wrap;
    word_wrap <= 8'(row_len[12:4] - 9'(READ_BACK));
    back_x    <= own_x - LAG_VALUE;
    same_row  <= own_x >= LAG_VALUE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (adv) begin
      valid <= own_valid;
    end
  end

  // Alignment row
  logic [119:0] pack;
  logic [127:0] unpack;
  logic [127:0] capture;
  logic [127:0] rdata;
  logic         write;
  logic         read;
  logic         read_q;

  assign write = adv && x[3:0] == 4'hf;
  assign read  = adv && x[3:0] == 4'(READ_IN_PHASE);

  sram_256x128 u_align (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? x[11:4] : read_addr),
    .wdata ({own, pack}),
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
    pack <= {own, pack[119:8]};
    if (x[3:0] == 4'(LOAD_PHASE)) begin
      unpack <= capture;
    end else begin
      unpack <= {8'd0, unpack[127:8]};
    end
  end

  // Common position
  // Frame membership changes only at row ends, so the flag of a position
  // LAG back is the input's own flag or that of the last finished row.
  logic        row_valid;
  logic [12:0] common_x;
  logic        common_valid;

  assign common_x     = same_row ? back_x : back_x + row_len;
  assign common_valid = same_row ? valid : row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (adv) begin
      if (x == row_len - 13'd1) begin
        row_valid <= valid;
      end
      out_valid <= common_valid;
    end
  end

  // Class
  logic [7:0] disp;
  logic       hole;
  logic       far;

  assign disp = unpack[7:0];
  assign hole = warped == HOLE;
  assign far  = {1'b0, disp} > {1'b0, warped} + {1'b0, thresh} || {1'b0, warped} > {1'b0, disp} + {1'b0, thresh};

  always_ff @(posedge pipe_clk) begin
    out_disp  <= disp;
    out_class <= hole ? DISOCCLUDED : far ? OCCLUDED : VISIBLE;
    out_x     <= common_x;
  end

endmodule
