// Return slot bit 0 proof
module return_slot_even (
  input logic              clk,
  input logic              rst,
  input logic              op_valid,
  input cps_pkg::op_t      op,
  input logic              flush_valid,
  input logic [6:0]        flush_dest_base,
  input logic [5:0]        flush_dest_count,
  input logic              insert_room,
  input logic              partner_valid,
  input logic [7:0]        partner_banks,
  input logic              oldest_valid,
  input cps_pkg::handle_t  oldest_x,
  input cps_pkg::handle_t  oldest_y,
  input logic              issue_valid,
  input cps_pkg::bank_t    issue_x_bank,
  input cps_pkg::bank_t    issue_y_bank,
  input cps_pkg::handle_t  issue_x_handle,
  input cps_pkg::handle_t  issue_y_handle,
  input logic              issue_read_done,
  input logic              issue_capture_done,
  input logic              any_ready,
  input logic              ready_now,
  input logic [7:0]        ready_banks,
  input logic [6:0]        backlog_count,
  input logic              fill_slot_request,
  input logic              fill_write_done,
  input logic              return_slot_request,
  input cps_pkg::handle_t  return_handle,
  input logic              return_write_done,
  input logic              evict_stream_done,
  input logic              hbm_req_ready,
  input logic              hbm_evict_done
);

  logic             op_ready;
  logic             flush_ready;
  logic             flush_done;
  logic             insert_valid;
  cps_pkg::handle_t insert_src_x;
  cps_pkg::handle_t insert_src_y;
  logic             insert_ready_x;
  logic             insert_ready_y;
  cps_pkg::slot_t   insert_slot_x;
  cps_pkg::slot_t   insert_slot_y;
  cps_pkg::handle_t insert_dest;
  cps_pkg::func_t   insert_func;
  cps_pkg::weight_t insert_weight_a;
  logic             tag_valid;
  logic             tag_query;
  logic             tag_set;
  cps_pkg::handle_t tag_handle;
  cps_pkg::slot_t   tag_slot;
  logic [7:0]       bank_blocked;
  logic             select_hold;
  logic             oldest_request;
  logic             fill_slot_grant;
  cps_pkg::slot_t   fill_slot;
  logic             fill_discard;
  logic             return_slot_grant;
  cps_pkg::slot_t   return_slot;
  logic             return_to_evict;
  logic             evict_start;
  cps_pkg::slot_t   evict_slot;
  logic             evict_from_return;
  logic             hbm_req_valid;
  logic             hbm_req_evict;
  cps_pkg::handle_t hbm_req_handle;
  logic [15:0]      fills_done;
  logic [15:0]      evicts_done;

  cps_map residency (.*);

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst);

  // Check the slot of every write grant that comes from the grant register. Such a grant was decided without
  // a partner query, so it took a bank with both slots free, and the finder names the even slot of that pair.
  always_comb
    if (started && return_slot_grant && !return_to_evict && !residency.return_grant_late)
      assert (!return_slot[0]);

endmodule
