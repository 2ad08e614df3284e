// Ephemeris write buffer and the functional SRAM ports of the partition.
module prp_part_write
  import prp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            word_valid,
  input  logic [2:0]                      word_op,
  input  logic [9:0]                      word_addr,
  input  logic [39:0]                     word_data,
  output logic                            credit,

  input  logic                            issue,
  input  logic [3:0]                      issue_channel,
  input  logic                            issue_segment,
  input  logic [STAGES-1:0]               segment_window,
  input  logic [STAGES-1:0][3:0]          stage_channel,
  input  logic [STAGES-1:0]               stage_segment,

  input  logic [AXES-1:0]                 orbit_read,
  input  logic [AXES-1:0][7:0]            orbit_address,
  input  logic                            clock_read,
  input  logic [6:0]                      clock_address,

  output logic [AXES-1:0]                 orbit_ce,
  output logic [AXES-1:0]                 orbit_we,
  output logic [AXES-1:0][7:0]            orbit_addr,
  output logic [AXES-1:0][39:0]           orbit_wdata,
  output logic                            clock_ce,
  output logic                            clock_we,
  output logic [6:0]                      clock_addr,
  output logic [39:0]                     clock_wdata,

  output logic [CHANNELS-1:0]             select_next,       // with the head's SELECT applied
  output logic [CHANNELS-1:0][1:0][27:0]  mid_epoch,
  output logic                            write_hold,        // the head word writes the candidate's segment
  output logic                            busy
);

  localparam int DEPTH = 4;

  // BUFFER
  logic [DEPTH-1:0][2:0]  entry_op;
  logic [DEPTH-1:0][9:0]  entry_addr;
  logic [DEPTH-1:0][39:0] entry_data;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic                   pop;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry_op[tail]   <= word_op;
      entry_addr[tail] <= word_addr;
      entry_data[tail] <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= '0;
      tail   <= '0;
      count  <= '0;
      credit <= 1'b0;
    end else begin
      if (word_valid)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count  <= count + 3'(word_valid) - 3'(pop);
      credit <= pop;
    end
  end

  // HEAD DECODE
  logic [2:0]  op;
  logic [9:0]  addr;
  logic [39:0] data;
  logic        is_orbit;
  logic        is_clock;
  logic        is_epoch;
  logic        is_select;
  logic [1:0]  axis;
  logic [3:0]  channel;
  logic        segment;

  assign op        = entry_op[head];
  assign addr      = entry_addr[head];
  assign data      = entry_data[head];
  assign is_orbit  = op == OP_ORBIT;
  assign is_clock  = op == OP_CLOCK;
  assign is_epoch  = op == OP_EPOCH;
  assign is_select = op == OP_SELECT;
  assign axis      = addr[9:8];

  always_comb begin
    channel = addr[3:0];
    segment = 1'b0;
    if (is_orbit) begin
      channel = addr[7:4];
      segment = addr[3];
    end else if (is_clock) begin
      channel = addr[6:3];
      segment = addr[2];
    end else if (is_epoch) begin
      channel = addr[4:1];
      segment = addr[0];
    end
  end

  // SEGMENT IN USE
  // A write decided now lands at the end of the next cycle, so a context
  // issued at this edge already counts.
  logic in_use;
  logic window_read;

  always_comb begin
    window_read = 1'b0;
    for (int stage = 0; stage < STAGES; stage++)
      if (segment_window[stage] && stage_channel[stage] == channel && stage_segment[stage] == segment)
        window_read = 1'b1;
    in_use = window_read || issue && issue_channel == channel && issue_segment == segment;
  end

  // HEAD DISPATCH
  logic              head_valid;
  logic              drop;
  logic [AXES-1:0]   orbit_write;
  logic              clock_write;
  logic              epoch_write;

  assign head_valid = count != '0;
  assign drop       = is_orbit && axis == 2'd3;

  always_comb begin
    for (int index = 0; index < AXES; index++)
      orbit_write[index] = head_valid && is_orbit && axis == 2'(index) && !in_use && !orbit_read[index];
  end

  assign clock_write = head_valid && is_clock && !in_use && !clock_read;
  assign epoch_write = head_valid && is_epoch && !in_use;
  assign pop         = head_valid && (drop || is_select || epoch_write || clock_write || orbit_write != '0);

  logic [CHANNELS-1:0] select_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_pending <= '0;
    else if (head_valid && is_select)
      select_pending[channel] <= data[0];
  end

  // The issue candidate registers the select from this, so that a channel
  // issuing in the cycle after its SELECT already uses the new segment.
  always_comb begin
    select_next = select_pending;
    if (head_valid && is_select)
      select_next[channel] = data[0];
  end

  always_ff @(posedge clk) begin
    if (epoch_write)
      mid_epoch[channel][segment] <= data[27:0];
  end

  assign busy = head_valid;

  // ISSUE HOLD
  // While the head word waits for a computation that still reads its
  // segment, the channel issues no further computation with that segment.
  // Otherwise closely spaced passes of one channel can keep the segment in
  // use for good. A free segment does not hold the channel, because a lost
  // issue slot is never won back at full load. The target of the next head
  // word and whether it is read are registered, so the hold needs only a
  // compare with the candidate. Both are worked out for the head staying and
  // for the head popping, and the pop only selects between them, since it
  // settles late. The read flag lags the end of a read by one cycle.
  function automatic logic [5:0] write_target(input logic [2:0] word_op_in, input logic [9:0] word_addr_in);
    logic       writes;
    logic [3:0] target_channel_of;
    logic       target_segment_of;
    writes            = (word_op_in == OP_ORBIT && word_addr_in[9:8] != 2'd3) || word_op_in == OP_CLOCK
                        || word_op_in == OP_EPOCH;
    target_channel_of = word_addr_in[7:4];
    target_segment_of = word_addr_in[3];
    if (word_op_in == OP_CLOCK) begin
      target_channel_of = word_addr_in[6:3];
      target_segment_of = word_addr_in[2];
    end else if (word_op_in == OP_EPOCH) begin
      target_channel_of = word_addr_in[4:1];
      target_segment_of = word_addr_in[0];
    end
    return {writes, target_channel_of, target_segment_of};
  endfunction

  function automatic logic read_now(input logic [3:0] target_channel_of, input logic target_segment_of);
    logic read;
    read = issue && issue_channel == target_channel_of && issue_segment == target_segment_of;
    for (int stage = 0; stage < STAGES; stage++)
      if (segment_window[stage] && stage_channel[stage] == target_channel_of
          && stage_segment[stage] == target_segment_of)
        read = 1'b1;
    return read;
  endfunction

  logic        target_valid;
  logic [3:0]  target_channel;
  logic        target_segment;
  logic        target_read;
  logic [5:0]  arriving;            // target of the word arriving now
  logic [5:0]  following;           // target of the entry after the head
  logic [5:0]  stay_target;
  logic        stay_valid;
  logic [5:0]  pop_target;
  logic        pop_valid;

  assign arriving  = write_target(word_op, word_addr);
  assign following = write_target(entry_op[head + 2'd1], entry_addr[head + 2'd1]);

  // An arriving word becomes the head only of a buffer that is empty then.
  always_comb begin
    stay_target = {target_valid, target_channel, target_segment};
    stay_valid  = count != '0;
    if (count == '0) begin
      stay_target = arriving;
      stay_valid  = word_valid;
    end
    pop_target = following;
    pop_valid  = count > 3'd1;
    if (count == 3'd1) begin
      pop_target = arriving;
      pop_valid  = word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_read  <= 1'b0;
    end else if (pop) begin
      target_valid <= pop_valid && pop_target[5];
      target_read  <= read_now(pop_target[4:1], pop_target[0]);
    end else begin
      target_valid <= stay_valid && stay_target[5];
      target_read  <= read_now(stay_target[4:1], stay_target[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      target_channel <= pop_target[4:1];
      target_segment <= pop_target[0];
    end else begin
      target_channel <= stay_target[4:1];
      target_segment <= stay_target[0];
    end
  end

  assign write_hold = target_valid && target_read && target_channel == issue_channel
                      && target_segment == issue_segment;

  // SRAM PORTS
  // Reads come from the schedule one cycle ahead. Writes take the cycles
  // that the schedule leaves free on their SRAM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orbit_ce <= '0;
      orbit_we <= '0;
      clock_ce <= 1'b0;
      clock_we <= 1'b0;
    end else begin
      orbit_ce <= orbit_read | orbit_write;
      orbit_we <= orbit_write;
      clock_ce <= clock_read || clock_write;
      clock_we <= clock_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < AXES; index++) begin
      if (orbit_read[index])
        orbit_addr[index] <= orbit_address[index];
      else if (orbit_write[index])
        orbit_addr[index] <= addr[7:0];
      if (orbit_write[index])
        orbit_wdata[index] <= data;
    end
    if (clock_read)
      clock_addr <= clock_address;
    else if (clock_write)
      clock_addr <= addr[6:0];
    if (clock_write)
      clock_wdata <= data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(word_valid && count == 3'(DEPTH)));
      assert (count <= 3'(DEPTH));
      assert (target_valid == (head_valid && (is_orbit && !drop || is_clock || is_epoch)));
      assert (!target_valid || target_channel == channel && target_segment == segment);
      assert (!(target_valid && window_read && !target_read));
    end
  end

endmodule
