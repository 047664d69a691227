// Four-state check that no output of bagan_jc is unknown once the resets end

`ifndef DUT_TOP
`define DUT_TOP bagan_jc
`endif
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 200;
  localparam int RANDOM_CYCLES = 3000;

  // Converter clocks are a little off the core and apart in phase, so the
  // crossings see every alignment.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc_x = 1'b0;
  logic clk_adc_y = 1'b0;
  logic clk_adc_c = 1'b0;
  always #444 clk_core = ~clk_core;
  always #888 clk_cfg = ~clk_cfg;
  initial begin
    #137;
    forever #443 clk_adc_x = ~clk_adc_x;
  end
  initial begin
    #301;
    forever #445 clk_adc_y = ~clk_adc_y;
  end
  initial begin
    #59;
    forever #444 clk_adc_c = ~clk_adc_c;
  end

  logic        resets_n = 1'b0;
  logic        random_inputs = 1'b0;
  logic [31:0] rx_data [5];
  logic [4:0]  rx_valid;
  logic [7:0]  terr [4];
  logic        terr_valid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_rready;

  wire  [39:0] out_data [4];
  wire  [3:0]  out_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  `DUT_TOP dut (
      .clk_core     (clk_core),
      .clk_cfg      (clk_cfg),
      .clk_adc_x    (clk_adc_x),
      .clk_adc_y    (clk_adc_y),
      .clk_adc_c    (clk_adc_c),
      .rst_core_n   (resets_n),
      .rst_cfg_n    (resets_n),
      .rst_adc_x_n  (resets_n),
      .rst_adc_y_n  (resets_n),
      .rst_adc_c_n  (resets_n),
      .rx_xi_data   (rx_data[0]),
      .rx_xi_valid  (rx_valid[0]),
      .rx_xq_data   (rx_data[1]),
      .rx_xq_valid  (rx_valid[1]),
      .rx_yi_data   (rx_data[2]),
      .rx_yi_valid  (rx_valid[2]),
      .rx_yq_data   (rx_data[3]),
      .rx_yq_valid  (rx_valid[3]),
      .rx_ck_data   (rx_data[4]),
      .rx_ck_valid  (rx_valid[4]),
      .out_xi_data  (out_data[0]),
      .out_xi_valid (out_valid[0]),
      .out_xq_data  (out_data[1]),
      .out_xq_valid (out_valid[1]),
      .out_yi_data  (out_data[2]),
      .out_yi_valid (out_valid[2]),
      .out_yq_data  (out_data[3]),
      .out_yq_valid (out_valid[3]),
      .terr_xi      (terr[0]),
      .terr_xq      (terr[1]),
      .terr_yi      (terr[2]),
      .terr_yq      (terr[3]),
      .terr_valid   (terr_valid),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (s_axi_wstrb),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (s_axi_bready),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (s_axi_rready),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (8'h00),
      .scan_out     (scan_out)
  );

  // inputs, idle or random, each in its own clock domain
  function automatic logic [11:0] random_address();
    // Mostly mapped registers, so commands and settings really act.
    case ($urandom_range(3))
      0: return 12'h000 + 12'($urandom_range(10) * 4);
      1: return 12'h100 + 12'($urandom_range(7) * 4);
      2: return 12'h200 + 12'($urandom_range(31) * 4);
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic converter_inputs(int first, int last);
    for (int lane = first; lane <= last; lane++) begin
      rx_data[lane] = random_inputs ? $urandom : '0;
      rx_valid[lane] = random_inputs ? 1'($urandom_range(7) != 0) : 1'b0;
    end
  endtask

  always @(negedge clk_adc_x) converter_inputs(0, 1);
  always @(negedge clk_adc_y) converter_inputs(2, 3);
  always @(negedge clk_adc_c) converter_inputs(4, 4);

  always @(negedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      terr[lane] = random_inputs ? 8'($urandom) : '0;
    end
    terr_valid = random_inputs ? 1'($urandom) : 1'b0;
  end

  // A write or read stays offered until a clock edge takes it, as AXI asks.
  // The random phase opens with an align of every lane, so that data flows
  // to the outputs.
  logic align_pending = 1'b0;
  logic aw_taken = 1'b0;
  logic w_taken = 1'b0;
  logic ar_taken = 1'b0;

  always @(posedge clk_cfg) begin
    aw_taken <= s_axi_awvalid & s_axi_awready;
    w_taken <= s_axi_wvalid & s_axi_wready;
    ar_taken <= s_axi_arvalid & s_axi_arready;
  end

  always @(negedge clk_cfg) begin
    if (!random_inputs) begin
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = '0;
      {s_axi_awaddr, s_axi_wdata, s_axi_wstrb, s_axi_araddr} = '0;
    end else if (align_pending) begin
      if (aw_taken) begin
        align_pending = 1'b0;
        {s_axi_awvalid, s_axi_wvalid} = '0;
      end else begin
        {s_axi_awaddr, s_axi_wdata, s_axi_wstrb} = {12'h100, 32'h7, 4'hf};
        {s_axi_awvalid, s_axi_wvalid} = '1;
      end
      {s_axi_arvalid, s_axi_bready, s_axi_rready} = 3'b011;
    end else begin
      if (!s_axi_awvalid || aw_taken) begin
        s_axi_awvalid = 1'($urandom);
        s_axi_awaddr = random_address();
      end
      if (!s_axi_wvalid || w_taken) begin
        s_axi_wvalid = 1'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = $urandom_range(7) == 0 ? 4'($urandom) : 4'hf;
      end
      if (!s_axi_arvalid || ar_taken) begin
        s_axi_arvalid = 1'($urandom);
        s_axi_araddr = random_address();
      end
      s_axi_bready = 1'($urandom);
      s_axi_rready = 1'($urandom);
    end
  end

  // checks
  localparam int OUTPUTS = 17;
  string names [OUTPUTS] = '{
      "out_xi_valid", "out_xq_valid", "out_yi_valid", "out_yq_valid",
      "out_xi_data", "out_xq_data", "out_yi_data", "out_yq_data", "scan_out",
      "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
      "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "s_axi_rdata"};
  int checked [2][OUTPUTS];
  int unknown [2][OUTPUTS];
  int active [OUTPUTS];
  int first_unknown [OUTPUTS];
  logic checking = 1'b0;

  // Outputs that are nonzero now and then show that the random inputs
  // reach them.
  function automatic void sample(int index, logic unknown_now, logic nonzero);
    int phase = random_inputs ? 1 : 0;
    checked[phase][index]++;
    active[index] += nonzero === 1'b1;
    if (unknown_now) begin
      unknown[phase][index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = int'($time / 1000);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      #200;
      for (int lane = 0; lane < 4; lane++) begin
        sample(lane, $isunknown(out_valid[lane]), |out_valid[lane]);
        sample(4 + lane, $isunknown(out_data[lane]), |out_data[lane]);
      end
      sample(8, $isunknown(scan_out), |scan_out);
    end
  end

  always @(posedge clk_cfg) begin
    if (checking) begin
      #200;
      sample(9, $isunknown(s_axi_awready), s_axi_awready);
      sample(10, $isunknown(s_axi_wready), s_axi_wready);
      sample(11, $isunknown(s_axi_bvalid), s_axi_bvalid);
      sample(12, $isunknown(s_axi_bresp), |s_axi_bresp);
      sample(13, $isunknown(s_axi_arready), s_axi_arready);
      sample(14, $isunknown(s_axi_rvalid), s_axi_rvalid);
      sample(15, $isunknown(s_axi_rresp), |s_axi_rresp);
      sample(16, $isunknown(s_axi_rdata), |s_axi_rdata);
    end
  end

  initial begin
    static int seed = 1;
    static int failures = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end

    // Every reset is held for RESET_CYCLES of the slowest clock, then
    // released between edges.
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    #300;
    resets_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    random_inputs = 1'b1;
    align_pending = 1'b1;
    repeat (RANDOM_CYCLES) @(posedge clk_core);
    @(posedge clk_cfg);
    #400;
    checking = 1'b0;

    $display("seed %0d, resets released at %0d ns", seed, RESET_CYCLES * 1778 / 1000);
    $display("%14s %8s %8s %8s %8s %8s %14s", "output", "idle", "unknown", "random", "unknown", "nonzero",
             "first unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%14s %8d %8d %8d %8d %8d %14s", names[index], checked[0][index], unknown[0][index],
               checked[1][index], unknown[1][index], active[index],
               first_unknown[index] < 0 ? "-" : $sformatf("%0d ns", first_unknown[index]));
      if (unknown[0][index] || unknown[1][index] || !checked[0][index] || !checked[1][index]) begin
        failures++;
      end
    end
    if (failures) begin
      $error("reset X check FAILED: %0d outputs unknown or unchecked after reset", failures);
    end else begin
      $display("reset X check passed");
    end
    $finish;
  end

endmodule
