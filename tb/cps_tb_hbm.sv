// HBM fabric model
module cps_tb_hbm
  import cps_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hbm_req_valid,
  output logic         hbm_req_ready,
  input  logic         hbm_req_evict,
  input  logic [6:0]   hbm_req_handle,
  output logic         hbm_fill_valid,
  input  logic         hbm_fill_ready,
  output logic [255:0] hbm_fill_data,
  input  logic         hbm_evict_valid,
  output logic         hbm_evict_ready,
  input  logic [255:0] hbm_evict_data,
  output logic         hbm_evict_done,
  input  logic         bsr_valid,
  input  logic [6:0]   bsr_handle,
  input  logic [255:0] bsr_data
);

  localparam int QUEUE = 16;

  // Settings, changed by the test between commands
  int req_ready_percent = 100;
  int fill_valid_percent = 100;
  int evict_ready_percent = 100;
  int fill_latency = 6;
  int done_delay_min = 3;
  int done_delay_max = 12;
  int fill_queue_limit = 4;
  int evict_queue_limit = 4;
  int fill_stall_limit = 64;

  // Withhold the beats of single handles' fills, from their first beat
  bit hold_fill_of [128];

  // Leave one cycle without a fill beat before this beat number of the next fill, once
  int gap_beat = -1;

  // Committed contents, visible to fills
  beat_t memory [128][BEATS];

  // Latest result of each handle on the return stream
  beat_t returned [128][BEATS];
  bit dirty [128];
  int return_beat;

  // Fill queue, data taken when the request is accepted
  beat_t fill_data [QUEUE][BEATS];
  logic [6:0] fill_handle [QUEUE];
  longint unsigned fill_time [QUEUE];
  int fill_head;
  int fill_count;
  int fill_beat;
  int fill_pending [128];
  int fill_stall;

  // Evict queue, from request to last beat
  logic [6:0] evict_handle [QUEUE];
  int evict_head;
  int evict_count;
  int evict_beat;
  int evict_pending [128];

  // Commit queue, from last beat to hbm_evict_done
  beat_t commit_data [QUEUE][BEATS];
  logic [6:0] commit_handle [QUEUE];
  longint unsigned commit_time [QUEUE];
  int commit_head;
  int commit_count;

  // Counters
  int fills_done;
  int evicts_done;
  int requests;
  int clean_evicts;
  int reset_cycles;

  // Previous cycle, for the stability rules
  bit request_waiting;
  logic previous_evict;
  logic [6:0] previous_handle;
  bit evict_waiting;
  beat_t previous_evict_data;

  initial begin
    hbm_req_ready = 1'b0;
    hbm_fill_valid = 1'b0;
    hbm_fill_data = '0;
    hbm_evict_ready = 1'b0;
    hbm_evict_done = 1'b0;
    for (int handle = 0; handle < 128; handle++) begin
      dirty[handle] = 1'b0;
      fill_pending[handle] = 0;
      evict_pending[handle] = 0;
      hold_fill_of[handle] = 1'b0;
    end
    void'($value$plusargs("fill_queue=%d", fill_queue_limit));
    clear_queues();
    fills_done = 0;
    evicts_done = 0;
    requests = 0;
    clean_evicts = 0;
    reset_cycles = 0;
  end

  function automatic void clear_queues();
    fill_head = 0;
    fill_count = 0;
    fill_beat = 0;
    fill_stall = 0;
    evict_head = 0;
    evict_count = 0;
    evict_beat = 0;
    commit_head = 0;
    commit_count = 0;
    return_beat = 0;
    request_waiting = 1'b0;
    evict_waiting = 1'b0;
    previous_evict = 1'b0;
    previous_handle = '0;
    previous_evict_data = '0;
    for (int handle = 0; handle < 128; handle++) begin
      dirty[handle] = 1'b0;
      fill_pending[handle] = 0;
      evict_pending[handle] = 0;
    end
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // True when no request, beat or completion is outstanding
  function automatic bit idle();
    return fill_count == 0 && evict_count == 0 && commit_count == 0 && !hbm_fill_valid;
  endfunction

  // Hash of one handle's contents, to find writes where none may land
  function automatic logic [63:0] digest(int handle);
    logic [63:0] sum;
    sum = 64'h6a09e667f3bcc908;
    for (int index = 0; index < BEATS; index++)
      for (int part = 0; part < 4; part++)
        sum = {sum[62:0], sum[63]} ^ (memory[handle][index][64*part +: 64] + 64'(index * 4 + part));
    return sum;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;

      // Check the macro's outputs once its reset has taken hold
      if (reset_cycles >= 3) begin
        if (hbm_req_valid)
          fail("hbm_req_valid high in core reset");
        if (hbm_evict_valid)
          fail("hbm_evict_valid high in core reset");
        if (hbm_fill_ready)
          fail("hbm_fill_ready high in core reset");
      end

      // Drop the fabric port state, keep the memory
      clear_queues();
      hbm_req_ready <= 1'b0;
      hbm_fill_valid <= 1'b0;
      hbm_evict_ready <= 1'b0;
      hbm_evict_done <= 1'b0;
    end else begin
      reset_cycles <= 0;

      // Check request stability while it waits
      if (request_waiting) begin
        if (!hbm_req_valid)
          fail("hbm_req_valid dropped before hbm_req_ready");
        else if (hbm_req_evict != previous_evict || hbm_req_handle != previous_handle)
          fail($sformatf("HBM request changed while waiting (handle %0d to %0d)", previous_handle,
                         hbm_req_handle));
      end
      request_waiting = hbm_req_valid && !hbm_req_ready;
      previous_evict = hbm_req_evict;
      previous_handle = hbm_req_handle;

      // Accept a request
      if (hbm_req_valid && hbm_req_ready) begin
        requests++;
        if (!hbm_req_evict) begin
          if (evict_pending[hbm_req_handle] != 0)
            fail($sformatf("fill of handle %0d requested before its hbm_evict_done", hbm_req_handle));
          if (fill_count >= QUEUE)
            fail("fill queue overflow in the fabric model");
          else begin
            int tail;
            tail = (fill_head + fill_count) % QUEUE;
            fill_handle[tail] = hbm_req_handle;
            fill_time[tail] = cycle + longint'(fill_latency);
            for (int index = 0; index < BEATS; index++)
              fill_data[tail][index] = memory[hbm_req_handle][index];
            fill_count++;
            fill_pending[hbm_req_handle]++;
          end
        end else begin
          if (!dirty[hbm_req_handle]) begin
            clean_evicts++;
            fail($sformatf("evict of handle %0d, which holds no new result", hbm_req_handle));
          end
          if (evict_count >= QUEUE)
            fail("evict queue overflow in the fabric model");
          else begin
            evict_handle[(evict_head + evict_count) % QUEUE] = hbm_req_handle;
            evict_count++;
            evict_pending[hbm_req_handle]++;
          end
        end
      end

      // Record the return stream
      if (bsr_valid) begin
        returned[bsr_handle][return_beat] = bsr_data;
        dirty[bsr_handle] = 1'b1;
        return_beat = (return_beat + 1) % BEATS;
      end

      // Check evict data stability while it waits
      if (evict_waiting) begin
        if (!hbm_evict_valid)
          fail("hbm_evict_valid dropped before hbm_evict_ready");
        else if (hbm_evict_data != previous_evict_data)
          fail("hbm_evict_data changed while waiting for hbm_evict_ready");
      end
      evict_waiting = hbm_evict_valid && !hbm_evict_ready;
      previous_evict_data = hbm_evict_data;

      // Take an evict beat and compare it with the returned result
      if (hbm_evict_valid && hbm_evict_ready) begin
        if (evict_count == 0)
          fail("evict beat without an accepted evict request");
        else begin
          logic [6:0] handle;
          int tail;
          handle = evict_handle[evict_head];
          tail = (commit_head + commit_count) % QUEUE;
          if (hbm_evict_data != returned[handle][evict_beat])
            fail($sformatf("evict of handle %0d beat %0d differs from the returned result", handle,
                           evict_beat));
          commit_data[tail][evict_beat] = hbm_evict_data;
          evict_beat++;
          if (evict_beat == BEATS) begin
            evict_beat = 0;
            commit_handle[tail] = handle;
            commit_time[tail] = cycle + longint'($urandom_range(done_delay_max, done_delay_min));
            commit_count++;
            evict_head = (evict_head + 1) % QUEUE;
            evict_count--;
          end
        end
      end

      // Commit the oldest finished evict and pulse its done
      if (commit_count != 0 && cycle >= commit_time[commit_head]) begin
        logic [6:0] handle;
        handle = commit_handle[commit_head];
        for (int index = 0; index < BEATS; index++)
          memory[handle][index] = commit_data[commit_head][index];
        evict_pending[handle]--;
        dirty[handle] = 1'b0;
        evicts_done++;
        commit_head = (commit_head + 1) % QUEUE;
        commit_count--;
        hbm_evict_done <= 1'b1;
      end else
        hbm_evict_done <= 1'b0;

      // Advance the fill stream
      if (hbm_fill_valid && hbm_fill_ready) begin
        fill_beat++;
        if (fill_beat == BEATS) begin
          fill_pending[fill_handle[fill_head]]--;
          fill_head = (fill_head + 1) % QUEUE;
          fill_count--;
          fill_beat = 0;
          fills_done++;
        end
      end

      // Check that fills never wait long on the macro
      if (hbm_fill_valid && !hbm_fill_ready) begin
        fill_stall++;
        if (fill_stall == fill_stall_limit)
          fail($sformatf("hbm_fill_ready low for %0d cycles with a fill beat waiting", fill_stall_limit));
      end else
        fill_stall = 0;

      // Present the next fill beat, holding a waiting one
      if (!(hbm_fill_valid && !hbm_fill_ready)) begin
        if (fill_count != 0 && gap_beat >= 0 && fill_beat == gap_beat) begin
          gap_beat = -1;
          hbm_fill_valid <= 1'b0;
          hbm_fill_data <= {8{$urandom()}};
        end else if (fill_count != 0 && cycle >= fill_time[fill_head]
                     && !(fill_beat == 0 && hold_fill_of[fill_handle[fill_head]]) && chance(fill_valid_percent)) begin
          hbm_fill_valid <= 1'b1;
          hbm_fill_data <= fill_data[fill_head][fill_beat];
        end else begin
          hbm_fill_valid <= 1'b0;
          hbm_fill_data <= {8{$urandom()}};
        end
      end

      // Offer the request channel while both queues have room
      hbm_req_ready <= chance(req_ready_percent) && fill_count < fill_queue_limit
                       && evict_count < evict_queue_limit;
      hbm_evict_ready <= chance(evict_ready_percent) && commit_count < QUEUE - 1;
    end
  end

endmodule
