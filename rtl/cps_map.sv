// Handle residency map
module cps_map (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  cps_pkg::op_t           op,

  input  logic                   flush_valid,
  output logic                   flush_ready,
  input  logic [6:0]             flush_dest_base,
  input  logic [5:0]             flush_dest_count,
  output logic                   flush_done,

  output logic                   insert_valid,
  input  logic                   insert_room,
  output cps_pkg::handle_t       insert_src_x,
  output cps_pkg::handle_t       insert_src_y,
  output logic                   insert_ready_x,
  output logic                   insert_ready_y,
  output cps_pkg::slot_t         insert_slot_x,
  output cps_pkg::slot_t         insert_slot_y,
  output cps_pkg::handle_t       insert_dest,
  output cps_pkg::func_t         insert_func,
  output cps_pkg::weight_t       insert_weight_a,

  output logic                   tag_valid,
  output logic                   tag_query,
  output logic                   tag_set,
  output cps_pkg::handle_t       tag_handle,
  output cps_pkg::slot_t         tag_slot,
  input  logic                   partner_valid,
  input  logic [7:0]             partner_banks,

  output logic [7:0]             bank_blocked,
  output logic                   select_hold,
  output logic                   oldest_request,
  input  logic                   oldest_valid,
  input  cps_pkg::handle_t       oldest_x,
  input  cps_pkg::handle_t       oldest_y,

  input  logic                   issue_valid,
  input  cps_pkg::bank_t         issue_x_bank,
  input  cps_pkg::bank_t         issue_y_bank,
  input  cps_pkg::handle_t       issue_x_handle,
  input  cps_pkg::handle_t       issue_y_handle,
  input  logic                   issue_read_done,
  input  logic                   issue_capture_done,
  input  logic                   any_ready,
  input  logic                   ready_now,
  input  logic [7:0]             ready_banks,
  input  logic [6:0]             backlog_count,

  input  logic                   fill_slot_request,
  output logic                   fill_slot_grant,
  output cps_pkg::slot_t         fill_slot,
  output logic                   fill_discard,
  input  logic                   fill_write_done,

  input  logic                   return_slot_request,
  input  cps_pkg::handle_t       return_handle,
  output logic                   return_slot_grant,
  output cps_pkg::slot_t         return_slot,
  output logic                   return_to_evict,
  input  logic                   return_write_done,

  output logic                   evict_start,
  output cps_pkg::slot_t         evict_slot,
  output logic                   evict_from_return,
  input  logic                   evict_stream_done,

  output logic                   hbm_req_valid,
  input  logic                   hbm_req_ready,
  output logic                   hbm_req_evict,
  output cps_pkg::handle_t       hbm_req_handle,
  input  logic                   hbm_evict_done,

  output logic [15:0]            fills_done,
  output logic [15:0]            evicts_done
);

  import cps_pkg::handle_t;
  import cps_pkg::slot_t;

  localparam int HANDLE_COUNT = 128;
  localparam int SLOT_COUNT = 16;
  localparam int FILL_QUEUE_DEPTH = 4;
  localparam int EVICT_QUEUE_DEPTH = 4;

  // Handle states
  localparam logic [2:0] STATE_HBM = 3'd0;
  localparam logic [2:0] STATE_FILL = 3'd1;
  localparam logic [2:0] STATE_CLEAN = 3'd2;
  localparam logic [2:0] STATE_DIRTY = 3'd3;
  localparam logic [2:0] STATE_EVICT = 3'd4;
  localparam logic [2:0] STATE_EVICT_WAIT = 3'd5;
  localparam logic [2:0] STATE_PEND = 3'd6;

  // Fill and return stream steps
  localparam logic [2:0] STREAM_IDLE = 3'd0;
  localparam logic [2:0] STREAM_QUERY = 3'd1;
  localparam logic [2:0] STREAM_WAIT = 3'd2;
  localparam logic [2:0] STREAM_DECIDE = 3'd3;
  localparam logic [2:0] STREAM_WRITE = 3'd4;
  localparam logic [2:0] STREAM_DRAIN_WAIT = 3'd5;
  localparam logic [2:0] STREAM_DRAIN = 3'd6;

  // Slot eviction steps
  localparam logic [1:0] EVICT_IDLE = 2'd0;
  localparam logic [1:0] EVICT_PENDING = 2'd1;
  localparam logic [1:0] EVICT_CLAIMED = 2'd2;
  localparam logic [1:0] EVICT_STREAM = 2'd3;

  // Request port steps and kinds
  localparam logic [1:0] REQUEST_IDLE = 2'd0;
  localparam logic [1:0] REQUEST_SEND = 2'd1;
  localparam logic [1:0] REQUEST_CHECK = 2'd2;
  localparam logic [1:0] KIND_FILL = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_SLOT = 2'd2;

  // Deadlock breaker steps
  localparam logic [2:0] BREAK_IDLE = 3'd0;
  localparam logic [2:0] BREAK_ASK = 3'd1;
  localparam logic [2:0] BREAK_WAIT = 3'd2;
  localparam logic [2:0] BREAK_STRIKE = 3'd3;
  localparam logic [2:0] BREAK_HOLD = 3'd4;

  // Flush steps
  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_WAIT = 2'd1;
  localparam logic [1:0] FLUSH_SCAN = 2'd2;
  localparam logic [1:0] FLUSH_DRAIN = 2'd3;

  // Decode a handle to one line per handle, eight lines per group
  function automatic logic [HANDLE_COUNT-1:0] decode_handle(input logic [6:0] handle);
    logic [15:0] high;
    logic [7:0]  low;
    high = 16'(1) << handle[6:3];
    low = 8'(1) << handle[2:0];
    for (int g = 0; g < 16; g++) begin
      decode_handle[8*g +: 8] = low & {8{high[g]}};
    end
  endfunction

  // Net change of a reader count, from -2 to +2
  function automatic logic [7:0] reader_delta(input logic read_x, input logic read_y, input logic release_x, input logic release_y);
    logic [2:0] change;
    change = 3'(read_x) + 3'(read_y) - 3'(release_x) - 3'(release_y);
    return {{5{change[2]}}, change};
  endfunction

  // Handle table
  logic [HANDLE_COUNT-1:0][2:0] state_q;
  logic [HANDLE_COUNT-1:0][3:0] slot_q;
  logic [HANDLE_COUNT-1:0][7:0] readers_q;
  logic [HANDLE_COUNT-1:0]      readers_zero;
  logic [HANDLE_COUNT-1:0]      dead_q;

  // Slot table
  logic [SLOT_COUNT-1:0]        slot_used_q;
  logic [SLOT_COUNT-1:0][6:0]   slot_handle_q;
  logic [4:0]                   free_count;

  // Bank owners
  logic [7:0]                   fill_owner_q;
  logic [7:0]                   return_owner_q;
  logic [7:0]                   evict_owner_q;
  logic [1:0]                   issue_owner_valid_q;
  logic [1:0][7:0]              issue_owner_q;
  logic [7:0]                   issue_now_banks;
  logic [7:0]                   owner_registered;

  // Operation holding register
  logic                         hold_valid_q;
  logic                         hold_last_x_q;
  logic                         hold_last_y_q;
  handle_t                      hold_dest_q;
  handle_t                      hold_src_x_q;
  handle_t                      hold_src_y_q;
  cps_pkg::weight_t             hold_weight_a_q;
  cps_pkg::func_t               hold_func_q;
  logic [HANDLE_COUNT-1:0]      hold_dest_line_q;
  logic [HANDLE_COUNT-1:0]      hold_x_line_q;
  logic [HANDLE_COUNT-1:0]      hold_y_line_q;
  logic                         insert_fire;

  // Stream steps
  logic [2:0]                   fill_state_q;
  logic [2:0]                   return_state_q;
  logic [1:0]                   evict_state_q;
  logic [1:0]                   request_state_q;
  logic [2:0]                   break_state_q;
  logic [1:0]                   flush_state_q;

  // Registered port inputs
  logic                         request_taken_q;
  logic                         hbm_evict_done_q;

  // Reader count changes, one cycle ahead of the count
  logic                         read_valid_q;
  logic                         release_valid_q;
  logic [HANDLE_COUNT-1:0]      read_x_q;
  logic [HANDLE_COUNT-1:0]      read_y_q;
  logic [HANDLE_COUNT-1:0]      release_x_q;
  logic [HANDLE_COUNT-1:0]      release_y_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_taken_q <= 1'b0;
      hbm_evict_done_q <= 1'b0;
    end else begin
      request_taken_q <= hbm_req_valid & hbm_req_ready;
      hbm_evict_done_q <= hbm_evict_done;
    end
  end

  // Count a handle with a read still to be added as read already
  always_comb begin
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      readers_zero[h] = (readers_q[h] == 8'd0) & ~read_x_q[h] & ~read_y_q[h];
    end
  end

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      free_count = free_count + 5'(~slot_used_q[s]);
    end
  end

  // Bank ownership

  assign owner_registered = fill_owner_q
                          | return_owner_q
                          | evict_owner_q
                          | (issue_owner_q[0] & {8{issue_owner_valid_q[0]}})
                          | (issue_owner_q[1] & {8{issue_owner_valid_q[1]}});

  // Decode the banks of the grant being encoded
  always_comb begin
    issue_now_banks = '0;
    issue_now_banks[issue_x_bank] = issue_valid;
    issue_now_banks[issue_y_bank] = issue_now_banks[issue_y_bank] | issue_valid;
  end

  assign bank_blocked = fill_owner_q | return_owner_q | evict_owner_q;

  // Queue the banks of issued blocks until their last read
  logic [1:0]      issue_after_pop_valid;
  logic [1:0][7:0] issue_after_pop;

  always_comb begin
    issue_after_pop_valid = issue_owner_valid_q;
    issue_after_pop = issue_owner_q;
    if (issue_read_done) begin
      if (issue_owner_valid_q[0]) begin
        issue_after_pop_valid = {1'b0, issue_owner_valid_q[1]};
        issue_after_pop[0] = issue_owner_q[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_owner_valid_q <= '0;
      issue_owner_q <= '0;
    end else begin
      issue_owner_valid_q <= issue_after_pop_valid;
      issue_owner_q <= issue_after_pop;
      if (issue_valid) begin
        if (!issue_after_pop_valid[0]) begin
          issue_owner_valid_q[0] <= 1'b1;
          issue_owner_q[0] <= issue_now_banks;
        end else begin
          issue_owner_valid_q[1] <= 1'b1;
          issue_owner_q[1] <= issue_now_banks;
        end
      end
    end
  end

  // Note the banks of the last block read until its last word has left them
  logic [7:0] issue_drain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_drain_q <= '0;
    end else if (issue_read_done) begin
      issue_drain_q <= issue_owner_q[0] & {8{issue_owner_valid_q[0]}};
    end else if (issue_capture_done) begin
      issue_drain_q <= '0;
    end
  end

  // Insert

  logic       dest_free;
  logic       tag_backlog_empty;
  logic       flush_busy;
  logic       flush_active;

  assign op_ready = ~hold_valid_q & ~flush_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
    end else if (op_valid && op_ready) begin
      hold_valid_q <= 1'b1;
    end else if (insert_fire) begin
      hold_valid_q <= 1'b0;
    end
    if (op_valid && op_ready) begin
      hold_last_x_q <= op.last_x;
      hold_last_y_q <= op.last_y;
      hold_dest_q <= op.dest;
      hold_src_x_q <= op.src_x;
      hold_src_y_q <= op.src_y;
      hold_weight_a_q <= op.weight_a;
      hold_func_q <= op.func;
      hold_dest_line_q <= decode_handle(op.dest);
      hold_x_line_q <= decode_handle(op.src_x);
      hold_y_line_q <= decode_handle(op.src_y);
    end
  end

  // Look the held handles up through their decoded lines
  logic [HANDLE_COUNT-1:0] resident;
  logic [HANDLE_COUNT-1:0] enterable;
  slot_t                   dest_slot;

  always_comb begin
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      resident[h] = (state_q[h] == STATE_CLEAN) | (state_q[h] == STATE_DIRTY);
      enterable[h] = readers_zero[h] & (resident[h] | (state_q[h] == STATE_HBM));
    end
  end

  always_comb begin
    dest_slot = '0;
    insert_slot_x = '0;
    insert_slot_y = '0;
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      dest_slot = dest_slot | (slot_q[h] & {4{hold_dest_line_q[h]}});
      insert_slot_x = insert_slot_x | (slot_q[h] & {4{hold_x_line_q[h]}});
      insert_slot_y = insert_slot_y | (slot_q[h] & {4{hold_y_line_q[h]}});
    end
  end

  // Stall on a destination with readers or with data in motion
  assign dest_free = |(hold_dest_line_q & enterable);

  // Enter only with no tag queued, so no queued tag predates the lookup
  assign insert_fire = hold_valid_q & dest_free & insert_room & tag_backlog_empty;
  assign insert_valid = hold_valid_q & dest_free & tag_backlog_empty;

  assign insert_src_x = hold_src_x_q;
  assign insert_src_y = hold_src_y_q;
  assign insert_ready_x = |(hold_x_line_q & resident);
  assign insert_ready_y = |(hold_y_line_q & resident);

  assign insert_dest = hold_dest_q;
  assign insert_func = hold_func_q;
  assign insert_weight_a = hold_weight_a_q;

  // Slot choice for fills and returns

  logic       return_free;
  logic       return_attempt;
  logic       fill_attempt;
  logic       return_answer;
  logic       fill_answer;
  logic       return_late;
  logic       return_decide;
  logic       return_grant_q;
  logic       prequery_want;
  logic       prequery_go;
  logic       prequery_asked_q;
  logic       prequery_known_q;
  logic       prequery_late;
  logic       fill_late;
  logic       query_owner_return_q;
  handle_t    fill_queue_head;
  logic       choice_partner_known;
  logic [7:0] choice_partner;
  logic [7:0] return_partner_q;
  logic       return_leaving_q;
  slot_t      return_leaving_slot_q;
  logic       leaving_ok;
  logic [7:0] fill_partner_q;
  logic [SLOT_COUNT-1:0] available;
  logic [SLOT_COUNT-1:0] both_free;
  logic [SLOT_COUNT-1:0] away_from_partner;
  logic       both_any;
  logic       away_any;
  slot_t      both_slot;
  slot_t      away_slot;
  slot_t      free_slot;
  logic       choice_found;
  logic       choice_any;
  logic       choice_query;
  slot_t      choice_slot;

  // Decide in the cycle the partner banks come back, or later from their copy
  assign return_answer = (return_state_q == STREAM_WAIT) & partner_valid & query_owner_return_q;
  assign fill_answer = (fill_state_q == STREAM_WAIT) & partner_valid & ~query_owner_return_q;
  assign return_late = (return_state_q == STREAM_DECIDE) | return_answer | prequery_late;
  assign fill_late = (fill_state_q == STREAM_DECIDE) | fill_answer;
  // Take the next return request in the cycle the last beat of a result is written, its bank is still owned
  assign return_free = (return_state_q == STREAM_IDLE) | ((return_state_q == STREAM_WRITE) & return_write_done);

  // Ask for the partner banks of the next result while the one before it is written, unless a fill waits for
  // the tag bus. The decision then takes them at once when the stream is free, and the grant goes out in the
  // cycle of the last beat, as for a decision that waited on its query.
  assign prequery_want = (return_state_q == STREAM_WRITE)
                       & ~return_write_done
                       & ~return_grant_q
                       & return_slot_request
                       & ~prequery_asked_q
                       & ~prequery_known_q;
  assign prequery_go = prequery_want
                     & (fill_state_q != STREAM_QUERY)
                     & ~((fill_state_q == STREAM_IDLE) & fill_slot_request);
  assign prequery_late = return_free & return_slot_request & prequery_known_q;

  // Claim nothing while a grant is encoded, its banks are known as owners one cycle later
  assign return_attempt = ((return_free & return_slot_request) | return_late) & ~issue_valid;
  assign fill_attempt = ~return_attempt & (((fill_state_q == STREAM_IDLE) & fill_slot_request) | fill_late) & ~issue_valid;
  assign choice_partner_known = return_late | (~return_attempt & fill_late);
  assign choice_partner = return_late ? (return_answer ? partner_banks : return_partner_q)
                                      : (fill_answer ? partner_banks : fill_partner_q);

  logic [7:0] return_release;

  // Let only the next result into the bank whose last return beat is written now, its first beat follows in the
  // next cycle like any beat of one result. A fill cannot claim in a cycle with a return request, and the request
  // stands in for the return attempt here to keep the grant out of this path.
  assign return_release = return_owner_q
                        & {8{(return_state_q == STREAM_WRITE) & return_write_done & return_slot_request}};

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      available[s] = ~slot_used_q[s] & ~(owner_registered[s / 2] & ~return_release[s / 2]) & ~ready_banks[s / 2];
      both_free[s] = available[s] & ~slot_used_q[s ^ 1];
      away_from_partner[s] = available[s] & ~choice_partner[s / 2];
    end
  end

  // Take a bank with both slots free, else one without a partner, else any
  cps_first_set #(
    .WIDTH (SLOT_COUNT)
  ) both_finder (
    .request (both_free),
    .found   (both_any),
    .index   (both_slot)
  );

  cps_first_set #(
    .WIDTH (SLOT_COUNT)
  ) away_finder (
    .request (away_from_partner),
    .found   (away_any),
    .index   (away_slot)
  );

  cps_first_set #(
    .WIDTH (SLOT_COUNT)
  ) free_finder (
    .request (available),
    .found   (choice_any),
    .index   (free_slot)
  );

  // Fall back to the other slot of the bank that the result before is leaving, which the early query could not
  // see as a partner and which is therefore avoided while another bank is away from the partners
  assign leaving_ok = return_leaving_q & ~return_answer & available[return_leaving_slot_q];

  assign choice_slot = both_any ? both_slot
                     : (choice_partner_known & away_any) ? away_slot
                     : (return_late & leaving_ok) ? return_leaving_slot_q
                     : free_slot;
  assign choice_found = choice_any & (both_any | choice_partner_known);
  assign choice_query = choice_any & ~both_any & ~choice_partner_known;

  // Repeat the choice for a return that waited on its query, so the grant passed on does not depend on requests
  logic [7:0]            late_partner;
  logic [SLOT_COUNT-1:0] late_away;
  logic                  late_away_any;
  slot_t                 late_away_slot;
  logic                  late_any;
  slot_t                 late_slot;

  assign late_partner = return_answer ? partner_banks : return_partner_q;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      late_away[s] = available[s] & ~late_partner[s / 2];
    end
  end

  cps_first_set #(
    .WIDTH (SLOT_COUNT)
  ) late_finder (
    .request (late_away),
    .found   (late_away_any),
    .index   (late_away_slot)
  );

  assign late_any = choice_any;
  assign late_slot = both_any ? both_slot
                   : late_away_any ? late_away_slot
                   : leaving_ok ? return_leaving_slot_q
                   : free_slot;

  // Tag queue, one pending tag each for fills and victims

  logic       return_tag_new;
  logic       fill_tag_new;
  logic       victim_tag_new;
  handle_t    return_handle_q;
  slot_t      return_slot_q;
  handle_t    fill_handle_q;
  slot_t      fill_slot_q;
  logic       fill_discard_q;
  handle_t    victim_handle;
  slot_t      victim_slot;
  logic       victim_fire;
  logic       victim_evict;

  logic [2:1] tag_pending_q;
  logic [2:1][10:0] tag_pending_data_q;
  logic [2:0] tag_available;
  logic [2:0][10:0] tag_source_data;
  logic [2:0] tag_chosen;
  logic [10:0] tag_chosen_data;
  logic       tag_chosen_set;
  logic       query_want;
  logic       query_for_return;
  handle_t    query_handle;
  logic       query_load;
  logic       query_inflight_q;

  assign tag_backlog_empty = ~(|tag_pending_q);

  // Hold no tag for returns, they always win the bus
  assign tag_available[0] = return_tag_new;
  assign tag_available[1] = tag_pending_q[1] | fill_tag_new;
  assign tag_available[2] = tag_pending_q[2] | victim_tag_new;
  assign tag_source_data[0] = {return_handle_q, return_slot_q};
  assign tag_source_data[1] = tag_pending_q[1] ? tag_pending_data_q[1] : {fill_handle_q, fill_slot_q};
  assign tag_source_data[2] = tag_pending_q[2] ? tag_pending_data_q[2] : {victim_handle, victim_slot};

  // Send returns first, they are on the path to the next issue
  always_comb begin
    tag_chosen = '0;
    if (tag_available[0]) begin
      tag_chosen[0] = 1'b1;
    end else if (tag_available[1]) begin
      tag_chosen[1] = 1'b1;
    end else if (tag_available[2]) begin
      tag_chosen[2] = 1'b1;
    end
  end

  assign tag_chosen_data = tag_chosen[0] ? tag_source_data[0]
                         : tag_chosen[1] ? tag_source_data[1]
                         : tag_source_data[2];
  assign tag_chosen_set = ~tag_chosen[2];

  // Send the query in the cycle of the request when the tag bus is free
  logic return_query_now;
  logic fill_query_now;

  assign return_query_now = return_free & return_attempt & choice_query;
  assign fill_query_now = (fill_state_q == STREAM_IDLE) & fill_attempt & choice_query;
  assign query_for_return = (return_state_q == STREAM_QUERY) | return_query_now | prequery_go;
  assign query_want = query_for_return | (fill_state_q == STREAM_QUERY) | fill_query_now;
  assign query_handle = query_for_return ? ((return_state_q == STREAM_QUERY) ? return_handle_q : return_handle)
                                         : ((fill_state_q == STREAM_IDLE) ? fill_queue_head : fill_handle_q);
  assign query_load = query_want & ~(|tag_available) & ~query_inflight_q;

  assign tag_valid = (|tag_available) | query_load;
  assign tag_query = ~(|tag_available);
  assign tag_set = tag_chosen_set;
  assign tag_handle = (|tag_available) ? tag_chosen_data[10:4] : query_handle;
  assign tag_slot = tag_chosen_data[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending_q <= '0;
      query_owner_return_q <= 1'b0;
      query_inflight_q <= 1'b0;
      prequery_asked_q <= 1'b0;
      prequery_known_q <= 1'b0;
    end else begin
      tag_pending_q <= tag_available[2:1] & ~tag_chosen[2:1];
      if (query_load) begin
        query_owner_return_q <= query_for_return;
        query_inflight_q <= 1'b1;
      end else if (partner_valid) begin
        query_inflight_q <= 1'b0;
      end
      if (query_load && prequery_go) begin
        prequery_asked_q <= 1'b1;
      end else if (partner_valid || return_free) begin
        prequery_asked_q <= 1'b0;
      end
      if (return_decide) begin
        prequery_known_q <= 1'b0;
      end else if (partner_valid && prequery_asked_q && !return_free) begin
        prequery_known_q <= 1'b1;
      end
    end
    tag_pending_data_q <= tag_source_data[2:1];
  end

  // Fill and evict queues

  logic    fill_queue_push;
  logic    fill_queue_pop;
  logic    fill_queue_empty;
  logic    fill_queue_full;
  logic [2:0] fill_queue_count;
  logic    evict_queue_push;
  handle_t evict_queue_head;
  logic    evict_queue_empty;
  logic    evict_queue_full;
  logic [2:0] evict_queue_count;
  handle_t request_handle_q;
  logic [1:0] request_kind_q;

  cps_handle_fifo #(
    .WIDTH (7),
    .DEPTH (FILL_QUEUE_DEPTH)
  ) fill_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (fill_queue_push),
    .push_data (request_handle_q),
    .pop       (fill_queue_pop),
    .head      (fill_queue_head),
    .empty     (fill_queue_empty),
    .full      (fill_queue_full),
    .count     (fill_queue_count)
  );

  cps_handle_fifo #(
    .WIDTH (7),
    .DEPTH (EVICT_QUEUE_DEPTH)
  ) evict_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (evict_queue_push),
    .push_data (request_handle_q),
    .pop       (hbm_evict_done_q),
    .head      (evict_queue_head),
    .empty     (evict_queue_empty),
    .full      (evict_queue_full),
    .count     (evict_queue_count)
  );

  // Fill stream

  logic fill_decide;
  logic fill_grant_fire;
  logic fill_discard_fire;
  logic fill_done_event;

  assign fill_decide = fill_attempt & ~(choice_query & (fill_state_q == STREAM_IDLE));
  assign fill_grant_fire = fill_decide & choice_found;
  assign fill_discard_fire = fill_decide & ~choice_found;
  assign fill_queue_pop = fill_decide;
  assign fill_done_event = (fill_state_q == STREAM_WRITE) & fill_write_done & ~fill_discard_q;
  assign fill_tag_new = fill_done_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state_q <= STREAM_IDLE;
      fill_owner_q <= '0;
      fill_slot_grant <= 1'b0;
      fill_discard <= 1'b0;
      fill_discard_q <= 1'b0;
      fills_done <= '0;
    end else begin
      fill_slot_grant <= fill_decide;
      fill_discard <= fill_discard_fire;
      case (fill_state_q)
        STREAM_IDLE: begin
          if (fill_query_now && query_load && !query_for_return) begin
            fill_state_q <= STREAM_WAIT;
          end else if (fill_query_now) begin
            fill_state_q <= STREAM_QUERY;
          end else if (fill_decide) begin
            fill_state_q <= STREAM_WRITE;
          end
        end
        STREAM_QUERY: begin
          if (query_load && !query_for_return) begin
            fill_state_q <= STREAM_WAIT;
          end
        end
        STREAM_WAIT: begin
          if (fill_decide) begin
            fill_state_q <= STREAM_WRITE;
          end else if (fill_answer) begin
            fill_state_q <= STREAM_DECIDE;
          end
        end
        STREAM_DECIDE: begin
          if (fill_decide) begin
            fill_state_q <= STREAM_WRITE;
          end
        end
        default: begin
          if (fill_write_done) begin
            fill_state_q <= STREAM_IDLE;
            fill_owner_q <= '0;
            if (!fill_discard_q) begin
              fills_done <= fills_done + 16'd1;
            end
          end
        end
      endcase
      if (fill_grant_fire) begin
        fill_owner_q <= 8'(1) << choice_slot[3:1];
      end
      if (fill_decide) begin
        fill_discard_q <= ~choice_found;
      end
    end
    if (fill_state_q == STREAM_IDLE) begin
      fill_handle_q <= fill_queue_head;
    end
    if (fill_grant_fire) begin
      fill_slot_q <= choice_slot;
    end
    if (fill_decide) begin
      fill_slot <= choice_slot;
    end
    if (partner_valid && !query_owner_return_q) begin
      fill_partner_q <= partner_banks;
    end
  end

  // Return stream

  logic return_grant_fire;
  logic return_grant_late;
  slot_t return_grant_slot_q;
  logic return_done_event;
  logic return_drain_accept;
  logic return_retry;

  assign return_decide = return_attempt & ~(choice_query & return_free);
  assign return_grant_fire = return_decide & choice_found;

  // Pass a grant that waited for the partner query straight to the return stream, it is a cycle late already
  assign return_grant_late = return_late & late_any & ~issue_valid;
  assign return_slot_grant = return_grant_q | return_grant_late;
  assign return_slot = return_grant_late ? late_slot : return_grant_slot_q;
  assign return_done_event = (return_state_q == STREAM_WRITE) & return_write_done;
  assign return_tag_new = return_done_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_state_q <= STREAM_IDLE;
      return_owner_q <= '0;
      return_grant_q <= 1'b0;
      return_to_evict <= 1'b0;
    end else begin
      return_grant_q <= (return_grant_fire & ~return_late) | return_drain_accept;
      return_to_evict <= return_drain_accept;
      case (return_state_q)
        STREAM_QUERY: begin
          if (query_load) begin
            return_state_q <= STREAM_WAIT;
          end
        end
        STREAM_WAIT, STREAM_DECIDE: begin
          if (return_grant_fire) begin
            return_state_q <= STREAM_WRITE;
          end else if (return_decide) begin
            return_state_q <= STREAM_DRAIN_WAIT;
          end else if (return_answer) begin
            return_state_q <= STREAM_DECIDE;
          end
        end
        STREAM_DRAIN_WAIT: begin
          if (return_drain_accept) begin
            return_state_q <= STREAM_DRAIN;
          end else if (return_retry) begin
            return_state_q <= STREAM_QUERY;
          end
        end
        STREAM_DRAIN: begin
          if (evict_stream_done) begin
            return_state_q <= STREAM_IDLE;
          end
        end
        default: begin
          if ((return_state_q == STREAM_WRITE) && return_write_done) begin
            return_state_q <= STREAM_IDLE;
            return_owner_q <= '0;
          end
          if (return_query_now && query_load) begin
            return_state_q <= STREAM_WAIT;
          end else if (return_query_now) begin
            return_state_q <= STREAM_QUERY;
          end else if (return_grant_fire) begin
            return_state_q <= STREAM_WRITE;
          end else if (return_decide) begin
            return_state_q <= STREAM_DRAIN_WAIT;
          end
        end
      endcase
      if (return_grant_fire) begin
        return_owner_q <= 8'(1) << choice_slot[3:1];
      end
    end
    if (return_free) begin
      return_handle_q <= return_handle;
    end
    if (return_grant_fire) begin
      return_slot_q <= choice_slot;
      return_grant_slot_q <= choice_slot;
    end
    // Count the bank of the result being written as a partner of the next one, whose early query went out
    // before that result's set tag
    if (partner_valid && query_owner_return_q) begin
      return_partner_q <= partner_banks | (return_owner_q & {8{prequery_asked_q}});
      return_leaving_q <= prequery_asked_q & ~(|(return_owner_q & partner_banks)) & (|return_owner_q);
      return_leaving_slot_q <= return_slot_q ^ 4'd1;
    end
  end

  // Victim choice

  logic       break_strike;
  logic       protect_valid_q;
  handle_t    protect_x_q;
  handle_t    protect_y_q;
  logic [HANDLE_COUNT-1:0] clean_eligible_q;
  logic [HANDLE_COUNT-1:0] dirty_eligible_q;
  logic [HANDLE_COUNT-1:0] fill_need_q;
  logic       clean_found_q;
  logic       dirty_found_q;
  logic       fill_pick_found_q;
  handle_t    clean_pick_q;
  handle_t    dirty_pick_q;
  handle_t    fill_pick_q;
  logic [1:0] victim_wait_q;
  logic [7:0] pend_count_q;
  logic       evict_in_progress;
  logic [4:0] free_effective;
  logic       fill_demand;
  logic       victim_need;
  logic       clean_ok;
  logic       dirty_ok;
  logic       victim_guard;
  logic       victim_drop;
  logic       victim_start_evict;

  assign break_strike = (break_state_q == BREAK_STRIKE);

  // Register eligibility vectors, then their lowest members
  logic [HANDLE_COUNT-1:0] protected_handles;
  logic [HANDLE_COUNT-1:0] busy_allowed;
  logic [HANDLE_COUNT-1:0] held_destination;
  logic       clean_found;
  logic       dirty_found;
  logic       fill_pick_found;
  handle_t    clean_pick;
  handle_t    dirty_pick;
  handle_t    fill_pick;

  assign protected_handles = (decode_handle(protect_x_q) | decode_handle(protect_y_q)) & {HANDLE_COUNT{protect_valid_q}};
  assign busy_allowed = ~protected_handles & {HANDLE_COUNT{break_strike}};

  // Leave out the destination waiting to enter, it may not be dropped under it
  assign held_destination = hold_dest_line_q & {HANDLE_COUNT{hold_valid_q}};

  logic [HANDLE_COUNT-1:0] clean_eligible;
  logic [HANDLE_COUNT-1:0] dirty_eligible;
  logic [HANDLE_COUNT-1:0] fill_need;

  always_comb begin
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      clean_eligible[h] = (state_q[h] == STATE_CLEAN) & (readers_zero[h] | busy_allowed[h]) & ~held_destination[h];
      dirty_eligible[h] = (state_q[h] == STATE_DIRTY) & (readers_zero[h] | busy_allowed[h]) & ~held_destination[h]
                        & ~(readers_zero[h] & dead_q[h]);
      fill_need[h] = (state_q[h] == STATE_HBM) & ~readers_zero[h];
    end
  end

  always_ff @(posedge clk) begin
    clean_eligible_q <= clean_eligible;
    dirty_eligible_q <= dirty_eligible;
    fill_need_q <= fill_need;
  end

  cps_first_set #(
    .WIDTH (HANDLE_COUNT)
  ) clean_finder (
    .request (clean_eligible_q),
    .found   (clean_found),
    .index   (clean_pick)
  );

  cps_first_set #(
    .WIDTH (HANDLE_COUNT)
  ) dirty_finder (
    .request (dirty_eligible_q),
    .found   (dirty_found),
    .index   (dirty_pick)
  );

  cps_first_set #(
    .WIDTH (HANDLE_COUNT)
  ) fill_finder (
    .request (fill_need_q),
    .found   (fill_pick_found),
    .index   (fill_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_found_q <= 1'b0;
      dirty_found_q <= 1'b0;
      fill_pick_found_q <= 1'b0;
    end else begin
      clean_found_q <= clean_found;
      dirty_found_q <= dirty_found;
      fill_pick_found_q <= fill_pick_found;
    end
    clean_pick_q <= clean_pick;
    dirty_pick_q <= dirty_pick;
    fill_pick_q <= fill_pick;
  end

  assign evict_in_progress = (evict_state_q != EVICT_IDLE);
  assign free_effective = free_count + 5'(evict_in_progress);
  assign fill_demand = fill_pick_found_q;

  // Keep ten slots free while fills or results are expected. Writing back an idle result early costs less than
  // a return that finds every free slot in an owned bank and drains to HBM.
  assign victim_need = ~flush_active
                     & (break_strike
                        | ((free_effective < 5'd10) & (fill_demand | (pend_count_q != 8'd0))));

  // Check the picks again, they are two cycles old
  assign clean_ok = clean_found_q & clean_eligible[clean_pick_q];
  assign dirty_ok = dirty_found_q & dirty_eligible[dirty_pick_q] & (evict_state_q == EVICT_IDLE);
  // Take a read handle only with no entry ready, no set tag in the tag register and no completion pending
  logic set_tag_sent_q;
  logic busy_victim_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_tag_sent_q <= 1'b0;
    end else begin
      set_tag_sent_q <= tag_valid & tag_set & ~tag_query;
    end
  end

  assign busy_victim_ok = ~ready_now
                        & ~set_tag_sent_q
                        & (return_state_q != STREAM_WRITE)
                        & ~((fill_state_q == STREAM_WRITE) & ~fill_discard_q);
  assign victim_guard = victim_need
                      & tag_backlog_empty
                      & (victim_wait_q == 2'd0)
                      & (~break_strike | busy_victim_ok);
  assign victim_drop = victim_guard & clean_ok;
  assign victim_start_evict = victim_guard & ~clean_ok & dirty_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_wait_q <= '0;
    end else if (victim_drop || victim_start_evict) begin
      victim_wait_q <= 2'd3;
    end else if (victim_wait_q != 2'd0) begin
      victim_wait_q <= victim_wait_q - 2'd1;
    end
  end

  // Dead values

  logic [HANDLE_COUNT-1:0] dead_eligible;
  logic [HANDLE_COUNT-1:0] dead_eligible_q;
  logic       dead_found;
  logic       dead_found_q;
  handle_t    dead_pick;
  handle_t    dead_pick_q;
  logic       dead_drop;
  slot_t      dead_slot;

  // Mark the sources of an op that reads them for the last time, in the cycle after its insert while the
  // holding register still has it, and unmark its destination, which now waits for a new value
  always_ff @(posedge clk) begin
    if (rst || flush_done) begin
      dead_q <= '0;
    end else if (read_valid_q) begin
      dead_q <= (dead_q & ~hold_dest_line_q)
              | (hold_x_line_q & {HANDLE_COUNT{hold_last_x_q}})
              | (hold_y_line_q & {HANDLE_COUNT{hold_last_y_q}});
    end
  end

  // Drop a dead value once its last reader has issued, without a write-back and without a tag, since no entry
  // reads it
  always_comb begin
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      dead_eligible[h] = dead_q[h] & readers_zero[h] & resident[h] & ~held_destination[h];
    end
  end

  always_ff @(posedge clk) begin
    dead_eligible_q <= dead_eligible;
  end

  cps_first_set #(
    .WIDTH (HANDLE_COUNT)
  ) dead_finder (
    .request (dead_eligible_q),
    .found   (dead_found),
    .index   (dead_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dead_found_q <= 1'b0;
    end else begin
      dead_found_q <= dead_found;
    end
    dead_pick_q <= dead_pick;
  end

  // Check the pick again, it is two cycles old
  assign dead_drop = dead_found_q & dead_eligible[dead_pick_q] & ~flush_active;
  assign dead_slot = slot_q[dead_pick_q];

  // Flush at command end

  logic [6:0] flush_base_q;
  logic [5:0] flush_count_q;
  logic [3:0] flush_pointer_q;
  logic       flush_loaded_q;
  logic       flush_used_q;
  handle_t    flush_handle;
  logic [2:0] flush_handle_state;
  logic [7:0] flush_offset;
  logic       flush_in_range;
  logic       flush_quiet;
  logic       flush_step;
  logic       flush_drop;
  logic       flush_evict;

  assign flush_busy = (flush_state_q != FLUSH_IDLE);

  // Keep fills and victims running while the last operations drain
  assign flush_active = (flush_state_q == FLUSH_SCAN) | (flush_state_q == FLUSH_DRAIN);
  assign flush_ready = (flush_state_q == FLUSH_IDLE);

  // Read the slot in one cycle and act on it in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_loaded_q <= 1'b0;
    end else begin
      if (flush_step) begin
        flush_loaded_q <= 1'b0;
      end else if (flush_state_q == FLUSH_SCAN) begin
        flush_loaded_q <= 1'b1;
      end
    end
    flush_handle <= slot_handle_q[flush_pointer_q];
    flush_used_q <= slot_used_q[flush_pointer_q];
  end

  assign flush_handle_state = state_q[flush_handle];
  assign flush_offset = {1'b0, flush_handle} - {1'b0, flush_base_q};
  assign flush_in_range = ~flush_offset[7] & (flush_offset[6:0] < {1'b0, flush_count_q});

  assign flush_quiet = ~hold_valid_q
                     & (backlog_count == 7'd0)
                     & ~issue_valid
                     & ~read_valid_q
                     & ~release_valid_q
                     & (pend_count_q == 8'd0)
                     & fill_queue_empty
                     & (fill_state_q == STREAM_IDLE)
                     & (return_state_q == STREAM_IDLE)
                     & (request_state_q == REQUEST_IDLE)
                     & (evict_state_q == EVICT_IDLE)
                     & tag_backlog_empty;

  // Evict dirty destinations, drop every other copy
  always_comb begin
    flush_step = 1'b0;
    flush_drop = 1'b0;
    flush_evict = 1'b0;
    if ((flush_state_q == FLUSH_SCAN) && flush_loaded_q) begin
      if (!flush_used_q) begin
        flush_step = 1'b1;
      end else if (tag_backlog_empty) begin
        if ((flush_handle_state == STATE_DIRTY) && flush_in_range) begin
          if (evict_state_q == EVICT_IDLE) begin
            flush_evict = 1'b1;
            flush_step = 1'b1;
          end
        end else begin
          flush_drop = 1'b1;
          flush_step = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state_q <= FLUSH_IDLE;
      flush_done <= 1'b0;
      flush_pointer_q <= '0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_valid) begin
            flush_state_q <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_quiet) begin
            flush_state_q <= FLUSH_SCAN;
            flush_pointer_q <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (flush_step) begin
            flush_pointer_q <= flush_pointer_q + 4'd1;
            if (flush_pointer_q == 4'd15) begin
              flush_state_q <= FLUSH_DRAIN;
            end
          end
        end
        default: begin
          if ((evict_state_q == EVICT_IDLE) && (request_state_q == REQUEST_IDLE) && (evict_queue_count == 3'd0)) begin
            flush_state_q <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
    if (flush_valid && flush_ready) begin
      flush_base_q <= flush_dest_base;
      flush_count_q <= flush_dest_count;
    end
  end

  // Merge victim and flush actions
  assign victim_fire = victim_drop | victim_start_evict | flush_drop | flush_evict;
  assign victim_evict = victim_start_evict | flush_evict;
  assign victim_handle = flush_active ? flush_handle
                       : victim_drop ? clean_pick_q
                       : dirty_pick_q;
  assign victim_slot = flush_active ? flush_pointer_q
                     : victim_drop ? slot_q[clean_pick_q]
                     : slot_q[dirty_pick_q];
  assign victim_tag_new = victim_fire;

  // Slot eviction

  handle_t evict_handle_q;
  slot_t   evict_slot_q;
  logic    evict_busy_q;
  logic    evict_try;
  logic    evict_claim;
  logic    evict_slot_done;

  assign evict_try = (evict_state_q == EVICT_PENDING)
                   & ~evict_busy_q
                   & ~owner_registered[evict_slot_q[3:1]]
                   & ~ready_banks[evict_slot_q[3:1]];
  assign evict_claim = evict_try & ~return_attempt & ~fill_attempt & ~issue_valid;
  assign evict_slot_done = (evict_state_q == EVICT_STREAM) & evict_stream_done;

  // Hold the select in any cycle that may claim a bank
  assign select_hold = return_attempt | fill_attempt | evict_try;

  // Request port

  logic request_fill_ok;
  logic request_drain_ok;
  logic request_slot_ok;
  logic request_launch;
  logic request_accept;
  logic priority_x_need;
  logic priority_y_need;
  handle_t fill_launch_handle;
  logic fill_launch_ok;
  logic fill_launch;

  // Fetch the oldest entry's sources first while the breaker holds them
  assign priority_x_need = protect_valid_q & fill_need[protect_x_q];
  assign priority_y_need = protect_valid_q & fill_need[protect_y_q];
  assign fill_launch_handle = priority_x_need ? protect_x_q
                            : priority_y_need ? protect_y_q
                            : fill_pick_q;
  assign fill_launch_ok = priority_x_need
                        | priority_y_need
                        | (fill_pick_found_q & fill_need[fill_pick_q]);

  // Hold back the request of an evict whose bank still has the last issue word in it, and let a drain go first
  // Under a credit hold that word stays in the bank, and the evict read would wait for the whole hold with a drain
  // stuck behind it. Without a hold the word leaves in the cycle the request would first be sent.
  logic evict_held_back;

  assign evict_held_back = issue_drain_q[evict_slot_q[3:1]] & ~issue_capture_done;
  assign request_slot_ok = (evict_state_q == EVICT_CLAIMED) & ~evict_held_back & ~evict_busy_q & ~evict_queue_full;
  assign request_drain_ok = (return_state_q == STREAM_DRAIN_WAIT)
                          & ~evict_busy_q
                          & ~evict_queue_full
                          & ((evict_state_q != EVICT_CLAIMED) | evict_held_back);
  assign request_fill_ok = fill_launch_ok
                         & ~fill_queue_full
                         & ({2'b0, fill_queue_count} < free_count)
                         & ~flush_active;
  assign request_launch = (request_state_q == REQUEST_IDLE)
                        & (request_slot_ok | request_drain_ok | request_fill_ok);
  assign fill_launch = (request_state_q == REQUEST_IDLE) & ~request_slot_ok & ~request_drain_ok & request_fill_ok;
  assign request_accept = (request_state_q == REQUEST_CHECK) & request_taken_q;

  // Let a result that waits for the evict stream ask again for a slot once one is usable, as long as its drain
  // request has not gone out, so it does not hold the return stream for a whole drain
  assign return_retry = (return_state_q == STREAM_DRAIN_WAIT)
                      & choice_any
                      & (request_state_q == REQUEST_IDLE)
                      & (request_slot_ok | ~request_drain_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_state_q <= REQUEST_IDLE;
      hbm_req_valid <= 1'b0;
      hbm_req_evict <= 1'b0;
      request_kind_q <= KIND_FILL;
      request_handle_q <= '0;
    end else begin
      case (request_state_q)
        REQUEST_IDLE: begin
          if (request_launch) begin
            request_state_q <= REQUEST_SEND;
            hbm_req_valid <= 1'b1;
            if (request_slot_ok) begin
              request_kind_q <= KIND_SLOT;
              hbm_req_evict <= 1'b1;
            end else if (request_drain_ok) begin
              request_kind_q <= KIND_DRAIN;
              hbm_req_evict <= 1'b1;
            end else begin
              request_kind_q <= KIND_FILL;
              hbm_req_evict <= 1'b0;
            end
          end
        end
        // Hold the request until the fabric takes it, then apply it a cycle later
        REQUEST_SEND: begin
          if (hbm_req_ready) begin
            request_state_q <= REQUEST_CHECK;
            hbm_req_valid <= 1'b0;
          end
        end
        default: begin
          request_state_q <= REQUEST_IDLE;
        end
      endcase
      if (request_launch) begin
        request_handle_q <= request_slot_ok ? evict_handle_q
                          : request_drain_ok ? return_handle_q
                          : fill_launch_handle;
      end
    end
  end

  assign hbm_req_handle = request_handle_q;
  assign fill_queue_push = request_accept & (request_kind_q == KIND_FILL);
  assign evict_queue_push = request_accept & (request_kind_q != KIND_FILL);
  assign return_drain_accept = request_accept & (request_kind_q == KIND_DRAIN);

  // Run the slot eviction and the evict stream
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_state_q <= EVICT_IDLE;
      evict_owner_q <= '0;
      evict_busy_q <= 1'b0;
      evict_start <= 1'b0;
      evict_from_return <= 1'b0;
    end else begin
      evict_start <= request_accept & (request_kind_q != KIND_FILL);
      evict_from_return <= request_accept & (request_kind_q == KIND_DRAIN);
      case (evict_state_q)
        EVICT_IDLE: begin
          if (victim_fire && victim_evict) begin
            evict_state_q <= EVICT_PENDING;
          end
        end
        EVICT_PENDING: begin
          if (evict_claim) begin
            evict_state_q <= EVICT_CLAIMED;
            evict_owner_q <= 8'(1) << evict_slot_q[3:1];
          end
        end
        EVICT_CLAIMED: begin
          if (request_accept && (request_kind_q == KIND_SLOT)) begin
            evict_state_q <= EVICT_STREAM;
          end
        end
        default: begin
          if (evict_stream_done) begin
            evict_state_q <= EVICT_IDLE;
            evict_owner_q <= '0;
          end
        end
      endcase
      if (request_accept && (request_kind_q != KIND_FILL)) begin
        evict_busy_q <= 1'b1;
      end else if (evict_stream_done) begin
        evict_busy_q <= 1'b0;
      end
    end
    if (evict_state_q == EVICT_IDLE) begin
      evict_handle_q <= victim_handle;
      evict_slot_q <= victim_slot;
    end
    if (request_accept) begin
      evict_slot <= evict_slot_q;
    end
  end

  // Deadlock breaker

  logic [3:0] break_count_q;
  logic       stuck;
  logic       grant_pending_oldest;
  logic       break_asked_q;

  // Count cycles with every slot held by a read handle and nothing ready
  assign stuck = (free_count == 5'd0)
               & fill_demand
               & ~clean_found_q
               & ~dirty_found_q
               & ~any_ready
               & tag_backlog_empty
               & (fill_state_q == STREAM_IDLE)
               & (return_state_q == STREAM_IDLE)
               & (evict_state_q == EVICT_IDLE)
               & ~evict_busy_q
               & ~flush_active;

  assign oldest_request = (break_state_q == BREAK_ASK);

  always_ff @(posedge clk) begin
    if (rst) begin
      break_state_q <= BREAK_IDLE;
      break_count_q <= '0;
      protect_valid_q <= 1'b0;
    end else begin
      if (stuck && (break_state_q == BREAK_IDLE || break_state_q == BREAK_HOLD)) begin
        break_count_q <= break_count_q + 4'd1;
      end else begin
        break_count_q <= '0;
      end
      case (break_state_q)
        BREAK_IDLE: begin
          if (break_count_q == 4'd15) begin
            break_state_q <= BREAK_ASK;
          end
        end
        BREAK_ASK: begin
          break_state_q <= BREAK_WAIT;
        end
        BREAK_WAIT: begin
          if (oldest_valid) begin
            break_state_q <= BREAK_STRIKE;
            protect_valid_q <= 1'b1;
          end else if (!grant_pending_oldest) begin
            break_state_q <= BREAK_IDLE;
          end
        end
        BREAK_STRIKE: begin
          if (issue_valid) begin
            break_state_q <= BREAK_IDLE;
            protect_valid_q <= 1'b0;
          end else if (victim_drop || victim_start_evict) begin
            break_state_q <= BREAK_HOLD;
          end
        end
        default: begin
          if (issue_valid) begin
            break_state_q <= BREAK_IDLE;
            protect_valid_q <= 1'b0;
          end else if (break_count_q == 4'd15) begin
            break_state_q <= BREAK_STRIKE;
          end
        end
      endcase
    end
    if (oldest_valid) begin
      protect_x_q <= oldest_x;
      protect_y_q <= oldest_y;
    end
  end

  // Wait one cycle for the oldest entry to come back
  always_ff @(posedge clk) begin
    if (rst) begin
      break_asked_q <= 1'b0;
    end else begin
      break_asked_q <= (break_state_q == BREAK_ASK);
    end
  end

  assign grant_pending_oldest = break_asked_q;

  // Results expected

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_count_q <= '0;
    end else begin
      pend_count_q <= pend_count_q + 8'(insert_fire) - 8'(return_done_event) - 8'(return_drain_accept);
    end
  end

  // Handle table update
  logic [HANDLE_COUNT-1:0] to_pend;
  logic [HANDLE_COUNT-1:0] to_clean;
  logic [HANDLE_COUNT-1:0] to_dirty;
  logic [HANDLE_COUNT-1:0] to_fill;
  logic [HANDLE_COUNT-1:0] to_evict;
  logic [HANDLE_COUNT-1:0] to_evict_wait;
  logic [HANDLE_COUNT-1:0] to_hbm;
  logic [HANDLE_COUNT-1:0] return_select;
  logic [HANDLE_COUNT-1:0] victim_select;

  assign return_select = decode_handle(return_handle_q);
  assign victim_select = decode_handle(victim_handle) & {HANDLE_COUNT{victim_fire}};
  assign to_pend = hold_dest_line_q & {HANDLE_COUNT{insert_fire}};
  assign to_clean = decode_handle(fill_handle_q) & {HANDLE_COUNT{fill_done_event}};
  assign to_dirty = return_select & {HANDLE_COUNT{return_done_event}};
  assign to_fill = decode_handle(fill_launch_handle) & {HANDLE_COUNT{fill_launch}};
  assign to_evict = victim_select & {HANDLE_COUNT{victim_evict}};

  // Let a completed evict win over the end of its own stream
  assign to_hbm = (victim_select & {HANDLE_COUNT{~victim_evict}})
                | (decode_handle(dead_pick_q) & {HANDLE_COUNT{dead_drop}})
                | (decode_handle(fill_queue_head) & {HANDLE_COUNT{fill_discard_fire}})
                | (decode_handle(evict_queue_head) & {HANDLE_COUNT{hbm_evict_done_q & ~evict_queue_empty}});
  assign to_evict_wait = (return_select & {HANDLE_COUNT{return_drain_accept}})
                       | (decode_handle(evict_handle_q) & {HANDLE_COUNT{evict_slot_done}} & ~to_hbm);

  // Register the reads of an insert and the releases of a grant, then apply them
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      release_valid_q <= 1'b0;
      read_x_q <= '0;
      read_y_q <= '0;
      release_x_q <= '0;
      release_y_q <= '0;
    end else begin
      read_valid_q <= insert_fire;
      release_valid_q <= issue_valid;
      read_x_q <= hold_x_line_q & {HANDLE_COUNT{insert_fire}};
      read_y_q <= hold_y_line_q & {HANDLE_COUNT{insert_fire}};
      release_x_q <= decode_handle(issue_x_handle) & {HANDLE_COUNT{issue_valid}};
      release_y_q <= decode_handle(issue_y_handle) & {HANDLE_COUNT{issue_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int h = 0; h < HANDLE_COUNT; h++) begin
        state_q[h] <= STATE_HBM;
        readers_q[h] <= '0;
      end
    end else begin
      for (int h = 0; h < HANDLE_COUNT; h++) begin
        // Move the state
        if (to_pend[h]) begin
          state_q[h] <= STATE_PEND;
        end else if (to_clean[h]) begin
          state_q[h] <= STATE_CLEAN;
        end else if (to_dirty[h]) begin
          state_q[h] <= STATE_DIRTY;
        end else if (to_fill[h]) begin
          state_q[h] <= STATE_FILL;
        end else if (to_evict[h]) begin
          state_q[h] <= STATE_EVICT;
        end else if (to_hbm[h]) begin
          state_q[h] <= STATE_HBM;
        end else if (to_evict_wait[h]) begin
          state_q[h] <= STATE_EVICT_WAIT;
        end

        // Count readers
        if (read_x_q[h] || read_y_q[h] || release_x_q[h] || release_y_q[h]) begin
          readers_q[h] <= readers_q[h] + reader_delta(read_x_q[h], read_y_q[h], release_x_q[h], release_y_q[h]);
        end
      end
    end
    for (int h = 0; h < HANDLE_COUNT; h++) begin
      if (to_clean[h]) begin
        slot_q[h] <= fill_slot_q;
      end else if (to_dirty[h]) begin
        slot_q[h] <= return_slot_q;
      end
    end
  end

  // Slot table update

  logic dest_resident;

  assign dest_resident = |(hold_dest_line_q & resident);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used_q <= '0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if ((fill_grant_fire || return_grant_fire) && (choice_slot == 4'(s))) begin
          slot_used_q[s] <= 1'b1;
        end else if (insert_fire && dest_resident && (dest_slot == 4'(s))) begin
          slot_used_q[s] <= 1'b0;
        end else if (victim_fire && !victim_evict && (victim_slot == 4'(s))) begin
          slot_used_q[s] <= 1'b0;
        end else if (dead_drop && (dead_slot == 4'(s))) begin
          slot_used_q[s] <= 1'b0;
        end else if (evict_slot_done && (evict_slot_q == 4'(s))) begin
          slot_used_q[s] <= 1'b0;
        end
      end
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if ((fill_grant_fire || return_grant_fire) && (choice_slot == 4'(s))) begin
        slot_handle_q[s] <= return_grant_fire ? (return_free ? return_handle : return_handle_q)
                                              : fill_queue_head;
      end
    end
  end

  // Status counters

  always_ff @(posedge clk) begin
    if (rst) begin
      evicts_done <= '0;
    end else if (hbm_evict_done_q) begin
      evicts_done <= evicts_done + 16'd1;
    end
  end

endmodule
