// Host register interface
module cps_axi (
  input  logic             axi_clk,
  input  logic             axi_rst,
  input  logic             clk,
  input  logic             rst,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  output logic [6:0]       pool_count,
  output logic [64*7-1:0]  pool_handles,
  output logic             table_write_valid,
  input  logic             table_write_ready,
  output logic [7:0]       table_write_index,
  output logic [63:0]      table_write_data,

  input  logic             command_busy,
  input  logic [6:0]       backlog_count,
  input  logic [31:0]      commands_done,
  input  logic [15:0]      blocks_issued,
  input  logic [15:0]      fills_done,
  input  logic [15:0]      evicts_done,
  input  logic [9:0]       issue_credits
);

  // Crossing between axi_clk and clk
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        taken;
  logic        core_running;
  logic [31:0] read_data;
  logic        status_busy;
  logic [6:0]  status_backlog;

  cps_axi_slave slave (
    .axi_clk         (axi_clk),
    .axi_rst         (axi_rst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .taken           (taken),
    .core_running    (core_running),
    .read_data       (read_data),
    .status_busy     (status_busy),
    .status_backlog  (status_backlog)
  );

  cps_axi_registers registers (
    .clk               (clk),
    .rst               (rst),
    .axi_rst           (axi_rst),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .taken             (taken),
    .core_running      (core_running),
    .read_data         (read_data),
    .status_busy       (status_busy),
    .status_backlog    (status_backlog),
    .pool_count        (pool_count),
    .pool_handles      (pool_handles),
    .table_write_valid (table_write_valid),
    .table_write_ready (table_write_ready),
    .table_write_index (table_write_index),
    .table_write_data  (table_write_data),
    .command_busy      (command_busy),
    .backlog_count     (backlog_count),
    .commands_done     (commands_done),
    .blocks_issued     (blocks_issued),
    .fills_done        (fills_done),
    .evicts_done       (evicts_done),
    .issue_credits     (issue_credits)
  );

endmodule
