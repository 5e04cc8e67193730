// Configuration transfer from the fabric registers to the core.
// A commit copies the live registers into the hold register and starts a
// four-phase handshake. The core copies the hold register into its pending
// configuration when it sees the request rise, and echoes the synchronized
// request as the acknowledge. A commit that comes while a transfer is
// outstanding is remembered and starts the next transfer once this one ends.

module cfg_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        live_enable,
  input  logic [12:0] live_row_len,
  input  logic [12:0] live_rows,
  input  logic [7:0]  live_thresh_left,
  input  logic [7:0]  live_thresh_right,
  input  logic        commit,
  output logic        commit_busy,
  output logic        core_cfg,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        pend_enable,
  output logic [12:0] pend_row_len,
  output logic [12:0] pend_rows,
  output logic [7:0]  pend_thresh_left,
  output logic [7:0]  pend_thresh_right,
  output logic        pend_new,
  input  logic        take
);

  // Fabric side
  logic        request;
  logic        release_wait;
  logic        remembered;
  logic        acknowledge;
  logic        held_synced;
  logic        start;
  logic        done;
  logic        hold_enable;
  logic [12:0] hold_row_len;
  logic [12:0] hold_rows;
  logic [7:0]  hold_thresh_left;
  logic [7:0]  hold_thresh_right;

  // A new transfer waits for the acknowledge to be low, because it can still
  // be high after a fabric reset that cut a handshake short. A remembered
  // commit starts in the cycle in which the previous transfer ends.
  assign done = release_wait & ~acknowledge;
  assign start = (commit | remembered) & ((~request & ~release_wait & ~acknowledge) | (done & held_synced));

  // A core reset during the handshake clears what the core took, so the
  // request is raised again with the same hold register when the core no
  // longer reports a configuration at the end. The acknowledge and the held
  // flag are sampled by the same edges, so a core reset that began before the
  // core lowered its acknowledge is always seen.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request      <= 1'b0;
      release_wait <= 1'b0;
      remembered   <= 1'b0;
    end else begin
      if (start) begin
        request      <= 1'b1;
        release_wait <= 1'b0;
      end else if (request & acknowledge) begin
        request      <= 1'b0;
        release_wait <= 1'b1;
      end else if (done) begin
        release_wait <= 1'b0;
        request      <= ~held_synced;
      end
      if (start) begin
        remembered <= 1'b0;
      end else if (commit) begin
        remembered <= 1'b1;
      end
    end
  end

  // Hold register
  always_ff @(posedge hclk) begin
    if (start) begin
      hold_enable       <= live_enable;
      hold_row_len      <= live_row_len;
      hold_rows         <= live_rows;
      hold_thresh_left  <= live_thresh_left;
      hold_thresh_right <= live_thresh_right;
    end
  end

  assign commit_busy = request | release_wait | remembered;

  // Core side
  // The handshake flops have no core reset, so a core reset never breaks the
  // handshake and the fabric decides on a resend from the held flag alone.
  logic request_synced;
  logic request_seen;
  logic capture;
  logic held;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge core_clk) begin
    request_seen <= request_synced;
  end

  assign capture = request_synced & ~request_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pend_enable       <= 1'b0;
      pend_row_len      <= 13'd0;
      pend_rows         <= 13'd0;
      pend_thresh_left  <= 8'd0;
      pend_thresh_right <= 8'd0;
      pend_new          <= 1'b0;
      held              <= 1'b0;
    end else begin
      if (capture) begin
        pend_enable       <= hold_enable;
        pend_row_len      <= hold_row_len;
        pend_rows         <= hold_rows;
        pend_thresh_left  <= hold_thresh_left;
        pend_thresh_right <= hold_thresh_right;
        held              <= 1'b1;
      end
      if (capture) begin
        pend_new <= 1'b1;
      end else if (take) begin
        pend_new <= 1'b0;
      end
    end
  end

  // Back to the fabric
  sync_2ff u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (request_synced),
    .q   (acknowledge)
  );

  sync_2ff u_held_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (held),
    .q   (held_synced)
  );

  assign core_cfg = held_synced;

endmodule
