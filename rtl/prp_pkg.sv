// Shared sizes, codes, latencies and the derived partition schedule.
package prp_pkg;

  // SIZING
  localparam int LANES  = 2;               // 2 or 3, set from the first synthesis
  localparam int PERIOD = 96 / LANES;      // cycles between channel issues

  localparam int PARTS    = 4;
  localparam int CHANNELS = 16;            // per partition

  // Atmosphere FIFO of a partition. It holds the words of the channels in
  // flight and of the next ones to issue, so that a full-load pass never
  // waits for a word.
  localparam int ATM_DEPTH = 8;

  // DOWN-BUS OPERATIONS
  localparam logic [2:0] OP_ORBIT  = 3'd1;
  localparam logic [2:0] OP_CLOCK  = 3'd2;
  localparam logic [2:0] OP_EPOCH  = 3'd3;
  localparam logic [2:0] OP_SELECT = 3'd4;
  localparam logic [2:0] OP_PASS   = 3'd5;
  localparam logic [2:0] OP_ATMOS  = 3'd6;

  // ARITHMETIC CONSTANTS
  localparam logic [35:0] TAU_GUESS   = 36'd1258291;   // 75 ms in tau units

  // UNIT LATENCIES
  localparam int LANE_LATENCY    = 2;
  localparam int SQUARE_LATENCY  = 4;      // from the dz input to sum_valid
  localparam int SQRT_LATENCY    = 21;
  localparam int SCALE_LATENCY   = 3;
  localparam int CORRECT_LATENCY = 5;
  localparam int RATE_LATENCY    = 5;

  // CHAIN SHAPE
  localparam int ITERATIONS  = 3;
  localparam int AXES        = 3;
  localparam int ORBIT_STEPS = 8;
  localparam int CLOCK_STEPS = 3;
  localparam int STEP        = LANE_LATENCY;   // a chain's next step waits for its last result

  // Schedule ages count from the first Horner step of iteration 1. The
  // context is loaded ISSUE_LEAD cycles earlier, because the first orbit
  // read is decoded one cycle before its request register and two before
  // the access.
  localparam int ISSUE_LEAD = 3;

  // PASS FIX
  // The sequencer fixes a pass, and starts its atmosphere words, up to
  // FIX_LEAD cycles before the pass starts. A bank that is still read then
  // holds off the fix only if it stays in use past BANK_LEAD cycles, which
  // leaves room for the five pass words ahead of the start word.
  localparam int FIX_LEAD  = 64;
  localparam int BANK_LEAD = FIX_LEAD - 8;

  // ITERATION OFFSETS AND CHAIN SLOTS
  function automatic int iteration_start(input int iteration);
    if (LANES == 3) begin
      if (iteration == 0) return 0;
      if (iteration == 1) return 48;
      return 101;
    end
    return 64 * iteration;
  endfunction

  function automatic int axis_lane(input int axis);
    if (LANES == 3) return axis;
    return (axis == 1) ? 1 : 0;
  endfunction

  function automatic int axis_offset(input int axis);
    if (LANES == 3) return 0;
    return (axis == 2) ? 1 : 0;
  endfunction

  localparam int CLOCK_LANE = (LANES == 3) ? 0 : 1;

  // ORBIT CHAIN TIMES
  function automatic int chain_start(input int iteration, input int axis);
    return iteration_start(iteration) + axis_offset(axis);
  endfunction

  function automatic int chain_step(input int iteration, input int axis, input int step);
    return chain_start(iteration, axis) + STEP * step;
  endfunction

  function automatic int chain_end(input int iteration, input int axis);
    return chain_step(iteration, axis, ORBIT_STEPS - 1) + LANE_LATENCY;
  endfunction

  // RANGE UNIT TIMES
  // The difference of an axis is registered in the cycle of its chain
  // result, and the squarer takes x, y and z on consecutive cycles.
  function automatic int square_start(input int iteration);
    int start;
    start = 0;
    for (int axis = 0; axis < AXES; axis++)
      if (chain_end(iteration, axis) + 1 - axis > start)
        start = chain_end(iteration, axis) + 1 - axis;
    return start;
  endfunction

  function automatic int sum_ready(input int iteration);
    return square_start(iteration) + AXES - 1 + SQUARE_LATENCY;
  endfunction

  function automatic int root_ready(input int iteration);
    return sum_ready(iteration) + SQRT_LATENCY;
  endfunction

  function automatic int scale_done(input int iteration);
    return root_ready(iteration) + SCALE_LATENCY;
  endfunction

  // CLOCK CHAIN
  function automatic int residue(input int age);
    return ((age % PERIOD) + PERIOD) % PERIOD;
  endfunction

  function automatic bit lane_taken(input int lane, input int age);
    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        for (int step = 0; step < ORBIT_STEPS; step++)
          if (axis_lane(axis) == lane && residue(age - chain_step(iteration, axis, step)) == 0)
            return 1'b1;
    return 1'b0;
  endfunction

  // Step 0 multiplies a zero accumulator, so tau_3 is first needed one step
  // after the start, and the lane operand register takes it one cycle
  // before that. The chain takes the first start from there on whose three
  // steps all find the clock lane free.
  function automatic int find_clock_start();
    int start;
    bit taken;
    start = scale_done(ITERATIONS - 1) + 2 - STEP;
    for (int tries = 0; tries < PERIOD; tries++) begin
      taken = 1'b0;
      for (int step = 0; step < CLOCK_STEPS; step++)
        if (lane_taken(CLOCK_LANE, start + STEP * step))
          taken = 1'b1;
      if (!taken) return start;
      start++;
    end
    return -1;
  endfunction

  localparam int CLOCK_START = find_clock_start();
  localparam int CLOCK_DONE  = CLOCK_START + STEP * (CLOCK_STEPS - 1) + LANE_LATENCY;

  // The group delay is read last and registered once, so it arrives with
  // the clock correction.
  function automatic int clock_read_age(input int word);
    if (word == 3) return CLOCK_DONE - 2;
    return CLOCK_START + STEP * (2 - word) - 1;
  endfunction

  // CORRECTION, RATE AND RESULT
  localparam int CORRECT_DONE = CLOCK_DONE + CORRECT_LATENCY;
  localparam int RATE_DONE    = CORRECT_DONE + RATE_LATENCY;
  localparam int LAST_READ    = CLOCK_DONE - 2;

  // CONTEXT STAGES
  // A context moves one stage every period. Internal ages add ISSUE_LEAD.
  localparam int STAGES = (RATE_DONE + ISSUE_LEAD) / PERIOD + 1;

  // RESULT SLOTS
  // A slot is taken by the issue decision and given back after the fourth
  // beat. The hold covers the buffer write, one cycle to the serializer,
  // four beats and the count update, and sets the buffer depth.
  localparam int RESULT_HOLD  = RATE_DONE + ISSUE_LEAD + 7;
  localparam int RESULT_SLOTS = (RESULT_HOLD + PERIOD - 1) / PERIOD;

  // SCHEDULE CHECKS
  // Returns 0 when every budget and slot rule holds, else the number of the
  // first rule broken.
  function automatic int schedule_fault();
    int uses [PERIOD];
    int age;

    if (LANES != 2 && LANES != 3) return 1;
    if (CLOCK_START < 0) return 2;

    // tau of each iteration in the lane operand register for step 1 of the
    // next, which loads one cycle ahead of the step
    for (int iteration = 0; iteration < ITERATIONS - 1; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        if (scale_done(iteration) + 2 > chain_step(iteration + 1, axis, 1)) return 3;
    if (scale_done(ITERATIONS - 1) + 2 > CLOCK_START + STEP) return 3;

    // the first decode falls inside the context
    for (int axis = 0; axis < AXES; axis++)
      if (chain_step(0, axis, 0) - 3 + ISSUE_LEAD < 0) return 3;

    // light-time loop within 64 cycles
    for (int iteration = 0; iteration < ITERATIONS - 1; iteration++)
      if (iteration_start(iteration + 1) - iteration_start(iteration) > 64) return 4;

    // tau registers are not rewritten while the previous channel reads them
    for (int iteration = 0; iteration < ITERATIONS - 1; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        if (scale_done(iteration) + PERIOD <= chain_step(iteration + 1, axis, ORBIT_STEPS - 1)) return 5;
    if (scale_done(ITERATIONS - 1) + PERIOD <= CLOCK_START + STEP * (CLOCK_STEPS - 1)) return 5;
    for (int axis = 0; axis < AXES; axis++)
      if (PERIOD - 1 <= chain_step(0, axis, ORBIT_STEPS - 1)) return 5;

    // one step per lane and cycle
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < PERIOD; r++) uses[r] = 0;
      for (int iteration = 0; iteration < ITERATIONS; iteration++)
        for (int axis = 0; axis < AXES; axis++)
          for (int step = 0; step < ORBIT_STEPS; step++)
            if (axis_lane(axis) == lane)
              uses[residue(chain_step(iteration, axis, step))]++;
      if (lane == CLOCK_LANE)
        for (int step = 0; step < CLOCK_STEPS; step++)
          uses[residue(CLOCK_START + STEP * step)]++;
      for (int r = 0; r < PERIOD; r++)
        if (uses[r] > 1) return 6;
    end

    // one read per orbit SRAM and cycle
    for (int axis = 0; axis < AXES; axis++) begin
      for (int r = 0; r < PERIOD; r++) uses[r] = 0;
      for (int iteration = 0; iteration < ITERATIONS; iteration++)
        for (int step = 0; step < ORBIT_STEPS; step++)
          uses[residue(chain_step(iteration, axis, step) - 1)]++;
      for (int r = 0; r < PERIOD; r++)
        if (uses[r] > 1) return 7;
    end

    // clock SRAM
    for (int r = 0; r < PERIOD; r++) uses[r] = 0;
    for (int word = 0; word < 4; word++)
      uses[residue(clock_read_age(word))]++;
    for (int r = 0; r < PERIOD; r++)
      if (uses[r] > 1) return 8;

    // squarer inputs
    for (int r = 0; r < PERIOD; r++) uses[r] = 0;
    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        uses[residue(square_start(iteration) + axis)]++;
    for (int r = 0; r < PERIOD; r++)
      if (uses[r] > 1) return 9;

    // difference registers hold until the squarer has taken them
    for (int axis = 0; axis < AXES; axis++)
      for (int iteration = 0; iteration < ITERATIONS; iteration++)
        for (int other = 0; other < ITERATIONS; other++)
          if (other != iteration) begin
            age = residue(chain_end(other, axis) - chain_end(iteration, axis));
            if (age < square_start(iteration) + axis - chain_end(iteration, axis)) return 10;
          end

    // light scale inputs
    for (int r = 0; r < PERIOD; r++) uses[r] = 0;
    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      uses[residue(root_ready(iteration))]++;
    for (int r = 0; r < PERIOD; r++)
      if (uses[r] > 1) return 11;

    // one square root per iteration index and period
    if (SQRT_LATENCY >= PERIOD) return 12;

    // rho_3 and the atmosphere flag are held in single registers
    if (root_ready(ITERATIONS - 1) + PERIOD <= CLOCK_DONE) return 13;
    if (CORRECT_LATENCY >= PERIOD) return 13;

    // the last stage outlives the result
    if (STAGES * PERIOD <= RATE_DONE + ISSUE_LEAD) return 14;

    return 0;
  endfunction

  localparam int SCHEDULE_FAULT = schedule_fault();

endpackage
