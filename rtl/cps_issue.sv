// Block sequencer and bootstrap output port
module cps_issue
  import cps_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Block grants from the scheduler
  output logic         issue_accept,
  input  logic         issue_valid,
  input  slot_t        issue_x_slot,
  input  slot_t        issue_y_slot,
  input  logic         issue_payload_valid,
  // The upper bits of the payload word are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  payload_t     issue_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         issue_read_done,
  output logic         issue_capture_done,

  // Function table writes
  input  logic         table_write_valid,
  output logic         table_write_ready,
  input  logic [7:0]   table_write_index,
  input  logic [63:0]  table_write_data,

  // Bank reads
  output logic         issue_hold_next,
  output logic         issue_read_x,
  output logic         issue_read_y,
  output logic [2:0]   issue_x_bank,
  output logic [2:0]   issue_y_bank,
  output logic [7:0]   issue_x_address,
  output logic [7:0]   issue_y_address,
  output logic [7:0]   x_select,
  output logic [7:0]   y_select,

  // Lane control
  output logic         operand_x_enable,
  output logic         operand_y_enable,
  output logic         product_enable,
  output logic         result_enable,
  output logic [4:0]   weight_a,
  output logic [4:0]   weight_b,
  output logic [4:0]   constant_term,

  // Bootstrap input stream, data comes from the lanes
  output logic         bsi_valid,
  output logic         bsi_first,
  output logic         bsi_last,
  output logic [6:0]   bsi_handle,
  output logic [63:0]  bsi_lut,
  input  logic         bsi_credit,

  output logic [15:0]  blocks_issued,
  output logic [9:0]   issue_credits
);

  localparam logic [1:0] MODE_DUAL = 2'd0;
  localparam logic [1:0] MODE_SINGLE = 2'd1;
  localparam logic [1:0] MODE_ALTERNATE = 2'd2;

  // Register credit pulses at the port
  logic credit_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= bsi_credit;
    end
  end

  // Hold the pipeline while no credit is left for the next beat
  // The hold is loaded from the next-cycle count, so a beat enters the output register only with a credit for it.
  logic       hold;
  logic       lane_hold;
  logic       advance;
  logic       lane_advance;
  logic       count_is_one;
  logic       beat_load;
  logic [9:0] credit_count_next;
  logic       product_valid;

  assign advance = !hold;
  assign lane_advance = !lane_hold;
  assign beat_load = advance && product_valid;
  assign credit_count_next = issue_credits + {9'd0, credit_pulse} - {9'd0, beat_load};
  assign issue_hold_next = rst || (!credit_pulse && (hold || (count_is_one && beat_load)));

  // Keep a separate copy of the hold for the lane clock gates
  (* keep *) always_ff @(posedge clk) begin
    hold <= issue_hold_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    lane_hold <= issue_hold_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_credits <= '0;
      count_is_one <= 1'b0;
    end else begin
      issue_credits <= credit_count_next;
      count_is_one <= credit_count_next == 10'd1;
    end
  end

  // Address stage of the read sequencer
  logic       address_valid;
  slot_t      address_x_slot;
  slot_t      address_y_slot;
  logic [1:0] address_mode;
  logic [6:0] address_beat;
  logic [6:0] address_beat_plus;
  logic       address_part;
  logic       address_first;
  logic       address_last;
  logic       address_penultimate;
  logic       address_more;

  assign address_penultimate = address_valid && ((address_mode == MODE_ALTERNATE) ? (address_beat == 7'd127 && !address_part) : (address_beat == 7'd126));
  assign address_more = address_valid && !address_last;

  // Pick the next read: the running block, the waiting block, or a new grant
  logic       pending_valid;
  slot_t      pending_x_slot;
  slot_t      pending_y_slot;
  slot_t      start_x_slot;
  slot_t      start_y_slot;
  logic       next_valid;
  slot_t      next_x_slot;
  slot_t      next_y_slot;
  logic [1:0] next_mode;
  logic [6:0] next_beat;
  logic       next_part;
  logic       next_first;
  logic       next_read_x;
  logic       next_read_y;
  logic       next_last;

  assign start_x_slot = pending_valid ? pending_x_slot : issue_x_slot;
  assign start_y_slot = pending_valid ? pending_y_slot : issue_y_slot;

  always_comb begin
    if (address_more) begin
      next_valid = 1'b1;
      next_x_slot = address_x_slot;
      next_y_slot = address_y_slot;
      next_mode = address_mode;
      next_first = 1'b0;
      if (address_mode == MODE_ALTERNATE && !address_part) begin
        next_beat = address_beat;
        next_part = 1'b1;
      end else begin
        next_beat = address_beat_plus;
        next_part = 1'b0;
      end
      next_read_x = address_mode != MODE_ALTERNATE || !next_part;
      next_read_y = address_mode == MODE_DUAL || (address_mode == MODE_ALTERNATE && next_part);
    end else begin
      next_valid = pending_valid || issue_valid;
      next_x_slot = start_x_slot;
      next_y_slot = start_y_slot;
      next_first = 1'b1;
      next_beat = 7'd0;
      next_part = 1'b0;
      next_read_x = 1'b1;
      next_read_y = 1'b1;
      if (start_x_slot == start_y_slot) begin
        next_mode = MODE_SINGLE;
      end else if (start_x_slot[3:1] == start_y_slot[3:1]) begin
        next_mode = MODE_ALTERNATE;
      end else begin
        next_mode = MODE_DUAL;
      end
    end
  end

  assign next_last = next_valid && next_beat == 7'd127 && (next_mode != MODE_ALTERNATE || next_part);

  // Broadcast the next read to the banks
  // The first read of a block asks for x and y without its mode, which arrives late with the grant. A bank that
  // holds both sources reads x first, as every mode requires.
  assign issue_read_x = next_valid && next_read_x;
  assign issue_read_y = next_valid && next_read_y;
  assign issue_x_bank = next_x_slot[3:1];
  assign issue_y_bank = next_y_slot[3:1];
  assign issue_x_address = {next_x_slot[0], next_beat};
  assign issue_y_address = {next_y_slot[0], next_beat};

  // Advance the address stage
  // The last-read flag and the following beat are registered here, so that the next read is chosen by a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_last <= 1'b0;
    end else if (advance) begin
      address_valid <= next_valid;
      address_last <= next_last;
    end
    if (advance) begin
      address_x_slot <= next_x_slot;
      address_y_slot <= next_y_slot;
      address_mode <= next_mode;
      address_beat <= next_beat;
      address_beat_plus <= next_beat + 7'd1;
      address_part <= next_part;
      address_first <= next_first;
    end
  end

  // Keep a grant that cannot start at once
  logic start_now;

  assign start_now = advance && !address_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (issue_valid && !(start_now && !pending_valid)) begin
      pending_valid <= 1'b1;
    end else if (start_now) begin
      pending_valid <= 1'b0;
    end
    if (issue_valid) begin
      pending_x_slot <= issue_x_slot;
      pending_y_slot <= issue_y_slot;
    end
  end

  // Accept a grant when the running block has at most one read left after this cycle
  logic accept_ready;
  logic address_valid_after;
  logic address_last_after;
  logic address_penultimate_after;
  logic pending_valid_after;

  always_comb begin
    if (advance) begin
      address_valid_after = next_valid;
      address_last_after = next_last;
      address_penultimate_after = next_valid && ((next_mode == MODE_ALTERNATE) ? (next_beat == 7'd127 && !next_part) : (next_beat == 7'd126));
    end else begin
      address_valid_after = address_valid;
      address_last_after = address_last;
      address_penultimate_after = address_penultimate;
    end
    pending_valid_after = (pending_valid || issue_valid) && !(start_now && !(pending_valid && issue_valid));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_ready <= 1'b0;
    end else begin
      accept_ready <= !pending_valid_after && (!address_valid_after || address_last_after || address_penultimate_after);
    end
  end

  assign issue_accept = accept_ready && !issue_valid;
  assign issue_read_done = advance && address_last;

  // Tag each read as it moves to the SRAM output and the capture registers
  logic       sram_valid;
  logic       sram_load_x;
  logic       sram_load_y;
  logic       sram_complete;
  logic       sram_first;
  logic       sram_beat_first;
  logic       sram_beat_last;
  logic [7:0] sram_x_select;
  logic [7:0] sram_y_select;
  logic       capture_valid;
  logic       capture_load_x;
  logic       capture_load_y;
  logic       capture_complete;
  logic       capture_first;
  logic       capture_beat_first;
  logic       capture_beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else if (advance) begin
      sram_valid <= address_valid;
      capture_valid <= sram_valid;
    end
    if (advance) begin
      sram_load_x <= address_mode != MODE_ALTERNATE || !address_part;
      sram_load_y <= address_mode != MODE_ALTERNATE || address_part;
      sram_complete <= address_mode != MODE_ALTERNATE || address_part;
      sram_first <= address_first;
      sram_beat_first <= address_beat == 7'd0;
      sram_beat_last <= address_beat == 7'd127;
      sram_x_select <= 8'd1 << address_x_slot[3:1];
      sram_y_select <= 8'd1 << address_y_slot[3:1];
      capture_load_x <= sram_load_x;
      capture_load_y <= sram_load_y;
      capture_complete <= sram_complete;
      capture_first <= sram_first;
      capture_beat_first <= sram_beat_first;
      capture_beat_last <= sram_beat_last;
      x_select <= sram_x_select;
      y_select <= sram_y_select;
    end
  end

  // Flag the last read's word leaving the capture registers, under the same hold as the lanes
  assign issue_capture_done = advance && capture_valid && capture_complete && capture_beat_last;

  // Catch the block payload
  // These registers are not held, so a payload or table read in flight always lands.
  logic [4:0]  block_weight_a;
  logic [4:0]  block_weight_b;
  logic [4:0]  block_constant;
  logic [6:0]  block_dest;
  logic [63:0] block_lut;

  always_ff @(posedge clk) begin
    if (issue_payload_valid) begin
      block_weight_a <= issue_payload.weight_a;
      block_weight_b <= issue_payload.weight_b;
      block_constant <= issue_payload.constant;
      block_dest <= issue_payload.dest;
    end
  end

  // Accept a table write and keep it until the table is free
  logic        table_write_pending;
  logic [7:0]  table_write_address;
  logic [63:0] table_write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write_pending <= 1'b0;
      table_write_ready <= 1'b0;
    end else begin
      if (table_write_valid && table_write_ready) begin
        table_write_pending <= 1'b1;
        table_write_ready <= 1'b0;
      end else if (table_write_pending && !issue_payload_valid) begin
        table_write_pending <= 1'b0;
        table_write_ready <= 1'b1;
      end else begin
        table_write_ready <= !table_write_pending;
      end
    end
    if (table_write_valid && table_write_ready) begin
      table_write_address <= table_write_index;
      table_write_word <= table_write_data;
    end
  end

  // Register the table inputs beside the macro, the block read ahead of a waiting write
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic        table_read_valid;
  logic [63:0] table_read_data;
  logic        lut_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      table_enable <= issue_payload_valid || table_write_pending;
      table_write <= !issue_payload_valid && table_write_pending;
      table_read_valid <= table_enable && !table_write;
    end
    if (issue_payload_valid) begin
      table_address <= issue_payload.func;
    end else if (table_write_pending) begin
      table_address <= table_write_address;
    end
  end

  cps_sram_256x64 u_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_word),
    .read_data    (table_read_data)
  );

  cps_clock_gate u_lut_gate (
    .clk         (clk),
    .enable      (table_read_valid),
    .test_enable (scan_en),
    .gated_clock (lut_clock)
  );

  always_ff @(posedge lut_clock) begin
    block_lut <= table_read_data;
  end

  // Operand stage, block values move in with the first read
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic [4:0] operand_constant;
  logic [6:0] operand_dest;
  logic       operand_block_load;

  assign operand_block_load = advance && capture_valid && capture_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= capture_valid && capture_complete;
    end
    if (advance) begin
      operand_first <= capture_beat_first;
      operand_last <= capture_beat_last;
    end
    if (operand_block_load) begin
      weight_a <= block_weight_a;
      weight_b <= block_weight_b;
      operand_constant <= block_constant;
      operand_dest <= block_dest;
    end
  end

  // Product stage, the table entry joins with the first beat
  logic        product_first;
  logic        product_last;
  logic [6:0]  product_dest;
  logic [63:0] product_lut;
  logic        product_block_load;
  logic        product_block_clock;

  assign product_block_load = advance && operand_valid && operand_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= operand_valid;
    end
    if (advance) begin
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  cps_clock_gate u_product_block_gate (
    .clk         (clk),
    .enable      (product_block_load),
    .test_enable (scan_en),
    .gated_clock (product_block_clock)
  );

  always_ff @(posedge product_block_clock) begin
    product_dest <= operand_dest;
    product_lut <= block_lut;
  end

  // Output register, cleared while held
  logic output_block_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      bsi_valid <= 1'b0;
      bsi_first <= 1'b0;
      bsi_last <= 1'b0;
      blocks_issued <= '0;
    end else begin
      bsi_valid <= beat_load;
      if (advance) begin
        bsi_first <= product_first;
        bsi_last <= product_last;
      end
      if (beat_load && product_first) begin
        blocks_issued <= blocks_issued + 16'd1;
      end
    end
  end

  // Clear the handle in reset, so that the port is known before the first block
  cps_clock_gate u_output_block_gate (
    .clk         (clk),
    .enable      ((beat_load && product_first) || rst),
    .test_enable (scan_en),
    .gated_clock (output_block_clock)
  );

  always_ff @(posedge output_block_clock) begin
    if (rst) begin
      bsi_handle <= '0;
    end else begin
      bsi_handle <= product_dest;
    end
    bsi_lut <= product_lut;
  end

  // Drive the lane clock gates from the lane copy of the hold
  assign operand_x_enable = lane_advance && capture_valid && capture_load_x;
  assign operand_y_enable = lane_advance && capture_valid && capture_load_y;
  assign product_enable = lane_advance && operand_valid;
  assign result_enable = lane_advance && product_valid;
  assign constant_term = operand_last ? operand_constant : 5'd0;

endmodule
