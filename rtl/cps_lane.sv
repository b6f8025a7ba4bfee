// Linear lane
module cps_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_x_enable,
  input  logic        operand_y_enable,
  input  logic        product_enable,
  input  logic        result_enable,
  input  logic [31:0] x_word,
  input  logic [31:0] y_word,
  input  logic [4:0]  weight_a,
  input  logic [4:0]  weight_b,
  input  logic [4:0]  constant_term,
  output logic [31:0] result
);

  // Gate the clock of each register group
  logic operand_x_clock;
  logic operand_y_clock;
  logic product_clock;
  logic result_clock;

  cps_clock_gate u_operand_x_gate (
    .clk         (clk),
    .enable      (operand_x_enable),
    .test_enable (scan_en),
    .gated_clock (operand_x_clock)
  );

  cps_clock_gate u_operand_y_gate (
    .clk         (clk),
    .enable      (operand_y_enable),
    .test_enable (scan_en),
    .gated_clock (operand_y_clock)
  );

  cps_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  cps_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  // Capture operands
  logic [31:0] operand_x;
  logic [31:0] operand_y;

  always_ff @(posedge operand_x_clock) begin
    operand_x <= x_word;
  end

  always_ff @(posedge operand_y_clock) begin
    operand_y <= y_word;
  end

  // Form partial products
  // The top weight bit has negative weight, so its term is inverted and its +1 rides in bit 0 of the second term.
  logic [31:0] partial [11];

  always_comb begin
    partial[0] = weight_a[0] ? operand_x : 32'd0;
    partial[1] = (weight_a[1] ? {operand_x[30:0], 1'b0} : 32'd0) | {31'd0, weight_a[4]};
    partial[2] = weight_a[2] ? {operand_x[29:0], 2'b0} : 32'd0;
    partial[3] = weight_a[3] ? {operand_x[28:0], 3'b0} : 32'd0;
    partial[4] = weight_a[4] ? ~{operand_x[27:0], 4'b0} : 32'd0;
    partial[5] = weight_b[0] ? operand_y : 32'd0;
    partial[6] = (weight_b[1] ? {operand_y[30:0], 1'b0} : 32'd0) | {31'd0, weight_b[4]};
    partial[7] = weight_b[2] ? {operand_y[29:0], 2'b0} : 32'd0;
    partial[8] = weight_b[3] ? {operand_y[28:0], 3'b0} : 32'd0;
    partial[9] = weight_b[4] ? ~{operand_y[27:0], 4'b0} : 32'd0;
    partial[10] = {constant_term, 27'd0};
  end

  // Reduce eleven terms to two in five carry-save levels
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum [2];
  logic [31:0] level3_carry [2];
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;
  logic [31:0] level5_sum;
  logic [31:0] level5_carry;

  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i] = sum3(partial[3*i], partial[3*i+1], partial[3*i+2]);
      level1_carry[i] = carry3(partial[3*i], partial[3*i+1], partial[3*i+2]);
    end

    level2_sum[0] = sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1] = sum3(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = carry3(level1_carry[1], level1_sum[2], level1_carry[2]);

    level3_sum[0] = sum3(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry[0] = carry3(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_sum[1] = sum3(level2_carry[1], partial[9], partial[10]);
    level3_carry[1] = carry3(level2_carry[1], partial[9], partial[10]);

    level4_sum = sum3(level3_sum[0], level3_carry[0], level3_sum[1]);
    level4_carry = carry3(level3_sum[0], level3_carry[0], level3_sum[1]);

    level5_sum = sum3(level4_sum, level4_carry, level3_carry[1]);
    level5_carry = carry3(level4_sum, level4_carry, level3_carry[1]);
  end

  // Register the product in carry-save form
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  always_ff @(posedge product_clock) begin
    product_sum <= level5_sum;
    product_carry <= level5_carry;
  end

  // Resolve the sum into the output register
  always_ff @(posedge result_clock) begin
    result <= product_sum + product_carry;
  end

endmodule
