// Frame counts from the core to the fabric registers.
// A load fills the core's hold register and raises the request of a
// four-phase handshake. The fabric gives a one-cycle arrival pulse when it
// sees the request rise and returns its registered copy of the request as the
// acknowledge.
// The hold register does not change until the core has seen the acknowledge fall.

module stats_sync (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        load,
  input  logic [24:0] occ_left,
  input  logic [24:0] disocc_left,
  input  logic [24:0] occ_right,
  input  logic [24:0] disocc_right,
  input  logic        early,
  input  logic        overrun,
  output logic        busy,
  input  logic        hclk,
  input  logic        hresetn,
  output logic        arrive,
  output logic [24:0] arr_occ_left,
  output logic [24:0] arr_disocc_left,
  output logic [24:0] arr_occ_right,
  output logic [24:0] arr_disocc_right,
  output logic        arr_early,
  output logic        arr_overrun
);

  logic request;
  logic acknowledge;
  logic request_synced;
  logic request_seen;

  // Core side
  // The acknowledge synchronizer has no reset, so after a core reset the core
  // stays busy until the fabric has finished a handshake that was under way.
  // A core reset drops the request, but the fabric can still take the hold
  // register on the old request for about two hclk cycles. No frame can end
  // that soon after a reset of the specified length, so the register is stable.
  assign busy = request | acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request <= 1'b0;
    end else if (load & ~busy) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load & ~busy) begin
      arr_occ_left     <= occ_left;
      arr_disocc_left  <= disocc_left;
      arr_occ_right    <= occ_right;
      arr_disocc_right <= disocc_right;
      arr_early        <= early;
      arr_overrun      <= overrun;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request_seen),
    .q   (acknowledge)
  );

  // Fabric side
  // The acknowledge may fall during a fabric reset but never rises there, so
  // a request that comes during the reset stays outstanding and arrives after it.
  sync_2ff u_request_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge hclk) begin
    request_seen <= request_synced & (hresetn | request_seen);
  end

  assign arrive = request_synced & ~request_seen;

endmodule
