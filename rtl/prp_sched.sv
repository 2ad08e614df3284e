// Static schedule of the partition, decoded from the period phase and the context stages.
module prp_sched
  import prp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [5:0]                   phase,
  input  logic [STAGES-1:0]            stage_valid,
  input  logic [STAGES-1:0][3:0]       stage_channel,
  input  logic [STAGES-1:0]            stage_segment,

  output logic                         rx_load,          // tau_rx of stage 0
  output logic                         guess_load,       // tau_0 register

  output logic [AXES-1:0]              orbit_read,       // access in the next cycle
  output logic [AXES-1:0][7:0]         orbit_address,
  output logic                         clock_read,
  output logic [6:0]                   clock_address,

  output logic [LANES-1:0]             lane_valid_next,  // a step enters in the next cycle
  output logic [LANES-1:0][1:0]        lane_tau_next,    // its tau register
  output logic [LANES-1:0]             lane_valid,
  output logic [LANES-1:0]             lane_first_next,  // the step starts a chain
  output logic [LANES-1:0][1:0]        lane_source,      // X, Y, Z or clock SRAM

  output logic [AXES-1:0]              capture,          // difference register load
  output logic [AXES-1:0][STAGES-1:0]  capture_stage,
  output logic                         square_valid,
  output logic                         square_first,
  output logic [1:0]                   square_axis,
  output logic [ITERATIONS-1:0]        root_start,
  output logic [ITERATIONS-1:0]        root_done,
  output logic [STAGES-1:0]            scale_stage,
  output logic [ITERATIONS-1:0]        tau_load,         // tau register i + 1 takes the light scale
  output logic                         group_load,       // group delay register
  output logic                         correct_valid,
  output logic [STAGES-1:0]            correct_stage,
  output logic                         rate_valid,
  output logic [STAGES-1:0]            rate_stage,
  output logic                         result_valid,
  output logic [STAGES-1:0]            result_stage,

  output logic [STAGES-1:0]            segment_window,   // still reads its segment
  output logic [STAGES-1:0]            bank_window,      // still reads its pass bank
  output logic [STAGES-1:0]            bank_lead_window, // still reads it BANK_LEAD cycles on
  output logic [STAGES-1:0]            flight_window     // result not yet written
);

  // EVENT DECODE
  // An event at internal age A belongs to the context in stage A / PERIOD
  // and fires when the phase equals A mod PERIOD.
  function automatic logic at_age(input int age, input logic [5:0] now, input logic [STAGES-1:0] valid);
    return valid[age / PERIOD] && now == 6'(age % PERIOD);
  endfunction

  function automatic logic [STAGES-1:0] window(input int last, input logic [5:0] now,
                                               input logic [STAGES-1:0] valid);
    logic [STAGES-1:0] open;
    for (int stage = 0; stage < STAGES; stage++) begin
      if ((stage + 1) * PERIOD - 1 <= last)
        open[stage] = valid[stage];
      else if (stage * PERIOD > last)
        open[stage] = 1'b0;
      else
        open[stage] = valid[stage] && now <= 6'(last - stage * PERIOD);
    end
    return open;
  endfunction

  // Every event is decoded one cycle ahead and leaves from a register, so
  // the units see plain flops. Context fields read at decode time come from
  // stage (A - 1) / PERIOD, and a stage select for use at A points to
  // stage A / PERIOD, which holds the same context by then.

  // CONTEXT LOADS
  logic guess_next;

  assign rx_load    = at_age(0, phase, stage_valid);
  assign guess_next = at_age(0, phase, stage_valid);

  // SRAM READS
  logic [AXES-1:0]      orbit_read_next;
  logic [AXES-1:0][7:0] orbit_address_next;
  logic                 clock_read_next;
  logic [6:0]           clock_address_next;
  int                   orbit_claims [AXES];
  int                   clock_claims;

  always_comb begin
    orbit_read_next    = '0;
    orbit_address_next = '0;
    clock_read_next    = 1'b0;
    clock_address_next = '0;
    for (int axis = 0; axis < AXES; axis++)
      orbit_claims[axis] = 0;
    clock_claims = 0;

    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        for (int step = 0; step < ORBIT_STEPS; step++) begin
          // the access is one cycle ahead of the step and its request one more
          automatic int age = chain_step(iteration, axis, step) - 3 + ISSUE_LEAD;
          automatic int stage = age / PERIOD;
          if (at_age(age, phase, stage_valid)) begin
            orbit_read_next[axis]    = 1'b1;
            orbit_address_next[axis] = orbit_address_next[axis]
                                     | {stage_channel[stage], stage_segment[stage], 3'(ORBIT_STEPS - 1 - step)};
            orbit_claims[axis]++;
          end
        end

    for (int word = 0; word < 4; word++) begin
      automatic int age = clock_read_age(word) - 2 + ISSUE_LEAD;
      automatic int stage = age / PERIOD;
      if (at_age(age, phase, stage_valid)) begin
        clock_read_next    = 1'b1;
        clock_address_next = clock_address_next | {stage_channel[stage], stage_segment[stage], 2'(word)};
        clock_claims++;
      end
    end
  end

  // LANE STEPS
  logic [LANES-1:0][1:0] lane_source_next;
  int                    lane_claims [LANES];

  always_comb begin
    lane_valid_next  = '0;
    lane_first_next  = '0;
    lane_tau_next    = '0;
    lane_source_next = '0;
    for (int lane = 0; lane < LANES; lane++)
      lane_claims[lane] = 0;

    for (int iteration = 0; iteration < ITERATIONS; iteration++)
      for (int axis = 0; axis < AXES; axis++)
        for (int step = 0; step < ORBIT_STEPS; step++)
          if (at_age(chain_step(iteration, axis, step) - 1 + ISSUE_LEAD, phase, stage_valid)) begin
            lane_valid_next[axis_lane(axis)]  = 1'b1;
            lane_first_next[axis_lane(axis)]  = lane_first_next[axis_lane(axis)] | (step == 0);
            lane_tau_next[axis_lane(axis)]    = lane_tau_next[axis_lane(axis)] | 2'(iteration);
            lane_source_next[axis_lane(axis)] = lane_source_next[axis_lane(axis)] | 2'(axis);
            lane_claims[axis_lane(axis)]++;
          end

    for (int step = 0; step < CLOCK_STEPS; step++)
      if (at_age(CLOCK_START + STEP * step - 1 + ISSUE_LEAD, phase, stage_valid)) begin
        lane_valid_next[CLOCK_LANE]  = 1'b1;
        lane_first_next[CLOCK_LANE]  = lane_first_next[CLOCK_LANE] | (step == 0);
        lane_tau_next[CLOCK_LANE]    = 2'd3;
        lane_source_next[CLOCK_LANE] = 2'd3;
        lane_claims[CLOCK_LANE]++;
      end
  end

  // RANGE UNIT
  logic [AXES-1:0]               capture_next;
  logic [AXES-1:0][STAGES-1:0]   capture_stage_next;
  logic                          square_valid_next;
  logic                          square_first_next;
  logic [1:0]                    square_axis_next;
  logic [ITERATIONS-1:0]         root_start_next;
  logic [ITERATIONS-1:0]         root_done_next;
  logic [STAGES-1:0]             scale_stage_next;
  logic [ITERATIONS-1:0]         tau_load_next;
  int                            square_claims;
  int                            scale_claims;

  always_comb begin
    capture_next       = '0;
    capture_stage_next = '0;
    square_valid_next  = 1'b0;
    square_first_next  = 1'b0;
    square_axis_next   = '0;
    root_start_next    = '0;
    root_done_next     = '0;
    scale_stage_next   = '0;
    tau_load_next      = '0;
    square_claims      = 0;
    scale_claims       = 0;

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        automatic int end_age = chain_end(iteration, axis) + ISSUE_LEAD;
        if (at_age(end_age - 1, phase, stage_valid)) begin
          capture_next[axis]                         = 1'b1;
          capture_stage_next[axis][end_age / PERIOD] = 1'b1;
        end
        if (at_age(square_start(iteration) + axis - 1 + ISSUE_LEAD, phase, stage_valid)) begin
          square_valid_next = 1'b1;
          square_first_next = square_first_next | (axis == 0);
          square_axis_next  = square_axis_next | 2'(axis);
          square_claims++;
        end
      end

      root_start_next[iteration] = at_age(sum_ready(iteration) - 1 + ISSUE_LEAD, phase, stage_valid);
      root_done_next[iteration]  = at_age(root_ready(iteration) - 1 + ISSUE_LEAD, phase, stage_valid);
      tau_load_next[iteration]   = at_age(scale_done(iteration) - 1 + ISSUE_LEAD, phase, stage_valid);
      if (root_done_next[iteration]) begin
        scale_stage_next[(root_ready(iteration) + ISSUE_LEAD) / PERIOD] = 1'b1;
        scale_claims++;
      end
    end
  end

  // CORRECTION, RATE AND RESULT
  function automatic logic [STAGES-1:0] stage_ahead(input int age, input logic [5:0] now,
                                                    input logic [STAGES-1:0] valid);
    logic [STAGES-1:0] hot;
    hot = '0;
    hot[age / PERIOD] = at_age(age - 1, now, valid);
    return hot;
  endfunction

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guess_load    <= 1'b0;
      orbit_read    <= '0;
      clock_read    <= 1'b0;
      lane_valid    <= '0;
      capture       <= '0;
      square_valid  <= 1'b0;
      root_start    <= '0;
      root_done     <= '0;
      tau_load      <= '0;
      group_load    <= 1'b0;
      correct_stage <= '0;
      rate_stage    <= '0;
      result_stage  <= '0;
    end else begin
      guess_load    <= guess_next;
      orbit_read    <= orbit_read_next;
      clock_read    <= clock_read_next;
      lane_valid    <= lane_valid_next;
      capture       <= capture_next;
      square_valid  <= square_valid_next;
      root_start    <= root_start_next;
      root_done     <= root_done_next;
      tau_load      <= tau_load_next;
      group_load    <= at_age(CLOCK_DONE - 2 + ISSUE_LEAD, phase, stage_valid);
      correct_stage <= stage_ahead(CLOCK_DONE + ISSUE_LEAD, phase, stage_valid);
      rate_stage    <= stage_ahead(CORRECT_DONE + ISSUE_LEAD, phase, stage_valid);
      result_stage  <= stage_ahead(RATE_DONE + ISSUE_LEAD, phase, stage_valid);
    end
  end

  // Selects and addresses only matter together with their strobes.
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < AXES; axis++)
      if (orbit_read_next[axis])
        orbit_address[axis] <= orbit_address_next[axis];
    if (clock_read_next)
      clock_address <= clock_address_next;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_valid_next[lane])
        lane_source[lane] <= lane_source_next[lane];
    capture_stage <= capture_stage_next;
    if (square_valid_next) begin
      square_first <= square_first_next;
      square_axis  <= square_axis_next;
    end
    scale_stage <= scale_stage_next;
  end

  assign correct_valid = |correct_stage;
  assign rate_valid    = |rate_stage;
  assign result_valid  = |result_stage;

  // WINDOWS
  assign segment_window = window(LAST_READ + ISSUE_LEAD - 1, phase, stage_valid);
  assign bank_window    = window(CORRECT_DONE + ISSUE_LEAD, phase, stage_valid);
  assign bank_lead_window = window(CORRECT_DONE + ISSUE_LEAD - BANK_LEAD, phase, stage_valid);
  assign flight_window  = window(RATE_DONE + ISSUE_LEAD, phase, stage_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (SCHEDULE_FAULT == 0);
      assert (phase < 6'(PERIOD));
      for (int lane = 0; lane < LANES; lane++)
        assert (lane_claims[lane] <= 1);
      for (int axis = 0; axis < AXES; axis++)
        assert (orbit_claims[axis] <= 1);
      assert (clock_claims <= 1);
      assert (square_claims <= 1);
      assert (scale_claims <= 1);
    end
  end

endmodule
