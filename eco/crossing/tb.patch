diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,8 +71,8 @@
 Runs
 ----
 
-Each run is one ``+test=NAME``. All twelve take about 7 s of processor time
-in Verilator, most of it in ``lms``, ``align`` and ``control_align``.
+Each run is one ``+test=NAME``. All fifteen take about 7 s of processor
+time in Verilator, most of it in ``lms``, ``align`` and ``control_align``.
 
 .. list-table::
    :header-rows: 1
@@ -159,6 +159,26 @@
        cleared and set with a change of the bits; then a closed loop
        against the model with ``CONTROL`` written in traffic at exact
        cycles
+   * - ``crossing_latency``
+     - every field and the tap write written in traffic at an exact cycle,
+       and taps and ``ESTIMATE`` read at exact cycles while they move, in a
+       closed loop compared with the model; then the first read after a
+       tap write, a ``STATUS`` clear and an ``ALIGN`` that shows the
+       command, swept in steps of one ``clk_cfg`` cycle (printed as
+       ``FIGURE crossing_tap_write_read_cycles`` and likewise
+       ``status_clear`` and ``align``, all 4)
+   * - ``crossing_core_reset``
+     - the core alone in reset: every configuration register written and
+       read back during the reset and in the first ``clk_cfg`` cycle after
+       it, core-domain addresses answering SLVERR with data 0, and the
+       settings written during the reset in use after it (design review
+       finding F1)
+   * - ``crossing_read_after_write``
+     - writes as fast as the handshake takes them and reads right after a
+       response, in a closed loop compared with the model; then a read in
+       the first cycle of ``BVALID`` and one after the response for each
+       command, two aligns one take apart, and a clear and two tap writes
+       one take apart
 
 The clock-lane latency is measured with a tap of 1.0 on ``xi`` and a phase
 step of 0.4 turn on a clean tone. Before the step the estimate is exactly
@@ -222,9 +242,10 @@
 
    python3 tests/cases/terr_invert/gen_polarity.py
 
-From release 1.5 the four fields of one ``CONTROL`` write act on the LMS
+In release 1.5 the four fields of one ``CONTROL`` write act on the LMS
 update of one core cycle, the one that ends with the edge at which the
-master sees ``BVALID``. ``control_align`` uses the single-update trials of
+master sees ``BVALID``. From release 1.6 they act one update later
+(``CONTROL_LATENCY`` in ``jc_tb_pkg.sv``), and the sweeps expect 1. ``control_align`` uses the single-update trials of
 ``terr_invert`` and places the update from -4 to 6 core cycles around that
 cycle. Every lane must show the old fields up to some distance and the new
 ones from there on, and that distance must be 0 in every sweep. A lane that
@@ -259,6 +280,11 @@
 
    python3 tests/cases/control_align/gen_align.py
 
+From release 1.6 the copies in the core add a cycle to every field, so the
+bench takes each timed write one core cycle earlier and the same vectors
+hold. The model's tests show that a field set one cycle earlier with the
+copies gives the run of release 1.5's model.
+
 ``make align-bench-test`` runs the test on release 1.5's sources.
 ``make align-bench-bad`` runs it on release 1.4's RTL, which must fail with
 the old-sign updates, the -1 latencies and tap reads that differ from the
@@ -268,12 +294,23 @@
 reaches the core. The bench makes one with a burst of converter edges at
 about five times the core rate, which adds 24 words in a few core cycles.
 
-The configuration side samples the core-in-reset flag once per
-configuration cycle, so a read taken one core cycle after a core reset has
-cleared the core registers is still answered OKAY. ``reset_core`` sweeps a
-FILL read across the arrival of a core reset in half-cycle steps, and two of
-the eight points land in that cycle. Such a read must show every lane at its
-reset value of zero, never a mix of zero and another value.
+The configuration side samples the core-in-reset flag once per configuration
+cycle, so up to release 1.5 a read taken one core cycle after a core reset
+has cleared the core registers is still answered OKAY. ``reset_core`` sweeps
+a FILL read across the arrival of a core reset in half-cycle steps, and two
+of the eight points land in that cycle. Such a read must show every lane at
+its reset value of zero, never a mix of zero and another value. From release
+1.6 (and ``bagan_jc_lr`` 1.1) a read returns the core state of the cycle
+that starts at its address edge, one cycle earlier, so the same read shows
+the fills from before the reset. A core register that loads in every cycle,
+such as a reader's ``fill_q``, holds its reset value only while the
+configuration side answers SLVERR, so no read can see that value. A wrong
+reset value of ``fill_q`` is out of reach of every port in release 1.6 and
+``bagan_jc_lr`` 1.1 (run r29 kept one as a surviving mutant of
+``bagan_jc_lr`` 1.0, whose sign-off runs leave out ``reset_core``). The same
+reset value planted in every reader fails ``reset_core`` on ``bagan_jc_lr``
+1.0 and passes every run on 1.1, and sign-off's mutants check keeps it as a
+survivor of both crossing configurations.
 
 The regressor's history is cleared by a core reset. The LMS can use it no
 earlier than about 50 cycles after the reset, once the lanes are aligned
@@ -287,6 +324,75 @@
 entry deeper than that has been shifted out before the LMS can use it, and
 no port shows it.
 
+Configuration crossing (release 1.6)
+------------------------------------
+
+The crossing runs write and read at chosen ``clk_cfg`` edges. A write
+starts 4 core cycles ahead of its take and a read 2 ahead of the edge that
+registers its address, and each checks the handshake's timing on the way.
+Their cases in ``tests/cases/crossing/`` hold two timed entries besides the
+release kinds: kind 7, a write taken at the edge that starts its model
+cycle, and kind 8, a read whose address is registered there, with the
+value that the model holds in that cycle. Writes and reads run on channels
+of their own, so a read can be registered in the cycle after a write's
+response while the write channel goes on. Configuration writes can be taken
+every 6 core cycles and core-domain writes every 8, reads every 6. As in
+``control_align``, a late case with every timed entry one cycle later takes
+over when the ``clk_cfg`` edges fall on the other parity.
+
+These tasks read the handshake outputs and the cycle count as they stood
+at the falling core edge before each ``clk_cfg`` edge. We do this because
+Verilator resumes a task waiting on the edge after the registers of that
+edge have loaded, and the simulator in ``tools/`` before, and the timed
+entries depend on the exact edge.
+
+Both model cases run closed loop from converged taps, with the timing error
+valid throughout except around the two ``DELAY`` writes. The generator
+checks that moving any one timed entry by a cycle, either way, changes the
+outputs or a read, so the comparison fixes the cycle of every field, of
+the tap write and of every read snapshot. Two entries are the exceptions.
+``SETTLE`` is read only at a restart of the tracker, which comes at most on
+every other sample, and the writes fall on one parity of them, so its
+write shows a move to the earlier cycle only, and the write that ends the
+restarts a move to the later one. The ``OFFSET`` and ``OFFSET_CK`` writes
+act only at the next align, which no write can reach within a cycle, so
+the run shows only that they leave the outputs alone. ``LOOP.L`` moves
+each tap's regressor one cycle after the tap before it, which the model
+follows.
+
+A command's effect on a register and the read snapshot are seen together.
+For a tap write, a ``STATUS`` clear of ``TONE_LOSS`` and an ``ALIGN`` of
+the X pair, ``crossing_latency`` registers a read from 2 core cycles before
+the take to 8 after it, one trial per ``clk_cfg`` cycle. The tap register
+and ``STATUS`` take the command at the third core edge after the take and
+the core read register samples the cycle that starts at the read's address
+edge, so the first read that shows the command is the one 4 core cycles
+after the take: the earliest read after a response, with ``ARVALID`` in the
+first cycle of ``BVALID``. Release 1.5 gives 2 for all three.
+
+``crossing_core_reset`` holds ``rst_core_n`` low with ``rst_cfg_n`` high for
+each configuration register in turn. During the reset the register reads
+its value from before, takes a new one with OKAY and reads it back, and
+the read whose address is registered at the first ``clk_cfg`` edge after the
+release returns it too. A write taken in the first ``clk_cfg`` cycle after
+the release must hold. Every core-domain address answers SLVERR with data 0
+during the reset, and so does ``STATUS`` read in the first ``clk_cfg`` cycle
+after it, because the core still counts as in reset there. The ``DELAY``
+written during the resets must move the data latency by its 20 cycles after
+the lanes are aligned again, which shows that the copies took it.
+
+Regenerate the crossing cases after a change of the model with
+``make crossing-vectors``, which patches both models and checks that
+``bagan_jc_lr`` 1.1's gives the same vectors.
+
+``make crossing-bench-bad`` runs ``crossing_latency`` on release 1.5's RTL,
+which must fail with outputs and reads that differ from the model and the
+three sweeps at 2, and ``crossing_core_reset`` on the release 1.6 RTL of
+``tests/cases/crossing/copy_read_bad.sed``, which reads the configuration
+registers through copies that take the core reset and must fail with
+reset values during the reset and after it. ``make lr-crossing-bench-bad``
+does the same for ``bagan_jc_lr`` 1.0 and 1.1.
+
 The design's own assertions are switched off until ``start_all`` has applied
 and released every reset, because the state before the first reset is
 undefined and a random start can move a Gray launch register by several
diff -ruN a/tb/bagan_jc_tb_tests.svh b/tb/bagan_jc_tb_tests.svh
--- a/tb/bagan_jc_tb_tests.svh
+++ b/tb/bagan_jc_tb_tests.svh
@@ -6,6 +6,9 @@
     "align": return 200000;
     "terr_invert": return 100000;
     "control_align": return 150000;
+    "crossing_latency": return 60000;
+    "crossing_core_reset": return 60000;
+    "crossing_read_after_write": return 60000;
     default: return 60000;
   endcase
 endfunction
@@ -24,6 +27,9 @@
     "status": test_status();
     "terr_invert": test_terr_invert();
     "control_align": test_control_align();
+    "crossing_latency": test_crossing_latency();
+    "crossing_core_reset": test_crossing_core_reset();
+    "crossing_read_after_write": test_crossing_read_after_write();
     default: fail($sformatf("unknown test %s", name));
   endcase
 endtask
@@ -196,6 +202,7 @@
   estimate_sum = 0;
   position = script_position;
   count = param[position++];
+  start_timed_channels();
   for (int op = 0; op < count; op++) begin
     cycle = param[position];
     kind = param[position + 1];
@@ -203,6 +210,7 @@
     value = param[position + 3];
     mask = param[position + 4];
     position += 5;
+    if (kind == OP_WRITE_AT || kind == OP_READ_AT) continue;
     // A timed write starts early and waits for its own edge
     while (!model_locked || core_cycle - model_shift < cycle - (kind == 5 ? 16 : 0)) @(posedge clk_cfg);
     case (kind)
@@ -224,7 +232,7 @@
         estimate_count = 0;
       end
       5: begin
-        if (late_case != "" && ((model_shift + cycle + 1 - core_cycle - write_lead) & 1) != 0) begin
+        if (late_case != "" && ((model_shift + cycle + 1 - CONTROL_LATENCY - core_cycle - write_lead) & 1) != 0) begin
           note($sformatf("configuration edges on the other parity, so case %s takes over", late_case));
           load_case(late_case, late_stream, late_folder);
           late_case = "";
@@ -1814,8 +1822,8 @@
                      what, distance, sweep_latency));
   if (sweep_latency == 99)
     fail($sformatf("%s: no trial from %0d to %0d cycles from BVALID shows the new fields", what, SWEEP_FIRST, SWEEP_LAST));
-  else if (sweep_latency != 0)
-    fail($sformatf("%s: acts on the LMS %0d core cycles from BVALID, not 0", what, sweep_latency));
+  else if (sweep_latency != CONTROL_LATENCY)
+    fail($sformatf("%s: acts on the LMS %0d core cycles from BVALID, not %0d", what, sweep_latency, CONTROL_LATENCY));
   if (figure != "") $display("FIGURE control_align_%s_latency_cycles %0d", figure, sweep_latency);
 endtask
 
@@ -1861,9 +1869,11 @@
 // Closed loop against the model
 // Writes of kind 5 in the case's script are timed. The master must see BVALID at the edge
 // that ends the model cycle after the one in which the model takes the write, so that the
-// LMS update of that cycle is the first with the new fields. Configuration edges fall on
-// every other core cycle, so the late case, whose timed writes are one cycle later, takes
-// over when they fall on the other parity. The two cases agree up to the first timed write.
+// LMS update of that cycle is the first with the new fields. From release 1.6 the copies
+// add a cycle, so the write is taken a cycle earlier and the vectors of release 1.5 hold.
+// Configuration edges fall on every other core cycle, so the late case, whose timed
+// writes are one cycle later, takes over when they fall on the other parity. The two
+// cases agree up to the first timed write.
 int write_lead;
 string late_case = "";
 string late_stream;
@@ -1871,7 +1881,7 @@
 
 task automatic timed_write(int cycle, logic [11:0] address, logic [31:0] value);
   longint response;
-  response = model_shift + cycle + 1;
+  response = model_shift + cycle + 1 - CONTROL_LATENCY;
   while (core_cycle + write_lead < response) @(posedge clk_cfg);
   if (core_cycle + write_lead != response) begin
     fail($sformatf("timed write of %h for model cycle %0d: started %0d core cycles late", value, cycle,
@@ -1881,7 +1891,7 @@
   write_expect(address, value);
   if (last_write_response != response)
     fail($sformatf("timed write of %h for model cycle %0d: BVALID seen in model cycle %0d", value, cycle,
-                   last_write_response - model_shift - 1));
+                   last_write_response - model_shift - 1 + CONTROL_LATENCY));
 endtask
 
 task automatic control_model_run();
@@ -1900,3 +1910,5 @@
   terr_return_inverted = '0;
   read_check(ADDR_STATE, 32'h1F, 32'h1F, "lanes at the end of the closed-loop run");
 endtask
+
+`include "jc_crossing_tests.svh"
diff -ruN a/tb/jc_crossing_tests.svh b/tb/jc_crossing_tests.svh
--- a/tb/jc_crossing_tests.svh
+++ b/tb/jc_crossing_tests.svh
@@ -0,0 +1,514 @@
+// Runs of the configuration crossing (release 1.6), included after the release runs
+
+localparam string CROSSING_CASES = "tests/cases/crossing";
+
+// Core cycles from the master's first valid to the take, and to the read's address edge
+localparam int WRITE_LEAD = 4;
+localparam int READ_LEAD = 2;
+
+// A read whose address edge is this many core cycles after a command's take is the
+// first to see the command's effect: the earliest read after the write's response
+localparam int COMMAND_READ_DISTANCE = 4;
+
+localparam logic [31:0] THR_NORMAL = 32'h02000100;
+localparam logic [31:0] THR_LOST = 32'h1FFF1FFF;
+
+// Handshake outputs as they stand before each clk_cfg edge
+// Simulators differ in whether a process resumed at an edge sees the registers and
+// core_cycle from before it or after it, so the crossing runs read copies taken at
+// the falling core edge before. edge_cycle names the coming rising edge by the core
+// cycle that it ends, as take and response edges are named elsewhere.
+longint edge_cycle = 0;
+logic seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
+logic [1:0] seen_bresp, seen_rresp;
+logic [31:0] seen_rdata;
+
+always @(negedge clk_core) begin
+  edge_cycle = core_cycle;
+  seen_awready = s_axi_awready;
+  seen_wready = s_axi_wready;
+  seen_bvalid = s_axi_bvalid;
+  seen_bresp = s_axi_bresp;
+  seen_arready = s_axi_arready;
+  seen_rvalid = s_axi_rvalid;
+  seen_rresp = s_axi_rresp;
+  seen_rdata = s_axi_rdata;
+end
+
+// Accesses at chosen edges
+// Each task starts driving at once, so the caller must be at a clk_cfg edge.
+task automatic write_at_edge(logic [11:0] address, logic [31:0] value, longint take, string what,
+                             logic [1:0] expected = RESP_OKAY);
+  int waited;
+  s_axi_awaddr <= #DRIVE address;
+  s_axi_wdata <= #DRIVE value;
+  s_axi_wstrb <= #DRIVE 4'hF;
+  s_axi_awvalid <= #DRIVE 1'b1;
+  s_axi_wvalid <= #DRIVE 1'b1;
+  waited = 0;
+  do begin
+    @(posedge clk_cfg);
+    waited++;
+  end while (!(seen_awready && seen_wready) && waited < AXI_TIMEOUT);
+  s_axi_awvalid <= #DRIVE 1'b0;
+  s_axi_wvalid <= #DRIVE 1'b0;
+  if (!(seen_awready && seen_wready)) begin
+    fail($sformatf("%s: write of %h to %h not taken", what, value, address));
+    return;
+  end
+  last_write_take = edge_cycle;
+  if (edge_cycle != take)
+    fail($sformatf("%s: write of %h to %h taken %0d core cycles off its edge", what, value, address, edge_cycle - take));
+  if (address == ADDR_DELAY) for (int lane = 0; lane < 4; lane++) lane_delay[lane] = (value >> (8 * lane)) & 8'hFF;
+  s_axi_bready <= #DRIVE 1'b1;
+  waited = 0;
+  do begin
+    @(posedge clk_cfg);
+    waited++;
+  end while (!seen_bvalid && waited < AXI_TIMEOUT);
+  s_axi_bready <= #DRIVE 1'b0;
+  if (!seen_bvalid) begin
+    fail($sformatf("%s: write of %h to %h got no response", what, value, address));
+    return;
+  end
+  last_write_response = edge_cycle;
+  if (edge_cycle - last_write_take != (core_address(address) ? 4 : 2))
+    fail($sformatf("%s: write to %h answered %0d core cycles after the take", what, address, edge_cycle - last_write_take));
+  if (seen_bresp != expected)
+    fail($sformatf("%s: write of %h to %h answered %b, expected %b", what, value, address, seen_bresp, expected));
+endtask
+
+// The address is registered at the edge that ends core cycle registered
+task automatic read_at_edge(logic [11:0] address, longint registered, string what, output logic [31:0] data,
+                            input logic [1:0] expected = RESP_OKAY);
+  int waited;
+  data = '0;
+  s_axi_araddr <= #DRIVE address;
+  s_axi_arvalid <= #DRIVE 1'b1;
+  waited = 0;
+  do begin
+    @(posedge clk_cfg);
+    waited++;
+  end while (!seen_arready && waited < AXI_TIMEOUT);
+  s_axi_arvalid <= #DRIVE 1'b0;
+  if (!seen_arready) begin
+    fail($sformatf("%s: read of %h not taken", what, address));
+    return;
+  end
+  last_read_take = edge_cycle;
+  if (edge_cycle != registered + 2)
+    fail($sformatf("%s: read of %h registered %0d core cycles off its edge", what, address, edge_cycle - 2 - registered));
+  s_axi_rready <= #DRIVE 1'b1;
+  @(posedge clk_cfg);
+  s_axi_rready <= #DRIVE 1'b0;
+  if (!seen_rvalid) begin
+    fail($sformatf("%s: read of %h gave no data one clk_cfg cycle after the take", what, address));
+    return;
+  end
+  data = seen_rdata;
+  if (seen_rresp != expected) fail($sformatf("%s: read of %h answered %b, expected %b", what, address, seen_rresp, expected));
+endtask
+
+// Wait for the clk_cfg edge that ends core cycle target
+task automatic wait_edge(longint target, string what);
+  while (edge_cycle < target) @(posedge clk_cfg);
+  if (edge_cycle != target) fail($sformatf("%s: the bench reached its edge %0d core cycles late", what, edge_cycle - target));
+endtask
+
+// Timed accesses of the model cases
+// Writes and reads each have a channel of their own, which takes the entries of its kind
+// in order. The generator spaces them as the handshakes allow.
+task automatic timed_channel(int kind);
+  int position, cycle;
+  logic [11:0] address;
+  logic [31:0] value, mask, data;
+  longint target;
+  string what;
+  for (int op = 0; op < param[script_position]; op++) begin
+    position = script_position + 1 + 5 * op;
+    if (param[position + 1] != kind) continue;
+    cycle = param[position];
+    address = 12'(param[position + 2]);
+    value = param[position + 3];
+    mask = param[position + 4];
+    what = $sformatf("model cycle %0d", cycle);
+    target = model_shift + cycle - 1;
+    wait_edge(target - (kind == OP_WRITE_AT ? WRITE_LEAD : READ_LEAD), what);
+    if (kind == OP_WRITE_AT) begin
+      write_at_edge(address, value, target, what);
+    end else begin
+      read_at_edge(address, target, what, data);
+      if ((data & mask) != (value & mask))
+        fail($sformatf("%s: register %h reads %h, the model has %h", what, address, data & mask, value & mask));
+    end
+  end
+endtask
+
+// Configuration edges fall on every other core cycle. When they fall on the other parity
+// from the case's, its late case, whose timed accesses are one cycle later, takes over.
+task automatic start_timed_channels();
+  int position;
+  longint first;
+  first = -1;
+  for (int op = 0; op < param[script_position] && first < 0; op++) begin
+    position = script_position + 1 + 5 * op;
+    if (param[position + 1] == OP_WRITE_AT) first = param[position] - WRITE_LEAD;
+    if (param[position + 1] == OP_READ_AT) first = param[position] - READ_LEAD;
+  end
+  if (first < 0) return;
+  wait (model_locked);
+  @(posedge clk_cfg);
+  if (((model_shift + first - 1 - edge_cycle) & 1) != 0) begin
+    if (late_case == "") begin
+      fail("timed accesses fall between clk_cfg edges, and the case has no late case");
+      return;
+    end
+    note($sformatf("configuration edges on the other parity, so case %s takes over", late_case));
+    load_case(late_case, late_stream, late_folder);
+    late_case = "";
+  end
+  fork
+    timed_channel(OP_WRITE_AT);
+    timed_channel(OP_READ_AT);
+  join_none
+endtask
+
+task automatic crossing_model_run(string case_name);
+  terr_return_inverted = '0;
+  late_case = {case_name, "_late"};
+  late_stream = "jitter";
+  late_folder = CROSSING_CASES;
+  model_run(case_name, "jitter", CROSSING_CASES);
+  late_case = "";
+  core_cycles(40);
+  read_check(ADDR_STATE, 32'h1F, 32'h1F, $sformatf("lanes at the end of case %s", case_name));
+endtask
+
+// Command effects seen by reads
+// A command is taken at edge W and a read's address registered at W + distance. The
+// first distance whose read shows the effect is printed; from it on every read must show
+// it, and before it none.
+localparam int SWEEP_FROM = -2;
+localparam int SWEEP_TO = 8;
+
+typedef enum int {COMMAND_CLEAR, COMMAND_TAP, COMMAND_ALIGN} command_kind;
+
+function automatic string command_name(command_kind kind);
+  case (kind)
+    COMMAND_CLEAR: return "STATUS clear";
+    COMMAND_TAP: return "tap write";
+    default: return "ALIGN";
+  endcase
+endfunction
+
+// Bring the state before a command back: TONE_LOSS set, the tap at a known value, or
+// every lane aligned
+task automatic prepare_command(command_kind kind, int trial);
+  logic [31:0] state;
+  case (kind)
+    COMMAND_CLEAR: begin
+      write_expect(ADDR_TONE_THR, THR_LOST);
+      core_cycles(30);
+      write_expect(ADDR_TONE_THR, THR_NORMAL);
+      core_cycles(40);
+      read_check(ADDR_STATUS, 32'h1 << STATUS_TONE_LOSS, 32'h1 << STATUS_TONE_LOSS, "TONE_LOSS before a clear");
+    end
+    COMMAND_TAP: begin
+      write_expect(tap_address(1, 3), 32'h0000_0100 + 32'(trial));
+    end
+    default: begin
+      for (int poll = 0; poll < 20; poll++) begin
+        read_expect(ADDR_STATE, state);
+        if (state[4:0] == 5'h1F) break;
+        core_cycles(8);
+      end
+      if (state[4:0] != 5'h1F) fail($sformatf("lanes not aligned again before an ALIGN trial: STATE %h", state));
+    end
+  endcase
+endtask
+
+task automatic command_write(command_kind kind, longint take, int trial, string what);
+  case (kind)
+    COMMAND_CLEAR: write_at_edge(ADDR_STATUS, 32'h1 << STATUS_TONE_LOSS, take, what);
+    COMMAND_TAP: write_at_edge(tap_address(1, 3), 32'hFFFF_8000 + 32'(trial), take, what);
+    default: write_at_edge(ADDR_ALIGN, 32'h1, take, what);
+  endcase
+endtask
+
+// 1 when the read shows the command's effect, 0 when it shows the state before, -1 otherwise
+function automatic int command_seen(command_kind kind, logic [31:0] data, int trial);
+  case (kind)
+    COMMAND_CLEAR: return data[STATUS_TONE_LOSS] ? 0 : 1;
+    COMMAND_TAP: return data == 32'hFFFF_8000 + 32'(trial) ? 1 : data == 32'h0000_0100 + 32'(trial) ? 0 : -1;
+    default: return data[4:0] == 5'h1C ? 1 : data[4:0] == 5'h1F ? 0 : -1;
+  endcase
+endfunction
+
+function automatic logic [11:0] command_read_address(command_kind kind);
+  case (kind)
+    COMMAND_CLEAR: return ADDR_STATUS;
+    COMMAND_TAP: return tap_address(1, 3);
+    default: return ADDR_STATE;
+  endcase
+endfunction
+
+task automatic command_read_sweep(command_kind kind, string figure);
+  logic [31:0] data;
+  longint start, take;
+  int seen, first, trial;
+  string what;
+  first = 99;
+  trial = 0;
+  for (int distance = SWEEP_FROM; distance <= SWEEP_TO; distance += 2) begin
+    prepare_command(kind, trial);
+    @(posedge clk_cfg);
+    start = edge_cycle + 8;
+    take = start + WRITE_LEAD;
+    what = $sformatf("%s with a read %0d core cycles after its take", command_name(kind), distance);
+    fork
+      begin
+        wait_edge(start, what);
+        command_write(kind, take, trial, what);
+      end
+      begin
+        wait_edge(take + distance - READ_LEAD, what);
+        read_at_edge(command_read_address(kind), take + distance, what, data);
+      end
+    join
+    seen = command_seen(kind, data, trial);
+    if (seen < 0) fail($sformatf("%s: register %h reads %h, neither before nor after", what, command_read_address(kind), data));
+    if (seen == 1 && first == 99) first = distance;
+    if (seen == 0 && first != 99)
+      fail($sformatf("%s: the read shows the state before, one %0d core cycles after the take showed the effect",
+                     what, first));
+    trial++;
+  end
+  $display("FIGURE crossing_%s_read_cycles %0d", figure, first);
+  if (first != COMMAND_READ_DISTANCE)
+    fail($sformatf("%s: the first read to show it has its address edge %0d core cycles after the take, not %0d",
+                   command_name(kind), first, COMMAND_READ_DISTANCE));
+endtask
+
+// Write-to-effect latency of every field and command, and the read snapshot
+task automatic test_crossing_latency();
+  crossing_model_run("latency");
+  write_expect(ADDR_CONTROL, 32'h0);
+  core_cycles(20);
+  command_read_sweep(COMMAND_TAP, "tap_write");
+  command_read_sweep(COMMAND_CLEAR, "status_clear");
+  command_read_sweep(COMMAND_ALIGN, "align");
+endtask
+
+// Design review finding F1: the core alone in reset
+// Every configuration-domain register is written during a core reset and read back during
+// it and in the first clk_cfg cycle after it, each in a reset of its own.
+localparam int CONFIG_REGISTERS = 9;
+localparam logic [11:0] CONFIG_ADDRESS [CONFIG_REGISTERS] = '{ADDR_CONTROL, ADDR_DELAY, ADDR_OFFSET, ADDR_OFFSET_CK,
+    ADDR_TONE_INC, ADDR_LOOP, ADDR_SCALE, ADDR_TONE_THR, ADDR_SETTLE};
+localparam logic [31:0] CONFIG_BEFORE [CONFIG_REGISTERS] = '{32'h0000_0000, 32'h1414_1414, 32'h0C0C_0C0C, 32'd12,
+    32'h0012_3456, 32'h0000_54CA, 32'd64, THR_NORMAL, 32'd16};
+localparam logic [31:0] CONFIG_DURING [CONFIG_REGISTERS] = '{32'h0000_00A4, 32'h2828_2828, 32'h0E0D_0B0A, 32'd17,
+    32'h00FE_DCBA, 32'h0003_F2B7, 32'd201, 32'h1234_0567, 32'd777};
+localparam logic [31:0] CONFIG_AFTER [CONFIG_REGISTERS] = '{32'h0000_0051, 32'h2A2A_2A2A, 32'h0F0E_0D0C, 32'd9,
+    32'h0076_5432, 32'h0001_A3C5, 32'd99, 32'h0400_0200, 32'd31};
+
+localparam int CORE_READS = 10;
+localparam logic [11:0] CORE_READ_ADDRESS [CORE_READS] = '{ADDR_ALIGN, ADDR_STATUS, ADDR_STATE, ADDR_FILL, ADDR_FILL_CK,
+    ADDR_CAPTURE, ADDR_CAPTURE_CK, ADDR_ESTIMATE, ADDR_TAP, 12'h274};
+
+task automatic enter_core_reset();
+  @(negedge clk_core);
+  rst_core_n = 1'b0;
+  core_cycles(8);
+endtask
+
+// Release the core reset between two clk_cfg edges, with the given access taken at the
+// first clk_cfg edge after the release
+task automatic leave_core_reset(logic [11:0] address, bit is_write, logic [31:0] value, string what,
+                                output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
+  longint target;
+  data = '0;
+  @(posedge clk_cfg);
+  target = edge_cycle + 2;
+  fork
+    begin
+      if (is_write) write_at_edge(address, value, target + WRITE_LEAD - 2, what);
+      else read_at_edge(address, target, what, data, expected);
+    end
+    begin
+      @(negedge clk_core);
+      rst_core_n = 1'b1;
+    end
+  join
+endtask
+
+task automatic test_crossing_core_reset();
+  logic [31:0] data;
+  logic [1:0] response;
+  bit completed;
+  real latency_before [4];
+  string what;
+  lane_source[LANE_CK] = SOURCE_TONE;
+  bring_up_pattern();
+  set_lane_checks(1'b0, 1'b0);
+  for (int index = 0; index < CONFIG_REGISTERS; index++) write_expect(CONFIG_ADDRESS[index], CONFIG_BEFORE[index]);
+  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 20;
+  align(3'b111);
+  wait_outputs_valid(4'hF);
+  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
+  set_lane_checks(1'b1, 1'b1);
+  core_cycles(100);
+  for (int lane = 0; lane < 4; lane++) latency_before[lane] = latency_reference[lane];
+  set_lane_checks(1'b0, 1'b0);
+
+  for (int index = 0; index < CONFIG_REGISTERS; index++) begin
+    // Written and read back during the reset
+    enter_core_reset();
+    what = $sformatf("register %h during a core reset", CONFIG_ADDRESS[index]);
+    read_check(CONFIG_ADDRESS[index], '1, CONFIG_BEFORE[index], what);
+    write_expect(CONFIG_ADDRESS[index], CONFIG_DURING[index]);
+    read_check(CONFIG_ADDRESS[index], '1, CONFIG_DURING[index], what);
+    read_check(ADDR_ID, '1, ID_VALUE, "ID during a core reset");
+
+    // Read back in the first clk_cfg cycle after the reset, then written there
+    what = $sformatf("register %h read in the first clk_cfg cycle after a core reset", CONFIG_ADDRESS[index]);
+    leave_core_reset(CONFIG_ADDRESS[index], 1'b0, 32'h0, what, data);
+    if (data != CONFIG_DURING[index]) fail($sformatf("%s: reads %h, written %h", what, data, CONFIG_DURING[index]));
+    core_cycles(12);
+    enter_core_reset();
+    what = $sformatf("register %h written in the first clk_cfg cycle after a core reset", CONFIG_ADDRESS[index]);
+    leave_core_reset(CONFIG_ADDRESS[index], 1'b1, CONFIG_AFTER[index], what, data);
+    read_check(CONFIG_ADDRESS[index], '1, CONFIG_AFTER[index], what);
+    core_cycles(12);
+    enter_core_reset();
+    write_expect(CONFIG_ADDRESS[index], index == 0 ? CONFIG_BEFORE[0] : CONFIG_DURING[index]);
+    leave_core_reset(ADDR_ID, 1'b0, 32'h0, "ID in the first clk_cfg cycle after a core reset", data);
+    if (data != ID_VALUE) fail($sformatf("ID reads %h in the first clk_cfg cycle after a core reset", data));
+    core_cycles(12);
+  end
+
+  // Core-domain addresses answer SLVERR with data 0 and have no effect; INJECT is accepted
+  enter_core_reset();
+  for (int index = 0; index < CORE_READS; index++) read_expect(CORE_READ_ADDRESS[index], data, RESP_SLVERR);
+  write_expect(ADDR_ALIGN, 32'h7, RESP_SLVERR);
+  write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
+  write_expect(tap_address(2, 1), 32'h0000_1234, RESP_SLVERR);
+  write_expect(ADDR_INJECT, 32'h0);
+  read_check(ADDR_INJECT, '1, 32'h0, "INJECT during a core reset");
+  for (int index = 0; index < CONFIG_REGISTERS; index++)
+    read_check(CONFIG_ADDRESS[index], '1, index == 0 ? CONFIG_BEFORE[0] : CONFIG_DURING[index],
+               "settings at the end of the core resets");
+  leave_core_reset(ADDR_STATUS, 1'b0, 32'h0, "STATUS in the first clk_cfg cycle after a core reset", data, RESP_SLVERR);
+  if (data != 32'h0) fail($sformatf("STATUS in the first clk_cfg cycle after a core reset answered SLVERR with %h", data));
+  core_cycles(4);
+
+  // The core registers come out of reset, and the settings written during it are in use
+  read_check(tap_address(2, 1), '1, 32'h0, "tap written during the core reset");
+  read_check(ADDR_CAPTURE, '1, 32'h0, "CAPTURE after the core resets");
+  read_check(ADDR_STATE, 32'h1F, 32'h0, "STATE after the core resets");
+  write_expect(ADDR_CONTROL, 32'h0);
+  write_expect(ADDR_TONE_THR, THR_NORMAL);
+  write_expect(ADDR_OFFSET, 32'h0C0C0C0C);
+  write_expect(ADDR_OFFSET_CK, 32'd12);
+  offset = '{12, 12, 12, 12, 12};
+  for (int lane = 0; lane < 4; lane++) lane_delay[lane] = 40;
+  align(3'b111);
+  wait_outputs_valid(4'hF);
+  for (int lane = 0; lane < 4; lane++) latency_armed[lane] = 1'b0;
+  set_lane_checks(1'b1, 1'b1);
+  core_cycles(100);
+  for (int lane = 0; lane < 4; lane++) begin
+    real moved;
+    moved = (latency_reference[lane] - latency_before[lane]) / period_ns;
+    note($sformatf("%s: latency %.3f ns before the core resets, %.3f ns after", lane_name(lane), latency_before[lane],
+                   latency_reference[lane]));
+    if (moved < 18.5 || moved > 21.5)
+      fail($sformatf("%s: latency moved by %.2f core cycles through the core resets, DELAY by 20", lane_name(lane), moved));
+  end
+  read_check(ADDR_STATUS, 32'hFFFFF, 32'h0, "STATUS at the end of the core resets");
+endtask
+
+// Reads right after a write's response, and writes as fast as the handshake takes them
+task automatic command_read_after(command_kind kind, int trial, bit at_once);
+  logic [31:0] data;
+  longint take;
+  string what;
+  prepare_command(kind, trial);
+  @(posedge clk_cfg);
+  take = edge_cycle + 8 + WRITE_LEAD;
+  what = $sformatf("%s, then a read %s", command_name(kind), at_once ? "with ARVALID in the first cycle of BVALID"
+                   : "after the response");
+  if (at_once) begin
+    fork
+      begin
+        wait_edge(take - WRITE_LEAD, what);
+        command_write(kind, take, trial, what);
+      end
+      begin
+        wait_edge(take + COMMAND_READ_DISTANCE - READ_LEAD, what);
+        read_at_edge(command_read_address(kind), take + COMMAND_READ_DISTANCE, what, data);
+      end
+    join
+  end else begin
+    wait_edge(take - WRITE_LEAD, what);
+    command_write(kind, take, trial, what);
+    read_expect(command_read_address(kind), data);
+  end
+  if (command_seen(kind, data, trial) != 1)
+    fail($sformatf("%s: register %h reads %h, not the command's effect", what, command_read_address(kind), data));
+endtask
+
+task automatic test_crossing_read_after_write();
+  logic [31:0] data, capture_before;
+  longint take;
+  crossing_model_run("back_to_back");
+  write_expect(ADDR_CONTROL, 32'h0);
+  core_cycles(20);
+  for (int trial = 0; trial < 2; trial++) begin
+    command_read_after(COMMAND_CLEAR, trial, trial == 0);
+    command_read_after(COMMAND_TAP, trial, trial == 0);
+    command_read_after(COMMAND_ALIGN, trial, trial == 0);
+  end
+
+  // Two aligns one take apart each act: both pairs leave ALIGNED
+  prepare_command(COMMAND_ALIGN, 0);
+  @(posedge clk_cfg);
+  take = edge_cycle + 8 + WRITE_LEAD;
+  fork
+    begin
+      wait_edge(take - WRITE_LEAD, "two aligns");
+      write_at_edge(ADDR_ALIGN, 32'h1, take, "first of two aligns");
+      write_at_edge(ADDR_ALIGN, 32'h2, take + 8, "second of two aligns");
+    end
+    begin
+      wait_edge(take + 8 + COMMAND_READ_DISTANCE - READ_LEAD, "two aligns");
+      read_at_edge(ADDR_STATE, take + 8 + COMMAND_READ_DISTANCE, "STATE after two aligns", data);
+    end
+  join
+  if (data[4:0] != 5'h10) fail($sformatf("two aligns one take apart: STATE reads %h, expected only ck aligned", data));
+  prepare_command(COMMAND_ALIGN, 0);
+  read_captures();
+
+  // A clear, a tap write and a second tap write to the same tap, one take apart
+  prepare_command(COMMAND_CLEAR, 0);
+  write_expect(tap_address(2, 0), 32'h0000_0A00);
+  @(posedge clk_cfg);
+  take = edge_cycle + 8 + WRITE_LEAD;
+  fork
+    begin
+      wait_edge(take - WRITE_LEAD, "clear and two tap writes");
+      write_at_edge(ADDR_STATUS, 32'h1 << STATUS_TONE_LOSS, take, "clear before two tap writes");
+      write_at_edge(tap_address(2, 0), 32'h0000_0B00, take + 8, "first of two tap writes");
+      write_at_edge(tap_address(2, 0), 32'hFFFF_F500, take + 16, "second of two tap writes");
+    end
+    begin
+      wait_edge(take + 8 + COMMAND_READ_DISTANCE - READ_LEAD, "clear and two tap writes");
+      read_at_edge(ADDR_STATUS, take + 8 + COMMAND_READ_DISTANCE, "STATUS after a clear and a tap write", data);
+      if (data[STATUS_TONE_LOSS]) fail($sformatf("STATUS reads %h after the clear, TONE_LOSS still set", data));
+      read_at_edge(tap_address(2, 0), take + 14 + COMMAND_READ_DISTANCE, "tap between two writes", data);
+      if (data != 32'h0000_0B00) fail($sformatf("tap between two writes reads %h, not the first write's 00000B00", data));
+      read_at_edge(tap_address(2, 0), take + 20 + COMMAND_READ_DISTANCE, "tap after two writes", data);
+      if (data != 32'hFFFF_F500) fail($sformatf("tap after two writes reads %h, not the second write's FFFFF500", data));
+    end
+  join
+endtask
diff -ruN a/tb/jc_tb_pkg.sv b/tb/jc_tb_pkg.sv
--- a/tb/jc_tb_pkg.sv
+++ b/tb/jc_tb_pkg.sv
@@ -36,6 +36,14 @@
   localparam logic [31:0] CONTROL_BYPASS     = 32'h4;
   localparam int CONTROL_TERR_INVERT = 4;
 
+  // Core cycles from a CONTROL write's response to the first LMS update with its
+  // fields: 0 up to release 1.5, 1 from release 1.6 with the core copies
+  localparam int CONTROL_LATENCY = 1;
+
+  // Timed entries of the crossing runs' scripts
+  localparam int OP_WRITE_AT = 7;
+  localparam int OP_READ_AT = 8;
+
   // STATUS fields
   localparam int STATUS_OVERFLOW  = 0;
   localparam int STATUS_UNDERFLOW = 5;
