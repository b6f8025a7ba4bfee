// Small first-in first-out queue
module cps_handle_fifo #(
  parameter int WIDTH = 7,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries_q;
  logic [POINTER_BITS-1:0]     read_pointer_q;
  logic [POINTER_BITS-1:0]     write_pointer_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic                        push_fire;
  logic                        pop_fire;

  assign empty = (count_q == '0);
  assign full = (count_q == COUNT_BITS'(DEPTH));
  assign count = count_q;
  assign head = entries_q[read_pointer_q];
  assign push_fire = push & ~full;
  assign pop_fire = pop & ~empty;

  // Store on push
  always_ff @(posedge clk) begin
    if (push_fire) begin
      entries_q[write_pointer_q] <= push_data;
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push_fire) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop_fire) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push_fire) - COUNT_BITS'(pop_fire);
    end
  end

endmodule
