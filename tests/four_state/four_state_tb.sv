`timescale 1ns / 1ps
// Four-state output check after reset
module four_state_tb;

  // Ports
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         hbm_req_valid;
  logic         hbm_req_ready = 1'b0;
  logic         hbm_req_evict;
  logic [6:0]   hbm_req_handle;
  logic         hbm_fill_valid = 1'b0;
  logic         hbm_fill_ready;
  logic [255:0] hbm_fill_data = '0;
  logic         hbm_evict_valid;
  logic         hbm_evict_ready = 1'b0;
  logic [255:0] hbm_evict_data;
  logic         hbm_evict_done = 1'b0;
  logic         bsi_valid;
  logic         bsi_first;
  logic         bsi_last;
  logic [255:0] bsi_data;
  logic [6:0]   bsi_handle;
  logic [63:0]  bsi_lut;
  logic         bsi_credit = 1'b0;
  logic         bsr_valid = 1'b0;
  logic         bsr_last = 1'b0;
  logic [255:0] bsr_data = '0;
  logic [6:0]   bsr_handle = '0;
  logic         bsr_credit;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_rsp_valid;
  logic         cmd_rsp_ready = 1'b0;
  logic [31:0]  cmd_rsp_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  doradito_cps dut (.*);

  // Make clk, and axi_clk rising on every other clk edge
  always #0.5 clk = ~clk;

  always @(posedge clk)
    axi_clk <= ~axi_clk;

  // Outputs that must be known; the data buses bsi_data, bsi_lut, hbm_evict_data, cmd_rsp_data and
  // s_axi_rdata count only with their valid and are left out
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown(hbm_req_valid)) names = {names, " hbm_req_valid"};
    if ($isunknown(hbm_req_evict)) names = {names, " hbm_req_evict"};
    if ($isunknown(hbm_req_handle)) names = {names, " hbm_req_handle"};
    if ($isunknown(hbm_fill_ready)) names = {names, " hbm_fill_ready"};
    if ($isunknown(hbm_evict_valid)) names = {names, " hbm_evict_valid"};
    if ($isunknown(bsi_valid)) names = {names, " bsi_valid"};
    if ($isunknown(bsi_first)) names = {names, " bsi_first"};
    if ($isunknown(bsi_last)) names = {names, " bsi_last"};
    if ($isunknown(bsi_handle)) names = {names, " bsi_handle"};
    if ($isunknown(bsr_credit)) names = {names, " bsr_credit"};
    if ($isunknown(cmd_ready)) names = {names, " cmd_ready"};
    if ($isunknown(cmd_rsp_valid)) names = {names, " cmd_rsp_valid"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  int failures = 0;

  initial begin
    string names;

    // Hold both resets for their minimum length (16 clk cycles, 8 axi_clk cycles)
    $display("four-state: resets asserted");
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("four-state: resets released at %0t ns", $time);

    // Check every control output in each of the next 400 cycles
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= 10)
          $display("four-state: unknown output %0d cycles after reset:%s", cycle, names);
      end
      if (cycle % 100 == 99)
        $display("four-state: %0d cycles checked, %0d with an unknown output", cycle + 1, failures);
    end
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
