// Shared types and sizes
package cps_pkg;

  localparam int HANDLES = 128;
  localparam int SLOTS = 16;
  localparam int BANKS = 8;
  localparam int BEATS = 128;
  localparam int LANES = 8;
  localparam int POOL_SIZE = 64;

  typedef logic [6:0] handle_t;
  typedef logic [3:0] slot_t;
  typedef logic [2:0] bank_t;
  typedef logic [4:0] weight_t;
  typedef logic [7:0] func_t;

  typedef struct packed {
    logic    last_x;
    logic    last_y;
    handle_t dest;
    handle_t src_x;
    handle_t src_y;
    weight_t weight_a;
    weight_t weight_b;
    weight_t constant;
    func_t   func;
  } op_t;

  typedef struct packed {
    logic [33:0] unused;
    handle_t     dest;
    func_t       func;
    weight_t     weight_a;
    weight_t     weight_b;
    weight_t     constant;
  } payload_t;

  // Weight b and the constant of every block operation
  localparam weight_t OP_WEIGHT_B = 5'd1;
  localparam weight_t OP_CONSTANT = 5'd0;

  // Opcodes of the command port
  localparam logic [3:0] OPCODE_ADD = 4'd1;
  localparam logic [3:0] OPCODE_SUB = 4'd2;
  localparam logic [3:0] OPCODE_CMP = 4'd3;
  localparam logic [3:0] OPCODE_MUL = 4'd4;

endpackage
