// Oldest ready entry wait checker
module cps_tb_grant_check
  import cps_bench_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input logic                   clk,
  input logic                   rst,
  input logic [DEPTH-1:0]       live,
  input logic [DEPTH-1:0]       insert_mask_q,
  input logic [DEPTH-1:0]       ready_x_q,
  input logic [DEPTH-1:0]       ready_y_q,
  input logic [DEPTH-1:0]       age_q [DEPTH],
  input cps_pkg::slot_t         slot_x_q [DEPTH],
  input cps_pkg::slot_t         slot_y_q [DEPTH],
  input logic                   issue_accept,
  input logic                   fill_grant_fire,
  input logic                   return_grant_fire,
  input logic                   evict_claim,
  input cps_pkg::slot_t         choice_slot,
  input cps_pkg::slot_t         evict_slot,
  input logic                   evict_pending,
  input logic [15:0]            slot_used_q,
  input logic [7:0]             owner_registered,
  input logic [7:0]             ready_banks
);

  // The oldest ready entry and its wait in cycles that could take a grant
  int         oldest;
  logic [7:0] oldest_banks;
  int         wait_cycles;
  int         wait_claims;
  int         worst_wait;
  int         worst_claims;
  longint unsigned waits;
  longint unsigned claims_in;
  longint unsigned kept_out;

  initial begin
    oldest = -1;
    wait_cycles = 0;
    wait_claims = 0;
    worst_wait = 0;
    worst_claims = 0;
    waits = 0;
    claims_in = 0;
    kept_out = 0;
  end

  // Entry j was inserted before entry i
  function automatic bit older(int j, int i);
    if (j < i)
      return age_q[j][i];
    return !age_q[i][j];
  endfunction

  // Close the wait of the entry that stops being the oldest ready one
  function automatic void close_wait();
    if (oldest < 0)
      return;
    waits++;
    if (wait_cycles > worst_wait) begin
      worst_wait = wait_cycles;
      worst_claims = wait_claims;
    end
    if (grant_wait_limit > 0 && wait_cycles > grant_wait_limit)
      fail($sformatf("oldest ready entry %0d (banks %08b) waited %0d accepting cycles with %0d claims on its banks meanwhile, limit %0d",
                     oldest, oldest_banks, wait_cycles, wait_claims, grant_wait_limit));
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      oldest = -1;
    end else begin
      logic [DEPTH-1:0] ready;
      int found;
      ready = live & ~insert_mask_q & ready_x_q & ready_y_q;
      found = -1;
      for (int i = 0; i < DEPTH; i++)
        if (ready[i] && found < 0) begin
          bit first;
          first = 1'b1;
          for (int j = 0; j < DEPTH; j++)
            if (j != i && ready[j] && older(j, i))
              first = 1'b0;
          if (first)
            found = i;
        end
      if (found != oldest) begin
        close_wait();
        oldest = found;
        wait_cycles = 0;
        wait_claims = 0;
        if (found >= 0)
          oldest_banks = (8'(1) << slot_x_q[found][3:1]) | (8'(1) << slot_y_q[found][3:1]);
      end

      // Count claims that would find a place in the reserved banks, and evicts that wait for them
      if (fill_grant_fire || return_grant_fire) begin
        for (int slot = 0; slot < 16; slot++)
          if (!slot_used_q[slot] && !owner_registered[slot / 2] && ready_banks[slot / 2] && choice_slot != 4'(slot)) begin
            kept_out++;
            break;
          end
      end
      if (evict_pending && !owner_registered[evict_slot[3:1]] && ready_banks[evict_slot[3:1]])
        kept_out++;
      kept_out_claims = kept_out;

      // Count its accepting cycles and the claims on its banks
      if (oldest >= 0) begin
        if (issue_accept)
          wait_cycles++;
        if (((fill_grant_fire || return_grant_fire) && oldest_banks[choice_slot[3:1]])
            || (evict_claim && oldest_banks[evict_slot[3:1]])) begin
          wait_claims++;
          claims_in++;
        end
      end
    end
  end

  final
    $display("oldest_ready: %0d waits, worst %0d accepting cycles with %0d claims on its banks, %0d claims in all, %0d kept out of the reserved banks",
             waits, worst_wait, worst_claims, claims_in, kept_out);

endmodule
