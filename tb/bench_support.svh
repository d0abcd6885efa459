// Bench support

  int failures = 0;
  int failure_limit = 20;
  int seed = 1;
  real progress_ns = 0.0;
  real progress_limit_ns = 30000.0;
  real run_limit_ns = 400000.0;

  // Count a failure, and stop once the log holds enough to diagnose
  function automatic void report_failure(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Print a figure for the latency table, with its bound or '-'
  function automatic void print_measure(string name, string value, string unit, string bound);
    $display("MEASURE %s %s %s %s", name, value, unit, bound);
  endfunction

  function automatic void note_progress();
    progress_ns = $realtime;
  endfunction

  // Stop a run that hangs or makes no progress
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > run_limit_ns) begin
        $display("BENCH FAIL at %0.3f ns: watchdog, the run exceeded %0.0f ns", $realtime, run_limit_ns);
        $finish;
      end
      if ($realtime - progress_ns > progress_limit_ns) begin
        $display("BENCH FAIL at %0.3f ns: watchdog, no transfer on any port for %0.0f ns", $realtime, progress_limit_ns);
        $finish;
      end
    end
  end

  // Random streams
  // Each driver keeps its own xorshift state, so that the runs repeat
  // whatever the simulator does with $urandom.
  logic [31:0] source_random = 32'h1;
  logic [31:0] sink_random = 32'h2;
  logic [31:0] ahb_random = 32'h3;
  logic [31:0] step_random = 32'h4;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] scramble_seed(input int value, input int stream);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (value + 1) + 32'h85eb_ca6b * (stream + 1);
    if (state == 32'h0) state = 32'h1;
    for (int i = 0; i < 8; i++) state = shuffle(state);
    return state;
  endfunction

  function automatic void seed_random_streams();
    source_random = scramble_seed(seed, 0);
    sink_random = scramble_seed(seed, 1);
    ahb_random = scramble_seed(seed, 2);
    step_random = scramble_seed(seed, 3);
  endfunction

  function automatic int random_below(int limit);
    step_random = shuffle(step_random);
    return int'(step_random % limit);
  endfunction

