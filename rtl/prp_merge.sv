// Merge of the partition result streams into the result port.
module prp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   up_valid,
  input  logic [127:0] up_data,
  input  logic [15:0]  up_chan,
  input  logic [7:0]   up_elem,
  input  logic [3:0]   up_rate_valid,
  input  logic [3:0]   up_last,
  output logic [3:0]   up_credit,
  input  logic         pass_push,
  input  logic [3:0]   pass_parts,
  output logic         pass_room,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [5:0]   res_chan,
  output logic [1:0]   res_elem,
  output logic         res_rate_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic         busy
);

  // UP-BUS INPUT REGISTERS
  logic [3:0]       beat_valid;
  logic [3:0][31:0] beat_data;
  logic [3:0][3:0]  beat_chan;
  logic [3:0][1:0]  beat_elem;
  logic [3:0]       beat_rate_valid;
  logic [3:0]       beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= up_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (up_valid[p]) begin
        beat_data[p]       <= up_data[32 * p +: 32];
        beat_chan[p]       <= up_chan[4 * p +: 4];
        beat_elem[p]       <= up_elem[2 * p +: 2];
        beat_rate_valid[p] <= up_rate_valid[p];
        beat_last[p]       <= up_last[p];
      end
    end
  end

  // SKIDS
  // Two results a partition, filled beat by beat in the entry at the write
  // pointer. A partition sends only with a credit, so that entry is free.
  logic [3:0][1:0][3:0][31:0] skid_data;
  logic [3:0][1:0][3:0]       skid_chan;
  logic [3:0][1:0][1:0]       skid_elem;
  logic [3:0][1:0]            skid_rate_valid;
  logic [3:0][1:0]            skid_last;
  logic [3:0][1:0]            skid_full;
  logic [3:0][1:0]            beat_count;
  logic [3:0]                 write_entry;
  logic [3:0]                 read_entry;
  logic [3:0]                 take;          // head of each skid leaves

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (beat_valid[p] && write_entry[p] == 1'(k) && beat_count[p] == 2'(b)) begin
            skid_data[p][k][b] <= beat_data[p];
          end
        end
        if (beat_valid[p] && write_entry[p] == 1'(k) && beat_count[p] == 2'd0) begin
          skid_chan[p][k]       <= beat_chan[p];
          skid_elem[p][k]       <= beat_elem[p];
          skid_rate_valid[p][k] <= beat_rate_valid[p];
          skid_last[p][k]       <= beat_last[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full   <= '0;
      beat_count  <= '0;
      write_entry <= '0;
      read_entry  <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (beat_valid[p]) begin
          beat_count[p] <= beat_count[p] + 2'd1;
          if (beat_count[p] == 2'd3) begin
            skid_full[p][write_entry[p]] <= 1'b1;
            write_entry[p]               <= ~write_entry[p];
          end
        end
        if (take[p]) begin
          skid_full[p][read_entry[p]] <= 1'b0;
          read_entry[p]               <= ~read_entry[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(beat_valid[p] && skid_full[p][write_entry[p]]));
      end
    end
  end

  // PASS QUEUE
  logic [3:0][3:0] queue_parts;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;
  logic            queue_pop;

  always_ff @(posedge clk) begin
    if (pass_push) begin
      queue_parts[queue_tail] <= pass_parts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pass_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(pass_push) - 3'(queue_pop);
    end
  end

  // The sequencer fixes a pass only with room here, and pushes it at its
  // start.
  assign pass_room = queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_push && queue_count == 3'd4 && !queue_pop));
    end
  end

  // RESULT ORDER
  // Within a pass the partitions are served in turn, lowest first. A
  // partition leaves the turn after its last result, and the pass ends when
  // none is left.
  logic [3:0] remaining;       // partitions of the current pass still to send
  logic [1:0] turn;
  logic [3:0] serving;         // one-hot copy of turn for the result data select
  logic       head_full;
  logic       head_last;
  logic       send;
  logic [3:0] remaining_after;
  logic [3:0] remaining_next;
  logic [1:0] turn_after;
  logic [1:0] first_part;
  logic       entry_free;      // port entry at the write pointer is empty

  assign head_full       = skid_full[turn][read_entry[turn]];
  assign head_last       = skid_last[turn][read_entry[turn]];
  assign send            = (remaining != 4'd0) && head_full && entry_free;
  assign remaining_after = head_last ? (remaining & ~(4'd1 << turn)) : remaining;
  assign remaining_next  = send ? remaining_after : remaining;
  assign queue_pop       = (remaining_next == 4'd0) && (queue_count != 3'd0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p] = send && (turn == 2'(p));
    end
  end

  // Next partition after the current one, wrapping to the next slot.
  always_comb begin
    turn_after = turn;
    for (int p = 3; p >= 0; p--) begin
      if (remaining_after[p]) turn_after = 2'(p);
    end
    for (int p = 3; p >= 0; p--) begin
      if (remaining_after[p] && 2'(p) > turn) turn_after = 2'(p);
    end
  end

  always_comb begin
    first_part = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (queue_parts[queue_head][p]) first_part = 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      turn      <= '0;
      serving   <= 4'b0001;
    end else if (queue_pop) begin
      remaining <= queue_parts[queue_head];
      turn      <= first_part;
      serving   <= 4'b0001 << first_part;
    end else begin
      remaining <= remaining_next;
      if (send) begin
        turn    <= turn_after;
        serving <= 4'b0001 << turn_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (serving == 4'b0001 << turn);
    end
  end

  // RESULT PORT
  // Two entries drive the port through a mux on the read pointer. res_ready
  // arrives 550 ps into the cycle, so it reaches only the pointer and the two
  // valid bits, and a result is sent whenever the entry at the write pointer
  // is empty. The two flag bits are reset with the valid bits, so that
  // res_last and res_rate_valid are known from reset on.
  logic [1:0]        entry_valid;
  logic [1:0][127:0] entry_data;
  logic [1:0][5:0]   entry_chan;
  logic [1:0][1:0]   entry_elem;
  logic [1:0]        entry_rate_valid;
  logic [1:0]        entry_last;
  logic              entry_write;    // entry that the next result fills
  logic              entry_read;     // entry on the port
  logic              port_take;

  assign entry_free     = !entry_valid[entry_write];
  assign port_take      = entry_valid[entry_read] && res_ready;
  assign res_valid      = entry_valid[entry_read];
  assign res_data       = entry_data[entry_read];
  assign res_chan       = entry_chan[entry_read];
  assign res_elem       = entry_elem[entry_read];
  assign res_rate_valid = entry_rate_valid[entry_read];
  assign res_last       = entry_last[entry_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid      <= '0;
      entry_rate_valid <= '0;
      entry_last       <= '0;
      entry_write      <= 1'b0;
      entry_read       <= 1'b0;
      up_credit        <= '0;
    end else begin
      up_credit <= take;
      for (int k = 0; k < 2; k++) begin
        if (send && entry_write == 1'(k)) begin
          entry_valid[k]      <= 1'b1;
          entry_rate_valid[k] <= skid_rate_valid[turn][read_entry[turn]];
          entry_last[k]       <= head_last && (remaining_after == 4'd0);
        end else if (port_take && entry_read == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
      if (send) begin
        entry_write <= ~entry_write;
      end
      if (port_take) begin
        entry_read <= ~entry_read;
      end
    end
  end

  // The 128 data bits take an AND-OR select on the one-hot copy, so that the
  // two turn bits do not fan out to every bit across the die.
  logic [127:0] head_data;

  always_comb begin
    head_data = '0;
    for (int p = 0; p < 4; p++)
      if (serving[p])
        head_data = head_data | skid_data[p][read_entry[p]];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (send && entry_write == 1'(k)) begin
        entry_data[k]       <= head_data;
        entry_chan[k]       <= {turn, skid_chan[turn][read_entry[turn]]};
        entry_elem[k]       <= skid_elem[turn][read_entry[turn]];
      end
    end
  end

  // BUSY
  // Includes an open pass and queued passes, because their results are
  // still to arrive on this clock.
  assign busy = (beat_valid != 4'd0) || (beat_count != '0) || (skid_full != '0) || (entry_valid != 2'd0)
              || (remaining != 4'd0) || (queue_count != 3'd0) || (up_credit != 4'd0);

endmodule
