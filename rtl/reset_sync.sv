// Core reset: synchronizer, fan-out register and scan bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;
  logic rst_fanout;

  sync_2ff u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst_fanout <= ~rst_n_synced;
  end

  // In test mode the pin drives the reset net directly, because the
  // synchronizer flops sit in a scan chain and would reset the core while shifting.
  assign rst = test_mode ? ~rst_n_async : rst_fanout;

endmodule
