// Unit testbench of the atmosphere evaluator.
module tb_prp_atm;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst_n;
  logic         commit_valid;
  logic         commit_table;
  logic [5:0]   commit_sat;
  logic [127:0] commit_coef;
  logic         commit_ready;
  logic         epoch_valid;
  logic [39:0]  epoch_value;
  logic         epoch_ready;
  logic         pass_fix;
  logic         pass_room;
  logic [63:0]  pass_epoch;
  logic [63:0]  pass_enable;
  logic         atm_valid;
  logic [1:0]   atm_part;
  logic [3:0]   atm_chan;
  logic         atm_changed;
  logic [31:0]  atm_iono;
  logic [31:0]  atm_tropo;
  logic         atm_ready;
  logic         busy;
  logic         fail_iono;
  logic         fail_tropo;

  prp_atm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .commit_valid   (commit_valid),
    .commit_table   (commit_table),
    .commit_sat     (commit_sat),
    .commit_coef    (commit_coef),
    .commit_ready   (commit_ready),
    .epoch_valid    (epoch_valid),
    .epoch_value    (epoch_value),
    .epoch_ready    (epoch_ready),
    .pass_fix       (pass_fix),
    .pass_room      (pass_room),
    .pass_epoch     (pass_epoch),
    .pass_enable    (pass_enable),
    .atm_valid      (atm_valid),
    .atm_part       (atm_part),
    .atm_chan       (atm_chan),
    .atm_changed    (atm_changed),
    .atm_iono       (atm_iono),
    .atm_tropo      (atm_tropo),
    .atm_ready      (atm_ready),
    .busy           (busy),
    .bist_active    (1'b0),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_background(1'b0),
    .bist_check     (1'b0),
    .bist_fail_iono (fail_iono),
    .bist_fail_tropo(fail_tropo)
  );

  // REFERENCE MODEL
  logic [127:0] table_coef [2][64];
  logic [39:0]  reference_epoch;
  logic         changed [64];

  typedef struct {
    logic [5:0]  sat;
    logic [31:0] iono;
    logic [31:0] tropo;
    logic [31:0] alt_iono;        // the other coefficient set, when a commit raced the pass
    logic [31:0] alt_tropo;
    logic        changed;
    logic        either;
  } word_t;

  word_t expected [$];
  int    errors;
  int    checked;

  function automatic logic [31:0] horner(logic [127:0] coef, logic signed [23:0] tau);
    logic signed [31:0] acc;
    logic signed [55:0] product;
    acc = 0;
    for (int k = 3; k >= 0; k--) begin
      product = acc * tau;
      acc     = 32'(product >>> 23) + coef[32*k +: 32];
    end
    return acc;
  endfunction

  function automatic logic signed [23:0] atm_tau(logic [63:0] epoch, logic [39:0] reference);
    logic [63:0] delta;
    delta = epoch - {reference, 24'd0};
    return delta[51:28];
  endfunction

  // DRIVERS
  task automatic commit(logic which, logic [5:0] sat, logic [127:0] coef);
    commit_valid = 1'b1;
    commit_table = which;
    commit_sat   = sat;
    commit_coef  = coef;
    while (!commit_ready)
      @(negedge clk);
    @(negedge clk);
    commit_valid = 1'b0;
    table_coef[which][sat] = coef;
    changed[sat] = 1'b1;
  endtask

  task automatic set_epoch(logic [39:0] value);
    epoch_valid = 1'b1;
    epoch_value = value;
    while (!epoch_ready)
      @(negedge clk);
    @(negedge clk);
    epoch_valid = 1'b0;
    reference_epoch = value;
    for (int sat = 0; sat < 64; sat++)
      changed[sat] = 1'b1;
  endtask

  function automatic logic [127:0] random_coef();
    logic [127:0] coef;
    for (int k = 0; k < 4; k++)
      coef[32*k +: 32] = $urandom;
    return coef;
  endfunction

  // Slot order: the s-th enabled channel of each partition, partitions in turn.
  task automatic start_pass(logic [63:0] epoch, logic [63:0] enable, logic [5:0] racing_sat, logic racing);
    int rank [4];
    while (!pass_room)
      @(negedge clk);
    pass_fix    = 1'b1;
    pass_epoch  = epoch;
    pass_enable = enable;
    @(negedge clk);
    pass_fix = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int part = 0; part < 4; part++) begin
        int seen;
        seen = 0;
        for (int chan = 0; chan < 16; chan++) begin
          if (enable[16*part + chan]) begin
            if (seen == slot) begin
              word_t word;
              logic [5:0] sat;
              sat            = 6'(16*part + chan);
              word.sat       = sat;
              word.iono      = horner(table_coef[0][sat], atm_tau(epoch, reference_epoch));
              word.tropo     = horner(table_coef[1][sat], atm_tau(epoch, reference_epoch));
              word.changed   = changed[sat];
              word.either    = racing && sat == racing_sat;
              word.alt_iono  = word.iono;
              word.alt_tropo = word.tropo;
              changed[sat]   = 1'b0;
              expected.push_back(word);
            end
            seen++;
          end
        end
      end
    end
  endtask

  // MONITOR
  always @(negedge clk) begin
    atm_ready <= $urandom_range(2) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && atm_valid && atm_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected word for channel %0d", {atm_part, atm_chan});
        errors++;
      end else begin
        word_t word;
        word = expected.pop_front();
        if ({atm_part, atm_chan} != word.sat
            || !word.either && (atm_iono != word.iono || atm_tropo != word.tropo || atm_changed != word.changed)
            || word.either && !(atm_iono == word.iono && atm_tropo == word.tropo
                                || atm_iono == word.alt_iono && atm_tropo == word.alt_tropo)) begin
          $display("ERROR word %0d: channel %0d iono %h tropo %h changed %b, expected channel %0d iono %h tropo %h changed %b",
                   checked, {atm_part, atm_chan}, atm_iono, atm_tropo, atm_changed,
                   word.sat, word.iono, word.tropo, word.changed);
          errors++;
        end
        checked++;
      end
    end
  end

  // TEST SEQUENCE
  initial begin
    errors       = 0;
    checked      = 0;
    rst_n        = 1'b0;
    commit_valid = 1'b0;
    commit_table = 1'b0;
    commit_sat   = '0;
    commit_coef  = '0;
    epoch_valid  = 1'b0;
    epoch_value  = '0;
    pass_fix     = 1'b0;
    pass_epoch   = '0;
    pass_enable  = '0;
    reference_epoch = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Load both tables
    for (int sat = 0; sat < 64; sat++) begin
      commit(1'b0, 6'(sat), random_coef());
      commit(1'b1, 6'(sat), random_coef());
    end
    set_epoch(40'h12_3456);

    // Full pass, then a second pass queued behind it
    start_pass(64'h0000_1234_5678_9abc, '1, 6'd0, 1'b0);
    repeat (20) @(negedge clk);
    start_pass(64'h0000_1234_5690_0000, 64'h8421_0f0f_ffff_0001, 6'd0, 1'b0);
    while (busy)
      @(negedge clk);

    // Partial passes with commits in between
    for (int pass = 0; pass < 10; pass++) begin
      logic [63:0] enable;
      logic [5:0]  sat;
      enable = {$urandom, $urandom} & {$urandom, $urandom};
      sat    = 6'($urandom_range(63));
      commit(1'($urandom_range(1)), sat, random_coef());
      if (pass == 5)
        set_epoch(40'($urandom));
      start_pass({16'd0, 16'($urandom), $urandom}, enable, 6'd0, 1'b0);
      while (busy)
        @(negedge clk);
    end

    // A commit that meets a running evaluation
    begin
      logic [127:0] old_coef;
      logic [127:0] new_coef;
      logic [63:0]  epoch;
      old_coef = table_coef[0][40];
      new_coef = random_coef();
      epoch    = 64'h0000_2000_0000_0000;
      start_pass(epoch, '1, 6'd40, 1'b1);
      foreach (expected[index]) begin
        if (expected[index].sat == 6'd40) begin
          expected[index].alt_iono = horner(new_coef, atm_tau(epoch, reference_epoch));
          expected[index].changed  = 1'b1;
        end
      end
      repeat (30) @(negedge clk);
      commit(1'b0, 6'd40, new_coef);
      while (busy)
        @(negedge clk);
      if (old_coef == new_coef)
        errors++;
    end

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d words missing", expected.size());
      errors++;
    end
    if (errors == 0 && checked > 100)
      $display("PASS tb_prp_atm: %0d words", checked);
    else
      $display("FAIL tb_prp_atm: %0d errors in %0d words", errors, checked);
    $finish;
  end

endmodule
