// Unit testbench of the pass sequencer and the gate control.
module tb_prp_seq;

  import prp_pkg::PERIOD;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic        rst_n;
  logic        run;
  logic [1:0]  element_count_m1;
  logic        flush;
  logic [63:0] first_epoch;
  logic [31:0] interval;
  logic [31:0] code_scale;
  logic [31:0] carrier_scale;
  logic [31:0] rate_recip;
  logic [63:0] enable;
  logic        bist_start;
  logic [3:0]  part_rst_n;
  logic [7:0]  up_bank_busy;
  logic [7:0]  up_bank_busy_ahead;
  logic [3:0]  up_busy;
  logic [3:0]  up_valid;
  logic [3:0]  up_credit;
  logic [4:0]  bist_engine_done;
  logic        veh_valid;
  logic        veh_accept_ready;
  logic        eph_valid;
  logic        traj_busy;
  logic        eph_busy;
  logic        atm_busy;
  logic        down_busy;
  logic        merge_busy;
  logic [3:0]  down_pending;
  logic        atm_room;
  logic        merge_room;
  logic        pos_req;
  logic [63:0] pos_epoch;
  logic [1:0]  pos_elem;
  logic        pos_cancel;
  logic        pos_commit;
  logic        pos_pending;
  logic        pos_valid;
  logic [39:0] pos_x;
  logic [39:0] pos_y;
  logic [39:0] pos_z;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [2:0]  hdr_field;
  logic [63:0] hdr_data;
  logic [63:0] hdr_enable;
  logic        pass_fix;
  logic [63:0] pass_epoch;
  logic [63:0] pass_enable;
  logic        pass_push;
  logic [3:0]  pass_parts;
  logic [3:0]  part_gate_enable;
  logic        top_gate_enable;
  logic [3:0]  part_clock_on;
  logic        top_clock_on;
  logic        bist_go;
  logic        bist_running;
  logic        bist_done;
  logic        pass_active;
  logic [31:0] pass_count;

  prp_seq dut (.*);

  // The pass start has no port of its own, since field 5 marks it.
  logic pass_start;

  assign pass_start = dut.start_now;

  int errors;

  // TRAJECTORY MODEL
  int pos_delay;
  int cancels;

  always @(posedge clk) begin
    if (!rst_n) begin
      pos_pending <= 1'b0;
      pos_valid   <= 1'b0;
      pos_delay   <= 0;
    end else begin
      pos_valid <= 1'b0;
      if (pos_cancel) begin
        pos_pending <= 1'b0;
        cancels++;
      end else if (pos_req) begin
        if (pos_pending) begin
          $display("ERROR position request while one is pending");
          errors++;
        end
        pos_pending <= 1'b1;
        pos_delay   <= $urandom_range(3, 40);
        pos_x       <= pos_epoch[39:0] ^ {38'd0, pos_elem};
        pos_y       <= ~pos_epoch[39:0];
        pos_z       <= pos_epoch[39:0] + 40'd7;
      end else if (pos_pending && pos_delay > 1) begin
        pos_delay <= pos_delay - 1;
      end else if (pos_pending) begin
        pos_pending <= 1'b0;
        pos_valid   <= 1'b1;
      end
    end
  end

  // DOWN BUS MODEL
  logic [3:0] targets;

  always_comb begin
    for (int part = 0; part < 4; part++)
      targets[part] = |hdr_enable[16*part +: 16];
  end

  assign hdr_ready = (targets & ~part_clock_on) == '0;

  // PARTITION MODELS
  // A bank is busy from field 0 until the last channel of its pass has
  // finished, modelled as the issue window plus a computation time.
  int  bank_left [4][2];
  int  next_bank [4];
  int  arrive_delay [4];
  int  window_now;
  int  compute_time;

  always @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_left[part][bank] > 0)
          bank_left[part][bank]--;
      end
      if (rst_n && hdr_valid && hdr_ready && hdr_field == 3'd0 && targets[part]) begin
        if (!part_clock_on[part]) begin
          $display("ERROR pass word for partition %0d with its clock off", part);
          errors++;
        end
        if (bank_left[part][next_bank[part]] > 0) begin
          $display("ERROR pass written into busy bank %0d of partition %0d", next_bank[part], part);
          errors++;
        end
        // The down bus delivers to partition p 4 - p cycles after the take.
        bank_left[part][next_bank[part]] = window_now + compute_time + (3 - part) + 4;
        next_bank[part] = 1 - next_bank[part];
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      up_bank_busy[2*part]         = bank_left[part][0] > 0;
      up_bank_busy[2*part+1]       = bank_left[part][1] > 0;
      up_bank_busy_ahead[2*part]   = bank_left[part][0] > prp_pkg::BANK_LEAD;
      up_bank_busy_ahead[2*part+1] = bank_left[part][1] > prp_pkg::BANK_LEAD;
      up_busy[part]          = up_bank_busy[2*part] || up_bank_busy[2*part+1];
    end
  end

  // EVALUATOR AND MERGE ROOM
  // Each is taken away now and then. The sequencer registers them, so a pass
  // may only be fixed with both high at the edge before.
  logic room_before;
  logic pos_commit_next;

  always @(negedge clk) begin
    atm_room   <= $urandom_range(7) != 0;
    merge_room <= $urandom_range(5) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && pass_fix && !room_before) begin
      $display("ERROR pass fixed without room in the evaluator or the merge");
      errors++;
    end
    if (rst_n && pos_commit != pos_commit_next) begin
      $display("ERROR position commit does not follow the fix");
      errors++;
    end
    room_before <= atm_room && merge_room;
  end

  // SETTING OF EACH PASS
  // A pass uses the setting at its fix, and the scales that its field 4
  // carried.
  logic [31:0] fix_interval;
  logic [1:0]  fix_count_m1;
  logic [63:0] fix_enable;
  logic [63:0] fix_scales;

  always @(posedge clk) begin
    pos_commit_next <= pass_fix;
    if (rst_n && pass_fix) begin
      fix_interval = interval;
      fix_count_m1 = element_count_m1;
      fix_enable   = enable;
    end
    if (rst_n && hdr_valid && hdr_ready && hdr_field == 3'd4)
      fix_scales = hdr_data;
  end

  // PASS CHECKS
  logic [63:0] expected_epoch;
  logic [1:0]  expected_elem;
  logic        expected_clear;
  logic [3:0]  expected_part_clear;
  logic [3:0]  previous_targets = '1;
  logic [63:0] previous_scales = '0;
  logic [63:0] words [6];
  int          passes;
  int          last_start;
  int          last_window;
  int          exact_spacing;
  int          cycle;
  int          run_index;
  logic        first_pass;
  logic [31:0] previous_interval;
  logic [1:0]  previous_count_m1;

  function automatic int window_of(logic [63:0] mask);
    int most;
    most = 1;
    for (int part = 0; part < 4; part++)
      if ($countones(mask[16*part +: 16]) > most)
        most = $countones(mask[16*part +: 16]);
    return most * PERIOD;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready) begin
      words[hdr_field] = hdr_data;
      if (hdr_field == 3'd5 && !pass_start) begin
        $display("ERROR field 5 without a pass start");
        errors++;
      end
    end
    if (rst_n && pass_start) begin
      logic [1:0] elem;
      elem = first_pass ? 2'd0 : 2'((int'(expected_elem) + 1) % (int'(fix_count_m1) + 1));
      if (!first_pass)
        expected_epoch = expected_epoch + 64'(fix_interval);
      if (targets == '0)
        fix_scales = previous_scales;
      expected_clear = first_pass || fix_interval != previous_interval
                       || fix_count_m1 != previous_count_m1
                       || fix_scales != previous_scales;
      expected_part_clear = {4{expected_clear}} | ~previous_targets;
      if (pass_epoch != expected_epoch || pass_enable != fix_enable) begin
        $display("ERROR pass %0d epoch %h enable %h, expected %h %h", passes, pass_epoch,
                 pass_enable, expected_epoch, fix_enable);
        errors++;
      end
      if (targets != '0
          && (words[0] != expected_epoch || words[1] != {24'd0, expected_epoch[39:0] ^ {38'd0, elem}}
              || words[2] != {24'd0, ~expected_epoch[39:0]} || words[3] != {24'd0, expected_epoch[39:0] + 40'd7}
              || words[4] != fix_scales
              || words[5] != {9'd0, expected_part_clear, expected_clear, elem, 16'd0, rate_recip})) begin
        $display("ERROR pass %0d words %h %h %h %h %h %h", passes, words[0], words[1], words[2],
                 words[3], words[4], words[5]);
        errors++;
      end
      if (pass_push != (targets != '0) || pass_parts != targets) begin
        $display("ERROR pass %0d push %b parts %b", passes, pass_push, pass_parts);
        errors++;
      end
      if (!first_pass && cycle - last_start < last_window) begin
        $display("ERROR pass %0d started %0d cycles after the last, window %0d", passes,
                 cycle - last_start, last_window);
        errors++;
      end
      if (!first_pass && exact_spacing != 0 && cycle - last_start != last_window) begin
        $display("ERROR pass %0d spacing %0d, expected %0d", passes, cycle - last_start, last_window);
        errors++;
      end
      if (pass_count != 32'(run_index)) begin
        $display("ERROR pass count %0d before pass %0d", pass_count, passes);
        errors++;
      end
      expected_elem     = elem;
      previous_targets  = targets;
      previous_scales   = fix_scales;
      previous_interval = fix_interval;
      previous_count_m1 = fix_count_m1;
      first_pass        = 1'b0;
      last_start        = cycle;
      last_window       = window_of(fix_enable);
      passes++;
      run_index++;
    end
  end

  // GATE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if ((part_clock_on & ~part_gate_enable) != '0 || top_clock_on && !top_gate_enable) begin
        $display("ERROR clock flagged on with its gate closed");
        errors++;
      end
      if (hdr_valid && !top_clock_on) begin
        $display("ERROR pass word with the top clock off");
        errors++;
      end
    end
  end

  // MBIST ENGINE MODELS
  int bist_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      bist_engine_done <= '0;
      bist_left        <= 0;
    end else if (bist_go) begin
      if ((part_gate_enable & part_clock_on) != 4'hf || !top_clock_on) begin
        $display("ERROR MBIST started with a clock off");
        errors++;
      end
      if (up_bank_busy != '0 || up_busy != '0) begin
        $display("ERROR MBIST started while a pass was in progress");
        errors++;
      end
      bist_engine_done <= '0;
      bist_left        <= 300;
    end else if (bist_left > 1) begin
      bist_left <= bist_left - 1;
    end else if (bist_left == 1) begin
      bist_left        <= 0;
      bist_engine_done <= '1;
    end
  end

  task automatic run_passes(int count, int spacing_exact);
    int target;
    exact_spacing = 0;
    target = passes + count;
    while (passes < target)
      @(negedge clk);
    exact_spacing = spacing_exact;
  endtask

  task automatic start_run(logic [63:0] epoch);
    first_epoch    = epoch;
    expected_epoch = epoch;
    first_pass     = 1'b1;
    run_index      = 0;
    @(negedge clk);
    run = 1'b1;
  endtask

  // Configuration writes are made a little after a pass start, so that they
  // apply to the next pass.
  task automatic after_start();
    @(posedge clk iff pass_start);
    repeat (10) @(negedge clk);
  endtask

  task automatic wait_closed(string what);
    int cycles;
    cycles = 0;
    while ((part_gate_enable != '0 || top_gate_enable) && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (part_gate_enable != '0 || top_gate_enable) begin
      $display("ERROR gates still open %b %b %s", part_gate_enable, top_gate_enable, what);
      errors++;
    end
  endtask

  // TEST SEQUENCE
  initial begin
    errors           = 0;
    passes           = 0;
    cycle            = 0;
    exact_spacing    = 0;
    rst_n            = 1'b0;
    run              = 1'b0;
    element_count_m1 = 2'd2;
    flush            = 1'b0;
    first_epoch      = '0;
    interval         = 32'd1000;
    code_scale       = 32'h1111_2222;
    carrier_scale    = 32'h3333_4444;
    rate_recip       = 32'h5555_6666;
    enable           = '1;
    bist_start       = 1'b0;
    cancels          = 0;
    part_rst_n       = '0;
    up_valid         = '0;
    up_credit        = '0;
    veh_valid        = 1'b0;
    veh_accept_ready = 1'b1;
    eph_valid        = 1'b0;
    traj_busy        = 1'b0;
    eph_busy         = 1'b0;
    atm_busy         = 1'b0;
    down_busy        = 1'b0;
    merge_busy       = 1'b0;
    down_pending     = '0;
    compute_time     = 180;
    window_now       = 16 * PERIOD;
    for (int part = 0; part < 4; part++) begin
      next_bank[part]    = 0;
      bank_left[part][0] = 0;
      bank_left[part][1] = 0;
    end
    repeat (4) @(negedge clk);
    if (part_gate_enable != 4'hf || !top_gate_enable || part_clock_on != '0 || top_clock_on) begin
      $display("ERROR gates in reset: enable %b %b on %b %b", part_gate_enable, top_gate_enable,
               part_clock_on, top_clock_on);
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);
    part_rst_n = '1;
    wait_closed("after reset");

    // Full load: passes exactly one issue window apart
    start_run(64'h0123_4567_89ab_cdef);
    run_passes(2, 1);
    run_passes(6, 1);

    // Interval change while running
    after_start();
    interval = 32'd777;
    run_passes(3, 0);
    run_passes(2, 1);

    // Interval change while a pass waits for its position, which cancels the
    // request
    wait (dut.state == dut.POSITION);
    interval = 32'd555;
    run_passes(3, 0);
    if (cancels == 0) begin
      $display("ERROR no position request was cancelled");
      errors++;
    end

    // One partition with two channels: the bank rule stretches the passes
    after_start();
    enable     = 64'h0000_0000_0003_0000;
    window_now = 2 * PERIOD;
    run_passes(6, 0);
    if (part_gate_enable[0] || part_gate_enable[2] || part_gate_enable[3]) begin
      $display("ERROR idle partitions kept open %b", part_gate_enable);
      errors++;
    end

    // Element count change, then no channel at all
    after_start();
    element_count_m1 = 2'd1;
    run_passes(2, 0);
    after_start();
    enable = '0;
    run_passes(2, 0);

    // Stop, then restart at a new epoch with one element
    run = 1'b0;
    repeat (300) @(negedge clk);
    wait_closed("after run");
    enable           = 64'hffff_0001_00f0_8000;
    element_count_m1 = 2'd0;
    window_now       = 16 * PERIOD;
    start_run(64'h0000_0000_0000_0100);
    run_passes(5, 0);
    run = 1'b0;
    repeat (1200) @(negedge clk);
    wait_closed("after the second run");

    // MBIST started with passes still in progress waits for them
    start_run(64'h0000_0000_0001_0000);
    run_passes(2, 0);
    run = 1'b0;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    while (!bist_done)
      @(negedge clk);
    repeat (1200) @(negedge clk);
    wait_closed("after the MBIST behind passes");

    // MBIST start opens every gate first
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (400) @(negedge clk);
    if (!bist_done || bist_running) begin
      $display("ERROR MBIST done %b running %b", bist_done, bist_running);
      errors++;
    end
    wait_closed("after MBIST");

    if (errors == 0 && passes == 37)
      $display("PASS tb_prp_seq: %0d passes", passes);
    else
      $display("FAIL tb_prp_seq: %0d errors in %0d passes", errors, passes);
    $finish;
  end

endmodule
