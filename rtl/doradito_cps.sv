// Doradito-CPS top
module doradito_cps
  import cps_pkg::*;
#(
  parameter int BACKLOG_DEPTH = 64
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         hbm_req_valid,
  input  logic         hbm_req_ready,
  output logic         hbm_req_evict,
  output logic [6:0]   hbm_req_handle,
  input  logic         hbm_fill_valid,
  output logic         hbm_fill_ready,
  input  logic [255:0] hbm_fill_data,
  output logic         hbm_evict_valid,
  input  logic         hbm_evict_ready,
  output logic [255:0] hbm_evict_data,
  input  logic         hbm_evict_done,

  output logic         bsi_valid,
  output logic         bsi_first,
  output logic         bsi_last,
  output logic [255:0] bsi_data,
  output logic [6:0]   bsi_handle,
  output logic [63:0]  bsi_lut,
  input  logic         bsi_credit,

  input  logic         bsr_valid,
  input  logic         bsr_last,
  input  logic [255:0] bsr_data,
  input  logic [6:0]   bsr_handle,
  output logic         bsr_credit,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [31:0]  cmd_rsp_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // Reset synchronizers
  logic rst;
  logic axi_rst;

  cps_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cps_reset_sync u_axi_reset (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .rst   (axi_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Host registers
  logic [6:0]              pool_count;
  logic [POOL_SIZE*7-1:0]  pool_handles;
  logic                    table_write_valid;
  logic                    table_write_ready;
  logic [7:0]              table_write_index;
  logic [63:0]             table_write_data;
  logic                    command_busy;
  logic [6:0]              backlog_count;
  logic [31:0]             commands_done;
  logic [15:0]             blocks_issued;
  logic [15:0]             fills_done;
  logic [15:0]             evicts_done;
  logic [9:0]              issue_credits;

  cps_axi u_axi (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .clk                (clk),
    .rst                (rst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .pool_count         (pool_count),
    .pool_handles       (pool_handles),
    .table_write_valid  (table_write_valid),
    .table_write_ready  (table_write_ready),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .command_busy       (command_busy),
    .backlog_count      (backlog_count),
    .commands_done      (commands_done),
    .blocks_issued      (blocks_issued),
    .fills_done         (fills_done),
    .evicts_done        (evicts_done),
    .issue_credits      (issue_credits)
  );

  // Command unit
  logic       op_valid;
  logic       op_ready;
  op_t        op;
  logic       flush_valid;
  logic       flush_ready;
  logic [6:0] flush_dest_base;
  logic [5:0] flush_dest_count;
  logic       flush_done;

  cps_cmd u_cmd (
    .clk              (clk),
    .rst              (rst),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cmd_rsp_valid    (cmd_rsp_valid),
    .cmd_rsp_ready    (cmd_rsp_ready),
    .cmd_rsp_data     (cmd_rsp_data),
    .pool_count       (pool_count),
    .pool_handles     (pool_handles),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op               (op),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_dest_base  (flush_dest_base),
    .flush_dest_count (flush_dest_count),
    .flush_done       (flush_done),
    .busy             (command_busy),
    .commands_done    (commands_done)
  );

  // Scheduler to datapath
  logic       issue_accept;
  logic       issue_valid;
  slot_t      issue_x_slot;
  slot_t      issue_y_slot;
  logic       issue_payload_valid;
  payload_t   issue_payload;
  logic       issue_read_done;
  logic       issue_capture_done;
  logic       fill_slot_request;
  logic       fill_slot_grant;
  slot_t      fill_slot;
  logic       fill_discard;
  logic       fill_write_done;
  logic       return_slot_request;
  handle_t    return_handle;
  logic       return_slot_grant;
  slot_t      return_slot;
  logic       return_to_evict;
  logic       return_write_done;
  logic       evict_start;
  slot_t      evict_slot;
  logic       evict_from_return;
  logic       evict_stream_done;

  // Dependency engine and handle map
  cps_sched #(
    .BACKLOG_DEPTH (BACKLOG_DEPTH)
  ) u_sched (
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
    .issue_accept        (issue_accept),
    .issue_valid         (issue_valid),
    .issue_x_slot        (issue_x_slot),
    .issue_y_slot        (issue_y_slot),
    .issue_payload_valid (issue_payload_valid),
    .issue_payload       (issue_payload),
    .issue_read_done     (issue_read_done),
    .issue_capture_done  (issue_capture_done),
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
    .backlog_count       (backlog_count),
    .fills_done          (fills_done),
    .evicts_done         (evicts_done)
  );

  // Banks, crossbar, lanes and stream ports
  cps_datapath u_datapath (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_accept        (issue_accept),
    .issue_valid         (issue_valid),
    .issue_x_slot        (issue_x_slot),
    .issue_y_slot        (issue_y_slot),
    .issue_payload_valid (issue_payload_valid),
    .issue_payload       (issue_payload),
    .issue_read_done     (issue_read_done),
    .issue_capture_done  (issue_capture_done),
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
    .table_write_valid   (table_write_valid),
    .table_write_ready   (table_write_ready),
    .table_write_index   (table_write_index),
    .table_write_data    (table_write_data),
    .hbm_fill_valid      (hbm_fill_valid),
    .hbm_fill_ready      (hbm_fill_ready),
    .hbm_fill_data       (hbm_fill_data),
    .hbm_evict_valid     (hbm_evict_valid),
    .hbm_evict_ready     (hbm_evict_ready),
    .hbm_evict_data      (hbm_evict_data),
    .bsi_valid           (bsi_valid),
    .bsi_first           (bsi_first),
    .bsi_last            (bsi_last),
    .bsi_data            (bsi_data),
    .bsi_handle          (bsi_handle),
    .bsi_lut             (bsi_lut),
    .bsi_credit          (bsi_credit),
    .bsr_valid           (bsr_valid),
    .bsr_last            (bsr_last),
    .bsr_data            (bsr_data),
    .bsr_handle          (bsr_handle),
    .bsr_credit          (bsr_credit),
    .blocks_issued       (blocks_issued),
    .issue_credits       (issue_credits)
  );

endmodule
