// Ephemeris loader: stream decode, partition writes and atmosphere staging.
module prp_eph (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eph_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  eph_data,     // bits 59:52 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         eph_accept_ready,
  output logic         wr_valid,
  output logic [1:0]   wr_part,
  output logic [2:0]   wr_op,
  output logic [9:0]   wr_addr,
  output logic [63:0]  wr_data,
  input  logic         wr_ready,
  output logic         commit_valid,
  output logic         commit_table,
  output logic [5:0]   commit_sat,
  output logic [127:0] commit_coef,
  input  logic         commit_ready,
  output logic         epoch_valid,
  output logic [39:0]  epoch_value,
  input  logic         epoch_ready,
  output logic         busy
);

  localparam logic [3:0] OP_ORBIT    = 4'd1;
  localparam logic [3:0] OP_CLOCK    = 4'd2;
  localparam logic [3:0] OP_EPOCH    = 4'd3;
  localparam logic [3:0] OP_SELECT   = 4'd4;
  localparam logic [3:0] OP_IONO     = 4'd5;
  localparam logic [3:0] OP_TROPO    = 4'd6;
  localparam logic [3:0] OP_ATMEPOCH = 4'd7;

  // INPUT BUFFER
  // Each word is registered at the port without an enable, because eph_valid
  // arrives late in the cycle. The port register is the buffer's newest place.
  // Its word moves into the two entries in the next cycle, or leaves at once
  // when they are empty, so a word can still pop in the cycle after it is
  // taken. count covers the entries and the port register, so ready is as
  // without the port register.
  logic [55:0] port_word;
  logic        port_held;
  logic [55:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  stored;
  logic        port_stays;
  logic [1:0]  count;
  logic        space;
  logic        push;
  logic        pop;
  logic [55:0] head;

  // Ready drops in the same cycle as an asynchronous reset assertion,
  // because the buffer only clears at the next edge.
  assign eph_accept_ready = space && rst_n;
  assign push             = eph_valid && eph_accept_ready;
  assign head             = stored == 2'd0 ? port_word : entry[read_pointer];
  assign port_stays       = port_held && !(pop && stored == 2'd0);

  always_ff @(posedge clk) begin
    port_word <= {eph_data[63:60], eph_data[51:0]};
    if (port_held)
      entry[write_pointer] <= port_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held     <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      stored        <= 2'd0;
      count         <= 2'd0;
      space         <= 1'b0;
    end else begin
      port_held <= push;
      if (port_stays)
        write_pointer <= !write_pointer;
      if (pop && stored != 2'd0)
        read_pointer <= !read_pointer;
      stored <= stored + 2'(port_stays) - 2'(pop && stored != 2'd0);
      count  <= count + 2'(push) - 2'(pop);
      space  <= count + 2'(push) - 2'(pop) < 2'd2;
    end
  end

  // DECODE
  logic [3:0]  op;
  logic [5:0]  channel;
  logic [1:0]  axis;
  logic        segment;
  logic [2:0]  index;
  logic [39:0] value;
  logic        is_write;
  logic        is_atmosphere;
  logic        is_commit;
  logic        is_epoch;
  logic        wr_free;
  logic        commit_free;
  logic        epoch_free;
  logic        head_valid;

  assign op      = head[55:52];
  assign channel = head[51:46];
  assign axis    = head[45:44];
  assign segment = head[43];
  assign index   = head[42:40];
  assign value   = head[39:0];

  assign is_write      = (op == OP_ORBIT && axis != 2'd3) || op == OP_CLOCK || op == OP_EPOCH || op == OP_SELECT;
  assign is_atmosphere = op == OP_IONO || op == OP_TROPO;
  assign is_commit     = is_atmosphere && index[1:0] == 2'd3;
  assign is_epoch      = op == OP_ATMEPOCH;

  assign wr_free     = !wr_valid || wr_ready;
  assign commit_free = !commit_valid || commit_ready;
  assign epoch_free  = !epoch_valid || epoch_ready;
  assign head_valid  = count != 2'd0;

  // Staged coefficients and dropped words leave the buffer at once. Each
  // other word waits for its own output, which keeps the stream order on
  // every output.
  assign pop = head_valid && (is_write  ? wr_free
                            : is_commit ? commit_free
                            : is_epoch  ? epoch_free
                            : 1'b1);

  // PARTITION WRITES
  logic [9:0]  write_addr;
  logic [63:0] write_data;

  always_comb begin
    write_data = {24'd0, value};
    case (op)
      OP_ORBIT:  write_addr = {axis, channel[3:0], segment, index};
      OP_CLOCK:  write_addr = {3'd0, channel[3:0], segment, index[1:0]};
      OP_EPOCH:  write_addr = {5'd0, channel[3:0], segment};
      default: begin
        write_addr = {6'd0, channel[3:0]};
        write_data = {63'd0, value[0]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (pop && is_write)
      wr_valid <= 1'b1;
    else if (wr_ready)
      wr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop && is_write) begin
      wr_part <= channel[5:4];
      wr_op   <= op[2:0];
      wr_addr <= write_addr;
      wr_data <= write_data;
    end
  end

  // ATMOSPHERE STAGING
  // A staged coefficient leaves the buffer whenever it is at the head, so
  // its load does not wait for pop, which also carries the down bus's
  // write ready from the atmosphere FIFO (-98.1 ps on global routes in
  // grt-top-8).
  logic [31:0] iono_stage [3];
  logic [31:0] tropo_stage [3];
  logic        tropo;
  logic        stage_load;

  assign tropo      = op == OP_TROPO;
  assign stage_load = head_valid && is_atmosphere && !is_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iono_stage  <= '{default: '0};
      tropo_stage <= '{default: '0};
    end else if (stage_load) begin
      if (tropo)
        tropo_stage[index[1:0]] <= value[31:0];
      else
        iono_stage[index[1:0]] <= value[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else if (pop && is_commit)
      commit_valid <= 1'b1;
    else if (commit_ready)
      commit_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop && is_commit) begin
      commit_table <= tropo;
      commit_sat   <= channel;
      if (tropo)
        commit_coef <= {value[31:0], tropo_stage[2], tropo_stage[1], tropo_stage[0]};
      else
        commit_coef <= {value[31:0], iono_stage[2], iono_stage[1], iono_stage[0]};
    end
  end

  // REFERENCE EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n)
      epoch_valid <= 1'b0;
    else if (pop && is_epoch)
      epoch_valid <= 1'b1;
    else if (epoch_ready)
      epoch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop && is_epoch)
      epoch_value <= value;
  end

  assign busy = head_valid || wr_valid || commit_valid || epoch_valid;

endmodule
