// Pass banks, channel issue and the context stages of the partition.
module prp_part_issue
  import prp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                pass_write,
  input  logic [2:0]                          pass_field,
  input  logic [63:0]                         pass_data,

  input  logic [CHANNELS-1:0]                 select_next,
  input  logic [CHANNELS-1:0][1:0][27:0]      mid_epoch,
  input  logic                                slot_free,
  input  logic                                word_ready,
  input  logic                                write_hold,
  input  logic                                rx_load,
  input  logic [STAGES-1:0]                   bank_window,
  input  logic [STAGES-1:0]                   bank_lead_window,
  input  logic [STAGES-1:0]                   flight_window,

  output logic [5:0]                          phase,
  output logic                                issue,
  output logic [3:0]                          issue_channel,
  output logic                                issue_segment,

  output logic [STAGES-1:0]                   stage_valid,
  output logic [STAGES-1:0][3:0]              stage_channel,
  output logic [STAGES-1:0]                   stage_segment,
  output logic [STAGES-1:0]                   stage_bank,
  output logic [STAGES-1:0][1:0]              stage_element,
  output logic [STAGES-1:0]                   stage_clear_all,
  output logic [STAGES-1:0]                   stage_clear_channel,
  output logic [STAGES-1:0]                   stage_last,
  output logic [STAGES-1:0][35:0]             stage_tau_rx,

  output logic [1:0][AXES-1:0][39:0]          bank_position,
  output logic [1:0][31:0]                    bank_code_scale,
  output logic [1:0][31:0]                    bank_carrier_scale,
  output logic [1:0][31:0]                    bank_rate_recip,

  output logic [1:0]                          bank_busy,
  output logic [1:0]                          bank_busy_ahead,    // still in use BANK_LEAD cycles on
  output logic                                busy
);

  // PASS BANKS
  // Only epoch bits 51:16 reach tau_rx, so the rest is not kept.
  logic                 write_bank;
  logic [1:0]           bank_open;            // field 0 seen, field 5 not yet
  logic [1:0][35:0]     bank_epoch;
  logic [1:0][15:0]     bank_enable;
  logic [1:0][1:0]      bank_element;
  logic [1:0]           bank_clear;

  always_ff @(posedge clk) begin
    if (pass_write) begin
      case (pass_field)
        3'd0: bank_epoch[write_bank] <= pass_data[51:16];
        3'd1: bank_position[write_bank][0] <= pass_data[39:0];
        3'd2: bank_position[write_bank][1] <= pass_data[39:0];
        3'd3: bank_position[write_bank][2] <= pass_data[39:0];
        3'd4: begin
          bank_code_scale[write_bank]    <= pass_data[31:0];
          bank_carrier_scale[write_bank] <= pass_data[63:32];
        end
        3'd5: begin
          bank_rate_recip[write_bank] <= pass_data[31:0];
          bank_enable[write_bank]     <= pass_data[47:32];
          bank_element[write_bank]    <= pass_data[49:48];
          bank_clear[write_bank]      <= pass_data[50];
        end
        default: ;
      endcase
    end
  end

  logic pass_open;
  logic pass_start;

  assign pass_open  = pass_write && pass_field == 3'd0;
  assign pass_start = pass_write && pass_field == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_open  <= '0;
    end else begin
      if (pass_start)
        write_bank <= !write_bank;
      for (int bank = 0; bank < 2; bank++) begin
        if (pass_open && write_bank == 1'(bank))
          bank_open[bank] <= 1'b1;
        else if (pass_start && write_bank == 1'(bank))
          bank_open[bank] <= 1'b0;
      end
    end
  end

  // PASS ACTIVATION
  // A started pass waits while the previous pass still has channels to
  // issue. The sequencer keeps a bank busy until then, so at most one pass
  // waits.
  logic                 pending;
  logic                 pending_bank;
  logic                 active_bank;
  logic [CHANNELS-1:0]  remaining;             // enabled channels not yet issued
  logic                 activate;

  logic [CHANNELS-1:0]  select_used;             // segment of the last computation
  logic [CHANNELS-1:0]  previous_enable;
  logic [CHANNELS-1:0]  clear_channel_pending;
  logic                 clear_all_pending;

  logic [CHANNELS-1:0]  issued;

  assign activate = pending && remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending               <= 1'b0;
      pending_bank          <= 1'b0;
      active_bank           <= 1'b0;
      remaining             <= '0;
      select_used           <= '0;
      previous_enable       <= '0;
      clear_channel_pending <= '0;
      clear_all_pending     <= 1'b0;
    end else begin
      if (pass_start) begin
        pending      <= 1'b1;
        pending_bank <= write_bank;
      end else if (activate) begin
        pending <= 1'b0;
      end

      if (activate) begin
        active_bank           <= pending_bank;
        remaining             <= bank_enable[pending_bank];
        previous_enable       <= bank_enable[pending_bank];
        clear_channel_pending <= clear_channel_pending
                               | (bank_enable[pending_bank] & ~previous_enable);
        clear_all_pending     <= clear_all_pending | bank_clear[pending_bank];
      end else begin
        remaining             <= remaining & ~issued;
        clear_channel_pending <= clear_channel_pending & ~issued;
        if (issue)
          clear_all_pending <= 1'b0;
      end

      if (issue)
        select_used[issue_channel] <= issue_segment;
    end
  end

  // CANDIDATE
  // The lowest remaining channel is registered. It is stale for one cycle
  // after an issue or an activation, and is marked invalid then.
  // The segment select is taken at the issue, not at the pass start. A
  // later channel of the pass would otherwise read a segment that the
  // writes behind its SELECT may already have changed.
  logic [CHANNELS-1:0]  lowest;
  logic [CHANNELS-1:0]  candidate;               // one-hot
  logic                 candidate_valid;
  logic                 last;
  logic                 switched;                // segment differs from the last computation

  assign lowest = remaining & (~remaining + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= remaining != '0 && !issue && !activate;
  end

  always_ff @(posedge clk) begin
    candidate <= lowest;
    last      <= (remaining & ~lowest) == '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (lowest[channel]) begin
        issue_channel <= 4'(channel);
        issue_segment <= select_next[channel];
        switched      <= select_next[channel] != select_used[channel];
      end
  end

  assign issued = issue ? candidate : '0;

  // ISSUE
  // Channels issue on a grid of one per period, so that the static schedule
  // holds between every pair in flight. With nothing in flight the grid is
  // restarted at the issue, to avoid waiting for the next period boundary.
  // A channel also needs its result slot and its atmosphere word, and waits
  // while the head of the write buffer writes its segment.
  logic idle;
  logic advance;

  assign idle    = stage_valid == '0;
  assign issue   = candidate_valid && slot_free && word_ready && !write_hold && (phase == 6'(PERIOD - 1) || idle);
  assign advance = phase == 6'(PERIOD - 1) || issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (advance)
      phase <= '0;
    else
      phase <= phase + 6'd1;
  end

  // CONTEXT STAGES
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else if (advance)
      stage_valid <= {stage_valid[STAGES-2:0], issue};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_channel[0]       <= issue_channel;
      stage_segment[0]       <= issue_segment;
      stage_bank[0]          <= active_bank;
      stage_element[0]       <= bank_element[active_bank];
      stage_clear_all[0]     <= clear_all_pending;
      stage_clear_channel[0] <= |(clear_channel_pending & candidate) || switched;
      stage_last[0]          <= last;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_channel[stage]       <= stage_channel[stage-1];
        stage_segment[stage]       <= stage_segment[stage-1];
        stage_bank[stage]          <= stage_bank[stage-1];
        stage_element[stage]       <= stage_element[stage-1];
        stage_clear_all[stage]     <= stage_clear_all[stage-1];
        stage_clear_channel[stage] <= stage_clear_channel[stage-1];
        stage_last[stage]          <= stage_last[stage-1];
      end
    end
  end

  // RECEIVE TIME
  // The mid epoch has 24 zero bits below it, so bits 51:16 of the 64-bit
  // difference need a 28-bit subtraction only.
  logic [35:0] epoch;
  logic [27:0] mid;

  assign epoch = bank_epoch[stage_bank[0]];
  assign mid   = mid_epoch[stage_channel[0]][stage_segment[0]];

  always_ff @(posedge clk) begin
    if (rx_load)
      stage_tau_rx[0] <= {epoch[35:8] - mid, epoch[7:0]};
    if (advance)
      for (int stage = 1; stage < STAGES; stage++)
        stage_tau_rx[stage] <= stage_tau_rx[stage-1];
  end

  // STATUS
  logic [1:0] bank_held;
  logic [1:0] bank_in_use;
  logic [1:0] bank_in_use_ahead;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_held[bank] = bank_open[bank]
                      || (pending && pending_bank == 1'(bank))
                      || (remaining != '0 && active_bank == 1'(bank));
      bank_in_use[bank]       = bank_held[bank];
      bank_in_use_ahead[bank] = bank_held[bank];
      for (int stage = 0; stage < STAGES; stage++) begin
        if (bank_window[stage] && stage_bank[stage] == 1'(bank))
          bank_in_use[bank] = 1'b1;
        if (bank_lead_window[stage] && stage_bank[stage] == 1'(bank))
          bank_in_use_ahead[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy       <= '0;
      bank_busy_ahead <= '0;
      busy            <= 1'b0;
    end else begin
      bank_busy       <= bank_in_use;
      bank_busy_ahead <= bank_in_use_ahead;
      busy            <= bank_open != '0 || pending || remaining != '0 || flight_window != '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_start && pending));
      assert (!(pass_open && bank_in_use[write_bank]));
      assert (!(rx_load && advance));
    end
  end

endmodule
