// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic      we_in,
  input  logic [63:0] wd_in,
  input  logic      clk,
  input  logic      ce_in
);

  logic [63:0] memory [128];

  // Store a written word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read a word
  // The output goes unknown after a write or an idle cycle, so that any use of it shows in four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
