// Runs of the bagan_jc testbench, included in the bench module

function automatic int watchdog_cycles(string name);
  case (name)
    "lms": return 200000;
    "align": return 200000;
    default: return 60000;
  endcase
endfunction

task automatic run_test(string name);
  case (name)
    "workload": model_run("workload", "jitter");
    "lms": model_run("lms", "jitter");
    "delay": test_delay();
    "tone": model_run("tone", "tone");
    "align": test_align();
    "reset_core": test_reset_core();
    "reset_cfg": test_reset_cfg();
    "reset_adc": test_reset_adc();
    "reset_all": test_reset_all();
    "status": test_status();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask

// Traffic with the index pattern
task automatic bring_up_pattern();
  start_all();
  read_check(ADDR_ID, '1, ID_VALUE, "ID after reset");
  write_expect(ADDR_SETTLE, 32'd16);
  align(3'b111);
  wait_outputs_valid(4'hF);
  set_lane_checks(1'b1, 1'b1);
  zero_check = 1'b1;
endtask

task automatic wait_tone_present();
  logic [31:0] state;
  for (int poll = 0; poll < 40; poll++) begin
    read_expect(ADDR_STATE, state);
    if (state[STATE_TONE_PRESENT] && !state[STATE_SETTLING]) return;
    core_cycles(16);
  end
  fail($sformatf("tone not present and settled: STATE %h", state));
endtask

// Register values after rst_cfg_n
task automatic check_reset_values(string what);
  read_check(ADDR_ID, '1, ID_VALUE, what);
  read_check(ADDR_CONTROL, '1, 32'h0, what);
  read_check(ADDR_DELAY, '1, 32'h13131313, what);
  read_check(ADDR_OFFSET, '1, 32'h0C0C0C0C, what);
  read_check(ADDR_OFFSET_CK, '1, 32'd12, what);
  read_check(ADDR_TONE_INC, '1, 32'h0, what);
  read_check(ADDR_LOOP, '1, 32'h000004CA, what);
  read_check(ADDR_SCALE, '1, 32'd64, what);
  read_check(ADDR_TONE_THR, '1, 32'h02000100, what);
  read_check(ADDR_SETTLE, '1, 32'd1024, what);
  read_check(ADDR_INJECT, '1, 32'h0, what);
endtask

// Number of taps, found from the first tap address that answers SLVERR
int tmf_taps = 4;

task automatic find_taps();
  logic [31:0] data;
  logic [1:0] response;
  bit completed;
  tmf_taps = 0;
  for (int tap = 0; tap < 8; tap++) begin
    axi_read_raw(tap_address(0, tap), data, response, completed);
    if (response == RESP_OKAY && tmf_taps == tap) tmf_taps = tap + 1;
    else if (response != RESP_SLVERR) fail($sformatf("TAP[0][%0d] answered %b", tap, response));
  end
  if (tmf_taps < 2 || tmf_taps > 6) fail($sformatf("%0d taps per lane, outside 2 to 6", tmf_taps));
endtask

// Where a word of one lane sits in L0, from the last decoded output of a data lane:
// word n is in L0 in cycle n + l0_base (the output holds it 6 + DELAY cycles later).
function automatic longint l0_base(int lane);
  return decoded_cycle[lane] - 6 - lane_delay[lane] - longint'(decoded_index[lane]);
endfunction

// Full converter index of a 12-bit pattern index near the converter's current index
function automatic longint full_index(int conv, longint index);
  longint difference;
  difference = (index - adc_index[conv]) % PATTERN_SPAN;
  if (difference < 0) difference += PATTERN_SPAN;
  if (difference >= PATTERN_SPAN / 2) difference -= PATTERN_SPAN;
  return adc_index[conv] + difference;
endfunction

// Model comparison runs
// The bench streams the case's converter words, aligns so that every lane's stream
// word n reaches L0 in the same cycle, and compares every output cycle with the model.
int param [1024];

task automatic load_case(string case_name, string stream_name);
  int position, count;
  for (int i = 0; i < 1024; i++) param[i] = 0;
  $readmemh($sformatf("tests/cases/bench/%s_param.hex", case_name), param);
  $readmemh($sformatf("tests/cases/bench/%s_stim.hex", stream_name), stim_memory);
  $readmemh($sformatf("tests/cases/bench/%s_ideal.hex", stream_name), ideal_memory);
  $readmemh($sformatf("tests/cases/bench/%s_expect.hex", case_name), expect_memory);
  if (param[0] != 32'h4A435631) fail($sformatf("%s_param.hex has no valid header", case_name));
  stim_words = param[1];
  model_start = param[2];
  model_cycles = param[3];
  model_first_valid = param[4];
  position = 48;
  segment_count = param[position++];
  if (segment_count > SEGMENT_LIMIT || param[position + 2 * segment_count] > QUIET_LIMIT)
    fail($sformatf("%s_param.hex has %0d segments and %0d quiet windows, more than the bench holds", case_name,
                   segment_count, param[position + 2 * segment_count]));
  count = 0;
  for (int i = 0; i < segment_count; i++) begin
    segment_from[i] = param[position++];
    segment_to[i] = segment_from[i] + param[position];
    segment_row[i] = count;
    count += param[position++];
  end
  quiet_count = param[position++];
  for (int i = 0; i < quiet_count; i++) begin
    quiet_from[i] = param[position++];
    quiet_to[i] = param[position++];
  end
  residual_count = param[position++];
  if (residual_count > RESIDUAL_LIMIT) fail($sformatf("%s_param.hex has %0d residual windows", case_name, residual_count));
  for (int i = 0; i < residual_count; i++) begin
    residual_from[i] = param[position];
    residual_to[i] = param[position + 1];
    position += 5;
  end
  script_position = position;

  // Rows before the first valid output cannot be placed in core cycles, so they are not compared
  expect_rows = 0;
  for (int i = 0; i < segment_count; i++)
    if (segment_to[i] > model_first_valid)
      expect_rows += segment_to[i] - (segment_from[i] > model_first_valid ? segment_from[i] : model_first_valid);
  note($sformatf("case %s: %0d model cycles, %0d compared, %0d stream words", case_name, model_cycles, count, stim_words));
endtask

int script_position = 0;
int expect_rows = 0;

// Registers and taps of the case, written while the stream is still invalid
task automatic program_case();
  write_expect(ADDR_DELAY, param[6]);
  write_expect(ADDR_TONE_INC, param[9]);
  write_expect(ADDR_LOOP, param[10]);
  write_expect(ADDR_SCALE, param[11]);
  write_expect(ADDR_TONE_THR, param[12]);
  write_expect(ADDR_SETTLE, param[13]);
  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = (param[6] >> (8 * lane)) & 8'h7F;
  offset[4] = param[8];
  find_taps();
  if (tmf_taps != param[15]) fail($sformatf("the design has %0d taps and the vectors %0d", tmf_taps, param[15]));
  for (int lane = 0; lane < 4; lane++)
    for (int tap = 0; tap < param[15]; tap++) write_expect(tap_address(lane, tap), param[16 + 8 * lane + tap]);
  write_expect(ADDR_CONTROL, param[5]);
endtask

// Steer the offsets until CAPTURE says that every data lane meets ck in L0 word for word
task automatic align_lanes_together();
  bit together;
  for (int attempt = 0; attempt < 6; attempt++) begin
    write_offsets();
    align(3'b111);
    read_captures();
    together = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_delta[lane] != 0) begin
        together = 1'b0;
        offset[lane] += lane_delta[lane];
      end
    end
    note($sformatf("align %0d: captures %0d %0d %0d %0d ck %0d, offsets %0d %0d %0d %0d ck %0d", attempt, capture[0],
                   capture[1], capture[2], capture[3], capture[4], offset[0], offset[1], offset[2], offset[3], offset[4]));
    if (together) return;
  end
  fail("the lanes could not be aligned word for word with ck");
endtask

task automatic run_script();
  int count, position, cycle, kind, value, mask, address;
  int estimate_count;
  longint estimate_sum;
  logic [31:0] data;
  estimate_count = 0;
  estimate_sum = 0;
  position = script_position;
  count = param[position++];
  for (int op = 0; op < count; op++) begin
    cycle = param[position];
    kind = param[position + 1];
    address = param[position + 2];
    value = param[position + 3];
    mask = param[position + 4];
    position += 5;
    while (!model_locked || core_cycle - model_shift < cycle) @(posedge clk_cfg);
    case (kind)
      1: begin
        write_expect(12'(address), value);
        if (address == ADDR_DELAY) for (int lane = 0; lane < 4; lane++) lane_delay[lane] = (value >> (8 * lane)) & 8'h7F;
      end
      2: read_check(12'(address), mask, value, $sformatf("model cycle %0d", cycle));
      3: begin
        read_expect(12'(address), data);
        estimate_sum += longint'(signed'(data[11:0]));
        estimate_count++;
      end
      4: begin
        if (estimate_count == 0 || 4 * estimate_sum > 4 * value * estimate_count || -4 * estimate_sum > 4 * value * estimate_count)
          fail($sformatf("mean estimate %0d/%0d before model cycle %0d, limit %0d LSB", estimate_sum, estimate_count, cycle, value));
        else note($sformatf("mean estimate %0d/%0d LSB before model cycle %0d", estimate_sum, estimate_count, cycle));
        estimate_sum = 0;
        estimate_count = 0;
      end
      default: fail($sformatf("unknown script entry %0d", kind));
    endcase
  end
endtask

task automatic model_run(string case_name, string stream_name);
  longint window_valid, window_cycles, last;
  int position;
  real power_before, power_after;
  load_case(case_name, stream_name);
  for (int lane = 0; lane < 5; lane++) lane_source[lane] = SOURCE_FILE;
  start_all();
  read_check(ADDR_ID, '1, ID_VALUE, "ID after reset");
  program_case();
  align_lanes_together();

  // Stream word 0 goes out well ahead of every converter
  last = adc_index[0];
  if (adc_index[1] > last) last = adc_index[1];
  if (adc_index[2] > last) last = adc_index[2];
  file_first_index = last + 64;
  closed_loop = param[14] != 0;
  model_check = 1'b1;
  fork
    run_script();
  join_none
  window_valid = 0;
  window_cycles = 0;
  while (!model_locked || core_cycle - model_shift < model_cycles) begin
    @(posedge clk_core);
    if (model_locked && core_cycle - model_shift > model_first_valid + 100) begin
      window_cycles++;
      for (int lane = 0; lane < 4; lane++) window_valid += out_valid[lane];
    end
  end
  note($sformatf("%0d cycles compared with the model, %0d mismatches", model_compared, model_mismatches));
  if (model_compared != expect_rows)
    fail($sformatf("%0d cycles compared with the model, the vectors hold %0d", model_compared, expect_rows));

  // Residual error against the unjittered data
  position = 48 + 1 + 2 * segment_count + 1 + 2 * quiet_count + 1;
  for (int window = 0; window < residual_count; window++) begin
    if (residual_sum[window] != (longint'(param[position + 5 * window + 3]) << 32 | longint'(unsigned'(param[position + 5 * window + 2])))
        || residual_samples[window] != param[position + 5 * window + 4])
      fail($sformatf("residual window %0d: %0d over %0d samples, model %0d over %0d", window, residual_sum[window],
                     residual_samples[window], param[position + 5 * window + 2], param[position + 5 * window + 4]));
  end
  if (residual_count >= 2 && residual_samples[0] > 0 && residual_samples[1] > 0) begin
    power_before = real'(residual_sum[0]) / real'(residual_samples[0]);
    power_after = real'(residual_sum[1]) / real'(residual_samples[1]);
    note($sformatf("residual error power %.3f before the LMS, %.3f converged", power_before, power_after));
    $display("FIGURE jitter_removed_db %.2f", 10.0 * $log10(power_before / power_after));
  end
  if (residual_count >= 3 && residual_samples[2] > 0)
    note($sformatf("residual error power %.3f after bypass is cleared", real'(residual_sum[2]) / real'(residual_samples[2])));

  if (case_name == "workload") begin
    note($sformatf("%0d valid words in %0d steady cycles", window_valid, window_cycles));
    $display("FIGURE samples_per_cycle %.3f", 4.0 * real'(window_valid) / real'(window_cycles));
    if (window_valid != 4 * window_cycles) fail("the outputs were not valid in every steady cycle");
  end
  model_check = 1'b0;
endtask

// Delay range: refused settings first, then the sweep against the model
task automatic test_delay();
  logic [31:0] data;
  lane_source[LANE_CK] = SOURCE_TONE;
  start_all();
  write_expect(ADDR_DELAY, 32'h04057F20);
  write_expect(ADDR_DELAY, 32'h04040403, RESP_SLVERR);
  write_expect(ADDR_DELAY, 32'h00141414, RESP_SLVERR);
  write_expect(ADDR_DELAY, 32'h14140214, RESP_SLVERR);
  read_check(ADDR_DELAY, '1, 32'h04057F20, "DELAY after refused writes");
  write_expect(ADDR_OFFSET, 32'h14140404);
  write_expect(ADDR_OFFSET_CK, 32'd20);
  read_check(ADDR_OFFSET, '1, 32'h14140404, "OFFSET at its limits");
  read_check(ADDR_OFFSET_CK, '1, 32'd20, "OFFSET_CK at its limit");
  write_expect(ADDR_OFFSET_CK, 32'd4);
  read_check(ADDR_OFFSET_CK, '1, 32'd4, "OFFSET_CK at its limit");
  check_offset_refusals(32'h0B0A0908, 32'd4);
  write_expect(ADDR_OFFSET, 32'h0C0C0C0C);
  write_expect(ADDR_OFFSET_CK, 32'd12);
  offset = '{12, 12, 12, 12, 12};
  model_run("delay", "jitter");
endtask

// Every value outside 4 to 20 in any one field is refused and leaves both registers alone
task automatic check_offset_refusals(logic [31:0] kept, logic [31:0] kept_ck);
  logic [31:0] data;
  write_expect(ADDR_OFFSET, kept);
  write_expect(ADDR_OFFSET_CK, kept_ck);
  for (int value = 0; value < 32; value++) begin
    if (value >= 4 && value <= 20) continue;
    for (int lane = 0; lane < 5; lane++) begin
      if (lane < 4) begin
        data = kept;
        data[8 * lane +: 5] = 5'(value);
        write_expect(ADDR_OFFSET, data, RESP_SLVERR);
      end else begin
        write_expect(ADDR_OFFSET_CK, 32'(value), RESP_SLVERR);
      end
      read_check(ADDR_OFFSET, '1, kept, $sformatf("OFFSET after %s was written %0d", lane_name(lane), value));
      read_check(ADDR_OFFSET_CK, '1, kept_ck, $sformatf("OFFSET_CK after %s was written %0d", lane_name(lane), value));
    end
  end
endtask

// Aligns at random phases, many of them with converter edges next to core edges
int fill_seen [5][3];

task automatic test_align();
  logic [2:0] select;
  logic [4:0] lanes;
  logic [31:0] status;
  int aligns, observed;
  lane_source[LANE_CK] = SOURCE_TONE;
  bring_up_pattern();
  aligns = 0;
  for (int round = 0; round < 1000; round++) begin
    if (round % 6 == 0) begin
      for (int conv = 0; conv < 3; conv++) begin
        if (random_below(3) != 0) set_converter_phase(conv, near_core_edge(conv, (real'(random_below(7)) - 3.0) * 0.001), 0.05, 0.001);
        else set_converter_phase(conv, adc_phase[conv] + (random_real() - 0.5) * period_ns, 0.05, 0.03);
      end
      // Words driven during the move come out about 50 cycles later
      core_cycles(80);
      for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
    end
    if (round % 20 == 10) begin
      for (int lane = 0; lane < 5; lane++) offset[lane] = 4 + random_below(17);
      offset[1] = offset[0];
      offset[3] = offset[2];
      write_offsets();
    end
    select = 3'(1 + random_below(7));
    lanes = lanes_of(select);
    for (int lane = 0; lane < 4; lane++) begin
      stay_valid[lane] = !lanes[lane];
      continuity_check[lane] = !lanes[lane];
    end
    align(select);
    aligns++;
    wait_outputs_valid(4'hF);
    core_cycles(4);
    for (int lane = 0; lane < 4; lane++) begin
      stay_valid[lane] = 1'b1;
      continuity_check[lane] = 1'b1;
    end
    read_captures();
    check_fill(lanes);
    if (select[0] && select[1]) begin
      observed = (decoded_index[LANE_XI] - decoded_index[LANE_YI]) % PATTERN_SPAN;
      if (observed >= PATTERN_SPAN / 2) observed -= PATTERN_SPAN;
      if (observed <= -PATTERN_SPAN / 2) observed += PATTERN_SPAN;
      if (decoded_cycle[LANE_XI] != decoded_cycle[LANE_YI])
        fail("xi and yi were not decoded in the same cycle");
      // Offsets 4 and 20 put the pairs up to 17 words apart, so the words are compared modulo 32
      else if (wrap32(observed) != wrap32((capture[0] - offset[0]) - (capture[2] - offset[2])))
        fail($sformatf("align %0d: X leads Y by %0d words, CAPTURE %0d/%0d with offsets %0d/%0d says %0d", aligns, observed,
                       capture[0], capture[2], offset[0], offset[2], wrap32((capture[0] - offset[0]) - (capture[2] - offset[2]))));
    end
    read_expect(ADDR_STATUS, status);
    if (status[19:0] != '0)
      fail($sformatf("align %0d (select %b): STATUS %h shows a window, parity or sequence fault", aligns, select, status));
  end

  // A converter reset and an align of that converter alone leave the others running
  for (int round = 0; round < 12; round++) begin
    set_converter_phase(CONV_Y, near_core_edge(CONV_Y, (real'(random_below(5)) - 2.0) * 0.001), 0.05, 0.001);
    core_cycles(80);
    for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
    select = round % 2 == 0 ? 3'b001 : 3'b101;
    lanes = lanes_of(select);
    for (int lane = 0; lane < 4; lane++) begin
      stay_valid[lane] = !lanes[lane];
      continuity_check[lane] = !lanes[lane];
    end
    clear_status();
    hold_converter_reset(CONV_X, 16);
    if (select[2]) hold_converter_reset(CONV_C, 16);
    core_cycles(40);
    align(select);
    aligns++;
    wait_outputs_valid(4'hF);
    core_cycles(4);
    set_lane_checks(1'b1, 1'b1);
    read_expect(ADDR_STATUS, status);
    if (status[19:0] != '0 || status[21])
      fail($sformatf("X realigned alone: STATUS %h shows a fault or a Y reset", status));
  end
  core_cycles(200);
  note($sformatf("%0d aligns", aligns));
  for (int lane = 0; lane < 5; lane++)
    note($sformatf("FILL of %s at offset -1, 0, +1: %0d %0d %0d", lane_name(lane), fill_seen[lane][0], fill_seen[lane][1], fill_seen[lane][2]));
endtask

// Core reset alone: in traffic, during accesses, and with an access right after it
task automatic test_reset_core();
  logic [31:0] data;
  logic [1:0] response, read_response;
  bit completed, read_completed;
  real offsets [18] = '{-6.0, -4.0, -3.0, -2.0, -1.5, -1.0, -0.5, 0.0, 0.3, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 7.0};
  lane_source[LANE_CK] = SOURCE_TONE;
  bring_up_pattern();
  write_expect(tap_address(0, 1), 32'h1234);
  write_expect(ADDR_DELAY, 32'h15151515);
  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 21;
  set_lane_checks(1'b0, 1'b0);
  core_cycles(200);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);

  // Minimum length, with accesses while it is held
  set_lane_checks(1'b1, 1'b0);
  @(negedge clk_core);
  rst_core_n = 1'b0;
  core_cycles(5);
  write_expect(tap_address(1, 0), 32'h0555, RESP_SLVERR);
  read_expect(tap_address(0, 1), data, RESP_SLVERR);
  read_expect(ADDR_STATE, data, RESP_SLVERR);
  write_expect(ADDR_ALIGN, 32'h7, RESP_SLVERR);
  read_check(ADDR_DELAY, '1, 32'h15151515, "DELAY during a core reset");
  if (out_valid != '0) fail($sformatf("outputs still valid (%b) during a core reset", out_valid));

  // A tap write and read taken in the first configuration cycle after the reset ends
  repeat (2) @(negedge clk_core);
  fork
    axi_write_raw(tap_address(1, 0), 32'h0555, 4'hF, response, completed);
    axi_read_raw(tap_address(0, 1), data, read_response, read_completed);
    begin
      @(posedge clk_cfg);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
  join
  if (!completed || (response != RESP_OKAY && response != RESP_SLVERR))
    fail($sformatf("tap write at the end of a core reset: completed %b response %b", completed, response));
  if (!read_completed || (read_response == RESP_SLVERR && data != 0) || (read_response == RESP_OKAY && data != 0))
    fail($sformatf("tap read at the end of a core reset: response %b data %h", read_response, data));
  note($sformatf("tap write at the end of the reset answered %b, read %b", response, read_response));
  core_cycles(16);
  read_check(tap_address(1, 0), '1, response == RESP_OKAY ? 32'h0555 : 32'h0, "tap written as the core reset ended");
  read_check(tap_address(0, 1), '1, 32'h0, "tap after a core reset");
  read_check(ADDR_STATE, '1, 32'h0, "STATE after a core reset");
  read_check(ADDR_STATUS, ~(32'h7 << STATUS_ADC_RESET), 32'h0, "STATUS after a core reset");
  read_check(ADDR_ESTIMATE, 32'hFFF, 32'h0, "ESTIMATE after a core reset");
  read_check(ADDR_DELAY, '1, 32'h15151515, "DELAY kept through a core reset");
  read_check(ADDR_SETTLE, '1, 32'd16, "SETTLE kept through a core reset");
  write_expect(tap_address(1, 0), 32'h0);
  align(3'b111);
  wait_outputs_valid(4'hF);
  set_lane_checks(1'b1, 1'b1);
  core_cycles(100);

  // Reset asserted at every point of a write or read to a core register
  set_lane_checks(1'b0, 1'b0);
  for (int trial = 0; trial < 36; trial++) begin
    real when;
    bit is_read;
    is_read = trial >= 18;
    when = offsets[trial % 18];
    write_expect(tap_address(0, 1), 32'h1234);
    @(posedge clk_cfg);
    fork
      begin
        if (when < -2.0) #((-2.0 - when) * period_ns);
        if (is_read) axi_read_raw(tap_address(0, 1), data, response, completed);
        else axi_write_raw(tap_address(2, 0), 32'h0777, 4'hF, response, completed);
      end
      begin
        if (when >= -2.0) #((2.0 + when) * period_ns + 0.013);
        else #0.013;
        rst_core_n = 1'b0;
      end
    join
    if (!completed) fail($sformatf("core reset %.1f cycles after the take point: the access did not complete", when));
    else if (response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("core reset %.1f cycles after the take point: response %b", when, response));
    else if (when <= -4.0 && response != RESP_SLVERR)
      fail($sformatf("core reset 4 cycles before the access: answered %b, not SLVERR", response));
    else if (when >= 5.0 && response != RESP_OKAY)
      fail($sformatf("core reset after the response: answered %b, not OKAY", response));
    else if (is_read && response == RESP_OKAY && data != 32'h1234 && data != 32'h0)
      fail($sformatf("read during a core reset answered OKAY with %h", data));
    else if (is_read && response == RESP_SLVERR && data != 32'h0)
      fail($sformatf("read during a core reset answered SLVERR with %h", data));
    core_cycles(16);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(8);
    read_check(ADDR_ID, '1, ID_VALUE, "ID after a core reset during an access");
    read_check(tap_address(2, 0), '1, 32'h0, "tap after a core reset");
  end
  align(3'b111);
  wait_outputs_valid(4'hF);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);
  core_cycles(300);

  // FILL read as a core reset arrives
  // The configuration side samples the core-in-reset flag once per configuration cycle,
  // so a read taken one core cycle after the core registers were cleared is still
  // answered OKAY. It must then show the lanes' fills or their reset value of zero.
  set_lane_checks(1'b0, 1'b0);
  for (int trial = 0; trial < 8; trial++) begin
    real when;
    bit in_window;
    when = -1.0 + 0.5 * real'(trial);
    @(posedge clk_cfg);
    fork
      axi_read_raw(ADDR_FILL, data, response, completed);
      begin
        #((2.0 + when) * period_ns + 0.013);
        rst_core_n = 1'b0;
      end
    join
    in_window = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (int'(data[8 * lane +: 5]) < offset[lane] - 2 || int'(data[8 * lane +: 5]) > offset[lane] + 2) in_window = 1'b0;
    note($sformatf("FILL read with a core reset %.1f cycles after the take point: %b %h", when, response, data));
    if (!completed) fail($sformatf("FILL read with a core reset %.1f cycles after the take point did not complete", when));
    else if (response == RESP_OKAY && data != '0 && ((data & 32'hE0E0E0E0) != '0 || !in_window))
      fail($sformatf("FILL read as a core reset arrives answered OKAY with %h, neither the fills at offsets %0d %0d %0d %0d nor 0",
                     data, offset[0], offset[1], offset[2], offset[3]));
    core_cycles(16);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(8);
    align(3'b111);
    wait_outputs_valid(4'hF);
    core_cycles(8);
  end

  // LMS at once after a core reset
  // With no settling time and DELAY at 4 the LMS runs about 50 cycles after the reset,
  // while a loop latency of 63 still reads history from before it. A clean tone restarts
  // the estimate at exactly zero, so history cleared by the reset leaves every tap at zero.
  find_taps();
  write_expect(ADDR_SETTLE, 32'd0);
  write_expect(ADDR_DELAY, 32'h04040404);
  write_expect(ADDR_LOOP, 32'h0003_F4CA);
  terr_fixed = '{8'd1, 8'd1, 8'hFF, 8'hFF};
  terr_fixed_valid = 1'b1;
  write_expect(ADDR_CONTROL, 32'h1);
  for (int trial = 0; trial < 6; trial++) begin
    tone_event_turns = 0.2;
    tone_event_kind = TONE_EVENT_STEP;
    tone_event_index = adc_index[CONV_C] + 8;
    core_cycles(100);
    tone_event_kind = 0;
    read_expect(ADDR_ESTIMATE, data);
    if (data[11:0] == '0) fail("the phase step before a core reset left the estimate at zero");
    hold_core_reset(16);
    response = RESP_SLVERR;
    for (int attempt = 0; attempt < 8 && response != RESP_OKAY; attempt++)
      axi_write_raw(ADDR_ALIGN, 32'h7, 4'hF, response, completed);
    if (response != RESP_OKAY) fail($sformatf("no align taken after core reset %0d", trial));
    core_cycles(150);
    for (int lane = 0; lane < 4; lane++)
      for (int tap = 0; tap < tmf_taps; tap++)
        read_check(tap_address(lane, tap), '1, 32'h0, $sformatf("LMS run at once after core reset %0d", trial));
  end
  terr_fixed_valid = 1'b0;
  write_expect(ADDR_CONTROL, 32'h0);
  write_expect(ADDR_LOOP, 32'h0000_04CA);
  write_expect(ADDR_SETTLE, 32'd16);
  write_expect(ADDR_DELAY, 32'h15151515);
  align(3'b111);
  wait_outputs_valid(4'hF);
  core_cycles(150);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);
  core_cycles(100);
endtask

// Configuration reset alone: settings return, the core carries on
task automatic test_reset_cfg();
  logic [31:0] data;
  logic [1:0] response;
  bit completed;
  real latency_before;
  int parity_bits;
  lane_source[LANE_CK] = SOURCE_TONE;
  bring_up_pattern();
  write_expect(ADDR_DELAY, 32'h19191919);
  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 25;
  set_lane_checks(1'b0, 1'b0);
  core_cycles(160);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);
  write_expect(ADDR_LOOP, 32'h0002_35A8);
  write_expect(ADDR_SCALE, 32'd80);
  write_expect(ADDR_TONE_THR, 32'h0300_0080);
  write_expect(tap_address(3, 2), 32'h0123);
  write_expect(ADDR_INJECT, 32'b00100);
  core_cycles(80);
  read_check(ADDR_STATUS, 32'h1F << STATUS_PARITY, 32'b00100 << STATUS_PARITY, "parity injected on yi");
  core_cycles(50);
  latency_before = latency_reference[LANE_XI];

  // Held for its minimum length in traffic, with requests waiting on the channel
  set_lane_checks(1'b0, 1'b0);
  fork
    hold_cfg_reset(16);
    begin
      @(negedge clk_cfg);
      s_axi_awaddr <= #DRIVE ADDR_CONTROL;
      s_axi_wdata <= #DRIVE 32'h7;
      s_axi_wstrb <= #DRIVE 4'hF;
      s_axi_awvalid <= #DRIVE 1'b1;
      s_axi_wvalid <= #DRIVE 1'b1;
      s_axi_araddr <= #DRIVE ADDR_ID;
      s_axi_arvalid <= #DRIVE 1'b1;
      repeat (3) @(posedge clk_cfg);
      while (!rst_cfg_n) begin
        @(posedge clk_cfg);
        if (!rst_cfg_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
          fail($sformatf("AXI handshake during rst_cfg_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      s_axi_awvalid <= #DRIVE 1'b0;
      s_axi_wvalid <= #DRIVE 1'b0;
      s_axi_arvalid <= #DRIVE 1'b0;
    end
  join

  // First access after the reset ends
  read_check(ADDR_DELAY, '1, 32'h13131313, "first access after a configuration reset");
  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 19;
  check_reset_values("after a configuration reset");
  read_check(ADDR_STATE, 32'h1F, 32'h1F, "lanes after a configuration reset");
  read_check(tap_address(3, 2), '1, 32'h0123, "tap kept through a configuration reset");
  read_check(ADDR_STATUS, 32'h1F << STATUS_PARITY, 32'b00100 << STATUS_PARITY, "parity kept through a configuration reset");
  core_cycles(160);
  for (int lane = 0; lane < 4; lane++) begin
    latency_armed[lane] = 1'b0;
    pattern_check[lane] = 1'b1;
  end
  core_cycles(4);
  if (latency_reference[LANE_XI] > latency_before - 5.5 * period_ns || latency_reference[LANE_XI] < latency_before - 6.5 * period_ns)
    fail($sformatf("latency of xi went from %.3f to %.3f ns when DELAY returned from 25 to 19", latency_before, latency_reference[LANE_XI]));
  set_lane_checks(1'b1, 1'b1);
  write_expect(ADDR_SETTLE, 32'd16);
  clear_status();

  // Reset in each cycle of an align command to the Y converter and of a parity injection
  for (int trial = 0; trial < 16; trial++) begin
    bit injection;
    injection = trial >= 8;
    stay_valid = injection ? 4'b1111 : 4'b0011;
    continuity_check = stay_valid;
    fork
      begin
        if (injection) axi_write_raw(ADDR_INJECT, 32'b00001, 4'hF, response, completed);
        else axi_write_raw(ADDR_ALIGN, 32'b010, 4'hF, response, completed);
      end
      begin
        @(posedge clk_cfg);
        #(real'(trial % 8) * period_ns / 2.0 + 0.011);
        rst_cfg_n = 1'b0;
        repeat (16) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    core_cycles(40);
    write_expect(ADDR_SETTLE, 32'd16);
    if (!injection) begin
      align(3'b010);
      wait_outputs_valid(4'hF);
      core_cycles(4);
    end
    read_expect(ADDR_STATUS, data);
    parity_bits = injection ? (data & ~(32'b00001 << STATUS_PARITY) & 32'hFFFFF) : (data & 32'hFFFFF);
    if (parity_bits != 0)
      fail($sformatf("reset %0d half cycles into %s: STATUS %h", trial % 8, injection ? "an injection" : "an align", data));
    clear_status();
    core_cycles(100);
    read_check(ADDR_STATUS, 32'hFFFFF, 32'h0, "no late injection after a configuration reset");
    set_lane_checks(1'b1, 1'b1);
  end
  write_expect(ADDR_INJECT, 32'b00001);
  core_cycles(80);
  read_check(ADDR_STATUS, 32'hFFFFF, 32'b00001 << STATUS_PARITY, "one injection after the configuration resets");
endtask

task automatic expect_converter_out(int conv, bit valid, string what);
  for (int lane = 0; lane < 4; lane++)
    if (lane_conv(lane) == conv && out_valid[lane] != valid)
      fail($sformatf("%s: out_%s_valid is %b", what, lane_name(lane), out_valid[lane]));
endtask

task automatic hold_lms_taps(int lane, int cycles, string what);
  logic [31:0] first [6];
  logic [31:0] second [6];
  for (int tap = 0; tap < tmf_taps; tap++) read_expect(tap_address(lane, tap), first[tap]);
  core_cycles(cycles);
  for (int tap = 0; tap < tmf_taps; tap++) begin
    read_expect(tap_address(lane, tap), second[tap]);
    if (second[tap] != first[tap]) fail($sformatf("%s: TAP[%0d][%0d] moved from %h to %h", what, lane, tap, first[tap], second[tap]));
  end
endtask

// A tap pushed toward one end of its range reaches it and stays within 8192 of it
task automatic check_tap_limit(int lane, logic [31:0] limit);
  logic [31:0] data;
  int reached, distance;
  reached = 0;
  for (int poll = 0; poll < 20; poll++) begin
    read_expect(tap_address(lane, 0), data);
    distance = int'(signed'(limit)) - int'(signed'(data));
    if (distance < 0) distance = -distance;
    if (data == limit) reached++;
    else if (distance > 8192)
      fail($sformatf("TAP[%0d][0] reads %h while the LMS drives it toward %h", lane, data, limit));
    core_cycles(6);
  end
  if (reached == 0) fail($sformatf("TAP[%0d][0] never reached %h in 20 reads", lane, limit));
  note($sformatf("TAP[%0d][0] at %h in %0d of 20 reads", lane, limit, reached));
endtask

// Converter resets alone, short ones, and ones across crossings
task automatic test_reset_adc();
  logic [31:0] data, estimate;
  logic [1:0] response;
  bit completed;
  logic [3:0] others;
  lane_source[LANE_CK] = SOURCE_TONE;
  bring_up_pattern();
  find_taps();

  for (int conv = 0; conv < 3; conv++) begin
    others = '0;
    for (int lane = 0; lane < 4; lane++) others[lane] = lane_conv(lane) != conv;
    stay_valid = others;
    continuity_check = others;
    pair_check = 1'b0;
    clear_status();
    hold_converter_reset(conv, 16);
    core_cycles(40);
    expect_converter_out(conv, 1'b0, $sformatf("after a reset of converter %s", conv_name(conv)));
    read_check(ADDR_STATE, 32'h1F, conv == CONV_X ? 32'h1C : conv == CONV_Y ? 32'h13 : 32'h0F,
               $sformatf("STATE after a reset of converter %s", conv_name(conv)));
    read_check(ADDR_STATUS, 32'hFFFFFF, (32'h1 << (STATUS_ADC_RESET + conv)) | (conv == CONV_C ? 32'h1 << STATUS_TONE_LOSS : 0),
               $sformatf("STATUS after a reset of converter %s", conv_name(conv)));

    // Align taken in the first configuration cycle after the converter reset ends
    wait_converter_fall(conv);
    drive_converter_reset(conv, 1'b0);
    repeat (16) wait_converter_fall(conv);
    for (int lane = 0; lane < 4; lane++) if (lane_conv(lane) == conv) latency_armed[lane] = 1'b0;
    fork
      axi_write_raw(ADDR_ALIGN, 32'(1 << conv), 4'hF, response, completed);
      begin
        @(posedge clk_cfg);
        #(period_ns / 2.0);
        drive_converter_reset(conv, 1'b1);
      end
    join
    core_cycles(60);
    read_expect(ADDR_STATE, data);
    note($sformatf("align at the end of a reset of converter %s: STATE %h", conv_name(conv), data));
    align(3'(1 << conv));
    wait_outputs_valid(4'hF);
    core_cycles(4);
    set_lane_checks(1'b1, 1'b1);
    read_check(ADDR_STATUS, 32'h0FFFFF, 32'h0, $sformatf("STATUS after converter %s is back", conv_name(conv)));
  end

  // A short reset must still unalign the converter's lanes
  clear_status();
  stay_valid = 4'b1100;
  continuity_check = 4'b1100;
  hold_converter_reset(CONV_X, 6);
  core_cycles(40);
  expect_converter_out(CONV_X, 1'b0, "after a 6-cycle reset of converter x");
  read_check(ADDR_STATE, 32'h1F, 32'h1C, "STATE after a 6-cycle reset of converter x");
  read_check(ADDR_STATUS, 32'h1 << STATUS_ADC_RESET, 32'h1 << STATUS_ADC_RESET, "ADC_RESET after a 6-cycle reset of converter x");
  core_cycles(100);
  expect_converter_out(CONV_X, 1'b0, "100 cycles after a 6-cycle reset of converter x");
  align(3'b001);
  wait_outputs_valid(4'hF);
  core_cycles(4);
  set_lane_checks(1'b1, 1'b1);

  // LMS on X against a jittered tone; Y keeps taps at zero and the pattern
  tone_jitter_turns = 0.01;
  tone_jitter_rate = 0.004;
  terr_fixed = '{8'd1, 8'd1, 8'd0, 8'd0};
  terr_fixed_valid = 1'b1;
  write_expect(ADDR_CONTROL, 32'h1);
  pattern_check[0] = 1'b0;
  pattern_check[1] = 1'b0;
  pair_check = 1'b0;
  core_cycles(200);
  read_expect(tap_address(LANE_XI, 0), data);
  if (data == 0) fail("the LMS did not move TAP[0][0] against a jittered tone");
  terr_fixed_valid = 1'b0;
  core_cycles(4);
  hold_lms_taps(LANE_XI, 100, "terr_valid low");
  hold_lms_taps(LANE_XQ, 100, "terr_valid low");
  terr_fixed_valid = 1'b1;

  // ck reset in traffic: no old tone words, tone loss, taps held
  clear_status();
  stay_valid = 4'b1111;
  fork
    hold_converter_reset(CONV_C, 16);
    begin
      core_cycles(30);
      read_expect(ADDR_ESTIMATE, estimate);
      hold_lms_taps(LANE_XI, 200, "ck in reset");
    end
  join
  for (int poll = 0; poll < 4; poll++) begin
    read_check(ADDR_STATE, 32'h1F | (32'h1 << STATE_TONE_PRESENT), 32'h0F, "ck lane after its reset, before an align");
    read_check(ADDR_ESTIMATE, 32'hFFF, estimate, "estimate held while ck is lost");
    core_cycles(40);
  end
  hold_lms_taps(LANE_XI, 200, "ck unaligned after its reset");
  read_check(ADDR_STATUS, (32'h1 << STATUS_TONE_LOSS) | (32'h1 << (STATUS_ADC_RESET + 2)),
             (32'h1 << STATUS_TONE_LOSS) | (32'h1 << (STATUS_ADC_RESET + 2)), "tone loss after a ck reset");
  align(3'b100);
  wait_tone_present();

  // Data lane reset with the LMS running: its taps hold while it is invalid
  stay_valid = 4'b1100;
  fork
    hold_converter_reset(CONV_X, 16);
    begin
      core_cycles(40);
      hold_lms_taps(LANE_XI, 200, "xi in reset");
    end
  join
  core_cycles(20);
  hold_lms_taps(LANE_XQ, 200, "xq unaligned after its reset");
  align(3'b001);
  wait_outputs_valid(4'hF);

  // Taps driven against the ends of their range stop there. A phase step of 0.2 turn
  // leaves e near +800 for hundreds of cycles, which moves each tap by about 50 a cycle.
  terr_fixed = '{8'd1, 8'hFF, 8'd0, 8'd0};
  write_expect(tap_address(LANE_XI, 0), 32'h7000);
  write_expect(tap_address(LANE_XQ, 0), 32'hFFFF9000);
  tone_event_turns = 0.2;
  tone_event_kind = TONE_EVENT_STEP;
  tone_event_index = adc_index[CONV_C] + 8;
  core_cycles(120);
  check_tap_limit(LANE_XI, 32'h7FFF);
  check_tap_limit(LANE_XQ, 32'hFFFF8000);
  tone_event_kind = 0;

  write_expect(ADDR_CONTROL, 32'h0);
  terr_fixed_valid = 1'b0;
  tone_jitter_turns = 0.0;
  for (int lane = 0; lane < 2; lane++) for (int tap = 0; tap < tmf_taps; tap++) write_expect(tap_address(lane, tap), 32'h0);
  core_cycles(20);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);

  // Y reset asserted at eight points of a core cycle, across its pointer crossings
  for (int trial = 0; trial < 8; trial++) begin
    stay_valid = 4'b0011;
    continuity_check = 4'b0011;
    pair_check = 1'b0;
    clear_status();
    @(posedge clk_core);
    #(real'(trial) * period_ns / 8.0 + 0.003);
    rst_adc_y_n = 1'b0;
    repeat (16) @(negedge clk_adc_y);
    rst_adc_y_n = 1'b1;
    core_cycles(40);
    read_check(ADDR_STATUS, 32'hFFFFFF, 32'h1 << (STATUS_ADC_RESET + 1), $sformatf("STATUS after Y reset at %0d/8", trial));
    align(3'b010);
    wait_outputs_valid(4'hF);
    core_cycles(4);
    set_lane_checks(1'b1, 1'b1);
  end

  // Y reset in each converter cycle of a parity injection to yi
  for (int trial = 0; trial < 6; trial++) begin
    stay_valid = 4'b0011;
    continuity_check = 4'b0011;
    pair_check = 1'b0;
    fork
      write_expect(ADDR_INJECT, 32'b00100);
      begin
        @(posedge clk_cfg);
        repeat (trial) @(posedge clk_adc_y);
        #0.1;
        rst_adc_y_n = 1'b0;
        repeat (16) @(negedge clk_adc_y);
        rst_adc_y_n = 1'b1;
      end
    join
    core_cycles(40);
    align(3'b010);
    wait_outputs_valid(4'hF);
    core_cycles(4);
    set_lane_checks(1'b1, 1'b1);
    clear_status();
    core_cycles(100);
    read_check(ADDR_STATUS, 32'hFFFFFF, 32'h0, $sformatf("no late injection after a Y reset %0d cycles into it", trial));
  end
  write_expect(ADDR_INJECT, 32'b00100);
  core_cycles(80);
  read_check(ADDR_STATUS, 32'hFFFFFF, 32'b00100 << STATUS_PARITY, "one injection after the Y resets");
endtask

// All resets together from a random start, then again in traffic
task automatic test_reset_all();
  lane_source[LANE_CK] = SOURCE_TONE;
  for (int round = 0; round < 2; round++) begin
    set_lane_checks(1'b0, 1'b0);
    start_all();
    read_check(ADDR_ID, '1, ID_VALUE, "ID read first after all resets");
    check_reset_values("after all resets");
    read_check(ADDR_STATE, '1, 32'h0, "STATE after all resets");
    read_check(ADDR_STATUS, ~(32'h7 << STATUS_ADC_RESET), 32'h0, "STATUS after all resets");
    find_taps();
    for (int lane = 0; lane < 4; lane++)
      for (int tap = 0; tap < tmf_taps; tap++) read_check(tap_address(lane, tap), '1, 32'h0, "tap after all resets");
    for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
    write_expect(ADDR_SETTLE, 32'd16);
    align(3'b111);
    wait_outputs_valid(4'hF);
    set_lane_checks(1'b1, 1'b1);
    wait_tone_present();
    core_cycles(500);
  end
endtask

// Status, commands and the clock-lane latency
task automatic test_status();
  logic [31:0] data;
  logic [1:0] response, read_response;
  bit completed, read_completed;
  longint start_cycle, take_cycle, step_cycle, ck_l0, event_cycle, ck_index, take_lead;
  int latency, command_delay;
  bit dip_survived [12];
  lane_source[LANE_CK] = SOURCE_TONE;
  tone_turns = 0.1;
  bring_up_pattern();
  check_reset_values_except_settle();
  find_taps();

  // Refused and odd accesses
  axi_write_raw(ADDR_CONTROL, 32'h7, 4'b0111, response, completed);
  if (response != RESP_SLVERR) fail($sformatf("partial WSTRB answered %b", response));
  read_check(ADDR_CONTROL, '1, 32'h0, "CONTROL after a partial write");
  write_expect(12'h02C, 32'h1, RESP_SLVERR);
  read_check_response(12'h02C, RESP_SLVERR);
  read_check_response(12'h120, RESP_SLVERR);
  read_check_response(tap_address(0, tmf_taps), RESP_SLVERR);
  write_expect(tap_address(1, tmf_taps), 32'h1, RESP_SLVERR);
  write_expect(tap_address(3, 0), 32'hFFFF8001);
  read_check(tap_address(3, 0), '1, 32'hFFFF8001, "negative tap read back sign-extended");
  write_expect(tap_address(3, 0), 32'h0);
  read_check(ADDR_ALIGN, '1, 32'h0, "ALIGN reads 0");
  write_expect(ADDR_INJECT, 32'h0);
  read_check(ADDR_INJECT, '1, 32'h0, "INJECT reads 0");
  write_expect(ADDR_CONTROL, 32'h2);
  fork
    axi_write_raw(ADDR_CONTROL, 32'h0, 4'hF, response, completed);
    axi_read_raw(ADDR_CONTROL, data, read_response, read_completed);
  join
  if (last_write_take != last_read_take) fail("the read and write of CONTROL were not taken in the same cycle");
  if (data != 32'h2) fail($sformatf("read taken with a write of CONTROL returned %h, not the old 2", data));
  read_check(ADDR_CONTROL, '1, 32'h0, "CONTROL after a write beside a read");
  bready_delay = 4;
  write_expect(ADDR_SCALE, 32'd64);
  bready_delay = 0;

  // Clock-lane latency: a phase step on ck against a tap of 1.0 on xi
  wait_tone_present();
  read_captures();
  write_expect(tap_address(LANE_XI, 0), 32'h4000);
  core_cycles(40);
  pattern_check[LANE_XI] = 1'b0;
  pair_check = 1'b0;
  stay_valid = 4'b1111;
  ck_index = adc_index[CONV_C] + 48;
  tone_event_turns = 0.4;
  tone_event_kind = TONE_EVENT_STEP;
  watch_lane = LANE_XI;
  watch_mode = 1;
  watch_cycle = -1;
  watch_after = core_cycle;
  tone_event_index = ck_index;
  ck_l0 = ck_index + lane_delta[LANE_XI] + l0_base_full(LANE_XI);
  wait (watch_cycle >= 0 || core_cycle > watch_after + 400);
  latency = int'(watch_cycle - (ck_l0 - 2));
  note($sformatf("ck word %0d in L0 in cycle %0d, first corrected output in cycle %0d", ck_index, ck_l0, watch_cycle));
  $display("FIGURE ck_latency_cycles %0d", latency);
  if (watch_cycle < 0) fail("a ck phase step never reached the corrected output");
  else if (latency != 25) fail($sformatf("clock-lane latency is %0d cycles from the read, not 25", latency));
  tone_event_kind = 0;

  // Core cycle in which a command acts: the output of xi is uncorrected again 11 cycles after a tap write of 0
  core_cycles(20);
  watch_mode = 2;
  watch_cycle = -1;
  watch_after = core_cycle;
  @(posedge clk_cfg);
  start_cycle = core_cycle;
  write_expect(tap_address(LANE_XI, 0), 32'h0);
  take_cycle = last_write_take;
  take_lead = take_cycle - start_cycle;
  wait (watch_cycle >= 0 || core_cycle > watch_after + 200);
  if (watch_cycle < 0) begin
    fail("a tap write of 0 never showed at the output of xi");
    command_delay = 1;
  end else begin
    command_delay = int'(watch_cycle - 11 - take_cycle);
    note($sformatf("write taken at the edge of cycle %0d, acted in cycle %0d", take_cycle, watch_cycle - 11));
  end
  watch_lane = -1;
  core_cycles(20);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  pattern_check[LANE_XI] = 1'b1;

  // Status clear against a one-cycle tone dip placed from three cycles before to two after
  // the cycle in which a tap write acts. Every dip at or after that cycle must survive the
  // clear, and the outcomes must change from cleared to set exactly once.
  for (int trial = 0; trial < 12; trial++) begin
    int shift;
    shift = trial % 6 - 3;
    wait_tone_present();
    clear_status();
    @(posedge clk_cfg);
    start_cycle = core_cycle + 80;
    event_cycle = start_cycle + take_lead + command_delay + shift;
    tone_event_index = event_cycle - 10 - l0_base_full(LANE_YI) - lane_delta[LANE_YI];
    tone_event_kind = TONE_EVENT_DIP;
    while (core_cycle < start_cycle) @(posedge clk_cfg);
    write_expect(ADDR_STATUS, 32'h1 << STATUS_TONE_LOSS);
    core_cycles(60);
    read_expect(ADDR_STATUS, data);
    tone_event_kind = 0;
    note($sformatf("tone dip %0d cycles after the command cycle: TONE_LOSS %b", shift, data[STATUS_TONE_LOSS]));
    if (event_cycle - last_write_take - command_delay != shift)
      fail($sformatf("the clear was taken in cycle %0d, not where the dip was placed", last_write_take));
    if (shift >= 0 && !data[STATUS_TONE_LOSS])
      fail($sformatf("tone dip %0d cycles after the cycle in which a status clear acts was erased", shift));
    if (shift > -3 && dip_survived[trial - 1] && !data[STATUS_TONE_LOSS])
      fail($sformatf("tone dip %0d cycles from a status clear was erased although one a cycle earlier survived", shift));
    dip_survived[trial] = data[STATUS_TONE_LOSS];
  end

  // Parity injection on each lane, the X pair at two offsets one cycle apart
  for (int trial = 0; trial < 6; trial++) begin
    int lane;
    lane = trial < 4 ? trial % 2 : trial - 2;
    if (trial == 2) begin
      offset[0] = 13;
      offset[1] = 13;
      write_offsets();
      align(3'b001);
      wait_outputs_valid(4'hF);
      core_cycles(4);
      set_lane_checks(1'b1, 1'b1);
    end
    clear_status();
    write_expect(ADDR_INJECT, 32'(1 << lane));
    core_cycles(80);
    read_check(ADDR_STATUS, 32'hFFFFF, 32'(1 << (STATUS_PARITY + lane)), $sformatf("parity injected on %s", lane_name(lane)));
  end
  clear_status();
  write_expect(ADDR_INJECT, 32'b10000);
  core_cycles(80);
  read_check(ADDR_STATUS, 32'hFFFFF, 32'(1 << (STATUS_PARITY + 4)), "parity injected on ck");

  // Estimate saturation: a phase step at SCALE 255 puts hp far past either end of e.
  // A dip first restarts the tracker, so that no earlier step is left in hp.
  write_expect(ADDR_SCALE, 32'd255);
  check_estimate_limit(-0.4, 12'h800);
  check_estimate_limit(0.4, 12'h7FF);
  write_expect(ADDR_SCALE, 32'd64);

  check_magnitudes();
  check_register_readback();
  check_single_injection(LANE_XI);
  check_single_injection(LANE_YI);
  for (int conv = 0; conv < 3; conv++) check_burst(conv);

  // Short overflow on each converter: it runs ahead until its writer sees a full buffer
  for (int conv = 0; conv < 3; conv++) begin
    logic [4:0] lanes;
    logic [3:0] others;
    lanes = lanes_of(3'(1 << conv));
    others = ~lanes[3:0];
    clear_status();
    for (int lane = 0; lane < 5; lane++) if (lanes[lane]) offset[lane] = 20;
    write_offsets();
    align(3'(1 << conv));
    wait_outputs_valid(4'hF);
    stay_valid = others;
    continuity_check = others;
    pattern_check = others;
    pair_check = conv == CONV_C;
    data = 0;
    for (int step = 0; step < 24 && (data[STATUS_OVERFLOW +: 5] & lanes) == '0; step++) begin
      set_converter_phase(conv, adc_target[conv] - period_ns / 2.0, 0.04, 0.001);
      core_cycles(30);
      read_expect(ADDR_STATUS, data);
    end
    set_converter_phase(conv, adc_target[conv] + 6.0 * period_ns, 0.04, 0.001);
    if ((data[STATUS_OVERFLOW +: 5] & lanes) != lanes || data[STATUS_OVERFLOW +: 5] & ~lanes || data[STATUS_UNDERFLOW +: 5] != '0)
      fail($sformatf("converter %s driven into overflow: STATUS %h", conv_name(conv), data));
    read_check(ADDR_STATE, 32'(lanes), 32'h0, $sformatf("lanes of converter %s after an overflow", conv_name(conv)));
    core_cycles(100);
    for (int lane = 0; lane < 5; lane++) if (lanes[lane]) offset[lane] = 12;
    write_offsets();
    clear_status();
    align(3'(1 << conv));
    wait_outputs_valid(4'hF);
    core_cycles(4);
    for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
    set_lane_checks(1'b1, 1'b1);
    if (conv == CONV_C) wait_tone_present();
  end
  clear_status();
  core_cycles(200);
  read_check(ADDR_STATUS, 32'hFFFFFF, 32'h0, "STATUS at the end");
endtask

// While e sits at its limit, a tap of 1.0 on every lane makes JF equal to it, and the
// bench checks every corrected word. The data lanes carry full-range noise meanwhile,
// which drives every sample position into both limits of the output.
task automatic check_estimate_limit(real turns, logic [11:0] limit);
  logic [31:0] data;
  tone_event_kind = TONE_EVENT_DIP;
  tone_event_index = adc_index[CONV_C] + 8;
  core_cycles(40);
  wait_tone_present();
  core_cycles(4);
  for (int lane = 0; lane < 4; lane++) begin
    farrow_base_index[lane] = full_index(lane_conv(lane), decoded_index[lane]);
    farrow_base_cycle[lane] = decoded_cycle[lane];
    farrow_matched[lane] = 0;
    farrow_high[lane] = 0;
    farrow_low[lane] = 0;
    if (decoded_cycle[lane] < core_cycle - 2) fail($sformatf("out_%s carried no pattern word before the Farrow check", lane_name(lane)));
  end
  pattern_check = '0;
  pair_check = 1'b0;
  for (int lane = 0; lane < 4; lane++) write_expect(tap_address(lane, 0), 32'h4000);
  farrow_jitter = int'(signed'(limit));
  farrow_check = 4'hF;
  for (int conv = 0; conv < 2; conv++) begin
    noise_from[conv] = adc_index[conv] + 4;
    noise_to[conv] = adc_index[conv] + 400;
  end
  tone_event_turns = turns;
  tone_event_kind = TONE_EVENT_STEP;
  tone_event_index = adc_index[CONV_C] + 8;
  core_cycles(60);
  for (int poll = 0; poll < 4; poll++) begin
    read_check(ADDR_ESTIMATE, 32'hFFF, 32'(limit), $sformatf("estimate after a phase step of %.2f turn at SCALE 255", turns));
    core_cycles(20);
  end
  farrow_check = '0;
  tone_event_kind = 0;
  for (int conv = 0; conv < 2; conv++) noise_to[conv] = adc_index[conv];
  for (int lane = 0; lane < 4; lane++) begin
    note($sformatf("out_%s: %0d words corrected by %0d, %0d samples at +511 and %0d at -512", lane_name(lane),
                   farrow_matched[lane], farrow_jitter, farrow_high[lane], farrow_low[lane]));
    if (farrow_matched[lane] < 100) fail($sformatf("out_%s: only %0d words corrected by %0d", lane_name(lane), farrow_matched[lane], farrow_jitter));
    else if (farrow_high[lane] < 16 || farrow_low[lane] < 16)
      fail($sformatf("out_%s: corrections by %0d reached the output limits too seldom", lane_name(lane), farrow_jitter));
  end
  for (int lane = 0; lane < 4; lane++) write_expect(tap_address(lane, 0), 32'h0);
  core_cycles(60);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);
endtask

// One injection inverts the parity of exactly one word. Only every other word of the
// lane is valid, first the even ones and then the odd ones, so exactly one of the two
// injections is seen. The converter's edges sit half a cycle from the core's, so the
// strobe always spans two converter edges.
task automatic check_single_injection(int lane);
  logic [31:0] data;
  int conv, seen;
  conv = lane_conv(lane);
  set_converter_phase(conv, near_core_edge(conv, 0.0) + period_ns / 2.0, 0.05, 0.005);
  core_cycles(80);
  for (int other = 0; other < 4; other++) if (lane_conv(other) == conv) latency_armed[other] = 1'b0;
  stay_valid[lane] = 1'b0;
  continuity_check[lane] = 1'b0;
  pair_check = 1'b0;
  seen = 0;
  for (int parity = 0; parity < 2; parity++) begin
    valid_parity[lane] = parity;
    core_cycles(60);
    clear_status();
    write_expect(ADDR_INJECT, 32'(1 << lane));
    core_cycles(80);
    read_expect(ADDR_STATUS, data);
    if ((data[STATUS_PARITY +: 5] & ~(5'(1 << lane))) != '0)
      fail($sformatf("injection on %s: STATUS %h", lane_name(lane), data));
    seen += data[STATUS_PARITY + lane];
  end
  valid_parity[lane] = -1;
  if (seen != 1)
    fail($sformatf("injection on %s with every other word valid: seen with %0d of the two word parities, not 1", lane_name(lane), seen));
  core_cycles(60);
  set_lane_checks(1'b1, 1'b1);
  clear_status();
endtask

// A burst of converter edges at about five times the core rate laps the reader faster
// than the writer's overflow can reach it through its stretcher and synchronizer, so
// the sequence check must stop the lanes before a word 32 places on is passed.
task automatic check_burst(int conv);
  logic [31:0] data;
  logic [4:0] lanes;
  lanes = lanes_of(3'(1 << conv));
  clear_status();
  for (int lane = 0; lane < 4; lane++) begin
    if (lanes[lane]) begin
      stay_valid[lane] = 1'b0;
      pattern_check[lane] = 1'b0;
      continuity_check[lane] = 1'b0;
    end
  end
  pair_check = 1'b0;
  adc_high[conv] = 0.1;
  adc_gap[conv] = 0.1;
  set_converter_phase(conv, adc_target[conv] - 24.0 * period_ns, 0.75, 0.001);
  core_cycles(60);
  adc_high[conv] = 0.5;
  adc_gap[conv] = 0.3;
  read_expect(ADDR_STATUS, data);
  note($sformatf("burst on converter %s: STATUS %h", conv_name(conv), data));
  if ((data[STATUS_SEQUENCE +: 5] & lanes) != lanes || (data[STATUS_SEQUENCE +: 5] & ~lanes) != '0)
    fail($sformatf("burst on converter %s: STATUS %h, sequence errors expected on its lanes alone", conv_name(conv), data));
  read_check(ADDR_STATE, 32'(lanes), 32'h0, $sformatf("lanes of converter %s after a burst", conv_name(conv)));
  expect_converter_out(conv, 1'b0, $sformatf("after a burst on converter %s", conv_name(conv)));
  align(3'(1 << conv));
  wait_outputs_valid(4'hF);
  core_cycles(4);
  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
  set_lane_checks(1'b1, 1'b1);
  if (conv == CONV_C) wait_tone_present();
  clear_status();
endtask

// Tone magnitude of a clean tone, from the Hilbert pair and the CORDIC as specified
function automatic int cordic_magnitude();
  int x [4];
  int i_value, q_value, cx, cy, nx;
  real turns;
  turns = tone_turns;
  for (int k = 0; k < 4; k++) begin
    x[k] = int'(signed'(quantize8(tone_amplitude * $cos(6.283185307179586 * (turns + 0.25 * k)))));
  end
  // x[-3..-1] are samples 1 to 3 of the previous, identical word
  i_value = 20 * x[0];
  q_value = 9 * (x[3] - x[1]) - (x[1] - x[3]);
  cx = i_value < 0 ? -4 * i_value : 4 * i_value;
  cy = i_value < 0 ? -4 * q_value : 4 * q_value;
  for (int i = 0; i < 12; i++) begin
    if (cy >= 0) begin
      nx = cx + (cy >>> i);
      cy = cy - (cx >>> i);
    end else begin
      nx = cx - (cy >>> i);
      cy = cy + (cx >>> i);
    end
    cx = nx;
  end
  return cx >>> 2;
endfunction

// Magnitude at eight phases of a clean tone, about an eighth of a turn apart
task automatic check_magnitudes();
  logic [31:0] data;
  for (int trial = 0; trial < 8; trial++) begin
    tone_event_turns = 0.13;
    tone_event_kind = TONE_EVENT_STEP;
    tone_event_index = adc_index[CONV_C] + 8;
    core_cycles(50);
    read_expect(ADDR_ESTIMATE, data);
    if (int'(data[28:16]) != cordic_magnitude() || data[31:29] != '0 || data[15:12] != '0)
      fail($sformatf("ESTIMATE %h at tone phase %.3f turn: magnitude %0d, expected %0d", data, tone_turns,
                     int'(data[28:16]), cordic_magnitude()));
  end
  tone_event_kind = 0;
endtask

// Every field of the settings and every tap reads back what was written. Bypass is
// held while the taps carry their patterns, so the outputs stay uncorrected.
task automatic check_register_readback();
  logic [31:0] value, offsets_before, offset_ck_before;
  read_expect(ADDR_OFFSET, offsets_before);
  read_expect(ADDR_OFFSET_CK, offset_ck_before);
  write_expect(ADDR_CONTROL, 32'h4);
  read_check(ADDR_CONTROL, '1, 32'h4, "CONTROL read back");
  write_expect(ADDR_CONTROL, 32'h6);
  read_check(ADDR_CONTROL, '1, 32'h6, "CONTROL read back");
  write_expect(ADDR_OFFSET, 32'h100F0E0D);
  write_expect(ADDR_OFFSET_CK, 32'd17);
  write_expect(ADDR_LOOP, 32'h0003_F5A3);
  write_expect(ADDR_SCALE, 32'hFFFF_FFA5);
  write_expect(ADDR_TONE_THR, 32'h02CA_0135);
  write_expect(ADDR_SETTLE, 32'h0001_A55A);
  write_expect(ADDR_TONE_INC, 32'h0000_0003);
  read_check(ADDR_OFFSET, '1, 32'h100F0E0D, "OFFSET read back");
  read_check(ADDR_OFFSET_CK, '1, 32'd17, "OFFSET_CK read back");
  read_check(ADDR_LOOP, '1, 32'h0003_F5A3, "LOOP read back");
  read_check(ADDR_SCALE, '1, 32'h0000_00A5, "SCALE read back");
  read_check(ADDR_TONE_THR, '1, 32'h02CA_0135, "TONE_THR read back");
  read_check(ADDR_SETTLE, '1, 32'h0000_A55A, "SETTLE read back");
  read_check(ADDR_TONE_INC, '1, 32'h0000_0003, "TONE_INC read back");
  write_expect(ADDR_TONE_INC, 32'hFFA5_5A5A);
  read_check(ADDR_TONE_INC, '1, 32'h00A5_5A5A, "TONE_INC read back");
  for (int lane = 0; lane < 4; lane++)
    for (int tap = 0; tap < tmf_taps; tap++)
      write_expect(tap_address(lane, tap), 32'(16'(32'h1111 * (tap + 1) + 32'h0400 * lane) ^ (tap % 2 == 1 ? 16'h8000 : 16'h0)));
  for (int lane = 0; lane < 4; lane++) begin
    for (int tap = 0; tap < tmf_taps; tap++) begin
      value = 32'(signed'(16'(32'h1111 * (tap + 1) + 32'h0400 * lane) ^ (tap % 2 == 1 ? 16'h8000 : 16'h0)));
      read_check(tap_address(lane, tap), '1, value, $sformatf("TAP[%0d][%0d] read back", lane, tap));
    end
  end
  for (int lane = 0; lane < 4; lane++) for (int tap = 0; tap < tmf_taps; tap++) write_expect(tap_address(lane, tap), 32'h0);
  write_expect(ADDR_OFFSET, offsets_before);
  write_expect(ADDR_OFFSET_CK, offset_ck_before);
  write_expect(ADDR_LOOP, 32'h0000_04CA);
  write_expect(ADDR_SCALE, 32'd64);
  write_expect(ADDR_TONE_THR, 32'h0200_0100);
  write_expect(ADDR_SETTLE, 32'd16);
  write_expect(ADDR_TONE_INC, 32'h0);
  core_cycles(20);
  write_expect(ADDR_CONTROL, 32'h0);
endtask

// Judged fill of freshly aligned lanes: the offset, give or take a cycle of phase wander
task automatic check_fill(logic [4:0] lanes);
  logic [31:0] fill, fill_ck;
  int value;
  read_expect(ADDR_FILL, fill);
  read_expect(ADDR_FILL_CK, fill_ck);
  if (fill_ck[31:5] != '0 || (fill & 32'hE0E0E0E0) != '0)
    fail($sformatf("FILL %h or FILL_CK %h has bits set outside its fields", fill, fill_ck));
  for (int lane = 0; lane < 5; lane++) begin
    value = lane < 4 ? int'(fill[8 * lane +: 5]) : int'(fill_ck[4:0]);
    if (!lanes[lane]) continue;
    if (value < offset[lane] - 1 || value > offset[lane] + 1)
      fail($sformatf("FILL of %s reads %0d after an align at offset %0d", lane_name(lane), value, offset[lane]));
    else fill_seen[lane][value - offset[lane] + 1]++;
  end
endtask

// Phase that puts a converter's edges next to a core edge, distance ns away from it
function automatic real near_core_edge(int conv, real distance);
  real fraction;
  fraction = adc_phase[conv] - $floor(adc_phase[conv] / period_ns) * period_ns;
  return adc_phase[conv] - fraction + (fraction > period_ns / 2.0 ? period_ns : 0.0) + distance;
endfunction

function automatic longint l0_base_full(int lane);
  return decoded_cycle[lane] - 6 - lane_delay[lane] - full_index(lane_conv(lane), decoded_index[lane]);
endfunction

task automatic read_check_response(logic [11:0] address, logic [1:0] expected);
  logic [31:0] data;
  read_expect(address, data, expected);
endtask

task automatic check_reset_values_except_settle();
  read_check(ADDR_CONTROL, '1, 32'h0, "reset value");
  read_check(ADDR_DELAY, '1, 32'h13131313, "reset value");
  read_check(ADDR_OFFSET, '1, 32'h0C0C0C0C, "reset value");
  read_check(ADDR_LOOP, '1, 32'h000004CA, "reset value");
  read_check(ADDR_TONE_THR, '1, 32'h02000100, "reset value");
endtask
