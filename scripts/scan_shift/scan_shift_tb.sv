// Scan shift testbench
`timescale 1ps / 1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam int PERIOD = 5000;
  localparam int CHECKED = 256;
  localparam int WINDOW = 64;

  // Find the longest chain
  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] > result) result = LENGTH[k];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit sent [CHAINS][CYCLES+2];
  bit seen [CHAINS][CYCLES+2];
  int unsigned state [CHAINS];
  int failures = 0;

  doradito_cps dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the tester rate
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) axi_clk = ~axi_clk;

  // Draw the next pattern bit of a chain
  function automatic bit next_bit(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  // Find the delay and inversion that explain the last samples of a chain
  function automatic string explain(int k);
    for (int delay = 1; delay <= CYCLES - WINDOW; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits = 1'b1;
        for (int n = CYCLES - WINDOW + 1; n <= CYCLES; n++) begin
          if (seen[k][n] != (sent[k][n - delay + 1] ^ invert[0])) fits = 1'b0;
        end
        if (fits) return $sformatf("arrives after %0d cycles, %s", delay, invert ? "inverted" : "true");
      end
    end
    return "no delay within the run fits";
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 + 32'(k) * 32'h85eb_ca6b;
      sent[k][1] = next_bit(k);
      scan_in[k] = sent[k][1];
    end
    $display("Shifting %0d cycles through %0d chains, the longest %0d flops", CYCLES, CHAINS, longest());

    // Shift, sampling a fifth of a period after each rising edge
    for (int n = 1; n <= CYCLES; n++) begin
      @(posedge clk);
      #(PERIOD / 5);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        sent[k][n + 1] = next_bit(k);
        scan_in[k] = sent[k][n + 1];
      end
      if (n % 256 == 0) $display("  cycle %0d", n);
    end

    // Compare each scan output with its input one chain length earlier
    for (int k = 0; k < CHAINS; k++) begin
      automatic int misses = 0;
      for (int n = LENGTH[k]; n <= CYCLES; n++) begin
        if (seen[k][n] != (sent[k][n - LENGTH[k] + 1] ^ INVERT[k])) misses++;
      end
      if (misses == 0) begin
        $display("ok   chain %2d: %0d flops, %s, %0d bits arrived in order", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "true", CYCLES - LENGTH[k] + 1);
      end else begin
        failures++;
        $display("FAIL chain %2d: expected after %0d cycles, %s, %0d of %0d bits wrong, %s", k, LENGTH[k],
                 INVERT[k] ? "inverted" : "true", misses, CYCLES - LENGTH[k] + 1, explain(k));
      end
    end

    if (failures != 0) $fatal(1, "Scan shift failed on %0d of %0d chains", failures, CHAINS);
    $display("Scan shift passed on all %0d chains", CHAINS);
    $finish;
  end
endmodule
