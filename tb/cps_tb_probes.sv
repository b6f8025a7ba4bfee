// Scheduler probes for the RTL bench
bind cps_dep cps_tb_tag_check #(
  .DEPTH (DEPTH)
) tag_check (.*);

bind cps_sched cps_tb_slot_check #(
  .DEPTH (BACKLOG_DEPTH)
) slot_check (
  .clk                  (clk),
  .rst                  (rst),
  .tag_valid_q          (dependency.tag_valid_q),
  .tag_query_q          (dependency.tag_query_q),
  .tag_handle_q         (dependency.tag_handle_q),
  .valid_q              (dependency.valid_q),
  .ready_x_q            (dependency.ready_x_q),
  .ready_y_q            (dependency.ready_y_q),
  .src_x_q              (dependency.src_x_q),
  .src_y_q              (dependency.src_y_q),
  .slot_x_q             (dependency.slot_x_q),
  .slot_y_q             (dependency.slot_y_q),
  .partner_valid        (partner_valid),
  .partner_banks        (partner_banks),
  .query_owner_return_q (residency.query_owner_return_q),
  .slot_used_q          (residency.slot_used_q),
  .owner_registered     (residency.owner_registered),
  .ready_banks          (ready_banks),
  .return_owner_q       (residency.return_owner_q),
  .return_last_write    ((residency.return_state_q == 3'd4) && return_write_done),
  .fill_grant_fire      (residency.fill_grant_fire),
  .return_grant_fire    (residency.return_grant_fire),
  .return_late          (residency.return_late),
  .choice_partner_known (residency.choice_partner_known),
  .choice_slot          (residency.choice_slot),
  .fill_handle          ((residency.fill_state_q == 3'd0) ? residency.fill_queue_head : residency.fill_handle_q),
  .return_handle        (residency.return_free ? return_handle : residency.return_handle_q)
);

bind cps_sched cps_tb_victim_check #(
  .DEPTH (BACKLOG_DEPTH)
) victim_check (
  .clk            (clk),
  .rst            (rst),
  .victim_fire    (residency.victim_fire),
  .victim_handle  (residency.victim_handle),
  .break_strike   (residency.break_strike),
  .slots_held     ((residency.free_count == 5'd0) && residency.fill_demand && !residency.clean_found_q
                   && !residency.dirty_found_q && (residency.fill_state_q == 3'd0) && (residency.return_state_q == 3'd0)
                   && (residency.evict_state_q == 2'd0) && !residency.evict_busy_q && !residency.flush_active),
  .any_ready      (dependency.any_ready),
  .tag_valid_q    (dependency.tag_valid_q),
  .tag_query_q    (dependency.tag_query_q),
  .tag_set_q      (dependency.tag_set_q),
  .tag_handle_q   (dependency.tag_handle_q),
  .valid_q        (dependency.valid_q),
  .ready_x_q      (dependency.ready_x_q),
  .ready_y_q      (dependency.ready_y_q),
  .src_x_q        (dependency.src_x_q),
  .src_y_q        (dependency.src_y_q),
  .issue_valid    (issue_valid),
  .issue_x_handle (issue_x_handle),
  .issue_y_handle (issue_y_handle)
);

bind cps_sched cps_tb_grant_check #(
  .DEPTH (BACKLOG_DEPTH)
) grant_check (
  .clk               (clk),
  .rst               (rst),
  .live              (dependency.live),
  .insert_mask_q     (dependency.insert_mask_q),
  .ready_x_q         (dependency.ready_x_q),
  .ready_y_q         (dependency.ready_y_q),
  .age_q             (dependency.age_q),
  .slot_x_q          (dependency.slot_x_q),
  .slot_y_q          (dependency.slot_y_q),
  .issue_accept      (issue_accept),
  .fill_grant_fire   (residency.fill_grant_fire),
  .return_grant_fire (residency.return_grant_fire),
  .evict_claim       (residency.evict_claim),
  .choice_slot       (residency.choice_slot),
  .evict_slot        (residency.evict_slot_q),
  .evict_pending     ((residency.evict_state_q == 2'd1) && !residency.evict_busy_q),
  .slot_used_q       (residency.slot_used_q),
  .owner_registered  (residency.owner_registered),
  .ready_banks       (dependency.ready_banks)
);

bind cps_sched cps_tb_meet_check meet_check (
  .clk           (clk),
  .rst           (rst),
  .fill_done     (residency.fill_done_event),
  .return_done   (residency.return_done_event),
  .fill_handle   (residency.fill_handle_q),
  .return_handle (residency.return_handle_q),
  .insert_fire   (residency.insert_fire),
  .insert_dest   (residency.hold_dest_q),
  .insert_src_x  (residency.hold_src_x_q),
  .insert_src_y  (residency.hold_src_y_q)
);
