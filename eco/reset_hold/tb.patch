diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,7 +71,7 @@
 Runs
 ----
 
-Each run is one ``+test=NAME``. All fifteen take about 7 s of processor
+Each run is one ``+test=NAME``. All seventeen take about 7 s of processor
 time in Verilator, most of it in ``lms``, ``align`` and ``control_align``.
 
 .. list-table::
@@ -118,8 +118,8 @@
        after a phase step and followed at once by an align with the LMS on,
        no settling time, DELAY 4 and L 63: every tap stays at zero
    * - ``reset_cfg``
-     - configuration reset in traffic with requests waiting (no handshake),
-       first access after it, registers back to reset values while lanes,
+     - configuration reset in traffic with requests waiting (no handshake
+       from the first ``clk_cfg`` edge of the reset), first access after it, registers back to reset values while lanes,
        taps and sticky bits stay; then asserted at eight points of an
        align command and of a parity injection
    * - ``reset_adc``
@@ -179,6 +179,19 @@
        the first cycle of ``BVALID`` and one after the response for each
        command, two aligns one take apart, and a clear and two tap writes
        one take apart
+   * - ``reset_cfg_hold``
+     - a configuration reset alone across an ``ALIGN`` write, a ``CONTROL``
+       write, a setting read and a tap read, falling 0 to 4.5 ``clk_cfg``
+       cycles after the request in half-cycle steps: no ready or valid
+       output high at any ``clk_cfg`` edge of the reset, no command or
+       setting acting from an edge of it, and a request still held at the
+       release taken within 6 edges of it and answered as usual; prints
+       ``FIGURE reset_cfg_hold_take_edges`` (6)
+   * - ``delay_step``
+     - ``DELAY`` steps of 1 to 123 cycles, up and down, with random invalid
+       words, after core resets released one core cycle apart: every output
+       word and valid bit against the old delay up to the change and the
+       new one after it; prints ``FIGURE delay_step_lane_changes`` (44)
 
 The clock-lane latency is measured with a tap of 1.0 on ``xi`` and a phase
 step of 0.4 turn on a clean tone. Before the step the estimate is exactly
@@ -393,6 +406,47 @@
 reset values during the reset and after it. ``make lr-crossing-bench-bad``
 does the same for ``bagan_jc_lr`` 1.0 and 1.1.
 
+Sign-off's bench takes at most twelve runs, so it runs the two tests
+below ahead of another in one simulation (``+test=reset_core +before=reset_cfg_hold,delay_step``),
+and the project's bench runs that run as well as each test on its own.
+The two tests run in processes of their own, which the test selection
+starts: inlined into it, they made the compiled bench's largest function
+too slow to compile.
+
+``reset_cfg_hold`` judges each ``clk_cfg`` edge on the outputs as they
+stand before it. The reset chain releases the domain four edges after
+``rst_cfg_n`` rises, the slave registers its ready at the fifth and the
+master takes the request at the sixth, which gives the bound of 6 edges.
+A request taken before the fall may lose its response. The effect of an
+``ALIGN`` (the X pair's outputs falling invalid) and of ``BYPASS`` (an output
+that is four times its input word, against a tap of 1.0 and an estimate
+of about 0.2 turn) is timed from the take in two writes without a reset,
+and an effect that points back to a take at an edge of the reset fails the
+run.
+
+``delay_step`` runs with ``BYPASS`` set, so that each output is four times
+the L0 word of ``6 + DELAY`` cycles before. A ``DELAY`` write taken at edge W
+reaches the delay buffers' read address at ``W+2c``, and the word read there
+is at the Farrow input one cycle later, so the first output of the new delay
+is in the cycle that ends 10 core cycles after W. Each data lane's valid bit
+is drawn from its word index, and around each change the bench fixes the
+bits so that the words of the old and the new delay differ in valid in the
+last cycle of the old delay and the first of the new one. Release 1.6 fails
+once on each lane at each change, in the last output of the old delay.
+
+``make reset-hold-bench-bad`` runs ``reset_cfg_hold``, ``delay_step`` and
+``reset_cfg`` on release 1.6's RTL. They must fail with handshakes, takes and
+effects inside the configuration reset, one wrong word on each lane at each
+change, and handshakes during ``rst_cfg_n``, and with nothing else. It then
+runs ``reset_cfg_hold`` under the faults of
+``tests/cases/reset_hold/planted_port.sv``, which wraps the top and changes
+only what its AXI port shows: handshake outputs held low in the reset over
+release 1.6's slave, which still takes and acts there, and over release
+1.7's a take two edges late, SLVERR with a wrong read bit, a response one
+edge late, one shown an edge too long, one never shown, and ``WREADY`` an
+edge after ``AWREADY``. ``make lr-reset-hold-bench-bad`` runs the two reset
+runs on ``bagan_jc_lr`` 1.1, whose delay buffers already pass ``delay_step``.
+
 The design's own assertions are switched off until ``start_all`` has applied
 and released every reset, because the state before the first reset is
 undefined and a random start can move a Gray launch register by several
diff -ruN a/tb/bagan_jc_tb.sv b/tb/bagan_jc_tb.sv
--- a/tb/bagan_jc_tb.sv
+++ b/tb/bagan_jc_tb.sv
@@ -297,6 +297,22 @@
     return xorshift(xorshift(value));
   endfunction
 
+  // Words of the data lanes left invalid at random. The valid bit is drawn from the
+  // lane and the pattern index, so that a run can predict every output, and a run
+  // may fix the bit of single words ahead of their transfer.
+  bit [3:0] valid_random = '0;
+  logic forced_valid [int];
+
+  function automatic logic drawn_valid(int lane, longint index);
+    int key;
+    logic [31:0] draw;
+    key = PATTERN_SPAN * lane + int'(index % PATTERN_SPAN);
+    if (lane > LANE_YQ || !valid_random[lane]) return 1'b1;
+    if (forced_valid.exists(key)) return forced_valid[key];
+    draw = xorshift(xorshift(32'(key) * 32'd2654435761 ^ 32'h5BD1E995));
+    return draw[9];
+  endfunction
+
   function automatic logic [31:0] lane_word(int lane, longint index, output logic valid);
     longint position;
     position = index - file_first_index;
@@ -314,7 +330,7 @@
         return tone_word(index);
       end
       default: begin
-        valid = pattern_valid[lane] && (valid_parity[lane] < 0 || index % 2 == valid_parity[lane]);
+        valid = pattern_valid[lane] && (valid_parity[lane] < 0 || index % 2 == valid_parity[lane]) && drawn_valid(lane, index);
         return data_word(lane, index);
       end
     endcase
@@ -1032,6 +1048,7 @@
         finish_run();
       end
     join_none
+    run_before_tests();
     run_test(test_name);
     finish_run();
   end
diff -ruN a/tb/bagan_jc_tb_tests.svh b/tb/bagan_jc_tb_tests.svh
--- a/tb/bagan_jc_tb_tests.svh
+++ b/tb/bagan_jc_tb_tests.svh
@@ -30,6 +30,8 @@
     "crossing_latency": test_crossing_latency();
     "crossing_core_reset": test_crossing_core_reset();
     "crossing_read_after_write": test_crossing_read_after_write();
+    "reset_cfg_hold": run_in_process(RESET_CFG_HOLD_PROCESS);
+    "delay_step": run_in_process(DELAY_STEP_PROCESS);
     default: fail($sformatf("unknown test %s", name));
   endcase
 endtask
@@ -657,13 +659,13 @@
       s_axi_wvalid <= #DRIVE 1'b1;
       s_axi_araddr <= #DRIVE ADDR_ID;
       s_axi_arvalid <= #DRIVE 1'b1;
-      repeat (3) @(posedge clk_cfg);
-      while (!rst_cfg_n) begin
+      // From the first clk_cfg edge of the reset, as the outputs stand before each edge
+      do begin
         @(posedge clk_cfg);
-        if (!rst_cfg_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
+        if (!rst_cfg_n && (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid))
           fail($sformatf("AXI handshake during rst_cfg_n: awready %b wready %b arready %b bvalid %b rvalid %b",
-                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
-      end
+                         seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
+      end while (!rst_cfg_n);
       s_axi_awvalid <= #DRIVE 1'b0;
       s_axi_wvalid <= #DRIVE 1'b0;
       s_axi_arvalid <= #DRIVE 1'b0;
@@ -1912,3 +1914,4 @@
 endtask
 
 `include "jc_crossing_tests.svh"
+`include "jc_reset_hold_tests.svh"
diff -ruN a/tb/jc_reset_hold_tests.svh b/tb/jc_reset_hold_tests.svh
--- a/tb/jc_reset_hold_tests.svh
+++ b/tb/jc_reset_hold_tests.svh
@@ -0,0 +1,540 @@
+// Runs of the held handshakes and the DELAY steps (release 1.7, bagan_jc_lr 1.2), included last
+
+// Requests held across a configuration reset
+typedef enum int {HELD_ALIGN, HELD_CONTROL, HELD_READ_SETTING, HELD_READ_TAP} held_kind;
+
+localparam int HELD_RESET_CYCLES = 16;
+
+// The reset chain releases the domain four clk_cfg edges after rst_cfg_n rises (two
+// synchronizer flip-flops, then two plain ones). The slave registers its ready at the
+// fifth edge and the master takes the request at the sixth.
+localparam int HELD_TAKE_EDGES = 6;
+
+// rst_cfg_n moves this long after a clk_cfg edge, or after the core edge between two,
+// so that the handshake outputs sampled before the next clk_cfg edge already follow it
+localparam real HELD_RESET_DELAY = 0.1;
+
+localparam logic [31:0] HELD_OFFSET_CK = 32'd17;
+localparam logic [31:0] HELD_TAP = 32'h0000_0123;
+
+function automatic string held_name(held_kind kind);
+  case (kind)
+    HELD_ALIGN: return "ALIGN write";
+    HELD_CONTROL: return "CONTROL write";
+    HELD_READ_SETTING: return "OFFSET_CK read";
+    default: return "TAP read";
+  endcase
+endfunction
+
+function automatic string handshake_names(logic [4:0] high);
+  string names;
+  names = "";
+  if (high[4]) names = {names, " AWREADY"};
+  if (high[3]) names = {names, " WREADY"};
+  if (high[2]) names = {names, " ARREADY"};
+  if (high[1]) names = {names, " BVALID"};
+  if (high[0]) names = {names, " RVALID"};
+  return names.substr(1, names.len() - 1);
+endfunction
+
+// Effects at the outputs
+// An ALIGN of the X pair shows as xi's output falling invalid, and BYPASS, with a tap
+// of 1.0 and a large estimate, as a lane's output that is four times its input word.
+bit held_watch = 1'b0;
+longint held_gap_cycle = -1;
+longint held_bypass_cycle = -1;
+logic held_last_xi = 1'b0;
+
+always @(posedge clk_core) begin
+  if (held_watch) begin
+    if (held_gap_cycle < 0 && held_last_xi && !out_valid[LANE_XI]) held_gap_cycle = core_cycle;
+    for (int lane = 0; lane < 4; lane++)
+      if (held_bypass_cycle < 0 && out_valid[lane] && pattern_index(lane, out_data[lane]) >= 0)
+        held_bypass_cycle = core_cycle;
+  end
+  held_last_xi = out_valid[LANE_XI];
+end
+
+// Core cycles from a take to its effect at the outputs, measured without a reset
+int held_align_effect = -1;
+int held_bypass_effect = -1;
+int held_fall_ready = 0;
+int held_fall_bvalid = 0;
+int held_fall_rvalid = 0;
+int held_take_latest = 0;
+
+// One request, raised in the clk_cfg cycle after edge E0 and held until taken. With a
+// reset, rst_cfg_n falls in the cycle after edge E(lead), early or in its second half,
+// and rises 16 clk_cfg cycles later. BREADY and RREADY stay high. Each edge is judged
+// on the outputs as they stand before it. The take is returned as its core cycle.
+task automatic held_request(held_kind kind, int lead, bit late, bit with_reset, output longint take,
+                           output bit released);
+  bit is_write, pending, taken_early, taken_inside, taken_late;
+  int edges, take_edge, response_edge, stray_edge, first_high_edge, last_reset_edge;
+  int response_edges, effect_delay;
+  logic [4:0] high, first_high, at_fall;
+  logic [1:0] response;
+  logic [31:0] data, expected;
+  longint start, effect, implied;
+  string what, effect_name;
+
+  is_write = kind == HELD_ALIGN || kind == HELD_CONTROL;
+  response_edges = kind == HELD_ALIGN ? 2 : 1;
+  last_reset_edge = lead + HELD_RESET_CYCLES;
+  edges = with_reset ? last_reset_edge + HELD_TAKE_EDGES + 24 : 24;
+  what = with_reset ? $sformatf("%s with rst_cfg_n falling %0.1f clk_cfg cycles after the request", held_name(kind),
+                                real'(lead) + (late ? 0.5 : 0.0))
+                    : $sformatf("%s without a reset", held_name(kind));
+  take = -1;
+  take_edge = -1;
+  response_edge = -1;
+  stray_edge = -1;
+  first_high_edge = -1;
+  first_high = '0;
+  at_fall = '0;
+  response = 2'b11;
+  data = '0;
+  pending = 1'b1;
+
+  @(posedge clk_cfg);
+  start = edge_cycle;
+  case (kind)
+    HELD_ALIGN: begin
+      s_axi_awaddr <= #DRIVE ADDR_ALIGN;
+      s_axi_wdata <= #DRIVE 32'h1;
+    end
+    HELD_CONTROL: begin
+      s_axi_awaddr <= #DRIVE ADDR_CONTROL;
+      s_axi_wdata <= #DRIVE CONTROL_BYPASS;
+    end
+    HELD_READ_SETTING: s_axi_araddr <= #DRIVE ADDR_OFFSET_CK;
+    default: s_axi_araddr <= #DRIVE tap_address(3, 2);
+  endcase
+  s_axi_wstrb <= #DRIVE 4'hF;
+  s_axi_awvalid <= #DRIVE is_write;
+  s_axi_wvalid <= #DRIVE is_write;
+  s_axi_arvalid <= #DRIVE !is_write;
+  s_axi_bready <= #DRIVE 1'b1;
+  s_axi_rready <= #DRIVE 1'b1;
+  held_gap_cycle = -1;
+  held_bypass_cycle = -1;
+  held_watch = 1'b1;
+
+  fork
+    if (with_reset) begin
+      repeat (lead) @(posedge clk_cfg);
+      #((late ? period_ns : 0.0) + HELD_RESET_DELAY);
+      at_fall = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
+      rst_cfg_n = 1'b0;
+      repeat (HELD_RESET_CYCLES) @(posedge clk_cfg);
+      #((late ? period_ns : 0.0) + HELD_RESET_DELAY);
+      rst_cfg_n = 1'b1;
+    end
+    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
+      @(posedge clk_cfg);
+      high = {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid};
+      if (!rst_cfg_n && high != '0 && first_high_edge < 0) begin
+        first_high_edge = edge_index - lead;
+        first_high = high;
+      end
+      if (pending && is_write && seen_awready != seen_wready)
+        fail($sformatf("%s: AWREADY %b and WREADY %b differ at a clk_cfg edge", what, seen_awready, seen_wready));
+      if (pending && (is_write ? seen_awready && seen_wready : seen_arready)) begin
+        pending = 1'b0;
+        take = edge_cycle;
+        take_edge = edge_index;
+        s_axi_awvalid <= #DRIVE 1'b0;
+        s_axi_wvalid <= #DRIVE 1'b0;
+        s_axi_arvalid <= #DRIVE 1'b0;
+      end else if (is_write ? seen_bvalid : seen_rvalid) begin
+        if (take_edge >= 0 && response_edge < 0) begin
+          response_edge = edge_index;
+          response = is_write ? seen_bresp : seen_rresp;
+          data = seen_rdata;
+        end else if (stray_edge < 0) begin
+          stray_edge = edge_index;
+        end
+      end
+      if ((is_write ? seen_rvalid : seen_bvalid) && stray_edge < 0) stray_edge = edge_index;
+    end
+  join
+  s_axi_awvalid <= #DRIVE 1'b0;
+  s_axi_wvalid <= #DRIVE 1'b0;
+  s_axi_arvalid <= #DRIVE 1'b0;
+  s_axi_bready <= #DRIVE 1'b0;
+  s_axi_rready <= #DRIVE 1'b0;
+  held_watch = 1'b0;
+
+  // Where the take fell: before the first edge of the reset, during it, or after the release
+  taken_early = take_edge >= 0 && (!with_reset || take_edge <= lead);
+  taken_inside = with_reset && take_edge > lead && take_edge <= last_reset_edge;
+  taken_late = with_reset && take_edge > last_reset_edge;
+  released = taken_late;
+  if (with_reset) begin
+    if (at_fall[4:2] != '0) held_fall_ready++;
+    if (at_fall[1]) held_fall_bvalid++;
+    if (at_fall[0]) held_fall_rvalid++;
+    note($sformatf("%s: %s high at the fall, taken at edge %0d of %0d, answered at edge %0d", what,
+                   at_fall == '0 ? "nothing" : handshake_names(at_fall), take_edge, edges, response_edge));
+  end
+
+  // Handshakes
+  if (first_high_edge >= 0)
+    fail($sformatf("%s: %s high at clk_cfg edge %0d of the configuration reset", what, handshake_names(first_high),
+                   first_high_edge));
+  if (taken_inside)
+    fail($sformatf("%s: taken at clk_cfg edge %0d of the configuration reset", what, take_edge - lead));
+  if (take_edge < 0)
+    fail($sformatf("%s: not taken within %0d clk_cfg edges of the release", what, edges - last_reset_edge));
+  if (taken_late && take_edge - last_reset_edge > HELD_TAKE_EDGES)
+    fail($sformatf("%s: taken %0d clk_cfg edges after the release, later than %0d", what, take_edge - last_reset_edge,
+                   HELD_TAKE_EDGES));
+  if (taken_late && take_edge - last_reset_edge > held_take_latest) held_take_latest = take_edge - last_reset_edge;
+  if (stray_edge >= 0)
+    fail($sformatf("%s: a stray response %0d clk_cfg edges after the request", what, stray_edge));
+
+  // Responses: a request taken before the reset may lose its response, one taken after
+  // the release must have it at its usual edge
+  if (taken_early && with_reset && response_edge > last_reset_edge)
+    fail($sformatf("%s: taken before the reset, answered at clk_cfg edge %0d after the release", what,
+                   response_edge - last_reset_edge));
+  if ((taken_late || (taken_early && !with_reset)) && response_edge < 0)
+    fail($sformatf("%s: no response after the take", what));
+  if (response_edge >= 0 && (taken_late || (taken_early && response_edge <= lead) || !with_reset)) begin
+    if (response_edge - take_edge != response_edges)
+      fail($sformatf("%s: answered %0d clk_cfg edges after the take, not %0d", what, response_edge - take_edge, response_edges));
+    if (response != RESP_OKAY) fail($sformatf("%s: answered %b, expected OKAY", what, response));
+    expected = kind == HELD_READ_TAP ? HELD_TAP : taken_late ? 32'd12 : HELD_OFFSET_CK;
+    if (!is_write && data != expected)
+      fail($sformatf("%s: read data %h, expected %h", what, data, expected));
+  end
+
+  // Effects: none may come from an edge of the reset, and a request taken after the
+  // release acts at its usual distance from the take
+  if (kind == HELD_ALIGN || kind == HELD_CONTROL) begin
+    effect = kind == HELD_ALIGN ? held_gap_cycle : held_bypass_cycle;
+    effect_delay = kind == HELD_ALIGN ? held_align_effect : held_bypass_effect;
+    effect_name = kind == HELD_ALIGN ? "ALIGN" : "BYPASS";
+    implied = effect - effect_delay;
+    if (!with_reset) begin
+      if (effect < 0) fail($sformatf("%s: no effect at the outputs", what));
+    end else if (effect >= 0 && implied > start + 2 * lead && implied <= start + 2 * last_reset_edge) begin
+      fail($sformatf("%s: %s acted in core cycle %0d, as for a take at clk_cfg edge %0d of the configuration reset",
+                     what, effect_name, effect, (implied - start + 1) / 2 - lead));
+    end else if (effect >= 0 && take < 0) begin
+      fail($sformatf("%s: %s acted in core cycle %0d with no take", what, effect_name, effect));
+    end else if (effect >= 0 && implied != take) begin
+      fail($sformatf("%s: %s acted in core cycle %0d, %0d core cycles after the take, not %0d", what, effect_name,
+                     effect, effect - take, effect_delay));
+    end else if (effect < 0 && taken_late) begin
+      fail($sformatf("%s: taken after the release, %s had no effect", what, effect_name));
+    end else if (effect < 0 && taken_early) begin
+      note($sformatf("%s: taken before the reset, %s had no effect", what, effect_name));
+    end
+  end
+endtask
+
+// The X pair after an ALIGN: aligned again and every output valid
+task automatic held_realign(string what);
+  logic [31:0] state;
+  for (int poll = 0; poll < 16; poll++) begin
+    read_expect(ADDR_STATE, state);
+    if (state[4:0] == 5'h1F) break;
+    core_cycles(8);
+  end
+  if (state[4:0] != 5'h1F) fail($sformatf("%s: STATE reads %h, the lanes did not align again", what, state));
+  wait_outputs_valid(4'hF);
+  core_cycles(20);
+endtask
+
+// A large estimate for the BYPASS trials
+// A phase step of the tone moves the estimate by the step, 4096 LSB a turn. Each step
+// brings it back to about 0.2 turn, because steps that only added up would wrap.
+localparam int HELD_ESTIMATE = 819;
+
+task automatic held_estimate(string what);
+  logic [31:0] data;
+  int estimate;
+  read_expect(ADDR_ESTIMATE, data);
+  estimate = int'(signed'(data[11:0]));
+  tone_event_turns = real'(HELD_ESTIMATE - estimate) / 4096.0;
+  tone_event_kind = TONE_EVENT_STEP;
+  tone_event_index = adc_index[CONV_C] + 8;
+  core_cycles(100);
+  tone_event_kind = 0;
+  read_expect(ADDR_ESTIMATE, data);
+  note($sformatf("%s: ESTIMATE %0d before the step, %0d after", what, estimate, int'(signed'(data[11:0]))));
+  if (int'(signed'(data[11:0])) < HELD_ESTIMATE / 2)
+    fail($sformatf("%s: ESTIMATE reads %h, too small to tell BYPASS at the outputs", what, data));
+endtask
+
+task automatic test_reset_cfg_hold();
+  longint take;
+  bit released;
+  string what;
+  lane_source[LANE_CK] = SOURCE_TONE;
+  bring_up_pattern();
+  write_expect(tap_address(3, 2), HELD_TAP);
+
+  // ALIGN of the X pair, with the Y pair left to run on untouched. The first two
+  // trials have no reset and give the distance from the take to the effect.
+  for (int trial = -2; trial < 10; trial++) begin
+    for (int lane = 0; lane < 2; lane++) begin
+      stay_valid[lane] = 1'b0;
+      continuity_check[lane] = 1'b0;
+      latency_pending[lane] = 1;
+    end
+    pair_check = 1'b0;
+    if (trial < 0) begin
+      held_request(HELD_ALIGN, 0, 1'b0, 1'b0, take, released);
+      note($sformatf("ALIGN without a reset: taken in core cycle %0d, xi invalid from cycle %0d", take, held_gap_cycle));
+      if (held_gap_cycle >= 0 && held_align_effect >= 0 && held_gap_cycle - take != held_align_effect)
+        fail($sformatf("two ALIGN writes without a reset showed %0d and %0d core cycles after their takes",
+                       held_align_effect, held_gap_cycle - take));
+      if (held_gap_cycle >= 0) held_align_effect = int'(held_gap_cycle - take);
+    end else begin
+      held_request(HELD_ALIGN, trial / 2, trial % 2 != 0, 1'b1, take, released);
+    end
+    core_cycles(60);
+    held_realign($sformatf("ALIGN trial %0d", trial));
+    set_lane_checks(1'b1, 1'b1);
+  end
+
+  // Reads of a setting, which the reset returns to 12, and of a tap, which it keeps
+  for (int trial = 0; trial < 20; trial++) begin
+    write_expect(ADDR_OFFSET_CK, HELD_OFFSET_CK);
+    held_request(trial < 10 ? HELD_READ_SETTING : HELD_READ_TAP, (trial % 10) / 2, trial % 2 != 0, 1'b1, take, released);
+    core_cycles(8);
+  end
+  read_check(tap_address(3, 2), '1, HELD_TAP, "tap kept through the configuration resets");
+  read_check(ADDR_STATE, 32'h1F, 32'h1F, "lanes after the configuration resets");
+
+  // CONTROL with BYPASS, seen against a tap of 1.0 on every lane and a large estimate.
+  // The reset clears a write taken before it, so only one taken after the release stays.
+  set_lane_checks(1'b0, 1'b0);
+  for (int lane = 0; lane < 4; lane++) write_expect(tap_address(lane, 0), 32'h4000);
+  for (int trial = -2; trial < 10; trial++) begin
+    what = $sformatf("CONTROL trial %0d", trial);
+    held_estimate(what);
+    if (trial < 0) begin
+      held_request(HELD_CONTROL, 0, 1'b0, 1'b0, take, released);
+      note($sformatf("CONTROL without a reset: taken in core cycle %0d, BYPASS from cycle %0d", take, held_bypass_cycle));
+      if (held_bypass_cycle >= 0 && held_bypass_effect >= 0 && held_bypass_cycle - take != held_bypass_effect)
+        fail($sformatf("two CONTROL writes without a reset showed BYPASS %0d and %0d core cycles after their takes",
+                       held_bypass_effect, held_bypass_cycle - take));
+      if (held_bypass_cycle >= 0) held_bypass_effect = int'(held_bypass_cycle - take);
+      read_check(ADDR_CONTROL, '1, CONTROL_BYPASS, what);
+    end else begin
+      held_request(HELD_CONTROL, trial / 2, trial % 2 != 0, 1'b1, take, released);
+      read_check(ADDR_CONTROL, '1, released ? CONTROL_BYPASS : 32'h0, $sformatf("CONTROL after %s", what));
+    end
+    write_expect(ADDR_CONTROL, 32'h0);
+    core_cycles(20);
+  end
+  for (int lane = 0; lane < 4; lane++) write_expect(tap_address(lane, 0), 32'h0);
+
+  $display("FIGURE reset_cfg_hold_take_edges %0d", held_take_latest);
+  if (held_fall_ready == 0) fail("no trial had a ready output high at the fall of rst_cfg_n");
+  if (held_fall_bvalid == 0) fail("no trial had BVALID high at the fall of rst_cfg_n");
+  if (held_fall_rvalid == 0) fail("no trial had RVALID high at the fall of rst_cfg_n");
+endtask
+
+// DELAY steps in traffic
+// With BYPASS each output is four times the L0 word of 6 + DELAY cycles before, and
+// every data lane carries words left invalid at random. A write taken at edge W sets
+// the delay buffers' read address at W+2c, the word read there is X in the next
+// cycle, and the Farrow output holds it 6 cycles later: the first output of the new
+// DELAY is in the cycle that ends 10 core cycles after W.
+localparam int STEP_OUTPUT_CYCLES = 10;
+localparam longint STEP_NONE = 64'h7FFF_FFFF_FFFF_FFFF;
+
+bit step_check = 1'b0;
+int step_from [4] = '{19, 19, 19, 19};
+int step_to [4] = '{19, 19, 19, 19};
+longint step_change = STEP_NONE;
+longint step_base [4];
+longint step_compared = 0;
+longint step_invalid = 0;
+int step_changes = 0;
+
+// Pattern index of the L0 word that the output of cycle shows at delay
+function automatic int step_word(int lane, longint cycle, int delay);
+  longint index;
+  index = (cycle - 6 - delay - step_base[lane]) % PATTERN_SPAN;
+  return int'(index < 0 ? index + PATTERN_SPAN : index);
+endfunction
+
+function automatic logic [39:0] plain_output(int lane, int index);
+  logic [31:0] word;
+  logic [39:0] result;
+  word = pattern_word(lane, index);
+  for (int k = 0; k < 4; k++) result[10 * k +: 10] = {word[8 * k +: 8], 2'b00};
+  return result;
+endfunction
+
+function automatic string step_name(int lane);
+  if (step_from[lane] == step_to[lane]) return $sformatf("DELAY of %s at %0d", lane_name(lane), step_from[lane]);
+  return $sformatf("DELAY of %s from %0d to %0d", lane_name(lane), step_from[lane], step_to[lane]);
+endfunction
+
+always @(posedge clk_core) begin
+  longint cycle;
+  int delay, index;
+  logic valid;
+  logic [39:0] data;
+  string place;
+  cycle = core_cycle;
+  if (step_check) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      delay = cycle >= step_change ? step_to[lane] : step_from[lane];
+      index = step_word(lane, cycle, delay);
+      valid = drawn_valid(lane, index);
+      data = valid ? plain_output(lane, index) : '0;
+      step_compared++;
+      if (!valid) step_invalid++;
+      if (out_valid[lane] !== valid || out_data[lane] !== data) begin
+        if (step_change == STEP_NONE) place = $sformatf("cycle %0d", cycle);
+        else if (cycle == step_change - 1) place = "last output of the old DELAY";
+        else if (cycle == step_change) place = "first output of the new DELAY";
+        else place = $sformatf("output %0d cycles after the change", cycle - step_change);
+        fail($sformatf("%s, %s: valid %b data %h (word %0d), expected valid %b word %0d", step_name(lane), place,
+                       out_valid[lane], out_data[lane], out_valid[lane] ? pattern_index(lane, out_data[lane]) : -1,
+                       valid, index));
+      end
+    end
+  end
+end
+
+// Fix the valid bits of two words of a lane to differ, keeping a bit fixed earlier
+function automatic void force_apart(int lane, int first, int second, logic first_valid);
+  int first_key, second_key;
+  first_key = PATTERN_SPAN * lane + first;
+  second_key = PATTERN_SPAN * lane + second;
+  if (forced_valid.exists(first_key) && forced_valid.exists(second_key)) return;
+  if (forced_valid.exists(second_key)) forced_valid[first_key] = !forced_valid[second_key];
+  else begin
+    if (!forced_valid.exists(first_key)) forced_valid[first_key] = first_valid;
+    forced_valid[second_key] = !forced_valid[first_key];
+  end
+endfunction
+
+// One DELAY write, taken at an edge chosen far enough ahead that the words around the
+// change have not yet left the converters. On each lane that changes, the words of
+// the old and the new DELAY get opposite valid bits in the last output cycle of the
+// old DELAY and in the first of the new one.
+task automatic delay_step(int step, int target [4]);
+  longint take, change;
+  int most;
+  logic [31:0] value;
+  string what;
+  most = 0;
+  value = '0;
+  for (int lane = 0; lane < 4; lane++) begin
+    if (step_from[lane] > most) most = step_from[lane];
+    if (target[lane] > most) most = target[lane];
+    value[8 * lane +: 8] = 8'(target[lane]);
+  end
+  what = $sformatf("DELAY step %0d to %h", step, value);
+  @(posedge clk_cfg);
+  take = edge_cycle + 2 * ((most + 64) / 2);
+  change = take + STEP_OUTPUT_CYCLES;
+  for (int lane = 0; lane < 4; lane++) begin
+    if (target[lane] == step_from[lane]) continue;
+    step_changes++;
+    for (longint cycle = change - 1; cycle <= change; cycle++)
+      force_apart(lane, step_word(lane, cycle, step_from[lane]), step_word(lane, cycle, target[lane]), (step + lane) % 2 != 0);
+  end
+  step_to = target;
+  step_change = change;
+  wait_edge(take - WRITE_LEAD, what);
+  write_at_edge(ADDR_DELAY, value, take, what);
+  while (core_cycle < change + most + 40) @(posedge clk_core);
+  step_from = target;
+  step_change = STEP_NONE;
+endtask
+
+// Words are paired on even and odd core cycles counted from the core reset, and takes
+// fall on clk_cfg edges. The steps therefore run twice, after core resets released one
+// core cycle apart, so that the change meets both halves of a packed word.
+task automatic test_delay_step();
+  int steps [6][4] = '{'{21, 20, 18, 19}, '{19, 22, 20, 17}, '{24, 19, 17, 20}, '{19, 18, 22, 21},
+                       '{127, 4, 100, 21}, '{4, 127, 19, 60}};
+  lane_source[LANE_CK] = SOURCE_TONE;
+  bring_up_pattern();
+  set_lane_checks(1'b0, 1'b0);
+  write_expect(ADDR_CONTROL, CONTROL_BYPASS);
+  for (int pass = 0; pass < 2; pass++) begin
+    valid_random = '0;
+    write_expect(ADDR_DELAY, 32'h13131313);
+    for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 19;
+    @(posedge clk_cfg);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (16 + pass) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    core_cycles(8);
+    align(3'b111);
+    wait_outputs_valid(4'hF);
+    valid_random = 4'hF;
+    core_cycles(160);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (decoded_cycle[lane] < core_cycle - 40) fail($sformatf("out_%s shows no pattern word in BYPASS", lane_name(lane)));
+      step_base[lane] = l0_base(lane);
+      step_from[lane] = 19;
+    end
+    step_check = 1'b1;
+    core_cycles(100);
+    for (int step = 0; step < 6; step++) delay_step(step + 6 * pass, steps[step]);
+    step_check = 1'b0;
+  end
+  $display("FIGURE delay_step_lane_changes %0d", step_changes);
+  note($sformatf("%0d output words compared, %0d of them invalid", step_compared, step_invalid));
+  if (step_invalid < step_compared / 4 || step_invalid > 3 * step_compared / 4)
+    fail($sformatf("%0d of %0d output words invalid, not about half", step_invalid, step_compared));
+  write_expect(ADDR_CONTROL, 32'h0);
+  valid_random = '0;
+endtask
+
+// These two tests run in processes of their own, which run_test starts and
+// waits for. Inlined into the test selection, they made the one function
+// that the compiled bench builds from it too slow to compile.
+localparam int RESET_CFG_HOLD_PROCESS = 0;
+localparam int DELAY_STEP_PROCESS = 1;
+
+bit [1:0] process_start = '0;
+bit [1:0] process_done = '0;
+
+initial begin : reset_cfg_hold_process
+  wait (process_start[RESET_CFG_HOLD_PROCESS]);
+  test_reset_cfg_hold();
+  process_done[RESET_CFG_HOLD_PROCESS] = 1'b1;
+end
+
+initial begin : delay_step_process
+  wait (process_start[DELAY_STEP_PROCESS]);
+  test_delay_step();
+  process_done[DELAY_STEP_PROCESS] = 1'b1;
+end
+
+task automatic run_in_process(int index);
+  process_start[index] = 1'b1;
+  wait (process_done[index]);
+endtask
+
+// +before=NAME,NAME runs those of the two tests above ahead of +test in the
+// same simulation, so that sign-off's twelve runs can hold them.
+task automatic run_before_tests();
+  string names;
+  int start = 0;
+  if (!$value$plusargs("before=%s", names)) return;
+  for (int i = 0; i <= names.len(); i++) begin
+    if (i == names.len() || names[i] == ",") begin
+      case (names.substr(start, i - 1))
+        "reset_cfg_hold": run_in_process(RESET_CFG_HOLD_PROCESS);
+        "delay_step": run_in_process(DELAY_STEP_PROCESS);
+        default: fail($sformatf("+before names %s, which is not a test that runs first", names.substr(start, i - 1)));
+      endcase
+      start = i + 1;
+    end
+  end
+endtask
