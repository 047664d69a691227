// Scan shift through every chain of the stitched netlist

`ifndef DUT_TOP
`define DUT_TOP bagan_jc
`endif
`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam realtime HALF_PERIOD = 2.5ns;

  logic [4:0] clocks = '0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // shift mode, resets inactive, functional inputs idle
  `DUT_TOP dut (
      .clk_core     (clocks[0]),
      .clk_cfg      (clocks[1]),
      .clk_adc_x    (clocks[2]),
      .clk_adc_y    (clocks[3]),
      .clk_adc_c    (clocks[4]),
      .rst_core_n   (1'b1),
      .rst_cfg_n    (1'b1),
      .rst_adc_x_n  (1'b1),
      .rst_adc_y_n  (1'b1),
      .rst_adc_c_n  (1'b1),
      .rx_xi_data   ('0),
      .rx_xi_valid  (1'b0),
      .rx_xq_data   ('0),
      .rx_xq_valid  (1'b0),
      .rx_yi_data   ('0),
      .rx_yi_valid  (1'b0),
      .rx_yq_data   ('0),
      .rx_yq_valid  (1'b0),
      .rx_ck_data   ('0),
      .rx_ck_valid  (1'b0),
      .out_xi_data  (),
      .out_xi_valid (),
      .out_xq_data  (),
      .out_xq_valid (),
      .out_yi_data  (),
      .out_yi_valid (),
      .out_yq_data  (),
      .out_yq_valid (),
      .terr_xi      ('0),
      .terr_xq      ('0),
      .terr_yi      ('0),
      .terr_yq      ('0),
      .terr_valid   (1'b0),
      .s_axi_awaddr ('0),
      .s_axi_awvalid(1'b0),
      .s_axi_awready(),
      .s_axi_wdata  ('0),
      .s_axi_wstrb  ('0),
      .s_axi_wvalid (1'b0),
      .s_axi_wready (),
      .s_axi_bresp  (),
      .s_axi_bvalid (),
      .s_axi_bready (1'b0),
      .s_axi_araddr ('0),
      .s_axi_arvalid(1'b0),
      .s_axi_arready(),
      .s_axi_rdata  (),
      .s_axi_rresp  (),
      .s_axi_rvalid (),
      .s_axi_rready (1'b0),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // Each chain gets its own pseudo-random bit stream (xorshift), so a chain
  // that is one flip-flop short or long cannot match by chance.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int first_known [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  // One clock at a time, with the others stopped: a chain that strays into
  // another domain stalls and misses.
  task automatic shift_domain(int clock);
    int shifts = 0;
    logic [31:0] state [CHAIN_COUNT];
    logic history [CHAIN_COUNT][$];
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] + EXTRA_SHIFTS > shifts) begin
        shifts = CHAIN_LENGTH[chain] + EXTRA_SHIFTS;
      end
    end

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          state[chain] = next_state(state[chain]);
          scan_in[chain] = state[chain][0];
          history[chain].push_back(state[chain][0]);
        end
      end
      #(HALF_PERIOD);
      clocks[clock] = 1'b1;
      #(HALF_PERIOD / 2);

      // after edge k the chain's last flip-flop holds the bit sent before edge k - length + 1
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_CLOCK[chain] != clock || edge_count > CHAIN_LENGTH[chain] + EXTRA_SHIFTS) begin
          continue;
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = edge_count;
        end
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][edge_count - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
          end
        end
      end

      #(HALF_PERIOD / 2);
      clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    #(HALF_PERIOD * 4);
    for (int clock = 0; clock < 5; clock++) begin
      shift_domain(clock);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d first %0d compared %0d mismatches %0d", chain, first_known[chain], compared[chain],
               mismatches[chain]);
    end
    $display("scan shift done");
    $finish;
  end

endmodule
