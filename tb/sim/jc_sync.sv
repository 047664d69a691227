// Simulation model of jc_sync whose first stage resolves a late input at random.
// A bit that changed within the window before a capturing edge, or changes within the
// window after it, ends up at its old or its new value as a draw decides. The second
// stage and the reset are as in the RTL. Simulation only, never synthesized.
`timescale 1ns/1ps

module jc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);
  import jc_sync_sim_pkg::*;

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] before_change;
  realtime change_time [WIDTH];
  realtime edge_time = -1.0e9;

  initial begin
    start();
    seen = data_in;
    before_change = data_in;
    for (int i = 0; i < WIDTH; i++) change_time[i] = -1.0e9;
  end

  final report();

  // Input changes. A change inside the window after the last edge may still have been
  // captured by it. When the launching and capturing edges fall in the same time step,
  // this block can run after the capture, which is why it writes the first stage too.
  always @(data_in) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] !== seen[i]) begin
        before_change[i] = seen[i];
        seen[i] = data_in[i];
        change_time[i] = $realtime;
        if ($realtime - edge_time < window_ns && !$isunknown({before_change[i], data_in[i]}) && resolve_data())
          stage1_q[i] <= data_in[i];
      end
    end
  end

  // first stage
  always @(posedge clk) begin
    edge_time = $realtime;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - change_time[i] < window_ns && !$isunknown({before_change[i], data_in[i]}))
        stage1_q[i] <= resolve_data() ? data_in[i] : before_change[i];
      else stage1_q[i] <= data_in[i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_q <= '0;
    end else begin
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
