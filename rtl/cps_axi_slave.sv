// AXI4-Lite slave on axi_clk
module cps_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        taken,
  input  logic        core_running,
  input  logic [31:0] read_data,
  input  logic        status_busy,
  input  logic [6:0]  status_backlog
);

  localparam logic [31:0] IDENTITY = 32'h0CB5_0001;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [9:0]  WORD_TABLE_INDEX = 10'h004;
  localparam logic [9:0]  WORD_TABLE_HIGH = 10'h006;
  localparam logic [9:0]  WORD_POOL_COUNT = 10'h008;
  localparam logic [9:0]  WORD_COMMANDS = 10'h00C;
  localparam logic [9:0]  WORD_CREDITS = 10'h010;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_state_t;

  // Decode registers of the core domain
  function automatic logic is_core(input logic [11:0] address);
    logic [9:0] word;
    logic       table_word;
    logic       counter_word;
    logic       pool_word;
    word = address[11:2];
    table_word = word >= WORD_TABLE_INDEX && word <= WORD_TABLE_HIGH;
    counter_word = word >= WORD_COMMANDS && word <= WORD_CREDITS;
    pool_word = word[9:6] == 4'b0001;
    is_core = address[1:0] == 2'b00 && (table_word || word == WORD_POOL_COUNT || counter_word || pool_word);
  endfunction

  // Register the port inputs
  logic        awvalid_in;
  logic [11:0] awaddr_in;
  logic        wvalid_in;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic        arvalid_in;
  logic [11:0] araddr_in;

  always_ff @(posedge axi_clk) begin
    awaddr_in <= s_axi_awaddr;
    wdata_in <= s_axi_wdata;
    wstrb_in <= s_axi_wstrb;
    araddr_in <= s_axi_araddr;
    if (axi_rst) begin
      awvalid_in <= 1'b0;
      wvalid_in <= 1'b0;
      arvalid_in <= 1'b0;
    end else begin
      awvalid_in <= s_axi_awvalid;
      wvalid_in <= s_axi_wvalid;
      arvalid_in <= s_axi_arvalid;
    end
  end

  // Sample the core domain
  logic       taken_seen;
  logic       core_in_reset;
  logic       busy_seen;
  logic [6:0] backlog_seen;

  always_ff @(posedge axi_clk) begin
    taken_seen <= taken;
    core_in_reset <= ~core_running;
    busy_seen <= status_busy;
    backlog_seen <= status_backlog;
  end

  // Offer a one-cycle ready
  // The core check uses core_running itself, not its sample, so that a core register is never
  // accepted in an axi_clk cycle in which STATUS reports the core in reset.
  logic write_ready;
  logic write_offered;
  logic write_offer;
  logic write_accept;
  logic write_have;
  logic write_core;
  logic read_offered;
  logic read_offer;
  logic read_accept;
  logic read_have;
  logic read_core;
  logic read_identity;
  logic read_status;

  assign write_offer = awvalid_in && wvalid_in && !write_ready && !write_offered && !write_have
                       && !s_axi_bvalid && (!is_core(awaddr_in) || core_running);
  assign read_offer = arvalid_in && !s_axi_arready && !read_offered && !read_have && !s_axi_rvalid
                      && (!is_core(araddr_in) || core_running);
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // Confirm the handshake from the registered valids
  // A master that drops its valid in its own reset before ours takes effect leaves no access behind.
  assign write_accept = write_offered && awvalid_in && wvalid_in;
  assign read_accept = read_offered && arvalid_in;

  // Hold an accepted access
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_address;

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      write_core <= is_core(awaddr_in);
      write_address <= awaddr_in[11:2];
      write_data <= wdata_in;
      write_strobe <= wstrb_in;
    end
    if (read_accept) begin
      read_core <= is_core(araddr_in);
      read_identity <= araddr_in == ADDRESS_ID;
      read_status <= araddr_in == ADDRESS_STATUS;
      read_address <= araddr_in[11:2];
    end
  end

  assign request_data = write_data;
  assign request_strobe = write_strobe;

  // Pick the next core access
  channel_state_t channel_state;
  logic           last_read;
  logic           write_waiting;
  logic           read_waiting;
  logic           serve_write;
  logic           channel_start;
  logic           channel_cancel;
  logic           channel_done;

  assign write_waiting = write_have && write_core;
  assign read_waiting = read_have && read_core;
  assign serve_write = write_waiting && (!read_waiting || last_read);
  assign channel_start = channel_state == CHANNEL_IDLE && !core_in_reset && !taken_seen
                         && (write_waiting || read_waiting);
  assign channel_cancel = channel_state == CHANNEL_IDLE && core_in_reset;
  assign channel_done = channel_state == CHANNEL_RELEASE && !taken_seen;

  // Finish accesses
  // An access that waits while the core is in reset is answered at once and has no effect.
  logic write_complete;
  logic read_complete;

  assign write_complete = (write_have && !write_core) || (channel_cancel && write_waiting)
                          || (channel_done && request_write);
  assign read_complete = (read_have && !read_core) || (channel_cancel && read_waiting)
                         || (channel_done && !request_write);

  // Run the handshake with the core
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      channel_state <= CHANNEL_IDLE;
      request <= 1'b0;
      last_read <= 1'b0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (channel_start) begin
            channel_state <= CHANNEL_REQUEST;
            request <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (taken_seen || core_in_reset) begin
            channel_state <= CHANNEL_RELEASE;
            request <= 1'b0;
          end
        end
        CHANNEL_RELEASE: begin
          if (!taken_seen) begin
            channel_state <= CHANNEL_IDLE;
            last_read <= !request_write;
          end
        end
        default: begin
          channel_state <= CHANNEL_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Load the request fields
  always_ff @(posedge axi_clk) begin
    if (channel_start) begin
      request_write <= serve_write;
      request_address <= serve_write ? write_address : read_address;
    end
  end

  // Track the channels
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_ready <= 1'b0;
      write_offered <= 1'b0;
      write_have <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      read_offered <= 1'b0;
      read_have <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= write_offer;
      write_offered <= write_ready;
      s_axi_arready <= read_offer;
      read_offered <= s_axi_arready;

      if (write_accept) begin
        write_have <= 1'b1;
      end else if (write_complete) begin
        write_have <= 1'b0;
      end
      if (write_complete) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_accept) begin
        read_have <= 1'b1;
      end else if (read_complete) begin
        read_have <= 1'b0;
      end
      if (read_complete) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Load the read data
  logic [31:0] status_word;
  logic [31:0] local_data;

  assign status_word = {17'b0, backlog_seen, 6'b0, busy_seen, core_in_reset};
  assign local_data = read_identity ? IDENTITY : (read_status ? status_word : 32'b0);

  always_ff @(posedge axi_clk) begin
    if (read_have && !read_core) begin
      s_axi_rdata <= local_data;
    end else if (channel_cancel && read_waiting) begin
      s_axi_rdata <= 32'b0;
    end else if (channel_state == CHANNEL_REQUEST && !request_write) begin
      if (taken_seen) begin
        s_axi_rdata <= read_data;
      end else if (core_in_reset) begin
        s_axi_rdata <= 32'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
