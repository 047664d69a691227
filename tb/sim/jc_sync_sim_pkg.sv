// Random resolution of the synchronizer models in tb/sim
`timescale 1ns/1ps

package jc_sync_sim_pkg;

  bit started = 1'b0;
  bit reported = 1'b0;
  int seed = 0;
  int window_ps = 10;
  real window_ns = 0.010;
  logic [31:0] random_state = 32'h0;

  // resolutions by kind: a data capture or a reset release, to the old or the new value
  longint data_old = 0;
  longint data_new = 0;
  longint release_old = 0;
  longint release_new = 0;

  // Every model calls this at time 0, and the first call reads the plusargs. A run
  // without +sync_seed is stopped, so that the model never runs with a seed nobody chose.
  function automatic void start();
    if (started) return;
    started = 1'b1;
    if (!$value$plusargs("sync_seed=%d", seed)) $fatal(1, "synchronizer model: no +sync_seed given");
    if ($value$plusargs("sync_window_ps=%d", window_ps)) window_ns = real'(window_ps) / 1000.0;
    random_state = 32'h9E3779B9 ^ 32'(seed * 7919 + 1);
    if (random_state == 0) random_state = 32'h1;
  endfunction

  // One draw: 1 resolves to the new value, 0 to the old one
  function automatic bit take_new();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[31];
  endfunction

  function automatic bit resolve_data();
    bit choice;
    choice = take_new();
    if (choice) data_new++;
    else data_old++;
    return choice;
  endfunction

  function automatic bit resolve_release();
    bit choice;
    choice = take_new();
    if (choice) release_new++;
    else release_old++;
    return choice;
  endfunction

  function automatic void report();
    if (reported) return;
    reported = 1'b1;
    $display("SYNC MODEL seed %0d window %0d ps: data old %0d new %0d, release old %0d new %0d", seed,
             window_ps, data_old, data_new, release_old, release_new);
  endfunction

endpackage
