// Testbench common state
package cps_bench_pkg;

  localparam int BEATS = 128;
  localparam int WORDS = 1024;
  localparam int RETURN_DEPTH = 8;

  // A command keeps at most this many backlog entries waiting (ADD or SUB at 32 blocks, tb/backlog_peak.py)
  localparam int BACKLOG_PEAK = 47;

  typedef logic [255:0] beat_t;

  // Test key of odd words, so every mask word reaches the phase
  int unsigned key [WORDS];

  // Cycle count of clk, advanced once an edge by the top
  longint unsigned cycle;

  // Bound on the wait of the oldest ready entry in cycles that could take a grant, 0 for none
  int grant_wait_limit = 0;

  // Figures of the scheduler probes, which only the probed bench binds
  bit probes_bound = 1'b0;
  longint unsigned tags_met = 0;
  longint unsigned write_read_pairs = 0;
  int held_ready_longest = 0;
  longint unsigned kept_out_claims = 0;

  // Error record, the run stops at error_limit
  int errors;
  int error_limit = 12;
  string first_error;
  beat_t scratch [BEATS];

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  function automatic void make_key();
    for (int word = 0; word < WORDS; word++)
      key[word] = $urandom() | 32'd1;
  endfunction

  // Add one beat to a phase (body minus mask times key)
  function automatic logic [31:0] phase_step(logic [31:0] phase, beat_t beat, int index);
    logic [31:0] result;
    result = phase;
    for (int lane = 0; lane < 8; lane++) begin
      int word;
      word = 8 * index + lane;
      if (word == WORDS - 1)
        result = result + beat[32*lane +: 32];
      else
        result = result - beat[32*lane +: 32] * key[word];
    end
    return result;
  endfunction

  // Encrypt a plaintext without noise into scratch
  function automatic void encrypt(int value);
    logic [31:0] body;
    body = 32'(value) << 27;
    for (int index = 0; index < BEATS; index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int word;
        logic [31:0] mask;
        word = 8 * index + lane;
        if (word < WORDS - 1) begin
          mask = $urandom();
          scratch[index][32*lane +: 32] = mask;
          body = body + mask * key[word];
        end
      end
    end
    scratch[BEATS-1][255:224] = body;
  endfunction

  // Plaintext of a phase, or -1 when noise or the padding bit shows
  function automatic int plaintext(logic [31:0] phase);
    if (phase[26:0] != 27'd0 || phase[31])
      return -1;
    return int'(phase[30:27]);
  endfunction

endpackage
