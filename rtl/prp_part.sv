// Sixteen-channel propagator partition.
module prp_part
  import prp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        down_valid,
  input  logic [2:0]  down_op,
  input  logic [9:0]  down_addr,
  input  logic [63:0] down_data,
  output logic        down_wr_credit,
  output logic        down_atm_credit,
  output logic        up_valid,
  output logic [31:0] up_data,
  output logic [3:0]  up_chan,
  output logic [1:0]  up_elem,
  output logic        up_rate_valid,
  output logic        up_last,
  input  logic        up_credit,
  output logic        up_busy,
  output logic [1:0]  up_bank_busy,
  output logic [1:0]  up_bank_busy_ahead,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTERS
  logic        down_valid_q;
  logic [2:0]  down_op_q;
  logic [9:0]  down_addr_q;
  logic [63:0] down_data_q;
  logic        up_credit_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      down_valid_q <= 1'b0;
      up_credit_q  <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      down_valid_q <= down_valid;
      up_credit_q  <= up_credit;
      bist_start_q <= bist_start;
    end
  end

  // The word registers load every cycle, because down_valid arrives too late
  // in the cycle for a clock gate's enable. Only down_valid_q qualifies them.
  always_ff @(posedge clk) begin
    down_op_q   <= down_op;
    down_addr_q <= down_addr;
    down_data_q <= down_data;
  end

  logic pass_write;
  logic ephemeris_write;
  logic atmosphere_write;

  assign pass_write       = down_valid_q && down_op_q == OP_PASS;
  assign atmosphere_write = down_valid_q && down_op_q == OP_ATMOS;
  assign ephemeris_write  = down_valid_q && (down_op_q == OP_ORBIT || down_op_q == OP_CLOCK
                                          || down_op_q == OP_EPOCH || down_op_q == OP_SELECT);

  // ISSUE AND CONTEXTS
  logic [5:0]                         phase;
  logic                               issue;
  logic [3:0]                         issue_channel;
  logic                               issue_segment;
  logic                               slot_free;
  logic                               word_ready;
  logic                               write_hold;
  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-1:0][3:0]             stage_channel;
  logic [STAGES-1:0]                  stage_segment;
  logic [STAGES-1:0]                  stage_bank;
  logic [STAGES-1:0][1:0]             stage_element;
  logic [STAGES-1:0]                  stage_clear_all;
  logic [STAGES-1:0]                  stage_clear_channel;
  logic [STAGES-1:0]                  stage_last;
  logic [STAGES-1:0][35:0]            stage_tau_rx;
  logic [1:0][AXES-1:0][39:0]         bank_position;
  logic [1:0][31:0]                   bank_code_scale;
  logic [1:0][31:0]                   bank_carrier_scale;
  logic [1:0][31:0]                   bank_rate_recip;
  logic [1:0]                         bank_busy;
  logic [1:0]                         bank_busy_ahead;
  logic                               issue_busy;
  logic [CHANNELS-1:0]                select_next;
  logic [CHANNELS-1:0][1:0][27:0]     mid_epoch;

  logic                               rx_load;
  logic                               guess_load;
  logic [AXES-1:0]                    orbit_read;
  logic [AXES-1:0][7:0]               orbit_address;
  logic                               clock_read;
  logic [6:0]                         clock_address;
  logic [LANES-1:0]                   lane_valid_next;
  logic [LANES-1:0][1:0]              lane_tau_next;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0]                   lane_first_next;
  logic [LANES-1:0][1:0]              lane_source;
  logic [AXES-1:0]                    capture;
  logic [AXES-1:0][STAGES-1:0]        capture_stage;
  logic                               square_valid;
  logic                               square_first;
  logic [1:0]                         square_axis;
  logic [ITERATIONS-1:0]              root_start;
  logic [ITERATIONS-1:0]              root_done;
  logic [STAGES-1:0]                  scale_stage;
  logic [ITERATIONS-1:0]              tau_load;
  logic                               group_load;
  logic                               correct_valid;
  logic [STAGES-1:0]                  correct_stage;
  logic                               rate_valid;
  logic [STAGES-1:0]                  rate_stage;
  logic                               result_valid;
  logic [STAGES-1:0]                  result_stage;
  logic [STAGES-1:0]                  segment_window;
  logic [STAGES-1:0]                  bank_window;
  logic [STAGES-1:0]                  bank_lead_window;
  logic [STAGES-1:0]                  flight_window;

  prp_part_issue u_issue (
    .clk                (clk),
    .rst_n              (reset_n),
    .pass_write         (pass_write),
    .pass_field         (down_addr_q[2:0]),
    .pass_data          (down_data_q),
    .select_next        (select_next),
    .mid_epoch          (mid_epoch),
    .slot_free          (slot_free),
    .word_ready         (word_ready),
    .write_hold         (write_hold),
    .rx_load            (rx_load),
    .bank_window        (bank_window),
    .bank_lead_window   (bank_lead_window),
    .flight_window      (flight_window),
    .phase              (phase),
    .issue              (issue),
    .issue_channel      (issue_channel),
    .issue_segment      (issue_segment),
    .stage_valid        (stage_valid),
    .stage_channel      (stage_channel),
    .stage_segment      (stage_segment),
    .stage_bank         (stage_bank),
    .stage_element      (stage_element),
    .stage_clear_all    (stage_clear_all),
    .stage_clear_channel(stage_clear_channel),
    .stage_last         (stage_last),
    .stage_tau_rx       (stage_tau_rx),
    .bank_position      (bank_position),
    .bank_code_scale    (bank_code_scale),
    .bank_carrier_scale (bank_carrier_scale),
    .bank_rate_recip    (bank_rate_recip),
    .bank_busy          (bank_busy),
    .bank_busy_ahead    (bank_busy_ahead),
    .busy               (issue_busy)
  );

  // SCHEDULE
  prp_sched u_sched (
    .clk           (clk),
    .rst_n         (reset_n),
    .phase         (phase),
    .stage_valid   (stage_valid),
    .stage_channel (stage_channel),
    .stage_segment (stage_segment),
    .rx_load       (rx_load),
    .guess_load    (guess_load),
    .orbit_read    (orbit_read),
    .orbit_address (orbit_address),
    .clock_read    (clock_read),
    .clock_address (clock_address),
    .lane_valid_next(lane_valid_next),
    .lane_tau_next (lane_tau_next),
    .lane_valid    (lane_valid),
    .lane_first_next(lane_first_next),
    .lane_source   (lane_source),
    .capture       (capture),
    .capture_stage (capture_stage),
    .square_valid  (square_valid),
    .square_first  (square_first),
    .square_axis   (square_axis),
    .root_start    (root_start),
    .root_done     (root_done),
    .scale_stage   (scale_stage),
    .tau_load      (tau_load),
    .group_load    (group_load),
    .correct_valid (correct_valid),
    .correct_stage (correct_stage),
    .rate_valid    (rate_valid),
    .rate_stage    (rate_stage),
    .result_valid  (result_valid),
    .result_stage  (result_stage),
    .segment_window(segment_window),
    .bank_window   (bank_window),
    .bank_lead_window(bank_lead_window),
    .flight_window (flight_window)
  );

  // WRITE BUFFER AND SRAM PORTS
  logic [AXES-1:0]        orbit_ce;
  logic [AXES-1:0]        orbit_we;
  logic [AXES-1:0][7:0]   orbit_addr;
  logic [AXES-1:0][39:0]  orbit_wdata;
  logic                   clock_ce;
  logic                   clock_we;
  logic [6:0]             clock_addr;
  logic [39:0]            clock_wdata;
  logic                   write_busy;

  prp_part_write u_write (
    .clk           (clk),
    .rst_n         (reset_n),
    .word_valid    (ephemeris_write),
    .word_op       (down_op_q),
    .word_addr     (down_addr_q),
    .word_data     (down_data_q[39:0]),
    .credit        (down_wr_credit),
    .issue         (issue),
    .issue_channel (issue_channel),
    .issue_segment (issue_segment),
    .segment_window(segment_window),
    .stage_channel (stage_channel),
    .stage_segment (stage_segment),
    .orbit_read    (orbit_read),
    .orbit_address (orbit_address),
    .clock_read    (clock_read),
    .clock_address (clock_address),
    .orbit_ce      (orbit_ce),
    .orbit_we      (orbit_we),
    .orbit_addr    (orbit_addr),
    .orbit_wdata   (orbit_wdata),
    .clock_ce      (clock_ce),
    .clock_we      (clock_we),
    .clock_addr    (clock_addr),
    .clock_wdata   (clock_wdata),
    .select_next   (select_next),
    .mid_epoch     (mid_epoch),
    .write_hold    (write_hold),
    .busy          (write_busy)
  );

  // SRAMS AND MBIST
  logic       bist_running;
  logic       bist_finished;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_background;
  logic       bist_check;
  logic [3:0] sram_fail;

  prp_mbist u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (bist_start_q),
    .done           (bist_finished),
    .bist_active    (bist_running),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_check     (bist_check)
  );

  logic [3:0][63:0] sram_rdata;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_orbit
    prp_sram_256x64 u_sram (
      .clk            (clk),
      .rst_n          (reset_n),
      .ce             (orbit_ce[axis]),
      .we             (orbit_we[axis]),
      .addr           (orbit_addr[axis]),
      .wdata          ({24'd0, orbit_wdata[axis]}),
      .rdata          (sram_rdata[axis]),
      .bist_active    (bist_running),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_background(bist_background),
      .bist_check     (bist_check),
      .bist_fail      (sram_fail[axis])
    );
  end

  prp_sram_128x64 u_sram_clock (
    .clk            (clk),
    .rst_n          (reset_n),
    .ce             (clock_ce),
    .we             (clock_we),
    .addr           (clock_addr),
    .wdata          ({24'd0, clock_wdata}),
    .rdata          (sram_rdata[3]),
    .bist_active    (bist_running),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_check     (bist_check),
    .bist_fail      (sram_fail[3])
  );

  // The upper 24 bits of every word are written as zero and never used.
  logic unused_sram_bits;

  assign unused_sram_bits = ^{sram_rdata[0][63:40], sram_rdata[1][63:40],
                              sram_rdata[2][63:40], sram_rdata[3][63:40]};

  // LANES
  // tau goes to the multiplier from its own register in each lane. A first
  // step loads zero there, so that the product drops out and the lane starts
  // from its coefficient with no select in front of the multiplier.
  logic [ITERATIONS:0][35:0] tau;
  logic [LANES-1:0][35:0]    lane_tau;
  logic [LANES-1:0][39:0]    lane_result;
  logic [LANES-1:0]          lane_out_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (lane_valid_next[lane])
        lane_tau[lane] <= lane_first_next[lane] ? 36'd0 : tau[lane_tau_next[lane]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prp_lane u_lane (
      .clk      (clk),
      .rst_n    (reset_n),
      .in_valid (lane_valid[lane]),
      .acc      (lane_result[lane]),
      .tau      (lane_tau[lane]),
      .coef     (sram_rdata[lane_source[lane]][39:0]),
      .out_valid(lane_out_valid[lane]),
      .result   (lane_result[lane])
    );
  end

  // RANGE UNIT
  logic [40:0] rho;

  prp_part_range u_range (
    .clk          (clk),
    .rst_n        (reset_n),
    .lane_result  (lane_result),
    .bank_position(bank_position),
    .stage_bank   (stage_bank),
    .stage_tau_rx (stage_tau_rx),
    .guess_load   (guess_load),
    .capture      (capture),
    .capture_stage(capture_stage),
    .square_valid (square_valid),
    .square_first (square_first),
    .square_axis  (square_axis),
    .root_start   (root_start),
    .root_done    (root_done),
    .scale_stage  (scale_stage),
    .tau_load     (tau_load),
    .tau          (tau),
    .rho          (rho)
  );

  // ATMOSPHERE
  logic [3:0]  correct_channel;
  logic        correct_bank;
  logic [31:0] iono;
  logic [31:0] tropo;
  logic        atmosphere_changed;
  logic        atmosphere_busy;

  always_comb begin
    correct_channel = '0;
    for (int stage = 0; stage < STAGES; stage++)
      if (correct_stage[stage])
        correct_channel = correct_channel | stage_channel[stage];
  end

  assign correct_bank = |(correct_stage & stage_bank);

  prp_part_atm u_atm (
    .clk         (clk),
    .rst_n       (reset_n),
    .word_valid  (atmosphere_write),
    .word_addr   (down_addr_q[4:0]),
    .word_data   (down_data_q),
    .credit      (down_atm_credit),
    .issue       (issue),
    .issue_channel(issue_channel),
    .word_ready  (word_ready),
    .take        (correct_valid),
    .take_channel(correct_channel),
    .iono        (iono),
    .tropo       (tropo),
    .changed     (atmosphere_changed),
    .busy        (atmosphere_busy)
  );

  // CORRECTION
  logic [39:0] group_delay;

  always_ff @(posedge clk) begin
    if (group_load)
      group_delay <= sram_rdata[3][39:0];
  end

  logic        phase_valid;
  logic [31:0] code_phase;
  logic [31:0] carrier_phase;
  logic        changed_q;

  prp_correct u_correct (
    .clk          (clk),
    .in_valid     (correct_valid),
    .rho          (rho),
    .clock_corr   (lane_result[CLOCK_LANE]),
    .group_delay  (group_delay),
    .iono         (iono),
    .tropo        (tropo),
    .code_scale   (bank_code_scale[correct_bank]),
    .carrier_scale(bank_carrier_scale[correct_bank]),
    .out_valid    (phase_valid),
    .code_phase   (code_phase),
    .carrier_phase(carrier_phase)
  );

  always_ff @(posedge clk) begin
    if (correct_valid)
      changed_q <= atmosphere_changed;
  end

  // RATES
  logic [3:0]  rate_channel;
  logic [1:0]  rate_element;
  logic        rate_bank;
  logic        rate_clear_all;
  logic        rate_clear_channel;

  always_comb begin
    rate_channel = '0;
    rate_element = '0;
    for (int stage = 0; stage < STAGES; stage++)
      if (rate_stage[stage]) begin
        rate_channel = rate_channel | stage_channel[stage];
        rate_element = rate_element | stage_element[stage];
      end
  end

  assign rate_bank          = |(rate_stage & stage_bank);
  assign rate_clear_all     = |(rate_stage & stage_clear_all);
  assign rate_clear_channel = |(rate_stage & stage_clear_channel) || changed_q;

  logic        out_valid;
  logic [3:0]  out_chan;
  logic [1:0]  out_elem;
  logic [31:0] out_code_phase;
  logic [31:0] out_code_rate;
  logic [31:0] out_carrier_phase;
  logic [31:0] out_carrier_rate;
  logic        out_rate_valid;

  prp_rate u_rate (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (rate_valid),
    .chan             (rate_channel),
    .elem             (rate_element),
    .clear_all        (rate_clear_all),
    .clear_channel    (rate_clear_channel),
    .code_phase       (code_phase),
    .carrier_phase    (carrier_phase),
    .rate_recip       (bank_rate_recip[rate_bank]),
    .out_valid        (out_valid),
    .out_chan         (out_chan),
    .out_elem         (out_elem),
    .out_code_phase   (out_code_phase),
    .out_code_rate    (out_code_rate),
    .out_carrier_phase(out_carrier_phase),
    .out_carrier_rate (out_carrier_rate),
    .out_rate_valid   (out_rate_valid)
  );

  // RESULTS AND UP BUS
  logic result_busy;

  prp_part_result u_result (
    .clk          (clk),
    .rst_n        (reset_n),
    .reserve      (issue),
    .slot_free    (slot_free),
    .write        (result_valid),
    .code_phase   (out_code_phase),
    .code_rate    (out_code_rate),
    .carrier_phase(out_carrier_phase),
    .carrier_rate (out_carrier_rate),
    .channel      (out_chan),
    .element      (out_elem),
    .rate_valid   (out_rate_valid),
    .last         (|(result_stage & stage_last)),
    .up_credit    (up_credit_q),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_chan      (up_chan),
    .up_elem      (up_elem),
    .up_rate_valid(up_rate_valid),
    .up_last      (up_last),
    .busy         (result_busy)
  );

  // STATUS
  assign up_bank_busy       = bank_busy;
  assign up_bank_busy_ahead = bank_busy_ahead;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      up_busy      <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= '0;
    end else begin
      up_busy      <= down_valid_q || write_busy || issue_busy || atmosphere_busy
                   || result_busy || bist_running;
      bist_done    <= bist_finished;
      bist_fail    <= sram_fail;
    end
  end

  // SCAN
  // Chains are stitched after placement, so the RTL only ties the outputs.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_mode, scan_in};
  assign scan_out    = '0;

  // CHECKS
  logic [3:0] result_channel;

  always_comb begin
    result_channel = '0;
    for (int stage = 0; stage < STAGES; stage++)
      if (result_stage[stage])
        result_channel = result_channel | stage_channel[stage];
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (phase_valid == rate_valid);
      assert (out_valid == result_valid);
      assert (!out_valid || out_chan == result_channel);
      for (int axis = 0; axis < AXES; axis++)
        assert (!capture[axis] || lane_out_valid[axis_lane(axis)]);
      assert (!correct_valid || lane_out_valid[CLOCK_LANE]);
    end
  end

endmodule
