// Banks, crossbar, lanes and stream ports
module cps_datapath
  import cps_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Block grants
  output logic         issue_accept,
  input  logic         issue_valid,
  input  slot_t        issue_x_slot,
  input  slot_t        issue_y_slot,
  input  logic         issue_payload_valid,
  input  payload_t     issue_payload,
  output logic         issue_read_done,
  output logic         issue_capture_done,

  // Fill
  output logic         fill_slot_request,
  input  logic         fill_slot_grant,
  input  slot_t        fill_slot,
  input  logic         fill_discard,
  output logic         fill_write_done,

  // Return
  output logic         return_slot_request,
  output handle_t      return_handle,
  input  logic         return_slot_grant,
  input  slot_t        return_slot,
  input  logic         return_to_evict,
  output logic         return_write_done,

  // Evict
  input  logic         evict_start,
  input  slot_t        evict_slot,
  input  logic         evict_from_return,
  output logic         evict_stream_done,

  // Function table writes
  input  logic         table_write_valid,
  output logic         table_write_ready,
  input  logic [7:0]   table_write_index,
  input  logic [63:0]  table_write_data,

  // HBM streams
  input  logic         hbm_fill_valid,
  output logic         hbm_fill_ready,
  input  logic [255:0] hbm_fill_data,
  output logic         hbm_evict_valid,
  input  logic         hbm_evict_ready,
  output logic [255:0] hbm_evict_data,

  // Bootstrap input stream
  output logic         bsi_valid,
  output logic         bsi_first,
  output logic         bsi_last,
  output logic [255:0] bsi_data,
  output logic [6:0]   bsi_handle,
  output logic [63:0]  bsi_lut,
  input  logic         bsi_credit,

  // Bootstrap return
  input  logic         bsr_valid,
  input  logic         bsr_last,
  input  logic [255:0] bsr_data,
  input  logic [6:0]   bsr_handle,
  output logic         bsr_credit,

  // Status
  output logic [15:0]  blocks_issued,
  output logic [9:0]   issue_credits
);

  // Block sequencer, credits and output port
  logic         issue_hold_next;
  logic         issue_read_x;
  logic         issue_read_y;
  logic [2:0]   issue_x_bank;
  logic [2:0]   issue_y_bank;
  logic [7:0]   issue_x_address;
  logic [7:0]   issue_y_address;
  logic [7:0]   x_select;
  logic [7:0]   y_select;
  logic         operand_x_enable;
  logic         operand_y_enable;
  logic         product_enable;
  logic         result_enable;
  logic [4:0]   weight_a;
  logic [4:0]   weight_b;
  logic [4:0]   constant_term;

  cps_issue u_issue (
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
    .table_write_valid   (table_write_valid),
    .table_write_ready   (table_write_ready),
    .table_write_index   (table_write_index),
    .table_write_data    (table_write_data),
    .issue_hold_next     (issue_hold_next),
    .issue_read_x        (issue_read_x),
    .issue_read_y        (issue_read_y),
    .issue_x_bank        (issue_x_bank),
    .issue_y_bank        (issue_y_bank),
    .issue_x_address     (issue_x_address),
    .issue_y_address     (issue_y_address),
    .x_select            (x_select),
    .y_select            (y_select),
    .operand_x_enable    (operand_x_enable),
    .operand_y_enable    (operand_y_enable),
    .product_enable      (product_enable),
    .result_enable       (result_enable),
    .weight_a            (weight_a),
    .weight_b            (weight_b),
    .constant_term       (constant_term),
    .bsi_valid           (bsi_valid),
    .bsi_first           (bsi_first),
    .bsi_last            (bsi_last),
    .bsi_handle          (bsi_handle),
    .bsi_lut             (bsi_lut),
    .bsi_credit          (bsi_credit),
    .blocks_issued       (blocks_issued),
    .issue_credits       (issue_credits)
  );

  // Return port
  logic         return_write;
  logic [2:0]   return_bank;
  logic [7:0]   return_address;
  logic [255:0] return_data;
  logic         drain_valid;
  logic         drain_last;
  logic         drain_ready;

  cps_return u_return (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .bsr_valid           (bsr_valid),
    .bsr_last            (bsr_last),
    .bsr_data            (bsr_data),
    .bsr_handle          (bsr_handle),
    .bsr_credit          (bsr_credit),
    .return_slot_request (return_slot_request),
    .return_handle       (return_handle),
    .return_slot_grant   (return_slot_grant),
    .return_slot         (return_slot),
    .return_to_evict     (return_to_evict),
    .return_write_done   (return_write_done),
    .return_write        (return_write),
    .return_bank         (return_bank),
    .return_address      (return_address),
    .return_data         (return_data),
    .drain_valid         (drain_valid),
    .drain_last          (drain_last),
    .drain_ready         (drain_ready)
  );

  // HBM fill and evict streams
  logic         fill_write;
  logic [2:0]   fill_bank;
  logic [7:0]   fill_address;
  logic [255:0] fill_data;
  logic         evict_read;
  logic [2:0]   evict_bank;
  logic [7:0]   evict_address;
  logic [7:0]   evict_select;
  logic [7:0]   bank_busy;
  logic [255:0] evict_word;

  cps_hbm u_hbm (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hbm_fill_valid    (hbm_fill_valid),
    .hbm_fill_ready    (hbm_fill_ready),
    .hbm_fill_data     (hbm_fill_data),
    .hbm_evict_valid   (hbm_evict_valid),
    .hbm_evict_ready   (hbm_evict_ready),
    .hbm_evict_data    (hbm_evict_data),
    .fill_slot_request (fill_slot_request),
    .fill_slot_grant   (fill_slot_grant),
    .fill_slot         (fill_slot),
    .fill_discard      (fill_discard),
    .fill_write_done   (fill_write_done),
    .evict_start       (evict_start),
    .evict_slot        (evict_slot),
    .evict_from_return (evict_from_return),
    .evict_stream_done (evict_stream_done),
    .fill_write        (fill_write),
    .fill_bank         (fill_bank),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .evict_read        (evict_read),
    .evict_bank        (evict_bank),
    .evict_address     (evict_address),
    .evict_select      (evict_select),
    .bank_busy         (bank_busy),
    .evict_word        (evict_word),
    .drain_valid       (drain_valid),
    .drain_last        (drain_last),
    .drain_data        (return_data),
    .drain_ready       (drain_ready)
  );

  // Slot banks
  logic [8*256-1:0] bank_words;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cps_bank #(
      .BANK (3'(b))
    ) u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .issue_hold_next (issue_hold_next),
      .issue_read_x    (issue_read_x),
      .issue_read_y    (issue_read_y),
      .issue_x_bank    (issue_x_bank),
      .issue_y_bank    (issue_y_bank),
      .issue_x_address (issue_x_address),
      .issue_y_address (issue_y_address),
      .fill_write      (fill_write),
      .fill_bank       (fill_bank),
      .fill_address    (fill_address),
      .fill_data       (fill_data),
      .return_write    (return_write),
      .return_bank     (return_bank),
      .return_address  (return_address),
      .return_data     (return_data),
      .evict_read      (evict_read),
      .evict_bank      (evict_bank),
      .evict_address   (evict_address),
      .captured_word   (bank_words[256*b +: 256]),
      .busy            (bank_busy[b])
    );
  end

  // Crossbar to the lanes and the evict stream
  logic [255:0] x_word;
  logic [255:0] y_word;

  cps_xbar u_xbar (
    .bank_words   (bank_words),
    .x_select     (x_select),
    .y_select     (y_select),
    .evict_select (evict_select),
    .x_word       (x_word),
    .y_word       (y_word),
    .evict_word   (evict_word)
  );

  // Lanes, the body word is in lane 7 of the last beat
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [4:0] lane_constant;

    assign lane_constant = (i == LANES - 1) ? constant_term : 5'd0;

    cps_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .operand_x_enable (operand_x_enable),
      .operand_y_enable (operand_y_enable),
      .product_enable   (product_enable),
      .result_enable    (result_enable),
      .x_word           (x_word[32*i +: 32]),
      .y_word           (y_word[32*i +: 32]),
      .weight_a         (weight_a),
      .weight_b         (weight_b),
      .constant_term    (lane_constant),
      .result           (bsi_data[32*i +: 32])
    );
  end

endmodule
