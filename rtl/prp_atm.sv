// Ionosphere and troposphere delay evaluator.
module prp_atm (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         commit_valid,
  input  logic         commit_table,        // 0 ionosphere, 1 troposphere
  input  logic [5:0]   commit_sat,
  input  logic [127:0] commit_coef,
  output logic         commit_ready,
  input  logic         epoch_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  epoch_value,         // bits 39:28 do not reach tau
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         epoch_ready,

  input  logic         pass_fix,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  pass_epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  pass_enable,
  output logic         pass_room,

  output logic         atm_valid,
  output logic [1:0]   atm_part,
  output logic [3:0]   atm_chan,
  output logic         atm_changed,
  output logic [31:0]  atm_iono,
  output logic [31:0]  atm_tropo,
  input  logic         atm_ready,
  output logic         busy,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_check,
  output logic         bist_fail_iono,
  output logic         bist_fail_tropo
);

  localparam int GROUP    = 4;            // chains interleaved in the multiply-add
  localparam int OUT_SIZE = 4;

  // PASS QUEUE
  // One pass may wait here while the previous one is still being picked.
  // The sequencer fixes a pass only while this place is free.
  logic        next_valid;
  logic [27:0] next_epoch;              // epoch bits 51:24
  logic [63:0] next_enable;
  logic        picking;
  logic [63:0] remaining;
  logic [27:0] active_epoch;
  logic        load_pass;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (pass_fix)
      next_valid <= 1'b1;
    else if (load_pass)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pass_fix) begin
      next_epoch  <= pass_epoch[51:24];
      next_enable <= pass_enable;
    end
  end

  // CHANNEL PICKER
  // Partitions are visited in turn and each gives up its lowest remaining
  // channel, which yields slot order (slot, then partition).
  logic [1:0] visit;
  logic [5:0] queue_sat [GROUP];
  logic [2:0] queue_count;
  logic       queue_push;
  logic [3:0] lowest;
  logic       found;
  logic [15:0] visit_mask;
  logic       launch;

  assign visit_mask = remaining[16*visit +: 16];

  always_comb begin
    lowest = '0;
    found  = 1'b0;
    for (int index = 15; index >= 0; index--) begin
      if (visit_mask[index]) begin
        lowest = 4'(index);
        found  = 1'b1;
      end
    end
  end

  assign pass_room  = !next_valid;
  assign load_pass  = next_valid && !picking && queue_count == '0;
  assign queue_push = picking && found && queue_count != 3'(GROUP) && !launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picking <= 1'b0;
      visit   <= '0;
    end else if (load_pass) begin
      picking <= 1'b1;
      visit   <= '0;
    end else if (picking) begin
      if (remaining == '0)
        picking <= 1'b0;
      else if (!found || queue_push)
        visit <= visit + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pass) begin
      remaining    <= next_enable;
      active_epoch <= next_epoch;
    end else if (queue_push) begin
      remaining[{visit, lowest}] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else if (launch)
      queue_count <= '0;
    else if (queue_push)
      queue_count <= queue_count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_sat[queue_count[1:0]] <= {visit, lowest};
  end

  // COEFFICIENT COMMITS
  // A commit or epoch word is taken only between groups, so every chain reads
  // one consistent set. A waiting commit holds off the next group.
  logic         group_busy;
  logic [2:0]   write_left;
  logic         write_table;
  logic [5:0]   write_sat;
  logic [127:0] write_coef;
  logic [27:0]  atm_epoch;
  logic         commit_take;

  assign commit_ready = !group_busy && write_left == '0;
  assign epoch_ready  = !group_busy && write_left == '0;
  assign commit_take  = commit_valid && commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_left <= '0;
    else if (commit_take)
      write_left <= 3'd4;
    else if (write_left != '0)
      write_left <= write_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (commit_take) begin
      write_table <= commit_table;
      write_sat   <= commit_sat;
      write_coef  <= commit_coef;
    end else if (write_left != '0) begin
      write_coef <= {32'd0, write_coef[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      atm_epoch <= '0;
    else if (epoch_valid && epoch_ready)
      atm_epoch <= epoch_value[27:0];
  end

  logic [63:0] changed;

  // GROUP LAUNCH
  logic [3:0]         group_cycle;
  logic [5:0]         chain_sat [GROUP];
  logic [GROUP-1:0]   chain_valid;
  logic [GROUP-1:0]   chain_changed;
  logic signed [23:0] tau;
  logic [2:0]         out_count;
  logic [2:0]         in_flight;
  logic               queue_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        epoch_delta;
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_ready = queue_count == 3'(GROUP) || queue_count != '0 && !picking;
  assign launch      = queue_ready && (!group_busy || group_cycle == 4'd15)
                       && write_left == '0 && !commit_valid && !epoch_valid
                       && {1'b0, out_count} + {1'b0, in_flight} + {1'b0, queue_count} <= 4'(OUT_SIZE);

  // tau_a = (t - T_atm)[51:28] with T_atm = value x 2^24, whose low 24 bits
  // are zero.
  assign epoch_delta = active_epoch - atm_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_busy  <= 1'b0;
      group_cycle <= '0;
      chain_valid <= '0;
    end else if (launch) begin
      group_busy  <= 1'b1;
      group_cycle <= '0;
      for (int chain = 0; chain < GROUP; chain++)
        chain_valid[chain] <= 3'(chain) < queue_count;
    end else if (group_busy) begin
      group_cycle <= group_cycle + 4'd1;
      if (group_cycle == 4'd15)
        group_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      tau <= epoch_delta[27:4];
      for (int chain = 0; chain < GROUP; chain++) begin
        chain_sat[chain]     <= queue_sat[chain];
        chain_changed[chain] <= changed[queue_sat[chain]];
      end
    end
  end

  // CHANGED FLAGS
  // A new reference epoch moves the delay of every satellite, so it marks
  // them all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= '0;
    end else begin
      if (launch) begin
        for (int chain = 0; chain < GROUP; chain++) begin
          if (3'(chain) < queue_count)
            changed[queue_sat[chain]] <= 1'b0;
        end
      end
      if (commit_take)
        changed[commit_sat] <= 1'b1;
      if (epoch_valid && epoch_ready)
        changed <= '1;
    end
  end

  // MULTIPLY-ADD PIPELINE
  // Four chains share each multiply-add, one step a cycle, so a chain comes
  // round every four cycles and a group of four channels takes 16. The SRAM
  // read is issued with the partial sum and the word meets it in the last
  // stage.
  typedef struct packed {
    logic       last;
    logic       changed;
    logic [5:0] sat;
    logic [1:0] index;
  } tag_t;

  logic       step_valid;
  logic       valid_one;
  logic       valid_two;
  logic       valid_three;
  tag_t       step_tag;
  tag_t       tag_one;
  logic       two_last;
  logic       two_changed;
  logic [5:0] two_sat;
  logic       three_last;
  logic       three_changed;
  logic [5:0] three_sat;
  logic [1:0] step_chain;
  logic [1:0] step_number;

  assign step_chain  = group_cycle[1:0];
  assign step_number = group_cycle[3:2];
  assign step_valid  = group_busy && chain_valid[step_chain];

  always_comb begin
    step_tag.last    = step_number == 2'd3;
    step_tag.changed = chain_changed[step_chain];
    step_tag.sat     = chain_sat[step_chain];
    step_tag.index   = 2'd3 - step_number;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_one   <= 1'b0;
      valid_two   <= 1'b0;
      valid_three <= 1'b0;
    end else begin
      valid_one   <= step_valid;
      valid_two   <= valid_one;
      valid_three <= valid_two;
    end
  end

  always_ff @(posedge clk) begin
    tag_one       <= step_tag;
    two_last      <= tag_one.last;
    two_changed   <= tag_one.changed;
    two_sat       <= tag_one.sat;
    three_last    <= two_last;
    three_changed <= two_changed;
    three_sat     <= two_sat;
  end

  logic        first_step;
  logic [31:0] iono_acc;
  logic [31:0] tropo_acc;
  logic        sram_we_iono;
  logic        sram_we_tropo;
  logic [7:0]  sram_addr;
  logic [31:0] iono_rdata;
  logic [31:0] tropo_rdata;

  assign first_step = step_number == 2'd0;

  prp_top_atm_mac u_mac_iono (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_valid),
    .first_step(first_step),
    .tau       (tau),
    .coef      (iono_rdata),
    .acc       (iono_acc)
  );

  prp_top_atm_mac u_mac_tropo (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_valid),
    .first_step(first_step),
    .tau       (tau),
    .coef      (tropo_rdata),
    .acc       (tropo_acc)
  );

  // SRAMS
  // Reads are issued in stage 2 so that the word arrives for stage 3. The
  // commit writes coefficient k at address {sat, k}.
  logic [1:0] write_index;

  assign write_index   = 2'(3'd4 - write_left);
  assign sram_we_iono  = write_left != '0 && !write_table;
  assign sram_we_tropo = write_left != '0 && write_table;
  assign sram_addr     = write_left != '0 ? {write_sat, write_index} : {tag_one.sat, tag_one.index};

  prp_sram_256x32 u_sram_iono (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (valid_one || sram_we_iono),
    .we             (sram_we_iono),
    .addr           (sram_addr),
    .wdata          (write_coef[31:0]),
    .rdata          (iono_rdata),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_check     (bist_check),
    .bist_fail      (bist_fail_iono)
  );

  prp_sram_256x32 u_sram_tropo (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (valid_one || sram_we_tropo),
    .we             (sram_we_tropo),
    .addr           (sram_addr),
    .wdata          (write_coef[31:0]),
    .rdata          (tropo_rdata),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_check     (bist_check),
    .bist_fail      (bist_fail_tropo)
  );

  // OUTPUT BUFFER
  typedef struct packed {
    logic        changed;
    logic [5:0]  sat;
    logic [31:0] tropo;
    logic [31:0] iono;
  } word_t;

  word_t      out_word [OUT_SIZE];
  logic [1:0] out_head;
  logic [1:0] out_tail;
  logic       out_push;
  logic       out_pop;

  assign out_push = valid_three && three_last;
  assign out_pop  = atm_valid && atm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else begin
      if (out_push)
        out_tail <= out_tail + 2'd1;
      if (out_pop)
        out_head <= out_head + 2'd1;
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_word[out_tail].changed <= three_changed;
      out_word[out_tail].sat     <= three_sat;
      out_word[out_tail].iono    <= iono_acc;
      out_word[out_tail].tropo   <= tropo_acc;
    end
  end

  // HEAD WORD
  // The word at the head is kept in a register of its own, loaded from the
  // entry behind it on a pop or from the arriving word when the buffer
  // would otherwise be empty. The head pointer then selects no output bits,
  // which crossed the die to the down bus behind a 4:1 mux.
  word_t head_word;
  logic  head_from_push;
  logic  head_from_buffer;

  assign head_from_push   = out_push && (out_count == 3'd0 || out_pop && out_count == 3'd1);
  assign head_from_buffer = out_pop && out_count > 3'd1;

  always_ff @(posedge clk) begin
    if (head_from_push) begin
      head_word.changed <= three_changed;
      head_word.sat     <= three_sat;
      head_word.iono    <= iono_acc;
      head_word.tropo   <= tropo_acc;
    end else if (head_from_buffer) begin
      head_word <= out_word[out_head + 2'd1];
    end
  end

  // Results of a launched group not yet in the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + (launch ? queue_count : 3'd0) - {2'd0, out_push};
  end

  assign atm_valid   = out_count != '0;
  assign atm_part    = head_word.sat[5:4];
  assign atm_chan    = head_word.sat[3:0];
  assign atm_changed = head_word.changed;
  assign atm_iono    = head_word.iono;
  assign atm_tropo   = head_word.tropo;

  assign busy = next_valid || picking || queue_count != '0 || group_busy || in_flight != '0
                || atm_valid || write_left != '0;

endmodule
