// Reset synchronizer
module cps_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_first;

  // Sample the port reset twice
  always_ff @(posedge clk) begin
    reset_first <= ~rst_n;
    rst <= reset_first;
  end

endmodule
