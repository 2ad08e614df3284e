// Pass sequencer, root clock gate control and MBIST start on the ungated clock.
module prp_seq
  import prp_pkg::PARTS, prp_pkg::PERIOD, prp_pkg::FIX_LEAD;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic [1:0]  element_count_m1,
  input  logic        flush,
  input  logic [63:0] first_epoch,
  input  logic [31:0] interval,
  input  logic [31:0] code_scale,
  input  logic [31:0] carrier_scale,
  input  logic [31:0] rate_recip,
  input  logic [63:0] enable,
  input  logic        bist_start,

  input  logic [3:0]  part_rst_n,
  input  logic [7:0]  up_bank_busy,
  input  logic [7:0]  up_bank_busy_ahead,
  input  logic [3:0]  up_busy,
  input  logic [3:0]  up_valid,
  input  logic [3:0]  up_credit,
  input  logic [4:0]  bist_engine_done,    // top engine, then partitions 0 to 3

  input  logic        veh_valid,
  input  logic        veh_accept_ready,
  input  logic        eph_valid,
  input  logic        traj_busy,
  input  logic        eph_busy,
  input  logic        atm_busy,
  input  logic        down_busy,
  input  logic        merge_busy,
  input  logic [3:0]  down_pending,
  input  logic        atm_room,
  input  logic        merge_room,

  output logic        pos_req,
  output logic [63:0] pos_epoch,
  output logic [1:0]  pos_elem,
  output logic        pos_cancel,
  output logic        pos_commit,
  input  logic        pos_pending,
  input  logic        pos_valid,
  input  logic [39:0] pos_x,
  input  logic [39:0] pos_y,
  input  logic [39:0] pos_z,

  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [2:0]  hdr_field,
  output logic [63:0] hdr_data,
  output logic [63:0] hdr_enable,

  output logic        pass_fix,
  output logic [63:0] pass_epoch,
  output logic [63:0] pass_enable,
  output logic        pass_push,
  output logic [3:0]  pass_parts,

  output logic [3:0]  part_gate_enable,
  output logic        top_gate_enable,
  output logic [3:0]  part_clock_on,
  output logic        top_clock_on,

  output logic        bist_go,
  output logic        bist_running,
  output logic        bist_done,

  output logic        pass_active,
  output logic [31:0] pass_count
);

  // Preparation of a pass starts this many cycles before the issue window of
  // the previous pass ends, which covers the epoch add and a position request
  // that pops a few samples. The pass is fixed FIX_LEAD cycles before its
  // start, so that the atmosphere words of its first channels reach the
  // partitions before they issue.
  localparam int PREP_LEAD   = 160;
  localparam int KEEP_CYCLES = 7;
  localparam int RESET_TAIL  = 7;
  localparam int BIST_GUARD  = 15;

  typedef enum logic [2:0] {
    IDLE,
    PREP_LOW,
    PREP_HIGH,
    PREP_REQ,
    POSITION,
    WAIT,
    SEND
  } state_t;

  state_t state;

  // INPUT REGISTERS
  logic       run_q;
  logic       flush_q;
  logic       veh_valid_q;
  logic       eph_valid_q;
  logic [7:0] bank_busy_q;
  logic [7:0] bank_ahead_q;
  logic [3:0] up_busy_q;
  logic [3:0] up_valid_q;
  logic [3:0] up_credit_q;
  logic [4:0] engine_done_q;
  logic       atm_room_q;
  logic       merge_room_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      flush_q       <= 1'b0;
      veh_valid_q   <= 1'b0;
      eph_valid_q   <= 1'b0;
      bank_busy_q   <= '0;
      bank_ahead_q  <= '0;
      up_busy_q     <= '0;
      up_valid_q    <= '0;
      up_credit_q   <= '0;
      engine_done_q <= '0;
      atm_room_q    <= 1'b0;
      merge_room_q  <= 1'b0;
    end else begin
      run_q         <= run;
      flush_q       <= flush && !run;
      veh_valid_q   <= veh_valid;
      eph_valid_q   <= eph_valid;
      bank_busy_q   <= up_bank_busy;
      bank_ahead_q  <= up_bank_busy_ahead;
      up_busy_q     <= up_busy;
      up_valid_q    <= up_valid;
      up_credit_q   <= up_credit;
      engine_done_q <= bist_engine_done;
      atm_room_q    <= atm_room;
      merge_room_q  <= merge_room;
    end
  end

  logic run_rise;

  assign run_rise = run && !run_q;

  // RESET TAIL
  // The clock-on flags stay low for a few cycles after the core reset, so that
  // the registered partition reset and the partitions' own input stage have
  // left reset before any word is sent.
  logic [2:0] reset_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_tail <= 3'(RESET_TAIL);
    else if (reset_tail != '0)
      reset_tail <= reset_tail - 3'd1;
  end

  // ISSUE WINDOW
  logic [10:0] window_left;
  logic [10:0] window_next;               // window of the pass being prepared, minus one
  logic        start_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_left <= '0;
    else if (start_now)
      window_left <= window_next;
    else if (window_left != '0)
      window_left <= window_left - 11'd1;
  end

  // PASS CONFIGURATION
  logic        first_pass;
  logic        clear_pending;
  logic [63:0] base_epoch;
  logic [63:0] last_epoch;
  logic [1:0]  last_elem;
  logic [31:0] last_interval;
  logic [1:0]  last_count_m1;

  logic [31:0] cfg_interval;
  logic [1:0]  cfg_count_m1;
  logic [63:0] cfg_enable;
  logic        cfg_clear;
  logic [1:0]  cfg_elem;
  logic [3:0]  cfg_parts;
  logic [63:0] cfg_epoch;
  logic        epoch_carry;
  logic [4:0]  enabled_count [PARTS];
  logic [4:0]  enabled_max;

  logic [32:0] epoch_low_sum;

  assign epoch_low_sum = {1'b0, last_epoch[31:0]} + {1'b0, interval};

  // Next element is (e + 1) mod E for E of 1 to 4.
  function automatic logic [1:0] next_element(input logic [1:0] elem, input logic [1:0] count_m1);
    logic [2:0] value;
    value = {1'b0, elem} + 3'd1;
    for (int step = 0; step < 4; step++) begin
      if (value > {1'b0, count_m1})
        value = value - ({1'b0, count_m1} + 3'd1);
    end
    return value[1:0];
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < 16; index++)
      total = total + {4'd0, bits[index]};
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pass    <= 1'b1;
      clear_pending <= 1'b1;
      base_epoch    <= '0;
      pass_count    <= '0;
    end else begin
      if (run_rise) begin
        first_pass    <= 1'b1;
        clear_pending <= 1'b1;
        base_epoch    <= first_epoch;
        pass_count    <= '0;
      end else if (start_now) begin
        first_pass    <= 1'b0;
        clear_pending <= 1'b0;
        pass_count    <= pass_count + 32'd1;
      end
    end
  end

  // At least one channel period per pass, also with no channel enabled.
  logic [4:0] largest_count;

  always_comb begin
    largest_count = 5'd1;
    for (int part = 0; part < PARTS; part++) begin
      if (enabled_count[part] > largest_count)
        largest_count = enabled_count[part];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && run_q) begin
      cfg_interval      <= interval;
      cfg_count_m1      <= element_count_m1;
      cfg_enable        <= enable;
      cfg_clear         <= clear_pending || first_pass || interval != last_interval
                           || element_count_m1 != last_count_m1;
      cfg_elem          <= first_pass ? 2'd0 : next_element(last_elem, element_count_m1);
      cfg_epoch[31:0]   <= first_pass ? base_epoch[31:0] : epoch_low_sum[31:0];
      epoch_carry       <= epoch_low_sum[32];
      for (int part = 0; part < PARTS; part++)
        enabled_count[part] <= count_ones(enable[16*part +: 16]);
    end
    if (state == PREP_LOW) begin
      cfg_epoch[63:32] <= first_pass ? base_epoch[63:32] : last_epoch[63:32] + {31'd0, epoch_carry};
      for (int part = 0; part < PARTS; part++)
        cfg_parts[part] <= |cfg_enable[16*part +: 16];
      enabled_max <= largest_count;
    end
    if (state == PREP_HIGH)
      window_next <= 11'(enabled_max * PERIOD - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_epoch    <= '0;
      last_elem     <= '0;
      last_interval <= '0;
      last_count_m1 <= '0;
    end else if (start_now) begin
      last_epoch    <= cfg_epoch;
      last_elem     <= cfg_elem;
      last_interval <= cfg_interval;
      last_count_m1 <= cfg_count_m1;
    end
  end

  // PASS STATE MACHINE
  // A write to INTERVAL, CTRL or ENABLE that lands before a pass is fixed
  // cancels its position request and sends the preparation round again, so
  // that the write applies to that pass. The trajectory buffer then gives
  // back the samples that the request took.
  logic       config_changed;
  logic       banks_free;
  logic       banks_free_soon;
  logic       clocks_ready;
  logic       fix_now;
  logic       cancel_now;
  logic [2:0] field;

  always_comb begin
    banks_free      = 1'b1;
    banks_free_soon = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      if (cfg_parts[part] && bank_busy_q[2*part] && bank_busy_q[2*part+1])
        banks_free = 1'b0;
      if (cfg_parts[part] && bank_ahead_q[2*part] && bank_ahead_q[2*part+1])
        banks_free_soon = 1'b0;
    end
  end

  assign config_changed = interval != cfg_interval || element_count_m1 != cfg_count_m1
                          || enable != cfg_enable;

  assign clocks_ready = top_clock_on && (cfg_parts & ~part_clock_on) == 4'd0;

  // The evaluator holds one pass besides the one it works on, and the merge
  // four, so a pass is fixed only when both have room for it. A bank that
  // frees within BANK_LEAD cycles does not hold off the fix, because the
  // atmosphere words need most of the lead to reach the partitions.
  assign fix_now = state == WAIT && run_q && !config_changed && window_left <= 11'(FIX_LEAD)
                   && banks_free_soon && clocks_ready && atm_room_q && merge_room_q;

  assign cancel_now = (state == POSITION || state == WAIT) && run_q && config_changed;

  always_comb begin
    start_now = 1'b0;
    if (state == SEND && field == 3'd5 && window_left == '0)
      start_now = cfg_parts == 4'd0 || hdr_ready && top_clock_on;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      field <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run_q && !bist_running && !pos_pending && window_left <= 11'(PREP_LEAD))
            state <= PREP_LOW;
        end
        PREP_LOW:
          state <= PREP_HIGH;
        PREP_HIGH:
          state <= PREP_REQ;
        PREP_REQ:
          state <= POSITION;
        POSITION: begin
          if (!run_q || cancel_now)
            state <= IDLE;
          else if (pos_valid)
            state <= WAIT;
        end
        WAIT: begin
          if (!run_q || cancel_now) begin
            state <= IDLE;
          end else if (fix_now) begin
            state <= SEND;
            field <= cfg_parts == 4'd0 ? 3'd5 : 3'd0;
          end
        end
        SEND: begin
          if (start_now)
            state <= IDLE;
          else if (field != 3'd5 && hdr_valid && hdr_ready)
            field <= field + 3'd1;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  // POSITION REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_req    <= 1'b0;
      pos_cancel <= 1'b0;
      pos_commit <= 1'b0;
    end else begin
      pos_req    <= state == PREP_HIGH;
      pos_cancel <= cancel_now;
      pos_commit <= fix_now;
    end
  end

  assign pos_epoch = cfg_epoch;
  assign pos_elem  = cfg_elem;

  // PASS WORDS
  // Field 0 waits until every bank that the pass needs is free, fields 1 to
  // 4 follow it, and field 5 waits for the end of the issue window, so that
  // channel issues stay exactly PERIOD apart across passes. The code and
  // carrier scales are taken at the fix, and the rate scale as field 5 is
  // sent.
  assign hdr_valid  = state == SEND && cfg_parts != 4'd0 && top_clock_on
                      && ((field == 3'd5) ? (window_left == '0) : (field != 3'd0 || banks_free));
  assign hdr_field  = field;
  assign hdr_enable = cfg_enable;

  // HISTORY CLEAR
  // A partition that sat out a pass has a gap in its history, and a scale
  // change makes the stored phases incomparable, so either clears it. The
  // down bus hands each partition its own bit of part_clear.
  logic [63:0] sent_scales;     // scales of the pass being sent, taken at its fix
  logic [63:0] last_scales;     // scales of the last pass started
  logic [3:0]  missed;
  logic        pass_clear;
  logic [3:0]  part_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_scales <= '0;
      last_scales <= '0;
      missed      <= '0;
    end else begin
      if (fix_now)
        sent_scales <= {carrier_scale, code_scale};
      if (start_now) begin
        last_scales <= sent_scales;
        missed      <= ~cfg_parts;
      end
    end
  end

  assign pass_clear = cfg_clear || sent_scales != last_scales;
  assign part_clear = {4{pass_clear}} | missed;

  always_comb begin
    case (field)
      3'd0:    hdr_data = cfg_epoch;
      3'd1:    hdr_data = {24'd0, pos_x};
      3'd2:    hdr_data = {24'd0, pos_y};
      3'd3:    hdr_data = {24'd0, pos_z};
      3'd4:    hdr_data = sent_scales;
      default: hdr_data = {9'd0, part_clear, pass_clear, cfg_elem, 16'd0, rate_recip};
    endcase
  end

  // PASS START
  assign pass_fix    = fix_now;
  assign pass_epoch  = cfg_epoch;
  assign pass_enable = cfg_enable;
  assign pass_push   = start_now && cfg_parts != 4'd0;
  assign pass_parts  = cfg_parts;

  assign pass_active = state == SEND || window_left != '0 || bank_busy_q != '0 || merge_busy;

  // MBIST START
  // The start pulse waits until every gate is open, because the engines sit
  // behind the root gates, and until the passes in progress have finished
  // and their results have left the partitions, because the test clears the
  // SRAMs that those passes read.
  logic       bist_pending;
  logic [3:0] bist_guard;
  logic [4:0] bist_seen;
  logic       all_clocks_on;
  logic       passes_done;

  assign all_clocks_on = top_clock_on && part_clock_on == 4'hf;
  assign passes_done   = state == IDLE && !pass_active && !atm_busy && up_busy_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_go      <= 1'b0;
      bist_guard   <= '0;
      bist_seen    <= '0;
    end else begin
      bist_go <= 1'b0;
      if (bist_start && !bist_running) begin
        bist_pending <= 1'b1;
        bist_running <= 1'b1;
        bist_done    <= 1'b0;
      end else if (bist_pending && all_clocks_on && passes_done) begin
        bist_pending <= 1'b0;
        bist_go      <= 1'b1;
        bist_guard   <= 4'(BIST_GUARD);
        bist_seen    <= '0;
      end else if (bist_running && !bist_pending) begin
        if (bist_guard != '0)
          bist_guard <= bist_guard - 4'd1;
        else
          bist_seen <= bist_seen | engine_done_q;
        if (bist_guard == '0 && (bist_seen | engine_done_q) == 5'h1f) begin
          bist_running <= 1'b0;
          bist_done    <= 1'b1;
        end
      end
    end
  end

  // RESULTS OWED TO PARTITIONS
  // A partition must still be clocked when the merge returns its credit, so
  // beats seen on the up bus are counted until their credits are back.
  logic [3:0] beats_owed [PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++)
        beats_owed[part] <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        if (up_credit_q[part] && beats_owed[part] >= 4'd4)
          beats_owed[part] <= beats_owed[part] - 4'd4 + {3'd0, up_valid_q[part]};
        else if (up_credit_q[part])
          beats_owed[part] <= {3'd0, up_valid_q[part]};
        else
          beats_owed[part] <= beats_owed[part] + {3'd0, up_valid_q[part]};
      end
    end
  end

  // GATE ENABLES
  logic [3:0] part_reason;
  logic       top_reason;
  logic       flush_rise;
  logic       pass_busy;

  assign flush_rise = flush && !run && !flush_q;
  assign pass_busy  = state != IDLE || window_left != '0;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      part_reason[part] = reset_tail != '0 || !part_rst_n[part]
                          || run_q && |enable[16*part +: 16]
                          || pass_busy && cfg_parts[part]
                          || down_pending[part] || up_busy_q[part] || up_busy[part]
                          || beats_owed[part] != '0 || up_credit_q[part]
                          || bist_running;
    end
  end

  assign top_reason = reset_tail != '0 || run_q || run
                      || veh_valid_q && veh_accept_ready || eph_valid_q || flush_rise
                      || traj_busy || eph_busy || atm_busy || down_busy || merge_busy
                      || down_pending != '0 || up_busy_q != '0 || up_busy != '0
                      || up_valid_q != '0 || pass_busy || bist_running;

  logic [2:0] part_keep [PARTS];
  logic [2:0] top_keep;
  logic [3:0] part_enable_next;
  logic       top_enable_next;
  logic [3:0] part_open_last;
  logic       top_open_last;

  always_comb begin
    for (int part = 0; part < PARTS; part++)
      part_enable_next[part] = part_reason[part] || part_keep[part] != '0;
  end

  assign top_enable_next = top_reason || top_keep != '0;

  // Each gate is open during reset and for KEEP_CYCLES after its last reason,
  // and its clock-on flag falls on the same edge as its enable. A word sent
  // while the flag is high therefore always gets the edge that captures it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++)
        part_keep[part] <= 3'(KEEP_CYCLES);
      top_keep         <= 3'(KEEP_CYCLES);
      part_gate_enable <= 4'hf;
      top_gate_enable  <= 1'b1;
      part_open_last   <= 4'hf;
      top_open_last    <= 1'b1;
      part_clock_on    <= '0;
      top_clock_on     <= 1'b0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        if (part_reason[part])
          part_keep[part] <= 3'(KEEP_CYCLES);
        else if (part_keep[part] != '0)
          part_keep[part] <= part_keep[part] - 3'd1;
      end
      if (top_reason)
        top_keep <= 3'(KEEP_CYCLES);
      else if (top_keep != '0)
        top_keep <= top_keep - 3'd1;
      part_gate_enable <= part_enable_next;
      top_gate_enable  <= top_enable_next;
      part_open_last   <= part_gate_enable;
      top_open_last    <= top_gate_enable;
      part_clock_on    <= part_enable_next & part_gate_enable & part_open_last & part_rst_n
                          & {4{reset_tail == '0}};
      top_clock_on     <= top_enable_next && top_gate_enable && top_open_last && reset_tail == '0;
    end
  end

endmodule
