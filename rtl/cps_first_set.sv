// Lowest set bit finder
module cps_first_set #(
  parameter int WIDTH = 128,
  localparam int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [BITS-1:0]  index
);

  // Split at the largest power of two below the width, the lower half wins
  localparam int HALF = 1 << (BITS - 1);
  localparam int UPPER = WIDTH - HALF;

  if (WIDTH == 2) begin : pair
    assign found = request[0] | request[1];
    assign index = ~request[0];
  end else begin : split
    logic                 lower_found;
    logic [BITS-2:0]      lower_index;
    logic                 upper_found;
    logic [BITS-2:0]      upper_index;

    cps_first_set #(
      .WIDTH (HALF)
    ) lower (
      .request (request[HALF-1:0]),
      .found   (lower_found),
      .index   (lower_index)
    );

    // Search the upper part the same way, a single bit needs no index
    if (UPPER == 1) begin : upper_bit
      assign upper_found = request[HALF];
      assign upper_index = '0;
    end else begin : upper_part
      logic [$clog2(UPPER)-1:0] upper_short;

      cps_first_set #(
        .WIDTH (UPPER)
      ) upper (
        .request (request[WIDTH-1:HALF]),
        .found   (upper_found),
        .index   (upper_short)
      );

      assign upper_index = (BITS - 1)'(upper_short);
    end

    assign found = lower_found | upper_found;
    assign index = lower_found ? {1'b0, lower_index} : {1'b1, upper_index};
  end

endmodule
