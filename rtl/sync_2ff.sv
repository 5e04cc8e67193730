// Two-stage synchronizer for a single-bit level

module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= 1'b0;
      q      <= 1'b0;
    end else begin
      sample <= d;
      q      <= sample;
    end
  end

endmodule
