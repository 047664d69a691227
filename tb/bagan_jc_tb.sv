// Self-checking top-level testbench of bagan_jc
`timescale 1ns/1ps

module bagan_jc_tb;
  import jc_tb_pkg::*;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_adc_x = 1'b0;
  logic clk_adc_y = 1'b0;
  logic clk_adc_c = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_adc_x_n = 1'b0;
  logic rst_adc_y_n = 1'b0;
  logic rst_adc_c_n = 1'b0;

  // Converter lanes
  logic [31:0] rx_xi_data = '0, rx_xq_data = '0, rx_yi_data = '0, rx_yq_data = '0, rx_ck_data = '0;
  logic rx_xi_valid = 1'b0, rx_xq_valid = 1'b0, rx_yi_valid = 1'b0, rx_yq_valid = 1'b0, rx_ck_valid = 1'b0;

  // Corrected data and timing error
  logic [39:0] out_xi_data, out_xq_data, out_yi_data, out_yq_data;
  logic out_xi_valid, out_xq_valid, out_yi_valid, out_yq_valid;
  logic [7:0] terr_xi = '0, terr_xq = '0, terr_yi = '0, terr_yq = '0;
  logic terr_valid = 1'b0;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  // Test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bagan_jc dut (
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Inputs change a little after the clock edge. Verilator lets a nonblocking
  // assignment from a resumed task reach flip-flops that sample on the same edge.
  localparam real DRIVE = 0.05;

  // Run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int error_prints = 0;
  int print_limit = 40;
  logic [31:0] random_state = 32'h2545F491;
  real period_ns = 0.8889;
  real watchdog_ns = 0.0;
  int near_edge_ps = -1;

  task automatic fail(string message);
    errors++;
    if (error_prints < print_limit) $error("%s", message);
    error_prints++;
  endtask

  task automatic note(string message);
    $display("[%0d ns] %s", longint'($realtime), message);
  endtask

  function automatic int unsigned random_below(int unsigned limit);
    random_state = xorshift(random_state);
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  function automatic real random_real();
    random_state = xorshift(random_state);
    return real'(random_state) / 4294967296.0;
  endfunction

  // Core and configuration clocks
  // clk_cfg toggles on every rising core edge, so its rising edges sit on every other one.
  longint core_cycle = 0;

  initial begin : core_clock
    real edge_time;
    edge_time = period_ns;
    forever begin
      #(edge_time - $realtime);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(edge_time + period_ns / 2.0 - $realtime);
      clk_core = 1'b0;
      edge_time += period_ns;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Converter clocks
  // Each edge sits at its place on the core's grid plus a phase that wanders in
  // bounded steps toward a target, plus a little white jitter. Latency is measured
  // from the grid time of the edge, so that phase moves do not show in it.
  real adc_phase [3] = '{0.21, 0.47, 0.66};
  real adc_target [3] = '{0.21, 0.47, 0.66};
  real adc_slew [3] = '{0.002, 0.002, 0.002};
  real adc_wander [3] = '{0.0, 0.0, 0.0};
  real adc_wander_limit [3] = '{0.08, 0.08, 0.08};
  real adc_wander_step [3] = '{0.001, 0.001, 0.001};
  real adc_jitter [3] = '{0.001, 0.001, 0.001};
  real adc_grid_time [3] = '{0.0, 0.0, 0.0};
  real adc_high [3] = '{0.5, 0.5, 0.5};
  real adc_gap [3] = '{0.3, 0.3, 0.3};

  task automatic converter_clock(int conv);
    longint grid = 1;
    real edge_time, step;
    forever begin
      step = adc_target[conv] - adc_phase[conv];
      if (step > adc_slew[conv]) step = adc_slew[conv];
      if (step < -adc_slew[conv]) step = -adc_slew[conv];
      adc_phase[conv] += step;
      adc_wander[conv] += adc_wander_step[conv] * (real'(random_below(3)) - 1.0);
      if (adc_wander[conv] > adc_wander_limit[conv]) adc_wander[conv] = adc_wander_limit[conv];
      if (adc_wander[conv] < -adc_wander_limit[conv]) adc_wander[conv] = -adc_wander_limit[conv];
      edge_time = real'(grid) * period_ns + adc_phase[conv] + adc_wander[conv]
                  + adc_jitter[conv] * (real'(random_below(3)) - 1.0);
      if (edge_time < $realtime + adc_gap[conv] * period_ns) edge_time = $realtime + adc_gap[conv] * period_ns;
      #(edge_time - $realtime);
      adc_grid_time[conv] = real'(grid) * period_ns;
      case (conv)
        CONV_X: clk_adc_x = 1'b1;
        CONV_Y: clk_adc_y = 1'b1;
        default: clk_adc_c = 1'b1;
      endcase
      #(adc_high[conv] * period_ns);
      case (conv)
        CONV_X: clk_adc_x = 1'b0;
        CONV_Y: clk_adc_y = 1'b0;
        default: clk_adc_c = 1'b0;
      endcase
      grid++;
      while (real'(grid) * period_ns + adc_phase[conv] - adc_wander_limit[conv] < $realtime + adc_gap[conv] * period_ns) grid++;
    end
  endtask

  initial begin
    #0.001;
    fork
      converter_clock(CONV_X);
      converter_clock(CONV_Y);
      converter_clock(CONV_C);
    join_none
  end

  // Move a converter's edges to a new phase at slew ns a cycle, with a new wander bound
  task automatic set_converter_phase(int conv, real phase, real slew = 0.002, real wander = 0.08);
    adc_target[conv] = phase;
    adc_slew[conv] = slew;
    adc_wander_limit[conv] = wander;
    if (adc_wander[conv] > wander) adc_wander[conv] = wander;
    if (adc_wander[conv] < -wander) adc_wander[conv] = -wander;
  endtask

  // Converter streams
  localparam int SOURCE_PATTERN = 0;
  localparam int SOURCE_FILE = 1;
  localparam int SOURCE_TONE = 2;

  int lane_source [5] = '{SOURCE_PATTERN, SOURCE_PATTERN, SOURCE_PATTERN, SOURCE_PATTERN, SOURCE_TONE};
  logic [4:0] pattern_valid = '1;
  int valid_parity [5] = '{-1, -1, -1, -1, -1};
  longint adc_index [3] = '{0, 0, 0};
  real drive_time [3][PATTERN_SPAN];
  longint file_first_index = 64'h7FFF_FFFF_FFFF;

  localparam int STIM_DEPTH = 16384;
  logic [167:0] stim_memory [STIM_DEPTH];
  int stim_words = 0;

  // Tone of the ck lane in SOURCE_TONE: a quarter-rate cosine
  real tone_amplitude = 100.0;
  real tone_turns = 0.1;
  real tone_step_turns = 0.0;
  real tone_jitter_turns = 0.0;
  real tone_jitter_rate = 0.0;
  real tone_jitter_angle = 0.0;
  longint tone_event_index = -1;
  int tone_event_kind = 0;
  real tone_event_turns = 0.0;

  localparam int TONE_EVENT_STEP = 1;
  localparam int TONE_EVENT_DIP = 2;

  function automatic logic [7:0] quantize8(real value);
    int level;
    level = value >= 0.0 ? int'(value + 0.5) : -int'(-value + 0.5);
    if (level > 127) level = 127;
    if (level < -128) level = -128;
    return 8'(level);
  endfunction

  function automatic logic [31:0] tone_word(longint index);
    logic [31:0] word;
    real turns;
    logic [7:0] sample [4];
    if (index == tone_event_index && tone_event_kind == TONE_EVENT_STEP) tone_turns += tone_event_turns;
    tone_turns += tone_step_turns;
    tone_jitter_angle += tone_jitter_rate;
    turns = tone_turns + tone_jitter_turns * $sin(6.283185307179586 * tone_jitter_angle);
    for (int k = 0; k < 4; k++) sample[k] = quantize8(tone_amplitude * $cos(6.283185307179586 * (turns + 0.25 * k)));
    if (index == tone_event_index && tone_event_kind == TONE_EVENT_DIP) begin
      // Cancel I and Q of this word's pair; the next pair keeps its I, so the tone is back at once
      word = {sample[1], sample[2], sample[3], 8'd0};
      return word;
    end
    word = {sample[3], sample[2], sample[1], sample[0]};
    return word;
  endfunction

  // Between noise_from and noise_to a converter's data lanes carry full-range noise
  // instead of the pattern, which the Farrow check predicts word by word.
  longint noise_from [3] = '{-1, -1, -1};
  longint noise_to [3] = '{-1, -1, -1};

  function automatic logic [31:0] data_word(int lane, longint index);
    logic [31:0] value;
    int conv;
    conv = lane_conv(lane);
    if (index < noise_from[conv] || index >= noise_to[conv]) return pattern_word(lane, int'(index));
    value = xorshift(32'(index) * 32'd2654435761 ^ 32'(lane + 1) * 32'd40503);
    return xorshift(xorshift(value));
  endfunction

  function automatic logic [31:0] lane_word(int lane, longint index, output logic valid);
    longint position;
    position = index - file_first_index;
    case (lane_source[lane])
      SOURCE_FILE: begin
        if (position >= 0 && stim_words > 0) begin
          valid = stim_memory[position % stim_words][160 + lane];
          return stim_memory[position % stim_words][32 * lane +: 32];
        end
        valid = 1'b0;
        return '0;
      end
      SOURCE_TONE: begin
        valid = pattern_valid[lane];
        return tone_word(index);
      end
      default: begin
        valid = pattern_valid[lane] && (valid_parity[lane] < 0 || index % 2 == valid_parity[lane]);
        return data_word(lane, index);
      end
    endcase
  endfunction

  always @(posedge clk_adc_x) begin
    logic valid_xi, valid_xq;
    adc_index[CONV_X] = rst_adc_x_n ? adc_index[CONV_X] + 1 : 0;
    drive_time[CONV_X][adc_index[CONV_X] % PATTERN_SPAN] = adc_grid_time[CONV_X];
    rx_xi_data <= #DRIVE lane_word(LANE_XI, adc_index[CONV_X], valid_xi);
    rx_xq_data <= #DRIVE lane_word(LANE_XQ, adc_index[CONV_X], valid_xq);
    rx_xi_valid <= #DRIVE valid_xi;
    rx_xq_valid <= #DRIVE valid_xq;
  end

  always @(posedge clk_adc_y) begin
    logic valid_yi, valid_yq;
    adc_index[CONV_Y] = rst_adc_y_n ? adc_index[CONV_Y] + 1 : 0;
    drive_time[CONV_Y][adc_index[CONV_Y] % PATTERN_SPAN] = adc_grid_time[CONV_Y];
    rx_yi_data <= #DRIVE lane_word(LANE_YI, adc_index[CONV_Y], valid_yi);
    rx_yq_data <= #DRIVE lane_word(LANE_YQ, adc_index[CONV_Y], valid_yq);
    rx_yi_valid <= #DRIVE valid_yi;
    rx_yq_valid <= #DRIVE valid_yq;
  end

  always @(posedge clk_adc_c) begin
    logic valid_ck;
    adc_index[CONV_C] = rst_adc_c_n ? adc_index[CONV_C] + 1 : 0;
    drive_time[CONV_C][adc_index[CONV_C] % PATTERN_SPAN] = adc_grid_time[CONV_C];
    rx_ck_data <= #DRIVE lane_word(LANE_CK, adc_index[CONV_C], valid_ck);
    rx_ck_valid <= #DRIVE valid_ck;
  end

  // Output sampling
  // Values sampled at a rising core edge belong to the cycle that the edge ends.
  logic [39:0] out_data [4];
  logic [3:0] out_valid;
  assign out_data[0] = out_xi_data;
  assign out_data[1] = out_xq_data;
  assign out_data[2] = out_yi_data;
  assign out_data[3] = out_yq_data;
  assign out_valid = {out_yq_valid, out_yi_valid, out_xq_valid, out_xi_valid};

  bit zero_check = 1'b0;
  bit [3:0] pattern_check = '0;
  bit [3:0] continuity_check = '0;
  bit [3:0] stay_valid = '0;
  bit pair_check = 1'b0;
  bit [3:0] latency_armed = '0;
  int latency_pending [4] = '{0, 0, 0, 0};
  real latency_reference [4];
  int last_index [4] = '{-1, -1, -1, -1};
  longint last_index_cycle [4] = '{-1, -1, -1, -1};

  // Model comparison state
  // Model cycle t is core cycle t + model_shift. The expected rows cover the
  // compared segments only, and stream word n sits in L0 in model cycle n + model_start.
  bit model_check = 1'b0;
  longint model_shift = 0;
  bit model_locked = 1'b0;
  int model_cycles = 0;
  int model_start = 0;
  int model_first_valid = 0;
  localparam int EXPECT_DEPTH = 16384;
  logic [167:0] expect_memory [EXPECT_DEPTH];
  logic [167:0] ideal_memory [STIM_DEPTH];
  localparam int SEGMENT_LIMIT = 64;
  localparam int QUIET_LIMIT = 16;
  localparam int RESIDUAL_LIMIT = 3;
  int segment_from [SEGMENT_LIMIT];
  int segment_to [SEGMENT_LIMIT];
  int segment_row [SEGMENT_LIMIT];
  int segment_count = 0;
  int quiet_from [QUIET_LIMIT];
  int quiet_to [QUIET_LIMIT];
  int quiet_count = 0;
  longint model_compared = 0;
  longint model_mismatches = 0;

  // Closed loop and residual error
  bit closed_loop = 1'b0;
  int lane_delay [4] = '{19, 19, 19, 19};
  logic [7:0] terr_pending [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic terr_pending_valid = 1'b0;
  logic [7:0] terr_fixed [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic [31:0] terr_noise = 32'h6A09E667;
  logic terr_fixed_valid = 1'b0;
  int residual_count = 0;
  int residual_from [RESIDUAL_LIMIT];
  int residual_to [RESIDUAL_LIMIT];
  longint residual_sum [RESIDUAL_LIMIT] = '{0, 0, 0};
  longint residual_samples [RESIDUAL_LIMIT] = '{0, 0, 0};

  // Output watch: the first cycle in which a lane leaves or regains the pattern
  int watch_lane = -1;
  int watch_mode = 0;
  longint watch_after = 0;
  longint watch_cycle = -1;
  int decoded_index [4] = '{-1, -1, -1, -1};
  longint decoded_cycle [4] = '{-1, -1, -1, -1};

  bit [3:0] farrow_check = '0;
  int farrow_jitter = 0;
  longint farrow_base_index [4];
  longint farrow_base_cycle [4];
  int farrow_matched [4] = '{0, 0, 0, 0};
  int farrow_high [4] = '{0, 0, 0, 0};
  int farrow_low [4] = '{0, 0, 0, 0};

  function automatic int word_sample(int lane, longint index, int k);
    logic [31:0] word;
    word = data_word(lane, index);
    return int'(signed'(word[8 * k +: 8]));
  endfunction

  // Output of the Farrow stage for converter word index, its neighbours valid, with JF = jitter
  function automatic logic [39:0] farrow_word(int lane, longint index, int jitter);
    int x [6];
    int value;
    logic [39:0] word;
    x[0] = word_sample(lane, index - 1, 3);
    for (int k = 0; k < 4; k++) x[k + 1] = word_sample(lane, index, k);
    x[5] = word_sample(lane, index + 1, 0);
    for (int k = 0; k < 4; k++) begin
      value = 4 * x[k + 1] - ((jitter * (x[k + 2] - x[k]) + 256) >>> 9);
      if (value > 511) value = 511;
      if (value < -512) value = -512;
      word[10 * k +: 10] = 10'(value);
    end
    return word;
  endfunction

  function automatic int expect_row(int cycle);
    for (int i = 0; i < segment_count; i++)
      if (cycle >= segment_from[i] && cycle < segment_to[i]) return segment_row[i] + cycle - segment_from[i];
    return -1;
  endfunction

  function automatic bit quiet_cycle(int cycle);
    for (int i = 0; i < quiet_count; i++) if (cycle >= quiet_from[i] && cycle < quiet_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [9:0] sample10(logic [167:0] row, int lane, int k);
    return row[40 * lane + 10 * k +: 10];
  endfunction

  function automatic logic [7:0] timing_error(int lane, logic [39:0] data, int index);
    int total, output_sample, ideal_here, ideal_after, ideal_before;
    logic [167:0] word_before, word_here, word_after;
    word_before = ideal_memory[(index - 1) % stim_words];
    word_here = ideal_memory[index % stim_words];
    word_after = ideal_memory[(index + 1) % stim_words];
    total = 0;
    for (int k = 0; k < 4; k++) begin
      output_sample = sign_extend10(data[10 * k +: 10]);
      ideal_here = sign_extend10(sample10(word_here, lane, k));
      ideal_after = k == 3 ? sign_extend10(sample10(word_after, lane, 0)) : sign_extend10(sample10(word_here, lane, k + 1));
      ideal_before = k == 0 ? sign_extend10(sample10(word_before, lane, 3)) : sign_extend10(sample10(word_here, lane, k - 1));
      total += (output_sample - ideal_here) * (ideal_after - ideal_before);
    end
    if (total > 127) total = 127;
    if (total < -128) total = -128;
    return 8'(total);
  endfunction

  always @(posedge clk_core) begin
    longint cycle;
    int index, model_cycle, source, row, difference;
    real latency;
    logic [7:0] terr_next [4];
    logic [7:0] terr_drive [4];
    longint word_index;
    logic terr_next_valid;
    cycle = core_cycle;

    // Timing-error port
    // While terr_valid is low the error bytes carry noise, which the LMS must ignore.
    terr_noise = xorshift(terr_noise);
    if (closed_loop) begin
      terr_drive = terr_pending;
      terr_valid <= #DRIVE terr_pending_valid;
      if (!terr_pending_valid) for (int lane = 0; lane < 4; lane++) terr_drive[lane] = terr_noise[8 * lane +: 8];
    end else begin
      terr_drive = terr_fixed;
      terr_valid <= #DRIVE terr_fixed_valid;
      if (!terr_fixed_valid) for (int lane = 0; lane < 4; lane++) terr_drive[lane] = terr_noise[8 * lane +: 8];
    end
    terr_xi <= #DRIVE terr_drive[0];
    terr_xq <= #DRIVE terr_drive[1];
    terr_yi <= #DRIVE terr_drive[2];
    terr_yq <= #DRIVE terr_drive[3];

    for (int lane = 0; lane < 4; lane++) begin
      if (zero_check && !out_valid[lane] && out_data[lane] != '0)
        fail($sformatf("cycle %0d: out_%s_data is %h while not valid", cycle, lane_name(lane), out_data[lane]));

      // An align shows at the output as a gap for its hold and settling: after it,
      // the latency is measured afresh
      if (latency_pending[lane] == 1 && out_valid[lane]) latency_pending[lane] = 2;
      if (latency_pending[lane] == 2 && !out_valid[lane]) begin
        latency_pending[lane] = 0;
        latency_armed[lane] = 1'b0;
      end

      if (stay_valid[lane] && !out_valid[lane])
        fail($sformatf("cycle %0d: out_%s_valid fell while the lane should stay aligned", cycle, lane_name(lane)));

      if (out_valid[lane]) begin
        index = pattern_index(lane, out_data[lane]);
        if (index >= 0) begin
          decoded_index[lane] = index;
          decoded_cycle[lane] = cycle;
        end
        if (watch_lane == lane && watch_cycle < 0 && cycle > watch_after
            && ((watch_mode == 1 && index < 0) || (watch_mode == 2 && index >= 0)))
          watch_cycle = cycle;
      end

      if (pattern_check[lane] && out_valid[lane]) begin
        if (index < 0) begin
          fail($sformatf("cycle %0d: out_%s_data %h is not four times a pattern word of the lane",
                         cycle, lane_name(lane), out_data[lane]));
        end else begin
          if (continuity_check[lane] && last_index_cycle[lane] == cycle - 1 && index != (last_index[lane] + 1) % PATTERN_SPAN)
            fail($sformatf("cycle %0d: out_%s word %0d follows word %0d", cycle, lane_name(lane), index, last_index[lane]));
          latency = $realtime - drive_time[lane_conv(lane)][index];
          if (!latency_armed[lane]) begin
            latency_reference[lane] = latency;
            latency_armed[lane] = 1'b1;
          end else if (latency > latency_reference[lane] + 0.45 * period_ns || latency < latency_reference[lane] - 0.45 * period_ns) begin
            fail($sformatf("cycle %0d: latency of %s moved from %.3f ns to %.3f ns without an align",
                           cycle, lane_name(lane), latency_reference[lane], latency));
            latency_reference[lane] = latency;
          end
          last_index[lane] = index;
          last_index_cycle[lane] = cycle;
        end
      end
    end

    // Farrow check: with a tap of 1.0 and a constant estimate every output word is known
    for (int lane = 0; lane < 4; lane++) begin
      if (farrow_check[lane] && out_valid[lane]) begin
        word_index = farrow_base_index[lane] + cycle - farrow_base_cycle[lane];
        if (out_data[lane] == farrow_word(lane, word_index, farrow_jitter)) begin
          farrow_matched[lane]++;
          for (int k = 0; k < 4; k++) begin
            if (out_data[lane][10 * k +: 10] == 10'h1FF) farrow_high[lane]++;
            if (out_data[lane][10 * k +: 10] == 10'h200) farrow_low[lane]++;
          end
        end else if (farrow_matched[lane] > 0) begin
          fail($sformatf("cycle %0d: out_%s_data %h, expected %h for word %0d corrected by %0d", cycle, lane_name(lane),
                         out_data[lane], farrow_word(lane, word_index, farrow_jitter), word_index, farrow_jitter));
        end
      end
    end

    if (pair_check) begin
      if (out_valid[0] != out_valid[1] || out_valid[2] != out_valid[3])
        fail($sformatf("cycle %0d: the lanes of a pair differ in valid (%b)", cycle, out_valid));
      if (out_valid[0] && out_valid[1] && pattern_index(0, out_data[0]) != pattern_index(1, out_data[1]))
        fail($sformatf("cycle %0d: xi carries word %0d and xq word %0d", cycle,
                       pattern_index(0, out_data[0]), pattern_index(1, out_data[1])));
      if (out_valid[2] && out_valid[3] && pattern_index(2, out_data[2]) != pattern_index(3, out_data[3]))
        fail($sformatf("cycle %0d: yi carries word %0d and yq word %0d", cycle,
                       pattern_index(2, out_data[2]), pattern_index(3, out_data[3])));
    end

    // Comparison against the reference model
    if (model_check && !model_locked && out_valid != '0) begin
      model_shift = cycle - model_first_valid;
      model_locked = 1'b1;
      note($sformatf("first valid output in cycle %0d, model cycle %0d", cycle, model_first_valid));
    end
    terr_next_valid = 1'b0;
    for (int lane = 0; lane < 4; lane++) terr_next[lane] = 8'd0;
    if (model_check && model_locked) begin
      model_cycle = int'(cycle - model_shift);
      row = model_cycle < model_cycles ? expect_row(model_cycle) : -1;
      if (row >= 0) begin
        model_compared++;
        for (int lane = 0; lane < 4; lane++) begin
          if (out_valid[lane] != expect_memory[row][160 + lane] || out_data[lane] != expect_memory[row][40 * lane +: 40]) begin
            model_mismatches++;
            fail($sformatf("model cycle %0d: out_%s valid %b data %h, model has valid %b data %h", model_cycle,
                           lane_name(lane), out_valid[lane], out_data[lane], expect_memory[row][160 + lane],
                           expect_memory[row][40 * lane +: 40]));
          end
        end
      end
      for (int window = 0; window < residual_count; window++) begin
        if (model_cycle >= residual_from[window] && model_cycle < residual_to[window]) begin
          for (int lane = 0; lane < 4; lane++) begin
            source = model_cycle - 6 - lane_delay[lane] - model_start;
            if (out_valid[lane] && source >= 0) begin
              for (int k = 0; k < 4; k++) begin
                difference = sign_extend10(out_data[lane][10 * k +: 10])
                             - sign_extend10(sample10(ideal_memory[source % stim_words], lane, k));
                residual_sum[window] += longint'(difference * difference);
                residual_samples[window]++;
              end
            end
          end
        end
      end
      if (closed_loop && !quiet_cycle(model_cycle + 2)) begin
        for (int lane = 0; lane < 4; lane++) begin
          source = model_cycle - 6 - lane_delay[lane] - model_start;
          if (out_valid[lane] && source >= 1) begin
            terr_next[lane] = timing_error(lane, out_data[lane], source);
            terr_next_valid = 1'b1;
          end
        end
      end
    end
    terr_pending <= terr_next;
    terr_pending_valid <= terr_next_valid;
  end

  // AXI4-Lite master
  // Every access checks the handshake and response timing of the interface.
  localparam int AXI_TIMEOUT = 64;
  bit axi_timing_check = 1'b1;
  int bready_delay = 0;
  longint last_write_take = -1;
  longint last_read_take = -1;
  longint write_response_cycles = 0;

  function automatic bit core_address(logic [11:0] address);
    return address >= 12'h100;
  endfunction

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit completed);
    int waited;
    bit response_seen;
    longint take_edge, response_edge;
    completed = 1'b0;
    response = 2'b11;
    @(posedge clk_cfg);
    s_axi_awaddr <= #DRIVE address;
    s_axi_wdata <= #DRIVE data;
    s_axi_wstrb <= #DRIVE strobe;
    s_axi_awvalid <= #DRIVE 1'b1;
    s_axi_wvalid <= #DRIVE 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        s_axi_awvalid <= #DRIVE 1'b0;
        s_axi_wvalid <= #DRIVE 1'b0;
        return;
      end
      if (s_axi_awready != s_axi_wready)
        fail($sformatf("write to %h: AWREADY %b and WREADY %b differ", address, s_axi_awready, s_axi_wready));
      if (s_axi_awready && s_axi_wready) break;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write to %h: not taken after %0d configuration cycles", address, AXI_TIMEOUT));
        s_axi_awvalid <= #DRIVE 1'b0;
        s_axi_wvalid <= #DRIVE 1'b0;
        return;
      end
    end
    take_edge = core_cycle;
    last_write_take = take_edge;
    s_axi_awvalid <= #DRIVE 1'b0;
    s_axi_wvalid <= #DRIVE 1'b0;
    s_axi_bready <= #DRIVE (bready_delay == 0);
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        s_axi_bready <= #DRIVE 1'b0;
        return;
      end
      waited++;
      if (s_axi_awready || s_axi_wready)
        fail($sformatf("write to %h: AWREADY or WREADY high while the response waits", address));
      if (s_axi_bvalid && s_axi_bready) break;
      if (response_seen && !s_axi_bvalid) fail($sformatf("write to %h: BVALID fell before BREADY", address));
      if (s_axi_bvalid && waited >= bready_delay) s_axi_bready <= #DRIVE 1'b1;
      if (response_seen && s_axi_bresp != response) fail($sformatf("write to %h: BRESP changed while waiting", address));
      if (s_axi_bvalid) response = s_axi_bresp;
      response_seen = s_axi_bvalid;
      if (waited >= AXI_TIMEOUT + bready_delay) begin
        fail($sformatf("write to %h: no BVALID after %0d configuration cycles", address, waited));
        s_axi_bready <= #DRIVE 1'b0;
        return;
      end
    end
    response_edge = core_cycle;
    write_response_cycles = (response_edge - take_edge) / 2;
    if (axi_timing_check && bready_delay == 0 && write_response_cycles != (core_address(address) ? 2 : 1))
      fail($sformatf("write to %h: response %0d configuration cycles after the take, not %0d",
                     address, write_response_cycles, core_address(address) ? 2 : 1));
    response = s_axi_bresp;
    s_axi_bready <= #DRIVE 1'b0;
    completed = 1'b1;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit completed);
    int waited;
    longint take_edge;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    @(posedge clk_cfg);
    s_axi_araddr <= #DRIVE address;
    s_axi_arvalid <= #DRIVE 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        s_axi_arvalid <= #DRIVE 1'b0;
        return;
      end
      if (s_axi_arready) break;
      waited++;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %h: not taken after %0d configuration cycles", address, AXI_TIMEOUT));
        s_axi_arvalid <= #DRIVE 1'b0;
        return;
      end
    end
    take_edge = core_cycle;
    last_read_take = take_edge;
    s_axi_arvalid <= #DRIVE 1'b0;
    s_axi_rready <= #DRIVE 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        s_axi_rready <= #DRIVE 1'b0;
        return;
      end
      waited++;
      if (s_axi_rvalid) break;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %h: no RVALID after %0d configuration cycles", address, waited));
        s_axi_rready <= #DRIVE 1'b0;
        return;
      end
    end
    if (axi_timing_check && waited != 1)
      fail($sformatf("read of %h: data %0d configuration cycles after the take, not 1", address, waited));
    data = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready <= #DRIVE 1'b0;
    completed = 1'b1;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit completed;
    axi_write_raw(address, data, 4'hF, response, completed);
    if (completed && response != expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit completed;
    axi_read_raw(address, data, response, completed);
    if (completed && response != expected)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
    if (completed && response == RESP_SLVERR && data != '0)
      fail($sformatf("read of %h answered SLVERR with data %h, not 0", address, data));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_expect(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  function automatic logic [11:0] tap_address(int lane, int tap);
    return ADDR_TAP + 12'(32 * lane + 4 * tap);
  endfunction

  // Resets
  // Each reset is asserted and released between edges of its own clock, held for a
  // number of its own rising edges.
  task automatic hold_core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic hold_cfg_reset(int cycles);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_converter_fall(int conv);
    case (conv)
      CONV_X: @(negedge clk_adc_x);
      CONV_Y: @(negedge clk_adc_y);
      default: @(negedge clk_adc_c);
    endcase
  endtask

  task automatic drive_converter_reset(int conv, logic level);
    case (conv)
      CONV_X: rst_adc_x_n = level;
      CONV_Y: rst_adc_y_n = level;
      default: rst_adc_c_n = level;
    endcase
  endtask

  task automatic hold_converter_reset(int conv, int cycles);
    wait_converter_fall(conv);
    drive_converter_reset(conv, 1'b0);
    repeat (cycles) wait_converter_fall(conv);
    drive_converter_reset(conv, 1'b1);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Bring-up
  // All resets are held together for their minimum length, then released, and the
  // converters come out on their own falling edges so that their word counts agree.
  task automatic start_all(int converter_cycles = 16);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_adc_x_n = 1'b0;
    rst_adc_y_n = 1'b0;
    rst_adc_c_n = 1'b0;
    fork
      repeat (16) @(negedge clk_core);
      repeat (16) @(negedge clk_cfg);
      repeat (converter_cycles) @(negedge clk_adc_x);
      repeat (converter_cycles) @(negedge clk_adc_y);
      repeat (converter_cycles) @(negedge clk_adc_c);
    join
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    fork
      begin
        @(negedge clk_adc_x);
        rst_adc_x_n = 1'b1;
      end
      begin
        @(negedge clk_adc_y);
        rst_adc_y_n = 1'b1;
      end
      begin
        @(negedge clk_adc_c);
        rst_adc_c_n = 1'b1;
      end
    join
    core_cycles(12);
    zero_check = 1'b1;
    $asserton;
  endtask

  // Alignment
  int offset [5] = '{12, 12, 12, 12, 12};
  int capture [5];
  int lane_delta [4];

  // The bench's offsets follow the registers, also where a write is refused
  task automatic write_offsets();
    logic [31:0] data;
    write_expect(ADDR_OFFSET, {3'b0, 5'(offset[3]), 3'b0, 5'(offset[2]), 3'b0, 5'(offset[1]), 3'b0, 5'(offset[0])});
    write_expect(ADDR_OFFSET_CK, {27'b0, 5'(offset[4])});
    read_expect(ADDR_OFFSET, data);
    for (int lane = 0; lane < 4; lane++) offset[lane] = int'(data[8 * lane +: 5]);
    read_expect(ADDR_OFFSET_CK, data);
    offset[4] = int'(data[4:0]);
  endtask

  task automatic read_captures();
    logic [31:0] data;
    read_expect(ADDR_CAPTURE, data);
    for (int lane = 0; lane < 4; lane++) capture[lane] = int'(data[8 * lane +: 5]);
    read_expect(ADDR_CAPTURE_CK, data);
    capture[4] = int'(data[4:0]);
    if (capture[0] != capture[1] || capture[2] != capture[3])
      fail($sformatf("CAPTURE %h: the lanes of a pair captured different pointers", data));
    for (int lane = 0; lane < 4; lane++)
      lane_delta[lane] = wrap32((capture[lane] - offset[lane]) - (capture[4] - offset[4]));
  endtask

  function automatic logic [4:0] lanes_of(logic [2:0] select);
    return {select[2], select[1], select[1], select[0], select[0]};
  endfunction

  // Align the selected converters and wait until their lanes report ALIGNED
  task automatic align(logic [2:0] select, bit expect_success = 1'b1);
    logic [31:0] state;
    logic [4:0] lanes;
    lanes = lanes_of(select);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        stay_valid[lane] = 1'b0;
        continuity_check[lane] = 1'b0;
        latency_pending[lane] = 1;
        if (!out_valid[lane]) latency_armed[lane] = 1'b0;
      end
    end
    write_expect(ADDR_ALIGN, {29'b0, select});
    core_cycles(48);
    for (int poll = 0; poll < 8; poll++) begin
      read_expect(ADDR_STATE, state);
      if ((state[4:0] & lanes) == lanes) break;
      core_cycles(8);
    end
    if (expect_success && (state[4:0] & lanes) != lanes)
      fail($sformatf("align %b: STATE reads %h, lanes %b not aligned", select, state, lanes));
  endtask

  task automatic set_lane_checks(bit pattern_on, bit stay_on);
    for (int lane = 0; lane < 4; lane++) begin
      pattern_check[lane] = pattern_on;
      continuity_check[lane] = pattern_on;
      stay_valid[lane] = stay_on;
    end
    pair_check = pattern_on;
  endtask

  task automatic clear_status();
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
  endtask

  // Wait for the outputs of every data lane to be valid
  task automatic wait_outputs_valid(logic [3:0] lanes, int limit = 200);
    int waited;
    waited = 0;
    while ((out_valid & lanes) != lanes && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if ((out_valid & lanes) != lanes)
      fail($sformatf("outputs %b not valid %0d cycles after align (valid %b)", lanes, limit, out_valid));
    @(posedge clk_core);
  endtask

  `include "bagan_jc_tb_tests.svh"

  // Test selection
  initial begin
    real requested;

    // The design's own assertions are off until start_all has held and released every
    // reset. Its state before the first reset is undefined, and from a random start a
    // Gray launch register can change several bits in the first edges.
    $assertoff;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("print_limit=%d", print_limit)) ;
    random_state = xorshift(32'h9E3779B9 ^ 32'(seed));
    for (int conv = 0; conv < 3; conv++) begin
      adc_phase[conv] = random_real() * period_ns;
      adc_target[conv] = adc_phase[conv];
      for (int k = 0; k < PATTERN_SPAN; k++) drive_time[conv][k] = 0.0;
    end

    // +near_edge_ps=N starts every converter's edges within N ps of core edges and keeps
    // their wander to 1 ps, which gives a synchronizer model with random resolution work
    if ($value$plusargs("near_edge_ps=%d", near_edge_ps)) begin
      for (int conv = 0; conv < 3; conv++) begin
        adc_phase[conv] = near_core_edge(conv, 0.001 * (real'(random_below(2 * near_edge_ps + 1)) - real'(near_edge_ps)));
        adc_target[conv] = adc_phase[conv];
        adc_wander_limit[conv] = 0.001;
      end
    end
    for (int i = 0; i < QUIET_LIMIT; i++) begin
      quiet_from[i] = 0;
      quiet_to[i] = 0;
    end
    for (int i = 0; i < SEGMENT_LIMIT; i++) begin
      segment_from[i] = 0;
      segment_to[i] = 0;
      segment_row[i] = 0;
    end
    for (int i = 0; i < RESIDUAL_LIMIT; i++) begin
      residual_from[i] = 0;
      residual_to[i] = 0;
    end
    note($sformatf("test %s, seed %0d, core period %.4f ns", test_name, seed, period_ns));
    watchdog_ns = 1000.0 * period_ns * real'(watchdog_cycles(test_name));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles(test_name)));
        finish_run();
      end
    join_none
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d errors", core_cycle, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

endmodule
