// Faults planted at the AXI port, around the real top renamed bagan_jc_planted
module bagan_jc (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_adc_x,
  input  logic        clk_adc_y,
  input  logic        clk_adc_c,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        rst_adc_x_n,
  input  logic        rst_adc_y_n,
  input  logic        rst_adc_c_n,
  input  logic [31:0] rx_xi_data,
  input  logic        rx_xi_valid,
  input  logic [31:0] rx_xq_data,
  input  logic        rx_xq_valid,
  input  logic [31:0] rx_yi_data,
  input  logic        rx_yi_valid,
  input  logic [31:0] rx_yq_data,
  input  logic        rx_yq_valid,
  input  logic [31:0] rx_ck_data,
  input  logic        rx_ck_valid,
  output logic [39:0] out_xi_data,
  output logic        out_xi_valid,
  output logic [39:0] out_xq_data,
  output logic        out_xq_valid,
  output logic [39:0] out_yi_data,
  output logic        out_yi_valid,
  output logic [39:0] out_yq_data,
  output logic        out_yq_valid,
  input  logic [7:0]  terr_xi,
  input  logic [7:0]  terr_xq,
  input  logic [7:0]  terr_yi,
  input  logic [7:0]  terr_yq,
  input  logic        terr_valid,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // +planted=NAME picks the fault. None acts before the first release of rst_cfg_n,
  // so that the bring-up is untouched, and the answers change only within 12 clk_cfg
  // edges of a later release, where the reset runs hold their requests.
  string planted = "";
  initial void'($value$plusargs("planted=%s", planted));

  // Releases of rst_cfg_n, and clk_cfg edges since the last one
  int releases = 0;
  int since_release = 0;
  always @(posedge rst_cfg_n) releases++;
  always @(posedge clk_cfg) since_release <= rst_cfg_n ? since_release + 1 : 0;

  logic in_reset, requests_held, answer_window;
  assign in_reset = releases >= 1 && !rst_cfg_n;
  // The slave sees a held request 2 edges later than the reset chain allows
  assign requests_held = releases >= 2 && planted == "late" && rst_cfg_n && since_release < 6;
  assign answer_window = releases >= 2 && rst_cfg_n && since_release < 12;

  logic awready, wready, arready, bvalid, rvalid;
  logic [1:0] bresp, rresp;
  logic [31:0] rdata;
  logic bvalid_q, rvalid_q, wready_q;
  logic [1:0] bresp_q, rresp_q;
  logic [31:0] rdata_q;

  bagan_jc_planted core (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_adc_x    (clk_adc_x),
    .clk_adc_y    (clk_adc_y),
    .clk_adc_c    (clk_adc_c),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_adc_x_n  (rst_adc_x_n),
    .rst_adc_y_n  (rst_adc_y_n),
    .rst_adc_c_n  (rst_adc_c_n),
    .rx_xi_data   (rx_xi_data),
    .rx_xi_valid  (rx_xi_valid),
    .rx_xq_data   (rx_xq_data),
    .rx_xq_valid  (rx_xq_valid),
    .rx_yi_data   (rx_yi_data),
    .rx_yi_valid  (rx_yi_valid),
    .rx_yq_data   (rx_yq_data),
    .rx_yq_valid  (rx_yq_valid),
    .rx_ck_data   (rx_ck_data),
    .rx_ck_valid  (rx_ck_valid),
    .out_xi_data  (out_xi_data),
    .out_xi_valid (out_xi_valid),
    .out_xq_data  (out_xq_data),
    .out_xq_valid (out_xq_valid),
    .out_yi_data  (out_yi_data),
    .out_yi_valid (out_yi_valid),
    .out_yq_data  (out_yq_data),
    .out_yq_valid (out_yq_valid),
    .terr_xi      (terr_xi),
    .terr_xq      (terr_xq),
    .terr_yi      (terr_yi),
    .terr_yq      (terr_yq),
    .terr_valid   (terr_valid),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid && !requests_held),
    .s_axi_awready(awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid && !requests_held),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid && !requests_held),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (s_axi_rready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always @(posedge clk_cfg) begin
    wready_q <= wready;
    bvalid_q <= bvalid;
    rvalid_q <= rvalid;
    bresp_q <= bresp;
    rresp_q <= rresp;
    rdata_q <= rdata;
  end

  always_comb begin
    s_axi_awready = awready;
    s_axi_wready = wready;
    s_axi_arready = arready;
    s_axi_bvalid = bvalid;
    s_axi_rvalid = rvalid;
    s_axi_bresp = bresp;
    s_axi_rresp = rresp;
    s_axi_rdata = rdata;
    // Outputs held low in the reset, and nothing else
    if (planted == "masked" && in_reset) begin
      s_axi_awready = 1'b0;
      s_axi_wready = 1'b0;
      s_axi_arready = 1'b0;
      s_axi_bvalid = 1'b0;
      s_axi_rvalid = 1'b0;
    end
    // SLVERR, and bit 0 of the read data inverted
    if (planted == "answer" && answer_window) begin
      s_axi_bresp = 2'b10;
      s_axi_rresp = 2'b10;
      s_axi_rdata[0] = !rdata[0];
    end
    // Responses one edge late
    if (planted == "slow" && answer_window) begin
      s_axi_bvalid = bvalid_q;
      s_axi_rvalid = rvalid_q;
      s_axi_bresp = bresp_q;
      s_axi_rresp = rresp_q;
      s_axi_rdata = rdata_q;
    end
    // Responses shown one edge more
    if (planted == "echo" && answer_window) begin
      s_axi_bvalid = bvalid || bvalid_q;
      s_axi_rvalid = rvalid || rvalid_q;
    end
    // Responses never shown
    if (planted == "mute" && answer_window) begin
      s_axi_bvalid = 1'b0;
      s_axi_rvalid = 1'b0;
    end
    // WREADY one edge after AWREADY
    if (planted == "split" && answer_window) s_axi_wready = wready_q;
  end

endmodule
