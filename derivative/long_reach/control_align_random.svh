// Widened control_align run: random error bytes and random CONTROL write cycles,
// closed against the model. Included by the derivative's bench and by a copy of
// release 1.5's, so it uses nothing that release 1.5's bench lacks.

localparam string RANDOM_CASES = "tests/cases/long_reach";
localparam int RANDOM_CASE_COUNT = 4;
localparam int RANDOM_TERR_FIRST = 200;

int random_terr_seed = 0;
int late_runs = 0;

// Error bytes of model cycle m, as tests/cases/long_reach/gen_long_reach.py draws them
function automatic logic [31:0] random_terr_bytes(int seed, longint cycle);
  logic [31:0] state;
  state = 32'(seed) * 32'h9E3779B9 ^ 32'(cycle) * 32'h85EBCA6B ^ 32'h2545F491;
  repeat (3) state = xorshift(state);
  return state;
endfunction

// The bench drives terr_fixed after the next rising edge, for the core cycle after it.
// Set it here, on the falling edge, for that cycle.
always @(negedge clk_core) begin
  longint model_cycle;
  logic [31:0] bytes;
  if (random_terr_seed != 0) begin
    model_cycle = core_cycle + 1 - model_shift;
    if (model_locked && model_cycle >= RANDOM_TERR_FIRST) begin
      bytes = random_terr_bytes(random_terr_seed, model_cycle);
      for (int lane = 0; lane < 4; lane++) terr_fixed[lane] = bytes[8 * lane +: 8];
      terr_fixed_valid = 1'b1;
    end else begin
      terr_fixed_valid = 1'b0;
    end
  end
end

task automatic test_control_align_random();
  longint start;
  start_all();
  set_lane_checks(1'b0, 1'b0);
  for (int seed = 1; seed <= RANDOM_CASE_COUNT; seed++) begin
    @(posedge clk_cfg);
    start = core_cycle;
    write_expect(ADDR_CONTROL, 32'h0);
    write_lead = int'(last_write_response - start);
    // The stream stays invalid until model_run places it again
    file_first_index = 64'h7FFF_FFFF_FFFF;
    model_locked = 1'b0;
    model_compared = 0;
    model_mismatches = 0;
    random_terr_seed = seed;
    late_case = $sformatf("control_random%0d_late", seed);
    late_stream = "jitter";
    late_folder = RANDOM_CASES;
    model_run($sformatf("control_random%0d", seed), "jitter", RANDOM_CASES);
    late_runs += late_case == "";
    if (param[23] != seed) fail($sformatf("control_random%0d_param.hex holds error seed %0d", seed, param[23]));
    late_case = "";
    random_terr_seed = 0;
    terr_fixed_valid = 1'b0;
  end
  note($sformatf("%0d of %0d random cases ran one cycle late", late_runs, RANDOM_CASE_COUNT));
endtask
