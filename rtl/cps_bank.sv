// Slot bank
module cps_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Block reads
  input  logic         issue_hold_next,
  input  logic         issue_read_x,
  input  logic         issue_read_y,
  input  logic [2:0]   issue_x_bank,
  input  logic [2:0]   issue_y_bank,
  input  logic [7:0]   issue_x_address,
  input  logic [7:0]   issue_y_address,

  // Fill and return writes
  input  logic         fill_write,
  input  logic [2:0]   fill_bank,
  input  logic [7:0]   fill_address,
  input  logic [255:0] fill_data,
  input  logic         return_write,
  input  logic [2:0]   return_bank,
  input  logic [7:0]   return_address,
  input  logic [255:0] return_data,

  // Evict reads
  input  logic         evict_read,
  input  logic [2:0]   evict_bank,
  input  logic [7:0]   evict_address,

  output logic [255:0] captured_word,
  output logic         busy
);

  // Keep a local copy of the credit hold near the bank
  // The copy is kept apart from the other copies so that each bank column has its own driver.
  logic issue_hold;

  (* keep *) always_ff @(posedge clk) begin
    issue_hold <= issue_hold_next;
  end

  // Decode the requests that address this bank
  logic       fill_hit;
  logic       return_hit;
  logic       evict_hit;
  logic       write_hit;
  logic       other_hit;
  logic       issue_x_hit;
  logic       issue_y_hit;
  logic       issue_read_next;
  logic [7:0] issue_address_next;
  logic [7:0] other_address;

  assign fill_hit = fill_write && fill_bank == BANK;
  assign return_hit = return_write && return_bank == BANK;
  assign evict_hit = evict_read && evict_bank == BANK;
  assign write_hit = fill_hit || return_hit;
  assign other_hit = write_hit || evict_hit;
  assign issue_x_hit = issue_read_x && issue_x_bank == BANK;
  assign issue_y_hit = issue_read_y && issue_y_bank == BANK;
  assign issue_read_next = issue_x_hit || issue_y_hit;
  assign issue_address_next = issue_x_hit ? issue_x_address : issue_y_address;

  always_comb begin
    if (fill_hit) begin
      other_address = fill_address;
    end else if (return_hit) begin
      other_address = return_address;
    end else begin
      other_address = evict_address;
    end
  end

  // Keep a block read that waits out a hold
  logic issue_read;
  logic issue_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 1'b0;
    end else if (!issue_hold) begin
      issue_read <= issue_read_next;
    end
  end

  assign issue_read_pending = issue_hold ? issue_read : issue_read_next;

  // Register every macro input beside the macro
  // The macro clock runs ahead of these registers, so nothing may sit between them and the pins. A write therefore
  // reaches the macro a cycle after its request, and the address is kept through a hold, when the block read owns
  // the bank.
  logic         chip_enable;
  logic         write_enable;
  logic         access_by_evict;
  logic [7:0]   address;
  logic [255:0] write_data;
  logic         write_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      access_by_evict <= 1'b0;
    end else begin
      chip_enable <= other_hit || (issue_read_pending && !issue_hold_next);
      write_enable <= write_hit;
      access_by_evict <= evict_hit;
    end
    if (other_hit) begin
      address <= other_address;
    end else if (!issue_hold) begin
      address <= issue_address_next;
    end
  end

  cps_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_hit),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= fill_hit ? fill_data : return_data;
  end

  logic [255:0] read_data;

  cps_sram_256x256 u_memory (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Track whose read data is on the output
  // Evict reads never hold here, since the evict port has room for every read it starts.
  logic read_valid;
  logic read_by_evict;
  logic read_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_by_evict <= 1'b0;
    end else begin
      read_valid <= chip_enable && !write_enable;
      if (chip_enable && !write_enable) begin
        read_by_evict <= access_by_evict;
      end
    end
  end

  assign read_hold = issue_hold && !read_by_evict;

  // Catch the word on the output in the first held cycle
  logic         skid_clock;
  logic         skid_full;
  logic [255:0] skid_word;

  cps_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (read_hold && read_valid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_full <= 1'b0;
    end else if (read_hold && read_valid) begin
      skid_full <= 1'b1;
    end else if (!read_hold) begin
      skid_full <= 1'b0;
    end
  end

  // Capture the read word, from the skid register after a hold
  logic capture_clock;
  logic capture_valid;

  cps_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!read_hold && (read_valid || skid_full)),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_word <= skid_full ? skid_word : read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else if (!read_hold) begin
      capture_valid <= read_valid || skid_full;
    end
  end

  assign busy = issue_read || (chip_enable && !write_enable) || read_valid || skid_full || capture_valid;

endmodule
