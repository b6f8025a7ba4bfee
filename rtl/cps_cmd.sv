// Command unit
module cps_cmd
  import cps_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cmd_valid,
  output logic               cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cmd_rsp_valid,
  input  logic               cmd_rsp_ready,
  output logic [31:0]        cmd_rsp_data,
  input  logic [6:0]         pool_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*7-1:0]    pool_handles,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               op_valid,
  input  logic               op_ready,
  output op_t                op,
  output logic               flush_valid,
  input  logic               flush_ready,
  output logic [6:0]         flush_dest_base,
  output logic [5:0]         flush_dest_count,
  input  logic               flush_done,
  output logic               busy,
  output logic [31:0]        commands_done
);

  // Function table indices
  localparam func_t FUNC_IDENTITY    = 8'h00;
  localparam func_t FUNC_MOD4        = 8'h01;
  localparam func_t FUNC_DIV4        = 8'h02;
  localparam func_t FUNC_ADD_MOD     = 8'h10;
  localparam func_t FUNC_ADD_CARRY   = 8'h11;
  localparam func_t FUNC_ADD_STATE   = 8'h12;
  localparam func_t FUNC_CARRY_MERGE = 8'h13;
  localparam func_t FUNC_SUB_MOD     = 8'h18;
  localparam func_t FUNC_SUB_BORROW  = 8'h19;
  localparam func_t FUNC_SUB_STATE   = 8'h1A;
  localparam func_t FUNC_CMP_BLOCK   = 8'h20;
  localparam func_t FUNC_CMP_MERGE   = 8'h21;
  localparam func_t FUNC_MUL_LOW     = 8'h28;
  localparam func_t FUNC_MUL_HIGH    = 8'h29;
  localparam func_t FUNC_MUL_FULL    = 8'h2A;

  // Logical operand {kind, index}
  localparam logic [1:0] KIND_A = 2'd0;
  localparam logic [1:0] KIND_B = 2'd1;
  localparam logic [1:0] KIND_D = 2'd2;
  localparam logic [1:0] KIND_T = 2'd3;

  localparam logic [5:0] MUL_BUDGET = 6'd26;
  localparam logic [5:0] MUL_SKEW = 6'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CHECK,
    STATE_SCAN,
    STATE_RUN,
    STATE_FLUSH,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  typedef enum logic [2:0] {
    PHASE_LEAF,
    PHASE_MERGE,
    PHASE_SUM,
    PHASE_FINAL,
    PHASE_LAST,
    PHASE_ROW,
    PHASE_COMPARE,
    PHASE_REDUCE
  } phase_t;

  // Index bit 5 is dropped because every index is below 32
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] operand(input logic [1:0] kind, input logic [5:0] index);
    return {kind, index[4:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  state_t state;

  // Command port registers
  logic         command_valid;
  logic         command_ready;
  logic [38:0]  command_word;
  logic         command_accept;
  logic         response_taken;
  logic [3:0]   opcode;
  logic [5:0]   blocks;
  logic [6:0]   dst_base;
  logic [6:0]   a_base;
  logic [6:0]   b_base;
  logic [7:0]   tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_ready <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      command_ready <= cmd_ready;
      response_taken <= cmd_rsp_valid && cmd_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_word <= {cmd_data[55:48], cmd_data[38:32], cmd_data[30:24], cmd_data[22:16], cmd_data[9:0]};
  end

  // A transfer is seen one cycle late, so cmd_ready is high only every other idle cycle
  assign command_accept = state == STATE_IDLE && command_valid && command_ready;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      opcode <= command_word[3:0];
      blocks <= command_word[9:4];
      dst_base <= command_word[16:10];
      a_base <= command_word[23:17];
      b_base <= command_word[30:24];
      tag <= command_word[38:31];
    end
  end

  // Derived command values
  logic       is_sub;
  logic       is_cmp;
  logic       is_mul;
  logic [5:0] blocks_minus_1;
  logic [5:0] blocks_minus_2;
  logic [5:0] dest_count;
  logic [5:0] budget;
  logic [2:0] levels;
  logic       opcode_bad;
  logic       blocks_bad;
  logic       range_bad;
  logic       overlap_bad;
  logic       pool_short;
  logic [7:0] a_end;
  logic [7:0] b_end;
  logic [7:0] dst_end;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      is_sub <= opcode == OPCODE_SUB;
      is_cmp <= opcode == OPCODE_CMP;
      is_mul <= opcode == OPCODE_MUL;
      opcode_bad <= opcode == 4'd0 || opcode > OPCODE_MUL;
      blocks_bad <= blocks < 6'd8 || blocks > 6'd32;
      blocks_minus_1 <= blocks - 6'd1;
      blocks_minus_2 <= blocks - 6'd2;
      a_end <= {1'b0, a_base} + {2'b00, blocks};
      b_end <= {1'b0, b_base} + {2'b00, blocks};
      if (opcode == OPCODE_CMP) begin
        dest_count <= 6'd1;
        dst_end <= {1'b0, dst_base} + 8'd1;
        budget <= blocks;
      end else begin
        dest_count <= blocks;
        dst_end <= {1'b0, dst_base} + {2'b00, blocks};
        budget <= opcode == OPCODE_MUL ? MUL_BUDGET : blocks - 6'd1;
      end
      if (blocks > 6'd16) begin
        levels <= 3'd5;
      end else if (blocks > 6'd8) begin
        levels <= 3'd4;
      end else begin
        levels <= 3'd3;
      end
    end
  end

  // Range, overlap and pool size checks
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      range_bad <= a_end > 8'd128 || b_end > 8'd128 || dst_end > 8'd128;
      overlap_bad <= ({1'b0, dst_base} < a_end && {1'b0, a_base} < dst_end)
                  || ({1'b0, dst_base} < b_end && {1'b0, b_base} < dst_end);
      pool_short <= pool_count < {1'b0, budget};
    end
  end

  // Scan the used temporaries against the destination range
  logic [5:0] scan_index;
  logic [6:0] scan_handle;
  logic       scan_handle_valid;
  logic       scan_hit;
  logic       scan_last;

  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      scan_index <= '0;
      scan_handle_valid <= 1'b0;
      scan_hit <= 1'b0;
    end else if (state == STATE_SCAN) begin
      scan_index <= scan_index + 6'd1;
      scan_handle <= pool_handles[7*scan_index[4:0] +: 7];
      scan_handle_valid <= scan_index < budget;
      if (scan_handle_valid && {1'b0, scan_handle} >= {1'b0, dst_base} && {1'b0, scan_handle} < dst_end) begin
        scan_hit <= 1'b1;
      end
    end
  end

  // Scan ends two cycles after the last index, once its compare is in scan_hit
  assign scan_last = scan_index == budget + 6'd1;

  logic command_error;

  assign command_error = opcode_bad || blocks_bad || range_bad || overlap_bad || pool_short;

  // Sequencer counters
  phase_t     phase;
  logic [5:0] outer;
  logic [5:0] inner;
  logic [1:0] slot;
  logic [5:0] width;
  logic [5:0] half;
  logic [5:0] remain;
  logic       sequence_done;
  logic       advance;

  assign advance = !op_valid || op_ready;

  // Sequencer step outputs
  logic       step_valid;
  logic [6:0] step_dest;
  logic [6:0] step_x;
  logic [6:0] step_y;
  logic       step_sum;
  logic       step_last;
  func_t      step_func;
  logic       step_end;

  // Next counter values
  phase_t     phase_next;
  logic [5:0] outer_next;
  logic [5:0] inner_next;
  logic [1:0] slot_next;
  logic [5:0] width_next;
  logic [5:0] half_next;
  logic [5:0] remain_next;

  // Tree level masks
  logic [5:0] low_mask;
  logic [5:0] high_mask;
  logic [5:0] level_bit;
  logic [5:0] low_position;
  logic       upper_parity;

  assign low_mask = (6'd1 << outer[2:0]) - 6'd1;
  assign level_bit = 6'd1 << outer[2:0];
  assign high_mask = ~(low_mask | level_bit);
  assign low_position = (inner & high_mask) | low_mask;
  assign upper_parity = ^(inner & high_mask);

  // MUL column indices
  logic [5:0] column_product;
  logic [5:0] column_digit;
  logic [5:0] column_merge;
  logic [2:0] column_previous;
  logic       digit_first;

  assign column_product = outer + inner;
  assign column_digit = column_product - MUL_SKEW;
  assign column_merge = column_product - 2 * MUL_SKEW;
  assign column_previous = column_merge[2:0] - 3'd1;
  assign digit_first = inner == MUL_SKEW;

  // CMP group handles
  logic [5:0] high_count;
  logic [5:0] high_round;
  logic [5:0] high_smear;
  logic [5:0] high_span;
  logic       spare_is_dest;
  logic       spare_is_low;

  // Round the upper group size up to a power of two, which names the level of its last op
  assign high_count = remain < half ? remain : half;
  assign high_round = high_count - 6'd1;
  assign high_smear = high_round | (high_round >> 1) | (high_round >> 2) | (high_round >> 3);
  assign high_span = high_smear + 6'd1;
  assign spare_is_dest = outer[0] == levels[0];
  assign spare_is_low = outer[0] != levels[0];

  always_comb begin
    step_valid = 1'b1;
    step_dest = operand(KIND_D, 6'd0);
    step_x = operand(KIND_A, inner);
    step_y = operand(KIND_B, inner);
    step_sum = 1'b0;
    step_last = 1'b0;
    step_func = is_sub ? FUNC_SUB_MOD : FUNC_ADD_MOD;
    step_end = 1'b0;
    phase_next = phase;
    outer_next = outer;
    inner_next = inner + 6'd1;
    slot_next = slot;
    width_next = width;
    half_next = half;
    remain_next = remain;
    case (phase)
      // Leaf states and the top block sum
      PHASE_LEAF: begin
        if (inner == 6'd0) begin
          step_func = is_sub ? FUNC_SUB_BORROW : FUNC_ADD_CARRY;
        end else if (inner != blocks_minus_1) begin
          step_dest = ^inner ? operand(KIND_T, inner - 6'd1) : operand(KIND_D, inner);
          step_func = is_sub ? FUNC_SUB_STATE : FUNC_ADD_STATE;
        end else begin
          step_dest = operand(KIND_T, blocks_minus_2);
        end
        if (inner == blocks_minus_1) begin
          phase_next = PHASE_MERGE;
          outer_next = '0;
          inner_next = '0;
        end
      end

      // Sklansky level, positions with the level bit set
      PHASE_MERGE: begin
        step_valid = (inner & level_bit) != 6'd0;
        step_func = FUNC_CARRY_MERGE;
        if (upper_parity) begin
          step_dest = operand(KIND_T, inner - 6'd1);
          step_x = operand(KIND_D, inner);
          step_y = operand(KIND_T, low_position - 6'd1);
        end else begin
          step_dest = operand(KIND_D, inner);
          step_x = operand(KIND_T, inner - 6'd1);
          step_y = operand(KIND_D, low_position);
        end
        if (inner == blocks_minus_2) begin
          phase_next = PHASE_SUM;
          inner_next = level_bit;
        end
      end

      // Block sums whose partner handle is free after this level
      PHASE_SUM: begin
        step_dest = operand(KIND_T, inner - 6'd1);
        if (inner == blocks_minus_2 || inner == (level_bit << 1) - 6'd1) begin
          if ((level_bit << 1) <= blocks_minus_2) begin
            phase_next = PHASE_MERGE;
            outer_next = outer + 6'd1;
            inner_next = '0;
          end else begin
            phase_next = PHASE_FINAL;
            inner_next = blocks_minus_1;
          end
        end
      end

      // Results from the top block down
      PHASE_FINAL: begin
        step_dest = operand(KIND_D, inner);
        step_x = operand(KIND_T, inner - 6'd1);
        step_y = operand(KIND_D, inner - 6'd1);
        inner_next = inner - 6'd1;
        if (inner == 6'd1) begin
          phase_next = PHASE_LAST;
        end
      end

      PHASE_LAST: begin
        step_x = operand(KIND_A, 6'd0);
        step_y = operand(KIND_B, 6'd0);
        step_end = 1'b1;
      end

      // MUL row: product, low digit, high digit, merge, each skewed by four columns
      PHASE_ROW: begin
        slot_next = slot + 2'd1;
        inner_next = inner;
        case (slot)
          2'd0: begin
            step_valid = outer != 6'd0 && inner < width;
            step_dest = operand(KIND_T, {3'b000, column_product[2:0]});
            step_x = operand(KIND_A, outer);
            step_y = operand(KIND_B, inner);
            step_func = FUNC_MUL_FULL;
          end
          2'd1, 2'd2: begin
            step_valid = inner >= MUL_SKEW && inner < width + MUL_SKEW - {5'd0, slot == 2'd2};
            if (slot == 2'd2) begin
              step_dest = operand(KIND_T, {3'b010, column_digit[2:0]});
            end else if (digit_first) begin
              step_dest = operand(KIND_D, column_digit);
            end else begin
              step_dest = operand(KIND_T, {3'b001, column_digit[2:0]});
            end
            if (outer == 6'd0) begin
              step_x = operand(KIND_A, 6'd0);
              step_y = operand(KIND_B, column_digit);
              step_func = slot == 2'd2 ? FUNC_MUL_HIGH : FUNC_MUL_LOW;
            end else begin
              step_x = digit_first ? operand(KIND_T, {5'b01100, ~outer[0]}) : operand(KIND_D, column_digit);
              step_y = operand(KIND_T, {3'b000, column_digit[2:0]});
              step_sum = 1'b1;
              step_last = slot == 2'd2 || column_digit == blocks_minus_1;
              step_func = slot == 2'd2 ? FUNC_DIV4 : FUNC_MOD4;
            end
          end
          default: begin
            step_valid = inner > 2 * MUL_SKEW && inner < width + 2 * MUL_SKEW;
            step_dest = inner == 2 * MUL_SKEW + 6'd1 ? operand(KIND_T, {5'b01100, outer[0]}) : operand(KIND_D, column_merge);
            step_x = operand(KIND_T, {3'b001, column_merge[2:0]});
            step_y = operand(KIND_T, {3'b010, column_previous});
            step_sum = 1'b1;
            step_last = 1'b1;
            step_func = FUNC_IDENTITY;
            inner_next = inner + 6'd1;
            if (inner == width + 2 * MUL_SKEW - 6'd1) begin
              inner_next = '0;
              outer_next = outer + 6'd1;
              width_next = width - 6'd1;
              step_end = outer == blocks_minus_1;
            end
          end
        endcase
      end

      // CMP block compares
      PHASE_COMPARE: begin
        step_func = FUNC_CMP_BLOCK;
        if (inner != 6'd0 || levels[0]) begin
          step_dest = operand(KIND_T, inner);
        end
        if (inner == blocks_minus_1) begin
          phase_next = PHASE_REDUCE;
          outer_next = 6'd1;
          inner_next = '0;
          half_next = 6'd1;
          remain_next = blocks_minus_1;
        end
      end

      // CMP reduction level, groups of two halves
      default: begin
        step_func = FUNC_CMP_MERGE;
        step_x = operand(KIND_T, inner + half - high_span + 6'd1);
        if (inner != 6'd0) begin
          step_dest = operand(KIND_T, inner - (half << 1) + 6'd1);
          step_y = operand(KIND_T, inner - half + 6'd1);
        end else begin
          step_dest = spare_is_dest ? operand(KIND_D, 6'd0) : operand(KIND_T, 6'd0);
          step_y = spare_is_low ? operand(KIND_D, 6'd0) : operand(KIND_T, 6'd0);
        end
        inner_next = inner + (half << 1);
        remain_next = remain - (half << 1);
        if (remain <= (half << 1)) begin
          outer_next = outer + 6'd1;
          inner_next = '0;
          half_next = half << 1;
          remain_next = blocks - (half << 1);
          step_end = outer[2:0] == levels;
        end
      end
    endcase
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (state == STATE_SCAN) begin
      outer <= '0;
      inner <= '0;
      slot <= '0;
      width <= blocks;
      half <= 6'd1;
      remain <= blocks_minus_1;
      sequence_done <= 1'b0;
      if (is_mul) begin
        phase <= PHASE_ROW;
      end else if (is_cmp) begin
        phase <= PHASE_COMPARE;
      end else begin
        phase <= PHASE_LEAF;
      end
    end else if (state == STATE_RUN && advance && !sequence_done) begin
      phase <= phase_next;
      outer <= outer_next;
      inner <= inner_next;
      slot <= slot_next;
      width <= width_next;
      half <= half_next;
      remain <= remain_next;
      sequence_done <= step_end;
    end
  end

  // Logical op register
  logic       logical_valid;
  logic [6:0] logical_dest;
  logic [6:0] logical_x;
  logic [6:0] logical_y;
  logic       logical_sum;
  logic       logical_last;
  func_t      logical_func;

  always_ff @(posedge clk) begin
    if (rst) begin
      logical_valid <= 1'b0;
    end else if (advance) begin
      logical_valid <= state == STATE_RUN && !sequence_done && step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      logical_dest <= step_dest;
      logical_x <= step_x;
      logical_y <= step_y;
      logical_sum <= step_sum;
      logical_last <= step_last;
      logical_func <= step_func;
    end
  end

  // Resolve logical operands to handles
  function automatic handle_t resolve(input logic [6:0] logical, input handle_t a, input handle_t b,
                                      input handle_t d, input logic [64*7-1:0] pool);
    case (logical[6:5])
      KIND_A: return a + {2'b00, logical[4:0]};
      KIND_B: return b + {2'b00, logical[4:0]};
      KIND_D: return d + {2'b00, logical[4:0]};
      default: return pool[7*logical[4:0] +: 7];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else if (advance) begin
      op_valid <= logical_valid;
    end
  end

  logic    op_last;
  handle_t op_dest;
  handle_t op_src_x;
  handle_t op_src_y;
  weight_t op_weight_a;
  func_t   op_func;

  always_ff @(posedge clk) begin
    if (advance) begin
      op_last <= logical_last;
      op_dest <= resolve(logical_dest, a_base, b_base, dst_base, pool_handles);
      op_src_x <= resolve(logical_x, a_base, b_base, dst_base, pool_handles);
      op_src_y <= resolve(logical_y, a_base, b_base, dst_base, pool_handles);
      op_weight_a <= logical_sum ? 5'd1 : 5'd4;
      op_func <= logical_func;
    end
  end

  // Drive weight b and the constant without a register, they never change
  always_comb begin
    op.last_x = op_last;
    op.last_y = op_last;
    op.dest = op_dest;
    op.src_x = op_src_x;
    op.src_y = op_src_y;
    op.weight_a = op_weight_a;
    op.weight_b = OP_WEIGHT_B;
    op.constant = OP_CONSTANT;
    op.func = op_func;
  end

  // Issued op count
  logic [15:0] op_count;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      op_count <= '0;
    end else if (op_valid && op_ready) begin
      op_count <= op_count + 16'd1;
    end
  end

  // Flush handshake and completion
  logic flush_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
    end else if (flush_valid) begin
      flush_valid <= !flush_ready;
    end else if (state == STATE_RUN && sequence_done && !logical_valid && !op_valid) begin
      flush_valid <= 1'b1;
    end
  end

  assign flush_dest_base = dst_base;
  assign flush_dest_count = dest_count;

  // Catch flush_done even when it comes with the flush handshake
  always_ff @(posedge clk) begin
    if (state == STATE_CHECK) begin
      flush_seen <= 1'b0;
    end else if (flush_done) begin
      flush_seen <= 1'b1;
    end
  end

  // Command state
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_accept) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        state_next = STATE_CHECK;
      end
      STATE_CHECK: begin
        state_next = STATE_SCAN;
      end
      STATE_SCAN: begin
        if (command_error) begin
          state_next = STATE_RESPOND;
        end else if (scan_last && scan_hit) begin
          state_next = STATE_RESPOND;
        end else if (scan_last) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (flush_valid && flush_ready) begin
          state_next = STATE_FLUSH;
        end
      end
      STATE_FLUSH: begin
        state_next = STATE_WAIT;
      end
      STATE_WAIT: begin
        if (flush_seen || flush_done) begin
          state_next = STATE_RESPOND;
        end
      end
      default: begin
        if (response_taken) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      cmd_ready <= 1'b0;
    end else begin
      state <= state_next;
      cmd_ready <= state_next == STATE_IDLE && state == STATE_IDLE && !cmd_ready;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_rsp_valid <= 1'b0;
    end else if (cmd_rsp_valid) begin
      cmd_rsp_valid <= !cmd_rsp_ready;
    end else if (state != STATE_RESPOND && state_next == STATE_RESPOND) begin
      cmd_rsp_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_RESPOND && state_next == STATE_RESPOND) begin
      cmd_rsp_data <= {op_count, 7'd0, state == STATE_SCAN, tag};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commands_done <= '0;
    end else if (response_taken) begin
      commands_done <= commands_done + 32'd1;
    end
  end

  assign busy = state != STATE_IDLE || command_accept;

endmodule
