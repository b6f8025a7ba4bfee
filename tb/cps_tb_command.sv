// Command port driver and checker
module cps_tb_command
  import cps_bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  input  logic         cmd_rsp_valid,
  output logic         cmd_rsp_ready,
  input  logic [31:0]  cmd_rsp_data
);

  // Settings
  int response_ready_percent = 100;

  // Port state seen by the monitor
  int reset_cycles;
  int accepted;
  int presented;
  int responded;
  bit response_seen;
  bit response_waiting;
  logic [31:0] previous_response;
  logic [31:0] responses [$];
  longint unsigned accept_cycle;
  longint unsigned response_cycle;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_rsp_ready = 1'b0;
    reset_cycles = 0;
    clear_counts();
  end

  function automatic void clear_counts();
    accepted = 0;
    presented = 0;
    responded = 0;
    response_seen = 1'b0;
    response_waiting = 1'b0;
    previous_response = '0;
    responses.delete();
  endfunction

  // Present a command until it is accepted, driving at the falling edge; status 0 accepted, 1 cut by reset,
  // 2 timed out
  task automatic send(input logic [127:0] data, input int timeout, output int status);
    status = 2;
    @(negedge clk);
    cmd_data = data;
    cmd_valid = 1'b1;
    for (int step = 0; step < timeout; step++) begin
      bit accept_now;
      accept_now = cmd_valid && cmd_ready;
      @(negedge clk);
      if (!rst_n) begin
        cmd_valid = 1'b0;
        status = 1;
        return;
      end
      if (accept_now) begin
        cmd_valid = 1'b0;
        cmd_data = {4{$urandom()}};
        status = 0;
        return;
      end
    end
    cmd_valid = 1'b0;
  endtask

  // Wait for the next response; status as for send
  task automatic receive(input int timeout, output logic [31:0] response, output int status);
    response = '0;
    status = 2;
    for (int step = 0; step < timeout; step++) begin
      @(posedge clk);
      if (!rst_n) begin
        status = 1;
        return;
      end
      if (responses.size() != 0) begin
        response = responses.pop_front();
        status = 0;
        return;
      end
    end
  endtask

  // Monitor and response ready
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 3) begin
        if (cmd_ready)
          fail("cmd_ready high in core reset");
        if (cmd_rsp_valid)
          fail("cmd_rsp_valid high in core reset");
      end
      clear_counts();
      cmd_rsp_ready <= 1'b0;
    end else begin
      reset_cycles <= 0;

      // Run one command at a time
      if (cmd_valid && cmd_ready) begin
        if (accepted != presented)
          fail("command accepted before the previous command's response");
        accepted++;
        accept_cycle = cycle;
      end

      // Hold a response until it is taken
      if (response_waiting && (!cmd_rsp_valid || cmd_rsp_data != previous_response))
        fail("cmd_rsp_valid dropped or cmd_rsp_data changed before cmd_rsp_ready");
      if (cmd_rsp_valid && !response_seen) begin
        presented++;
        response_seen = 1'b1;
        response_cycle = cycle;
        if (presented > accepted)
          fail("command response without a command");
        if (cmd_rsp_data[15:9] != 7'd0)
          fail($sformatf("response bits 15:9 not zero (%08h)", cmd_rsp_data));
      end
      if (cmd_rsp_valid && cmd_rsp_ready) begin
        responded++;
        response_seen = 1'b0;
        responses.push_back(cmd_rsp_data);
      end
      response_waiting = cmd_rsp_valid && !cmd_rsp_ready;
      previous_response = cmd_rsp_data;
      cmd_rsp_ready <= ($urandom_range(99) < response_ready_percent);
    end
  end

endmodule
