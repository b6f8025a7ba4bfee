// Read victim checker
module cps_tb_victim_check
  import cps_bench_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   victim_fire,
  input cps_pkg::handle_t       victim_handle,
  input logic                   break_strike,
  input logic                   slots_held,
  input logic                   any_ready,
  input logic                   tag_valid_q,
  input logic                   tag_query_q,
  input logic                   tag_set_q,
  input cps_pkg::handle_t       tag_handle_q,
  input logic [DEPTH-1:0]       valid_q,
  input logic [DEPTH-1:0]       ready_x_q,
  input logic [DEPTH-1:0]       ready_y_q,
  input cps_pkg::handle_t       src_x_q [DEPTH],
  input cps_pkg::handle_t       src_y_q [DEPTH],
  input logic                   issue_valid,
  input cps_pkg::handle_t       issue_x_handle,
  input cps_pkg::handle_t       issue_y_handle
);

  // Handles given up whose clear tag has not yet been applied
  logic             open_valid [2];
  cps_pkg::handle_t open_handle [2];

  longint unsigned clear_tags;
  longint unsigned read_victims;
  longint unsigned strike_victims;

  // Longest run of cycles in which only a ready entry keeps the deadlock breaker from counting
  int held_run;
  int held_run_longest;

  initial begin
    open_valid = '{1'b0, 1'b0};
    clear_tags = 0;
    read_victims = 0;
    strike_victims = 0;
    held_run = 0;
    held_run_longest = 0;
  end

  function automatic bit read_by_entry(cps_pkg::handle_t handle);
    for (int entry = 0; entry < DEPTH; entry++)
      if (valid_q[entry] && (src_x_q[entry] == handle || src_y_q[entry] == handle))
        return 1'b1;
    return 1'b0;
  endfunction

  // Fail on an entry that is ready on the handle, or a grant that reads it
  function automatic void check_open(cps_pkg::handle_t handle);
    for (int entry = 0; entry < DEPTH; entry++)
      if (valid_q[entry] && ready_x_q[entry] && ready_y_q[entry]
          && (src_x_q[entry] == handle || src_y_q[entry] == handle))
        fail($sformatf("entry %0d is ready on handle %0d, given up with a clear tag not yet applied", entry, handle));
    if (issue_valid && (issue_x_handle == handle || issue_y_handle == handle))
      fail($sformatf("grant reads handle %0d, given up with a clear tag not yet applied", handle));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      open_valid = '{1'b0, 1'b0};
    end else begin
      held_run = (slots_held && any_ready) ? held_run + 1 : 0;
      if (held_run > held_run_longest) begin
        held_run_longest = held_run;
        held_ready_longest = held_run;
      end

      // Open each victim in the cycle it is taken
      if (victim_fire) begin
        int place;
        place = open_valid[0] ? 1 : 0;
        if (open_valid[place])
          fail("more than two clear tags outstanding");
        open_valid[place] = 1'b1;
        open_handle[place] = victim_handle;
        if (read_by_entry(victim_handle))
          read_victims++;
        if (break_strike)
          strike_victims++;
      end

      // Check every outstanding one, and close it once its tag is in the tag register
      for (int place = 0; place < 2; place++)
        if (open_valid[place]) begin
          check_open(open_handle[place]);
          if (tag_valid_q && !tag_query_q && !tag_set_q && tag_handle_q == open_handle[place]) begin
            open_valid[place] = 1'b0;
            clear_tags++;
          end
        end
    end
  end

  final
    $display("victim_check: %0d clear tags checked, %0d for handles that waiting entries read, %0d taken by the deadlock breaker; every slot held with a ready entry waiting for up to %0d cycles",
             clear_tags, read_victims, strike_victims, held_run_longest);

endmodule
