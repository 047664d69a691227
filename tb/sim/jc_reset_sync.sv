// Simulation model of jc_reset_sync whose first stage resolves a late release at random.
// A release of the reset port within the window before a clock edge, or within the
// window after it, leaves the first stage cleared or sets it as a draw decides. The rest
// of the chain and the test-mode bypass act as in the RTL. Simulation only.
`timescale 1ns/1ps

module jc_reset_sync (
    input  logic clk,
    input  logic rst_port_n,
    input  logic test_mode,
    output logic rst_n
);
  import jc_sync_sim_pkg::*;

  logic async_stage1_q;
  logic async_stage2_q;
  logic plain_stage1_q;
  logic plain_stage2_q;
  realtime release_time = -1.0e9;
  realtime edge_time = -1.0e9;

  initial start();

  final report();

  // asynchronous assertion
  always @(negedge rst_port_n) begin
    async_stage1_q <= 1'b0;
    async_stage2_q <= 1'b0;
  end

  // A release just after an edge may have been seen by it
  always @(posedge rst_port_n) begin
    release_time = $realtime;
    if ($realtime - edge_time < window_ns && resolve_release()) async_stage1_q <= 1'b1;
  end

  // synchronous release
  always @(posedge clk) begin
    edge_time = $realtime;
    if (!rst_port_n) begin
      async_stage1_q <= 1'b0;
      async_stage2_q <= 1'b0;
    end else begin
      if ($realtime - release_time < window_ns && !resolve_release()) async_stage1_q <= 1'b0;
      else async_stage1_q <= 1'b1;
      async_stage2_q <= async_stage1_q;
    end
  end

  always @(posedge clk) begin
    plain_stage1_q <= async_stage2_q;
    plain_stage2_q <= plain_stage1_q;
  end

  assign rst_n = test_mode ? rst_port_n : plain_stage2_q;

endmodule
