// Tag meeting recorder
module cps_tb_meet_check
  import cps_bench_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             fill_done,
  input logic             return_done,
  input cps_pkg::handle_t fill_handle,
  input cps_pkg::handle_t return_handle,
  input logic             insert_fire,
  input cps_pkg::handle_t insert_dest,
  input cps_pkg::handle_t insert_src_x,
  input cps_pkg::handle_t insert_src_y
);

  // Handle returned as a fill completed, and the cycle its next writer entered
  logic             met_valid;
  cps_pkg::handle_t met_handle;
  logic             writer_seen;
  longint unsigned  writer_cycle;

  initial begin
    probes_bound = 1'b1;
    met_valid = 1'b0;
    writer_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      met_valid = 1'b0;
      writer_seen = 1'b0;
    end else begin
      // A writer of the returned handle, then a reader within two cycles
      if (insert_fire && met_valid) begin
        if (writer_seen && (insert_src_x == met_handle || insert_src_y == met_handle)) begin
          if (cycle - writer_cycle <= 2) begin
            write_read_pairs++;
            $display("meet_check: writer and reader of handle %0d entered at cycles %0d and %0d", met_handle,
                     writer_cycle, cycle);
          end
          met_valid = 1'b0;
        end
        if (insert_dest == met_handle) begin
          writer_seen = 1'b1;
          writer_cycle = cycle;
        end
      end

      // A fill and a return complete together, so their set tags meet
      if (fill_done && return_done) begin
        tags_met++;
        met_valid = 1'b1;
        met_handle = return_handle;
        writer_seen = 1'b0;
        $display("meet_check: fill of handle %0d and return of handle %0d completed at cycle %0d", fill_handle,
                 return_handle, cycle);
      end
    end
  end

endmodule
