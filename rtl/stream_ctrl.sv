// Frame states, input skid buffer and the position stream of the data path.
// Pairs wait in a two-entry skid buffer because pix_ready is a register.
// Whenever the output buffer has credit and a pair or padding is ready, we put
// one position on the stream bus and raise adv in the next cycle. After the
// input of a frame ends we pad the rest of a cut row and then flush until the
// frame's last result has been taken.

module stream_ctrl #(
  parameter int ADV_COPIES = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0]            pix_left,
  input  logic [7:0]            pix_right,
  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic                  frame_sync,

  input  logic                  pend_enable,
  input  logic [12:0]           pend_row_len,
  input  logic [12:0]           pend_rows,
  input  logic [7:0]            pend_thresh_left,
  input  logic [7:0]            pend_thresh_right,
  input  logic                  pend_new,
  output logic                  take,

  input  logic                  credit,
  input  logic                  last_taken,

  output logic                  frame_start,
  output logic                  frame_done,
  output logic                  frame_early,

  output logic [7:0]            s_left,
  output logic [7:0]            s_right,
  output logic [12:0]           s_x,
  output logic [12:0]           s_y,
  output logic                  s_in_frame,
  output logic [12:0]           row_len,
  output logic [7:0]            thresh_left,
  output logic [7:0]            thresh_right,
  output logic [ADV_COPIES-1:0] adv
);

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    TAKING,
    FLUSHING
  } state_t;

  state_t      state;
  logic        pending;
  logic        ready;
  logic        credit_q;
  logic        done;
  logic        early;

  logic        enable;
  logic [12:0] last_col;
  logic [12:0] last_row;
  logic [12:0] frame_rows;

  logic [12:0] in_x;
  logic [12:0] in_y;
  logic [12:0] pos_x;
  logic [12:0] pos_y;

  logic [15:0] skid_head;
  logic [15:0] skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;

  // Frame start
  logic start;
  logic start_enable;

  assign start        = pending && (state == DISCARD || state == IDLE) && !done;
  assign start_enable = pend_new ? pend_enable : enable;
  assign take         = start && pend_new;
  assign frame_start  = start;
  assign frame_done   = done;
  assign frame_early  = early;

  // Pixel port
  logic transfer;
  logic take_pair;
  logic row_end;
  logic last_pair;
  logic cut;
  logic no_rows;
  logic [12:0] rows_started;

  assign pix_ready    = ready && !rst;
  assign transfer     = pix_valid && pix_ready;
  assign take_pair    = transfer && state == TAKING;
  assign row_end      = in_x == last_col;
  assign last_pair    = take_pair && row_end && in_y == last_row;
  assign cut          = frame_sync && state == TAKING && !last_pair;
  assign no_rows      = in_x == 13'd0 && in_y == 13'd0 && !take_pair;
  assign rows_started = (take_pair || in_x != 13'd0) ? in_y + 13'd1 : in_y;

  // Position stream
  logic have_pair;
  logic step;
  logic pop;

  assign have_pair = skid_count != 2'd0;
  assign step      = credit_q && ((state == TAKING && have_pair) || (state == FLUSHING && !last_taken));
  assign pop       = step && have_pair;

  // Frame states
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= DISCARD;
      pending    <= 1'b0;
      done       <= 1'b0;
      early      <= 1'b0;
      frame_rows <= 13'd0;
    end else begin
      done <= 1'b0;

      // A frame_sync in the cycle of a start is a second sync for the same start.
      if (start) begin
        pending <= 1'b0;
      end else if (frame_sync) begin
        pending <= 1'b1;
      end

      if (start) begin
        state <= start_enable ? TAKING : DISCARD;
        early <= 1'b0;
      end

      case (state)
        TAKING: begin
          // frame_rows follows the rows started in every cycle of the taking state, and so holds
          // the count of the frame's last cycle in that state. Nothing reads it before the
          // flushing state (a step while taking always has a pair), and frame_sync then reaches
          // only the state registers, not 13 loads through a load enable.
          frame_rows <= rows_started;
          if (last_pair) begin
            state      <= FLUSHING;
          end else if (cut) begin
            early      <= 1'b1;
            if (no_rows) begin
              state <= IDLE;
              done  <= 1'b1;
            end else begin
              state <= FLUSHING;
            end
          end
        end
        FLUSHING: begin
          if (last_taken) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

  // Applied configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable       <= 1'b0;
      row_len      <= 13'd3840;
      last_col     <= 13'd3839;
      last_row     <= 13'd2159;
      thresh_left  <= 8'd2;
      thresh_right <= 8'd2;
    end else if (take) begin
      enable       <= pend_enable;
      row_len      <= pend_row_len;
      last_col     <= pend_row_len - 13'd1;
      last_row     <= pend_rows - 13'd1;
      thresh_left  <= pend_thresh_left;
      thresh_right <= pend_thresh_right;
    end
  end

  // Port counters
  always_ff @(posedge clk) begin
    if (rst || start) begin
      in_x <= 13'd0;
      in_y <= 13'd0;
    end else if (take_pair) begin
      if (row_end) begin
        in_x <= 13'd0;
        in_y <= in_y + 13'd1;
      end else begin
        in_x <= in_x + 13'd1;
      end
    end
  end

  // Skid buffer
  logic push;
  logic head_from_tail;
  logic head_from_port;
  logic tail_from_port;

  assign push            = take_pair;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
  assign head_from_tail  = pop && skid_count == 2'd2;
  assign head_from_port  = push && (skid_count == 2'd0 || (skid_count == 2'd1 && pop));
  assign tail_from_port  = push && ((skid_count == 2'd1 && !pop) || (skid_count == 2'd2 && pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      skid_head <= skid_tail;
    end else if (head_from_port) begin
      skid_head <= {pix_left, pix_right};
    end
    if (tail_from_port) begin
      skid_tail <= {pix_left, pix_right};
    end
  end

  // pix_ready
  // pix_valid and frame_sync arrive late, so both outcomes are prepared.
  logic final_pair;
  logic ready_after_pair;
  logic ready_without_pair;

  assign final_pair         = row_end && in_y == last_row;
  assign ready_after_pair   = !final_pair && credit_q && skid_count + 2'd1 - {1'b0, pop} != 2'd2;
  assign ready_without_pair = credit_q && skid_count - {1'b0, pop} != 2'd2;

  // The reset value is 1, so the port opens in the first cycle after reset,
  // in the discard state. The output is masked while rst is high, because the
  // register clears only at the first edge of the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else if (start) begin
      ready <= start_enable ? credit_q : 1'b1;
    end else begin
      case (state)
        DISCARD: ready <= !frame_sync;
        TAKING:  ready <= !frame_sync && (take_pair ? ready_after_pair : ready_without_pair);
        default: ready <= 1'b0;
      endcase
    end
  end

  // Position counters and stream bus
  always_ff @(posedge clk) begin
    if (rst || start) begin
      pos_x <= 13'd0;
      pos_y <= 13'd0;
    end else if (step) begin
      if (pos_x == last_col) begin
        pos_x <= 13'd0;
        if (pos_y != 13'h1fff) begin
          pos_y <= pos_y + 13'd1;
        end
      end else begin
        pos_x <= pos_x + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      s_left     <= have_pair ? skid_head[15:8] : 8'd0;
      s_right    <= have_pair ? skid_head[7:0] : 8'd0;
      s_x        <= pos_x;
      s_y        <= pos_y;
      s_in_frame <= have_pair || pos_y < frame_rows;
    end
  end

  // Advance
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      adv      <= '0;
    end else begin
      credit_q <= credit;
      adv      <= {ADV_COPIES{step}};
    end
  end

endmodule
