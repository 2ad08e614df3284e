// Unit testbench of the down bus.
module tb_prp_down
  import prp_pkg::ATM_DEPTH;
;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [2:0]   hdr_field;
  logic [63:0]  hdr_data;
  logic [63:0]  hdr_enable;
  logic         atm_valid;
  logic         atm_ready;
  logic [1:0]   atm_part;
  logic [3:0]   atm_chan;
  logic         atm_changed;
  logic [31:0]  atm_iono;
  logic [31:0]  atm_tropo;
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_part;
  logic [2:0]   wr_op;
  logic [9:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [3:0]   down_wr_credit;
  logic [3:0]   down_atm_credit;
  logic [3:0]   part_clock_on;
  logic [3:0]   down_valid;
  logic [11:0]  down_op;
  logic [39:0]  down_addr;
  logic [255:0] down_data;
  logic [3:0]   pending;
  logic         busy;

  prp_down dut (.*);

  // EXPECTED WORDS PER PARTITION
  typedef struct {
    logic [2:0]  op;
    logic [9:0]  addr;
    logic [63:0] data;
  } word_t;

  word_t expected [4][$];
  int    wr_held [4];
  int    atm_held [4];
  int    errors;
  int    delivered;
  int    untargeted;                          // pass words for no partition
  int    field_five_words [4];
  logic [3:0] on_history [8];

  // SOURCES
  // Each source presents a new random word after every transfer and holds it
  // until it is taken, as the valid/ready rule requires.
  int pass_words;
  int atm_words;
  int wr_words;

  // Pass targets are drawn over all four partitions, with words for no
  // partition, for one and for partitions 1 to 3 only mixed in.
  task automatic next_pass_word();
    logic [3:0] targets;

    case ($urandom_range(7))
      0:       targets = 4'b0000;
      1:       targets = 4'b0001 << $urandom_range(3);
      2:       targets = 4'($urandom) & 4'b1110;
      default: targets = 4'($urandom);
    endcase
    hdr_field = $urandom_range(2) == 0 ? 3'd5 : 3'($urandom_range(4));
    hdr_data  = {$urandom, $urandom};
    for (int part = 0; part < 4; part++) begin
      if (!targets[part])
        hdr_enable[16*part +: 16] = '0;
      else if ($urandom_range(3) == 0)
        hdr_enable[16*part +: 16] = 16'd1 << $urandom_range(15);
      else
        hdr_enable[16*part +: 16] = 16'($urandom_range(1, 65535));
    end
  endtask

  task automatic next_atm_word();
    atm_part    = 2'($urandom_range(3));
    atm_chan    = 4'($urandom_range(15));
    atm_changed = 1'($urandom_range(1));
    atm_iono    = $urandom;
    atm_tropo   = $urandom;
  endtask

  task automatic next_wr_word();
    wr_part = 2'($urandom_range(3));
    wr_op   = 3'($urandom_range(1, 4));
    wr_addr = 10'($urandom);
    wr_data = {$urandom, $urandom};
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (hdr_valid && hdr_ready) begin
        if (hdr_enable == '0)
          untargeted++;
        for (int part = 0; part < 4; part++) begin
          if (hdr_enable[16*part +: 16] != '0) begin
            word_t word;
            word.op   = 3'd5;
            word.addr = {7'd0, hdr_field};
            word.data = hdr_data;
            if (hdr_field == 3'd5) begin
              word.data[47:32] = hdr_enable[16*part +: 16];
              word.data[50]    = hdr_data[51 + part];
            end
            expected[part].push_back(word);
          end
        end
        if ((atm_valid && atm_ready) || (wr_valid && wr_ready)) begin
          $display("ERROR a second word was taken beside a pass word");
          errors++;
        end
      end
      if (atm_valid && atm_ready) begin
        word_t word;
        word.op   = 3'd6;
        word.addr = {5'd0, atm_changed, atm_chan};
        word.data = {atm_tropo, atm_iono};
        expected[atm_part].push_back(word);
        atm_held[atm_part]++;
        if (!part_clock_on[atm_part]) begin
          $display("ERROR atmosphere word for partition %0d with its clock off", atm_part);
          errors++;
        end
      end
      if (wr_valid && wr_ready) begin
        word_t word;
        word.op   = wr_op;
        word.addr = wr_addr;
        word.data = wr_data;
        expected[wr_part].push_back(word);
        wr_held[wr_part]++;
        if (!part_clock_on[wr_part]) begin
          $display("ERROR write for partition %0d with its clock off", wr_part);
          errors++;
        end
      end
    end
  end

  // PARTITION MODELS
  // Stage s is s + 1 registers from the source and serves partition 3 - s,
  // so a word arrives at partition p 4 - p cycles after it was taken, and
  // the clock-on flag at that time must have been high.
  always @(posedge clk) begin
    for (int index = 7; index > 0; index--)
      on_history[index] <= on_history[index-1];
    on_history[0] <= part_clock_on;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int part = 0; part < 4; part++) begin
        if (down_valid[part]) begin
          word_t got;
          got.op   = down_op[3*part +: 3];
          got.addr = down_addr[10*part +: 10];
          got.data = down_data[64*part +: 64];
          if (expected[part].size() == 0) begin
            $display("ERROR unexpected word at partition %0d", part);
            errors++;
          end else if (got != expected[part][0]) begin
            $display("ERROR partition %0d got op %0d addr %h data %h, expected op %0d addr %h data %h",
                     part, got.op, got.addr, got.data, expected[part][0].op,
                     expected[part][0].addr, expected[part][0].data);
            errors++;
            void'(expected[part].pop_front());
          end else begin
            if (got.op == 3'd5 && got.addr == 10'd5)
              field_five_words[part]++;
            void'(expected[part].pop_front());
          end
          if (!on_history[3-part][part]) begin
            $display("ERROR word reached partition %0d whose clock was off when it was sent", part);
            errors++;
          end
          delivered++;
        end
      end
    end
  end

  // PENDING AND BUSY
  // pending[p] must be high exactly while a word for p is offered at an input
  // or has been taken and not yet clocked into p, which happens 4 - p edges
  // after the transfer. busy must be high while such a word is on the bus and
  // low from the fifth edge after the last transfer.
  int cycle;
  int due [4];
  int last_take;

  always @(posedge clk) begin
    if (rst_n) begin
      logic [3:0] offered;
      logic [3:0] want_pending;
      logic       on_bus;

      on_bus = 1'b0;
      for (int part = 0; part < 4; part++) begin
        offered[part] = hdr_valid && hdr_enable[16*part +: 16] != '0
                        || atm_valid && atm_part == 2'(part)
                        || wr_valid && wr_part == 2'(part);
        want_pending[part] = offered[part] || due[part] >= cycle;
        if (due[part] >= cycle)
          on_bus = 1'b1;
      end
      if (pending !== want_pending) begin
        $display("ERROR cycle %0d pending %b, expected %b (offered %b)", cycle, pending,
                 want_pending, offered);
        errors++;
      end
      if (on_bus && busy !== 1'b1) begin
        $display("ERROR cycle %0d busy low with words on the bus", cycle);
        errors++;
      end
      if (busy !== 1'b0 && cycle - last_take > 4) begin
        $display("ERROR cycle %0d busy %b, %0d cycles after the last transfer", cycle, busy,
                 cycle - last_take);
        errors++;
      end

      // transfers at this edge
      if (hdr_valid && hdr_ready) begin
        for (int part = 0; part < 4; part++)
          if (hdr_enable[16*part +: 16] != '0)
            due[part] = cycle + 4 - part;
        last_take = cycle;
      end
      if (atm_valid && atm_ready) begin
        due[atm_part] = cycle + 4 - int'(atm_part);
        last_take = cycle;
      end
      if (wr_valid && wr_ready) begin
        due[wr_part] = cycle + 4 - int'(wr_part);
        last_take = cycle;
      end
    end
    cycle++;
  end

  // Credits come back after a random time, at most one of each kind a cycle,
  // with stretches in which a partition returns none.
  logic [3:0] credit_stall;

  always @(negedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if ($urandom_range(60) == 0)
        credit_stall[part] = !credit_stall[part];
      down_wr_credit[part]  = 1'b0;
      down_atm_credit[part] = 1'b0;
      if (wr_held[part] > 4 || atm_held[part] > ATM_DEPTH) begin
        $display("ERROR partition %0d holds %0d writes and %0d atmosphere words", part,
                 wr_held[part], atm_held[part]);
        errors++;
      end
      if (wr_held[part] > 0 && !credit_stall[part] && $urandom_range(4) == 0) begin
        down_wr_credit[part] = 1'b1;
        wr_held[part]--;
      end
      if (atm_held[part] > 0 && !credit_stall[part] && $urandom_range(4) == 0) begin
        down_atm_credit[part] = 1'b1;
        atm_held[part]--;
      end
    end
  end

  // Clock-on flags change now and then, and the sources move on after
  // each transfer.
  always @(negedge clk) begin
    if ($urandom_range(40) == 0)
      part_clock_on = 4'($urandom);
    if (hdr_valid && hdr_ready) begin
      pass_words++;
      hdr_valid = 1'b0;
    end
    if (atm_valid && atm_ready) begin
      atm_words++;
      atm_valid = 1'b0;
    end
    if (wr_valid && wr_ready) begin
      wr_words++;
      wr_valid = 1'b0;
    end

    // Payloads change every cycle while their valid is low, so that a field
    // read after its transfer shows up as a wrong word.
    if (!hdr_valid)
      next_pass_word();
    if (!atm_valid)
      next_atm_word();
    if (!wr_valid)
      next_wr_word();
  end

  logic sources_on;

  always @(negedge clk) begin
    #0.1;
    if (!sources_on) begin
    end else if (rst_n && !hdr_valid && $urandom_range(30) == 0) begin
      next_pass_word();
      hdr_valid = 1'b1;
    end
    if (sources_on && rst_n && !atm_valid && $urandom_range(3) == 0) begin
      next_atm_word();
      atm_valid = 1'b1;
    end
    if (sources_on && rst_n && !wr_valid && $urandom_range(3) == 0) begin
      next_wr_word();
      wr_valid = 1'b1;
    end
  end

  // TEST SEQUENCE
  initial begin
    errors          = 0;
    delivered       = 0;
    pass_words      = 0;
    atm_words       = 0;
    wr_words        = 0;
    untargeted      = 0;
    cycle           = 0;
    last_take       = -100;
    rst_n           = 1'b0;
    sources_on      = 1'b1;
    hdr_valid       = 1'b0;
    atm_valid       = 1'b0;
    wr_valid        = 1'b0;
    part_clock_on   = 4'hf;
    down_wr_credit  = '0;
    down_atm_credit = '0;
    for (int part = 0; part < 4; part++) begin
      wr_held[part]          = 0;
      atm_held[part]         = 0;
      field_five_words[part] = 0;
      due[part]              = -100;
    end
    for (int index = 0; index < 8; index++)
      on_history[index] = '0;
    credit_stall = '0;
    next_pass_word();
    next_atm_word();
    next_wr_word();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (40000) @(negedge clk);
    sources_on = 1'b0;
    repeat (4000) @(negedge clk);
    credit_stall = '0;
    repeat (400) @(negedge clk);
    if (hdr_valid || atm_valid || wr_valid) begin
      $display("ERROR words left untaken: pass %b atmosphere %b write %b", hdr_valid, atm_valid, wr_valid);
      errors++;
    end
    repeat (10) @(negedge clk);
    for (int part = 0; part < 4; part++) begin
      if (expected[part].size() != 0) begin
        $display("ERROR partition %0d still waits for %0d words", part, expected[part].size());
        errors++;
      end
    end
    if (busy || pending != '0) begin
      $display("ERROR bus busy %b pending %b when empty", busy, pending);
      errors++;
    end
    for (int part = 0; part < 4; part++) begin
      if (field_five_words[part] < 10) begin
        $display("ERROR only %0d field 5 words reached partition %0d", field_five_words[part], part);
        errors++;
      end
    end
    $display("field 5 words at partitions 0 to 3: %0d %0d %0d %0d", field_five_words[0],
             field_five_words[1], field_five_words[2], field_five_words[3]);
    if (errors == 0 && pass_words > 100 && atm_words > 300 && wr_words > 300 && untargeted > 0)
      $display("PASS tb_prp_down: %0d pass (%0d for no partition), %0d atmosphere, %0d write words, %0d deliveries",
               pass_words, untargeted, atm_words, wr_words, delivered);
    else
      $display("FAIL tb_prp_down: %0d errors, %0d pass, %0d atmosphere, %0d write words",
               errors, pass_words, atm_words, wr_words);
    $finish;
  end

endmodule
