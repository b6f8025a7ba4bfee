// Datapath unit testbench
`timescale 1ns/1ps
module cps_datapath_tb;
  import cps_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = ~clk;

  // DUT ports
  logic issue_accept, issue_valid, issue_payload_valid, issue_read_done, issue_capture_done;
  slot_t issue_x_slot, issue_y_slot;
  payload_t issue_payload;
  logic fill_slot_request, fill_slot_grant, fill_discard, fill_write_done;
  slot_t fill_slot;
  logic return_slot_request, return_slot_grant, return_to_evict, return_write_done;
  handle_t return_handle;
  slot_t return_slot;
  logic evict_start, evict_from_return, evict_stream_done;
  slot_t evict_slot;
  logic table_write_valid, table_write_ready;
  logic [7:0] table_write_index;
  logic [63:0] table_write_data;
  logic hbm_fill_valid, hbm_fill_ready, hbm_evict_valid, hbm_evict_ready;
  logic [255:0] hbm_fill_data, hbm_evict_data;
  logic bsi_valid, bsi_first, bsi_last, bsi_credit;
  logic [255:0] bsi_data;
  logic [6:0] bsi_handle;
  logic [63:0] bsi_lut;
  logic bsr_valid, bsr_last, bsr_credit;
  logic [255:0] bsr_data;
  logic [6:0] bsr_handle;
  logic [15:0] blocks_issued;
  logic [9:0] issue_credits;

  cps_datapath dut (.*, .scan_en(1'b0));

  // Probes
  logic [159:0] lane_state [8];
  logic [255:0] bank_capture [8];
  logic bank_by_evict [8];
  logic bank_ce_read [8];
  logic bank_rd_use [8];
  int bank_requests [8];
  logic bank_chip_enable [8];
  logic bank_write_enable [8];
  logic [7:0] bank_address [8];
  logic [255:0] bank_write_data [8];

  for (genvar i = 0; i < 8; i++) begin : g_probe
    assign lane_state[i] = {dut.g_lane[i].u_lane.operand_x, dut.g_lane[i].u_lane.operand_y,
                            dut.g_lane[i].u_lane.product_sum, dut.g_lane[i].u_lane.product_carry,
                            dut.g_lane[i].u_lane.result};
    assign bank_capture[i] = dut.g_bank[i].u_bank.captured_word;
    assign bank_by_evict[i] = dut.g_bank[i].u_bank.read_by_evict;
    assign bank_ce_read[i] = dut.g_bank[i].u_bank.chip_enable && !dut.g_bank[i].u_bank.write_enable;
    assign bank_rd_use[i] = dut.g_bank[i].u_bank.read_valid
                            && (dut.g_bank[i].u_bank.read_hold || !dut.g_bank[i].u_bank.skid_full);
    assign bank_requests[i] = int'(dut.g_bank[i].u_bank.fill_hit) + int'(dut.g_bank[i].u_bank.return_hit)
                            + int'(dut.g_bank[i].u_bank.evict_hit)
                            + int'(dut.g_bank[i].u_bank.issue_read_pending && !dut.g_bank[i].u_bank.issue_hold_next);
    assign bank_chip_enable[i] = dut.g_bank[i].u_bank.chip_enable;
    assign bank_write_enable[i] = dut.g_bank[i].u_bank.write_enable;
    assign bank_address[i] = dut.g_bank[i].u_bank.address;
    assign bank_write_data[i] = dut.g_bank[i].u_bank.write_data;
  end

  int access_checks = 0;
  int access_conflicts = 0;
  int pin_checks = 0;

  int errors = 0;
  bit table_rewrite = 0;
  int table_rewrites = 0;
  int evict_after_read = -1;
  bit hbm_fill_ready_prev = 0;
  bit table_write_ready_prev = 0;
  int credit_cap = 64;
  int cycle = 0;

  // Count an error and print the first ones
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Shadow state
  logic [255:0] shadow [16][128];
  logic [63:0] shadow_table [256];

  // Reference lane function: sign-extend, multiply, add, wrap
  function automatic logic [31:0] lane_model(logic [4:0] a, logic [4:0] b, logic [4:0] c,
                                             logic [31:0] x, logic [31:0] y, bit body);
    longint sa, sb, sc, r;
    sa = longint'($signed(a));
    sb = longint'($signed(b));
    sc = longint'($signed(c));
    r = sa * longint'(x) + sb * longint'(y);
    if (body) r = r + sc * 64'd134217728;
    return r[31:0];
  endfunction

  // Scheduler and cluster stand-ins on the issue side
  typedef struct { slot_t x; slot_t y; payload_t p; } block_t;
  block_t issue_queue [$];
  typedef struct { logic [255:0] beat [128]; logic [6:0] dest; logic [63:0] lut; int grant_cycle; } expect_t;
  expect_t expect_queue [$];
  bit issue_enable = 0;
  bit grant_next = 0;
  block_t grant_block;
  bit payload_next = 0;
  payload_t payload_hold;
  int expect_beat = 0;
  int beats_received = 0;
  int credits_given = 0;
  // Credit modes: 0 none, 1 every cycle, 2 random, 3 scripted
  int credit_mode = 0;
  int credit_percent = 50;
  // Pairs of credits to give and stall cycles after them
  int credit_script [$];
  int credit_stall = 0;
  int blocks_checked = 0;
  int first_cycles [$];
  int read_done_count = 0;
  int capture_done_count = 0;
  int hold_cycles = 0;
  int hold_checks = 0;
  int latency_worst = 0;
  int latency_best = 1000;
  logic [159:0] lane_prev [8];
  logic [255:0] capture_prev [8];
  bit hold_prev = 0;
  bit inject_valid = 0;
  int inject_cycle = 0;
  block_t inject_block;
  int inject_after_return = -1;
  block_t inject_on_return;

  // Expect a block's beats from the shadow slots and table
  function automatic expect_t make_expect(block_t blk);
    expect_t e;
    for (int k = 0; k < 128; k++)
      for (int i = 0; i < 8; i++)
        e.beat[k][32*i +: 32] = lane_model(blk.p.weight_a, blk.p.weight_b, blk.p.constant,
                                           shadow[blk.x][k][32*i +: 32], shadow[blk.y][k][32*i +: 32],
                                           k == 127 && i == 7);
    e.dest = blk.p.dest;
    e.lut = shadow_table[blk.p.func];
    return e;
  endfunction

  // Draw a block with x and y in two banks (kind 0), in one slot (1) or in one bank (2)
  function automatic block_t random_block(int kind);
    block_t blk;
    blk.x = slot_t'($urandom_range(0, 15));
    case (kind)
      0: begin do blk.y = slot_t'($urandom_range(0, 15)); while (blk.y[3:1] == blk.x[3:1]); end
      1: blk.y = blk.x;
      default: blk.y = {blk.x[3:1], ~blk.x[0]};
    endcase
    blk.p = '0;
    blk.p.dest = handle_t'($urandom_range(0, 127));
    blk.p.func = func_t'($urandom_range(0, table_rewrite ? 127 : 255));
    blk.p.weight_a = weight_t'($urandom);
    blk.p.weight_b = weight_t'($urandom);
    blk.p.constant = weight_t'($urandom);
    if (kind == 1) blk.p.weight_b = '0;
    return blk;
  endfunction

  // Random block of a kind on the given slots
  function automatic block_t placed_block(int kind, slot_t x, slot_t y);
    block_t blk;
    blk = random_block(kind);
    blk.x = x;
    blk.y = y;
    return blk;
  endfunction

  // Give credits, then stall for the given cycles
  task automatic add_credits(int credits, int stall);
    credit_script.push_back(credits);
    credit_script.push_back(stall);
  endtask

  // Allow one access per bank and cycle at the macro register inputs, with known pins under chip enable
  task automatic access_observe();
    for (int i = 0; i < 8; i++) begin
      access_checks++;
      if (bank_requests[i] > 1) begin
        access_conflicts++;
        fail($sformatf("bank %0d: %0d accesses requested in one cycle", i, bank_requests[i]));
      end
      if (bank_chip_enable[i] === 1'b1) begin
        pin_checks++;
        if ($isunknown(bank_write_enable[i]) || $isunknown(bank_address[i])
            || (bank_write_enable[i] && $isunknown(bank_write_data[i])))
          fail($sformatf("bank %0d: unknown macro input with chip enable", i));
      end else if (bank_chip_enable[i] !== 1'b0) begin
        fail($sformatf("bank %0d: chip enable unknown", i));
      end
    end
  endtask

  // Check the issue stream against the model, the credits and the hold
  task automatic issue_observe();
    if (bsi_valid) begin
      beats_received++;
      if (beats_received > credits_given) fail($sformatf("beat without credit (%0d > %0d)", beats_received, credits_given));
      if (expect_queue.size() == 0) begin
        fail("unexpected beat");
      end else begin
        if (bsi_data !== expect_queue[0].beat[expect_beat])
          fail($sformatf("block %0d beat %0d data mismatch", blocks_checked, expect_beat));
        if (bsi_first !== (expect_beat == 0)) fail($sformatf("first flag wrong at beat %0d", expect_beat));
        if (bsi_last !== (expect_beat == 127)) fail($sformatf("last flag wrong at beat %0d", expect_beat));
        if (bsi_handle !== expect_queue[0].dest) fail($sformatf("handle wrong block %0d beat %0d", blocks_checked, expect_beat));
        if (bsi_lut !== expect_queue[0].lut) fail($sformatf("table entry wrong block %0d beat %0d", blocks_checked, expect_beat));
        if (expect_beat == 0) begin
          first_cycles.push_back(cycle);
          if (cycle - expect_queue[0].grant_cycle > latency_worst) latency_worst = cycle - expect_queue[0].grant_cycle;
          if (cycle - expect_queue[0].grant_cycle < latency_best) latency_best = cycle - expect_queue[0].grant_cycle;
        end
        expect_beat++;
        if (expect_beat == 128) begin
          expect_beat = 0;
          void'(expect_queue.pop_front());
          blocks_checked++;
        end
      end
    end

    // Check the hold against the count, and that held registers keep their value
    if (dut.u_issue.hold !== (issue_credits == 0)) fail("hold does not match the credit count");
    if (hold_prev) begin
      hold_checks++;
      if (bsi_valid) fail("bsi_valid high after a held cycle");
      for (int i = 0; i < 8; i++) begin
        if (lane_state[i] !== lane_prev[i]) fail($sformatf("lane %0d changed while held", i));
        if (!bank_by_evict[i] && bank_capture[i] !== capture_prev[i]) fail($sformatf("bank %0d capture changed while held", i));
      end
    end
    hold_prev = dut.u_issue.hold;
    if (hold_prev) hold_cycles++;
    for (int i = 0; i < 8; i++) begin
      lane_prev[i] = lane_state[i];
      capture_prev[i] = bank_capture[i];
    end
    if (issue_capture_done) capture_done_count++;
    if (issue_read_done) begin
      read_done_count++;
      if (evict_after_read >= 0) begin
        evict_request_slot.push_back(slot_t'(evict_after_read));
        evict_after_read = -1;
      end
    end
  endtask

  // Drive grants, payloads and credits
  task automatic issue_drive();
    issue_valid = grant_next;
    issue_x_slot = grant_block.x;
    issue_y_slot = grant_block.y;
    issue_payload_valid = payload_next;
    issue_payload = payload_hold;
    if (grant_next) begin
      expect_t e;
      e = make_expect(grant_block);
      e.grant_cycle = cycle;
      expect_queue.push_back(e);
    end
    payload_next = grant_next;
    payload_hold = grant_block.p;

    // Give credits by mode
    bsi_credit = 0;
    case (credit_mode)
      1: bsi_credit = (credits_given - beats_received) < credit_cap;
      2: bsi_credit = ($urandom_range(0, 99) < credit_percent) && (credits_given - beats_received) < credit_cap;
      3: begin
        if (credit_stall > 0) begin
          credit_stall--;
        end else if (credit_script.size() > 0) begin
          if (credit_script[0] > 0) begin
            bsi_credit = 1;
            credit_script[0]--;
          end else begin
            void'(credit_script.pop_front());
            if (credit_script.size() > 0) credit_stall = credit_script.pop_front();
          end
        end
      end
      default: ;
    endcase
    if (bsi_credit) credits_given++;
  endtask

  // Pick the next grant
  task automatic issue_decide();
    grant_next = 0;
    if (inject_valid && cycle + 1 == inject_cycle) begin
      if (!issue_accept) fail("injected grant without issue_accept");
      grant_next = 1;
      grant_block = inject_block;
      inject_valid = 0;
    end else if (issue_enable && issue_accept && issue_queue.size() > 0) begin
      grant_next = 1;
      grant_block = issue_queue.pop_front();
    end
  endtask

  // Fabric stand-in for fills
  typedef struct { slot_t slot; bit discard; logic [255:0] beat [128]; } fill_t;
  fill_t fill_queue [$];
  fill_t fill_all [$];
  int fill_grants = 0;
  int fill_beat = 0;
  bit fill_presented = 0;
  int fill_valid_percent = 80;
  int fill_grant_delay = -1;
  int fills_done = 0;
  int fill_ready_low = 0;
  bit fill_grant_manual = 0;
  int fill_grant_at = -1;
  int fill_after_return = -1;

  // Present fill beats and grant fill slots
  task automatic fill_drive();
    if (fill_presented && hbm_fill_ready_prev) begin
      fill_beat++;
      if (fill_beat == 128) begin
        fill_beat = 0;
        void'(fill_queue.pop_front());
      end
    end
    fill_presented = fill_queue.size() > 0 && $urandom_range(0, 99) < fill_valid_percent;
    hbm_fill_valid = fill_presented;
    hbm_fill_data = fill_presented ? fill_queue[0].beat[fill_beat] : {8{$urandom}};
    if (!hbm_fill_ready) fill_ready_low++;

    // Grant a slot a few cycles after the request
    fill_slot_grant = 0;
    if (fill_grant_manual) begin
      if (fill_grant_at == cycle) begin
        fill_grant_delay = 0;
        fill_grant_manual = 0;
        fill_grant_at = -1;
      end
    end else if (fill_slot_request && fill_grant_delay < 0) fill_grant_delay = $urandom_range(0, 4);
    if (fill_grant_delay == 0) begin
      fill_t f;
      if (!fill_slot_request) fail("fill grant without request");
      f = fill_all[fill_grants];
      fill_grants++;
      fill_slot_grant = 1;
      fill_slot = f.slot;
      fill_discard = f.discard;
      fill_grant_delay = -1;
    end else if (fill_grant_delay > 0) begin
      fill_grant_delay--;
    end
    if (fill_write_done) begin
      fill_t f;
      f = fill_all[fills_done];
      if (!f.discard) for (int k = 0; k < 128; k++) shadow[f.slot][k] = f.beat[k];
      fills_done++;
    end
  endtask

  // Cluster stand-in for returns, fabric stand-in for evicts
  typedef struct { logic [6:0] handle; bit to_evict; slot_t slot; logic [255:0] beat [128]; } result_t;
  result_t result_queue [$];
  result_t result_all [$];
  int result_grants = 0;
  result_t result_write_queue [$];
  int return_latency_best = 1000;
  int result_beat = 0;
  int bsr_credits = 0;
  int bsr_credit_pulses = 0;
  int bsr_first_credit_cycle = -1;
  int reset_end_cycle = 0;
  int bsr_percent = 90;
  int return_grant_delay = -1;
  bit return_grant_fast = 0;
  int return_done_count = 0;
  int last_return_beat_cycle = 0;
  int return_latency = -1;
  typedef struct { logic [255:0] beat [128]; } evict_stream_t;
  evict_stream_t evict_expect [$];
  int evict_beat = 0;
  int evict_percent = 70;
  int evicts_checked = 0;
  // Evict ready modes: 0 always high, 1 random, 2 scripted stalls by beat, 3 bursts and long stalls
  int evict_ready_mode = 1;
  int evict_stall_map [int];
  int evict_stall_left = 0;
  int evict_stall_beat = -1;
  int evict_burst_left = 0;
  bit evict_burst_high = 1;
  bit evict_shown_prev = 0;
  bit evict_taken_prev = 0;
  bit evict_last_taken_prev = 0;
  logic [255:0] evict_data_prev;
  int evict_beats_taken = 0;
  int evict_stall_cycles = 0;
  int evict_stall_first = 0;
  int evict_stall_middle = 0;
  int evict_stall_final = 0;
  int evict_long_stalls = 0;
  int evict_run_low = 0;
  int evict_gap_errors = 0;
  int evict_first_cycle = 0;
  int evict_full_rate_streams = 0;
  int evict_slot_streams = 0;
  int evict_return_streams = 0;
  bit evict_from_slot_queue [$];
  int ce_checks = 0;
  bit bank_ce_prev [8];
  int evict_done_count = 0;
  slot_t evict_request_slot [$];
  bit evict_busy = 0;
  int evict_start_cycles [$];
  bit evict_first_seen = 0;
  int evict_wait_best [2] = '{1000, 1000};
  int evict_wait_worst [2] = '{0, 0};

  // Send results, grant return slots and start evicts
  task automatic return_drive();
    if (bsr_credit) begin
      bsr_credits++;
      bsr_credit_pulses++;
      if (bsr_first_credit_cycle < 0) bsr_first_credit_cycle = cycle;
    end
    bsr_valid = 0;
    bsr_last = 0;
    if (result_queue.size() > 0 && bsr_credits > 0 && $urandom_range(0, 99) < bsr_percent) begin
      bsr_valid = 1;
      bsr_credits--;
      bsr_data = result_queue[0].beat[result_beat];
      bsr_handle = result_queue[0].handle;
      bsr_last = result_beat == 127;
      result_beat++;
      if (result_beat == 128) begin
        result_beat = 0;
        last_return_beat_cycle = cycle;
        void'(result_queue.pop_front());
      end
    end else begin
      bsr_data = {8{$urandom}};
    end

    // Grant the return slot or send it to the evict stream
    return_slot_grant = 0;
    evict_start = 0;
    if (return_slot_request && return_grant_delay < 0) return_grant_delay = return_grant_fast ? 0 : $urandom_range(1, 4);
    if (return_grant_delay == 0 && (!result_all[result_grants].to_evict || !evict_busy)) begin
      result_t r;
      r = result_all[result_grants];
      result_grants++;
      if (!r.to_evict) result_write_queue.push_back(r);
      if (return_handle !== r.handle) fail("return handle mismatch");
      return_slot_grant = 1;
      return_slot = r.slot;
      return_to_evict = r.to_evict;
      if (r.to_evict) begin
        evict_stream_t s;
        evict_start = 1;
        evict_start_cycles.push_back(cycle);
        evict_from_return = 1;
        evict_slot = 'x;
        evict_busy = 1;
        for (int k = 0; k < 128; k++) s.beat[k] = r.beat[k];
        evict_expect.push_back(s);
        evict_from_slot_queue.push_back(0);
      end
      return_grant_delay = -1;
    end else if (return_grant_delay > 0) begin
      return_grant_delay--;
    end
    if (return_write_done) begin
      result_t r;
      r = result_write_queue.pop_front();
      for (int k = 0; k < 128; k++) shadow[r.slot][k] = r.beat[k];
      return_done_count++;
      if (cycle - last_return_beat_cycle > return_latency) return_latency = cycle - last_return_beat_cycle;
      if (cycle - last_return_beat_cycle < return_latency_best) return_latency_best = cycle - last_return_beat_cycle;
      if (inject_after_return >= 0) begin
        inject_valid = 1;
        inject_cycle = cycle + inject_after_return;
        inject_block = inject_on_return;
        inject_after_return = -1;
      end
      if (fill_after_return >= 0) begin
        fill_grant_at = cycle + fill_after_return;
        fill_after_return = -1;
      end
    end

    // Start an evict from a slot
    if (!evict_start && !evict_busy && evict_request_slot.size() > 0) begin
      evict_stream_t s;
      evict_start = 1;
      evict_start_cycles.push_back(cycle);
      evict_from_return = 0;
      evict_slot = evict_request_slot.pop_front();
      evict_busy = 1;
      for (int k = 0; k < 128; k++) s.beat[k] = shadow[evict_slot][k];
      evict_expect.push_back(s);
      evict_from_slot_queue.push_back(1);
    end
  endtask

  // Pick hbm_evict_ready by mode
  function automatic bit evict_ready_pick();
    case (evict_ready_mode)
      0: return 1;
      1: return $urandom_range(0, 99) < evict_percent;
      2: begin
        if (evict_stall_left > 0) begin
          evict_stall_left--;
          return 0;
        end
        if (hbm_evict_valid && evict_stall_map.exists(evict_beat) && evict_stall_beat != evict_beat) begin
          evict_stall_beat = evict_beat;
          evict_stall_left = evict_stall_map[evict_beat] - 1;
          return 0;
        end
        return 1;
      end
      default: begin
        if (evict_burst_left == 0) begin
          evict_burst_high = !evict_burst_high;
          if (evict_burst_high) evict_burst_left = $urandom_range(1, 24);
          else if ($urandom_range(0, 99) < 4) evict_burst_left = $urandom_range(100, 400);
          else evict_burst_left = $urandom_range(1, 6);
        end
        evict_burst_left--;
        return evict_burst_high;
      end
    endcase
  endfunction

  // Ordinary valid/ready fabric: a beat moves in a cycle with valid and ready both high
  task automatic evict_observe();
    bit taken;
    // Check that a beat not taken is held with its data
    if (evict_shown_prev && !evict_taken_prev) begin
      if (hbm_evict_valid !== 1'b1) fail("hbm_evict_valid dropped without a transfer");
      else if (hbm_evict_data !== evict_data_prev) fail("hbm_evict_data changed while held");
    end
    if ($isunknown(hbm_evict_valid)) fail("hbm_evict_valid unknown");
    // evict_stream_done pulses in the cycle after the last beat is taken
    if (evict_stream_done !== evict_last_taken_prev) fail($sformatf("evict_stream_done %0d, last beat taken the cycle before %0d", evict_stream_done, evict_last_taken_prev));
    if (evict_stream_done) begin
      evict_done_count++;
      evict_busy = 0;
    end
    // A stream from a slot has no gap between its first and last beat
    if (evict_from_slot_queue.size() > 0 && evict_from_slot_queue[0] && evict_beat > 0 && !hbm_evict_valid) begin
      evict_gap_errors++;
      fail($sformatf("gap in a slot evict stream before beat %0d", evict_beat));
    end
    if (hbm_evict_valid && evict_beat == 0 && !evict_first_seen && evict_start_cycles.size() > 0) begin
      int kind;
      int wait_cycles;
      kind = evict_from_slot_queue[0];
      wait_cycles = cycle - evict_start_cycles.pop_front();
      evict_first_seen = 1;
      if (wait_cycles < evict_wait_best[kind]) evict_wait_best[kind] = wait_cycles;
      if (wait_cycles > evict_wait_worst[kind]) evict_wait_worst[kind] = wait_cycles;
    end
    hbm_evict_ready = evict_ready_pick();
    taken = hbm_evict_valid && hbm_evict_ready;
    if (hbm_evict_valid && !hbm_evict_ready) begin
      evict_stall_cycles++;
      evict_run_low++;
      if (evict_beat == 0) evict_stall_first++;
      else if (evict_beat == 127) evict_stall_final++;
      else evict_stall_middle++;
    end else begin
      if (evict_run_low >= 100) evict_long_stalls++;
      evict_run_low = 0;
    end
    evict_last_taken_prev = 0;
    if (taken) begin
      evict_beats_taken++;
      if (evict_expect.size() == 0) begin
        fail("unexpected evict beat");
      end else begin
        if (hbm_evict_data !== evict_expect[0].beat[evict_beat]) fail($sformatf("evict %0d beat %0d mismatch", evicts_checked, evict_beat));
        if (evict_beat == 0) evict_first_cycle = cycle;
        evict_beat++;
        if (evict_beat == 128) begin
          if (evict_from_slot_queue[0]) begin
            evict_slot_streams++;
            if (cycle - evict_first_cycle == 127) evict_full_rate_streams++;
            else if (evict_ready_mode == 0) fail($sformatf("slot evict took %0d cycles at full ready", cycle - evict_first_cycle + 1));
          end else begin
            evict_return_streams++;
          end
          evict_beat = 0;
          evict_first_seen = 0;
          evict_stall_beat = -1;
          void'(evict_expect.pop_front());
          void'(evict_from_slot_queue.pop_front());
          evicts_checked++;
          evict_last_taken_prev = 1;
        end
      end
    end
    evict_shown_prev = hbm_evict_valid;
    evict_taken_prev = taken;
    evict_data_prev = hbm_evict_data;
    // A bank output is used only in the cycle right after a read
    for (int i = 0; i < 8; i++) begin
      if (bank_rd_use[i]) begin
        ce_checks++;
        if (!bank_ce_prev[i]) fail($sformatf("bank %0d output used a cycle after chip enable was low", i));
      end
      bank_ce_prev[i] = bank_ce_read[i];
    end
  endtask

  // Table writes
  int table_next = 0;
  bit table_enable = 0;
  logic [63:0] table_pending_data;
  // Load the table, or rewrite its upper half
  task automatic table_drive();
    if (table_write_valid && table_write_ready_prev) begin
      shadow_table[table_write_index] = table_write_data;
      if (table_rewrite) table_rewrites++;
      else table_next++;
    end
    if (table_rewrite) begin
      // Rewrite the upper half of the table while blocks read the lower half
      table_write_valid = $urandom_range(0, 1);
      table_write_index = 8'($urandom_range(128, 255));
      table_write_data = {$urandom, $urandom};
    end else begin
      table_write_valid = table_enable && table_next < 256 && $urandom_range(0, 3) != 0;
      table_write_index = table_next[7:0];
      table_write_data = {$urandom, $urandom};
    end
  endtask

  // Advance one cycle, observe on the falling edge, then drive
  task automatic step();
    @(negedge clk);
    cycle++;
    issue_observe();
    evict_observe();
    access_observe();
    issue_drive();
    fill_drive();
    return_drive();
    table_drive();
    hbm_fill_ready_prev = hbm_fill_ready;
    table_write_ready_prev = table_write_ready;
    #1;
    issue_decide();
  endtask

  // Run until every queued block is checked
  task automatic run_until_issue_idle(int limit);
    int start;
    start = cycle;
    while ((issue_queue.size() > 0 || expect_queue.size() > 0 || grant_next) && cycle - start < limit) step();
    if (issue_queue.size() > 0 || expect_queue.size() > 0) fail("issue did not drain");
  endtask

  // Queue evicts from slots and drained returns, then run until all are taken and done
  task automatic run_evicts(int slots, int returns, int first_slot, int slot_count, int limit, string name);
    int start;
    int target;
    int stalls [5];
    stalls = '{evict_stall_cycles, evict_stall_first, evict_stall_middle, evict_stall_final, evict_long_stalls};
    start = cycle;
    target = evicts_checked + slots + returns;
    for (int i = 0; i < returns; i++) begin
      result_t r;
      r.handle = handle_t'(60 + i);
      r.to_evict = 1;
      r.slot = '0;
      for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      result_queue.push_back(r);
      result_all.push_back(r);
    end
    for (int i = 0; i < slots; i++) evict_request_slot.push_back(slot_t'(first_slot + $urandom_range(0, slot_count - 1)));
    while ((evicts_checked < target || evict_busy || result_queue.size() > 0) && cycle - start < limit) step();
    if (evicts_checked < target || evict_busy) fail($sformatf("%s: %0d of %0d evicts taken", name, evicts_checked - target + slots + returns, slots + returns));
    $display("%s: %0d evicts in %0d cycles, stall cycles %0d (beat 0 %0d, middle %0d, beat 127 %0d), long stalls %0d",
             name, slots + returns, cycle - start, evict_stall_cycles - stalls[0], evict_stall_first - stalls[1], evict_stall_middle - stalls[2],
             evict_stall_final - stalls[3], evict_long_stalls - stalls[4]);
  endtask

  // Send one result into a slot, then grant a block a given number of cycles after return_write_done
  task automatic return_then_issue(slot_t slot, int offset, slot_t x, slot_t y, string name);
    result_t r;
    int target;
    int start_blocks;
    r.handle = handle_t'(20 + slot);
    r.to_evict = 0;
    r.slot = slot;
    for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    result_queue.push_back(r);
    result_all.push_back(r);
    target = return_done_count + 1;
    start_blocks = blocks_checked;
    inject_on_return = random_block(0);
    inject_on_return.x = x;
    inject_on_return.y = y;
    if (x == y) inject_on_return.p.weight_b = '0;
    inject_after_return = offset;
    while ((return_done_count < target || inject_valid || grant_next || expect_queue.size() > 0) && cycle < 600000) step();
    $display("%s: return into slot %0d, block x %0d y %0d granted %0d cycles after return_write_done, blocks checked %0d",
             name, slot, x, y, offset, blocks_checked - start_blocks);
    if (blocks_checked - start_blocks != 1) fail($sformatf("%s: block not checked", name));
  endtask

  // Tell a block whose reads alternate in one bank
  function automatic bit is_alternate(block_t blk);
    return blk.x != blk.y && blk.x[3:1] == blk.y[3:1];
  endfunction

  // Check the spacing of first beats from block first_index on
  task automatic check_spacing(int first_index, block_t blocks [$], string name);
    int bad;
    bad = 0;
    for (int i = first_index; i + 1 < first_cycles.size(); i++) begin
      int want;
      want = is_alternate(blocks[i - first_index]) ? 256 : 128;
      // An alternating block has its first complete beat on its second read
      if (i + 1 - first_index < blocks.size() && is_alternate(blocks[i + 1 - first_index])) want++;
      if (is_alternate(blocks[i - first_index])) want--;
      if (first_cycles[i+1] - first_cycles[i] != want) begin
        bad++;
        if (bad < 4) $display("  spacing block %0d: %0d cycles, want %0d (x %0d y %0d, next x %0d y %0d) first at %0d", i, first_cycles[i+1] - first_cycles[i], want,
          blocks[i - first_index].x, blocks[i - first_index].y, blocks[i + 1 - first_index].x, blocks[i + 1 - first_index].y, first_cycles[i]);
      end
    end
    $display("%s: %0d blocks, %0d spacing errors", name, first_cycles.size() - first_index, bad);
    if (bad > 0) fail("block spacing");
  endtask

  initial begin
    block_t list [$];
    int base;

    // Hold every input low through reset
    issue_valid = 0;
    issue_payload_valid = 0;
    issue_x_slot = 0;
    issue_y_slot = 0;
    issue_payload = '0;
    fill_slot_grant = 0;
    fill_slot = 0;
    fill_discard = 0;
    return_slot_grant = 0;
    return_slot = 0;
    return_to_evict = 0;
    evict_start = 0;
    evict_slot = 0;
    evict_from_return = 0;
    table_write_valid = 0;
    table_write_index = 0;
    table_write_data = 0;
    hbm_fill_valid = 0;
    hbm_fill_data = 0;
    hbm_evict_ready = 0;
    bsi_credit = 0;
    bsr_valid = 0;
    bsr_last = 0;
    bsr_data = 0;
    bsr_handle = 0;
    repeat (20) @(negedge clk);
    rst = 0;
    reset_end_cycle = 1;
    $display("reset released");

    // Table load and slot fills
    table_enable = 1;
    for (int s = 0; s < 16; s++) begin
      fill_t f;
      f.slot = slot_t'(s);
      f.discard = 0;
      for (int k = 0; k < 128; k++) f.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_queue.push_back(f);
      fill_all.push_back(f);
    end
    while ((fills_done < 16 || table_next < 256) && cycle < 20000) step();
    table_enable = 0;
    $display("table: %0d entries written; fills: %0d done, hbm_fill_ready low %0d cycles", table_next, fills_done, fill_ready_low);
    if (bsr_first_credit_cycle - reset_end_cycle != 16) fail($sformatf("first bsr_credit %0d cycles after reset", bsr_first_credit_cycle - reset_end_cycle));
    $display("bsr_credit: first pulse %0d cycles after reset, %0d pulses", bsr_first_credit_cycle - reset_end_cycle, bsr_credit_pulses);
    if (bsr_credit_pulses != 8) fail("initial bsr credits");

    // Scripted credit stalls at beat 0, beat 1, mid-block, beat 126, beat 127 and block boundaries
    issue_enable = 1;
    credit_mode = 3;
    credit_script = '{};
    add_credits(0, 20);
    list.delete();
    for (int i = 0; i < 12; i++) list.push_back(random_block(i % 3));
    foreach (list[i]) issue_queue.push_back(list[i]);
    begin
      int points [$] = '{1, 2, 63, 64, 126, 127, 128, 129, 255, 256, 300, 383, 384, 512, 640, 767, 768, 1000, 1151, 1152, 1279, 1280, 1281, 1535, 1536};
      int given;
      given = credits_given - beats_received;
      foreach (points[i]) begin
        if (points[i] > given) begin
          credit_script.push_back(points[i] - given);
          credit_script.push_back($urandom_range(1, 40));
          given = points[i];
        end
      end
    end
    run_until_issue_idle(40000);
    $display("scripted stalls: %0d blocks checked, %0d held cycles, %0d hold checks", blocks_checked, hold_cycles, hold_checks);

    // Boundary holds with exactly one block of credit at a time
    credit_script = '{};
    add_credits(0, 0);
    for (int i = 0; i < 9; i++) begin
      issue_queue.push_back(random_block(i % 3));
      credit_script.push_back(128);
      credit_script.push_back($urandom_range(5, 30));
    end
    run_until_issue_idle(20000);
    $display("boundary holds: %0d blocks checked, credits left %0d", blocks_checked, credits_given - beats_received);

    // Back-to-back blocks at full credit
    credit_mode = 1;
    base = first_cycles.size();
    list.delete();
    for (int i = 0; i < 24; i++) list.push_back(random_block(i % 6 == 5 ? 2 : (i % 4 == 3 ? 1 : 0)));
    // A chain of blocks that read one bank
    for (int i = 0; i < 6; i++)
      list.push_back(placed_block(0, slot_t'(i % 2), slot_t'(2 + i)));
    foreach (list[i]) issue_queue.push_back(list[i]);
    run_until_issue_idle(20000);
    check_spacing(base, list, "back-to-back");
    $display("issue_valid to first beat: %0d..%0d cycles", latency_best, latency_worst);

    // Random credits, with table writes beside the block reads
    table_rewrite = 1;
    for (int pct = 10; pct <= 90; pct += 40) begin
      credit_mode = 2;
      credit_percent = pct;
      for (int i = 0; i < 10; i++) issue_queue.push_back(random_block($urandom_range(0, 2)));
      run_until_issue_idle(60000);
      $display("random credits %0d%%: %0d blocks checked, %0d held cycles", pct, blocks_checked, hold_cycles);
    end
    table_rewrite = 0;
    repeat (4) step();
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 256; i++) if (dut.u_issue.u_table.u_macro.memory[i] !== shadow_table[i]) wrong++;
      $display("table rewrites beside block reads: %0d, entries differing from the bench copy %0d", table_rewrites, wrong);
      if (wrong != 0) fail("table contents");
    end

    // Returns into slots, then blocks that read them
    credit_mode = 1;
    for (int i = 0; i < 4; i++) begin
      result_t r;
      r.handle = handle_t'(i + 10);
      r.to_evict = 0;
      r.slot = slot_t'(i * 4 + 1);
      for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      result_queue.push_back(r);
      result_all.push_back(r);
    end
    while (return_done_count < 4 && cycle < 200000) step();
    $display("returns written: %0d, last beat to return_write_done %0d..%0d cycle(s)", return_done_count, return_latency_best, return_latency);
    for (int i = 0; i < 8; i++) issue_queue.push_back(random_block(i % 3));
    issue_queue.push_back(placed_block(0, 1, 5));
    issue_queue.push_back(placed_block(0, 9, 13));
    run_until_issue_idle(20000);

    // Turnarounds at the earliest cycles: a write reaches its bank a cycle after its request
    return_then_issue(4, 2, 5, 8, "other slot of the bank, earliest select");
    return_then_issue(6, 3, 6, 9, "returned slot, dependent issue in cycle 4");
    return_then_issue(7, 1, 6, 11, "other slot of the bank, a cycle before any select");
    return_then_issue(2, 2, 2, 2, "returned slot, one source");
    begin
      result_t r;
      fill_t f;
      int target;
      int start_blocks;
      // Two results back to back into one bank, granted at once
      return_grant_fast = 1;
      for (int i = 0; i < 2; i++) begin
        r.handle = handle_t'(30 + i);
        r.to_evict = 0;
        r.slot = slot_t'(10 + i);
        for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        result_queue.push_back(r);
        result_all.push_back(r);
      end
      target = return_done_count + 2;
      while (return_done_count < target && cycle < 600000) step();
      return_grant_fast = 0;
      // A fill into the other slot granted two cycles after a return into the bank
      fill_grant_manual = 1;
      f.slot = 13;
      f.discard = 0;
      for (int k = 0; k < 128; k++) f.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_queue.push_back(f);
      fill_all.push_back(f);
      r.handle = 34;
      r.to_evict = 0;
      r.slot = 12;
      for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      result_queue.push_back(r);
      result_all.push_back(r);
      fill_after_return = 2;
      target = return_done_count + 1;
      while ((return_done_count < target || fills_done < 17) && cycle < 600000) step();
      start_blocks = blocks_checked;
      issue_queue.push_back(placed_block(0, 10, 11));
      issue_queue.push_back(placed_block(0, 12, 13));
      issue_queue.push_back(placed_block(0, 11, 13));
      run_until_issue_idle(20000);
      $display("returns back to back into bank 5, fill into bank 6 two cycles after a return: fills done %0d, blocks checked %0d",
               fills_done, blocks_checked - start_blocks);
    end

    // Return drained into the evict stream, and evicts from slots
    for (int i = 0; i < 3; i++) begin
      result_t r;
      r.handle = handle_t'(i + 40);
      r.to_evict = 1;
      r.slot = '0;
      for (int k = 0; k < 128; k++) r.beat[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      result_queue.push_back(r);
      result_all.push_back(r);
    end
    evict_request_slot.push_back(5);
    evict_request_slot.push_back(12);
    while ((evicts_checked < 5 || result_queue.size() > 0) && cycle < 650000) step();
    $display("evict streams checked: %0d, evict_stream_done pulses %0d", evicts_checked, evict_done_count);

    // Evict with the issue running on other banks, under random credits
    credit_mode = 2;
    credit_percent = 60;
    evict_request_slot.push_back(6);
    for (int i = 0; i < 4; i++)
      issue_queue.push_back(placed_block(0, slot_t'($urandom_range(8, 15)), slot_t'($urandom_range(0, 3))));
    run_until_issue_idle(40000);
    while (evicts_checked < 6 && cycle < 650000) step();

    // Evict of a bank right after its last issue read, with the issue held
    credit_mode = 3;
    credit_script = '{};
    add_credits(0, 0);
    add_credits(125 - (credits_given - beats_received), 40);
    add_credits(3, 25);
    add_credits(1000, 0);
    issue_queue.push_back(placed_block(0, 7, 2));
    evict_after_read = 6;
    run_until_issue_idle(20000);
    while (evicts_checked < 7 && cycle < 650000) step();
    $display("evict after issue read of the same bank: evicts checked %0d", evicts_checked);

    // Discarded fill leaves the slot as it was
    credit_mode = 1;
    begin
      fill_t f;
      f.slot = 3;
      f.discard = 1;
      for (int k = 0; k < 128; k++) f.beat[k] = '1;
      fill_queue.push_back(f);
      fill_all.push_back(f);
      while (fills_done < 18 && cycle < 700000) step();
      issue_queue.push_back(placed_block(1, 3, 3));
      run_until_issue_idle(5000);
    end
    $display("fills done %0d (one discarded), blocks checked %0d, beats %0d", fills_done, blocks_checked, beats_received);

    // Scripted evict stalls on beat 0, mid-stream and the last beat, short and long
    credit_mode = 0;
    evict_ready_mode = 2;
    evict_stall_map.delete();
    evict_stall_map[0] = 5; evict_stall_map[1] = 1; evict_stall_map[2] = 3; evict_stall_map[63] = 40;
    evict_stall_map[64] = 1; evict_stall_map[100] = 250; evict_stall_map[126] = 2; evict_stall_map[127] = 30;
    run_evicts(3, 3, 0, 16, 100000, "scripted stalls");
    evict_stall_map.delete();
    evict_stall_map[0] = 300; evict_stall_map[127] = 150;
    run_evicts(2, 2, 0, 16, 100000, "long stalls on beats 0 and 127");
    evict_stall_map.delete();
    evict_stall_map[0] = 1; evict_stall_map[31] = 1; evict_stall_map[32] = 1; evict_stall_map[127] = 1;
    run_evicts(2, 2, 0, 16, 100000, "single-cycle stalls");

    // Full rate with ready held high
    evict_ready_mode = 0;
    run_evicts(4, 2, 0, 16, 100000, "ready always high");

    // Random ready
    evict_ready_mode = 1;
    for (int pct = 10; pct <= 90; pct += 40) begin
      evict_percent = pct;
      run_evicts(3, 2, 0, 16, 200000, $sformatf("random ready %0d%%", pct));
    end

    // Bursts and long stalls, with the issue running on other banks
    evict_ready_mode = 3;
    credit_mode = 2;
    credit_percent = 70;
    for (int i = 0; i < 8; i++) begin
      block_t b;
      b = random_block(0);
      b.x = slot_t'($urandom_range(8, 11));
      b.y = slot_t'($urandom_range(12, 15));
      if (i % 3 == 2) begin
        b.y = b.x;
        b.p.weight_b = '0;
      end
      issue_queue.push_back(b);
    end
    run_evicts(6, 4, 0, 8, 400000, "bursts beside the issue");
    run_until_issue_idle(40000);
    credit_mode = 1;
    evict_ready_mode = 1;
    evict_percent = 70;

    repeat (50) step();
    $display("evict port: %0d beats taken, %0d slot streams (%0d at one beat per cycle), %0d drained returns, %0d gap errors, %0d bank output checks",
             evict_beats_taken, evict_slot_streams, evict_full_rate_streams, evict_return_streams, evict_gap_errors, ce_checks);
    if (evict_beats_taken != 128 * evicts_checked) fail("evict beat count");
    if (evict_done_count != evicts_checked) fail("evict_stream_done count");
    if (bsr_credits != 8) fail($sformatf("cluster holds %0d return credits at the end", bsr_credits));
    if (beats_received != 128 * blocks_checked) fail("beat count");
    if (read_done_count != blocks_checked) fail($sformatf("issue_read_done pulses %0d for %0d blocks", read_done_count, blocks_checked));
    if (capture_done_count != blocks_checked) fail($sformatf("issue_capture_done pulses %0d for %0d blocks", capture_done_count, blocks_checked));
    $display("evict_start to first hbm_evict_valid: slot %0d..%0d cycles, drained return %0d..%0d cycles",
             evict_wait_best[1], evict_wait_worst[1], evict_wait_best[0], evict_wait_worst[0]);
    $display("all returns: %0d written, last beat to return_write_done %0d..%0d cycle(s)", return_done_count, return_latency_best, return_latency);
    $display("bank accesses: %0d bank-cycles checked, %0d conflicts, %0d enabled cycles with known pins", access_checks, access_conflicts, pin_checks);
    $display("summary: blocks %0d, beats %0d, credits %0d, held cycles %0d, hold checks %0d, evicts %0d, returns %0d, errors %0d",
             blocks_checked, beats_received, credits_given, hold_cycles, hold_checks, evicts_checked, return_done_count, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end
endmodule
