// Doradito-CPS testbench
module cps_tb;
  import cps_bench_pkg::*;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h010;
  localparam logic [11:0] REG_TABLE_LO = 12'h014;
  localparam logic [11:0] REG_TABLE_HI = 12'h018;
  localparam logic [11:0] REG_POOL_COUNT = 12'h020;
  localparam logic [11:0] REG_COMMANDS = 12'h030;
  localparam logic [11:0] REG_BLOCKS = 12'h034;
  localparam logic [11:0] REG_FILLS = 12'h038;
  localparam logic [11:0] REG_EVICTS = 12'h03c;
  localparam logic [11:0] REG_CREDITS = 12'h040;
  localparam logic [11:0] REG_POOL = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h0cb5_0001;

  localparam int OPCODE_ADD = 1;
  localparam int OPCODE_SUB = 2;
  localparam int OPCODE_CMP = 3;
  localparam int OPCODE_MUL = 4;

  // Ports
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         hbm_req_valid;
  logic         hbm_req_ready;
  logic         hbm_req_evict;
  logic [6:0]   hbm_req_handle;
  logic         hbm_fill_valid;
  logic         hbm_fill_ready;
  logic [255:0] hbm_fill_data;
  logic         hbm_evict_valid;
  logic         hbm_evict_ready;
  logic [255:0] hbm_evict_data;
  logic         hbm_evict_done;
  logic         bsi_valid;
  logic         bsi_first;
  logic         bsi_last;
  logic [255:0] bsi_data;
  logic [6:0]   bsi_handle;
  logic [63:0]  bsi_lut;
  logic         bsi_credit;
  logic         bsr_valid;
  logic         bsr_last;
  logic [255:0] bsr_data;
  logic [6:0]   bsr_handle;
  logic         bsr_credit;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cmd_rsp_valid;
  logic         cmd_rsp_ready;
  logic [31:0]  cmd_rsp_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // Bench state
  logic core_in_reset;
  logic quiet;
  int rst_low_cycles;
  real period_ns;
  string test;
  int seed;
  longint unsigned run_limit;
  int stuck_limit;
  int stuck_cycles;
  bit command_running;

  // Function table and expected counts (count in 15:0, temporary budget in 31:16)
  logic [63:0] table_entries [256];
  logic [31:0] expected_counts [320];
  bit counts_known;

  // Pool and the handles of the running command
  int pool [64];
  int pool_size;
  bit writable [128];
  bit readable [128];

  // Figures
  longint unsigned issue_interval_sum;
  int issue_intervals;
  int latency_worst;
  int latency_samples;
  bit measure_latency;
  bit latency_run;
  bit latency_open;
  bit latency_disturbed;
  longint unsigned latency_start;
  int commands_checked;
  int tag;

  doradito_cps dut (.*);

  cps_tb_hbm u_hbm (
    .clk             (clk),
    .rst_n           (rst_n),
    .hbm_req_valid   (hbm_req_valid),
    .hbm_req_ready   (hbm_req_ready),
    .hbm_req_evict   (hbm_req_evict),
    .hbm_req_handle  (hbm_req_handle),
    .hbm_fill_valid  (hbm_fill_valid),
    .hbm_fill_ready  (hbm_fill_ready),
    .hbm_fill_data   (hbm_fill_data),
    .hbm_evict_valid (hbm_evict_valid),
    .hbm_evict_ready (hbm_evict_ready),
    .hbm_evict_data  (hbm_evict_data),
    .hbm_evict_done  (hbm_evict_done),
    .bsr_valid       (bsr_valid),
    .bsr_handle      (bsr_handle),
    .bsr_data        (bsr_data)
  );

  cps_tb_cluster u_cluster (
    .clk        (clk),
    .rst_n      (rst_n),
    .bsi_valid  (bsi_valid),
    .bsi_first  (bsi_first),
    .bsi_last   (bsi_last),
    .bsi_data   (bsi_data),
    .bsi_handle (bsi_handle),
    .bsi_lut    (bsi_lut),
    .bsi_credit (bsi_credit),
    .bsr_valid  (bsr_valid),
    .bsr_last   (bsr_last),
    .bsr_data   (bsr_data),
    .bsr_handle (bsr_handle),
    .bsr_credit (bsr_credit),
    .quiet      (quiet)
  );

  cps_tb_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .core_in_reset (core_in_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  cps_tb_command u_command (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_ready (cmd_rsp_ready),
    .cmd_rsp_data  (cmd_rsp_data)
  );

  // Make clk and axi_clk, rising edges of axi_clk on every other clk edge
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // Count cycles and watch for a hang
  initial begin
    cycle = 0;
    stuck_cycles = 0;
    rst_low_cycles = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_cycles <= rst_n ? 0 : rst_low_cycles + 1;
    if (bsi_valid || bsr_valid || (hbm_fill_valid && hbm_fill_ready) || (hbm_evict_valid && hbm_evict_ready)
        || hbm_req_valid || hbm_evict_done || cmd_rsp_valid || !command_running)
      stuck_cycles <= 0;
    else
      stuck_cycles <= stuck_cycles + 1;
    if (stuck_cycles == stuck_limit) begin
      fail($sformatf("no progress for %0d cycles in a command", stuck_limit));
      show_ports();
      finish_run();
    end
    if (cycle == run_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", run_limit));
      show_ports();
      finish_run();
    end
  end

  // Allow the synchronizer and the crossing to see the core reset before AXI ready must fall
  assign core_in_reset = !rst_n && rst_low_cycles >= 8;
  assign quiet = !bsi_valid && u_cluster.block_beat == 0 && !bsr_valid && !hbm_req_valid && !hbm_fill_valid
                 && !hbm_evict_valid;

  // Port trace for fault reports
  bit trace_ports;

  initial
    trace_ports = $test$plusargs("trace_ports");

  always @(posedge clk)
    if (trace_ports && (hbm_req_valid || hbm_fill_valid || hbm_evict_valid || hbm_evict_done || bsi_valid
                        || bsr_valid || bsi_credit || bsr_credit || cmd_valid || cmd_rsp_valid))
      $display("cycle %0d: req %0d/%0d e%0d h%0d fill %0d/%0d evict %0d/%0d done %0d | bsi %0d f%0d l%0d h%0d c%0d |",
               cycle, hbm_req_valid, hbm_req_ready, hbm_req_evict, hbm_req_handle, hbm_fill_valid, hbm_fill_ready,
               hbm_evict_valid, hbm_evict_ready, hbm_evict_done, bsi_valid, bsi_first, bsi_last, bsi_handle,
               bsi_credit, " bsr %0d l%0d h%0d c%0d | cmd %0d/%0d rsp %0d/%0d", bsr_valid, bsr_last, bsr_handle,
               bsr_credit, cmd_valid, cmd_ready, cmd_rsp_valid, cmd_rsp_ready);

  // Check handles on the issue stream and the table entries it carries
  always @(posedge clk) begin
    if (rst_n && bsi_valid && bsi_first && command_running) begin
      if (!writable[bsi_handle])
        fail($sformatf("block issued for handle %0d, outside the destination range and the pool", bsi_handle));
    end
    if (rst_n && bsi_valid && bsi_first) begin
      bit known;
      known = 1'b0;
      for (int entry = 0; entry < 256; entry++)
        if (table_entries[entry] != 0 && table_entries[entry] == bsi_lut)
          known = 1'b1;
      if (!known)
        fail($sformatf("bsi_lut %016h is no loaded table entry", bsi_lut));
    end
    if (rst_n && hbm_req_valid && hbm_req_ready && command_running) begin
      if (!hbm_req_evict && !readable[hbm_req_handle])
        fail($sformatf("fill of handle %0d, which the command does not read", hbm_req_handle));
      if (hbm_req_evict && !writable[hbm_req_handle])
        fail($sformatf("evict of handle %0d, which the command does not write", hbm_req_handle));
    end
  end

  // Measure return to dependent issue when nothing else contends
  always @(posedge clk) begin
    if (!rst_n) begin
      latency_open <= 1'b0;
    end else if (measure_latency) begin
      if (bsr_valid && bsr_last) begin
        latency_open <= 1'b1;
        latency_start <= cycle;
        latency_disturbed <= bsi_valid || u_cluster.block_beat != 0;
      end else if (latency_open) begin
        if (bsi_valid && bsi_first) begin
          latency_open <= 1'b0;
          if (!latency_disturbed) begin
            int span;
            span = int'(cycle - latency_start);
            latency_samples <= latency_samples + 1;
            if (span > latency_worst)
              latency_worst <= span;
            if (span > 13)
              $display("return to issue %0d cycles at cycle %0d (handle %0d)", span, cycle, bsi_handle);
          end
        end else if (bsr_valid || bsi_valid || hbm_req_valid || hbm_fill_valid || hbm_evict_valid
                     || cmd_valid || cmd_rsp_valid)
          latency_disturbed <= 1'b1;
      end
    end
  end

  // Port cycles of the results and blocks of each handle
  longint unsigned result_cycles [128][$];
  longint unsigned block_cycles [128][$];

  always @(posedge clk) begin
    if (rst_n && bsr_valid && bsr_last)
      result_cycles[bsr_handle].push_back(cycle);
    if (rst_n && bsi_valid && bsi_first)
      block_cycles[bsi_handle].push_back(cycle);
  end

  function automatic void clear_port_cycles();
    for (int handle = 0; handle < 128; handle++) begin
      result_cycles[handle].delete();
      block_cycles[handle].delete();
    end
  endfunction

  // Time each evict from its request to its first beat, against evict_start_limit when a run sets it
  // The macro sends the next evict request only after the last beat of the stream before, so one evict is timed at
  // a time.
  int evict_start_limit;
  int evict_start_worst;
  int evict_starts;
  bit evict_start_due;
  longint unsigned evict_request_cycle;

  initial begin
    evict_start_limit = 0;
    evict_start_worst = 0;
    evict_starts = 0;
    evict_start_due = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      evict_start_due <= 1'b0;
    end else if (hbm_req_valid && hbm_req_ready && hbm_req_evict) begin
      evict_start_due <= 1'b1;
      evict_request_cycle <= cycle;
    end else if (evict_start_due) begin
      int span;
      span = int'(cycle - evict_request_cycle);
      if (hbm_evict_valid) begin
        evict_start_due <= 1'b0;
        evict_starts <= evict_starts + 1;
        if (span > evict_start_worst)
          evict_start_worst <= span;
      end else if (evict_start_limit > 0 && span == evict_start_limit + 1) begin
        fail($sformatf("no beat of the evict requested at cycle %0d within %0d cycles", evict_request_cycle,
                       evict_start_limit));
      end
    end
  end

  // Print the port state for a fault report
  function automatic void show_ports();
    $display("ports at cycle %0d: cmd_ready %0d cmd_rsp_valid %0d bsi_valid %0d bsi_handle %0d bsr_credit %0d",
             cycle, cmd_ready, cmd_rsp_valid, bsi_valid, bsi_handle, bsr_credit);
    $display("  hbm_req_valid %0d evict %0d handle %0d ready %0d, fill_valid %0d fill_ready %0d, evict_valid %0d",
             hbm_req_valid, hbm_req_evict, hbm_req_handle, hbm_req_ready, hbm_fill_valid, hbm_fill_ready,
             hbm_evict_valid);
    $display("  cluster: blocks %0d results held %0d returned %0d return credits %0d issue credits seen %0d beats %0d",
             u_cluster.blocks_received, u_cluster.results_held, u_cluster.results_returned,
             u_cluster.return_credits, u_cluster.credits_seen, u_cluster.beats_seen);
    $display("  fabric: fills %0d evicts %0d queued fills %0d evicts %0d commits %0d", u_hbm.fills_done,
             u_hbm.evicts_done, u_hbm.fill_count, u_hbm.evict_count, u_hbm.commit_count);
  endfunction

  // End the run with its verdict
  function automatic void finish_run();
    if (issue_intervals > 0)
      $display("FIGURE issue_cycles_per_block %0d", (issue_interval_sum + issue_intervals / 2) / issue_intervals);
    if (latency_run)
      $display("FIGURE return_to_issue_cycles %0d", latency_worst);
    $display("run %s: %0d commands checked, %0d blocks, %0d fills, %0d evicts, %0d cycles", test,
             commands_checked, u_cluster.blocks_received, u_hbm.fills_done, u_hbm.evicts_done, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // Assert rst_n off the edge and hold it for the given clk cycles
  task automatic core_reset(int cycles, int cluster_delay);
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    u_cluster.release_delay = cluster_delay;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
  endtask

  // Assert axi_rst_n off the edge and hold it for the given axi_clk cycles
  task automatic axi_reset(int cycles);
    @(posedge axi_clk);
    #(period_ns * 0.3ns);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #(period_ns * 0.3ns);
    axi_rst_n = 1'b1;
  endtask

  // Both resets at once, each at its minimum length
  task automatic both_resets(int cluster_delay);
    @(posedge axi_clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    u_cluster.release_delay = cluster_delay;
    repeat (8) @(posedge axi_clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    u_axi.peek(address, data);
    if (data !== value)
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // Load the used table entries, relying on the TABLE_INDEX increment within runs of consecutive entries
  task automatic load_table();
    int next;
    int loaded;
    next = -1;
    loaded = 0;
    for (int entry = 0; entry < 256; entry++)
      if (table_entries[entry] != 0) begin
        if (entry != next)
          u_axi.poke(REG_TABLE_INDEX, 32'(entry));
        u_axi.poke(REG_TABLE_LO, table_entries[entry][31:0]);
        u_axi.poke(REG_TABLE_HI, table_entries[entry][63:32]);
        next = entry + 1;
        loaded++;
      end
    $display("loaded %0d table entries", loaded);
    expect_register(REG_TABLE_INDEX, 32'(next), "TABLE_INDEX after the last entry");
  endtask

  // Program the pool with handles outside the given ranges
  task automatic program_pool(int dst, int a, int b, int n, int count_limit);
    int count;
    count = 0;
    for (int handle = 127; handle >= 0; handle--) begin
      bit used;
      used = (handle >= dst && handle < dst + n) || (handle >= a && handle < a + n)
             || (handle >= b && handle < b + n);
      if (!used && count < 64 && count < count_limit) begin
        pool[count] = handle;
        u_axi.poke(REG_POOL + 12'(4 * count), 32'(handle));
        count++;
      end
    end
    pool_size = count;
    u_axi.poke(REG_POOL_COUNT, 32'(count));
    expect_register(REG_POOL_COUNT, 32'(count), "POOL_COUNT");
    expect_register(REG_POOL + 12'(4 * (count - 1)), 32'(pool[count - 1]), "last POOL entry");
  endtask

  // Write an operand into HBM, block 0 least significant
  task automatic write_operand(int base, int n, logic [63:0] value);
    for (int block = 0; block < n; block++) begin
      encrypt(int'((value >> (2 * block)) & 64'd3));
      for (int index = 0; index < BEATS; index++)
        u_hbm.memory[base + block][index] = scratch[index];
    end
  endtask

  function automatic int decrypt_handle(int handle);
    logic [31:0] phase;
    phase = '0;
    for (int index = 0; index < BEATS; index++)
      phase = phase_step(phase, u_hbm.memory[handle][index], index);
    return plaintext(phase);
  endfunction

  function automatic logic [63:0] modulus_mask(int n);
    return (n >= 32) ? 64'hffff_ffff_ffff_ffff : (64'd1 << (2 * n)) - 64'd1;
  endfunction

  function automatic logic [63:0] reference(int opcode, int n, logic [63:0] a_value, logic [63:0] b_value);
    logic [63:0] mask;
    mask = modulus_mask(n);
    case (opcode)
      OPCODE_ADD: return (a_value + b_value) & mask;
      OPCODE_SUB: return (a_value - b_value) & mask;
      OPCODE_MUL: return (a_value * b_value) & mask;
      OPCODE_CMP: return (a_value == b_value) ? 64'd0 : (a_value < b_value) ? 64'd1 : 64'd2;
      default: return 64'd0;
    endcase
  endfunction

  function automatic int destination_count(int opcode, int n);
    return (opcode == OPCODE_CMP) ? 1 : n;
  endfunction

  // Temporaries the command may use, the whole pool when the budget is not known
  function automatic int budget_of(int opcode, int n);
    if (!counts_known || opcode < 1 || opcode > 4 || n < 8 || n > 32)
      return pool_size;
    return int'(expected_counts[opcode * 64 + n][31:16]);
  endfunction

  function automatic bit command_error(int opcode, int n, int dst, int a, int b);
    int count;
    int budget;
    if (opcode < 1 || opcode > 4 || n < 8 || n > 32)
      return 1'b1;
    count = destination_count(opcode, n);
    if (dst + count > 128 || a + n > 128 || b + n > 128)
      return 1'b1;
    if ((dst < a + n && a < dst + count) || (dst < b + n && b < dst + count))
      return 1'b1;
    budget = budget_of(opcode, n);
    if (pool_size < budget)
      return 1'b1;
    for (int index = 0; index < budget; index++)
      if (pool[index] >= dst && pool[index] < dst + count)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string opcode_name(int opcode);
    case (opcode)
      OPCODE_ADD: return "ADD";
      OPCODE_SUB: return "SUB";
      OPCODE_CMP: return "CMP";
      OPCODE_MUL: return "MUL";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // One process runs and checks every command, so each caller waits on it
  bit command_request;
  int request_opcode;
  int request_n;
  int request_dst;
  int request_a;
  int request_b;
  logic [63:0] request_a_value;
  logic [63:0] request_b_value;
  bit request_fresh;
  int request_steady;

  initial begin
    command_request = 1'b0;
    forever begin
      wait (command_request);
      serve_command(request_opcode, request_n, request_dst, request_a, request_b, request_a_value,
                    request_b_value, request_fresh, request_steady);
      command_request = 1'b0;
    end
  end

  task automatic run_command(int opcode, int n, int dst, int a, int b, logic [63:0] a_value,
                             logic [63:0] b_value, bit fresh_operands = 1'b1, int steady_from = -1);
    request_opcode = opcode;
    request_n = n;
    request_dst = dst;
    request_a = a;
    request_b = b;
    request_a_value = a_value;
    request_b_value = b_value;
    request_fresh = fresh_operands;
    request_steady = steady_from;
    command_request = 1'b1;
    wait (!command_request);
  endtask

  // Run one command and check its response and every handle in HBM
  task automatic serve_command(int opcode, int n, int dst, int a, int b, logic [63:0] a_value,
                               logic [63:0] b_value, bit fresh_operands, int steady_from);
    logic [127:0] data;
    logic [31:0] response;
    logic [63:0] digests [128];
    logic [63:0] expected;
    logic [63:0] result;
    int status;
    int block_base;
    int half_rate_base;
    int fill_base;
    int evict_base;
    int request_base;
    int count;
    bit error;
    longint unsigned start;

    // Place operands and mark what the command may touch
    a_value &= modulus_mask(n);
    b_value &= modulus_mask(n);
    if (a == b)
      b_value = a_value;
    error = command_error(opcode, n, dst, a, b);
    if (fresh_operands && !error) begin
      write_operand(a, n, a_value);
      if (b != a)
        write_operand(b, n, b_value);
    end
    if (!error)
      write_operand(dst, destination_count(opcode, n), {$urandom(), $urandom()});
    for (int handle = 0; handle < 128; handle++) begin
      writable[handle] = !error && handle >= dst && handle < dst + destination_count(opcode, n);
      readable[handle] = writable[handle] || (!error && ((handle >= a && handle < a + n)
                         || (handle >= b && handle < b + n)));
      digests[handle] = u_hbm.digest(handle);
    end
    if (!error)
      for (int index = 0; index < budget_of(opcode, n); index++) begin
        writable[pool[index]] = 1'b1;
        readable[pool[index]] = 1'b1;
      end

    // Send it and wait for the response
    tag = (tag + 1) % 256;
    data = '0;
    data[3:0] = 4'(opcode);
    data[9:4] = 6'(n);
    data[22:16] = 7'(dst);
    data[30:24] = 7'(a);
    data[38:32] = 7'(b);
    data[55:48] = 8'(tag);
    block_base = u_cluster.blocks_received;
    half_rate_base = u_cluster.half_rate_blocks;
    fill_base = u_hbm.fills_done;
    evict_base = u_hbm.evicts_done;
    request_base = u_hbm.requests;
    start = cycle;
    command_running = 1'b1;
    $display("cycle %0d: sending %s n=%0d dst %0d a %0d b %0d tag %0d, pool %0d", cycle, opcode_name(opcode), n, dst,
             a, b, tag, pool_size);
    u_command.send(data, 100000, status);
    if (status != 0) begin
      fail($sformatf("%s %0d not accepted (status %0d)", opcode_name(opcode), n, status));
      command_running = 1'b0;
      return;
    end
    u_command.receive(2000000, response, status);
    command_running = 1'b0;
    if (status != 0) begin
      fail($sformatf("%s %0d got no response (status %0d)", opcode_name(opcode), n, status));
      return;
    end

    // Check the response
    count = int'(response[31:16]);
    $display("%s n=%0d tag %0d: response %08h, %0d ops, %0d cycles, %0d fills, %0d evicts, %0d half-rate blocks",
             opcode_name(opcode), n, tag, response, count, cycle - start, u_hbm.fills_done - fill_base,
             u_hbm.evicts_done - evict_base, u_cluster.half_rate_blocks - half_rate_base);
    if (response[7:0] != 8'(tag))
      fail($sformatf("response tag %0d, expected %0d", response[7:0], tag));
    if (response[8] != error)
      fail($sformatf("%s n=%0d dst %0d a %0d b %0d pool %0d: error bit %0d, expected %0d", opcode_name(opcode), n,
                     dst, a, b, pool_size, response[8], error));
    if (u_cluster.blocks_received - block_base != count)
      fail($sformatf("response counts %0d ops, the cluster saw %0d blocks", count,
                     u_cluster.blocks_received - block_base));
    if (error && count != 0)
      fail("command with an error issued block operations");
    if (error && u_hbm.requests != request_base)
      fail("command with an error made HBM requests");
    if (!error && counts_known && count != int'(expected_counts[opcode * 64 + n][15:0]))
      fail($sformatf("%s n=%0d issued %0d ops, the reference model gives %0d", opcode_name(opcode), n, count,
                     expected_counts[opcode * 64 + n][15:0]));

    // Nothing may be outstanding once the response is out
    if (!u_hbm.idle())
      fail("HBM traffic still outstanding at the response");
    if (u_cluster.results_held != 0)
      fail("results still in the bootstrap cluster at the response");

    // Decrypt the destination from HBM
    if (!error) begin
      expected = reference(opcode, n, a_value, b_value);
      result = '0;
      for (int block = 0; block < ((opcode == OPCODE_CMP) ? 1 : n); block++) begin
        int value;
        value = decrypt_handle(dst + block);
        if (value < 0 || value > ((opcode == OPCODE_CMP) ? 2 : 3)) begin
          fail($sformatf("%s n=%0d: destination block %0d holds plaintext %0d", opcode_name(opcode), n, block,
                         value));
          value = 0;
        end
        result |= 64'(value) << (2 * block);
      end
      if (result != expected)
        fail($sformatf("%s n=%0d a=%016h b=%016h: result %016h, expected %016h", opcode_name(opcode), n, a_value,
                       b_value, result, expected));
    end

    // Check that no handle changed outside the destination and the pool
    for (int handle = 0; handle < 128; handle++) begin
      bit may_change;
      may_change = writable[handle];
      if (!may_change && u_hbm.digest(handle) != digests[handle])
        fail($sformatf("%s n=%0d changed handle %0d, which it may not write", opcode_name(opcode), n, handle));
      writable[handle] = 1'b0;
      readable[handle] = 1'b0;
    end

    // Take the issue rate over the steady state of this command
    if (steady_from >= 0)
      add_intervals(block_base, count, steady_from);
    commands_checked++;
  endtask

  // Steady state is the command's blocks from number steady_from to steady_from before its end, where the
  // backlog holds independent work and neither the start nor the drain of the pipeline counts
  function automatic void add_intervals(int first_block, int count, int steady_from);
    for (int block = first_block + steady_from + 1; block < first_block + count - steady_from; block++) begin
      issue_interval_sum += u_cluster.first_beat_cycle[block] - u_cluster.first_beat_cycle[block - 1];
      issue_intervals++;
    end
  endfunction

  // Pick three disjoint ranges of n handles and a pool from the rest
  task automatic place_command(int n, output int dst, output int a, output int b, input int count_limit = 64);
    int order [3];
    int spare;
    int offset;
    order[0] = 0;
    order[1] = 1;
    order[2] = 2;
    order.shuffle();
    spare = 128 - 3 * n;
    offset = $urandom_range(spare > 16 ? 16 : spare);
    dst = offset + order[0] * n;
    a = offset + order[1] * n;
    b = offset + order[2] * n;
    program_pool(dst, a, b, n, count_limit);
  endtask

  function automatic logic [63:0] random_value();
    case ($urandom_range(5))
      0: return 64'd0;
      1: return 64'hffff_ffff_ffff_ffff;
      default: return {$urandom(), $urandom()};
    endcase
  endfunction

  // Read the backlog count in STATUS until the command ends
  bit backlog_watch;
  int backlog_seen;

  task automatic watch_backlog();
    while (backlog_watch) begin
      logic [31:0] data;
      u_axi.peek(REG_STATUS, data);
      if (int'(data[14:8]) > backlog_seen)
        backlog_seen = int'(data[14:8]);
    end
  endtask

  // One command with random operands on fresh ranges, optionally with the backlog count watched
  task automatic random_command(int opcode, int n, int steady_from = -1, bit watch = 1'b0);
    int dst;
    int a;
    int b;
    logic [63:0] a_value;
    logic [63:0] b_value;
    place_command(n, dst, a, b);
    a_value = random_value();
    b_value = random_value();
    if (opcode == OPCODE_CMP && $urandom_range(2) == 0)
      b_value = a_value ^ (64'd1 << (2 * $urandom_range(n - 1)));
    backlog_watch = watch;
    fork
      begin
        run_command(opcode, n, dst, a, b, a_value, b_value, 1'b1, steady_from);
        backlog_watch = 1'b0;
      end
      watch_backlog();
    join
  endtask

  // Plan credit stalls over the next blocks at the given beats of each block
  task automatic plan_stalls(int blocks, int pattern [$], int wait_max);
    longint unsigned base;
    base = (u_cluster.credits_given + 127) / 128 * 128 + 128;
    u_cluster.clear_stalls();
    for (int block = 0; block < blocks; block++) begin
      int offset;
      offset = pattern[block % pattern.size()];
      u_cluster.add_stall(base + 128 * block + offset, (block % 4 == 0) ? 1 + block % 3 : $urandom_range(wait_max, 1));
    end
  endtask

  // Credits one at a time across a block
  task automatic plan_trickle();
    longint unsigned base;
    base = (u_cluster.credits_given + 127) / 128 * 128 + 128;
    u_cluster.clear_stalls();
    for (int beat = 0; beat < 130; beat++)
      u_cluster.add_stall(base + beat, $urandom_range(3, 1));
  endtask

  // Check the status counters against what the models saw
  task automatic check_counters(int commands, int blocks, int fills, int evicts);
    logic [31:0] data;
    u_axi.peek(REG_COMMANDS, data);
    if (data != 32'(commands))
      fail($sformatf("COMMANDS reads %0d, expected %0d", data, commands));
    u_axi.peek(REG_BLOCKS, data);
    if (data[15:0] != 16'(blocks))
      fail($sformatf("BLOCKS reads %0d, expected %0d", data, blocks));
    u_axi.peek(REG_FILLS, data);
    if (data > 32'(fills) || (fills > 0 && data == 0))
      fail($sformatf("FILLS reads %0d, the fabric delivered %0d", data, fills));
    u_axi.peek(REG_EVICTS, data);
    if (data != 32'(evicts))
      fail($sformatf("EVICTS reads %0d, expected %0d", data, evicts));
    wait_cycles(40);
    u_axi.peek(REG_CREDITS, data);
    if (longint'(data) != u_cluster.credits_seen - u_cluster.beats_seen)
      fail($sformatf("CREDITS reads %0d, the cluster gave %0d", data,
                     u_cluster.credits_seen - u_cluster.beats_seen));
  endtask

  // Register map checks that need no command
  task automatic check_registers();
    logic [31:0] data;
    logic [1:0] response;
    int status;
    $display("checking the register map");
    expect_register(REG_ID, ID_VALUE, "ID");
    u_axi.poke(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS when idle");
    u_axi.poke(REG_COMMANDS, 32'hffff);
    expect_register(REG_COMMANDS, 32'd0, "COMMANDS after a write");
    expect_register(12'h008, 32'd0, "unmapped 008");
    expect_register(12'h044, 32'd0, "unmapped 044");
    expect_register(12'h200, 32'd0, "unmapped 200");
    expect_register(12'hffc, 32'd0, "unmapped ffc");
    u_axi.poke(12'h300, 32'h5555_aaaa);
    u_axi.poke(REG_TABLE_INDEX, 32'd77);
    expect_register(REG_TABLE_INDEX, 32'd77, "TABLE_INDEX");
    u_axi.poke(REG_TABLE_LO, 32'h0bad_cafe);
    expect_register(REG_TABLE_LO, 32'h0bad_cafe, "TABLE_DATA_LO");
    u_axi.poke(REG_TABLE_LO, table_entries[77][31:0]);
    u_axi.poke(REG_TABLE_HI, table_entries[77][63:32]);
    expect_register(REG_TABLE_INDEX, 32'd78, "TABLE_INDEX after a TABLE_DATA_HI write");
    u_axi.poke(REG_POOL + 12'd252, 32'h7f);
    expect_register(REG_POOL + 12'd252, 32'h7f, "POOL[63]");
    u_axi.poke(REG_POOL + 12'd252, 32'h3ff);
    expect_register(REG_POOL + 12'd252, 32'h7f, "POOL[63] bits 6:0");
  endtask

  // Reset both domains at time zero and load the tables
  task automatic start_up();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    u_cluster.release_delay = 4 + $urandom_range(12);
    repeat (16) @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
    load_table();
  endtask


  // Sustained multiply for the issue rate and the power activity
  task automatic test_workload();
    int n;
    n = 16;
    void'($value$plusargs("workload_n=%d", n));
    u_cluster.latency_min = 400;
    u_cluster.latency_max = 900;
    random_command(OPCODE_MUL, n, 16);
  endtask

  // Serial returns for the return to issue latency, then returns at every spacing after a grant
  task automatic test_latency();
    latency_run = 1'b1;
    measure_latency = 1'b1;
    u_cluster.serial = 1'b1;
    u_cluster.latency_min = 20;
    u_cluster.latency_max = 60;
    random_command(OPCODE_CMP, 8);
    random_command(OPCODE_ADD, 8);
    random_command(OPCODE_CMP, 17);
    measure_latency = 1'b0;
    if (latency_samples < 8)
      fail($sformatf("only %0d return to issue samples", latency_samples));
    $display("return to issue: %0d samples, worst %0d cycles", latency_samples, latency_worst);
    u_cluster.serial = 1'b0;
    u_cluster.spacing_sweep = 1'b1;
    u_cluster.latency_min = 60;
    u_cluster.latency_max = 300;
    random_command(OPCODE_MUL, 8);
    u_cluster.spacing_sweep = 1'b0;
    u_cluster.spacing = 0;
  endtask

  // Credit stalls at block boundaries, mid-block, on the last beats and one credit at a time
  task automatic test_stall();
    int dst;
    int a;
    int b;
    logic [63:0] a_value;
    logic [63:0] b_value;
    u_cluster.latency_min = 100;
    u_cluster.latency_max = 400;
    place_command(8, dst, a, b);
    a_value = random_value();
    b_value = random_value();
    plan_stalls(60, '{0, 0, 1, 64, 127, 126, 0, 127, 63, 0}, 40);
    run_command(OPCODE_SUB, 8, dst, a, b, a_value, b_value);
    plan_stalls(60, '{0}, 3);
    run_command(OPCODE_ADD, 8, dst, a, b, a_value, b_value);
    plan_trickle();
    random_command(OPCODE_CMP, 8);
    u_cluster.consume_percent = 60;
    plan_stalls(60, '{127, 0, 126, 1, 64, 0}, 20);
    random_command(OPCODE_MUL, 8);
    plan_stalls(60, '{0, 127, 0, 127}, 2);
    random_command(OPCODE_SUB, 32);
    u_cluster.clear_stalls();
    $display("credit stalls: %0d planned stalls passed, %0d hold checks", u_cluster.stalls_done,
             u_cluster.holds_checked);
    if (u_cluster.stalls_done < 100 || u_cluster.holds_checked < 100)
      fail("too few credit stalls reached");
  endtask

  // Command started in the background, cut by a reset
  bit background_done;

  task automatic start_command(int opcode, int n);
    int dst;
    int a;
    int b;
    logic [127:0] data;
    place_command(n, dst, a, b);
    write_operand(a, n, random_value());
    write_operand(b, n, random_value());
    data = '0;
    data[3:0] = 4'(opcode);
    data[9:4] = 6'(n);
    data[22:16] = 7'(dst);
    data[30:24] = 7'(a);
    data[38:32] = 7'(b);
    background_done = 1'b0;
    fork
      begin
        int status;
        logic [31:0] response;
        u_command.send(data, 100000, status);
        if (status == 0)
          u_command.receive(2000000, response, status);
        if (status != 1)
          fail("command meant to be cut by reset finished");
        background_done = 1'b1;
      end
    join_none
  endtask

  // Core reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_reset_core();
    int delays [4] = '{16, 4, 10, 16};
    for (int episode = 0; episode < 4; episode++) begin
      logic [31:0] data;
      int cut;
      cut = $urandom_range(3000, 300);
      $display("core reset %0d after %0d cycles of a command, cluster leaves reset %0d cycles later", episode, cut,
               delays[episode]);
      start_command((episode % 2 == 0) ? OPCODE_ADD : OPCODE_MUL, (episode % 2 == 0) ? 32 : 8);
      wait_cycles(cut);
      fork
        core_reset(16, delays[episode]);
        begin
          logic [31:0] status_value;
          wait_cycles(6);
          u_axi.peek(REG_STATUS, status_value);
          if (core_in_reset && !status_value[0])
            fail("STATUS bit 0 clear while the core is in reset");
        end
      join
      wait (background_done);
      pool_size = 0;
      if (episode % 2 == 0) begin
        run_command(OPCODE_ADD, 8, 0, 8, 16, random_value(), random_value());
      end else begin
        u_axi.poke(REG_POOL_COUNT, 32'd5);
        expect_register(REG_POOL_COUNT, 32'd5, "POOL_COUNT written in the first cycle after core reset");
        u_axi.poke(REG_POOL_COUNT, 32'd0);
      end
      expect_register(REG_POOL_COUNT, 32'd0, "POOL_COUNT after core reset");
      wait_cycles(64);
      random_command((episode % 2 == 0) ? OPCODE_MUL : OPCODE_ADD, 8);
    end
  endtask

  // Background register traffic that tolerates an AXI reset
  bit traffic_stop;

  task automatic register_traffic();
    while (!traffic_stop) begin
      logic [31:0] data;
      logic [1:0] response;
      int status;
      case ($urandom_range(3))
        0: u_axi.read(REG_STATUS, data, response, status);
        1: u_axi.read(REG_ID, data, response, status);
        2: u_axi.write(REG_TABLE_INDEX, 32'($urandom_range(255)), response, status);
        default: u_axi.write(REG_TABLE_LO, $urandom(), response, status);
      endcase
      if (status == 0 && response != 2'b00)
        fail("register access answered with an error");
    end
  endtask

  // AXI reset alone in a command, then both resets at minimum length in each cycle of a transfer
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    int dst;
    int a;
    int b;
    place_command(32, dst, a, b);
    traffic_stop = 1'b0;
    fork
      run_command(OPCODE_ADD, 32, dst, a, b, random_value(), random_value());
      register_traffic();
      begin
        wait_cycles($urandom_range(3000, 500));
        traffic_stop = 1'b1;
        $display("AXI reset in a command at cycle %0d", cycle);
        axi_reset(8);
        u_axi.peek(REG_ID, data);
        if (data != ID_VALUE)
          fail("ID read in the first cycle after AXI reset is wrong");
        expect_register(REG_POOL_COUNT, 32'(pool_size), "POOL_COUNT after AXI reset");
      end
    join

    // Sweep the reset over every cycle of a register transfer
    old_value = 32'd9;
    u_axi.poke(REG_POOL + 12'd20, old_value);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        logic [31:0] new_value;
        logic [31:0] second;
        logic [1:0] response;
        int status;
        new_value = 32'($urandom_range(127));
        second = 32'($urandom_range(127));
        wait_axi_cycles($urandom_range(3));
        @(posedge axi_clk);
        fork
          begin
            if (offset % 2 == 0)
              u_axi.write(REG_POOL + 12'd20, new_value, response, status);
            else
              u_axi.read(REG_POOL + 12'd20, data, response, status);
          end
          begin
            wait_axi_cycles(offset);
            case (kind)
              0: axi_reset(8);
              1: core_reset(16, 4 + $urandom_range(12));
              default: both_resets(4 + $urandom_range(12));
            endcase
          end
        join
        if (kind == 1 && status != 0)
          fail($sformatf("register transfer lost at a core reset %0d cycles in", offset));
        if (status == 0 && response != 2'b00)
          fail("register transfer answered with an error across a reset");

        // Access in the first cycle after the reset
        u_axi.poke(REG_POOL + 12'd24, second);
        expect_register(REG_POOL + 12'd24, second, "POOL[6] written in the first cycle after reset");
        u_axi.peek(REG_POOL + 12'd20, data);
        if (kind == 0) begin
          if (offset % 2 == 0 ? (data != old_value && data != new_value) : data != old_value)
            fail($sformatf("POOL[5] reads %0d after AXI reset, expected %0d or %0d", data, old_value, new_value));
        end else if (offset % 2 == 0 ? (data != 0 && data != new_value) : data != 0)
          fail($sformatf("POOL[5] reads %0d after core reset, expected 0 or %0d", data, new_value));
        old_value = data;
        expect_register(REG_ID, ID_VALUE, "ID after reset");
      end
    end
    pool_size = 0;
    random_command(OPCODE_ADD, 8);
    random_command(OPCODE_CMP, 8);
  endtask

  // Error commands, each checked for an error response and no traffic
  task automatic error_commands();
    int dst;
    int a;
    int b;
    $display("error commands");
    place_command(8, dst, a, b);
    run_command(0, 8, dst, a, b, 1, 2);
    run_command(5, 8, dst, a, b, 1, 2);
    run_command(15, 8, dst, a, b, 1, 2);
    run_command(OPCODE_ADD, 7, dst, a, b, 1, 2);
    run_command(OPCODE_ADD, 33, dst, a, b, 1, 2);
    run_command(OPCODE_MUL, 0, dst, a, b, 1, 2);
    run_command(OPCODE_ADD, 8, 0, 8, 121, 1, 2);
    run_command(OPCODE_ADD, 8, 0, 124, 16, 1, 2);
    run_command(OPCODE_SUB, 8, 125, 0, 8, 1, 2);
    run_command(OPCODE_ADD, 8, 4, 0, 16, 1, 2);
    run_command(OPCODE_CMP, 8, 20, 0, 16, 1, 2);
    run_command(OPCODE_ADD, 8, 120, 0, 8, 1, 2);
  endtask

  // Fill the pool around the given ranges, with one destination handle at the given index
  task automatic program_pool_hit(int dst, int a, int b, int n, int hit_index, int hit_handle);
    int count;
    count = 0;
    for (int handle = 127; handle >= 0 && count < 64; handle--) begin
      if ((handle >= dst && handle < dst + n) || (handle >= a && handle < a + n) || (handle >= b && handle < b + n))
        continue;
      if (count == hit_index) begin
        pool[count] = hit_handle;
        u_axi.poke(REG_POOL + 12'(4 * count), 32'(hit_handle));
        count++;
      end
      pool[count] = handle;
      u_axi.poke(REG_POOL + 12'(4 * count), 32'(handle));
      count++;
    end
    pool_size = count;
    u_axi.poke(REG_POOL_COUNT, 32'(count));
    expect_register(REG_POOL_COUNT, 32'(count), "POOL_COUNT");
    expect_register(REG_POOL + 12'(4 * hit_index), 32'(hit_handle), "POOL entry in the destination range");
  endtask

  // Destination handles in the upper half of a budget's pool entries
  // ADD of 20 blocks has a budget of 19 and CMP of 32 a budget of 32, so the hits at POOL[17] and POOL[31] refuse
  // the command, and the hit at POOL[19] lies past the budget and lets it run.
  task automatic pool_scan_commands();
    $display("pool entries from index 16 on in the destination range");
    program_pool_hit(0, 20, 40, 20, 17, 5);
    run_command(OPCODE_ADD, 20, 0, 20, 40, random_value(), random_value());
    program_pool_hit(0, 1, 33, 32, 31, 0);
    run_command(OPCODE_CMP, 32, 0, 1, 33, random_value(), random_value());
    program_pool_hit(0, 20, 40, 20, 19, 5);
    run_command(OPCODE_ADD, 20, 0, 20, 40, random_value(), random_value());
  endtask

  // Pool at the budget and one below it
  task automatic budget_commands();
    int dst;
    int a;
    int b;
    for (int opcode = 1; opcode <= 4; opcode++) begin
      int budget;
      budget = int'(expected_counts[opcode * 64 + 8][31:16]);
      place_command(8, dst, a, b, budget - 1);
      run_command(opcode, 8, dst, a, b, random_value(), random_value());
      if (opcode != OPCODE_MUL) begin
        place_command(8, dst, a, b, budget);
        run_command(opcode, 8, dst, a, b, random_value(), random_value());
      end
    end
  endtask

  // The host rewrites handles in HBM between commands
  task automatic rewrite_commands();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] sum;
    logic [63:0] fresh;
    logic [63:0] difference;
    $display("operands rewritten by the host between commands");
    first = random_value() & 64'hffff;
    second = random_value() & 64'hffff;
    program_pool(16, 0, 8, 8, 64);
    run_command(OPCODE_ADD, 8, 16, 0, 8, first, second);
    sum = (first + second) & 64'hffff;

    // Rewrite operand a, then subtract it from the result
    fresh = {$urandom(), $urandom()} & 64'hffff;
    write_operand(0, 8, fresh);
    program_pool(24, 16, 0, 8, 64);
    run_command(OPCODE_SUB, 8, 24, 16, 0, sum, fresh, 1'b0);
    difference = (sum - fresh) & 64'hffff;

    // Rewrite the first result, then compare it with the second
    fresh = {$urandom(), $urandom()} & 64'hffff;
    write_operand(16, 8, fresh);
    program_pool(32, 16, 24, 8, 64);
    run_command(OPCODE_CMP, 8, 32, 16, 24, fresh, difference, 1'b0);

    // Rewrite the second result with the same value
    write_operand(24, 8, fresh);
    program_pool(40, 24, 16, 8, 64);
    run_command(OPCODE_CMP, 8, 40, 24, 16, fresh, fresh, 1'b0);
  endtask

  // The four operations at eight blocks, errors, budgets and the register map
  task automatic test_arith8();
    int dst;
    int a;
    int b;
    int commands;
    int blocks;
    int fills;
    int evicts;
    logic [63:0] value;
    check_registers();
    fills = u_hbm.fills_done;
    evicts = u_hbm.evicts_done;
    blocks = u_cluster.blocks_received;
    commands = 0;
    for (int opcode = 1; opcode <= 3; opcode++) begin
      random_command(opcode, 8);
      commands++;
    end
    place_command(8, dst, a, b);
    value = random_value();
    run_command(OPCODE_CMP, 8, dst, a, b, value, value);
    run_command(OPCODE_CMP, 8, dst, a, b, value, value + 1);
    run_command(OPCODE_CMP, 8, dst, a, b, value + 1, value);
    run_command(OPCODE_CMP, 8, dst, a, b, 64'hfffe, 64'h7fff);
    run_command(OPCODE_ADD, 8, dst, a, a, value, value);
    run_command(OPCODE_SUB, 8, dst, a, a, value, value);
    run_command(OPCODE_CMP, 8, dst, a, a, value, value);
    run_command(OPCODE_MUL, 8, dst, a, a, value, value);
    run_command(OPCODE_ADD, 8, dst, a, b, 64'hffff, 64'd1);
    run_command(OPCODE_SUB, 8, dst, a, b, 64'd0, 64'd1);
    commands += 10;
    check_counters(commands, u_cluster.blocks_received - blocks, u_hbm.fills_done - fills,
                   u_hbm.evicts_done - evicts);
    random_command(OPCODE_CMP, 21);

    // Compare with an even tree depth, whose first leaf is D_0
    random_command(OPCODE_CMP, 12);
    error_commands();
    pool_scan_commands();

    // CMP writes D_0 alone, so its range may end where operand a begins
    program_pool(31, 32, 40, 8, 64);
    run_command(OPCODE_CMP, 8, 31, 32, 40, random_value(), random_value());
    if (counts_known)
      budget_commands();
    rewrite_commands();
  endtask

  // The four operations at 32 blocks, with the backlog count held to the most that a command can keep waiting
  task automatic test_arith32();
    backlog_seen = 0;
    for (int opcode = 1; opcode <= 4; opcode++)
      random_command(opcode, 32, -1, 1'b1);
    random_command(OPCODE_CMP, 32);
    $display("backlog: STATUS showed at most %0d entries, a command can keep %0d waiting", backlog_seen, BACKLOG_PEAK);
    if (backlog_seen > BACKLOG_PEAK)
      fail($sformatf("STATUS showed %0d backlog entries, no command keeps more than %0d waiting", backlog_seen,
                     BACKLOG_PEAK));
  endtask

  // Keep every result below handle 32, so the slots can be freed only by evicting such handles
  task automatic low_handle_command();
    int evicts;
    evicts = u_hbm.evicts_done;
    for (int index = 0; index < 16; index++) begin
      pool[index] = 16 + index;
      u_axi.poke(REG_POOL + 12'(4 * index), 32'(pool[index]));
    end
    pool_size = 16;
    u_axi.poke(REG_POOL_COUNT, 32'(pool_size));
    expect_register(REG_POOL_COUNT, 32'(pool_size), "POOL_COUNT");
    u_cluster.latency_min = 1500;
    u_cluster.latency_max = 4000;
    run_command(OPCODE_ADD, 16, 0, 32, 48, random_value(), random_value());
    $display("slots: %0d evicts with every result below handle 32", u_hbm.evicts_done - evicts);
    // Check that results were evicted before the flush, which writes back the sixteen destinations only
    if (u_hbm.evicts_done - evicts <= 16)
      fail("no result below handle 32 was evicted before the flush");
  endtask

  // Long bootstrap latency fills every slot, so results are evicted and filled again
  task automatic test_slots();
    int evicts;
    evicts = u_hbm.evicts_done;
    u_cluster.latency_min = 1500;
    u_cluster.latency_max = 4000;
    u_hbm.done_delay_min = 40;
    u_hbm.done_delay_max = 160;
    random_command(OPCODE_MUL, 16);
    u_cluster.latency_min = 200;
    u_cluster.latency_max = 3000;
    random_command(OPCODE_ADD, 32);
    low_handle_command();
    $display("slots: %0d evicts", u_hbm.evicts_done - evicts);
    if (u_hbm.evicts_done - evicts < 40)
      fail("too few evictions to fill the slots");
  endtask

  // Fabric backpressure, a one-entry fabric queue and a cluster that stops while its results wait
  task automatic test_hbm();
    u_hbm.req_ready_percent = 30;
    u_hbm.fill_valid_percent = 40;
    u_hbm.evict_ready_percent = 30;
    u_hbm.fill_latency = 20;
    u_hbm.done_delay_min = 10;
    u_hbm.done_delay_max = 80;
    u_cluster.latency_min = 100;
    u_cluster.latency_max = 1200;
    u_cluster.return_gap_percent = 30;
    random_command(OPCODE_MUL, 8);
    random_command(OPCODE_ADD, 17);
    u_hbm.fill_queue_limit = 1;
    u_hbm.evict_queue_limit = 1;
    u_cluster.result_limit = 2;
    u_cluster.latency_min = 800;
    u_cluster.latency_max = 2500;
    plan_stalls(40, '{0, 64, 127}, 300);
    random_command(OPCODE_MUL, 8);
    u_cluster.clear_stalls();
    u_command.response_ready_percent = 20;
    rewrite_commands();
  endtask

  // Cut the credits just after the last read of a block, once in every block from the tenth on, while the
  // cluster gives no credit with a result out. The word of that read stays in its bank under the hold, so an evict
  // placed on the bank too early would wait for the whole hold and a result drained behind it would hang the
  // slice. Every evict must start within EVICT_START_LIMIT cycles of its request, and each command must end within
  // COMMAND_LIMIT cycles.
  localparam int EVICT_START_LIMIT = 16;
  localparam int COMMAND_LIMIT = 150000;

  task automatic held_command(int opcode, int n, int cut_wait);
    int dst;
    int a;
    int b;
    int ops;
    int block_base;
    int cut_base;
    longint unsigned beat_base;
    longint unsigned start;
    bit done;
    if (!counts_known) begin
      fail("the credit cuts need the op counts of the reference model");
      return;
    end
    place_command(n, dst, a, b);

    // Plan the cuts so that the last credited beat is beat 123 or 124 of the block, when its last read is in the
    // bank output or capture register
    ops = int'(expected_counts[opcode * 64 + n][15:0]);
    block_base = u_cluster.blocks_received;
    beat_base = u_cluster.beats_seen;
    cut_base = u_cluster.stalls_done;
    u_cluster.clear_stalls();
    for (int block = 10; block < ops && block < 256; block++)
      u_cluster.add_stall(beat_base + 128 * block + 124 + block % 2, cut_wait);

    // Run the command, with the cluster giving no credit while a result is out from the tenth block on
    start = cycle;
    done = 1'b0;
    fork
      begin
        run_command(opcode, n, dst, a, b, random_value(), random_value());
        done = 1'b1;
      end
      begin
        wait (u_cluster.blocks_received - block_base >= 10 || done);
        u_cluster.credit_when_idle = 1'b1;
        $display("evict_hold: ten blocks issued, no credit from cycle %0d while a result is out", cycle);
      end
      begin
        while (!done && cycle - start < COMMAND_LIMIT)
          @(posedge clk);
        if (!done) begin
          fail($sformatf("%s %0d not complete after %0d cycles", opcode_name(opcode), n, COMMAND_LIMIT));
          show_ports();
          finish_run();
        end
      end
    join
    u_cluster.credit_when_idle = 1'b0;
    u_cluster.clear_stalls();
    $display("evict_hold: %s %0d done in %0d cycles, %0d cuts passed, %0d evicts so far, first beats within %0d cycles",
             opcode_name(opcode), n, cycle - start, u_cluster.stalls_done - cut_base, evict_starts,
             evict_start_worst);
    if (u_cluster.stalls_done - cut_base < ops - 10)
      fail($sformatf("only %0d of %0d planned credit cuts reached", u_cluster.stalls_done - cut_base, ops - 10));
  endtask

  task automatic test_evict_hold();
    u_hbm.fill_latency = 20;
    u_hbm.done_delay_min = 1;
    u_hbm.done_delay_max = 20;
    u_cluster.latency_min = 100;
    u_cluster.latency_max = 300;
    evict_start_limit = EVICT_START_LIMIT;
    held_command(OPCODE_ADD, 16, 100);
    held_command(OPCODE_ADD, 16, 100);
  endtask

  // Fill an empty slot set while the issue has no credit, then check that the pairs issue at full rate. At most
  // eleven fills land before the check, so when a source is placed at least two slots are free outside the
  // banks of the held and oldest ready blocks, and one of them lies outside the bank of its only partner.
  task automatic partner_command(int a, int b);
    int dst;
    int request_base;
    int fill_base;
    int block_base;
    int half_rate_base;
    int quiet_cycles;
    dst = 64;
    u_cluster.credit_hold = 1'b1;
    core_reset(16, 4);
    wait_cycles(64);
    pool_size = 0;
    program_pool(dst, a, b, 8, 64);
    u_cluster.latency_min = 3000;
    u_cluster.latency_max = 3200;
    request_base = u_hbm.requests;
    fill_base = u_hbm.fills_done;
    fork
      run_command(OPCODE_CMP, 8, dst, a, b, random_value(), random_value());
      begin
        // Stop the fabric after ten requests and let every accepted fill land
        wait (u_hbm.requests - request_base >= 10);
        u_hbm.req_ready_percent = 0;
        wait_cycles(2);
        wait (u_hbm.fills_done - fill_base == u_hbm.requests - request_base);
        wait_cycles(200);
        $display("partner: %0d fills placed with no issue credit, releasing credits at cycle %0d",
                 u_hbm.fills_done - fill_base, cycle);

        // Release the credits and watch the blocks whose sources are all placed
        block_base = u_cluster.blocks_received;
        half_rate_base = u_cluster.half_rate_blocks;
        u_cluster.credit_hold = 1'b0;
        quiet_cycles = 0;
        while (quiet_cycles < 400) begin
          @(posedge clk);
          quiet_cycles = (bsi_valid || u_cluster.block_beat != 0) ? 0 : quiet_cycles + 1;
        end
        $display("partner: %0d blocks issued from the placed sources, %0d at half rate",
                 u_cluster.blocks_received - block_base, u_cluster.half_rate_blocks - half_rate_base);
        if (u_cluster.blocks_received == block_base)
          fail("no block issued from the sources placed while credits were withheld");
        if (u_cluster.half_rate_blocks != half_rate_base)
          fail("a block whose sources had slots in two banks to choose from was read from one bank");
        u_hbm.req_ready_percent = 100;
        u_cluster.latency_min = 300;
        u_cluster.latency_max = 700;
      end
    join
  endtask

  // Land a result while its partner waits in backlog entry 33 and the slot beside the partner is free. The
  // operands overlap (B_i is A_(i+1)), so the fills come leaf by leaf. With no credit, the first 47 ops of a
  // 32-block ADD take entries 0 to 46, and twelve fills take one slot in every bank and a second in banks 3 to 6.
  // Four blocks are then sent and their results returned newest first. D_3 lands in slot 1 beside A_0, which is
  // dropped to keep four slots free, so when T_1 lands, slots 3, 5 and 15 are free outside the bank of D_3. The
  // rule keeps T_1 out of that bank, so op 33 (T_2 from D_3 and T_1) must be sent at full rate. Since the map frees
  // slots until ten are free, D_3 and T_1 both find a free bank pair here and the partner answer is not used.
  task automatic deep_partner_command();
    int dst;
    int a;
    int b;
    int request_base;
    int fill_base;
    int block_base;
    int merge_handle;
    int merge_blocks;
    int merge_half_rate;
    logic [65:0] value;
    dst = 64;
    a = 0;
    b = 1;
    value = {$urandom(), $urandom(), $urandom()};
    u_cluster.credit_hold = 1'b1;
    core_reset(16, 4);
    wait_cycles(64);
    pool_size = 0;
    program_pool(dst, a, b, 32, 64);
    merge_handle = pool[2];
    merge_blocks = u_cluster.blocks_of[merge_handle];
    merge_half_rate = u_cluster.half_rate_of[merge_handle];
    u_cluster.latency_min = 600;
    u_cluster.latency_max = 600;
    u_cluster.return_hold = 1'b1;
    u_cluster.newest_first = 1'b1;
    request_base = u_hbm.requests;
    fill_base = u_hbm.fills_done;
    fork
      run_command(OPCODE_ADD, 32, dst, a, b, value[63:0], value[65:2]);
      begin
        // Stop the fabric after twelve requests and let every accepted fill land
        wait (u_hbm.requests - request_base >= 12);
        u_hbm.req_ready_percent = 0;
        wait_cycles(2);
        wait (u_hbm.fills_done - fill_base == u_hbm.requests - request_base);
        wait_cycles(200);

        // Send four blocks, then return their results newest first
        block_base = u_cluster.blocks_received;
        u_cluster.clear_stalls();
        u_cluster.add_stall(u_cluster.credits_given + 4 * BEATS, 1000000);
        u_cluster.credit_hold = 1'b0;
        wait (u_cluster.blocks_received - block_base == 4);
        wait_cycles(800);
        $display("partner: %0d fills and 4 blocks with no further credit, results newest first at cycle %0d",
                 u_hbm.fills_done - fill_base, cycle);
        u_cluster.return_hold = 1'b0;
        wait (u_cluster.results_held == 0);
        wait_cycles(200);

        // Release credits and the fabric
        u_cluster.newest_first = 1'b0;
        u_cluster.clear_stalls();
        u_hbm.req_ready_percent = 100;
        u_cluster.latency_min = 300;
        u_cluster.latency_max = 700;
        wait (u_cluster.blocks_of[merge_handle] != merge_blocks);
        $display("partner: first block for handle %0d (T_2 from D_3 and T_1) sent at cycle %0d, %0s", merge_handle,
                 cycle, (u_cluster.half_rate_of[merge_handle] != merge_half_rate) ? "half rate" : "full rate");
        if (u_cluster.half_rate_of[merge_handle] != merge_half_rate)
          fail("a result was placed in the bank of its waiting partner while slots in other banks were free");
      end
    join
  endtask

  // Return the newest held result alone, check its handle and wait until it is written
  task automatic return_one_result(int handle);
    int returned;
    returned = u_cluster.results_returned;
    u_cluster.return_hold = 1'b0;
    wait (u_cluster.returning);
    u_cluster.return_hold = 1'b1;
    if (u_cluster.result_handle[u_cluster.return_index] != 7'(handle))
      fail($sformatf("returned handle %0d where the case needs handle %0d",
                     u_cluster.result_handle[u_cluster.return_index], handle));
    wait (u_cluster.results_returned != returned);
    wait_cycles(200);
  endtask

  // Let the fabric take a number of fill requests and wait until every accepted fill has landed
  task automatic admit_fills(int count, int request_base, int fill_base);
    int admitted;
    admitted = u_hbm.requests - request_base + count;
    u_hbm.req_ready_percent = 100;
    wait (u_hbm.requests - request_base >= admitted);
    u_hbm.req_ready_percent = 0;
    wait_cycles(2);
    wait (u_hbm.fills_done - fill_base == u_hbm.requests - request_base);
    wait_cycles(200);
    if (u_hbm.requests - request_base != admitted)
      fail($sformatf("%0d fills admitted where the case needs %0d", u_hbm.requests - request_base, admitted));
  endtask

  // Land T_1 while no usable bank has both slots free, so only the partner answer of entry 33 (op 33, T_2 from D_3
  // and T_1) keeps it out of the bank of D_3. As in the case above, twelve fills land and four blocks are sent with
  // no further credit, which leaves three free bank pairs. D_3 and two fills of the next leaves then take one pair
  // each, one at a time and far apart, so every query sees what has landed before. With early_fill clear, D_3 comes
  // first, and with it set, second. T_1 comes last and must stay out of the bank of D_3, so the first block for T_2
  // must be sent at full rate.
  // The two orders put D_3 in the lowest and in the second lowest pair. As long as the map takes the lowest usable
  // slot, a wrong answer that names any other bank moves T_1 beside D_3 in one of the two.
  task automatic crowded_partner_command(bit early_fill);
    int dst;
    int a;
    int b;
    int request_base;
    int fill_base;
    int block_base;
    int merge_handle;
    int merge_blocks;
    int merge_half_rate;
    logic [65:0] value;
    dst = 64;
    a = 0;
    b = 1;
    value = {$urandom(), $urandom(), $urandom()};
    u_cluster.credit_hold = 1'b1;
    core_reset(16, 4);
    wait_cycles(64);
    pool_size = 0;
    program_pool(dst, a, b, 32, 64);
    merge_handle = pool[2];
    merge_blocks = u_cluster.blocks_of[merge_handle];
    merge_half_rate = u_cluster.half_rate_of[merge_handle];
    u_cluster.latency_min = 600;
    u_cluster.latency_max = 600;
    u_cluster.return_hold = 1'b1;
    u_cluster.newest_first = 1'b1;
    request_base = u_hbm.requests;
    fill_base = u_hbm.fills_done;
    fork
      run_command(OPCODE_ADD, 32, dst, a, b, value[63:0], value[65:2]);
      begin
        // Stop the fabric after twelve requests and let every accepted fill land
        wait (u_hbm.requests - request_base >= 12);
        u_hbm.req_ready_percent = 0;
        wait_cycles(2);
        wait (u_hbm.fills_done - fill_base == u_hbm.requests - request_base);
        wait_cycles(200);

        // Send four blocks and hold their results
        block_base = u_cluster.blocks_received;
        u_cluster.clear_stalls();
        u_cluster.add_stall(u_cluster.credits_given + 4 * BEATS, 1000000);
        u_cluster.credit_hold = 1'b0;
        wait (u_cluster.blocks_received - block_base == 4);
        wait_cycles(800);

        // Land D_3 and two more leaves, then T_1
        if (early_fill)
          admit_fills(1, request_base, fill_base);
        return_one_result(dst + 3);
        admit_fills(early_fill ? 1 : 2, request_base, fill_base);
        return_one_result(pool[1]);
        $display("partner: %0d fills, D_3 %0s the fill of the next leaf, T_1 landed at cycle %0d",
                 u_hbm.fills_done - fill_base, early_fill ? "after" : "before", cycle);

        // Release the other results, credits and the fabric
        u_cluster.newest_first = 1'b0;
        u_cluster.return_hold = 1'b0;
        u_cluster.clear_stalls();
        u_hbm.req_ready_percent = 100;
        u_cluster.latency_min = 300;
        u_cluster.latency_max = 700;
        wait (u_cluster.blocks_of[merge_handle] != merge_blocks);
        $display("partner: first block for handle %0d (T_2 from D_3 and T_1) sent at cycle %0d, %0s", merge_handle,
                 cycle, (u_cluster.half_rate_of[merge_handle] != merge_half_rate) ? "half rate" : "full rate");
        if (u_cluster.half_rate_of[merge_handle] != merge_half_rate)
          fail("T_1 was placed in the bank of D_3 with no free bank pair while slots in other banks were free");
      end
    join
  endtask

  // The partner rule of the slot choice, with either operand range filled first, deep in the backlog and with no
  // free bank pair left
  task automatic test_partner();
    partner_command(0, 8);
    partner_command(24, 16);
    partner_command(40, 32);
    deep_partner_command();
    crowded_partner_command(1'b0);
    crowded_partner_command(1'b1);
  endtask

  // Wait until a result for the handle is ready in the cluster
  task automatic wait_result_ready(int handle);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge clk);
      for (int index = 0; index < u_cluster.RESULTS; index++)
        if (u_cluster.result_used[index] && u_cluster.result_handle[index] == 7'(handle)
            && u_cluster.result_ready[index] <= cycle)
          found = 1'b1;
    end
  endtask

  // Fail a run whose case the scheduler probes did not see, when they are bound
  function automatic void expect_case(bit reached, string what);
    if (!probes_bound)
      $display("%s: no scheduler probes in this build, case not confirmed", test);
    else if (!reached)
      fail($sformatf("case not reached: %s", what));
  endfunction

  // Stale set tag. The compare at eight blocks writes T_1 at ops 1, 9 and 13, and op 14 reads it right after op 13.
  // T_1 of op 9 is the last source of op 12, whose grant lets ops 13 and 14 in. That result is held in the cluster
  // and the fill of A_7, the last operand, in the fabric. Both are then let go so that their last beats are written
  // in one cycle: the fill streams first and the return is granted a cycle after it, so the fill leaves one beat out.
  // Blocks 7 to 4 give the new T_1 = 1 and blocks 3 and 2 the old T_1 = 2, so a reader of the old value answers 2.
  task automatic test_stale_tag();
    int dst;
    int a;
    int b;
    int t1;
    int t1_blocks;
    dst = 16;
    a = 8;
    b = 0;
    pool_size = 0;
    program_pool(dst, a, b, 8, 64);
    t1 = pool[1];
    u_cluster.latency_min = 300;
    u_cluster.latency_max = 300;
    u_hbm.hold_fill_of[a + 7] = 1'b1;
    clear_port_cycles();
    t1_blocks = u_cluster.blocks_of[t1];
    fork
      run_command(OPCODE_CMP, 8, dst, a, b, 64'h00c5, 64'h4005);
      begin
        // Hold the result of op 9 until every other block is back
        wait (u_cluster.blocks_of[t1] == t1_blocks + 2);
        u_cluster.hold_of[t1] = 1'b1;
        wait_result_ready(t1);
        wait_cycles(400);

        // Let the fill of A_7 and the result of op 9 go together
        $display("stale_tag: fill of A_7 and result of op 9 (T_1, handle %0d) let go at cycle %0d", t1, cycle);
        u_hbm.gap_beat = 64;
        u_hbm.hold_fill_of[a + 7] = 1'b0;
        wait_cycles(2);
        u_cluster.hold_of[t1] = 1'b0;
      end
    join

    // Check that op 14 issued after the result of op 13
    if (result_cycles[t1].size() != 3 || block_cycles[dst].size() != 2) begin
      fail($sformatf("T_1 returned %0d results and D_0 took %0d blocks, the case needs 3 and 2",
                     result_cycles[t1].size(), block_cycles[dst].size()));
    end else begin
      $display("stale_tag: new T_1 landed at cycle %0d, op 14 issued at cycle %0d", result_cycles[t1][2],
               block_cycles[dst][1]);
      if (block_cycles[dst][1] <= result_cycles[t1][2])
        fail("op 14 issued before the new T_1 it reads had landed");
    end
    expect_case(tags_met != 0, "no fill and return completed in one cycle");
    expect_case(write_read_pairs != 0, "no writer and reader of the returned handle entered within two cycles");
  endtask

  // Early read victim. A multiply at eight blocks runs with a slow fabric behind one-entry queues, a cluster that
  // takes no input while two results wait, and credit stalls. Every slot then fills with handles that waiting entries
  // read while a ready entry waits for the issue and a handle is still wanted from HBM. The run draws its timing from
  // its own seed, 8, which reaches that state, and runs the fabric and the cluster at full rate after 20,000 cycles.
  task automatic test_early_victim();
    void'($urandom(8));
    u_hbm.req_ready_percent = 30;
    u_hbm.fill_valid_percent = 40;
    u_hbm.evict_ready_percent = 30;
    u_hbm.fill_latency = 20;
    u_hbm.done_delay_min = 10;
    u_hbm.done_delay_max = 80;
    u_hbm.fill_queue_limit = 1;
    u_hbm.evict_queue_limit = 1;
    u_cluster.return_gap_percent = 30;
    u_cluster.result_limit = 2;
    u_cluster.latency_min = 800;
    u_cluster.latency_max = 2500;
    plan_stalls(40, '{0, 64, 127}, 300);
    pool_size = 0;
    program_pool(31, 23, 15, 8, 64);
    fork
      run_command(OPCODE_MUL, 8, 31, 23, 15, random_value(), random_value());
      begin
        wait_cycles(20000);
        $display("early_victim: fabric and cluster at full rate from cycle %0d", cycle);
        u_hbm.req_ready_percent = 100;
        u_hbm.fill_valid_percent = 100;
        u_hbm.evict_ready_percent = 100;
        u_hbm.fill_queue_limit = 4;
        u_hbm.evict_queue_limit = 4;
        u_cluster.return_gap_percent = 0;
        u_cluster.result_limit = u_cluster.RESULTS;
        u_cluster.latency_min = 300;
        u_cluster.latency_max = 700;
        u_cluster.clear_stalls();
      end
    join
    $display("early_victim: every slot held with a ready entry waiting for up to %0d cycles", held_ready_longest);
    expect_case(held_ready_longest >= 64, "every slot held with a ready entry waiting for 64 cycles");
  endtask

  // Starved oldest entry. An operand added to itself at 16 blocks, with the cluster at a latency of 1,000 cycles,
  // keeps fills, results and evicts of finished results coming while entries wait ready. The oldest ready entry must be
  // granted within BEATS + 3 cycles in which the issue could take a grant.
  task automatic test_starved_entry();
    u_cluster.latency_min = 1000;
    u_cluster.latency_max = 1000;
    pool_size = 0;
    program_pool(64, 0, 0, 16, 64);
    grant_wait_limit = BEATS + 3;
    run_command(OPCODE_ADD, 16, 64, 0, 0, random_value(), random_value());
    grant_wait_limit = 0;
    expect_case(kept_out_claims != 0, "no claim kept out of the banks of the oldest ready entry");
  endtask

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_limit = 3000000;
    void'($value$plusargs("cycles=%d", run_limit));
    void'($value$plusargs("error_limit=%d", error_limit));
    stuck_limit = 40000;
    command_running = 1'b0;
    measure_latency = 1'b0;
    latency_run = 1'b0;
    latency_open = 1'b0;
    latency_disturbed = 1'b0;
    latency_start = 0;
    latency_worst = 0;
    latency_samples = 0;
    issue_interval_sum = 0;
    issue_intervals = 0;
    commands_checked = 0;
    tag = 0;
    errors = 0;
    pool_size = 0;
    traffic_stop = 1'b0;
    backlog_watch = 1'b0;
    backlog_seen = 0;
    for (int handle = 0; handle < 128; handle++) begin
      writable[handle] = 1'b0;
      readable[handle] = 1'b0;
      for (int index = 0; index < BEATS; index++)
        u_hbm.memory[handle][index] = '0;
    end
    $readmemh("tb/cps_table.hex", table_entries);
    for (int index = 0; index < 320; index++)
      expected_counts[index] = '0;
    $readmemh("tb/cps_counts.hex", expected_counts);
    counts_known = expected_counts[OPCODE_ADD * 64 + 8] != 0;
    make_key();

    // A small input buffer for the run whose cluster stops while its results wait
    if (test == "hbm")
      u_cluster.buffer_beats = 128;
    $display("run %s, seed %0d, clk period %0.3f ns, op counts %s", test, seed, period_ns,
             counts_known ? "from the reference model" : "unknown");
    start_up();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "arith8": test_arith8();
      "arith32": test_arith32();
      "slots": test_slots();
      "hbm": test_hbm();
      "evict_hold": test_evict_hold();
      "partner": test_partner();
      "stale_tag": test_stale_tag();
      "early_victim": test_early_victim();
      "starved_entry": test_starved_entry();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(100);
    finish_run();
  end

endmodule
