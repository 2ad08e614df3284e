module tb_prp_part;
  import prp_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n;
  logic        down_valid;
  logic [2:0]  down_op;
  logic [9:0]  down_addr;
  logic [63:0] down_data;
  logic        down_wr_credit;
  logic        down_atm_credit;
  logic        up_valid;
  logic [31:0] up_data;
  logic [3:0]  up_chan;
  logic [1:0]  up_elem;
  logic        up_rate_valid;
  logic        up_last;
  logic        up_credit;
  logic        up_busy;
  logic [1:0]  up_bank_busy;
  logic [1:0]  up_bank_busy_ahead;
  logic        bist_start;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  prp_part u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .down_valid     (down_valid),
    .down_op        (down_op),
    .down_addr      (down_addr),
    .down_data      (down_data),
    .down_wr_credit (down_wr_credit),
    .down_atm_credit(down_atm_credit),
    .up_valid       (up_valid),
    .up_data        (up_data),
    .up_chan        (up_chan),
    .up_elem        (up_elem),
    .up_rate_valid  (up_rate_valid),
    .up_last        (up_last),
    .up_credit      (up_credit),
    .up_busy        (up_busy),
    .up_bank_busy   (up_bank_busy),
    .up_bank_busy_ahead(up_bank_busy_ahead),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  int cycle = 0;
  int errors = 0;

  always @(negedge clk) cycle <= cycle + 1;

  // RANDOM NUMBERS
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [39:0] horner(input logic [39:0] coef [8], input int steps,
                                        input logic [35:0] tau);
    logic signed [75:0] product;
    logic [39:0]        acc;
    acc = '0;
    for (int k = steps - 1; k >= 0; k--) begin
      product = 76'($signed(acc)) * 76'($signed(tau));
      acc = 40'(product >>> 35) + coef[k];
    end
    return acc;
  endfunction

  function automatic logic [40:0] isqrt(input logic [81:0] value);
    logic [40:0] root;
    logic [40:0] trial;
    root = '0;
    for (int position = 40; position >= 0; position--) begin
      trial = root | (41'd1 << position);
      if (82'(trial) * 82'(trial) <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic logic [35:0] light_step(input logic [35:0] tau_rx, input logic [40:0] rho);
    logic [62:0] product;
    product = 63'(rho) * 63'(3755598);
    return tau_rx - 36'(product >> 40);
  endfunction

  function automatic logic [31:0] scale_phase(input logic [43:0] value, input logic [31:0] scale);
    logic signed [75:0] product;
    product = 76'($signed(value)) * $signed({44'd0, scale});
    return 32'(product >>> 28);
  endfunction

  function automatic logic [31:0] rate(input logic [31:0] now, input logic [31:0] previous,
                                      input logic [31:0] recip);
    logic signed [64:0] product;
    product = 65'($signed(now - previous)) * $signed({33'd0, recip});
    return 32'(product >>> 24);
  endfunction

  // MODEL STATE
  logic [39:0] orbit [CHANNELS][2][3][8];
  logic [39:0] clock_word [CHANNELS][2][8];
  logic [39:0] mid [CHANNELS][2];
  logic        select_model [CHANNELS];
  logic        select_applied [CHANNELS];
  logic        enabled_before [CHANNELS];
  logic        clear_all_owed = 1'b0;
  logic        clear_owed [CHANNELS];

  typedef struct {
    logic [3:0]  chan;
    logic [1:0]  elem;
    logic [31:0] code;
    logic [31:0] carrier;
    logic        clear_all;
    logic        clear_channel;
    logic        last;
    logic [31:0] recip;
  } expect_t;

  expect_t expected [$];
  int      predicted = 0;

  function automatic void predict(input logic [3:0] channel, input logic [63:0] epoch,
                                  input logic [39:0] position [3], input logic [31:0] code_scale,
                                  input logic [31:0] carrier_scale, input logic [31:0] iono,
                                  input logic [31:0] tropo, output logic [31:0] code,
                                  output logic [31:0] carrier);
    logic        segment;
    logic [63:0] difference;
    logic [35:0] tau_rx;
    logic [35:0] tau;
    logic [40:0] rho;
    logic [81:0] norm;
    logic [39:0] sample;
    logic [40:0] delta;
    logic [39:0] clock_value;
    logic [43:0] range_code;
    logic [43:0] range_carrier;
    logic [43:0] ion;
    logic [43:0] trp;
    logic signed [81:0] square;
    segment = select_applied[channel];
    difference = epoch - {mid[channel][segment], 24'd0};
    tau_rx = difference[51:16];
    tau = tau_rx - 36'd1258291;
    for (int iteration = 0; iteration < 3; iteration++) begin
      norm = '0;
      for (int axis = 0; axis < 3; axis++) begin
        sample = horner(orbit[channel][segment][axis], 8, tau);
        delta = 41'($signed(sample)) - 41'($signed(position[axis]));
        square = 82'($signed(delta)) * 82'($signed(delta));
        norm = norm + 82'(square);
      end
      rho = isqrt(norm);
      tau = light_step(tau_rx, rho);
    end
    clock_value = horner(clock_word[channel][segment], 3, tau);
    ion = 44'($signed(iono) >>> 10);
    trp = 44'($signed(tropo) >>> 10);
    range_code = 44'(rho) - 44'($signed(clock_value)) + 44'($signed(clock_word[channel][segment][3]))
               + ion + trp;
    range_carrier = 44'(rho) - 44'($signed(clock_value)) - ion + trp;
    code = scale_phase(range_code, code_scale);
    carrier = scale_phase(range_carrier, carrier_scale);
  endfunction

  // DOWN BUS DRIVER
  // Pass words have priority, then atmosphere words, then writes, as at the
  // top. A word waits for its credit, and field 5 for its issue window. A
  // pass's atmosphere words follow its field 0, as the top sends them once
  // the pass is fixed.
  typedef struct {
    logic [2:0]  op;
    logic [9:0]  addr;
    logic [63:0] data;
    int          not_before;
  } word_t;

  word_t pass_queue [$];
  word_t atmos_queue [$];
  word_t write_queue [$];
  word_t atmos_staged [$];      // a pass's words, released by its field 0
  int    staged_count [$];
  int    write_credits = 4;
  int    atmos_credits = ATM_DEPTH;
  int    field5_cycle [$];

  always @(negedge clk) begin
    word_t word;
    logic  sent;
    if (rst_n) begin
      if (down_wr_credit) write_credits++;
      if (down_atm_credit) atmos_credits++;
    end
    down_valid <= 1'b0;
    sent = 1'b0;
    if (rst_n && pass_queue.size() != 0 && pass_queue[0].not_before <= cycle) begin
      word = pass_queue.pop_front();
      sent = 1'b1;
      if (word.addr[2:0] == 3'd0) begin
        for (int count = staged_count.pop_front(); count > 0; count--)
          atmos_queue.push_back(atmos_staged.pop_front());
      end
      if (word.addr[2:0] == 3'd5)
        field5_cycle.push_back(cycle);
    end else if (rst_n && atmos_queue.size() != 0 && atmos_credits > 0) begin
      word = atmos_queue.pop_front();
      atmos_credits--;
      sent = 1'b1;
    end else if (rst_n && write_queue.size() != 0 && write_credits > 0) begin
      word = write_queue.pop_front();
      write_credits--;
      sent = 1'b1;
    end
    if (sent) begin
      down_valid <= 1'b1;
      down_op    <= word.op;
      down_addr  <= word.addr;
      down_data  <= word.data;
    end
  end

  task automatic queue_write(input logic [2:0] op, input logic [9:0] addr, input logic [63:0] data);
    word_t word;
    word.op = op;
    word.addr = addr;
    word.data = data;
    word.not_before = 0;
    write_queue.push_back(word);
  endtask

  task automatic wait_writes();
    while (write_queue.size() != 0 || write_credits != 4)
      @(negedge clk);
  endtask

  // EPHEMERIS
  function automatic logic [39:0] random_coef(input int k);
    logic [39:0] value;
    value = random64()[39:0];
    // higher terms are kept small in most channels, like real orbits
    if (random64()[1:0] != 2'd0)
      value = 40'($signed(value) >>> (4 * k));
    return value;
  endfunction

  task automatic write_segment(input int channel, input int segment, input logic [39:0] epoch_word);
    for (int axis = 0; axis < 3; axis++)
      for (int k = 0; k < 8; k++) begin
        orbit[channel][segment][axis][k] = random_coef(k);
        queue_write(OP_ORBIT, {2'(axis), 4'(channel), 1'(segment), 3'(k)},
                    {24'd0, orbit[channel][segment][axis][k]});
      end
    for (int k = 0; k < 4; k++) begin
      clock_word[channel][segment][k] = random_coef(k + 1);
      queue_write(OP_CLOCK, {3'd0, 4'(channel), 1'(segment), 2'(k)},
                  {24'd0, clock_word[channel][segment][k]});
    end
    mid[channel][segment] = epoch_word;
    queue_write(OP_EPOCH, {5'd0, 4'(channel), 1'(segment)}, {24'd0, epoch_word});
  endtask

  task automatic write_select(input int channel, input logic segment);
    select_model[channel] = segment;
    queue_write(OP_SELECT, 10'(channel), 64'(segment));
  endtask

  // PASSES
  logic       tb_write_bank = 1'b0;
  int         last_count = 0;
  int         pass_spacing = 0;     // least cycles between field 5 words
  logic [1:0] element_of [$];

  task automatic send_pass(input logic [63:0] epoch, input logic [15:0] enable,
                           input logic [1:0] element, input logic clear,
                           input logic [15:0] atmos_changed);
    logic [39:0] position [3];
    logic [31:0] code_scale;
    logic [31:0] carrier_scale;
    logic [31:0] recip;
    logic [31:0] iono;
    logic [31:0] tropo;
    int          count;
    int          slot;
    word_t       word;
    expect_t     entry;

    // The bank of the pass before the last must be free.
    while (up_bank_busy[tb_write_bank])
      @(negedge clk);

    for (int axis = 0; axis < 3; axis++)
      position[axis] = random64()[39:0];
    code_scale    = random64()[31:0];
    carrier_scale = random64()[31:0];
    recip         = random64()[31:0];

    for (int channel = 0; channel < CHANNELS; channel++)
      if (select_applied[channel] != select_model[channel]) begin
        select_applied[channel] = select_model[channel];
        clear_owed[channel] = 1'b1;
      end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (enable[channel] && !enabled_before[channel])
        clear_owed[channel] = 1'b1;
      enabled_before[channel] = enable[channel];
    end
    clear_all_owed = clear_all_owed | clear;

    count = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      count += int'(enable[channel]);

    slot = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (enable[channel]) begin
        iono  = random64()[31:0];
        tropo = random64()[31:0];
        predict(4'(channel), epoch, position, code_scale, carrier_scale, iono, tropo,
                entry.code, entry.carrier);
        entry.chan          = 4'(channel);
        entry.elem          = element;
        entry.clear_all     = clear_all_owed;
        entry.clear_channel = clear_owed[channel] || atmos_changed[channel];
        entry.last          = slot == count - 1;
        entry.recip         = recip;
        expected.push_back(entry);
        predicted++;
        clear_all_owed      = 1'b0;
        clear_owed[channel] = 1'b0;
        word.op   = OP_ATMOS;
        word.addr = {5'd0, atmos_changed[channel], 4'(channel)};
        word.data = {tropo, iono};
        word.not_before = 0;
        atmos_staged.push_back(word);
        slot++;
      end
    end
    staged_count.push_back(count);

    word.op = OP_PASS;
    word.not_before = 0;
    for (int field = 0; field < 6; field++) begin
      word.addr = 10'(field);
      case (field)
        0: word.data = epoch;
        1: word.data = 64'($signed(position[0]));
        2: word.data = 64'($signed(position[1]));
        3: word.data = 64'($signed(position[2]));
        4: word.data = {carrier_scale, code_scale};
        default: word.data = {13'd0, clear, element, enable, recip};
      endcase
      // field 5 keeps issues exactly one period apart across passes
      if (field == 5 && field5_cycle.size() != 0)
        word.not_before = field5_cycle[field5_cycle.size() - 1]
                        + (last_count * PERIOD > pass_spacing ? last_count * PERIOD : pass_spacing);
      pass_queue.push_back(word);
    end
    last_count = count;
    tb_write_bank = !tb_write_bank;
    while (pass_queue.size() != 0)
      @(negedge clk);
  endtask

  // MERGE
  // Collects beats, checks each result and returns a credit after a delay
  // that the test can stretch to fill the result buffer.
  logic [31:0] beats [4];
  int          beat = 0;
  int          credit_delay = 1;
  int          credit_due [$];
  int          results = 0;
  int          rate_results = 0;
  int          arrival [$];
  logic        history_valid [CHANNELS][4];
  logic [31:0] history_code [CHANNELS][4];
  logic [31:0] history_carrier [CHANNELS][4];

  always @(negedge clk) begin
    up_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      up_credit <= 1'b1;
    end
    if (rst_n && up_valid) begin
      beats[beat] = up_data;
      if (beat == 3) begin
        check_result();
        credit_due.push_back(cycle + credit_delay);
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

  task automatic check_result();
    expect_t     entry;
    logic        valid;
    logic [31:0] code_rate;
    logic [31:0] carrier_rate;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: unexpected result for channel %0d", cycle, up_chan);
      errors++;
      return;
    end
    entry = expected.pop_front();
    arrival.push_back(cycle);
    if (entry.clear_all)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int element = 0; element < 4; element++)
          history_valid[channel][element] = 1'b0;
    if (entry.clear_channel)
      for (int element = 0; element < 4; element++)
        history_valid[entry.chan][element] = 1'b0;
    valid = history_valid[entry.chan][entry.elem];
    code_rate = valid ? rate(entry.code, history_code[entry.chan][entry.elem], entry.recip) : 32'd0;
    carrier_rate = valid ? rate(entry.carrier, history_carrier[entry.chan][entry.elem], entry.recip) : 32'd0;
    history_valid[entry.chan][entry.elem] = 1'b1;
    history_code[entry.chan][entry.elem] = entry.code;
    history_carrier[entry.chan][entry.elem] = entry.carrier;

    if (up_chan != entry.chan || up_elem != entry.elem || up_last != entry.last
        || up_rate_valid != valid || beats[0] != entry.code || beats[1] != code_rate
        || beats[2] != entry.carrier || beats[3] != carrier_rate) begin
      $display("ERROR cycle %0d: channel %0d/%0d element %0d/%0d last %0d/%0d rate_valid %0d/%0d",
               cycle, up_chan, entry.chan, up_elem, entry.elem, up_last, entry.last,
               up_rate_valid, valid);
      $display("      code %h/%h rate %h/%h carrier %h/%h rate %h/%h", beats[0], entry.code,
               beats[1], code_rate, beats[2], entry.carrier, beats[3], carrier_rate);
      errors++;
    end
    results++;
    if (valid) rate_results++;
  endtask

  // CHECKS
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // Results of one pass at full load arrive exactly one period apart, and
  // so do the last of a pass and the first of the next.
  task automatic check_spacing(input int first, input int count, input string name);
    int gaps;
    gaps = 0;
    for (int index = first + 1; index < first + count; index++)
      if (arrival[index] - arrival[index - 1] != PERIOD)
        gaps++;
    check(gaps == 0, $sformatf("%s: %0d results off the %0d-cycle grid", name, gaps, PERIOD));
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || up_busy || up_bank_busy != 2'b00 || beat != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, "partition did not drain");
  endtask

  // ISSUE AND WRITE LOG
  // Sampled on the falling edge, where the partition's registers are stable.
  int         issue_cycle [$];
  int         issue_chan [$];
  logic       issue_seg [$];
  int         write_cycle [$];
  int         write_port [$];         // orbit axis, or 3 for the clock SRAM
  logic [7:0] write_addr [$];
  int         select_cycle [$];       // a SELECT leaves the head

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_dut.issue) begin
        issue_cycle.push_back(cycle);
        issue_chan.push_back(int'(u_dut.issue_channel));
        issue_seg.push_back(u_dut.issue_segment);
      end
      for (int axis = 0; axis < AXES; axis++)
        if (u_dut.orbit_we[axis]) begin
          write_cycle.push_back(cycle);
          write_port.push_back(axis);
          write_addr.push_back(u_dut.orbit_addr[axis]);
        end
      if (u_dut.clock_we) begin
        write_cycle.push_back(cycle);
        write_port.push_back(3);
        write_addr.push_back({1'b0, u_dut.clock_addr});
      end
      if (u_dut.u_write.pop && u_dut.u_write.is_select)
        select_cycle.push_back(cycle);
    end
  end

  function automatic int landing(input int port, input logic [7:0] addr, input int after);
    foreach (write_cycle[index])
      if (write_cycle[index] >= after && write_port[index] == port && write_addr[index] == addr)
        return write_cycle[index];
    return -1;
  endfunction

  function automatic int issues_of(input int channel, input int from, input int to);
    int count;
    count = 0;
    foreach (issue_cycle[index])
      if (issue_chan[index] == channel && issue_cycle[index] >= from && issue_cycle[index] < to)
        count++;
    return count;
  endfunction

  function automatic int next_issue(input int channel, input int after);
    foreach (issue_cycle[index])
      if (issue_chan[index] == channel && issue_cycle[index] >= after)
        return index;
    return -1;
  endfunction

  // the candidate is valid from the second cycle after the previous issue
  task automatic wait_grid(input int channel, input int lead);
    while (!(u_dut.u_issue.candidate_valid && u_dut.issue_channel == 4'(channel)
             && u_dut.phase == 6'(PERIOD - 1 - lead)))
      @(negedge clk);
  endtask

  task automatic wait_issue(input int channel);
    do
      @(negedge clk);
    while (!(u_dut.issue && u_dut.issue_channel == 4'(channel)));
    @(negedge clk);
  endtask

  // A write must land with at most a given number of the channel's
  // computations issued between its start and its landing.
  int longest_wait;

  task automatic check_landing(input int port, input logic [7:0] addr, input int start,
                               input int channel, input int most, input string name,
                               output int land);
    int count;
    land = landing(port, addr, start);
    count = issues_of(channel, start, land < 0 ? cycle : land);
    longest_wait = count > longest_wait ? count : longest_wait;
    check(land >= 0 && count <= most,
          $sformatf("%s: word %0d/%h landed at cycle %0d after %0d computations of channel %0d, started %0d",
                    name, port, addr, land, count, channel, start));
  endtask

  // The first computation of a channel issued after a SELECT left the head
  // must use the new segment.
  task automatic check_select(input int mark, input int channel, input logic segment,
                              input int distance, input string name);
    int index;
    int gap;
    if (select_cycle.size() <= mark) begin
      check(1'b0, $sformatf("%s: SELECT did not leave the head", name));
      return;
    end
    index = next_issue(channel, select_cycle[mark] + 1);
    gap = index < 0 ? -1 : issue_cycle[index] - select_cycle[mark];
    check(index >= 0 && issue_seg[index] == segment,
          $sformatf("%s: channel %0d issued at cycle %0d with segment %0d, %0d cycles after its SELECT of %0d",
                    name, channel, index < 0 ? -1 : issue_cycle[index],
                    index < 0 ? -1 : int'(issue_seg[index]), gap, segment));
    if (distance > 0)
      check(gap == distance, $sformatf("%s: channel %0d issued %0d cycles after its SELECT, not %0d",
                                       name, channel, gap, distance));
  endtask

  // TIMED WORDS
  // Words sent at a set point of the issue grid while the passes go out.
  // This is a process of its own rather than a fork, because Verilator lost
  // the fork's join when it split the long test block.
  logic segment_cases = 1'b0;
  int   timed_case = 0;
  int   timed_start [6];
  logic timed_segment;

  initial forever begin
    wait (timed_case != 0);
    case (timed_case)
      // one word of channel 5's selected segment per pass, long after its
      // last read, at six points around the channel's grid cycle
      1: for (int lead = 0; lead < 6; lead++) begin
        wait_grid(5, lead);
        timed_start[lead] = cycle;
        queue_write(OP_ORBIT, {2'd0, 4'd5, timed_segment, 3'd0},
                    {24'd0, orbit[5][timed_segment][0][0]});
        repeat (2 * PERIOD) @(negedge clk);
      end
      // SELECT of channel 5 and a write to its old segment behind it
      2: begin
        wait_issue(5);
        wait_grid(5, 3);
        timed_start[0] = cycle;
        queue_write(OP_SELECT, 10'd5, 64'd1);
        queue_write(OP_ORBIT, {2'd1, 4'd5, 1'b0, 3'd0}, {24'd0, orbit[5][0][1][0]});
      end
      // SELECT alone
      3: begin
        wait_issue(5);
        wait_grid(5, 3);
        queue_write(OP_SELECT, 10'd5, 64'd0);
      end
      // channel 4's selected segment, then a word for channel 7
      default: begin
        repeat (3) wait_issue(4);
        timed_start[0] = cycle;
        for (int axis = 0; axis < AXES; axis++)
          queue_write(OP_ORBIT, {2'(axis), 4'd4, timed_segment, 3'd0},
                      {24'd0, orbit[4][timed_segment][axis][0]});
        queue_write(OP_CLOCK, {3'd0, 4'd4, timed_segment, 2'd0}, {24'd0, clock_word[4][timed_segment][0]});
        queue_write(OP_ORBIT, {2'd2, 4'd7, 1'b1, 3'd5}, {24'd0, orbit[7][1][2][5]});
      end
    endcase
    timed_case = 0;
  end

  // TEST
  logic [63:0] epoch;
  logic [63:0] interval;

  initial begin
    rst_n      = 1'b0;
    down_valid = 1'b0;
    down_op    = '0;
    down_addr  = '0;
    down_data  = '0;
    up_credit  = 1'b0;
    bist_start = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      select_model[channel]   = 1'b0;
      select_applied[channel] = 1'b0;
      enabled_before[channel] = 1'b0;
      clear_owed[channel]     = 1'b0;
      for (int element = 0; element < 4; element++)
        history_valid[channel][element] = 1'b0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // MBIST on all four SRAMs, before any ephemeris
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!bist_done && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      check(bist_done == 1'b1, "MBIST did not finish");
      check(bist_fail == 4'd0, $sformatf("MBIST fail %b", bist_fail));
    end
    repeat (4) @(negedge clk);

    // ephemeris for both segments of every channel
    epoch    = 64'h0000_3A5B_1234_5678;
    interval = 64'h0000_0000_8000_0000;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int segment = 0; segment < 2; segment++)
        write_segment(channel, segment, 40'(epoch >> 24) + 40'(random64()[26:0]) - 40'h400_0000);
    for (int channel = 0; channel < CHANNELS; channel += 3)
      write_select(channel, 1'b1);
    wait_writes();
    $display("cycle %0d: ephemeris written", cycle);

    // full load, three passes back to back on two elements
    send_pass(epoch, 16'hFFFF, 2'd0, 1'b1, 16'h0000);
    send_pass(epoch + interval, 16'hFFFF, 2'd1, 1'b0, 16'h0000);
    send_pass(epoch + 2 * interval, 16'hFFFF, 2'd0, 1'b0, 16'h0021);
    wait_idle(2000);
    check_spacing(0, 48, "full load");
    $display("cycle %0d: %0d results, %0d with rates", cycle, results, rate_results);

    // partial load: few channels, so the banks limit the pass rate, with
    // one channel newly enabled and one segment switched between passes
    write_segment(6, 0, 40'(epoch >> 24));
    write_select(6, 1'b0);
    wait_writes();
    send_pass(epoch + 3 * interval, 16'h80C9, 2'd1, 1'b0, 16'h0000);
    send_pass(epoch + 4 * interval, 16'h80C9, 2'd0, 1'b0, 16'h0000);
    send_pass(epoch + 5 * interval, 16'h0088, 2'd1, 1'b0, 16'h0000);
    send_pass(epoch + 6 * interval, 16'h00C8, 2'd0, 1'b0, 16'h0000);
    wait_idle(2000);

    // ephemeris update during passes: idle segment written, then SELECT
    send_pass(epoch + 7 * interval, 16'hFFFF, 2'd1, 1'b0, 16'h0000);
    write_segment(2, 1, 40'(epoch >> 24) + 40'd12345);
    write_segment(9, 0, 40'(epoch >> 24) - 40'd777);
    wait_writes();
    // the select is taken at each channel's issue, so the switch waits
    // until every channel of the pass has issued
    while (u_dut.u_issue.remaining != '0)
      @(negedge clk);
    write_select(2, 1'b1);
    write_select(9, 1'b0);
    wait_writes();
    send_pass(epoch + 8 * interval, 16'hFFFF, 2'd0, 1'b0, 16'h0000);
    wait_idle(3000);

    // backpressure: the merge returns credits late, so issue stalls and
    // the passes stretch
    credit_delay = 150;
    send_pass(epoch + 9 * interval, 16'hFFFF, 2'd1, 1'b0, 16'h0000);
    send_pass(epoch + 10 * interval, 16'h7FFE, 2'd0, 1'b0, 16'h0000);
    credit_delay = 1;
    wait_idle(8000);

    // writes to the selected segment of a channel in flight wait for its
    // last read, so that computation sees only old words and the next one
    // only new words
    send_pass(epoch + 11 * interval, 16'h0010, 2'd1, 1'b0, 16'h0000);
    while (!u_dut.stage_valid[0])
      @(negedge clk);
    write_segment(4, int'(select_model[4]), mid[4][select_model[4]] + 40'd99);
    wait_writes();
    send_pass(epoch + 12 * interval, 16'h0010, 2'd0, 1'b0, 16'h0000);
    wait_idle(2000);

    // a run restart clears every history entry
    send_pass(epoch + 20 * interval, 16'hFFFF, 2'd0, 1'b1, 16'h0000);
    wait_idle(2000);

    // segment writes and SELECT at the issue grid
    segment_cases = 1'b1;
    wait (!segment_cases);

    check(results == predicted, $sformatf("%0d results for %0d predicted", results, predicted));
    check(write_credits == 4 && atmos_credits == ATM_DEPTH, "credits not returned");
    check(scan_out == 4'd0, "scan_out not tied");
    $display("cycle %0d: %0d results, %0d with rates, %0d errors", cycle, results, rate_results, errors);
    if (errors == 0)
      $display("PASS tb_prp_part LANES %0d", LANES);
    else
      $display("FAIL tb_prp_part LANES %0d", LANES);
    $finish;
  end

  // SEGMENT CASES
  // These run from a process of their own, with a single call of send_pass,
  // to keep the test block's coroutine small. The timed words go out beside
  // the passes.
  initial begin
    int          first;
    int          mark;
    int          start;
    int          land;
    int          passes;
    int          pass_index;
    logic [15:0] enable;
    wait (segment_cases);
    pass_index = 21;
    for (int test = 0; test < 4; test++) begin
      first = results;
      mark = select_cycle.size();
      passes = test == 0 ? 8 : test == 3 ? 18 : 3;
      enable = test == 3 ? 16'h0010 : 16'hFFFF;
      timed_segment = select_model[test == 3 ? 4 : 5];
      timed_case = test + 1;
      // Two periods between passes of one channel give the sequencer's
      // spacing at LANES = 3, issues 64 and 128 cycles apart, so that the
      // segment is read without a break. The bench's own spacing, 32 and
      // 160 cycles, leaves a 4-cycle gap in the reads.
      pass_spacing = test == 3 ? 2 * PERIOD : 0;
      for (int pass = 0; pass < passes; pass++) begin
        // the model takes the SELECT in the pass that it is sent in
        if (pass == 1 && (test == 1 || test == 2))
          select_model[5] = test == 1;
        send_pass(epoch + 64'(pass_index) * interval, enable, 2'(pass_index % 2), 1'b0, 16'h0000);
        pass_index++;
      end
      wait (timed_case == 0);
      wait_idle(3000);
      longest_wait = 0;

      case (test)
        0: begin
          check_spacing(first, passes * CHANNELS, "free segment writes");
          for (int lead = 0; lead < 6; lead++)
            check_landing(0, {4'd5, timed_segment, 3'd0}, timed_start[lead], 5, 1,
                          $sformatf("free segment write, lead %0d", lead), land);
          $display("cycle %0d: free segment writes, %0d results, up to %0d computations before a landing",
                   cycle, results, longest_wait);
        end
        1: begin
          check_spacing(first, passes * CHANNELS, "SELECT and old segment write");
          check_select(mark, 5, 1'b1, 0, "SELECT and old segment write");
          check_landing(1, {4'd5, 1'b0, 3'd0}, timed_start[0], 5, 1, "old segment write", land);
          $display("cycle %0d: SELECT and old segment write, %0d results", cycle, results);
        end
        2: begin
          check_spacing(first, passes * CHANNELS, "SELECT alone");
          check_select(mark, 5, 1'b0, 1, "SELECT alone");
          $display("cycle %0d: SELECT alone, %0d results", cycle, results);
        end
        default: begin
          start = timed_start[0];
          for (int port = 0; port < 4; port++) begin
            check_landing(port, port == 3 ? {1'b0, 4'd4, timed_segment, 2'd0} : {4'd4, timed_segment, 3'd0},
                          start, 4, 2, "selected segment write", land);
            start = land < 0 ? start : land;
          end
          check_landing(2, {4'd7, 1'b1, 3'd5}, start, 4, 2, "word behind", land);
          $display("cycle %0d: selected segment writes, %0d results, up to %0d computations before a landing",
                   cycle, results, longest_wait);
        end
      endcase
    end
    segment_cases = 1'b0;
  end

  initial begin
    #400000;
    $display("FAIL tb_prp_part: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
