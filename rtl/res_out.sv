// Output buffer of the result port, and the credit for stream_ctrl

module res_out (
  input  logic       clk,
  input  logic       rst,
  input  logic       adv,

  input  logic       in_valid,
  input  logic       in_sof,
  input  logic       in_eol,
  input  logic       in_last,
  input  logic [7:0] in_left_disp,
  input  logic [1:0] in_left_class,
  input  logic [7:0] in_right_disp,
  input  logic [1:0] in_right_class,

  output logic [7:0] res_left_disp,
  output logic [1:0] res_left_class,
  output logic [7:0] res_right_disp,
  output logic [1:0] res_right_class,
  output logic       res_sof,
  output logic       res_eol,
  output logic       res_valid,
  input  logic       res_ready,

  output logic       credit,
  output logic       result_take,
  output logic [1:0] take_class_left,
  output logic [1:0] take_class_right,
  output logic       last_taken
);

  // The credit is registered here and again in stream_ctrl, so three pushes
  // can land between the cycle whose occupancy sets it and the push of the
  // advance that it grants.
  localparam int QUEUE_DEPTH = 4;
  localparam int CAPACITY = QUEUE_DEPTH + 1;
  localparam int IN_FLIGHT = 3;
  localparam logic [2:0] CREDIT_LIMIT = 3'(CAPACITY - IN_FLIGHT);

  typedef struct packed {
    logic [7:0] left_disp;
    logic [1:0] left_class;
    logic [7:0] right_disp;
    logic [1:0] right_class;
  } values_t;

  typedef struct packed {
    values_t values;
    logic    sof;
    logic    eol;
    logic    last;
  } result_t;

  result_t    incoming;
  result_t    queue [QUEUE_DEPTH];
  result_t    candidate;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic       head_valid;
  values_t    head_values;
  logic       head_sof;
  logic       head_eol;
  logic       head_last;

  assign incoming = '{
    values: '{
      left_disp:   in_left_disp,
      left_class:  in_left_class,
      right_disp:  in_right_disp,
      right_class: in_right_class
    },
    sof:  in_sof,
    eol:  in_eol,
    last: in_last
  };

  // Next state for a head that stays and for one that moves on
  // res_ready arrives late in the cycle, so it only picks between the two.
  logic       push;
  logic       queued;
  logic       stay;
  logic       pop;
  logic [2:0] count_stay;
  logic [2:0] count_move;
  logic       valid_move;
  logic       credit_stay;
  logic       credit_move;

  assign push        = adv && in_valid;
  assign queued      = count != 3'd0;
  assign candidate   = queued ? queue[read_ptr] : incoming;
  assign count_stay  = count + {2'd0, push};
  assign count_move  = queued ? count - {2'd0, !push} : count;
  assign valid_move  = queued || push;
  assign credit_stay = count_stay + 3'd1 <= CREDIT_LIMIT;
  assign credit_move = count_move + {2'd0, valid_move} <= CREDIT_LIMIT;

  assign stay = head_valid && !res_ready;
  assign pop  = head_valid && res_ready;

  // Queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (push && (stay || queued)) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (!stay && queued) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= stay ? count_stay : count_move;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= incoming;
    end
  end

  // Head register
  // Its flags reset so that res_sof and res_eol are known from reset on. The
  // port is masked in the first cycle of a reset, before the register clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_sof   <= 1'b0;
      head_eol   <= 1'b0;
      head_last  <= 1'b0;
      credit     <= 1'b1;
    end else begin
      head_valid <= stay || valid_move;
      if (!stay && valid_move) begin
        head_sof  <= candidate.sof;
        head_eol  <= candidate.eol;
        head_last <= candidate.last;
      end
      credit <= stay ? credit_stay : credit_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!stay) begin
      head_values <= candidate.values;
    end
  end

  assign res_valid       = head_valid && !rst;
  assign res_left_disp   = head_values.left_disp;
  assign res_left_class  = head_values.left_class;
  assign res_right_disp  = head_values.right_disp;
  assign res_right_class = head_values.right_class;
  assign res_sof         = head_sof;
  assign res_eol         = head_eol;

  // Taken results
  always_ff @(posedge clk) begin
    if (rst) begin
      result_take <= 1'b0;
      last_taken  <= 1'b0;
    end else begin
      result_take <= pop;
      last_taken  <= pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    take_class_left  <= head_values.left_class;
    take_class_right <= head_values.right_class;
  end

endmodule
