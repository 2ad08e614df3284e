// Scan shift check of a stitched prp_part or prp_top netlist.
`timescale 1ns/1ps

module tb_scan_shift;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam int SEARCH = 16;           // lags tried either side of a failing chain's length

  // SETTINGS
  integer reset_cycles = 4;
  integer margin = 256;                 // compared bits of the longest chain
  integer seed = 1;
  string  chain_list;

  // CLOCKS AND RESETS
  // Both clocks run at the shift rate. The ring clock is 2.5 ns late so that no edge of one
  // meets an edge of the other.
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  reg              scan_mode = 1'b0;
  reg              scan_en = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  wire         veh_ready;
  wire         eph_ready;
  wire         res_valid;
  wire [127:0] res_data;
  wire [5:0]   res_chan;
  wire [1:0]   res_elem;
  wire         res_rate_valid;
  wire         res_last;
  wire         ring_out;

  prp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .veh_valid(1'b0),
    .veh_ready(veh_ready),
    .veh_data(128'd0),
    .eph_valid(1'b0),
    .eph_ready(eph_ready),
    .eph_data(64'd0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_chan(res_chan),
    .res_elem(res_elem),
    .res_rate_valid(res_rate_valid),
    .res_last(res_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire        down_wr_credit;
  wire        down_atm_credit;
  wire        up_valid;
  wire [31:0] up_data;
  wire [3:0]  up_chan;
  wire [1:0]  up_elem;
  wire        up_rate_valid;
  wire        up_last;
  wire        up_busy;
  wire [1:0]  up_bank_busy;
  wire [1:0]  up_bank_busy_ahead;
  wire        bist_done;
  wire [3:0]  bist_fail;

  prp_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .down_valid(1'b0),
    .down_op(3'd0),
    .down_addr(10'd0),
    .down_data(64'd0),
    .down_wr_credit(down_wr_credit),
    .down_atm_credit(down_atm_credit),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_chan(up_chan),
    .up_elem(up_elem),
    .up_rate_valid(up_rate_valid),
    .up_last(up_last),
    .up_credit(1'b0),
    .up_busy(up_busy),
    .up_bank_busy(up_bank_busy),
    .up_bank_busy_ahead(up_bank_busy_ahead),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CHAIN LIST
  // One line per chain: index, clock (clk or ring_clk) and length in flops.
  integer length [CHAINS];
  reg     on_ring [CHAINS];
  integer cycles = 0;

  task automatic read_chain_list();
    integer file;
    integer index;
    integer flops;
    integer fields;
    string  clock;
    reg     seen [CHAINS];

    for (int c = 0; c < CHAINS; c++)
      seen[c] = 1'b0;
    file = $fopen(chain_list, "r");
    if (file == 0) begin
      $display("scan: ERROR cannot open chain list %s", chain_list);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d\n", index, clock, flops);
      if (fields == -1)
        break;
      if (fields != 3 || index < 0 || index >= CHAINS || flops < 1 || seen[index]) begin
        $display("scan: ERROR bad line in %s near chain %0d", chain_list, index);
        $finish;
      end
      if (clock != "clk" && clock != "ring_clk") begin
        $display("scan: ERROR chain %0d is on unknown clock %s", index, clock);
        $finish;
      end
      seen[index] = 1'b1;
      length[index] = flops;
      on_ring[index] = (clock == "ring_clk");
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $display("scan: ERROR chain %0d is missing from %s", c, chain_list);
        $finish;
      end
      if (length[c] + margin > cycles)
        cycles = length[c] + margin;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan: ERROR %0d shift cycles exceed the harness limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
  endtask

  // SHIFT
  // At each falling edge of its clock a chain's output is sampled and the next input bit is
  // applied. The bit driven at edge k must appear at edge k + length, inverted for an odd
  // length because every scan flop drives its chain from QN.
  reg     sent [CHAINS][MAX_CYCLES];
  reg     seen_out [CHAINS][MAX_CYCLES];
  integer wrong [CHAINS];
  integer unknown [CHAINS];
  integer first_wrong [CHAINS];

  task automatic shift(input reg ring, inout integer state);
    reg expected;
    reg bit_in;

    for (int k = 0; k < cycles; k++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (on_ring[c] != ring)
          continue;
        seen_out[c][k] = scan_out[c];
        if (k >= length[c]) begin
          expected = sent[c][k - length[c]] ^ (length[c] % 2 == 1);
          if (scan_out[c] !== expected) begin
            if (wrong[c] == 0)
              first_wrong[c] = k;
            wrong[c]++;
            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
              unknown[c]++;
          end
        end
        bit_in = $random(state);
        sent[c][k] = bit_in;
        scan_in[c] = bit_in;
      end
    end
  endtask

  // LAG SEARCH
  // A failing chain is compared against nearby lengths in both polarities, which tells a
  // wrong length in the list or an extra inversion from a broken link.
  task automatic find_match(input integer c, output integer found, output integer inverted);
    integer lag;
    reg     match;
    found = -1;
    inverted = 0;
    for (int offset = 0; offset <= SEARCH && found < 0; offset++) begin
      for (int sign = 0; sign < 2 && found < 0; sign++) begin
        lag = sign ? length[c] - offset : length[c] + offset;
        if (lag >= 0 && lag < cycles && !(sign && offset == 0)) begin
          for (int invert = 0; invert < 2 && found < 0; invert++) begin
            match = 1'b1;
            for (int k = lag; k < cycles && match; k++)
              if (seen_out[c][k] !== (sent[c][k - lag] ^ (invert == 1)))
                match = 1'b0;
            if (match) begin
              found = lag;
              inverted = invert;
            end
          end
        end
      end
    end
  endtask

  // RUN
  integer core_state;
  integer ring_state;
  integer failed = 0;
  integer found;
  integer inverted;
  string  match_note;

  initial begin
    if (!$value$plusargs("chains=%s", chain_list)) begin
      $display("scan: ERROR no +chains=FILE given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    read_chain_list();
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      unknown[c] = 0;
      first_wrong[c] = -1;
    end
    core_state = seed;
    ring_state = seed + 1;

    // Both resets are held low with the scan controls at 0, then released. Shift mode starts
    // a few cycles after the release, once the reset synchronizers have settled.
    repeat (reset_cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    #2;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk);
    $display("scan: shifting %0d cycles into %0d chains, seed %0d", cycles, CHAINS, seed);

    fork
      shift(1'b0, core_state);
      shift(1'b1, ring_state);
    join

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0) begin
        $display("scan: chain %0d %0s length %0d compared %0d PASS", c,
                 on_ring[c] ? "ring_clk" : "clk", length[c], cycles - length[c]);
      end else begin
        failed++;
        find_match(c, found, inverted);
        if (found < 0)
          match_note = $sformatf("no delay within %0d cycles of the length matches", SEARCH);
        else
          match_note = $sformatf("output matches a delay of %0d cycles, %0s", found,
                                 inverted ? "inverted" : "not inverted");
        $display("scan: chain %0d %0s length %0d compared %0d FAIL %0d wrong (%0d unknown), first at cycle %0d, %0s",
                 c, on_ring[c] ? "ring_clk" : "clk", length[c], cycles - length[c], wrong[c],
                 unknown[c], first_wrong[c], match_note);
      end
    end
    if (failed == 0)
      $display("scan: PASS %0d chains", CHAINS);
    else
      $display("scan: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
