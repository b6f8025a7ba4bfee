// Scheduler top
module cps_sched #(
  parameter int BACKLOG_DEPTH = 96
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              op_valid,
  output logic              op_ready,
  input  cps_pkg::op_t      op,
  input  logic              flush_valid,
  output logic              flush_ready,
  input  logic [6:0]        flush_dest_base,
  input  logic [5:0]        flush_dest_count,
  output logic              flush_done,

  input  logic              issue_accept,
  output logic              issue_valid,
  output logic [3:0]        issue_x_slot,
  output logic [3:0]        issue_y_slot,
  output logic              issue_payload_valid,
  output cps_pkg::payload_t issue_payload,
  input  logic              issue_read_done,
  input  logic              issue_capture_done,

  input  logic              fill_slot_request,
  output logic              fill_slot_grant,
  output logic [3:0]        fill_slot,
  output logic              fill_discard,
  input  logic              fill_write_done,

  input  logic              return_slot_request,
  input  logic [6:0]        return_handle,
  output logic              return_slot_grant,
  output logic [3:0]        return_slot,
  output logic              return_to_evict,
  input  logic              return_write_done,

  output logic              evict_start,
  output logic [3:0]        evict_slot,
  output logic              evict_from_return,
  input  logic              evict_stream_done,

  output logic              hbm_req_valid,
  input  logic              hbm_req_ready,
  output logic              hbm_req_evict,
  output logic [6:0]        hbm_req_handle,
  input  logic              hbm_evict_done,

  output logic [6:0]        backlog_count,
  output logic [15:0]       fills_done,
  output logic [15:0]       evicts_done
);

  // Links between the map and the backlog
  logic                  insert_valid;
  logic                  insert_room;
  cps_pkg::handle_t      insert_src_x;
  cps_pkg::handle_t      insert_src_y;
  logic                  insert_ready_x;
  logic                  insert_ready_y;
  cps_pkg::slot_t        insert_slot_x;
  cps_pkg::slot_t        insert_slot_y;
  cps_pkg::handle_t      insert_dest;
  cps_pkg::func_t        insert_func;
  cps_pkg::weight_t      insert_weight_a;
  logic                  tag_valid;
  logic                  tag_query;
  logic                  tag_set;
  cps_pkg::handle_t      tag_handle;
  cps_pkg::slot_t        tag_slot;
  logic                  partner_valid;
  logic [7:0]            partner_banks;
  logic [7:0]            bank_blocked;
  logic                  select_hold;
  logic                  oldest_request;
  logic                  oldest_valid;
  cps_pkg::handle_t      oldest_x;
  cps_pkg::handle_t      oldest_y;
  cps_pkg::handle_t      issue_x_handle;
  cps_pkg::handle_t      issue_y_handle;
  logic                  any_ready;
  logic                  ready_now;
  logic [7:0]            ready_banks;

  cps_dep #(
    .BACKLOG_DEPTH (BACKLOG_DEPTH)
  ) dependency (
    .clk                 (clk),
    .rst                 (rst),
    .insert_valid        (insert_valid),
    .insert_room         (insert_room),
    .insert_src_x        (insert_src_x),
    .insert_src_y        (insert_src_y),
    .insert_ready_x      (insert_ready_x),
    .insert_ready_y      (insert_ready_y),
    .insert_slot_x       (insert_slot_x),
    .insert_slot_y       (insert_slot_y),
    .insert_dest         (insert_dest),
    .insert_func         (insert_func),
    .insert_weight_a     (insert_weight_a),
    .tag_valid           (tag_valid),
    .tag_query           (tag_query),
    .tag_set             (tag_set),
    .tag_handle          (tag_handle),
    .tag_slot            (tag_slot),
    .partner_valid       (partner_valid),
    .partner_banks       (partner_banks),
    .bank_blocked        (bank_blocked),
    .issue_accept        (issue_accept),
    .select_hold         (select_hold),
    .oldest_request      (oldest_request),
    .oldest_valid        (oldest_valid),
    .oldest_x            (oldest_x),
    .oldest_y            (oldest_y),
    .issue_valid         (issue_valid),
    .issue_x_slot        (issue_x_slot),
    .issue_y_slot        (issue_y_slot),
    .issue_x_handle      (issue_x_handle),
    .issue_y_handle      (issue_y_handle),
    .issue_payload_valid (issue_payload_valid),
    .issue_payload       (issue_payload),
    .any_ready           (any_ready),
    .ready_now           (ready_now),
    .ready_banks         (ready_banks),
    .backlog_count       (backlog_count)
  );

  cps_map residency (
    .clk                 (clk),
    .rst                 (rst),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op                  (op),
    .flush_valid         (flush_valid),
    .flush_ready         (flush_ready),
    .flush_dest_base     (flush_dest_base),
    .flush_dest_count    (flush_dest_count),
    .flush_done          (flush_done),
    .insert_valid        (insert_valid),
    .insert_room         (insert_room),
    .insert_src_x        (insert_src_x),
    .insert_src_y        (insert_src_y),
    .insert_ready_x      (insert_ready_x),
    .insert_ready_y      (insert_ready_y),
    .insert_slot_x       (insert_slot_x),
    .insert_slot_y       (insert_slot_y),
    .insert_dest         (insert_dest),
    .insert_func         (insert_func),
    .insert_weight_a     (insert_weight_a),
    .tag_valid           (tag_valid),
    .tag_query           (tag_query),
    .tag_set             (tag_set),
    .tag_handle          (tag_handle),
    .tag_slot            (tag_slot),
    .partner_valid       (partner_valid),
    .partner_banks       (partner_banks),
    .bank_blocked        (bank_blocked),
    .select_hold         (select_hold),
    .oldest_request      (oldest_request),
    .oldest_valid        (oldest_valid),
    .oldest_x            (oldest_x),
    .oldest_y            (oldest_y),
    .issue_valid         (issue_valid),
    .issue_x_bank        (issue_x_slot[3:1]),
    .issue_y_bank        (issue_y_slot[3:1]),
    .issue_x_handle      (issue_x_handle),
    .issue_y_handle      (issue_y_handle),
    .issue_read_done     (issue_read_done),
    .issue_capture_done  (issue_capture_done),
    .any_ready           (any_ready),
    .ready_now           (ready_now),
    .ready_banks         (ready_banks),
    .backlog_count       (backlog_count),
    .fill_slot_request   (fill_slot_request),
    .fill_slot_grant     (fill_slot_grant),
    .fill_slot           (fill_slot),
    .fill_discard        (fill_discard),
    .fill_write_done     (fill_write_done),
    .return_slot_request (return_slot_request),
    .return_handle       (return_handle),
    .return_slot_grant   (return_slot_grant),
    .return_slot         (return_slot),
    .return_to_evict     (return_to_evict),
    .return_write_done   (return_write_done),
    .evict_start         (evict_start),
    .evict_slot          (evict_slot),
    .evict_from_return   (evict_from_return),
    .evict_stream_done   (evict_stream_done),
    .hbm_req_valid       (hbm_req_valid),
    .hbm_req_ready       (hbm_req_ready),
    .hbm_req_evict       (hbm_req_evict),
    .hbm_req_handle      (hbm_req_handle),
    .hbm_evict_done      (hbm_evict_done),
    .fills_done          (fills_done),
    .evicts_done         (evicts_done)
  );

endmodule
