// Lowest set bit finder
module cps_first_set #(
  parameter int WIDTH = 128,
  localparam int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [BITS-1:0]  index
);

  localparam int SIZE = 1 << BITS;

  logic [BITS:0][SIZE-1:0]            level_found;
  logic [BITS:0][SIZE-1:0][BITS-1:0]  level_index;

  // Pad the request to a power of two
  for (genvar n = 0; n < SIZE; n++) begin : leaf
    if (n < WIDTH) begin : used
      assign level_found[0][n] = request[n];
    end else begin : padding
      assign level_found[0][n] = 1'b0;
    end
    assign level_index[0][n] = '0;
  end

  // Merge pairs, preferring the lower half
  for (genvar k = 1; k <= BITS; k++) begin : level
    for (genvar n = 0; n < SIZE; n++) begin : node
      if (n < (SIZE >> k)) begin : merge
        logic left_found;
        assign left_found = level_found[k-1][2*n];
        assign level_found[k][n] = left_found | level_found[k-1][2*n+1];
        for (genvar b = 0; b < BITS; b++) begin : index_bit
          if (b == k - 1) begin : top
            assign level_index[k][n][b] = ~left_found;
          end else if (b < k - 1) begin : lower
            assign level_index[k][n][b] = left_found ? level_index[k-1][2*n][b] : level_index[k-1][2*n+1][b];
          end else begin : upper
            assign level_index[k][n][b] = 1'b0;
          end
        end
      end else begin : unused
        assign level_found[k][n] = 1'b0;
        assign level_index[k][n] = '0;
      end
    end
  end

  assign found = level_found[BITS][0];
  assign index = level_index[BITS][0];

endmodule
