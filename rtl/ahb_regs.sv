// AHB-Lite slave for the configuration, status and count registers.
// An accepted address phase is registered, and the data phase then writes the
// addressed register at its end or reads it through a mux of registers. A bad
// offset or size gets the two-cycle ERROR response and has no effect.
// Counts and status bits are set by the arrival pulse from the counts crossing.

module ahb_regs (
  input  logic        clk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        live_enable,
  output logic [12:0] live_row_len,
  output logic [12:0] live_rows,
  output logic [7:0]  live_thresh_left,
  output logic [7:0]  live_thresh_right,
  output logic        commit,
  input  logic        commit_busy,
  input  logic        core_cfg,
  input  logic        stats_arrive,
  input  logic [24:0] stats_occ_left,
  input  logic [24:0] stats_disocc_left,
  input  logic [24:0] stats_occ_right,
  input  logic [24:0] stats_disocc_right,
  input  logic        stats_early,
  input  logic        stats_overrun
);

  localparam logic [9:0] OFFSET_CTRL         = 10'h00;
  localparam logic [9:0] OFFSET_ROW_LEN      = 10'h01;
  localparam logic [9:0] OFFSET_ROWS         = 10'h02;
  localparam logic [9:0] OFFSET_THRESH       = 10'h03;
  localparam logic [9:0] OFFSET_STATUS       = 10'h04;
  localparam logic [9:0] OFFSET_IRQ_STATUS   = 10'h05;
  localparam logic [9:0] OFFSET_OCC_LEFT     = 10'h06;
  localparam logic [9:0] OFFSET_DISOCC_LEFT  = 10'h07;
  localparam logic [9:0] OFFSET_OCC_RIGHT    = 10'h08;
  localparam logic [9:0] OFFSET_DISOCC_RIGHT = 10'h09;

  // Address phase
  logic accept;
  logic bad_access;

  assign accept = hsel & htrans[1] & hready;
  assign bad_access = (haddr > 12'h024) | (haddr[1:0] != 2'b00) | (hsize != 3'b010);

  logic       data_write;
  logic       data_read;
  logic [9:0] data_word;
  logic       error_first;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      data_word   <= 10'd0;
      error_first <= 1'b0;
    end else begin
      data_write  <= accept & ~bad_access & hwrite;
      data_read   <= accept & ~bad_access & ~hwrite;
      error_first <= accept & bad_access;
      if (accept) begin
        data_word <= haddr[11:2];
      end
    end
  end

  // ERROR response
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= ~(accept & bad_access);
      hresp     <= (accept & bad_access) | error_first;
    end
  end

  // Write strobes
  logic write_ctrl;
  logic write_row_len;
  logic write_rows;
  logic write_thresh;
  logic write_status;
  logic write_irq_status;

  assign write_ctrl       = data_write & (data_word == OFFSET_CTRL);
  assign write_row_len    = data_write & (data_word == OFFSET_ROW_LEN);
  assign write_rows       = data_write & (data_word == OFFSET_ROWS);
  assign write_thresh     = data_write & (data_word == OFFSET_THRESH);
  assign write_status     = data_write & (data_word == OFFSET_STATUS);
  assign write_irq_status = data_write & (data_word == OFFSET_IRQ_STATUS);

  // Row length and rows limits
  logic [12:0] row_len_written;
  logic [12:0] row_len_limited;
  logic [12:0] rows_limited;

  assign row_len_written = {hwdata[12:4], 4'd0};

  always_comb begin
    if (row_len_written < 13'd256) begin
      row_len_limited = 13'd256;
    end else if (row_len_written > 13'd4096) begin
      row_len_limited = 13'd4096;
    end else begin
      row_len_limited = row_len_written;
    end
  end

  always_comb begin
    if (hwdata[12:0] == 13'd0) begin
      rows_limited = 13'd1;
    end else if (hwdata[12:0] > 13'd4096) begin
      rows_limited = 13'd4096;
    end else begin
      rows_limited = hwdata[12:0];
    end
  end

  // Configuration registers
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      live_enable       <= 1'b0;
      irq_enable        <= 1'b0;
      commit            <= 1'b0;
      live_row_len      <= 13'd3840;
      live_rows         <= 13'd2160;
      live_thresh_left  <= 8'd2;
      live_thresh_right <= 8'd2;
    end else begin
      commit <= write_ctrl & hwdata[2];
      if (write_ctrl) begin
        live_enable <= hwdata[0];
        irq_enable  <= hwdata[1];
      end
      if (write_row_len) begin
        live_row_len <= row_len_limited;
      end
      if (write_rows) begin
        live_rows <= rows_limited;
      end
      if (write_thresh) begin
        live_thresh_left  <= hwdata[7:0];
        live_thresh_right <= hwdata[15:8];
      end
    end
  end

  // Status and interrupt
  // A status bit that is set in the cycle of its write-one-to-clear stays set.
  logic status_error;
  logic status_overrun;
  logic irq_frame;
  logic status_error_next;
  logic status_overrun_next;
  logic irq_frame_next;
  logic irq_enable_next;

  assign status_error_next   = (status_error & ~(write_status & hwdata[1])) | (stats_arrive & stats_early);
  assign status_overrun_next = (status_overrun & ~(write_status & hwdata[2])) | (stats_arrive & stats_overrun);
  assign irq_frame_next      = (irq_frame & ~(write_irq_status & hwdata[0])) | stats_arrive;
  assign irq_enable_next     = write_ctrl ? hwdata[1] : irq_enable;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      status_error   <= 1'b0;
      status_overrun <= 1'b0;
      irq_frame      <= 1'b0;
      irq            <= 1'b0;
    end else begin
      status_error   <= status_error_next;
      status_overrun <= status_overrun_next;
      irq_frame      <= irq_frame_next;
      irq            <= irq_frame_next & irq_enable_next;
    end
  end

  // Frame counts
  logic [24:0] occ_left;
  logic [24:0] disocc_left;
  logic [24:0] occ_right;
  logic [24:0] disocc_right;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      occ_left     <= 25'd0;
      disocc_left  <= 25'd0;
      occ_right    <= 25'd0;
      disocc_right <= 25'd0;
    end else if (stats_arrive) begin
      occ_left     <= stats_occ_left;
      disocc_left  <= stats_disocc_left;
      occ_right    <= stats_occ_right;
      disocc_right <= stats_disocc_right;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (data_word)
      OFFSET_CTRL:         read_value = {29'd0, commit_busy | commit, irq_enable, live_enable};
      OFFSET_ROW_LEN:      read_value = {19'd0, live_row_len};
      OFFSET_ROWS:         read_value = {19'd0, live_rows};
      OFFSET_THRESH:       read_value = {16'd0, live_thresh_right, live_thresh_left};
      OFFSET_STATUS:       read_value = {29'd0, status_overrun, status_error, core_cfg};
      OFFSET_IRQ_STATUS:   read_value = {31'd0, irq_frame};
      OFFSET_OCC_LEFT:     read_value = {7'd0, occ_left};
      OFFSET_DISOCC_LEFT:  read_value = {7'd0, disocc_left};
      OFFSET_OCC_RIGHT:    read_value = {7'd0, occ_right};
      OFFSET_DISOCC_RIGHT: read_value = {7'd0, disocc_right};
      default:             read_value = 32'd0;
    endcase
  end

  assign hrdata = data_read ? read_value : 32'd0;

endmodule
