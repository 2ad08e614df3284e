// Behavioural model of the fakeram7_64x256 macro with a plain write.
// The access counters are in a package of the testbench. It is included here, behind its guard and
// from the project root, so that a model compiled without the testbench still elaborates.
`include "tb/prp_sram_watch_pkg.sv"

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // FAULT INJECTION
  // +sram_fault takes a comma-separated list of instance path parts (u_atm.u_sram_tropo). Every macro
  // whose path contains one of them reads bit 0 stuck at 1, so that the MBIST compare can be tested.
  reg [255:0] fault_mask;

  initial begin
    string faults;
    string path;
    string part;
    int start;
    fault_mask = '0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", faults)) begin
      start = 0;
      for (int i = 0; i <= faults.len(); i++) begin
        if (i == faults.len() || faults[i] == ",") begin
          part = faults.substr(start, i - 1);
          start = i + 1;
          for (int j = 0; j + part.len() <= path.len(); j++)
            if (part.len() > 0 && path.substr(j, j + part.len() - 1) == part) fault_mask[0] = 1'b1;
        end
      end
    end
  end

  // ACCESS COUNT
  // Only edges of the macro's own clock count, so an enable held high behind a closed clock gate is not an
  // access.
  import prp_sram_watch_pkg::*;

  logic [2:0] watch_domain;

  initial watch_domain = access_domain($sformatf("%m"));

  always @(posedge clk)
    if (ce_in) count_access(watch_domain, we_in);

  // PIN ACTIVITY
  // The enable pin is counted apart from the clock as well, so that an enable held high behind a closed clock
  // gate is still seen. A pin that is already high when the watch starts counts once, on watch_starts.
  logic pin_read;

  assign pin_read = ce_in && !we_in;

  always @(posedge ce_in) count_pin_enable(watch_domain);
  always @(posedge pin_read) count_pin_read(watch_domain);

  always @(watch_starts) begin
    if (ce_in) count_pin_enable(watch_domain);
    if (pin_read) count_pin_read(watch_domain);
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | fault_mask;
  end

endmodule
