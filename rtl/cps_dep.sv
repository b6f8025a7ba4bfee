// Backlog dependency engine
module cps_dep #(
  parameter int BACKLOG_DEPTH = 96
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   insert_valid,
  output logic                   insert_room,
  input  cps_pkg::handle_t       insert_src_x,
  input  cps_pkg::handle_t       insert_src_y,
  input  logic                   insert_ready_x,
  input  logic                   insert_ready_y,
  input  cps_pkg::slot_t         insert_slot_x,
  input  cps_pkg::slot_t         insert_slot_y,
  input  cps_pkg::handle_t       insert_dest,
  input  cps_pkg::func_t         insert_func,
  input  cps_pkg::weight_t       insert_weight_a,

  input  logic                   tag_valid,
  input  logic                   tag_query,
  input  logic                   tag_set,
  input  cps_pkg::handle_t       tag_handle,
  input  cps_pkg::slot_t         tag_slot,
  output logic                   partner_valid,
  output logic [7:0]             partner_banks,

  input  logic [7:0]             bank_blocked,
  input  logic                   issue_accept,
  input  logic                   select_hold,
  input  logic                   oldest_request,
  output logic                   oldest_valid,
  output cps_pkg::handle_t       oldest_x,
  output cps_pkg::handle_t       oldest_y,

  output logic                   issue_valid,
  output cps_pkg::slot_t         issue_x_slot,
  output cps_pkg::slot_t         issue_y_slot,
  output cps_pkg::handle_t       issue_x_handle,
  output cps_pkg::handle_t       issue_y_handle,
  output logic                   issue_payload_valid,
  output cps_pkg::payload_t      issue_payload,

  output logic                   any_ready,
  output logic                   ready_now,
  output logic [7:0]             ready_banks,
  output logic [6:0]             backlog_count
);

  import cps_pkg::handle_t;
  import cps_pkg::slot_t;
  import cps_pkg::payload_t;

  localparam int DEPTH = BACKLOG_DEPTH;
  // Entry fields
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] ready_x_q;
  logic [DEPTH-1:0] ready_y_q;
  handle_t          src_x_q [DEPTH];
  handle_t          src_y_q [DEPTH];
  slot_t            slot_x_q [DEPTH];
  slot_t            slot_y_q [DEPTH];
  logic [DEPTH-1:0] age_q [DEPTH];

  logic [DEPTH-1:0] insert_select;
  logic [6:0]       free_index_q;
  logic             free_found_q;
  logic             insert_fire;

  logic             tag_valid_q;
  logic             tag_query_q;
  logic             tag_set_q;
  handle_t          tag_handle_q;
  slot_t            tag_slot_q;
  logic [DEPTH-1:0] match_x;
  logic [DEPTH-1:0] match_y;
  logic [DEPTH-1:0] insert_mask;
  logic [DEPTH-1:0] insert_mask_q;
  logic             insert_fire_q;
  logic [DEPTH-1:0] update_x;
  logic [DEPTH-1:0] update_y;

  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] retire;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] candidate_any;
  logic [DEPTH-1:0] chosen;
  logic [DEPTH-1:0] chosen_any;
  logic             grant_enable;
  logic [DEPTH-1:0] grant_next;
  logic [DEPTH-1:0] grant_q;
  logic             grant_oldest_q;
  logic             probe;
  logic             probe_due;
  logic             grant_probe_q;
  logic             grant_normal_q;
  logic             grant_any;
  logic [6:0]       grant_index;
  handle_t          grant_x_handle;
  handle_t          grant_y_handle;
  slot_t            grant_x_slot;
  slot_t            grant_y_slot;

  logic             write_pending_q;
  logic [6:0]       write_index_q;
  handle_t          write_dest_q;
  cps_pkg::func_t   write_func_q;
  cps_pkg::weight_t write_weight_a_q;
  payload_t         write_word;
  logic             sram_enable;
  logic             sram_write;
  logic [6:0]       sram_address;
  logic [63:0]      sram_read_data;

  // Drop the granted entry from the backlog view in the cycle after the grant, before its valid bit clears
  assign retire = grant_q & {DEPTH{grant_normal_q}};
  assign live = valid_q & ~retire;

  // Pick the lowest free entry
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]      free_next;
  logic [INDEX_BITS-1:0] free_lowest;
  logic [6:0]            free_index_next;
  logic                  free_found_next;

  assign free_next = ~live;

  cps_first_set #(
    .WIDTH (DEPTH)
  ) free_finder (
    .request (free_next),
    .found   (free_found_next),
    .index   (free_lowest)
  );

  assign free_index_next = 7'(free_lowest);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_found_q <= 1'b0;
      free_index_q <= '0;
    end else begin
      free_found_q <= free_found_next;
      free_index_q <= free_index_next;
    end
  end

  // Hold new entries while a delayed payload write would be overwritten, and in the cycle after an insert,
  // whose free entry is still the registered choice
  assign insert_room = free_found_q & ~insert_fire_q & ~(write_pending_q & grant_any);
  assign insert_fire = insert_valid & insert_room;

  for (genvar i = 0; i < DEPTH; i++) begin : insert_decode
    assign insert_select[i] = (free_index_q == 7'(i));
  end

  assign insert_mask = insert_select & {DEPTH{insert_fire}};

  // Delay the insert for the age rows
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_mask_q <= '0;
      insert_fire_q <= 1'b0;
    end else begin
      insert_mask_q <= insert_mask;
      insert_fire_q <= insert_fire;
    end
  end

  // Register the completion tag
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= tag_valid;
    end
    tag_query_q <= tag_query;
    tag_set_q <= tag_set;
    tag_handle_q <= tag_handle;
    tag_slot_q <= tag_slot;
  end

  // Compare the tag against every source
  for (genvar i = 0; i < DEPTH; i++) begin : compare
    assign match_x[i] = (src_x_q[i] == tag_handle_q);
    assign match_y[i] = (src_y_q[i] == tag_handle_q);
  end

  // Write sources on insert, else follow a set or clear tag
  assign update_x = match_x & live & {DEPTH{tag_valid_q & ~tag_query_q}} & ~insert_mask;
  assign update_y = match_y & live & {DEPTH{tag_valid_q & ~tag_query_q}} & ~insert_mask;

  always_ff @(posedge clk) begin
    ready_x_q <= (ready_x_q & ~update_x & ~insert_mask)
               | (update_x & {DEPTH{tag_set_q}})
               | (insert_mask & {DEPTH{insert_ready_x}});
    ready_y_q <= (ready_y_q & ~update_y & ~insert_mask)
               | (update_y & {DEPTH{tag_set_q}})
               | (insert_mask & {DEPTH{insert_ready_y}});
  end

  for (genvar i = 0; i < DEPTH; i++) begin : source
    always_ff @(posedge clk) begin
      if (insert_mask[i]) begin
        src_x_q[i] <= insert_src_x;
        src_y_q[i] <= insert_src_y;
        slot_x_q[i] <= insert_slot_x;
        slot_y_q[i] <= insert_slot_y;
      end else begin
        if (update_x[i] && tag_set_q) begin
          slot_x_q[i] <= tag_slot_q;
        end
        if (update_y[i] && tag_set_q) begin
          slot_y_q[i] <= tag_slot_q;
        end
      end
    end
  end

  // Collect the banks of resident partners for a query
  logic [7:0] partner_next;
  logic [7:0] partner_of_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : partner_entry
    assign partner_of_entry[i] = ((8'(1) << slot_y_q[i][3:1]) & {8{live[i] & match_x[i] & ready_y_q[i]}})
                               | ((8'(1) << slot_x_q[i][3:1]) & {8{live[i] & match_y[i] & ready_x_q[i]}});
  end

  always_comb begin
    partner_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      partner_next = partner_next | partner_of_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partner_valid <= 1'b0;
    end else begin
      partner_valid <= tag_valid_q & tag_query_q;
    end
    partner_banks <= partner_next;
  end

  // Track age one cycle after the insert, row i holds a one for every later entry j > i that is younger than i
  for (genvar i = 0; i < DEPTH; i++) begin : age_row
    localparam logic [DEPTH-1:0] LATER = ~((DEPTH'(2) << i) - DEPTH'(1));

    always_ff @(posedge clk) begin
      if (insert_mask_q[i]) begin
        age_q[i] <= '0;
      end else begin
        age_q[i] <= (age_q[i] | insert_mask_q) & LATER;
      end
    end
  end

  // Form candidates, every valid entry in oldest mode; an entry whose age row is still being written waits
  logic [DEPTH-1:0] settled;
  logic [DEPTH-1:0] banks_free;

  assign settled = live & ~insert_mask_q;

  for (genvar i = 0; i < DEPTH; i++) begin : candidate_entry
    assign banks_free[i] = ~bank_blocked[slot_x_q[i][3:1]] & ~bank_blocked[slot_y_q[i][3:1]];
    assign candidate[i] = settled[i] & (oldest_request | (ready_x_q[i] & ready_y_q[i] & banks_free[i]));
    assign candidate_any[i] = settled[i] & (oldest_request | (ready_x_q[i] & ready_y_q[i]));
  end

  // Select the oldest candidate with and without the bank check, so that the late probe decision only picks
  // between the two results in front of the grant register; an older earlier entry blocks through its row, an
  // older later one through the own row
  logic [DEPTH-1:0] blocked_by_earlier;
  logic [DEPTH-1:0] blocked_by_earlier_any;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] blocked_any;

  always_comb begin
    blocked_by_earlier = '0;
    blocked_by_earlier_any = '0;
    for (int j = 0; j < DEPTH; j++) begin
      blocked_by_earlier = blocked_by_earlier | (age_q[j] & {DEPTH{candidate[j]}});
      blocked_by_earlier_any = blocked_by_earlier_any | (age_q[j] & {DEPTH{candidate_any[j]}});
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : select_row
    localparam logic [DEPTH-1:0] LATER = ~((DEPTH'(2) << i) - DEPTH'(1));

    assign blocked[i] = blocked_by_earlier[i] | (|(candidate & ~age_q[i] & LATER));
    assign blocked_any[i] = blocked_by_earlier_any[i] | (|(candidate_any & ~age_q[i] & LATER));
  end

  assign chosen = candidate & ~blocked;
  assign chosen_any = candidate_any & ~blocked_any;

  // Register the one-hot grant, or in a cycle that cannot issue probe for the oldest ready entry
  assign grant_any = |grant_q & ~grant_oldest_q & ~grant_probe_q;
  assign grant_enable = issue_accept & ~select_hold & ~oldest_request & ~grant_any & ~probe_due;
  assign probe = ~oldest_request & (~issue_accept | select_hold | grant_any | probe_due);
  assign grant_next = (chosen & {DEPTH{grant_enable | oldest_request}}) | (chosen_any & {DEPTH{probe}});

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      grant_oldest_q <= 1'b0;
      grant_probe_q <= 1'b0;
      grant_normal_q <= 1'b0;
    end else begin
      grant_q <= grant_next;
      grant_oldest_q <= oldest_request;
      grant_probe_q <= probe;
      grant_normal_q <= grant_enable;
    end
  end

  // Probe after a select that left a ready entry waiting on a claimed bank
  assign probe_due = grant_normal_q & ~(|grant_q) & any_ready;

  // Keep fills, returns and evicts out of the banks of the oldest ready entry until it issues
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_banks <= '0;
    end else if (grant_probe_q) begin
      ready_banks <= ((8'(1) << grant_x_slot[3:1]) | (8'(1) << grant_y_slot[3:1])) & {8{|grant_q}};
    end
  end

  // Set entry valid bits on insert, clear them one cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= insert_mask | live;
    end
  end

  // Encode the grant
  always_comb begin
    grant_index = '0;
    grant_x_handle = '0;
    grant_y_handle = '0;
    grant_x_slot = '0;
    grant_y_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      grant_index = grant_index | (7'(i) & {7{grant_q[i]}});
      grant_x_handle = grant_x_handle | (src_x_q[i] & {7{grant_q[i]}});
      grant_y_handle = grant_y_handle | (src_y_q[i] & {7{grant_q[i]}});
      grant_x_slot = grant_x_slot | (slot_x_q[i] & {4{grant_q[i]}});
      grant_y_slot = grant_y_slot | (slot_y_q[i] & {4{grant_q[i]}});
    end
  end

  assign issue_valid = grant_any;
  assign issue_x_slot = grant_x_slot;
  assign issue_y_slot = grant_y_slot;
  assign issue_x_handle = grant_x_handle;
  assign issue_y_handle = grant_y_handle;

  // Report the oldest entry for the deadlock breaker
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= grant_oldest_q & (|grant_q);
    end
    oldest_x <= grant_x_handle;
    oldest_y <= grant_y_handle;
  end

  // Buffer the payload write behind the issue read
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else if (insert_fire) begin
      write_pending_q <= 1'b1;
    end else if (!grant_any) begin
      write_pending_q <= 1'b0;
    end
    if (insert_fire) begin
      write_index_q <= free_index_q;
      write_dest_q <= insert_dest;
      write_func_q <= insert_func;
      write_weight_a_q <= insert_weight_a;
    end
  end

  // Form the payload word
  // Weight b and the constant are the same for every operation, so they are tied here and not carried in
  // registers. The word keeps its layout, and the issue reads them back from the macro.
  always_comb begin
    write_word = '0;
    write_word.dest = write_dest_q;
    write_word.func = write_func_q;
    write_word.weight_a = write_weight_a_q;
    write_word.weight_b = cps_pkg::OP_WEIGHT_B;
    write_word.constant = cps_pkg::OP_CONSTANT;
  end

  assign sram_enable = grant_any | write_pending_q;
  assign sram_write = ~grant_any & write_pending_q;
  assign sram_address = grant_any ? grant_index : write_index_q;

  cps_sram_128x64 payload_memory (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (64'(write_word)),
    .read_data    (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_payload_valid <= 1'b0;
    end else begin
      issue_payload_valid <= grant_any;
    end
  end

  assign issue_payload = payload_t'(sram_read_data);

  // Flag any entry with both sources resident
  assign ready_now = |(live & ready_x_q & ready_y_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      any_ready <= 1'b0;
    end else begin
      any_ready <= ready_now;
    end
  end

  // Count entries
  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_count <= '0;
    end else begin
      backlog_count <= backlog_count + 7'(insert_fire) - 7'(grant_any);
    end
  end

endmodule
