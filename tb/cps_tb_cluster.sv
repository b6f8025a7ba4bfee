// Bootstrap cluster model
module cps_tb_cluster
  import cps_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bsi_valid,
  input  logic         bsi_first,
  input  logic         bsi_last,
  input  logic [255:0] bsi_data,
  input  logic [6:0]   bsi_handle,
  input  logic [63:0]  bsi_lut,
  output logic         bsi_credit,
  output logic         bsr_valid,
  output logic         bsr_last,
  output logic [255:0] bsr_data,
  output logic [6:0]   bsr_handle,
  input  logic         bsr_credit,
  input  logic         quiet
);

  localparam int RESULTS = 64;
  localparam int STALLS = 256;

  // Settings, changed by the test between commands
  int buffer_beats = 256;
  int consume_percent = 100;
  int result_limit = RESULTS;
  int latency_min = 300;
  int latency_max = 700;
  int return_gap_percent = 0;
  int release_delay = 0;
  bit serial = 1'b0;
  bit credit_hold = 1'b0;
  int serial_quiet = 24;
  bit spacing_sweep = 1'b0;
  int spacing = 0;

  // Give no credit while a result is out, like a cluster of a few engines
  bit credit_when_idle = 1'b0;

  // Hold every result back, then return the newest first
  bit return_hold = 1'b0;
  bit newest_first = 1'b0;

  // Hold back the results of single handles
  bit hold_of [128];

  // Planned credit stalls: the beat number (since reset) that finds no credit, and the wait
  longint unsigned stall_beat [STALLS];
  int stall_wait [STALLS];
  int stall_count;
  int stall_next;
  int stall_timer;
  int stalls_done;
  int holds_checked;

  // Reset and release
  int reset_cycles;
  int release_timer;
  bit in_reset;
  bit credit_check_done;
  int release_age;

  // Issue side
  longint unsigned credits_seen;
  longint unsigned beats_seen;
  longint unsigned credits_given;
  longint unsigned credit_limit;
  int credits_owed;
  int buffer_used;
  int block_beat;
  logic [6:0] block_handle;
  logic [63:0] block_lut;
  logic [31:0] block_phase;
  int blocks_received;
  longint unsigned first_beat_cycle [$];

  // Cycles inside a block without a beat although credit was held, and blocks sent at half rate, also per handle
  int block_gaps;
  int half_rate_blocks;
  int blocks_of [128];
  int half_rate_of [128];

  // Exhausted credit, checked in the next cycle
  bit hold_check;
  logic held_first;
  logic held_last;
  logic [255:0] held_data;
  logic [6:0] held_handle;
  logic [63:0] held_lut;

  // Results in the cluster
  beat_t result_data [RESULTS][BEATS];
  logic [6:0] result_handle [RESULTS];
  longint unsigned result_ready [RESULTS];
  bit result_used [RESULTS];
  int results_held;

  // Return side
  int return_credits;
  bit returning;
  int return_index;
  int return_beat;
  longint unsigned last_return_cycle;
  int results_returned;
  int returns_since_release;

  initial begin
    bsi_credit = 1'b0;
    bsr_valid = 1'b0;
    bsr_last = 1'b0;
    bsr_data = '0;
    bsr_handle = '0;
    stall_count = 0;
    reset_cycles = 0;
    release_timer = 0;
    blocks_received = 0;
    half_rate_blocks = 0;
    for (int handle = 0; handle < 128; handle++) begin
      blocks_of[handle] = 0;
      half_rate_of[handle] = 0;
      hold_of[handle] = 1'b0;
    end
    results_returned = 0;
    stalls_done = 0;
    holds_checked = 0;
    clear_state();
  end

  function automatic void clear_state();
    in_reset = 1'b1;
    credit_check_done = 1'b0;
    release_age = 0;
    credits_seen = 0;
    beats_seen = 0;
    credits_given = 0;
    credit_limit = 64'hffff_ffff_ffff;
    credits_owed = 0;
    buffer_used = 0;
    block_beat = 0;
    block_handle = '0;
    block_lut = '0;
    block_phase = '0;
    block_gaps = 0;
    hold_check = 1'b0;
    results_held = 0;
    for (int index = 0; index < RESULTS; index++)
      result_used[index] = 1'b0;
    return_credits = 0;
    returning = 1'b0;
    return_index = 0;
    return_beat = 0;
    last_return_cycle = 0;
    returns_since_release = 0;
    stall_next = 0;
    stall_timer = 0;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Plan a credit stall before the given beat number
  function automatic void add_stall(longint unsigned beat, int wait_cycles);
    if (stall_count < STALLS) begin
      stall_beat[stall_count] = beat;
      stall_wait[stall_count] = wait_cycles;
      stall_count++;
    end
  endfunction

  function automatic void clear_stalls();
    stall_count = 0;
    stall_next = 0;
    credit_limit = 64'hffff_ffff_ffff;
  endfunction

  // Finish a block: check the packed input, apply the entry, encrypt the result
  function automatic void finish_block();
    int value;
    int output_value;
    int slot;
    value = plaintext(block_phase);
    if (value < 0) begin
      fail($sformatf("packed block %0d for handle %0d has phase %08h, not a clean plaintext", blocks_received,
                     block_handle, block_phase));
      value = 0;
    end
    output_value = int'(block_lut[4*value +: 4]);
    slot = -1;
    for (int index = 0; index < RESULTS; index++)
      if (!result_used[index] && slot < 0)
        slot = index;
    if (slot < 0) begin
      fail("bootstrap cluster model holds too many results");
      return;
    end
    encrypt(output_value);
    for (int index = 0; index < BEATS; index++)
      result_data[slot][index] = scratch[index];
    result_handle[slot] = block_handle;
    result_ready[slot] = cycle + longint'($urandom_range(latency_max, latency_min));
    result_used[slot] = 1'b1;
    results_held++;
    blocks_received++;
  endfunction

  function automatic bit returnable(int index);
    return result_used[index] && result_ready[index] <= cycle && !hold_of[result_handle[index]];
  endfunction

  // Pick a result to return, at random among those ready
  function automatic int pick_result();
    int count;
    int choice;
    int oldest;
    count = 0;
    oldest = -1;
    for (int index = 0; index < RESULTS; index++)
      if (returnable(index)) begin
        count++;
        if (oldest < 0 || result_ready[index] < result_ready[oldest])
          oldest = index;
      end
    if (count == 0)
      return -1;
    if (serial)
      return oldest;
    if (newest_first) begin
      int newest;
      newest = -1;
      for (int index = 0; index < RESULTS; index++)
        if (returnable(index) && (newest < 0 || result_ready[index] > result_ready[newest]))
          newest = index;
      return newest;
    end
    choice = $urandom_range(count - 1);
    for (int index = 0; index < RESULTS; index++)
      if (returnable(index)) begin
        if (choice == 0)
          return index;
        choice--;
      end
    return -1;
  endfunction

  int quiet_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      release_timer = 0;
      if (reset_cycles >= 3) begin
        if (bsi_valid)
          fail("bsi_valid high in core reset");
        if (bsr_credit)
          fail("bsr_credit high in core reset");
      end
      clear_state();
      bsi_credit <= 1'b0;
      bsr_valid <= 1'b0;
      bsr_last <= 1'b0;
      quiet_cycles = 0;
    end else begin
      reset_cycles <= 0;

      // Leave reset some cycles after rst_n, then send the initial credits
      if (in_reset) begin
        if (bsr_credit)
          fail("bsr_credit pulse while the bootstrap cluster is still in reset");
        if (release_timer >= release_delay && release_timer >= 4) begin
          in_reset = 1'b0;
          credits_owed = buffer_beats;
        end
        release_timer++;
      end else
        release_age++;

      // Check the issue stream against the credits seen so far
      if (hold_check) begin
        hold_check = 1'b0;
        holds_checked++;
        if (bsi_first != held_first || bsi_last != held_last || bsi_data != held_data
            || bsi_handle != held_handle || bsi_lut != held_lut)
          fail("bsi_* did not hold their values in the cycle after the credits ran out");
      end
      if (!bsi_valid && block_beat != 0 && credits_seen > beats_seen + 1)
        block_gaps++;
      if (bsi_valid) begin
        beats_seen++;
        buffer_used++;
        if (beats_seen > credits_seen)
          fail($sformatf("bsi beat %0d sent with no credit (%0d credits)", beats_seen, credits_seen));
        if (block_beat == 0) begin
          if (!bsi_first)
            fail("block starts without bsi_first");
          block_handle = bsi_handle;
          block_lut = bsi_lut;
          block_phase = '0;
          first_beat_cycle.push_back(cycle);
        end else begin
          if (bsi_first)
            fail($sformatf("bsi_first on beat %0d of a block", block_beat));
          if (bsi_handle != block_handle || bsi_lut != block_lut)
            fail($sformatf("bsi_handle or bsi_lut changed on beat %0d of a block", block_beat));
        end
        if (bsi_last != (block_beat == BEATS - 1))
          fail($sformatf("bsi_last is %0d on beat %0d", bsi_last, block_beat));
        block_phase = phase_step(block_phase, bsi_data, block_beat);
        block_beat++;
        if (block_beat == BEATS) begin
          block_beat = 0;
          if (block_gaps >= BEATS / 2) begin
            half_rate_blocks++;
            half_rate_of[block_handle]++;
          end
          blocks_of[block_handle]++;
          block_gaps = 0;
          finish_block();
        end
        if (beats_seen == credits_seen) begin
          hold_check = 1'b1;
          held_first = bsi_first;
          held_last = bsi_last;
          held_data = bsi_data;
          held_handle = bsi_handle;
          held_lut = bsi_lut;
        end
      end
      if (bsi_credit)
        credits_seen++;

      // Drain the input buffer while the engines have room for results
      if (buffer_used > 0 && results_held < result_limit && chance(consume_percent)) begin
        buffer_used--;
        credits_owed++;
      end
      if (buffer_used > buffer_beats)
        fail("bootstrap input buffer overflow");

      // Follow the planned stalls, skipping any planned too late
      while (stall_next < stall_count && stall_beat[stall_next] < credits_given)
        stall_next++;
      if (stall_next < stall_count) begin
        credit_limit = stall_beat[stall_next];
        if (beats_seen >= credit_limit && credits_given == credit_limit) begin
          stall_timer++;
          if (stall_timer >= stall_wait[stall_next]) begin
            stall_timer = 0;
            stall_next++;
            stalls_done++;
            credit_limit = (stall_next < stall_count) ? stall_beat[stall_next] : 64'hffff_ffff_ffff;
          end
        end
      end else
        credit_limit = 64'hffff_ffff_ffff;

      // Send one credit a cycle unless the test withholds them
      if (!in_reset && !credit_hold && credits_owed > 0 && credits_given < credit_limit
          && !(credit_when_idle && results_held != 0)) begin
        bsi_credit <= 1'b1;
        credits_owed--;
        credits_given++;
      end else
        bsi_credit <= 1'b0;

      // Count return credits
      if (bsr_credit && !in_reset) begin
        return_credits++;
        if (return_credits > RETURN_DEPTH)
          fail($sformatf("%0d return credits held, more than RETURN_DEPTH", return_credits));
      end

      // Expect every return credit soon after release
      if (!in_reset && !credit_check_done && release_age == 48) begin
        credit_check_done = 1'b1;
        if (returns_since_release == 0 && return_credits != RETURN_DEPTH)
          fail($sformatf("only %0d of %0d return credits arrived after reset", return_credits, RETURN_DEPTH));
      end

      // Return results, one at a time, as credits allow
      quiet_cycles = quiet ? quiet_cycles + 1 : 0;
      if (bsr_valid && bsr_last) begin
        returning = 1'b0;
        last_return_cycle = cycle;
      end
      if (!returning && !in_reset) begin
        bit start;
        start = 1'b1;
        if (serial && quiet_cycles < serial_quiet)
          start = 1'b0;
        if (cycle < last_return_cycle + longint'(spacing))
          start = 1'b0;
        if (return_hold)
          start = 1'b0;
        if (start) begin
          return_index = pick_result();
          if (return_index >= 0) begin
            returning = 1'b1;
            return_beat = 0;
            returns_since_release++;
            if (spacing_sweep)
              spacing = (spacing + 1) % 16;
          end
        end
      end
      if (returning && return_beat < BEATS && return_credits > 0 && !chance(return_gap_percent)) begin
        bsr_valid <= 1'b1;
        bsr_last <= (return_beat == BEATS - 1);
        bsr_data <= result_data[return_index][return_beat];
        bsr_handle <= result_handle[return_index];
        return_credits--;
        return_beat++;
        if (return_beat == BEATS) begin
          result_used[return_index] = 1'b0;
          results_held--;
          results_returned++;
        end
      end else begin
        bsr_valid <= 1'b0;
        bsr_last <= 1'b0;
        bsr_data <= {8{$urandom()}};
        bsr_handle <= 7'($urandom());
      end
    end
  end

endmodule
