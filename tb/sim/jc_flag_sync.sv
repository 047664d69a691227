// Simulation model of jc_flag_sync whose first stage resolves a late release at random.
// A release of the converter reset within the window before a core edge, or within the
// window after it, leaves the first stage set or clears it as a draw decides. Everything
// else is as in the RTL. Simulation only, never synthesized.
`timescale 1ns/1ps

module jc_flag_sync (
    input  logic clk,
    input  logic rst_port_n,
    output logic flag
);
  import jc_sync_sim_pkg::*;

  logic flag_stage1_q;
  logic flag_stage2_q;
  logic plain_stage1_q;
  logic plain_stage2_q;
  logic flag_fall_q;
  realtime release_time = -1.0e9;
  realtime edge_time = -1.0e9;

  initial start();

  final report();

  // asynchronous set
  always @(negedge rst_port_n) begin
    flag_stage1_q <= 1'b1;
    flag_stage2_q <= 1'b1;
  end

  // A release just after an edge may have been seen by it
  always @(posedge rst_port_n) begin
    release_time = $realtime;
    if ($realtime - edge_time < window_ns && resolve_release()) flag_stage1_q <= 1'b0;
  end

  // synchronous release
  always @(posedge clk) begin
    edge_time = $realtime;
    if (!rst_port_n) begin
      flag_stage1_q <= 1'b1;
      flag_stage2_q <= 1'b1;
    end else begin
      if ($realtime - release_time < window_ns && !resolve_release()) flag_stage1_q <= 1'b1;
      else flag_stage1_q <= 1'b0;
      flag_stage2_q <= flag_stage1_q;
    end
  end

  always @(posedge clk) begin
    plain_stage1_q <= flag_stage2_q;
    plain_stage2_q <= plain_stage1_q;
    flag_fall_q <= plain_stage2_q;
  end

  assign flag = plain_stage2_q | flag_fall_q;

endmodule
