// Host registers in the core domain
module cps_axi_registers (
  input  logic            clk,
  input  logic            rst,
  input  logic            axi_rst,

  input  logic            request,
  input  logic            request_write,
  input  logic [9:0]      request_address,
  input  logic [31:0]     request_data,
  input  logic [3:0]      request_strobe,
  output logic            taken,
  output logic            core_running,
  output logic [31:0]     read_data,
  output logic            status_busy,
  output logic [6:0]      status_backlog,

  output logic [6:0]      pool_count,
  output logic [64*7-1:0] pool_handles,
  output logic            table_write_valid,
  input  logic            table_write_ready,
  output logic [7:0]      table_write_index,
  output logic [63:0]     table_write_data,

  input  logic            command_busy,
  input  logic [6:0]      backlog_count,
  input  logic [31:0]     commands_done,
  input  logic [15:0]     blocks_issued,
  input  logic [15:0]     fills_done,
  input  logic [15:0]     evicts_done,
  input  logic [9:0]      issue_credits
);

  localparam logic [9:0] WORD_TABLE_INDEX = 10'h004;
  localparam logic [9:0] WORD_TABLE_LOW = 10'h005;
  localparam logic [9:0] WORD_TABLE_HIGH = 10'h006;
  localparam logic [9:0] WORD_POOL_COUNT = 10'h008;
  localparam logic [9:0] WORD_COMMANDS = 10'h00C;
  localparam logic [9:0] WORD_BLOCKS = 10'h00D;
  localparam logic [9:0] WORD_FILLS = 10'h00E;
  localparam logic [9:0] WORD_EVICTS = 10'h00F;
  localparam logic [9:0] WORD_CREDITS = 10'h010;

  // Sample the request
  // These are timed paths from axi_clk flops, not synchronizers. The slave holds every
  // field stable for whole axi_clk cycles while the request is up.
  logic        request_seen;
  logic        axi_reset_seen;
  logic        write_seen;
  logic [9:0]  address_seen;
  logic [31:0] data_seen;
  logic [3:0]  strobe_seen;

  always_ff @(posedge clk) begin
    write_seen <= request_write;
    address_seen <= request_address;
    data_seen <= request_data;
    strobe_seen <= request_strobe;
    if (rst) begin
      request_seen <= 1'b0;
      axi_reset_seen <= 1'b1;
    end else begin
      request_seen <= request;
      axi_reset_seen <= axi_rst;
    end
  end

  // Decode the address
  logic       select_table_index;
  logic       select_table_low;
  logic       select_table_high;
  logic       select_pool_count;
  logic       select_pool;
  logic [5:0] pool_index;

  assign select_table_index = address_seen == WORD_TABLE_INDEX;
  assign select_table_low = address_seen == WORD_TABLE_LOW;
  assign select_table_high = address_seen == WORD_TABLE_HIGH;
  assign select_pool_count = address_seen == WORD_POOL_COUNT;
  assign select_pool = address_seen[9:6] == 4'b0001;
  assign pool_index = address_seen[5:0];

  // Take a request
  // A pool write waits while a command runs, because the command unit reads the pool live.
  logic take;
  logic write_take;
  logic read_take;
  logic pool_write;
  logic table_done;

  assign pool_write = write_seen && (select_pool_count || select_pool);
  assign take = request_seen && !taken && !axi_reset_seen && !(pool_write && command_busy);
  assign write_take = take && write_seen;
  assign read_take = take && !write_seen;
  assign table_done = table_write_valid && table_write_ready;

  // Update the registers
  logic [63:0][6:0] pool;
  logic [7:0]       table_index;
  logic [31:0]      table_low;
  logic [31:0]      table_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      core_running <= 1'b0;
      status_busy <= 1'b0;
      status_backlog <= 7'd0;
      table_write_valid <= 1'b0;
      table_index <= 8'd0;
      table_low <= 32'd0;
      pool_count <= 7'd0;
      pool <= '0;
    end else begin
      core_running <= 1'b1;
      status_busy <= command_busy;
      status_backlog <= backlog_count;

      // Hold taken until the slave drops the request and the table write is done
      if (take) begin
        taken <= 1'b1;
      end else if (!request_seen && !table_write_valid) begin
        taken <= 1'b0;
      end

      // Write the registers
      if (write_take && select_table_index && strobe_seen[0]) begin
        table_index <= data_seen[7:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_take && select_table_low && strobe_seen[b]) begin
          table_low[8*b +: 8] <= data_seen[8*b +: 8];
        end
      end
      if (write_take && select_pool_count && strobe_seen[0]) begin
        pool_count <= data_seen[6:0];
      end
      if (write_take && select_pool && strobe_seen[0]) begin
        pool[pool_index] <= data_seen[6:0];
      end

      // Start and finish a table write
      if (write_take && select_table_high) begin
        table_write_valid <= 1'b1;
      end
      if (table_done) begin
        table_write_valid <= 1'b0;
        table_index <= table_index + 8'd1;
      end
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (address_seen)
      WORD_TABLE_INDEX: read_value = {24'b0, table_index};
      WORD_TABLE_LOW:   read_value = table_low;
      WORD_POOL_COUNT:  read_value = {25'b0, pool_count};
      WORD_COMMANDS:    read_value = commands_done;
      WORD_BLOCKS:      read_value = {16'b0, blocks_issued};
      WORD_FILLS:       read_value = {16'b0, fills_done};
      WORD_EVICTS:      read_value = {16'b0, evicts_done};
      WORD_CREDITS:     read_value = {22'b0, issue_credits};
      default:          read_value = select_pool ? {25'b0, pool[pool_index]} : 32'b0;
    endcase
  end

  // Capture read data and the table word
  always_ff @(posedge clk) begin
    if (read_take) begin
      read_data <= read_value;
    end
    if (write_take && select_table_high) begin
      table_high <= data_seen;
    end
  end

  assign pool_handles = pool;
  assign table_write_index = table_index;
  assign table_write_data = {table_high, table_low};

endmodule
