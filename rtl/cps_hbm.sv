// HBM fill and evict streams
module cps_hbm
  import cps_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Fill port
  input  logic         hbm_fill_valid,
  output logic         hbm_fill_ready,
  input  logic [255:0] hbm_fill_data,

  // Evict port
  output logic         hbm_evict_valid,
  input  logic         hbm_evict_ready,
  output logic [255:0] hbm_evict_data,

  // Fill slot from the scheduler
  output logic         fill_slot_request,
  input  logic         fill_slot_grant,
  input  slot_t        fill_slot,
  input  logic         fill_discard,
  output logic         fill_write_done,

  // Evict stream from the scheduler
  input  logic         evict_start,
  input  slot_t        evict_slot,
  input  logic         evict_from_return,
  output logic         evict_stream_done,

  // Bank write and read
  output logic         fill_write,
  output logic [2:0]   fill_bank,
  output logic [7:0]   fill_address,
  output logic [255:0] fill_data,
  output logic         evict_read,
  output logic         evict_hold,
  output logic [2:0]   evict_bank,
  output logic [7:0]   evict_address,
  output logic [7:0]   evict_select,
  input  logic [7:0]   bank_busy,
  input  logic [255:0] evict_word,

  // Drain of the return FIFO
  input  logic         drain_valid,
  input  logic         drain_last,
  input  logic [255:0] drain_data,
  output logic         drain_take
);

  // Capture fill beats at the port
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_clock;

  cps_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (hbm_fill_ready),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= hbm_fill_data;
  end

  // Fill input register, where beat 0 waits for its slot
  logic         input_valid;
  logic [255:0] input_data;
  logic [6:0]   input_beat;
  logic         granted;
  logic         discard;
  slot_t        slot;
  logic         consume;
  logic         input_free;
  logic         port_move;
  logic         input_clock;

  assign consume = input_valid && granted;
  assign input_free = !input_valid || consume;
  assign port_move = input_free && port_valid;

  cps_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (port_move),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= port_data;
  end

  assign fill_slot_request = input_valid && !granted;
  assign fill_write = consume && !discard;
  assign fill_write_done = consume && input_beat == 7'd127;
  assign fill_bank = slot[3:1];
  assign fill_address = {slot[0], input_beat};
  assign fill_data = input_data;

  // Track the fill and forecast the port ready
  // The port beat is not seen until the cycle after it arrives, so ready is dropped as soon as a beat could find the port register full.
  logic input_valid_next;
  logic granted_next;
  logic port_valid_next;
  logic port_full_possible;

  always_comb begin
    input_valid_next = input_free ? port_valid : input_valid;
    if (fill_write_done) begin
      granted_next = 1'b0;
    end else if (fill_slot_grant) begin
      granted_next = 1'b1;
    end else begin
      granted_next = granted;
    end
    if (hbm_fill_ready) begin
      port_valid_next = hbm_fill_valid;
    end else begin
      port_valid_next = port_valid && !port_move;
    end
    port_full_possible = hbm_fill_ready || (port_valid && !port_move);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      input_valid <= 1'b0;
      input_beat <= '0;
      granted <= 1'b0;
      hbm_fill_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      input_valid <= input_valid_next;
      granted <= granted_next;
      if (consume) begin
        input_beat <= input_beat + 7'd1;
      end
      hbm_fill_ready <= !port_full_possible || !input_valid_next || granted_next;
    end
    if (fill_slot_grant) begin
      slot <= fill_slot;
      discard <= fill_discard;
    end
  end

  // Hold the evict reads while the skid register is full
  // The hold is a register, so one more beat can arrive in the cycle the port stops, and the skid register takes it.
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;

  assign evict_hold = skid_valid;

  // Evict stream state
  logic       evict_active;
  logic       evict_return;
  logic       evict_waiting;
  logic       reads_left;
  logic [6:0] read_beat;
  logic       evict_advance;
  slot_t      evict_slot_held;

  assign evict_advance = !evict_hold;
  assign evict_bank = evict_slot_held[3:1];
  assign evict_select = 8'd1 << evict_slot_held[3:1];

  // Address stage of the evict reads
  logic address_valid;
  logic address_last;
  logic read_start;

  assign read_start = evict_advance && evict_active && !evict_return && !evict_waiting && reads_left;
  assign evict_read = address_valid && evict_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_active <= 1'b0;
      evict_waiting <= 1'b0;
      reads_left <= 1'b0;
      read_beat <= '0;
      address_valid <= 1'b0;
    end else begin
      if (evict_start) begin
        evict_active <= 1'b1;
        evict_waiting <= !evict_from_return;
        reads_left <= !evict_from_return;
        read_beat <= '0;
      end else begin
        if (evict_stream_done) begin
          evict_active <= 1'b0;
        end
        if (evict_waiting && !bank_busy[evict_slot_held[3:1]]) begin
          evict_waiting <= 1'b0;
        end
        if (read_start) begin
          read_beat <= read_beat + 7'd1;
          if (read_beat == 7'd127) begin
            reads_left <= 1'b0;
          end
        end
      end
      if (evict_advance) begin
        address_valid <= read_start;
      end
    end
    if (evict_start) begin
      evict_slot_held <= evict_slot;
      evict_return <= evict_from_return;
    end
    if (evict_advance) begin
      evict_address <= {evict_slot_held[0], read_beat};
      address_last <= read_beat == 7'd127;
    end
  end

  // Tag each read through the SRAM output and capture stages
  logic sram_valid;
  logic sram_last;
  logic capture_valid;
  logic capture_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else if (evict_advance) begin
      sram_valid <= address_valid;
      capture_valid <= sram_valid;
    end
    if (evict_advance) begin
      sram_last <= address_last;
      capture_last <= sram_last;
    end
  end

  // Select the incoming beat, from a bank or from the return FIFO
  logic         incoming_valid;
  logic         incoming_last;
  logic [255:0] incoming_data;

  assign drain_take = evict_advance && evict_active && evict_return && drain_valid;
  assign incoming_valid = (evict_advance && capture_valid) || drain_take;
  assign incoming_last = evict_return ? drain_last : capture_last;
  assign incoming_data = evict_return ? drain_data : evict_word;

  // Move the output register and the skid register on the port ready
  // hbm_evict_ready reaches only these enables and flags within its cycle, which its 500 ps input budget allows.
  logic output_last;
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_clock;
  logic skid_clock;

  assign output_free = !hbm_evict_valid || hbm_evict_ready;
  assign output_load = output_free && (skid_valid || incoming_valid);
  assign skid_load = incoming_valid && !output_free;

  cps_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    hbm_evict_data <= skid_valid ? skid_data : incoming_data;
    output_last <= skid_valid ? skid_last : incoming_last;
  end

  cps_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= incoming_data;
    skid_last <= incoming_last;
  end

  // Track the output and skid beats, and report the last beat taken
  always_ff @(posedge clk) begin
    if (rst) begin
      hbm_evict_valid <= 1'b0;
      skid_valid <= 1'b0;
      evict_stream_done <= 1'b0;
    end else begin
      if (output_free) begin
        hbm_evict_valid <= skid_valid || incoming_valid;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (incoming_valid) begin
        skid_valid <= 1'b1;
      end
      evict_stream_done <= hbm_evict_valid && hbm_evict_ready && output_last;
    end
  end

endmodule
