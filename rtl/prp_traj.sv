// Vehicle sample buffer and receiver position interpolator.
module prp_traj (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         veh_valid,
  input  logic [127:0] veh_data,
  output logic         veh_accept_ready,

  input  logic         run,
  input  logic         flush,

  input  logic         pos_req,
  input  logic [63:0]  pos_epoch,
  input  logic [1:0]   pos_elem,
  input  logic         pos_cancel,
  input  logic         pos_commit,
  output logic         pos_pending,
  output logic         pos_valid,
  output logic [39:0]  pos_x,
  output logic [39:0]  pos_y,
  output logic [39:0]  pos_z,

  output logic         veh_empty,
  output logic         veh_full,
  output logic         busy,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_check,
  output logic         bist_fail
);

  localparam int DEPTH = 64;

  // SAMPLE FIELDS
  // Only time bits 35:0 reach dt[43:16], so a current sample keeps no more.
  typedef struct packed {
    logic [23:0] vel_z;
    logic [23:0] vel_y;
    logic [23:0] vel_x;
    logic [39:0] pos_z;
    logic [39:0] pos_y;
    logic [39:0] pos_x;
    logic [35:0] time_low;
  } sample_t;

  logic flushing;

  assign flushing = flush && !run;

  // BEAT ASSEMBLY
  // Every beat is registered at the port without an enable, because veh_valid
  // arrives late in the cycle and cannot reach a wide enable. The first beat
  // moves on to low_beat a cycle later, and the second is written to the SRAM
  // straight from the port register in the cycle after it is taken.
  logic         second_beat;
  logic         first_beat_held;
  logic [127:0] port_beat;
  logic [127:0] low_beat;
  logic         write_pending;
  logic         beat_taken;

  assign beat_taken = veh_valid && veh_accept_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat     <= 1'b0;
      first_beat_held <= 1'b0;
      write_pending   <= 1'b0;
    end else begin
      if (flushing)
        second_beat <= 1'b0;
      else if (beat_taken)
        second_beat <= !second_beat;
      first_beat_held <= beat_taken && !second_beat;
      write_pending   <= beat_taken && second_beat && !flushing;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= veh_data;
    if (first_beat_held)
      low_beat <= port_beat;
  end

  // BUFFER POINTERS
  // Samples taken for a request stay in the buffer until the pass is fixed,
  // so that a request cancelled by a new setting can take them again.
  // Occupancy counts from the committed head and includes the entry whose
  // write is pending, so that the second beat of a sample is only taken when
  // its entry is free.
  logic [5:0] head;
  logic [5:0] committed_head;
  logic [5:0] tail;
  logic [6:0] stored;
  logic [6:0] taken;
  logic [6:0] occupancy;
  logic [6:0] occupancy_next;
  logic       pop;
  logic       commit;
  logic       cancel;
  logic       waiting;

  // A request that has taken every entry cannot be given back, since no
  // later sample could enter, so it is committed. A commit waits while a pop
  // is still to be counted, so that it includes that sample.
  logic popped;                // counted and moved into the current samples now

  assign commit = taken != '0 && !popped
                  && (pos_commit || !run || waiting && occupancy == 7'(DEPTH) && stored == '0 && !write_pending);
  assign cancel = pos_cancel && run;

  assign occupancy_next = occupancy + {6'd0, beat_taken && second_beat}
                          - (commit && !cancel ? taken : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      head           <= '0;
      committed_head <= '0;
      tail           <= '0;
      stored         <= '0;
      taken          <= '0;
      occupancy      <= '0;
    end else begin
      if (write_pending)
        tail <= tail + 6'd1;
      if (cancel) begin
        head   <= committed_head;
        stored <= stored + taken + {6'd0, write_pending};
        taken  <= '0;
      end else begin
        if (popped)
          head <= head + 6'd1;
        stored <= stored + {6'd0, write_pending} - {6'd0, popped};
        if (commit) begin
          committed_head <= head;
          taken          <= '0;
        end else begin
          taken <= taken + {6'd0, popped};
        end
      end
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      veh_accept_ready <= 1'b0;
    else
      veh_accept_ready <= flushing || occupancy_next < 7'(DEPTH);
  end

  assign veh_empty = stored == '0 && !write_pending;
  assign veh_full  = occupancy == 7'(DEPTH);

  // REQUEST
  // The request is dropped when run falls, so that a pass that never started
  // leaves no wait behind.
  logic [63:0] request_epoch;
  logic [1:0]  request_elem;
  logic        compute_start;

  always_ff @(posedge clk) begin
    if (pos_req) begin
      request_epoch <= pos_epoch;
      request_elem  <= pos_elem;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || cancel)
      waiting <= 1'b0;
    else if (pos_req)
      waiting <= 1'b1;
    else if (compute_start)
      waiting <= 1'b0;
  end

  // SAMPLE SRAM
  // Entries are read in order from the head only while a request waits, and
  // each word is registered in the cycle it arrives, because the macro output
  // is not held. A read goes out every cycle without waiting for the decision
  // on the word before it, so its address skips the entries whose decisions
  // have not yet moved the head. A word read past the one that ends the
  // request is dropped.
  logic         read_issue;
  logic         read_returning;
  logic         sram_ce;
  logic [5:0]   sram_addr;
  logic [5:0]   read_addr;
  logic [6:0]   in_flight;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_rdata;               // bits 63:58 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_flight  = {6'd0, read_returning} + {6'd0, popped};
  assign read_addr  = head + in_flight[5:0];
  assign read_issue = waiting && !write_pending && !compute_start && !flushing && stored > in_flight;
  assign sram_ce    = write_pending || read_issue;
  assign sram_addr  = write_pending ? tail : read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing || !run || cancel)
      read_returning <= 1'b0;
    else
      read_returning <= read_issue;
  end

  prp_sram_64x256 u_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce             (sram_ce),
    .we             (write_pending),
    .addr           (sram_addr),
    .wdata          ({port_beat, low_beat}),
    .rdata          (sram_rdata),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_check     (bist_check),
    .bist_fail      (bist_fail)
  );

  // HEAD DECISION
  sample_t    head_sample;
  logic [1:0] head_elem;
  logic       head_not_later;
  logic       found_later;           // the word returned is past the request

  always_comb begin
    head_sample.time_low = sram_rdata[35:0];
    head_sample.pos_x    = sram_rdata[103:64];
    head_sample.pos_y    = sram_rdata[143:104];
    head_sample.pos_z    = sram_rdata[183:144];
    head_sample.vel_x    = sram_rdata[207:184];
    head_sample.vel_y    = sram_rdata[231:208];
    head_sample.vel_z    = sram_rdata[255:232];
  end

  assign head_elem      = sram_rdata[57:56];
  assign head_not_later = {sram_rdata[55:0], 8'd0} <= request_epoch;
  assign pop            = read_returning && head_not_later && !found_later;

  // STAGED SAMPLE
  // Every returning word is registered with the head decision on it, and the
  // decision acts a cycle later. The wide compare after the macro's access
  // time then ends at two flags, and the pointers and the gate enables of the
  // current and committed samples start from registers. A pop that a cancel
  // gives back is dropped, since the cancel restores the committed copy
  // anyway. The word that returns with the ending decision was read past
  // the end and is dropped too.
  sample_t    staged;
  logic [1:0] staged_elem;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      popped      <= 1'b0;
      found_later <= 1'b0;
    end else begin
      popped      <= pop && !cancel;
      found_later <= read_returning && !head_not_later && !found_later && run && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      staged      <= head_sample;
      staged_elem <= head_elem;
    end
  end

  // CURRENT SAMPLES
  // A cancel leaves the current samples alone and marks every element as
  // restored, which reads the committed copy until the element's next pop.
  // The committed copy is taken a cycle after the commit, from a register,
  // so that run and the pass fix do not reach its gate enables. It still
  // copies the current samples and restored flags of the commit cycle,
  // because a commit excludes a pending pop and a cancel stops the copy.
  sample_t    current [4];
  logic [3:0] current_valid;
  sample_t    committed [4];
  logic [3:0] committed_valid;
  logic [3:0] restored;
  logic       copying;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing)
      copying <= 1'b0;
    else
      copying <= commit && !cancel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      current_valid   <= '0;
      committed_valid <= '0;
      restored        <= '0;
    end else begin
      if (popped)
        current_valid[staged_elem] <= 1'b1;
      for (int elem = 0; elem < 4; elem++) begin
        if (cancel)
          restored[elem] <= 1'b1;
        else if (popped && staged_elem == 2'(elem))
          restored[elem] <= 1'b0;
        if (copying && !restored[elem])
          committed_valid[elem] <= current_valid[elem];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int elem = 0; elem < 4; elem++) begin
      if (popped && staged_elem == 2'(elem))
        current[elem] <= staged;
      if (copying && !restored[elem])
        committed[elem] <= current[elem];
    end
  end

  // INTERPOLATION
  // The product v x dq is formed four bits of dq a cycle, seven steps an
  // axis, since a position is needed once a pass. The accumulator keeps
  // product bits 51:24 and the last nibble shifted out gives bits 23:20.
  // The chosen sample is read a cycle after the head decision, with dq and
  // its position and velocity copied then, so that neither the head compare
  // nor the element select reaches the multiply.
  sample_t            chosen;
  logic               load_chosen;
  logic [3:0]         chosen_valid;
  logic [23:0]        chosen_vel [3];
  logic [39:0]        chosen_pos [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0]        delta_t;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]        delta_q;
  logic               computing;
  logic [2:0]         step;
  logic [1:0]         axis;
  logic signed [23:0] axis_vel;
  logic [39:0]        axis_pos;
  logic signed [4:0]  digit;
  logic signed [28:0] partial;
  logic signed [29:0] product_high;
  logic signed [29:0] product_next;
  logic [3:0]         nibble;
  logic               finishing;
  logic [1:0]         finish_axis;
  logic [39:0]        finish_base;
  logic [31:0]        finish_offset;     // product bits 51:20
  logic [39:0]        new_pos;

  assign compute_start = found_later;
  assign chosen_valid  = (restored & committed_valid) | (~restored & current_valid);

  // The choice of copy is registered one-hot at the decision, so that the
  // requested element does not select 912 bits through a wide mux.
  logic [3:0] choose_current;
  logic [3:0] choose_committed;

  always_ff @(posedge clk) begin
    if (compute_start)
      for (int elem = 0; elem < 4; elem++) begin
        choose_current[elem]   <= request_elem == 2'(elem) && chosen_valid[elem] && !restored[elem];
        choose_committed[elem] <= request_elem == 2'(elem) && chosen_valid[elem] && restored[elem];
      end
  end

  always_comb begin
    chosen = '0;
    for (int elem = 0; elem < 4; elem++) begin
      if (choose_current[elem])
        chosen = chosen | current[elem];
      if (choose_committed[elem])
        chosen = chosen | committed[elem];
    end
  end

  assign delta_t = request_epoch[43:0] - {chosen.time_low, 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || !run || cancel)
      load_chosen <= 1'b0;
    else
      load_chosen <= compute_start;
  end

  always_ff @(posedge clk) begin
    if (load_chosen) begin
      chosen_vel[0] <= chosen.vel_x;
      chosen_vel[1] <= chosen.vel_y;
      chosen_vel[2] <= chosen.vel_z;
      chosen_pos[0] <= chosen.pos_x;
      chosen_pos[1] <= chosen.pos_y;
      chosen_pos[2] <= chosen.pos_z;
    end
  end

  always_comb begin
    case (axis)
      2'd1:    axis_vel = chosen_vel[1];
      2'd2:    axis_vel = chosen_vel[2];
      default: axis_vel = chosen_vel[0];
    endcase
    case (axis)
      2'd1:    axis_pos = chosen_pos[1];
      2'd2:    axis_pos = chosen_pos[2];
      default: axis_pos = chosen_pos[0];
    endcase
  end

  // Digits 0 to 5 are unsigned, digit 6 carries the sign of dq.
  always_comb begin
    digit = {1'b0, delta_q[4*step +: 4]};
    if (step == 3'd6)
      digit = {delta_q[27], delta_q[27:24]};
  end

  assign partial      = axis_vel * digit;
  assign product_next = (step == 3'd0 ? 30'sd0 : product_high >>> 4) + 30'(partial);

  always_ff @(posedge clk) begin
    if (!rst_n || !run || cancel) begin
      computing <= 1'b0;
      step      <= '0;
      axis      <= '0;
    end else if (load_chosen) begin
      computing <= 1'b1;
      step      <= '0;
      axis      <= '0;
    end else if (computing) begin
      step <= step == 3'd6 ? 3'd0 : step + 3'd1;
      if (step == 3'd6) begin
        axis <= axis + 2'd1;
        if (axis == 2'd2)
          computing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_chosen)
      delta_q <= delta_t[43:16];
    if (computing) begin
      product_high <= product_next;
      nibble       <= product_next[3:0];
    end
  end

  // FINAL SUM
  // The position sum takes a cycle of its own after the last digit, because
  // the sample select, the digit product and a 40-bit sum do not fit one
  // cycle together.
  always_ff @(posedge clk) begin
    if (!rst_n || !run || cancel)
      finishing <= 1'b0;
    else
      finishing <= computing && step == 3'd6;
  end

  always_ff @(posedge clk) begin
    if (computing && step == 3'd6) begin
      finish_axis   <= axis;
      finish_base   <= axis_pos;
      finish_offset <= {product_next[27:0], nibble};
    end
  end

  assign new_pos = finish_base + {{8{finish_offset[31]}}, finish_offset};

  always_ff @(posedge clk) begin
    if (finishing && finish_axis == 2'd0)
      pos_x <= new_pos;
    if (finishing && finish_axis == 2'd1)
      pos_y <= new_pos;
    if (finishing && finish_axis == 2'd2)
      pos_z <= new_pos;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run || cancel)
      pos_valid <= 1'b0;
    else
      pos_valid <= finishing && finish_axis == 2'd2;
  end

  assign pos_pending = waiting || load_chosen || computing || finishing || pos_valid;
  assign busy        = write_pending || read_returning || popped || pos_pending;

  // CHECKS
  // Decisions come one a word and in order, and a pass is fixed only after
  // its position is computed, so a popped sample is always in place before
  // the decision that starts the position and before a fix.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(popped && pos_commit));
      assert (!(popped && compute_start));
      assert (!(copying && load_chosen));
    end
  end

endmodule
