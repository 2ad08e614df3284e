`ifndef PRP_SRAM_WATCH_PKG_SV
`define PRP_SRAM_WATCH_PKG_SV

package prp_sram_watch_pkg;

  // The SRAM models count their own accesses here, because a netlist may flatten the hierarchy above a
  // macro and the testbench then has no portable path to its pins. Domains 0 to 3 are the partitions.
  localparam logic [2:0] TOP = 3'd4;

  bit watch = 1'b0;
  int enables [0:4];       // edges with ce_in high
  int reads [0:4];         // edges with ce_in high and we_in low
  int pin_enables [0:4];   // rises of ce_in, with or without a clock
  int pin_reads [0:4];     // rises of ce_in && !we_in
  int watch_starts = 0;

  // DOMAIN OF A MACRO
  // The lowest partition named in the path wins. Icarus 13 crashed on a return from inside
  // the loops, so the result is kept in a variable.
  function automatic logic [2:0] access_domain(string path);
    string name;
    logic [2:0] domain;
    domain = TOP;
    for (int p = 3; p >= 0; p--) begin
      name = $sformatf("u_part%0d", p);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name) domain = 3'(p);
    end
    return domain;
  endfunction

  function automatic void count_access(logic [2:0] index, bit write);
    if (!watch) return;
    enables[index]++;
    if (!write) reads[index]++;
  endfunction

  function automatic void count_pin_enable(logic [2:0] index);
    if (watch) pin_enables[index]++;
  endfunction

  function automatic void count_pin_read(logic [2:0] index);
    if (watch) pin_reads[index]++;
  endfunction

  // The models wait on watch_starts to count a pin that is already high, so it is bumped last, after the
  // counters are cleared and the watch is on.
  function automatic void watch_start();
    for (int d = 0; d < 5; d++) begin
      enables[d] = 0;
      reads[d] = 0;
      pin_enables[d] = 0;
      pin_reads[d] = 0;
    end
    watch = 1'b1;
    watch_starts++;
  endfunction

  function automatic void watch_stop();
    watch = 1'b0;
  endfunction

endpackage

`endif
