`timescale 1ns/1ps

module prp_tb;

  import prp_pkg::*;
  import prp_ref_pkg::*;
  import prp_sram_watch_pkg::*;

  // REGISTER MAP
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_EPOCH_LO = 6'h02;
  localparam logic [5:0] REG_EPOCH_HI = 6'h03;
  localparam logic [5:0] REG_INTERVAL = 6'h04;
  localparam logic [5:0] REG_CODE_SCALE = 6'h05;
  localparam logic [5:0] REG_CARRIER_SCALE = 6'h06;
  localparam logic [5:0] REG_RATE_RECIP = 6'h07;
  localparam logic [5:0] REG_ENABLE_LO = 6'h08;
  localparam logic [5:0] REG_ENABLE_HI = 6'h09;
  localparam logic [5:0] REG_BIST_CTRL = 6'h0A;
  localparam logic [5:0] REG_BIST_STATUS = 6'h0B;
  localparam logic [5:0] REG_PASS_COUNT = 6'h0C;

  // EPHEMERIS OPERATIONS
  localparam int OP_ORBIT = 1;
  localparam int OP_CLOCK = 2;
  localparam int OP_EPOCH = 3;
  localparam int OP_SELECT = 4;
  localparam int OP_IONO = 5;
  localparam int OP_TROPO = 6;
  localparam int OP_ATMEPOCH = 7;

  // SCENARIO CONSTANTS
  localparam logic [63:0] SECOND = 64'd1 << 40;
  localparam logic [63:0] FIRST_EPOCH = 64'd5000 << 40;
  localparam logic [63:0] ATMOS_EPOCH = FIRST_EPOCH - 64'd300 * SECOND;
  localparam logic [31:0] INTERVAL = 32'hC000_0000;        // 2.9 ms
  localparam logic [31:0] INTERVAL_SHORT = 32'h8000_0000;
  localparam logic [31:0] CODE_SCALE = 32'h0D2F_1A35;
  localparam logic [31:0] CARRIER_SCALE = 32'h9E37_79B9;
  localparam logic [31:0] RATE_RECIP = 32'h0123_4567;
  localparam logic [31:0] CODE_SCALE_ALT = 32'h0B17_217F;
  localparam logic [31:0] CARRIER_SCALE_ALT = 32'h61C8_8647;
  localparam int NEAR_CHANNEL = 50;
  localparam logic [63:0] ALL_CHANNELS = '1;
  localparam logic [63:0] PARTITION0 = 64'h0000_0000_0000_FFFF;
  localparam logic [63:0] FEW_CHANNELS = (64'd1 << 3) | (64'd1 << 25) | (64'd1 << 32) | (64'd1 << 63);
  localparam logic [63:0] QUARTER_CHANNELS = 64'h8412_8412_8412_8412;
  localparam logic [63:0] UNEVEN_CHANNELS = (64'd1 << 0) | (64'd1 << 5) | (64'd1 << 9) | (64'd1 << 19) |
                                            (64'd1 << 38) | (64'd1 << 47);
  localparam int SPARE_CHANNEL = 2;
  localparam int FAST_CHANNEL = 12;                  // local channel above 7
  localparam logic [39:0] FAST_MID_EPOCH = 40'((FIRST_EPOCH - 64'd2000 * SECOND) >> 24);
  localparam logic [39:0] STALE_MID_EPOCH = 40'((FIRST_EPOCH - 64'd1000 * SECOND) >> 24);
  localparam int GATE_CLOSE_CYCLES = 100;
  localparam int LATE_CHANNEL = 32;
  localparam real PI = 3.14159265358979;
  localparam real RESET_NS = 40.0;
  localparam int EPH_WAIT_LIMIT = 600;
  localparam int BIST_LIMIT_CYCLES = 3000;
  localparam int BIST_SWEEP_CYCLES = 1100;
  localparam int MARCH_READS = 5;                    // per word, and as many writes
  localparam int PART_SRAM_WORDS = 3 * 256 + 128;    // X, Y, Z and clock tables
  localparam int TOP_SRAM_WORDS = 64 + 2 * 256;      // samples, ionosphere and troposphere
  localparam int RING_HELD_WAIT = 24;
  localparam int QUIET_CYCLES = 1200;
  localparam int CHANGE_LIMIT = 20000;
  localparam int SLOW_SINK_SPAN = 16;
  localparam int TRICKLE_GAP = 60;
  localparam int STALL_CYCLES = 3000;
  localparam int BURST_GAP = 60;
  localparam int EMPTY_RUN_CYCLES = 2000;
  localparam logic [31:0] WAITING_INTERVAL = 32'h1000_0000;
  localparam logic [31:0] QUARTER_INTERVAL = 32'h0400_0000;
  localparam logic [31:0] AHEAD_INTERVAL = 32'h0800_0000;
  localparam int AHEAD_SAMPLES = 16;                 // per interval
  localparam int INTERVAL_WRITES = 8;
  localparam int START_LIMIT = 6000;
  localparam int DRAIN_LIMIT = 20000;
  localparam logic [63:0] STALL_CHANNELS = 64'h0000_0001_000F_FFFF;   // 16, 4, 1 and 0 per partition
  localparam logic [63:0] SPREAD_CHANNELS = (64'd1 << 1) | (64'd1 << 16) | (64'd1 << 32) | (64'd1 << 48);
  localparam logic [63:0] CORNER_CHANNELS = 64'h0001_0001_0001_0001;
  localparam int SINGLE_CHANNEL = 5;
  localparam logic [63:0] FIVE_CHANNELS = 64'h0000_0000_0000_001F;
  localparam int SPACING_PASSES = 14;
  localparam logic [31:0] DENSE_INTERVAL = 32'h7E00_0000;   // 63 samples of 2^25 tu
  localparam int DENSE_SAMPLES = 63;
  localparam int SELECTED_PASSES = 200;              // covered by vehicle samples
  localparam int LATE_WORDS = 24;
  localparam int READ_CYCLES = LANES == 3 ? 156 : 182;    // a computation reads its segment
  localparam int WRITE_CYCLES = LANES == 3 ? 40 : 24;     // a word with no earlier word waiting
  localparam int SELECTED_LIMIT = 4000;
  localparam logic [63:0] HOLD_CHANNELS = 64'h7;
  localparam int HOLD_PASSES = 8;
  localparam int TRAFFIC_BURSTS = 96;
  localparam int BURST_WORDS = 9;
  localparam int SINGLE_WORDS = 12;

  typedef struct packed {
    orbit_poly_t [1:0][2:0] orbit;
    clock_words_t [1:0] clock;
    logic [1:0][39:0] mid_epoch;
    logic select;
    atmos_poly_t iono;
    atmos_poly_t tropo;
    logic [39:0] atmos_epoch;
    logic clear;
  } channel_state_t;

  typedef struct packed {
    logic [31:0] interval;
    logic [2:0] elements;
    logic [31:0] code_scale;
    logic [31:0] carrier_scale;
    logic [63:0] enable;
  } pass_config_t;

  typedef struct packed {
    logic [55:0] stamp;
    logic [1:0] element;
    logic [2:0][39:0] position;
    logic [2:0][23:0] velocity;
  } sample_t;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         veh_valid;
  logic         veh_ready;
  logic [127:0] veh_data;
  logic         eph_valid;
  logic         eph_ready;
  logic [63:0]  eph_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic [5:0]   res_chan;
  logic [1:0]   res_elem;
  logic         res_rate_valid;
  logic         res_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_out;
  logic         ring_shift;
  logic         ring_update;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  prp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .veh_valid      (veh_valid),
    .veh_ready      (veh_ready),
    .veh_data       (veh_data),
    .eph_valid      (eph_valid),
    .eph_ready      (eph_ready),
    .eph_data       (eph_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_chan       (res_chan),
    .res_elem       (res_elem),
    .res_rate_valid (res_rate_valid),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  // Loop bounds are variables, because Verilator unrolls constant loops and the bench then takes far too
  // long to compile.
  int channels;
  int slots;
  int register_count;
  string test_name;
  real period_ns;
  real ring_half_ns;
  int errors;
  bit checks_on;
  longint cycle;
  int release_edges;

  task automatic finish_bench();
    $display("%0t summary: %0d results, %0d with valid rates, %0d passes in the last run, %0d errors",
             $time, results_total, results_rate_valid, sb_passes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("%0t cycle %0d ERROR [%s] %s", $time, cycle, test_name, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock is offset from 10 ns by a few ps so that its phase against clk drifts during a run.
  initial begin
    ring_clk = 1'b0;
    ring_half_ns = 5.0 + $urandom_range(1, 9) / 1000.0;
    #($urandom_range(0, 9999) / 1000.0);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) release_edges <= 0;
    else if (release_edges < 1000) release_edges <= release_edges + 1;

  // INTERFACE RULES
  property no_transfer_in_reset;
    @(posedge clk) disable iff (!checks_on)
      (!rst_n || release_edges < 2) |-> (!veh_ready && !eph_ready && !res_valid);
  endproperty
  assert property (no_transfer_in_reset)
    else fail("ready or res_valid high while the core is in reset or its release is still synchronizing");

  property result_held_while_stalled;
    @(posedge clk) disable iff (!checks_on || !rst_n)
      (res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_chan) && $stable(res_elem) &&
                                     $stable(res_rate_valid) && $stable(res_last));
  endproperty
  assert property (result_held_while_stalled)
    else fail("result changed or dropped while res_ready was low");

  property zero_rates_without_history;
    @(posedge clk) disable iff (!checks_on || !rst_n)
      (res_valid && !res_rate_valid) |-> (res_data[63:32] == '0 && res_data[127:96] == '0);
  endproperty
  assert property (zero_rates_without_history)
    else fail("nonzero rate with res_rate_valid low");

  property scan_out_quiet;
    @(posedge clk) disable iff (!checks_on) scan_out == '0;
  endproperty
  assert property (scan_out_quiet)
    else fail("scan_out not 0 with scan_mode low");

  // EPHEMERIS MODEL
  channel_state_t eph_now [64];
  channel_state_t versions [64][$];
  longint version_cycle [64][$];   // transfer of the word that made the version, -1 once settled
  int version_index [64];
  int first_use_pass [64][int];    // pass of the first result that uses a version
  logic [2:0][31:0] staged_iono;
  logic [2:0][31:0] staged_tropo;

  function automatic void push_version(int channel, bit clear);
    channel_state_t state;
    state = eph_now[channel];
    state.clear = clear;
    versions[channel].push_back(state);
    version_cycle[channel].push_back(cycle);
  endfunction

  function automatic void eph_settle();
    for (int c = 0; c < channels; c++) begin
      versions[c].delete();
      version_cycle[c].delete();
      push_version(c, 1'b0);
      version_cycle[c][0] = -1;
      first_use_pass[c].delete();
      version_index[c] = 0;
    end
  endfunction

  function automatic void eph_forget();
    for (int c = 0; c < channels; c++) eph_now[c] = '0;
    staged_iono = '0;
    staged_tropo = '0;
    eph_settle();
  endfunction

  function automatic void apply_eph(logic [63:0] word);
    int op;
    int channel;
    int axis;
    int segment;
    int index;
    bit changed;
    op = word[63:60];
    channel = word[51:46];
    axis = word[45:44];
    segment = word[43];
    index = word[42:40];
    case (op)
      OP_ORBIT: if (axis < 3) begin
        eph_now[channel].orbit[segment][axis][index] = word[39:0];
        push_version(channel, 1'b0);
      end
      OP_CLOCK: begin
        eph_now[channel].clock[segment][index % 4] = word[39:0];
        push_version(channel, 1'b0);
      end
      OP_EPOCH: begin
        eph_now[channel].mid_epoch[segment] = word[39:0];
        push_version(channel, 1'b0);
      end
      OP_SELECT: begin
        changed = eph_now[channel].select != word[0];
        eph_now[channel].select = word[0];
        push_version(channel, changed);
      end
      OP_IONO: if (index % 4 == 3) begin
        eph_now[channel].iono = {word[31:0], staged_iono[2], staged_iono[1], staged_iono[0]};
        push_version(channel, 1'b1);
      end else begin
        staged_iono[index % 4] = word[31:0];
      end
      OP_TROPO: if (index % 4 == 3) begin
        eph_now[channel].tropo = {word[31:0], staged_tropo[2], staged_tropo[1], staged_tropo[0]};
        push_version(channel, 1'b1);
      end else begin
        staged_tropo[index % 4] = word[31:0];
      end
      OP_ATMEPOCH: for (int c = 0; c < channels; c++) begin
        eph_now[c].atmos_epoch = word[39:0];
        push_version(c, 1'b1);
      end
      default: ;
    endcase
  endfunction

  // EPHEMERIS CONTENT
  function automatic orbit_poly_t [2:0] orbit_content(int channel, int segment, int variant);
    orbit_poly_t [2:0] orbit;
    real scale;
    real rate;
    real theta;
    real incline;
    real node;
    real in_x;
    real in_y;
    real axis_value [3];
    scale = 26560.0e3 * 16384.0;
    rate = 2.0 * PI / 43082.0 * 2048.0;
    theta = (channel * 5.625 + segment * 40.0 + variant * 17.0) * PI / 180.0;
    incline = 55.0 * PI / 180.0;
    node = ((channel % 6) * 60.0 + channel * 0.37) * PI / 180.0;
    for (int k = 0; k < 8; k++) begin
      in_x = scale * $cos(theta + k * PI / 2.0);
      in_y = scale * $sin(theta + k * PI / 2.0);
      axis_value[0] = in_x * $cos(node) - in_y * $cos(incline) * $sin(node);
      axis_value[1] = in_x * $sin(node) + in_y * $cos(incline) * $cos(node);
      axis_value[2] = in_y * $sin(incline);
      for (int a = 0; a < 3; a++) orbit[a][k] = 40'(longint'(axis_value[a]));
      scale = scale * rate / (k + 1);
    end

    // Channel 50 is held a few metres from the receiver, because an error in the low bits of the squared
    // range only reaches the square root when the range is short.
    if (channel == NEAR_CHANNEL && segment == 0 && variant == 0) begin
      orbit = '0;
      orbit[0][0] = 40'(longint'((4510.0e3 + 7.0) * 16384.0));
      orbit[1][0] = 40'(longint'((120.0e3 - 6.0) * 16384.0));
      orbit[2][0] = 40'(longint'((4490.0e3 + 4.0) * 16384.0));
    end
    return orbit;
  endfunction

  function automatic logic [39:0] clock_content(int channel, int segment, int index, int variant);
    real value;
    case (index)
      0: value = (channel - 32) * 9.0e9 + segment * 3.3e9 + variant * 1.1e9;
      1: value = (channel * 7 - 200) * 1.0e6 - segment * 2.0e6 + variant * 5.0e5;
      2: value = (channel - 10) * 2.0e4 + variant * 3.0e3;
      default: value = (channel - 20) * 5.0e4 + segment * 1.0e4 + variant * 7.0e5;
    endcase
    return 40'(longint'(value));
  endfunction

  // Coefficients of about 3 x 2^37 ru, evaluated about 2000 s from the mid epoch, move the satellite fast
  // enough that an error in the first light-time iteration still changes rho_3 by hundreds of range units.
  function automatic orbit_poly_t [2:0] fast_orbit_content();
    logic [2:0][7:0] negative;
    orbit_poly_t [2:0] orbit;
    longint value;
    negative = {8'h64, 8'h29, 8'h52};
    for (int a = 0; a < 3; a++)
      for (int k = 0; k < 8; k++) begin
        value = (longint'(3) <<< 37) + 12345 * (k + 1) + 777 * a;
        orbit[a][k] = 40'(negative[a][k] ? -value : value);
      end
    return orbit;
  endfunction

  function automatic logic [39:0] mid_epoch_content(int channel, int segment, int variant);
    longint offset;
    offset = longint'((channel - 32) * 20 + segment * 100 + variant * 7) <<< 16;
    return 40'(longint'(FIRST_EPOCH >> 24) + offset);
  endfunction

  function automatic logic [31:0] atmos_content(bit tropo, int satellite, int index, int variant);
    real metres;
    if (!tropo) begin
      case (index)
        0: metres = 2.0 + 0.05 * satellite + 1.5 * variant;
        1: metres = 0.3 - 0.01 * satellite;
        2: metres = 0.05 + 0.2 * variant;
        default: metres = -0.01;
      endcase
    end else begin
      case (index)
        0: metres = 2.3 + 0.01 * satellite + 0.8 * variant;
        1: metres = -0.1 + 0.3 * variant;
        2: metres = 0.02;
        default: metres = 0.005;
      endcase
    end
    return 32'(longint'(metres * 16777216.0));
  endfunction

  function automatic logic [63:0] eph_word(int op, int channel, int axis, int segment, int index,
                                           logic [39:0] value);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(op);
    word[59:52] = 8'($urandom);
    word[51:46] = 6'(channel);
    word[45:44] = 2'(axis);
    word[43] = segment[0];
    word[42:40] = 3'(index);
    word[39:0] = value;
    return word;
  endfunction

  // EPHEMERIS STREAM
  logic [63:0] eph_queue [$];
  int eph_wait;
  bit eph_wait_check;

  always @(posedge clk) begin
    if (eph_valid && eph_ready) begin
      apply_eph(eph_data);
      void'(eph_queue.pop_front());
      eph_wait = 0;
    end else if (eph_valid && rst_n && release_edges >= 2) begin
      eph_wait++;
      if (eph_wait == EPH_WAIT_LIMIT + 1 && eph_wait_check)
        fail($sformatf("ephemeris word %h waited more than %0d cycles", eph_data, EPH_WAIT_LIMIT));
    end else begin
      eph_wait = 0;
    end
    if (eph_queue.size() > 0) begin
      eph_valid <= 1'b1;
      eph_data <= eph_queue[0];
    end else begin
      eph_valid <= 1'b0;
    end
  end

  task automatic queue_channel(int channel, int segment, int variant, bit with_select);
    orbit_poly_t [2:0] orbit;
    orbit = orbit_content(channel, segment, variant);
    for (int a = 0; a < 3; a++)
      for (int k = 0; k < 8; k++)
        eph_queue.push_back(eph_word(OP_ORBIT, channel, a, segment, k, orbit[a][k]));
    for (int k = 0; k < 4; k++)
      eph_queue.push_back(eph_word(OP_CLOCK, channel, 0, segment, k, clock_content(channel, segment, k, variant)));
    eph_queue.push_back(eph_word(OP_EPOCH, channel, 0, segment, 0, mid_epoch_content(channel, segment, variant)));
    if (with_select) eph_queue.push_back(eph_word(OP_SELECT, channel, 0, 0, 0, 40'(segment)));
  endtask

  task automatic queue_atmos(int satellite, int variant, bit iono, bit tropo);
    for (int k = 0; k < 4; k++)
      if (iono) eph_queue.push_back(eph_word(OP_IONO, satellite, 0, 0, k, 40'(atmos_content(0, satellite, k, variant))));
    for (int k = 0; k < 4; k++)
      if (tropo) eph_queue.push_back(eph_word(OP_TROPO, satellite, 0, 0, k, 40'(atmos_content(1, satellite, k, variant))));
  endtask

  // Partitions are interleaved so that consecutive words go to different partitions.
  task automatic queue_load(logic [63:0] enable);
    eph_queue.push_back(eph_word(OP_ATMEPOCH, 0, 0, 0, 0, ATMOS_EPOCH[63:24]));
    for (int j = 0; j < slots; j++)
      for (int p = 0; p < 4; p++)
        if (enable[16 * p + j]) begin
          queue_channel(16 * p + j, 0, 0, 1'b1);
          queue_atmos(16 * p + j, 0, 1'b1, 1'b1);
        end
  endtask

  task automatic wait_eph_idle();
    while (eph_queue.size() > 0 || eph_valid) @(negedge clk);
  endtask

  // VEHICLE STREAM
  logic [63:0] veh_base;
  logic [63:0] veh_step;
  int veh_elements;
  int veh_first;
  int veh_limit;
  int veh_next;
  bit veh_run;
  bit veh_second;
  int veh_junk;
  int veh_junk_wait;
  logic [63:0] veh_times [$];   // sample times in place of the regular grid
  bit veh_wobble;
  bit veh_low_only;

  function automatic sample_t make_sample(int index);
    sample_t sample;
    logic [63:0] stamp;
    real seconds;
    real base [3];
    real speed [3];
    int element;
    if (index < veh_times.size()) begin
      stamp = veh_times[index];
      seconds = real'(longint'(stamp - veh_base)) / 1099511627776.0;
    end else begin
      stamp = veh_base + 64'(index) * veh_step - (veh_step >> 1);
      seconds = (index - 0.5) * real'(veh_step) / 1099511627776.0;
    end
    element = index % veh_elements;
    base[0] = 4510.0e3 + 0.35 * element;
    base[1] = 120.0e3 - 0.20 * element;
    base[2] = 4490.0e3 + 0.15 * element;

    // Samples on one straight track give the same position from any of them, so each is moved off it by up
    // to 6 m to make a position taken from the wrong sample show in the phases.
    if (veh_wobble)
      for (int a = 0; a < 3; a++) base[a] = base[a] + 0.5 * ((index * 7 + a * 3) % 13);
    speed[0] = 120.0 + 3.0 * element;
    speed[1] = -80.0;
    speed[2] = 30.0 - 2.0 * element;
    sample.stamp = stamp[63:8];
    sample.element = 2'(element);
    for (int a = 0; a < 3; a++) begin
      sample.position[a] = 40'(longint'((base[a] + speed[a] * seconds) * 16384.0));
      sample.velocity[a] = 24'(longint'(speed[a] * 1024.0));
    end
    return sample;
  endfunction

  function automatic logic [255:0] pack_sample(sample_t sample);
    logic [255:0] word;
    word = '0;
    word[55:0] = sample.stamp;
    word[57:56] = sample.element;
    word[63:58] = 6'($urandom);
    word[103:64] = sample.position[0];
    word[143:104] = sample.position[1];
    word[183:144] = sample.position[2];
    word[207:184] = sample.velocity[0];
    word[231:208] = sample.velocity[1];
    word[255:232] = sample.velocity[2];
    return word;
  endfunction

  always @(posedge clk) begin
    logic [255:0] word;
    if (veh_valid && veh_ready) begin
      if (veh_junk > 0) begin
        veh_junk--;
        veh_junk_wait = 0;
      end else if (veh_second) begin
        veh_second = 1'b0;
        veh_next++;
      end else if (veh_low_only) begin
        veh_low_only = 1'b0;
      end else begin
        veh_second = 1'b1;
      end
    end else if (veh_valid && veh_junk > 0) begin
      veh_junk_wait++;
      if (veh_junk_wait == 8) fail("vehicle beat not taken during flush");
    end
    if (veh_junk > 0) begin
      veh_valid <= 1'b1;
      veh_data <= {$urandom, $urandom, $urandom, $urandom};
    end else if (veh_second) begin
      word = pack_sample(make_sample(veh_next));
      veh_valid <= 1'b1;
      veh_data <= word[255:128];
    end else if ((veh_run || veh_low_only) && veh_next <= veh_limit) begin
      word = pack_sample(make_sample(veh_next));
      veh_valid <= 1'b1;
      veh_data <= word[127:0];
    end else begin
      veh_valid <= 1'b0;
    end
  end

  // Called between passes or in reset only, because it also restarts the reference's sample history.
  task automatic vehicle_setup(logic [63:0] base, logic [63:0] step, int elements, int first, int limit);
    veh_base = base;
    veh_step = step;
    veh_elements = elements;
    veh_first = first;
    veh_next = first;
    veh_limit = limit;
    veh_second = 1'b0;
    veh_run = 1'b1;
    reference_forget();
  endtask

  task automatic vehicle_stop();
    veh_run = 1'b0;
    while (veh_valid || veh_second) @(negedge clk);
  endtask

  task automatic vehicle_flush();
    veh_run = 1'b0;
    reg_write(REG_CTRL, shadow[REG_CTRL] | 32'h8);
    vehicle_stop();
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h8);
  endtask

  // RECEIVER REFERENCE
  int reference_next;
  bit reference_valid [4];
  sample_t reference_sample [4];

  function automatic void reference_forget();
    reference_next = veh_first;
    for (int e = 0; e < 4; e++) begin
      reference_valid[e] = 1'b0;
      reference_sample[e] = '0;
    end
  endfunction

  function automatic logic [2:0][39:0] receiver_at(logic [63:0] epoch, int element, bit commit);
    int next;
    bit valid [4];
    sample_t current [4];
    sample_t sample;
    logic [2:0][39:0] receiver;
    next = reference_next;
    for (int e = 0; e < 4; e++) begin
      valid[e] = reference_valid[e];
      current[e] = reference_sample[e];
    end
    while (next <= veh_limit) begin
      sample = make_sample(next);
      if ({sample.stamp, 8'd0} > epoch) break;
      current[sample.element] = sample;
      valid[sample.element] = 1'b1;
      next++;
    end
    if (commit) begin
      reference_next = next;
      for (int e = 0; e < 4; e++) begin
        reference_valid[e] = valid[e];
        reference_sample[e] = current[e];
      end
    end
    receiver = '0;
    if (valid[element])
      for (int a = 0; a < 3; a++)
        receiver[a] = receiver_axis(current[element].position[a], current[element].velocity[a], epoch,
                                    current[element].stamp);
    return receiver;
  endfunction

  // RESULT SINK
  longint last_result_cycle;

  always @(posedge clk)
    if (checks_on && rst_n && res_valid && res_ready) begin
      last_result_cycle = cycle;
      sb_result(res_chan, res_elem, res_rate_valid, res_last, res_data);
    end

  task automatic sink_stalls();
    int span;
    @(negedge clk);
    repeat (300) @(negedge clk);
    res_ready = 1'b0;
    repeat (2000) @(negedge clk);
    for (int i = 0; i < 800; i++) begin
      res_ready = $urandom_range(0, 1);
      @(negedge clk);
    end
    res_ready = 1'b0;
    repeat (1500) @(negedge clk);
    for (int i = 0; i < 12; i++) begin
      res_ready = 1'b1;
      span = $urandom_range(5, 120);
      repeat (span) @(negedge clk);
      res_ready = 1'b0;
      span = $urandom_range(50, 400);
      repeat (span) @(negedge clk);
    end
    res_ready = 1'b1;
  endtask

  task automatic sink_slow(int span, int count);
    for (int i = 0; i < count; i++) begin
      res_ready = i % span == 0;
      @(negedge clk);
    end
    res_ready = 1'b1;
  endtask

  // Results are taken one at a time, far enough apart for a partition's clock gate to close between two of
  // them if nothing holds it open.
  task automatic sink_trickle();
    int idle;
    idle = 0;
    res_ready = 1'b0;
    while (idle < QUIET_CYCLES) begin
      @(negedge clk);
      if (res_valid) begin
        res_ready = 1'b1;
        @(negedge clk);
        res_ready = 1'b0;
        idle = 0;
        repeat (TRICKLE_GAP) @(negedge clk);
      end else begin
        idle++;
      end
    end
    res_ready = 1'b1;
  endtask

  // During a long stall every busy partition fills its result buffer and its two skid entries, and the merge
  // its spare and the result port. These results leave back to back before any channel issued after the
  // stall can finish.
  task automatic check_stored_results();
    int start;
    int idle;
    int stored;
    int expected;
    expected = 1 + 1 + 4 * (2 + (LANES == 3 ? 6 : 5));
    res_ready = 1'b0;
    repeat (STALL_CYCLES) @(negedge clk);
    start = results_total;
    res_ready = 1'b1;
    idle = 0;
    while (idle < BURST_GAP) begin
      stored = results_total;
      @(negedge clk);
      idle = results_total == stored ? idle + 1 : 0;
    end
    stored = results_total - start;
    if (stored != expected)
      fail($sformatf("%0d results left back to back after a stall, expected %0d", stored, expected));
  endtask

  // SCOREBOARD
  bit sb_active;
  bit sb_in_pass;
  bit sb_first_pass;
  int sb_passes;
  logic [63:0] sb_epoch;
  int sb_element;
  int sb_elements;
  logic [31:0] sb_interval;
  logic [31:0] sb_code_scale;
  logic [31:0] sb_carrier_scale;
  logic [31:0] sb_recip;
  logic [63:0] sb_enable;
  pass_config_t sb_next;
  bit sb_change_pending;
  int sb_change_deadline;
  bit sb_undecided;
  bit enabled_before [64];
  int sb_order [$];
  int sb_position;
  logic [2:0][39:0] sb_receiver;
  bit history_valid [64][4];
  logic [31:0] history_code [64][4];
  logic [31:0] history_carrier [64][4];
  bit was_enabled [64];
  longint pass_end_cycle [$];
  longint pass_begin_cycle [$];
  int results_total;
  int results_rate_valid;
  bit last_seen [64];
  logic [63:0] last_epoch [64];
  logic [2:0][39:0] last_receiver [64];
  phases_t last_phases [64];

  function automatic void history_clear(int channel);
    for (int e = 0; e < 4; e++) history_valid[channel][e] = 1'b0;
  endfunction

  function automatic phases_t predict(channel_state_t state, logic [63:0] epoch, logic [2:0][39:0] receiver,
                                      logic [31:0] code_scale, logic [31:0] carrier_scale);
    logic [31:0] iono;
    logic [31:0] tropo;
    iono = atmos_delay(state.iono, epoch, {state.atmos_epoch, 24'd0});
    tropo = atmos_delay(state.tropo, epoch, {state.atmos_epoch, 24'd0});
    return phases(state.orbit[state.select], state.clock[state.select], {state.mid_epoch[state.select], 24'd0},
                  epoch, receiver, iono, tropo, code_scale, carrier_scale);
  endfunction

  function automatic int match_version(int channel, logic [63:0] epoch, logic [2:0][39:0] receiver, phases_t seen,
                                      logic [31:0] code_scale, logic [31:0] carrier_scale);
    for (int v = version_index[channel]; v < versions[channel].size(); v++)
      if (predict(versions[channel][v], epoch, receiver, code_scale, carrier_scale) == seen) return v;
    return -1;
  endfunction

  function automatic void build_order(logic [63:0] enable);
    sb_order.delete();
    for (int slot = 0; slot < slots; slot++)
      for (int p = 0; p < 4; p++) begin
        int count;
        count = 0;
        for (int j = 0; j < slots; j++)
          if (enable[16 * p + j]) begin
            if (count == slot) sb_order.push_back(16 * p + j);
            count++;
          end
      end
  endfunction

  function automatic void sb_start_run();
    sb_active = 1'b1;
    sb_in_pass = 1'b0;
    sb_first_pass = 1'b1;
    sb_passes = 0;
    sb_epoch = {shadow[REG_EPOCH_HI], shadow[REG_EPOCH_LO]};
    sb_element = 0;
    sb_elements = shadow[REG_CTRL][2:1] + 1;
    sb_recip = shadow[REG_RATE_RECIP];
    use_config(shadow_config());
    sb_change_pending = 1'b0;
    pass_end_cycle.delete();
    pass_begin_cycle.delete();
    for (int c = 0; c < channels; c++) begin
      history_clear(c);
      was_enabled[c] = 1'b0;
      last_seen[c] = 1'b0;
    end
  endfunction

  function automatic void sb_core_reset();
    sb_active = 1'b0;
    sb_in_pass = 1'b0;
    for (int c = 0; c < channels; c++) history_clear(c);
  endfunction

  function automatic pass_config_t shadow_config();
    pass_config_t setting;
    setting.interval = shadow[REG_INTERVAL];
    setting.elements = 3'(shadow[REG_CTRL][2:1]) + 3'd1;
    setting.code_scale = shadow[REG_CODE_SCALE];
    setting.carrier_scale = shadow[REG_CARRIER_SCALE];
    setting.enable = {shadow[REG_ENABLE_HI], shadow[REG_ENABLE_LO]};
    return setting;
  endfunction

  function automatic pass_config_t current_config();
    pass_config_t setting;
    setting.interval = sb_interval;
    setting.elements = 3'(sb_elements);
    setting.code_scale = sb_code_scale;
    setting.carrier_scale = sb_carrier_scale;
    setting.enable = sb_enable;
    return setting;
  endfunction

  function automatic void use_config(pass_config_t setting);
    sb_interval = setting.interval;
    sb_elements = setting.elements;
    sb_code_scale = setting.code_scale;
    sb_carrier_scale = setting.carrier_scale;
    sb_enable = setting.enable;
  endfunction

  // Every rate entry is cleared by a new interval, element count or phase scale.
  function automatic bit clears_history(pass_config_t previous, pass_config_t next);
    return previous.interval != next.interval || previous.elements != next.elements ||
           previous.code_scale != next.code_scale || previous.carrier_scale != next.carrier_scale;
  endfunction

  function automatic bit pass_fits(pass_config_t setting, int channel, int element, phases_t seen);
    logic [63:0] epoch;
    logic [2:0][39:0] receiver;
    epoch = sb_epoch + 64'(setting.interval);
    build_order(setting.enable);
    if (sb_order.size() == 0 || sb_order[0] != channel || (sb_element + 1) % setting.elements != element) return 1'b0;
    receiver = receiver_at(epoch, element, 1'b0);
    return match_version(channel, epoch, receiver, seen, setting.code_scale, setting.carrier_scale) >= 0;
  endfunction

  // While a written setting is pending, the first result of a pass tells which setting the pass took. When
  // both fit it, the rate flag decides, because only the new setting may have cleared the history.
  function automatic void sb_begin_pass(int channel, int element, bit rate_valid, phases_t seen);
    pass_config_t previous;
    bit take_new;
    bit old_fits;
    bit new_fits;
    previous = current_config();
    take_new = 1'b0;
    sb_undecided = 1'b0;
    if (sb_change_pending && !sb_first_pass) begin
      if (sb_passes >= sb_change_deadline) begin
        take_new = 1'b1;
      end else begin
        old_fits = pass_fits(previous, channel, element, seen);
        new_fits = pass_fits(sb_next, channel, element, seen);
        if (new_fits && !old_fits) take_new = 1'b1;
        if (new_fits && old_fits && clears_history(previous, sb_next) && !rate_valid &&
            history_valid[channel][element]) take_new = 1'b1;
        sb_undecided = new_fits && old_fits && !take_new && !clears_history(previous, sb_next);
      end
    end
    if (take_new) begin
      use_config(sb_next);
      sb_change_pending = 1'b0;
      if (clears_history(previous, sb_next))
        for (int c = 0; c < channels; c++) history_clear(c);
      $display("%0t pass %0d takes the written setting: interval %h, %0d elements, scales %h %h, enables %h", $time,
               sb_passes, sb_interval, sb_elements, sb_code_scale, sb_carrier_scale, sb_enable);
    end
    if (sb_first_pass) begin
      sb_element = 0;
    end else begin
      sb_epoch = sb_epoch + 64'(sb_interval);
      sb_element = (sb_element + 1) % sb_elements;
    end
    build_order(sb_enable);
    sb_receiver = receiver_at(sb_epoch, sb_element, 1'b1);
    for (int c = 0; c < channels; c++) begin
      enabled_before[c] = was_enabled[c];
      if (sb_enable[c] && !was_enabled[c] && !sb_first_pass) history_clear(c);
      was_enabled[c] = sb_enable[c];
    end
    sb_first_pass = 1'b0;
    sb_in_pass = 1'b1;
    sb_position = 0;
    pass_begin_cycle.push_back(cycle);
  endfunction

  // Written enables that keep the first result of a pass are only seen where the two orders part, so the
  // pass switches to them at the first result that only they explain.
  function automatic void sb_follow_enables(int channel, bit last);
    int kept [$];
    int written [$];
    bit kept_fits;
    bit written_fits;
    kept = sb_order;
    build_order(sb_next.enable);
    written = sb_order;
    sb_order = kept;
    kept_fits = sb_position < kept.size() && kept[sb_position] == channel && last == (sb_position == kept.size() - 1);
    written_fits = sb_position < written.size() && written[sb_position] == channel &&
                   last == (sb_position == written.size() - 1);
    if (!written_fits) sb_undecided = 1'b0;
    if (kept_fits || !written_fits) return;

    use_config(sb_next);
    sb_change_pending = 1'b0;
    sb_undecided = 1'b0;
    sb_order = written;
    for (int c = 0; c < channels; c++) begin
      if (sb_enable[c] && !enabled_before[c]) history_clear(c);
      was_enabled[c] = sb_enable[c];
    end
    $display("%0t pass %0d takes the written enables %h at result %0d", $time, sb_passes, sb_enable, sb_position);
  endfunction

  function automatic void sb_result(logic [5:0] channel, logic [1:0] element, logic rate_valid, logic last,
                                    logic [127:0] data);
    phases_t seen;
    phases_t expected;
    int expected_channel;
    int version;
    bit expected_valid;
    logic [31:0] code_rate;
    logic [31:0] carrier_rate;
    results_total++;
    if (rate_valid) results_rate_valid++;
    seen.code = data[31:0];
    seen.carrier = data[95:64];
    if (!sb_active) begin
      fail($sformatf("result for channel %0d while no run is active", channel));
      return;
    end
    if (!sb_in_pass) sb_begin_pass(channel, element, rate_valid, seen);
    if (sb_order.size() == 0) begin
      fail("result in a pass with no enabled channel");
      return;
    end
    if (sb_undecided) sb_follow_enables(channel, last);
    expected_channel = sb_order[sb_position];
    if (channel != expected_channel)
      fail($sformatf("pass %0d result %0d: channel %0d, expected %0d", sb_passes, sb_position, channel,
                     expected_channel));
    if (element != sb_element)
      fail($sformatf("pass %0d channel %0d: element %0d, expected %0d", sb_passes, channel, element, sb_element));
    if (last != (sb_position == sb_order.size() - 1))
      fail($sformatf("pass %0d channel %0d: res_last %0b at result %0d of %0d", sb_passes, channel, last,
                     sb_position + 1, sb_order.size()));

    version = match_version(channel, sb_epoch, sb_receiver, seen, sb_code_scale, sb_carrier_scale);
    if (version < 0) begin
      expected = predict(versions[channel][version_index[channel]], sb_epoch, sb_receiver, sb_code_scale,
                         sb_carrier_scale);
      fail($sformatf("pass %0d channel %0d element %0d epoch %h: phases code %h carrier %h, expected %h %h",
                     sb_passes, channel, element, sb_epoch, seen.code, seen.carrier, expected.code,
                     expected.carrier));
    end else begin
      expected = seen;
      for (int v = version_index[channel] + 1; v <= version; v++) begin
        if (versions[channel][v].clear) history_clear(channel);
        first_use_pass[channel][v] = sb_passes;
      end
      version_index[channel] = version;

      // The computation was issued at least one read time before its result, and a write waits for every
      // computation that still reads its segment, so no word transferred after the issue can show.
      if (version_cycle[channel][version] > cycle - READ_CYCLES)
        fail($sformatf("pass %0d channel %0d: result at cycle %0d uses a word transferred at cycle %0d, %s",
                       sb_passes, channel, cycle, version_cycle[channel][version], "after its issue"));
    end

    expected_valid = history_valid[channel][sb_element];
    code_rate = '0;
    carrier_rate = '0;
    if (expected_valid) begin
      code_rate = rate(expected.code, history_code[channel][sb_element], sb_recip);
      carrier_rate = rate(expected.carrier, history_carrier[channel][sb_element], sb_recip);
    end
    if (rate_valid != expected_valid || data[63:32] != code_rate || data[127:96] != carrier_rate)
      fail($sformatf("pass %0d channel %0d element %0d: rates %h %h valid %0b, expected %h %h valid %0b",
                     sb_passes, channel, sb_element, data[63:32], data[127:96], rate_valid, code_rate,
                     carrier_rate, expected_valid));
    history_valid[channel][sb_element] = 1'b1;
    history_code[channel][sb_element] = expected.code;
    history_carrier[channel][sb_element] = expected.carrier;
    last_seen[channel] = 1'b1;
    last_epoch[channel] = sb_epoch;
    last_receiver[channel] = sb_receiver;
    last_phases[channel] = expected;

    sb_position++;
    if (sb_position >= sb_order.size()) begin
      sb_in_pass = 1'b0;
      sb_passes++;
      pass_end_cycle.push_back(cycle);
    end
  endfunction

  task automatic wait_passes(int count);
    while (sb_passes < count) @(negedge clk);
  endtask

  task automatic wait_quiet(int span);
    last_result_cycle = cycle;
    while (cycle - last_result_cycle < span) @(negedge clk);
  endtask

  // RING
  logic [31:0] shadow [64];
  logic [40:0] ring_frame;
  real ring_update_time;
  bit ring_pending;
  logic [40:0] ring_command;
  logic [31:0] ring_expect_data;
  logic [31:0] ring_expect_mask;
  int ring_expect_held;
  int ring_expect_overrun;

  function automatic logic [31:0] field_mask(logic [5:0] address);
    case (address)
      REG_CTRL: return 32'h0000_000F;
      REG_EPOCH_LO, REG_EPOCH_HI, REG_INTERVAL, REG_CODE_SCALE, REG_CARRIER_SCALE, REG_RATE_RECIP,
      REG_ENABLE_LO, REG_ENABLE_HI: return 32'hFFFF_FFFF;
      REG_BIST_CTRL: return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit read_write(logic [5:0] address);
    return field_mask(address) != 0;
  endfunction

  task automatic ring_shift_frame(logic [40:0] command, output logic [40:0] captured);
    for (int i = 0; i < 41; i++) begin
      @(negedge ring_clk);
      captured[i] = ring_out;
      ring_in = command[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Called at a falling edge of ring_clk; returns at the falling edge after the update edge.
  task automatic ring_pulse_update();
    ring_update = 1'b1;
    ring_update_time = $realtime + ring_half_ns;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_wait(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic string frame_fault(logic [40:0] command, logic [40:0] captured, logic [31:0] expect_data,
                                        logic [31:0] expect_mask, int held, int overrun);
    string what;
    what = $sformatf("ring %s of address %h", command[40] ? "write" : "read", command[37:32]);
    if (!captured[40]) return $sformatf("%s: done not set, frame %h", what, captured);
    if (held != 2 && captured[39] != held[0]) return $sformatf("%s: held %0b, expected %0d", what, captured[39], held);
    if (overrun != 2 && captured[38] != overrun[0])
      return $sformatf("%s: overrun %0b, expected %0d", what, captured[38], overrun);
    if (captured[37:32] != '0) return $sformatf("%s: address field %h in the returned frame", what, captured[37:32]);
    if ((captured[31:0] & expect_mask) != (expect_data & expect_mask))
      return $sformatf("%s: data %h, expected %h under mask %h", what, captured[31:0], expect_data, expect_mask);
    return "";
  endfunction

  function automatic void ring_judge(logic [40:0] captured);
    string fault;
    ring_frame = captured;
    if (!ring_pending) return;
    ring_pending = 1'b0;
    fault = frame_fault(ring_command, captured, ring_expect_data, ring_expect_mask, ring_expect_held,
                        ring_expect_overrun);
    if (fault != "") fail(fault);
  endfunction

  function automatic void ring_expect(logic [40:0] command, logic [31:0] expect_data, logic [31:0] expect_mask,
                                      int held, int overrun);
    ring_pending = 1'b1;
    ring_command = command;
    ring_expect_data = expect_data;
    ring_expect_mask = expect_mask;
    ring_expect_held = held;
    ring_expect_overrun = overrun;
  endfunction

  // One process does every pipelined access, so that the shifting code exists once.
  bit ring_request;
  bit ring_request_flush;
  logic [40:0] ring_request_command;
  logic [31:0] ring_request_data;
  logic [31:0] ring_request_mask;
  int ring_request_held;
  int ring_request_overrun;
  int ring_request_wait;

  initial begin
    logic [40:0] captured;
    forever begin
      @(posedge ring_request);
      ring_shift_frame(ring_request_flush ? 41'd0 : ring_request_command, captured);
      ring_judge(captured);
      if (!ring_request_flush) begin
        ring_pulse_update();
        ring_wait(ring_request_wait);
        ring_expect(ring_request_command, ring_request_data, ring_request_mask, ring_request_held,
                    ring_request_overrun);
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_op(bit write, logic [5:0] address, logic [31:0] data, logic [31:0] expect_data,
                         logic [31:0] expect_mask, int held = 0, int overrun = 0, int wait_cycles = 7);
    ring_request_command = {write, 2'b00, address, data};
    ring_request_data = expect_data;
    ring_request_mask = expect_mask;
    ring_request_held = held;
    ring_request_overrun = overrun;
    ring_request_wait = wait_cycles;
    ring_request_flush = 1'b0;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_flush();
    ring_request_flush = 1'b1;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    if (read_write(address)) shadow[address] = data & field_mask(address);
    ring_op(1'b1, address, data, shadow[address], read_write(address) ? field_mask(address) : 32'h0);
  endtask

  task automatic reg_check(logic [5:0] address, logic [31:0] expect_data, logic [31:0] expect_mask);
    ring_op(1'b0, address, '0, expect_data, expect_mask);
  endtask

  task automatic reg_read(logic [5:0] address, output logic [31:0] data);
    ring_op(1'b0, address, '0, '0, '0);
    ring_flush();
    data = ring_frame[31:0];
  endtask

  task automatic check_config();
    for (int a = 0; a < register_count; a++)
      if (read_write(6'(a))) reg_check(6'(a), shadow[a], field_mask(6'(a)));
  endtask

  // SEQUENCES
  task automatic configure(int elements, logic [63:0] enable, logic [63:0] first_epoch, logic [31:0] interval);
    reg_write(REG_CTRL, 32'(elements - 1) << 1);
    reg_write(REG_EPOCH_LO, first_epoch[31:0]);
    reg_write(REG_EPOCH_HI, first_epoch[63:32]);
    reg_write(REG_INTERVAL, interval);
    reg_write(REG_CODE_SCALE, CODE_SCALE);
    reg_write(REG_CARRIER_SCALE, CARRIER_SCALE);
    reg_write(REG_RATE_RECIP, RATE_RECIP);
    reg_write(REG_ENABLE_LO, enable[31:0]);
    reg_write(REG_ENABLE_HI, enable[63:32]);
  endtask

  task automatic start_run();
    wait_eph_idle();
    eph_settle();
    sb_start_run();
    reg_write(REG_CTRL, shadow[REG_CTRL] | 32'h1);
  endtask

  task automatic stop_run();
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h1);
    ring_flush();
    wait_quiet(QUIET_CYCLES);
    if (sb_in_pass) fail($sformatf("results stopped in the middle of pass %0d", sb_passes));
    sb_active = 1'b0;
  endtask

  task automatic stop_stalled();
    res_ready = 1'b0;
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h1);
    ring_flush();
    repeat (STALL_CYCLES) @(negedge clk);
    sink_trickle();
    wait_quiet(QUIET_CYCLES);
    if (sb_in_pass) fail($sformatf("results stopped in the middle of pass %0d", sb_passes));
    sb_active = 1'b0;
  endtask

  task automatic wait_passes_within(int count, int limit);
    longint start;
    start = cycle;
    while (sb_passes < count && cycle - start < limit) @(negedge clk);
    if (sb_passes < count) fail($sformatf("%0d of %0d passes after %0d cycles", sb_passes, count, limit));
  endtask

  // A setting written while passes run reaches one of the passes that start during the access. Passes from
  // the PASS_COUNT read back after the write must all use it.
  task automatic live_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] started;
    wait_change();
    shadow[address] = data & field_mask(address);
    sb_next = shadow_config();
    sb_change_deadline = 32'h7FFF_FFFF;
    sb_change_pending = 1'b1;
    ring_op(1'b1, address, data, shadow[address], field_mask(address));
    reg_read(REG_PASS_COUNT, started);
    sb_change_deadline = started;
    $display("%0t register %h written while running, passes from %0d must use %h", $time, address, started, data);
  endtask

  task automatic wait_change();
    longint start;
    start = cycle;
    while (sb_change_pending && cycle - start < CHANGE_LIMIT) @(negedge clk);
    if (sb_change_pending) fail($sformatf("no pass took the written setting within %0d cycles", CHANGE_LIMIT));
    sb_change_pending = 1'b0;
  endtask

  task automatic off_edge_delay();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * $urandom_range(0, 1000) / 1000.0));
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    checks_on = 1'b1;
    $asserton;
    #($urandom_range(0, 20000) / 1000.0);
    rst_n = 1'b1;
    #($urandom_range(0, 20000) / 1000.0);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Everything the core held is lost. The stream being presented stays valid through the reset and
  // continues with reload words, and the vehicle stream restarts at a sample boundary.
  task automatic core_reset_begin(logic [63:0] reload);
    logic [63:0] front;
    rst_n = 1'b0;
    sb_core_reset();
    eph_forget();
    for (int a = 0; a < channels; a++) shadow[a] = '0;
    if (eph_valid) begin
      front = eph_queue[0];
      eph_queue.delete();
      eph_queue.push_back(front);
    end else begin
      eph_queue.delete();
    end
    queue_load(reload);
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
  endtask

  task automatic report_figures();
    longint span;
    int passes;
    passes = pass_end_cycle.size();
    if (passes < 4) begin
      fail("too few passes to measure the pass period");
      return;
    end
    span = pass_end_cycle[passes - 1] - pass_end_cycle[1];
    $display("FIGURE pass_cycles %0d", (span + passes - 3) / (passes - 2));
    $display("FIGURE lanes %0d", LANES);
  endtask

  // SRAM ACTIVITY
  // Each domain shows the enables and reads at clock edges, then the rises of the same on the pins.
  function automatic string domain_name(int domain);
    return domain == int'(TOP) ? "top" : $sformatf("u_part%0d", domain);
  endfunction

  function automatic void report_sram_counts(string window);
    string text;
    text = "";
    for (int d = 0; d < 5; d++)
      text = {text, $sformatf(" %s %0d/%0d pin %0d/%0d", domain_name(d), enables[d], reads[d], pin_enables[d],
                              pin_reads[d])};
    $display("%0t SRAM enables/reads over the %s window:%s", $time, window, text);
  endfunction

  function automatic void check_idle_srams();
    int total;
    total = 0;
    for (int d = 0; d < 5; d++) total += enables[d];
    report_sram_counts("idle");
    if (total > 0) fail($sformatf("%0d SRAM enables while idle", total));
    for (int d = 0; d < 5; d++)
      if (pin_enables[d] > 0)
        fail($sformatf("%s: SRAM enable pin high %0d times while idle", domain_name(d), pin_enables[d]));
  endfunction

  function automatic void check_disabled_reads(logic [63:0] enable);
    report_sram_counts("steady");
    for (int p = 0; p < 4; p++)
      if (enable[16 * p +: 16] == '0) begin
        if (reads[p] > 0)
          fail($sformatf("%0d SRAM reads in u_part%0d, whose channels are all disabled", reads[p], p));
        if (pin_reads[p] > 0)
          fail($sformatf("%0d SRAM read enables on the pins in u_part%0d, whose channels are all disabled",
                         pin_reads[p], p));
      end
  endfunction

  // March C- reads and writes every word five times each. No other access may reach an SRAM while the test
  // runs, not even a read whose data nobody takes.
  function automatic void check_bist_accesses();
    int words;
    report_sram_counts("MBIST");
    for (int d = 0; d < 5; d++) begin
      words = d == int'(TOP) ? TOP_SRAM_WORDS : PART_SRAM_WORDS;
      if (reads[d] != MARCH_READS * words || enables[d] != 2 * MARCH_READS * words)
        fail($sformatf("%s: %0d SRAM enables and %0d reads in one MBIST run, expected %0d and %0d",
                       d == int'(TOP) ? "top" : $sformatf("u_part%0d", d), enables[d], reads[d],
                       2 * MARCH_READS * words, MARCH_READS * words));
    end
  endfunction

  // TESTS
  task automatic test_full(logic [63:0] enable, int passes, bit measure);
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, passes);
    queue_load(enable);
    configure(4, enable, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(1);
    if (measure) begin
      $display("FIGURE steady_start_ns %0d", longint'($realtime));
      watch_start();
    end
    if (enable == ALL_CHANNELS) begin
      reg_check(REG_STATUS, 32'h1, 32'h9);
      ring_flush();
    end
    wait_passes(passes);
    if (measure) begin
      watch_stop();
      check_disabled_reads(enable);
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
    end
    wait_quiet(QUIET_CYCLES);
    if (sb_passes != passes || sb_in_pass)
      fail($sformatf("%0d passes completed, expected %0d", sb_passes, passes));
    if (measure && enable == ALL_CHANNELS) report_figures();
    reg_check(REG_PASS_COUNT, 32'(passes), '1);
    reg_check(REG_STATUS, 32'h0, 32'h8);
    ring_flush();
  endtask

  task automatic test_idle();
    int ungated;
    ungated = 0;
    reg_check(REG_STATUS, 32'h2, 32'hF);
    reg_check(REG_PASS_COUNT, 32'h0, '1);
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, -1);
    queue_load(ALL_CHANNELS);
    configure(4, ALL_CHANNELS, FIRST_EPOCH, INTERVAL);
    ring_flush();
    wait_eph_idle();
    veh_limit = 79;
    repeat (400) @(negedge clk);
    if (veh_next != 64 || veh_second) fail($sformatf("vehicle buffer took %0d samples, expected 64", veh_next));
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    watch_start();
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      if (veh_ready) fail("veh_ready high with a full vehicle buffer");
      if (eph_ready && i >= GATE_CLOSE_CYCLES) ungated++;
    end
    watch_stop();
    check_idle_srams();
    if (ungated > 0) fail($sformatf("eph_ready high in %0d idle cycles, so the datapath clock stayed on", ungated));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // an unknown operation, accepted and dropped
    eph_queue.push_back(eph_word(0, 5, 0, 0, 0, 40'h12_3456_789A));
    wait_eph_idle();
    reg_check(REG_STATUS, 32'h4, 32'hF);
    reg_check(REG_PASS_COUNT, 32'h0, '1);
    reg_check(REG_CTRL, shadow[REG_CTRL], 32'hF);
    ring_flush();
    if (veh_next != 64) fail("vehicle samples taken while idle");

    // MBIST with any faults named by +sram_fault
    vehicle_flush();
    run_mbist();
  endtask

  task automatic test_ephupdate();
    int back_set [4] = '{15, 31, 47, 63};
    int clock_set [4] = '{5, 22, 39, 56};
    int start;
    orbit_poly_t [2:0] fast;
    orbit_poly_t [2:0] neighbour;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 2, 0, 1000000);
    queue_load(ALL_CHANNELS);
    configure(2, ALL_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(2);
    for (int j = 0; j < slots; j++)
      for (int p = 0; p < 4; p++)
        queue_channel(16 * p + j, 1, 1, 1'b1);

    // The segment just left may still be read by the computation in flight.
    foreach (back_set[i]) queue_channel(back_set[i], 0, 2, 1'b0);
    foreach (clock_set[i]) begin
      eph_queue.push_back(eph_word(OP_CLOCK, clock_set[i], 0, 0, 0, clock_content(clock_set[i], 0, 0, 2)));
      eph_queue.push_back(eph_word(OP_CLOCK, clock_set[i], 0, 0, 3, clock_content(clock_set[i], 0, 3, 2)));
    end
    // words that must change nothing: axis 3, unknown operations, and the index bits above k[1:0]
    for (int p = 0; p < 4; p++) begin
      eph_queue.push_back(eph_word(OP_ORBIT, 16 * p + 3, 3, 1, p, 40'hA5_5A5A_A5A5));
      eph_queue.push_back(eph_word(8 + 2 * p, 16 * p + 4, 0, 1, 0, 40'h33_CCCC_3333));
      eph_queue.push_back(eph_word(9 + 2 * p, 16 * p + 5, 2, 0, 1, 40'h0F_F0F0_0F0F));
    end
    eph_queue.push_back(eph_word(OP_CLOCK, 12, 0, 1, 4 + 1, clock_content(12, 1, 1, 3)));
    queue_atmos(7, 1, 1'b1, 1'b0);
    for (int k = 0; k < 4; k++)
      eph_queue.push_back(eph_word(OP_TROPO, 21, 0, 0, 4 + k, 40'(atmos_content(1, 21, k, 2))));
    queue_atmos(40, 1, 1'b0, 1'b1);
    queue_atmos(33, 1, 1'b1, 1'b1);
    eph_queue.push_back(eph_word(OP_ATMEPOCH, 0, 0, 0, 0, ATMOS_EPOCH[63:24] + 40'd10 * 40'h1_0000));
    wait_eph_idle();
    start = sb_passes;
    $display("%0t update words accepted during pass %0d", $time, start);
    wait_passes(start + 4);

    // The fast channel returns to segment 0, whose mid epoch is written twice. The last word rewrites a
    // coefficient of channel 4 with its own value, so that the first EPOCH is the oldest entry of the
    // drained write buffer and must stay unused there.
    fast = fast_orbit_content();
    for (int a = 0; a < 3; a++)
      for (int k = 0; k < 8; k++) eph_queue.push_back(eph_word(OP_ORBIT, FAST_CHANNEL, a, 0, k, fast[a][k]));
    eph_queue.push_back(eph_word(OP_EPOCH, FAST_CHANNEL, 0, 0, 0, STALE_MID_EPOCH));
    eph_queue.push_back(eph_word(OP_EPOCH, FAST_CHANNEL, 0, 0, 0, FAST_MID_EPOCH));
    eph_queue.push_back(eph_word(OP_SELECT, FAST_CHANNEL, 0, 0, 0, 40'd0));
    neighbour = orbit_content(FAST_CHANNEL - 8, 0, 0);
    eph_queue.push_back(eph_word(OP_ORBIT, FAST_CHANNEL - 8, 0, 0, 0, neighbour[0][0]));
    wait_eph_idle();
    wait_passes(sb_passes + 4);
    stop_run();
    for (int c = 0; c < channels; c++)
      if (!last_seen[c] ||
          predict(eph_now[c], last_epoch[c], last_receiver[c], sb_code_scale, sb_carrier_scale) != last_phases[c])
        fail($sformatf("channel %0d does not use its final ephemeris at the end", c));
  endtask

  // SELECTED SEGMENT HOLD
  // Three channels alone in partition 0 issue every pass, less than a read time apart at least in every other
  // pass, and each write to a segment that they read relies on the issue hold. Channel 0 reads segment 1 and
  // channels 1 and 2 read segment 0.
  function automatic longint spacing_pair(int pass);
    return ((pass_begin_cycle[pass - 1] - pass_begin_cycle[pass - 2]) << 32) |
           (pass_begin_cycle[pass] - pass_begin_cycle[pass - 1]);
  endfunction

  task automatic test_segment_hold();
    longint quiet [$];
    longint pair;
    bit known;
    int first;
    int channel;
    int segment;
    int index;
    orbit_poly_t [2:0] spare;

    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(HOLD_CHANNELS);
    queue_channel(0, 1, 0, 1'b1);
    queue_channel(2, 1, 0, 1'b0);
    configure(1, HOLD_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(4);

    // spacing of consecutive passes with no ephemeris traffic
    first = sb_passes;
    wait_passes(first + HOLD_PASSES);
    for (int k = first; k < sb_passes; k++) quiet.push_back(spacing_pair(k));

    // SELECT words of disabled channels and writes to an idle segment hold no channel, so the passes keep
    // their spacing. Short bursts fill the write buffer, and each starts one cycle later than the one two
    // passes before, so that the words reach its head at every point of the issue pattern.
    spare = orbit_content(1, 1, 0);
    first = sb_passes;
    for (int burst = 0; burst < TRAFFIC_BURSTS; burst++) begin
      wait_passes(sb_passes + 1);
      repeat (burst / 2 % (2 * PERIOD)) @(negedge clk);
      for (int i = 0; i < BURST_WORDS; i++) begin
        index = (burst * BURST_WORDS + i) % 8;
        if (i % 2 == 0) eph_queue.push_back(eph_word(OP_ORBIT, 1, 0, 1, index, spare[0][index]));
        else eph_queue.push_back(eph_word(OP_SELECT, 8 + index, 0, 0, 0, 40'(burst % 2)));
      end
    end
    wait_eph_idle();
    wait_passes(sb_passes + 2);
    for (int k = first + 1; k < sb_passes; k++) begin
      pair = spacing_pair(k);
      known = 1'b0;
      foreach (quiet[i]) if (quiet[i] == pair) known = 1'b1;
      if (!known)
        fail($sformatf("passes %0d to %0d began %0d and %0d cycles apart during idle-segment and SELECT words, %s",
                       k - 2, k, pair >> 32, pair[31:0], "a spacing that the passes without them never had"));
    end

    // Single clock words for the selected segments, each sent at another point of the issue pattern. The
    // computation in flight reads its clock words last, so one that lands early shows in its result.
    for (int i = 0; i < SINGLE_WORDS; i++) begin
      wait_passes(sb_passes + 1);
      repeat ((i * 29) % (3 * PERIOD)) @(negedge clk);
      channel = i % 3;
      segment = channel == 0;
      index = i % 4;
      eph_queue.push_back(eph_word(OP_CLOCK, channel, 0, segment, index,
                                   clock_content(channel, segment, index, i + 1)));
      wait_eph_idle();
    end
    wait_passes(sb_passes + 3);
    stop_run();
    for (int c = 0; c < 3; c++)
      if (!last_seen[c] ||
          predict(eph_now[c], last_epoch[c], last_receiver[c], sb_code_scale, sb_carrier_scale) != last_phases[c])
        fail($sformatf("segment hold: channel %0d does not use its final ephemeris at the end", c));
  endtask

  // HOLD EDGES
  // Channels 0 to 2 of every partition issue each pass, and channel 1 reads segment 1. Each burst alternates
  // writes to the selected segments of the three channels, so that a word reaches the head while its own
  // channel still reads the segment, and channel 1 words fall in every buffer entry. A word must be seen by its
  // channel no later than the pass after the one whose result first showed the word ahead of it.
  localparam logic [63:0] EDGE_CHANNELS = 64'h0007_0007_0007_0007;
  localparam int EDGE_BURSTS = 4;
  localparam int EDGE_WORDS = 10;

  task automatic test_hold_edges();
    int pattern [EDGE_WORDS] = '{1, 0, 1, 2, 1, 1, 0, 1, 2, 1};
    int word_channel [4][$];
    int word_version [4][$];
    int pending [64];
    int channel;
    int segment;
    orbit_poly_t [2:0] orbit;

    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(EDGE_CHANNELS);
    for (int p = 0; p < 4; p++) queue_channel(16 * p + 1, 1, 0, 1'b1);
    configure(1, EDGE_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(4);

    // bursts to the selected segments
    for (int burst = 0; burst < EDGE_BURSTS; burst++) begin
      wait_eph_idle();
      wait_passes(sb_passes + 2);
      repeat (burst * 37 % (3 * PERIOD)) @(negedge clk);
      foreach (pending[c]) pending[c] = versions[c].size();
      for (int i = 0; i < EDGE_WORDS; i++)
        for (int p = 0; p < 4; p++) begin
          channel = 16 * p + pattern[i];
          segment = pattern[i] == 1;
          orbit = orbit_content(channel, segment, burst * EDGE_WORDS + i + 3);
          eph_queue.push_back(eph_word(OP_ORBIT, channel, i % 3, segment, 0, orbit[i % 3][0]));
          word_channel[p].push_back(channel);
          word_version[p].push_back(pending[channel]++);
        end
    end
    wait_eph_idle();
    wait_passes(sb_passes + 4);
    stop_run();

    for (int p = 0; p < 4; p++)
      for (int i = 1; i < word_channel[p].size(); i++) begin
        if (i % EDGE_WORDS == 0) continue;
        if (!first_use_pass[word_channel[p][i]].exists(word_version[p][i]))
          fail($sformatf("hold edges: channel %0d never used burst word %0d", word_channel[p][i], i));
        else if (first_use_pass[word_channel[p][i]][word_version[p][i]] >
                 first_use_pass[word_channel[p][i - 1]][word_version[p][i - 1]] + 1)
          fail($sformatf("hold edges: channel %0d first used burst word %0d in pass %0d, %s %0d in pass %0d",
                         word_channel[p][i], i, first_use_pass[word_channel[p][i]][word_version[p][i]],
                         "more than one pass after channel", word_channel[p][i - 1],
                         first_use_pass[word_channel[p][i - 1]][word_version[p][i - 1]]));
      end
  endtask

  task automatic test_backpressure();
    bit stalls_done;
    stalls_done = 1'b0;
    fork
      begin
        sink_stalls();
        stalls_done = 1'b1;
      end
    join_none
    test_full(ALL_CHANNELS, 8, 1'b0);
    wait (stalls_done);
    stop_run();
    vehicle_flush();

    // A sink slower than the passes keeps every skid full, so that the last result of one pass waits
    // beside the first of the next.
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(1);
    sink_slow(SLOW_SINK_SPAN, 5000);
    stop_stalled();

    // The drain above leaves each partition's last two results in its skid while the partition has nothing
    // else to do. Every partition must then still hold a full set of results during a stall.
    vehicle_flush();
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    reg_write(REG_ENABLE_HI, '1);
    reg_write(REG_ENABLE_LO, '1);
    start_run();
    wait_passes_within(1, 20000);
    check_stored_results();
    wait_passes_within(sb_passes + 2, 20000);
    stop_run();
  endtask

  task automatic test_restart();
    logic [63:0] later;
    logic [63:0] earlier;
    logic [31:0] status;
    int valid_before;

    // interval change while running
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 2, 0, 1000000);
    queue_load(UNEVEN_CHANNELS);
    queue_channel(SPARE_CHANNEL, 0, 0, 1'b1);
    queue_atmos(SPARE_CHANNEL, 0, 1'b1, 1'b1);
    configure(2, UNEVEN_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(4);
    live_write(REG_INTERVAL, INTERVAL_SHORT);
    wait_change();
    wait_passes(sb_passes + 2);

    // Element 2 has no vehicle samples, so its passes use a receiver at the origin.
    live_write(REG_CTRL, (shadow[REG_CTRL] & ~32'h6) | 32'h4);
    wait_change();
    wait_passes(sb_passes + 4);

    // Each enable change moves the first result of a pass, so that the scoreboard sees which setting a
    // pass took. Channels 0, 5 and 9 are enabled again at the end, and their rates must restart. The spare
    // channel keeps partition 0 in every pass, so that only the per-channel clear can restart them.
    live_write(REG_ENABLE_LO, (UNEVEN_CHANNELS[31:0] & ~32'hFFFF) | (32'd1 << SPARE_CHANNEL));
    wait_change();
    wait_passes(sb_passes + 3);
    valid_before = results_rate_valid;
    live_write(REG_ENABLE_LO, UNEVEN_CHANNELS[31:0]);
    wait_change();
    wait_passes(sb_passes + 4);
    if (results_rate_valid == valid_before) fail("no valid rate after the enable changes");
    stop_run();

    // restart at a later first epoch
    later = sb_epoch + 64'd40 * 64'(INTERVAL);
    later = later - (later - FIRST_EPOCH) % 64'(INTERVAL);
    reg_write(REG_EPOCH_LO, later[31:0]);
    reg_write(REG_EPOCH_HI, later[63:32]);
    reg_write(REG_CODE_SCALE, CODE_SCALE_ALT);
    reg_write(REG_CARRIER_SCALE, CARRIER_SCALE_ALT);
    valid_before = results_rate_valid;
    start_run();
    wait_passes(6);
    stop_run();
    if (results_rate_valid == valid_before) fail("no valid rate after the restart");

    // flush of a full buffer, then restart at an earlier epoch
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, status);
      if (status[2]) break;
    end
    if (!status[2]) fail("vehicle buffer never reported full");
    veh_run = 1'b0;
    reg_write(REG_CTRL, shadow[REG_CTRL] | 32'h8);
    vehicle_stop();
    reg_check(REG_STATUS, 32'h2, 32'h7);
    ring_flush();
    veh_junk = 4;
    veh_junk_wait = 0;
    while (veh_junk > 0) @(negedge clk);
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h8);
    earlier = FIRST_EPOCH - 64'd50 * SECOND;
    vehicle_setup(earlier, 64'(INTERVAL_SHORT), 2, 1, 1000000);
    reg_write(REG_EPOCH_LO, earlier[31:0]);
    reg_write(REG_EPOCH_HI, earlier[63:32]);
    valid_before = results_rate_valid;
    start_run();
    wait_passes(6);
    stop_run();
    if (results_rate_valid == valid_before) fail("no valid rate after the restart at an earlier epoch");

    // Passes still start with no channel enabled, and give no result.
    reg_write(REG_ENABLE_LO, 32'h0);
    reg_write(REG_ENABLE_HI, 32'h0);
    start_run();
    repeat (EMPTY_RUN_CYCLES) @(negedge clk);
    reg_read(REG_PASS_COUNT, status);
    if (status < 2) fail($sformatf("%0d passes started with no channel enabled, expected at least 2", status));
    stop_run();
  endtask

  task automatic test_live();
    logic [63:0] enable;
    enable = UNEVEN_CHANNELS | (64'd1 << LATE_CHANNEL);
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(enable);
    configure(1, enable, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(3);

    // Partitions 0 and 1 get no pass words while none of their channels is enabled, yet their channels'
    // rates must restart when they are enabled again.
    live_write(REG_ENABLE_LO, 32'h0);
    wait_change();
    wait_passes(sb_passes + 2);
    live_write(REG_ENABLE_LO, enable[31:0]);
    wait_change();
    wait_passes(sb_passes + 2);

    // phase scales while running
    live_write(REG_CODE_SCALE, CODE_SCALE_ALT);
    wait_change();
    wait_passes(sb_passes + 2);
    live_write(REG_CARRIER_SCALE, CARRIER_SCALE_ALT);
    wait_change();
    wait_passes(sb_passes + 2);
    stop_run();
  endtask

  task automatic test_partial();
    logic [63:0] later;
    test_full(PARTITION0, 12, 1'b1);

    // words for the gated partitions, then all of them enabled
    queue_load(ALL_CHANNELS & ~PARTITION0);
    wait_eph_idle();
    repeat (200) @(negedge clk);
    stop_run();
    later = FIRST_EPOCH + 64'd12 * 64'(INTERVAL);
    reg_write(REG_EPOCH_LO, later[31:0]);
    reg_write(REG_EPOCH_HI, later[63:32]);
    reg_write(REG_ENABLE_LO, '1);
    reg_write(REG_ENABLE_HI, '1);
    veh_limit = 16;
    start_run();
    wait_passes(4);
    wait_quiet(QUIET_CYCLES);
    if (sb_passes != 4 || sb_in_pass) fail($sformatf("%0d passes with every channel enabled, expected 4", sb_passes));
    stop_run();

    // one channel in each partition, so that the pass banks limit the passes
    vehicle_flush();
    test_fewchan();

    core_restart();
    test_five_spacing();

    core_restart();
    test_selected_write();
  endtask

  task automatic test_fewchan();
    test_full(FEW_CHANNELS, 20, 1'b0);
  endtask

  // PASS SPACING
  // With five channels in one partition a pass reuses the bank of the pass before the previous one, which
  // frees shortly before the issue window ends. The first results must still come one window apart.
  task automatic test_five_spacing();
    longint gap;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(FIVE_CHANNELS);
    configure(1, FIVE_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(SPACING_PASSES);
    stop_run();
    for (int k = 2; k < SPACING_PASSES; k++) begin
      gap = pass_begin_cycle[k] - pass_begin_cycle[k - 1];
      if (gap != 64'(5 * PERIOD))
        fail($sformatf("five channels: pass %0d began %0d cycles after pass %0d, expected %0d", k, gap, k - 1,
                       5 * PERIOD));
    end
    $display("%0t five channels: %0d passes, first results %0d cycles apart from pass 1 to pass %0d", $time,
             SPACING_PASSES, (pass_begin_cycle[SPACING_PASSES - 1] - pass_begin_cycle[1]) / (SPACING_PASSES - 2),
             SPACING_PASSES - 1);
  endtask

  // DENSE VEHICLE SAMPLES
  // The host may keep up to 63 samples between two pass epochs, so every position request of this run pops
  // 63 samples. Full-load passes must still start 16 channel periods apart.
  task automatic test_dense_samples();
    longint gap;
    longint longest;
    vehicle_setup(FIRST_EPOCH, 64'(DENSE_INTERVAL) / 64'(DENSE_SAMPLES), 4, 0,
                  DENSE_SAMPLES * (SPACING_PASSES + 2) + 1);
    queue_load(ALL_CHANNELS);
    configure(4, ALL_CHANNELS, FIRST_EPOCH, DENSE_INTERVAL);
    start_run();
    wait_passes(SPACING_PASSES + 1);
    stop_run();
    longest = 0;
    for (int k = 2; k <= SPACING_PASSES; k++) begin
      gap = pass_begin_cycle[k] - pass_begin_cycle[k - 1];
      if (gap > longest) longest = gap;
      if (gap != 64'(16 * PERIOD))
        fail($sformatf("dense samples: pass %0d began %0d cycles after pass %0d, expected %0d", k, gap, k - 1,
                       16 * PERIOD));
    end
    $display("%0t dense samples: %0d a pass interval, first results %0d cycles apart from pass 1 to pass %0d, longest %0d",
             $time, DENSE_SAMPLES, (pass_begin_cycle[SPACING_PASSES] - pass_begin_cycle[1]) / (SPACING_PASSES - 1),
             SPACING_PASSES, longest);
  endtask

  // SELECTED SEGMENT WRITES
  // With channel 0 alone in partition 0 at LANES = 3, the bank-limited passes issue it 64 and 128 cycles
  // apart, so its selected segment is read without a break unless a waiting write holds off the issue.
  task automatic selected_write_case(logic [63:0] enable);
    orbit_poly_t [2:0] fresh;
    orbit_poly_t [2:0] spare;
    longint start;
    longint sent;
    longint accepted;
    int accept_bound;
    int stall_bound;
    int stall;
    int longest;
    int target;
    int seen;
    int first_use;
    int first_after;
    int computations;
    int words;
    int took;

    // both segments of every channel, segment 0 selected
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL) >> 1, 1, 0, 2 * SELECTED_PASSES + 1);
    queue_load(enable);
    for (int j = 0; j < slots; j++)
      for (int p = 0; p < 4; p++) begin
        queue_channel(16 * p + j, 1, 0, 1'b0);
        if (!enable[16 * p + j]) queue_channel(16 * p + j, 0, 0, 1'b1);
      end
    configure(1, enable, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(3);

    // one word for the selected segment, then the idle segment's orbit
    fresh = orbit_content(0, 0, 1);
    spare = orbit_content(0, 1, 1);
    target = versions[0].size();
    eph_queue.push_back(eph_word(OP_ORBIT, 0, 1, 0, 0, fresh[1][0]));
    for (int a = 0; a < 3; a++)
      for (int k = 0; k < 8; k++) eph_queue.push_back(eph_word(OP_ORBIT, 0, a, 1, k, spare[a][k]));

    // The first word lands within one read time and one write time of its transfer, and every later word
    // within one write time of the word ahead of it. All 25 are therefore accepted within one read time and
    // 25 write times (1156 cycles at LANES = 3, 782 at LANES = 2), and no word waits at the port for more
    // than one read time and one write time.
    accept_bound = READ_CYCLES + (LATE_WORDS + 1) * WRITE_CYCLES;
    stall_bound = READ_CYCLES + WRITE_CYCLES;

    // Channel 0 gives the first result of every pass, so each new pass is one more computation of it.
    start = cycle;
    sent = -1;
    accepted = -1;
    stall = 0;
    longest = 0;
    seen = pass_begin_cycle.size();
    first_use = -1;
    while (cycle - start < SELECTED_LIMIT && (accepted < 0 || first_use < 0)) begin
      @(negedge clk);
      if (sent < 0 && eph_queue.size() <= LATE_WORDS) sent = cycle - 1;
      if (accepted < 0 && eph_queue.size() == 0) accepted = cycle - 1;
      stall = eph_valid && !eph_ready ? stall + 1 : 0;
      if (stall > longest) longest = stall;
      if (stall == stall_bound + 1)
        fail($sformatf("enables %h: eph_ready low for more than %0d cycles behind the selected-segment write",
                       enable, stall_bound));
      if (pass_begin_cycle.size() > seen) begin
        seen = pass_begin_cycle.size();
        if (first_use < 0 && version_index[0] >= target) first_use = seen - 1;
      end
    end

    // A result leaves after the last read of its computation, so a result later than one read time after
    // the transfer comes from a computation issued after it. The count can only overstate.
    computations = -1;
    if (first_use >= 0) begin
      first_after = first_use;
      while (first_after > 0 && pass_begin_cycle[first_after - 1] > sent + READ_CYCLES) first_after--;
      computations = first_use - first_after + 1;
    end
    words = LATE_WORDS + 1 - eph_queue.size();
    took = accepted < 0 ? cycle - start : accepted - start;
    $display("%0t selected write, enables %h: %0d of %0d words accepted in %0d cycles (bound %0d), %s", $time, enable,
             words, LATE_WORDS + 1, took, accept_bound,
             $sformatf("longest eph_ready stall %0d (bound %0d), first used by computation %0d", longest, stall_bound,
                       computations));

    if (accepted < 0 || took > accept_bound)
      fail($sformatf("enables %h: %0d of %0d words accepted in %0d cycles, bound %0d", enable, words, LATE_WORDS + 1,
                     took, accept_bound));
    if (first_use < 0)
      fail($sformatf("enables %h: channel 0 did not use the selected-segment write within %0d cycles", enable,
                     SELECTED_LIMIT));
    else if (computations > 3)
      fail($sformatf("enables %h: channel 0 first used the write in computation %0d after its transfer, at most 3",
                     enable, computations));

    // Selecting segment 1 at the end brings its late words into the results.
    if (accepted >= 0) begin
      eph_queue.push_back(eph_word(OP_SELECT, 0, 0, 0, 0, 40'd1));
      wait_eph_idle();
      wait_passes(sb_passes + 3);
    end
    stop_run();
    wait_eph_idle();
    for (int c = 0; c < channels; c++)
      if (enable[c] && (!last_seen[c] ||
          predict(eph_now[c], last_epoch[c], last_receiver[c], sb_code_scale, sb_carrier_scale) != last_phases[c]))
        fail($sformatf("enables %h: channel %0d does not use its final ephemeris at the end", enable, c));
  endtask

  task automatic test_selected_write();
    selected_write_case(64'd1);
    core_restart();
    selected_write_case(CORNER_CHANNELS);
  endtask

  // MBIST
  function automatic logic [20:0] bist_result();
    string faults;
    string names [19];
    string part;
    int start;
    logic [20:0] result;
    names[0] = "u_traj.u_sram";
    names[1] = "u_atm.u_sram_iono";
    names[2] = "u_atm.u_sram_tropo";
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 3; a++) names[3 + 4 * p + a] = $sformatf("u_part%0d.g_orbit[%0d].u_sram", p, a);
      names[6 + 4 * p] = $sformatf("u_part%0d.u_sram_clock", p);
    end
    // As in the SRAM models, a macro is faulted when one of the listed parts is contained in its path.
    result = 21'h1;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      start = 0;
      for (int i = 0; i <= faults.len(); i++)
        if (i == faults.len() || faults[i] == ",") begin
          part = faults.substr(start, i - 1);
          start = i + 1;
          for (int m = 0; m < 19; m++)
            for (int j = 0; part.len() > 0 && j + part.len() <= names[m].len(); j++)
              if (names[m].substr(j, j + part.len() - 1) == part) result[2 + m] = 1'b1;
        end
    end
    if (result[20:2] != '0) result[1] = 1'b1;
    return result;
  endfunction

  task automatic run_mbist();
    real started;
    watch_start();
    reg_write(REG_BIST_CTRL, 32'h1);
    started = ring_update_time;
    reg_check(REG_STATUS, 32'h8, 32'h8);

    // A read stuck at 1 shows in the first read element of March C-, (r0, w1), which ends after 768 of
    // about 2,600 cycles. The fail bits must be complete by then, while done is still low.
    reg_check(REG_BIST_STATUS, 32'(bist_result()) & ~32'h1, 32'h1F_FFFF);
    $display("%0t BIST_STATUS read %0.0f ns into the test", $time, ring_update_time - started);
    if (ring_update_time - started > BIST_SWEEP_CYCLES * period_ns)
      fail($sformatf("BIST_STATUS read %0.0f ns into the test, too late to see the first read element",
                     ring_update_time - started));
    ring_flush();
    #(started + 2000.0 * period_ns - $realtime);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1);
    ring_flush();
    #(started + BIST_LIMIT_CYCLES * period_ns - $realtime);
    reg_check(REG_BIST_STATUS, 32'(bist_result()), 32'h1F_FFFF);
    reg_check(REG_STATUS, 32'h0, 32'h8);
    watch_stop();
    check_bist_accesses();
    reg_write(REG_BIST_CTRL, 32'h0);
    ring_flush();
  endtask

  task automatic test_mbist();
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(FEW_CHANNELS);
    configure(4, FEW_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(2);

    // ignored while running
    ring_op(1'b1, REG_BIST_CTRL, 32'h1, '0, '0);
    reg_check(REG_STATUS, 32'h0, 32'h8);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1);
    reg_write(REG_BIST_CTRL, 32'h0);
    wait_passes(sb_passes + 3);
    stop_run();

    // a test needs an empty vehicle buffer
    vehicle_flush();

    run_mbist();

    // Every table now reads zero, so the passes must match an all-zero ephemeris.
    eph_forget();
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    start_run();
    wait_passes(3);
    stop_run();

    // traffic after a reload
    vehicle_flush();
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(FEW_CHANNELS);
    start_run();
    wait_passes(4);
    stop_run();

    // core reset in the middle of a test, then a whole test
    vehicle_flush();
    reg_write(REG_BIST_CTRL, 32'h1);
    ring_flush();
    repeat ($urandom_range(100, 2000)) @(negedge clk);
    off_edge_delay();
    $display("%0t core reset during MBIST", $time);
    rst_n = 1'b0;
    sb_core_reset();
    eph_forget();
    for (int a = 0; a < channels; a++) shadow[a] = '0;
    veh_run = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1F_FFFF);
    reg_check(REG_STATUS, 32'h2, 32'hF);
    check_config();
    ring_flush();
    run_mbist();
  endtask

  task automatic test_reset_core();
    logic [40:0] captured;
    logic [31:0] scale;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(QUARTER_CHANNELS);
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    ring_flush();
    wait_passes(3);

    // core reset with traffic on every port
    queue_channel(1, 1, 3, 1'b0);
    scale = $urandom;
    ring_shift_frame({1'b1, 2'b00, REG_CODE_SCALE, scale}, captured);
    repeat ($urandom_range(0, 40)) @(negedge clk);
    off_edge_delay();
    $display("%0t core reset during pass %0d", $time, sb_passes);
    core_reset_begin(QUARTER_CHANNELS);
    #(RESET_NS);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_pulse_update();
    ring_wait(RING_HELD_WAIT);
    ring_expect({1'b1, 2'b00, REG_CODE_SCALE, scale}, scale, '1, 2, 0);
    shadow[REG_CODE_SCALE] = scale;

    // registers cleared, the held write applied
    check_config();
    reg_check(REG_PASS_COUNT, 32'h0, '1);
    reg_check(REG_STATUS, 32'h0, 32'h9);
    ring_flush();

    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(4);
    stop_run();
  endtask

  task automatic test_reset_ring();
    logic [40:0] captured;
    logic [31:0] value;
    int passes_before;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(QUARTER_CHANNELS);
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    ring_flush();
    wait_passes(2);
    passes_before = sb_passes;

    // a ring reset in each cycle of a transfer, then one in mid-shift
    for (int d = 0; d <= 8; d++) begin
      value = $urandom;
      if (d < 8) begin
        ring_shift_frame({1'b1, 2'b00, REG_EPOCH_LO, value}, captured);
        ring_pulse_update();
        repeat (d) @(negedge ring_clk);
      end else begin
        for (int i = 0; i < 20; i++) begin
          @(negedge ring_clk);
          ring_in = $urandom_range(0, 1);
          ring_shift = 1'b1;
        end
      end
      #($urandom_range(500, 9000) / 1000.0);
      ring_rst_n = 1'b0;
      ring_shift = 1'b0;
      #(RESET_NS);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_shift_frame({1'b0, 2'b00, REG_EPOCH_LO, 32'h0}, captured);
      if (captured != '0) fail($sformatf("frame %h after a ring reset at cycle %0d, expected 0", captured, d));
      ring_pulse_update();
      ring_wait(7);
      ring_flush();
      if (ring_frame[31:0] == value && d < 8) shadow[REG_EPOCH_LO] = value;
      if (!ring_frame[40] || ring_frame[31:0] != shadow[REG_EPOCH_LO])
        fail($sformatf("EPOCH_LO reads %h done %0b after a ring reset at cycle %0d, expected %h", ring_frame[31:0],
                       ring_frame[40], d, shadow[REG_EPOCH_LO]));
    end

    check_config();
    reg_check(REG_CTRL, shadow[REG_CTRL], 32'hF);
    ring_flush();
    if (sb_passes == passes_before) fail("passes stopped during the ring resets");
    stop_run();
  endtask

  bit shift_done;

  task automatic test_reset_both();
    logic [40:0] captured;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 1000000);
    queue_load(QUARTER_CHANNELS);
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    ring_flush();
    repeat ($urandom_range(0, 3000)) @(negedge clk);

    // both resets while a frame is shifting
    shift_done = 1'b0;
    fork
      begin
        ring_shift_frame({1'b1, 2'b00, REG_INTERVAL, 32'h1234_5678}, captured);
        shift_done = 1'b1;
      end
    join_none
    repeat ($urandom_range(1, 30)) @(negedge ring_clk);
    off_edge_delay();
    $display("%0t both resets", $time);
    core_reset_begin(QUARTER_CHANNELS);
    #($urandom_range(0, 3000) / 1000.0);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #($urandom_range(0, 3000) / 1000.0);
    ring_rst_n = 1'b1;
    wait (shift_done);
    ring_pending = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_flush();

    check_config();
    reg_check(REG_PASS_COUNT, 32'h0, '1);
    ring_flush();
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    wait_passes(4);
    stop_run();
  endtask

  task automatic test_ring();
    logic [5:0] rw_list [10] = '{REG_CTRL, REG_EPOCH_LO, REG_EPOCH_HI, REG_INTERVAL, REG_CODE_SCALE,
                                 REG_CARRIER_SCALE, REG_RATE_RECIP, REG_ENABLE_LO, REG_ENABLE_HI, REG_BIST_CTRL};
    logic [5:0] unknown_list [12] = '{6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h11, 6'h18, 6'h20, 6'h22, 6'h28, 6'h2C,
                                      6'h30, 6'h3F};
    logic [40:0] captured;
    logic [31:0] pattern;
    logic [31:0] first;
    logic [31:0] second;

    // read-write registers
    foreach (rw_list[i]) begin
      pattern = $urandom;
      if (rw_list[i] == REG_CTRL) pattern = pattern & ~32'h1;
      if (rw_list[i] == REG_BIST_CTRL) pattern = 32'h0;
      reg_write(rw_list[i], pattern);
      reg_write(rw_list[i], ~pattern & (rw_list[i] == REG_CTRL ? ~32'h1 : rw_list[i] == REG_BIST_CTRL ? 32'h0 : '1));
    end
    check_config();

    // read-only registers
    reg_check(REG_STATUS, 32'h2, 32'hF);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1F_FFFF);
    reg_check(REG_PASS_COUNT, 32'h0, '1);
    ring_op(1'b1, REG_STATUS, '1, 32'h2, 32'hF);
    ring_op(1'b1, REG_BIST_STATUS, '1, 32'h0, 32'h1F_FFFF);
    ring_op(1'b1, REG_PASS_COUNT, '1, 32'h0, '1);
    reg_check(REG_STATUS, 32'h2, 32'hF);
    reg_check(REG_BIST_STATUS, 32'h0, 32'h1F_FFFF);
    reg_check(REG_PASS_COUNT, 32'h0, '1);

    // unknown addresses
    foreach (unknown_list[i]) ring_op(1'b1, unknown_list[i], $urandom | 32'h1, 32'h0, '1);
    foreach (unknown_list[i]) if (i % 3 == 0) reg_check(unknown_list[i], 32'h0, '1);
    check_config();
    reg_check(REG_PASS_COUNT, 32'h0, '1);

    // overrun: a second update two cycles after the first
    first = $urandom;
    shadow[REG_CODE_SCALE] = first;
    ring_shift_frame({1'b1, 2'b00, REG_CODE_SCALE, first}, captured);
    ring_judge(captured);
    ring_pulse_update();
    @(negedge ring_clk);
    ring_pulse_update();
    ring_wait(7);
    ring_expect({1'b1, 2'b00, REG_CODE_SCALE, first}, first, '1, 0, 1);
    reg_check(REG_CODE_SCALE, first, '1);
    ring_flush();

    // held: an access during a core reset, and an update dropped while it waits
    first = $urandom;
    second = $urandom;
    off_edge_delay();
    rst_n = 1'b0;
    for (int a = 0; a < channels; a++) shadow[a] = '0;
    repeat (4) @(negedge ring_clk);
    ring_shift_frame({1'b1, 2'b00, REG_EPOCH_LO, first}, captured);
    ring_pulse_update();
    ring_wait(12);
    ring_shift_frame({1'b1, 2'b00, REG_EPOCH_HI, second}, captured);
    if (captured != '0) fail($sformatf("frame %h while an access is held, expected the cleared frame", captured));
    ring_pulse_update();
    ring_wait(12);
    rst_n = 1'b1;
    ring_wait(RING_HELD_WAIT);
    shadow[REG_EPOCH_LO] = first;
    ring_expect({1'b1, 2'b00, REG_EPOCH_LO, first}, first, '1, 1, 1);
    check_config();
    ring_flush();
  endtask

  // Every interval and stall phase starts from a core reset, so that a fault left behind by one
  // phase does not hide the outcome of the next.
  task automatic core_restart();
    off_edge_delay();
    rst_n = 1'b0;
    sb_core_reset();
    eph_forget();
    for (int a = 0; a < channels; a++) shadow[a] = '0;
    eph_queue.delete();
    veh_run = 1'b0;
    veh_second = 1'b0;
    veh_low_only = 1'b0;
    veh_wobble = 1'b0;
    veh_times.delete();
    res_ready = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
  endtask

  task automatic stop_counted();
    logic [31:0] started;
    stop_run();
    reg_read(REG_PASS_COUNT, started);
    if (started != 32'(sb_passes))
      fail($sformatf("%0d passes started and %0d passes delivered", started, sb_passes));
  endtask

  task automatic wait_low_beat();
    for (int i = 0; i < 100 && veh_low_only; i++) @(negedge clk);
    if (veh_low_only) fail("low beat of a sample not taken within 100 cycles");
  endtask

  // INTERVAL WRITES
  // Pass 2 is still waiting for a sample later than its epoch when the interval drops from 2^28 to 2^26, so
  // it must move to the epoch 2^26 after pass 1 and take only the samples up to that epoch.
  task automatic interval_while_waiting();
    logic [63:0] second_epoch;
    second_epoch = FIRST_EPOCH + 64'(WAITING_INTERVAL);
    veh_times = '{FIRST_EPOCH - 64'h1_0000, FIRST_EPOCH + 64'd256, second_epoch + 64'd256,
                  second_epoch + 64'(QUARTER_INTERVAL) + 64'd256,
                  second_epoch + 64'd2 * 64'(QUARTER_INTERVAL) + 64'd256,
                  second_epoch + 64'd3 * 64'(QUARTER_INTERVAL) + 64'd256,
                  second_epoch + 64'(WAITING_INTERVAL) + 64'd256};
    veh_wobble = 1'b1;
    vehicle_setup(FIRST_EPOCH, 64'(WAITING_INTERVAL), 1, 0, 2);
    queue_load(ALL_CHANNELS);
    configure(1, ALL_CHANNELS, FIRST_EPOCH, WAITING_INTERVAL);
    start_run();
    wait_passes_within(2, START_LIMIT);
    wait_quiet(QUIET_CYCLES);
    reg_check(REG_PASS_COUNT, 32'd2, '1);

    live_write(REG_INTERVAL, QUARTER_INTERVAL);
    veh_limit = 5;
    wait_passes_within(5, START_LIMIT);

    // one sample past the old epoch
    veh_limit = 6;
    wait_passes_within(6, START_LIMIT);
    stop_counted();
  endtask

  // One channel in each partition keeps the passes short, so that most interval writes land while the next
  // pass is already being prepared.
  task automatic interval_while_ahead();
    veh_wobble = 1'b1;
    vehicle_setup(FIRST_EPOCH, 64'(AHEAD_INTERVAL / AHEAD_SAMPLES), 1, 0, 1000000);
    queue_load(FEW_CHANNELS);
    configure(1, FEW_CHANNELS, FIRST_EPOCH, AHEAD_INTERVAL);
    start_run();
    wait_passes(2);
    for (int i = 0; i < INTERVAL_WRITES; i++) begin
      wait_change();
      repeat ($urandom_range(0, 800)) @(negedge clk);
      live_write(REG_INTERVAL, i % 2 == 0 ? AHEAD_INTERVAL >> 1 : AHEAD_INTERVAL);
    end
    wait_change();
    wait_passes_within(sb_passes + 2, START_LIMIT);
    stop_counted();
  endtask

  // FLUSH OF A HALF SAMPLE
  task automatic flush_half_sample();
    logic [63:0] epoch;
    logic [31:0] status;
    queue_load(QUARTER_CHANNELS);
    configure(4, QUARTER_CHANNELS, FIRST_EPOCH, INTERVAL);

    // low beat taken with room in the buffer
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 4, 0, 2);
    while (veh_next < 3 || veh_valid) @(negedge clk);
    veh_run = 1'b0;
    veh_limit = 3;
    veh_low_only = 1'b1;
    wait_low_beat();
    repeat (10) @(negedge clk);
    reg_write(REG_CTRL, shadow[REG_CTRL] | 32'h8);
    repeat (20) @(negedge clk);
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h8);
    epoch = FIRST_EPOCH + 64'd100 * 64'(INTERVAL);
    reg_write(REG_EPOCH_LO, epoch[31:0]);
    reg_write(REG_EPOCH_HI, epoch[63:32]);
    vehicle_setup(epoch, 64'(INTERVAL), 4, 0, 1000000);
    start_run();
    wait_passes_within(4, START_LIMIT);
    stop_counted();

    // low beat held at a full buffer and taken by the flush
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, status);
      if (status[2]) break;
    end
    if (!status[2]) fail("vehicle buffer never reported full");
    for (int i = 0; i < 100 && (!veh_valid || veh_second); i++) @(negedge clk);
    if (veh_second) fail("high beat of a sample held at a full vehicle buffer");
    veh_run = 1'b0;
    veh_low_only = 1'b1;
    reg_write(REG_CTRL, shadow[REG_CTRL] | 32'h8);
    wait_low_beat();
    vehicle_stop();
    reg_write(REG_CTRL, shadow[REG_CTRL] & ~32'h8);
    epoch = FIRST_EPOCH + 64'd20 * 64'(INTERVAL);
    reg_write(REG_EPOCH_LO, epoch[31:0]);
    reg_write(REG_EPOCH_HI, epoch[63:32]);
    vehicle_setup(epoch, 64'(INTERVAL), 4, 0, 1000000);
    start_run();
    wait_passes_within(4, START_LIMIT);
    stop_counted();
  endtask

  task automatic test_interval();
    interval_while_waiting();
    core_restart();
    interval_while_ahead();
    core_restart();
    flush_half_sample();
  endtask

  // RESULT PORT STALLS
  // The partitions hold 16, 4, 1 and 0 channels, so that one partition stalls while the others still need
  // their atmosphere words.
  task automatic stall_uneven();
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(STALL_CHANNELS);
    configure(1, STALL_CHANNELS, FIRST_EPOCH, INTERVAL);
    res_ready = 1'b0;
    start_run();
    repeat ($urandom_range(900, 1100)) @(negedge clk);
    res_ready = 1'b1;
    wait_passes_within(6, DRAIN_LIMIT);
    stop_counted();
  endtask

  task automatic stall_then_narrow();
    int valid_before;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(ALL_CHANNELS);
    configure(1, ALL_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();
    repeat ($urandom_range(200, 800)) @(negedge clk);
    res_ready = 1'b0;
    repeat ($urandom_range(2000, 4000)) @(negedge clk);
    res_ready = 1'b1;
    repeat (4000) @(negedge clk);

    // one channel in each partition
    live_write(REG_ENABLE_LO, CORNER_CHANNELS[31:0]);
    live_write(REG_ENABLE_HI, CORNER_CHANNELS[63:32]);
    wait_change();
    valid_before = results_rate_valid;
    wait_passes_within(sb_passes + 6, DRAIN_LIMIT);
    if (results_rate_valid == valid_before) fail("no valid rate after the enables were narrowed");
    stop_counted();
  endtask

  // With one channel in a partition, a pass frees its bank long before its result can leave, so many
  // passes can wait for the port.
  task automatic stall_sparse(logic [63:0] enable, bit narrow);
    longint start;
    int span;
    logic [31:0] started;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    queue_load(enable | 64'h1);
    configure(1, enable, FIRST_EPOCH, INTERVAL);
    res_ready = 1'b0;
    start_run();
    start = cycle;
    span = $urandom_range(3000, 6000);
    if (narrow) begin
      repeat ($urandom_range(300, 1200)) @(negedge clk);
      live_write(REG_ENABLE_LO, 32'h1);
    end
    while (cycle - start < span) @(negedge clk);
    res_ready = 1'b1;
    reg_read(REG_PASS_COUNT, started);
    wait_passes_within(started + 8, DRAIN_LIMIT);
    if (narrow) wait_change();
    stop_counted();
  endtask

  // MBIST requested while the passes of a stopped run still owe results
  task automatic stall_bist();
    logic [40:0] captured;
    logic [31:0] stopped;
    logic [31:0] status;
    longint written;
    int span;
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 40);
    queue_load(ALL_CHANNELS);
    configure(1, ALL_CHANNELS, FIRST_EPOCH, INTERVAL);
    start_run();

    // The stop frame is shifted in ahead, so that its update lands within a few hundred cycles of the stall.
    stopped = shadow[REG_CTRL] & ~32'h1;
    ring_shift_frame({1'b1, 2'b00, REG_CTRL, stopped}, captured);
    ring_judge(captured);
    wait_passes(1);
    res_ready = 1'b0;
    repeat ($urandom_range(0, 250)) @(negedge clk);
    @(negedge ring_clk);
    ring_pulse_update();
    ring_wait(7);
    shadow[REG_CTRL] = stopped;
    ring_expect({1'b1, 2'b00, REG_CTRL, stopped}, stopped, 32'hF, 0, 0);
    reg_write(REG_BIST_CTRL, 32'h1);
    written = cycle;

    // done must wait for the results still owed
    span = $urandom_range(4000, 6000);
    repeat (span - 1000) @(negedge clk);
    reg_read(REG_BIST_STATUS, status);
    if (status[0]) fail($sformatf("BIST_STATUS %h while pass %0d still owes results", status, sb_passes));
    while (cycle - written < span) @(negedge clk);
    res_ready = 1'b1;
    wait_quiet(QUIET_CYCLES);
    if (sb_in_pass) fail($sformatf("results stopped in the middle of pass %0d", sb_passes));
    sb_active = 1'b0;
    reg_read(REG_PASS_COUNT, status);
    if (status != 32'(sb_passes)) fail($sformatf("%0d passes started and %0d passes delivered", status, sb_passes));

    // test result
    for (int i = 0; i < 8 && !status[0]; i++) reg_read(REG_BIST_STATUS, status);
    if (status[20:0] != 21'h1) fail($sformatf("BIST_STATUS %h after the stopped run, expected done without fail",
                                              status));
    reg_write(REG_BIST_CTRL, 32'h0);

    // reload after the test
    eph_forget();
    vehicle_flush();
    queue_load(ALL_CHANNELS);
    vehicle_setup(FIRST_EPOCH, 64'(INTERVAL), 1, 0, 1000000);
    start_run();
    wait_passes_within(3, START_LIMIT);
    stop_counted();
  endtask

  task automatic test_stall();
    stall_uneven();
    core_restart();
    stall_then_narrow();
    core_restart();
    stall_sparse(64'd1 << SINGLE_CHANNEL, 1'b0);
    core_restart();
    stall_sparse(SPREAD_CHANNELS, 1'b1);
    core_restart();
    stall_bist();
  endtask

  // GOLDEN VECTORS
  logic [63:0] golden_channel [256 * 48];
  logic [63:0] golden_atmos [256 * 8];
  logic [63:0] golden_traj [256 * 8];
  logic [63:0] golden_rate [256 * 4];
  localparam logic [63:0] MARK = 64'hA5A5_0F0F_5A5A_F0F0;

  // Each table is filled with a marker first, so that a missing or short file shows as a failure.
  task automatic check_golden();
    channel_detail_t detail;
    orbit_poly_t [2:0] orbit;
    clock_words_t clock_word;
    atmos_poly_t coefficient;
    int base;
    int faults;
    faults = 0;
    for (int i = 0; i < 256 * 48; i++) golden_channel[i] = MARK;
    for (int i = 0; i < 256 * 8; i++) begin
      golden_atmos[i] = MARK;
      golden_traj[i] = MARK;
    end
    for (int i = 0; i < 256 * 4; i++) golden_rate[i] = MARK;
    $readmemh("tests/cases/golden/channel.hex", golden_channel);
    $readmemh("tests/cases/golden/atmos.hex", golden_atmos);
    $readmemh("tests/cases/golden/traj.hex", golden_traj);
    $readmemh("tests/cases/golden/rate.hex", golden_rate);
    if (golden_channel[256 * 48 - 1] == MARK || golden_atmos[256 * 8 - 1] == MARK ||
        golden_traj[256 * 8 - 1] == MARK || golden_rate[256 * 4 - 1] == MARK) begin
      fail("golden vector files missing or short");
      return;
    end

    for (int n = 0; n < 256; n++) begin
      base = 48 * n;
      for (int k = 0; k < 8; k++) begin
        orbit[0][k] = golden_channel[base + 5 + k][39:0];
        orbit[1][k] = golden_channel[base + 13 + k][39:0];
        orbit[2][k] = golden_channel[base + 21 + k][39:0];
      end
      for (int k = 0; k < 4; k++) clock_word[k] = golden_channel[base + 29 + k][39:0];
      detail = evaluate_channel(orbit, clock_word, golden_channel[base + 1], golden_channel[base],
                                {golden_channel[base + 4][39:0], golden_channel[base + 3][39:0],
                                 golden_channel[base + 2][39:0]},
                                golden_channel[base + 33][31:0], golden_channel[base + 34][31:0],
                                golden_channel[base + 35][31:0], golden_channel[base + 36][31:0]);
      if (64'(detail.rho[0]) != golden_channel[base + 37] || 64'(detail.rho[1]) != golden_channel[base + 38] ||
          64'(detail.rho[2]) != golden_channel[base + 39] ||
          64'($signed(detail.tau)) != golden_channel[base + 40] ||
          64'($signed(detail.clock_offset)) != golden_channel[base + 41] ||
          64'($signed(detail.code_range)) != golden_channel[base + 42] ||
          64'($signed(detail.carrier_range)) != golden_channel[base + 43] ||
          64'(detail.code) != golden_channel[base + 44] || 64'(detail.carrier) != golden_channel[base + 45]) begin
        faults++;
        if (faults < 4)
          fail($sformatf("golden channel case %0d: rho %h %h %h tau %h clk %h P %h L %h phases %h %h", n,
                         detail.rho[0], detail.rho[1], detail.rho[2], detail.tau, detail.clock_offset,
                         detail.code_range, detail.carrier_range, detail.code, detail.carrier));
      end

      base = 8 * n;
      for (int k = 0; k < 4; k++) coefficient[k] = golden_atmos[base + 2 + k][31:0];
      if (64'($signed(atmos_delay(coefficient, golden_atmos[base], golden_atmos[base + 1]))) !=
          golden_atmos[base + 6]) begin
        faults++;
        if (faults < 4) fail($sformatf("golden atmosphere case %0d", n));
      end
      if (64'($signed(receiver_axis(golden_traj[base + 2][39:0], golden_traj[base + 3][23:0], golden_traj[base],
                                    golden_traj[base + 1][55:0]))) != golden_traj[base + 4]) begin
        faults++;
        if (faults < 4) fail($sformatf("golden trajectory case %0d", n));
      end

      base = 4 * n;
      if (64'(rate(golden_rate[base + 1][31:0], golden_rate[base][31:0], golden_rate[base + 2][31:0])) !=
          golden_rate[base + 3]) begin
        faults++;
        if (faults < 4) fail($sformatf("golden rate case %0d", n));
      end
    end
    if (faults > 0) fail($sformatf("%0d golden cases disagree with the reference functions", faults));
    else $display("golden vectors: 1024 cases agree with the reference functions");
  endtask

  // RUNS
  // Each run has an initial block of its own, so that the simulator builds
  // each as a routine of its own rather than one routine with every test.
  int run_code = 0;
  bit run_done = 1'b0;

  initial begin
    wait (run_code == 1);
    test_full(ALL_CHANNELS, 16, 1'b1);
    core_restart();
    test_dense_samples();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 2);
    test_partial();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 3);
    test_idle();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 4);
    test_ephupdate();
    core_restart();
    test_segment_hold();
    core_restart();
    test_hold_edges();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 5);
    test_backpressure();
    core_restart();
    test_stall();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 6);
    test_ring();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 7);
    test_restart();
    core_restart();
    test_interval();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 8);
    test_mbist();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 9);
    test_fewchan();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 10);
    test_live();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 11);
    test_reset_core();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 12);
    test_reset_ring();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 13);
    test_reset_both();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 14);
    test_interval();
    run_done = 1'b1;
  end

  initial begin
    wait (run_code == 15);
    test_stall();
    run_done = 1'b1;
  end

  // MAIN
  initial begin
    real limit_us;
    channels = 64;
    slots = 16;
    register_count = 13;
    errors = 0;
    checks_on = 1'b0;
    // The design's own assertions wait for the first reset, because a partition's reset is a top
    // register that starts at an arbitrary value in the netlist runs.
    $assertoff;
    cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    veh_valid = 1'b0;
    veh_data = '0;
    eph_valid = 1'b0;
    eph_data = '0;
    res_ready = 1'b1;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    eph_wait = 0;
    eph_wait_check = 1'b1;
    veh_run = 1'b0;
    veh_second = 1'b0;
    veh_junk = 0;
    veh_junk_wait = 0;
    veh_wobble = 1'b0;
    veh_low_only = 1'b0;
    veh_times.delete();
    veh_base = FIRST_EPOCH;
    veh_step = 64'(INTERVAL);
    veh_elements = 1;
    veh_first = 0;
    veh_next = 0;
    veh_limit = -1;
    ring_pending = 1'b0;
    ring_request = 1'b0;
    ring_request_flush = 1'b0;
    ring_frame = '0;
    ring_update_time = 0.0;
    last_result_cycle = 0;
    results_total = 0;
    results_rate_valid = 0;
    sb_active = 1'b0;
    sb_in_pass = 1'b0;
    sb_passes = 0;
    sb_change_pending = 1'b0;
    sb_undecided = 1'b0;
    for (int a = 0; a < channels; a++) shadow[a] = '0;
    eph_queue.delete();
    eph_forget();
    reference_forget();
    sb_core_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload", "fewchan", "idle", "mbist": limit_us = 60.0;
      "ring": limit_us = 80.0;
      "partial": limit_us = 90.0;
      "interval": limit_us = 100.0;
      "stall": limit_us = 150.0;
      "restart": limit_us = 220.0;
      "backpressure": limit_us = 270.0;
      default: limit_us = 120.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
        finish_bench();
      end
    join_none

    check_golden();
    initial_reset();
    $display("%0t test %s starts, LANES = %0d", $time, test_name, LANES);
    case (test_name)
      "workload": run_code = 1;
      "partial": run_code = 2;
      "idle": run_code = 3;
      "ephupdate": run_code = 4;
      "backpressure": run_code = 5;
      "ring": run_code = 6;
      "restart": run_code = 7;
      "mbist": run_code = 8;
      "fewchan": run_code = 9;
      "live": run_code = 10;
      "reset_core": run_code = 11;
      "reset_ring": run_code = 12;
      "reset_both": run_code = 13;
      "interval": run_code = 14;
      "stall": run_code = 15;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (run_code != 0) wait (run_done);
    repeat (20) @(negedge clk);
    finish_bench();
  end

endmodule
