// AXI4-Lite host model
module cps_tb_axi
  import cps_bench_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int TIMEOUT = 4000;

  // Settings
  int ready_delay_max = 2;
  int order = -1;

  // Protocol state seen by the monitor
  int reset_cycles;
  int address_writes;
  int data_writes;
  int write_responses;
  int address_reads;
  int read_responses;
  bit response_waiting;
  logic [1:0] previous_bresp;
  bit read_waiting;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;
  int writes_done;
  int reads_done;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    reset_cycles = 0;
    writes_done = 0;
    reads_done = 0;
    clear_counts();
  end

  function automatic void clear_counts();
    address_writes = 0;
    data_writes = 0;
    write_responses = 0;
    address_reads = 0;
    read_responses = 0;
    response_waiting = 1'b0;
    read_waiting = 1'b0;
    previous_bresp = '0;
    previous_rdata = '0;
    previous_rresp = '0;
  endfunction

  // Registers that live in the core domain
  function automatic bit core_register(logic [11:0] address);
    return (address >= 12'h010 && address <= 12'h020) || address >= 12'h100;
  endfunction

  // Drop every valid and ready
  function automatic void release_bus();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Transfers are driven and sampled at the falling edge, where the registered outputs of the slave already
  // hold their values for the coming rising edge, so valid and ready there decide that edge's transfer.

  // Write one register, one channel lagging the other by a few cycles; status 0 done, 1 cut by AXI reset,
  // 2 timed out
  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                             output int status);
    int step;
    int wait_cycles;
    int kind;
    int lag;
    bit address_done;
    bit data_done;
    response = 2'b11;
    status = 2;
    kind = (order >= 0) ? order : $urandom_range(2);
    lag = $urandom_range(2);
    wait_cycles = $urandom_range(ready_delay_max);
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    for (step = 0; step < TIMEOUT; step++) begin
      bit address_now;
      bit data_now;
      bit response_now;
      if (!address_done && (kind != 2 || step >= lag))
        s_axi_awvalid = 1'b1;
      if (!data_done && (kind != 1 || step >= lag))
        s_axi_wvalid = 1'b1;
      if (address_done && data_done && step >= wait_cycles)
        s_axi_bready = 1'b1;
      address_now = s_axi_awvalid && s_axi_awready;
      data_now = s_axi_wvalid && s_axi_wready;
      response_now = s_axi_bvalid && s_axi_bready;
      if (response_now)
        response = s_axi_bresp;
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        release_bus();
        status = 1;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_now) begin
        s_axi_bready = 1'b0;
        status = 0;
        writes_done++;
        return;
      end
    end
    fail($sformatf("AXI write to %03h got no response (address %0d, data %0d)", address, address_done,
                   data_done));
    release_bus();
  endtask

  // Read one register; status as for write
  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output int status);
    int step;
    int wait_cycles;
    bit address_done;
    data = '0;
    response = 2'b11;
    status = 2;
    wait_cycles = $urandom_range(ready_delay_max);
    address_done = 1'b0;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (step = 0; step < TIMEOUT; step++) begin
      bit address_now;
      bit data_now;
      if (address_done && step >= wait_cycles)
        s_axi_rready = 1'b1;
      address_now = s_axi_arvalid && s_axi_arready;
      data_now = s_axi_rvalid && s_axi_rready;
      if (data_now) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        release_bus();
        status = 1;
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (data_now) begin
        s_axi_rready = 1'b0;
        status = 0;
        reads_done++;
        return;
      end
    end
    fail($sformatf("AXI read of %03h got no response (address %0d)", address, address_done));
    release_bus();
  endtask

  // One process performs every transfer, so each caller waits on it
  bit request_valid;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit reply_valid;
  logic [31:0] reply_data;
  logic [1:0] reply_response;
  int reply_status;

  initial begin
    request_valid = 1'b0;
    reply_valid = 1'b0;
    forever begin
      wait (request_valid);
      request_valid = 1'b0;
      if (request_write)
        serve_write(request_address, request_data, reply_response, reply_status);
      else
        serve_read(request_address, reply_data, reply_response, reply_status);
      reply_valid = 1'b1;
      wait (!reply_valid);
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                       output int status);
    request_address = address;
    request_data = data;
    request_write = 1'b1;
    request_valid = 1'b1;
    wait (reply_valid);
    response = reply_response;
    status = reply_status;
    reply_valid = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output int status);
    request_address = address;
    request_write = 1'b0;
    request_valid = 1'b1;
    wait (reply_valid);
    data = reply_data;
    response = reply_response;
    status = reply_status;
    reply_valid = 1'b0;
  endtask

  // Write and expect OKAY
  task automatic poke(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    int status;
    write(address, data, response, status);
    if (status == 0 && response != 2'b00)
      fail($sformatf("AXI write to %03h answered %0d, not OKAY", address, response));
    if (status == 1)
      fail($sformatf("AXI write to %03h cut by an AXI reset the test did not plan", address));
  endtask

  // Read and expect OKAY
  task automatic peek(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int status;
    read(address, data, response, status);
    if (status == 0 && response != 2'b00)
      fail($sformatf("AXI read of %03h answered %0d, not OKAY", address, response));
    if (status == 1)
      fail($sformatf("AXI read of %03h cut by an AXI reset the test did not plan", address));
  endtask

  // Protocol monitor
  bit trace;

  initial
    trace = $test$plusargs("trace_axi");

  always @(posedge axi_clk) begin
    if (trace)
      $display("axi cycle %0d: rst_n %0d aw %0d/%0d %03h w %0d/%0d b %0d/%0d ar %0d/%0d %03h r %0d/%0d %08h", cycle,
               axi_rst_n, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_bvalid,
               s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata);
    if (!axi_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail("AXI ready high in AXI reset");
        if (s_axi_bvalid || s_axi_rvalid)
          fail("AXI response valid high in AXI reset");
      end
      clear_counts();
    end else begin
      reset_cycles <= 0;

      // Hold a response until it is taken
      if (response_waiting && (!s_axi_bvalid || s_axi_bresp != previous_bresp))
        fail("AXI write response dropped or changed before bready");
      if (read_waiting && (!s_axi_rvalid || s_axi_rdata != previous_rdata || s_axi_rresp != previous_rresp))
        fail("AXI read data dropped or changed before rready");
      response_waiting = s_axi_bvalid && !s_axi_bready;
      read_waiting = s_axi_rvalid && !s_axi_rready;
      previous_bresp = s_axi_bresp;
      previous_rdata = s_axi_rdata;
      previous_rresp = s_axi_rresp;

      // Accept no core register access while the core is in reset
      if (core_in_reset && s_axi_awvalid && s_axi_awready && core_register(s_axi_awaddr))
        fail($sformatf("AXI write to core register %03h accepted in core reset", s_axi_awaddr));
      if (core_in_reset && s_axi_arvalid && s_axi_arready && core_register(s_axi_araddr))
        fail($sformatf("AXI read of core register %03h accepted in core reset", s_axi_araddr));

      // Answer only what was asked
      if (s_axi_awvalid && s_axi_awready)
        address_writes++;
      if (s_axi_wvalid && s_axi_wready)
        data_writes++;
      if (s_axi_arvalid && s_axi_arready)
        address_reads++;
      if (s_axi_bvalid && s_axi_bready) begin
        write_responses++;
        if (write_responses > address_writes || write_responses > data_writes)
          fail("AXI write response without a write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_responses++;
        if (read_responses > address_reads)
          fail("AXI read data without a read");
      end
    end
  end

endmodule
