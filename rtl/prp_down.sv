// Down bus from the top units to the partitions, with credits.
module prp_down
  import prp_pkg::PARTS, prp_pkg::OP_PASS, prp_pkg::OP_ATMOS, prp_pkg::ATM_DEPTH;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [2:0]   hdr_field,
  input  logic [63:0]  hdr_data,
  input  logic [63:0]  hdr_enable,

  input  logic         atm_valid,
  output logic         atm_ready,
  input  logic [1:0]   atm_part,
  input  logic [3:0]   atm_chan,
  input  logic         atm_changed,
  input  logic [31:0]  atm_iono,
  input  logic [31:0]  atm_tropo,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_part,
  input  logic [2:0]   wr_op,
  input  logic [9:0]   wr_addr,
  input  logic [63:0]  wr_data,

  input  logic [3:0]   down_wr_credit,
  input  logic [3:0]   down_atm_credit,
  input  logic [3:0]   part_clock_on,

  output logic [3:0]   down_valid,
  output logic [11:0]  down_op,
  output logic [39:0]  down_addr,
  output logic [255:0] down_data,

  output logic [3:0]   pending,
  output logic         busy
);

  localparam int CREDITS = 4;              // partition write buffer

  // CREDIT COUNTERS
  logic [3:0] wr_credit_q;
  logic [3:0] atm_credit_q;
  logic [2:0] wr_credits  [PARTS];
  logic [3:0] atm_credits [PARTS];
  logic [3:0] wr_send;
  logic [3:0] atm_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit_q  <= '0;
      atm_credit_q <= '0;
    end else begin
      wr_credit_q  <= down_wr_credit;
      atm_credit_q <= down_atm_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int part = 0; part < PARTS; part++) begin
        wr_credits[part]  <= 3'(CREDITS);
        atm_credits[part] <= 4'(ATM_DEPTH);
      end
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        wr_credits[part]  <= wr_credits[part] + {2'd0, wr_credit_q[part]} - {2'd0, wr_send[part]};
        atm_credits[part] <= atm_credits[part] + {3'd0, atm_credit_q[part]} - {3'd0, atm_send[part]};
      end
    end
  end

  // ARBITRATION
  // Pass words first, then atmosphere words, then ephemeris writes. Nothing
  // is sent to a partition whose clock is not on.
  logic [3:0] pass_targets;
  logic       atm_allowed;
  logic       wr_allowed;
  logic       take_pass;
  logic       take_atm;
  logic       take_wr;

  always_comb begin
    for (int part = 0; part < PARTS; part++)
      pass_targets[part] = |hdr_enable[16*part +: 16];
  end

  assign atm_allowed = atm_credits[atm_part] != '0 && part_clock_on[atm_part];
  assign wr_allowed  = wr_credits[wr_part] != '0 && part_clock_on[wr_part];

  assign hdr_ready = (pass_targets & ~part_clock_on) == '0;
  assign atm_ready = !hdr_valid && atm_allowed;
  assign wr_ready  = !hdr_valid && !(atm_valid && atm_allowed) && wr_allowed;

  assign take_pass = hdr_valid && hdr_ready;
  assign take_atm  = atm_valid && atm_ready;
  assign take_wr   = wr_valid && wr_ready;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      atm_send[part] = take_atm && atm_part == 2'(part);
      wr_send[part]  = take_wr && wr_part == 2'(part);
    end
  end

  // STAGE LOAD
  logic [3:0]  load_mask;
  logic [2:0]  load_op;
  logic [9:0]  load_addr;
  logic [63:0] load_data;
  logic        load_valid;

  assign load_valid = take_pass || take_atm || take_wr;

  always_comb begin
    if (take_pass) begin
      load_mask = pass_targets;
      load_op   = OP_PASS;
      load_addr = {7'd0, hdr_field};
      load_data = hdr_data;
      if (hdr_field == 3'd5) begin
        load_data[47:32] = hdr_enable[63:48];
        load_data[50]    = hdr_data[54];
      end
    end else if (take_atm) begin
      load_mask = 4'b0001 << atm_part;
      load_op   = OP_ATMOS;
      load_addr = {5'd0, atm_changed, atm_chan};
      load_data = {atm_tropo, atm_iono};
    end else begin
      load_mask = 4'b0001 << wr_part;
      load_op   = wr_op;
      load_addr = wr_addr;
      load_data = wr_data;
    end
  end

  // BUS STAGES
  // Stage s sits beside partition 3 - s and feeds it straight from its
  // registers, so that the bus is loaded at its east end, beside the
  // atmosphere evaluator and the ephemeris loader, and a word moves west. A
  // load at the west end crossed the die in one cycle (-78.7 ps in so-top-9).
  // A field 5 word picks up the next partition's enables and its history
  // clear (bit 51 + p) as it moves, so both travel with the word.
  logic [3:0]  stage_valid;
  logic [3:0]  stage_mask  [PARTS];
  logic [2:0]  stage_op    [PARTS];
  logic [9:0]  stage_addr  [PARTS];
  logic [63:0] stage_data  [PARTS];
  logic [47:0] later_enable_0;
  logic [31:0] later_enable_1;
  logic [15:0] later_enable_2;
  logic [3:0]  move_on;
  logic [2:0]  field_five;

  always_comb begin
    for (int stage = 0; stage < PARTS; stage++)
      move_on[stage] = stage_valid[stage] && (stage_mask[stage] & ((4'b0001 << (PARTS - 1 - stage)) - 4'b0001)) != '0;
    for (int part = 0; part < PARTS - 1; part++)
      field_five[part] = stage_op[part] == OP_PASS && stage_addr[part][2:0] == 3'd5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= load_valid;
      for (int part = 1; part < PARTS; part++)
        stage_valid[part] <= move_on[part-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      stage_mask[0]  <= load_mask;
      stage_op[0]    <= load_op;
      stage_addr[0]  <= load_addr;
      stage_data[0]  <= load_data;
      later_enable_0 <= hdr_enable[47:0];
    end
    for (int part = 1; part < PARTS; part++) begin
      if (move_on[part-1]) begin
        stage_mask[part] <= stage_mask[part-1];
        stage_op[part]   <= stage_op[part-1];
        stage_addr[part] <= stage_addr[part-1];
        stage_data[part] <= stage_data[part-1];
      end
    end
    if (move_on[0]) begin
      later_enable_1 <= later_enable_0[31:0];
      if (field_five[0]) begin
        stage_data[1][47:32] <= later_enable_0[47:32];
        stage_data[1][50]    <= stage_data[0][53];
      end
    end
    if (move_on[1]) begin
      later_enable_2 <= later_enable_1[15:0];
      if (field_five[1]) begin
        stage_data[2][47:32] <= later_enable_1[31:16];
        stage_data[2][50]    <= stage_data[1][52];
      end
    end
    if (move_on[2] && field_five[2]) begin
      stage_data[3][47:32] <= later_enable_2;
      stage_data[3][50]    <= stage_data[2][51];
    end
  end

  // PARTITION OUTPUTS
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      down_valid[part]           = stage_valid[PARTS-1-part] && stage_mask[PARTS-1-part][part];
      down_op[3*part +: 3]       = stage_op[PARTS-1-part];
      down_addr[10*part +: 10]   = stage_addr[PARTS-1-part];
      down_data[64*part +: 64]   = stage_data[PARTS-1-part];
    end
  end

  // PENDING WORK PER PARTITION
  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      pending[part] = hdr_valid && pass_targets[part]
                      || atm_valid && atm_part == 2'(part)
                      || wr_valid && wr_part == 2'(part);
      for (int stage = 0; stage <= PARTS - 1 - part; stage++) begin
        if (stage_valid[stage] && stage_mask[stage][part])
          pending[part] = 1'b1;
      end
    end
  end

  assign busy = stage_valid != '0;

endmodule
