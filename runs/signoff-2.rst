First sign-off run of the top
=============================

so-top-1 is the top's first sign-off run, on route-top-4's database and GDS,
with every check but the DRC deck, which was left out to fit the session. The
function checks ran beside it in a separate folder (so-top-1f)::

   signoff run signoff/prp_top.toml --only lock,design,size,equiv,rtl,structure,crossings,
     frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,
     clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults -j 6
   signoff run signoff/prp_top.toml --only bench,coverage,mutants,gatesim -j 5

so-top-1 took 1,115 s. The first attempt stopped in every netlist reader on
the SRAM clock buffers, whose nets had the buffers' names (``runs/route-3.rst``).

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, rebuilt, size, design, crossings, equiv, placement, grid,
       parasitics, corners, exceptions, sdc, macros, power, lvs, ir, routing;
       bench (16 of 16), coverage, mutants (survivors 28, 90 and 101, see
       ``runs/bench-4.rst``)
   * - fail
     - slack, clocks, electrical, constrained, rtl, structure, levels, goals,
       gatesim
   * - not applicable
     - frozen, antenna, faults
   * - not run
     - drc, record

The main lines::

   fail setup/func/SS: -0.19382 ns, _65804_/QN to u_eph.iono_stage[66]$_SDFFE_PN0P_/D; 326 of 13911 endpoints miss
   fail output_setup/func/SS: -0.017249 ns, u_merge.entry_read$_SDFFE_PN0P_/QN to res_data[77]
   fail hold/func/FF: -0.066812 ns, ring_in to u_ring.frame[40]$_SDFFE_PN0P_/D; 251 of 13910 endpoints miss
   fail hold/shift/SS: -0.75967 ns, scan_in[17] to u_gate_part0.enable$_SDFF_PN1_/SI
   fail port_skew/func/SS/clk: 0.050721 ns (at most 0.05); 3 of 665 port registers over
   fail slew/func/TT: 218.31 ps (at most 60), u_atm.chain_sat[0][5]$_DFF_P_/CLK; 65 of 6366 pins over
   fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   fail registers: 1535 of 6401 registers' next states differ from the RTL
   figures: power_mw=206.24 setup_slack_ns=-0.19382 hold_slack_ns=-0.75967

Every miss is listed in ``signoff/pending`` with its figure. What we read of
them:

- The setup misses are logic paths of the sequencer and the ephemeris loader
  that met at placement with ideal clocks, and the insertion delay of about
  1 ns costs each port path its 5% derates on both clock branches. The
  insertion delay is the first thing to fix.
- The shift hold miss is on a chain input into the part 0 gate's enable
  register, which the tree stage moved into the west column. Its two hold
  buffers are not enough at that distance.
- ``rtl`` fails while ``equiv`` (final against synthesized) passes, so the
  difference lies between the RTL and the synthesized netlist or in the
  check's random cycles. It has not been analysed.
- ``gatesim`` fails on every run, of the synthesized and the final netlist,
  on assertions in the partition RTL. On the synthesized netlist the
  assertion fires at the first clock edge, before the reset has reached the
  partitions, which points at assertions that are not held off until reset.
  This was not traced further.
- ``levels`` fails because the partition's run so-part-3 predates the last
  RTL change, which is outside the partition. ``goals`` needs the bench's
  pass cycles, which the separate function run measured.
- ``structure`` found the reserved ephemeris bits 59 to 52 unread. They are
  now listed under ``[[allow]]``, and the check has not been run again.

The combined static drop, from this run and so-part-3, passes:
``check_ir_combined.py`` reads 1.424% in the top and 0.273% in the partition,
2.122% at 1.25 times load against 3%. The top's figure rests on typical-only
SRAM views and is an estimate.

The scan shift check on route-top-4's netlists, with the partitions' final
netlist, passes on all 20 chains (``make check-scan``'s script, once it had a
model of the ICGx4 clock gate). ``check_clock_gates.tcl`` on the routed top
finds 88.4% of the top's own flops behind clock gates, against 90%: 683
ungated flops on ``clk`` (the sequencer's ungated branch, the gate enables and
the synchronizers) and 54 on ``ring_clk``. The whole design, with the
partitions' flops, has not been summed.

Flat timing (``make check-flat`` on so-top-1 and so-part-3, both netlists and
each copy's parasitics)::

   corner mode   setup_ps      hold_ps       latency_ps     skew_ps       unclocked
   SS     func   -193.8 FAIL   -69.2 FAIL    1049.5 FAIL    209.2 FAIL    16.0 FAIL
   TT     func     70.7        -54.3 FAIL     828.9 FAIL    156.1 FAIL    16.0 FAIL
   FF     func    119.6        -66.8 FAIL     704.0 FAIL    148.2 FAIL    16.0 FAIL
   SS     shift   417.7 PASS  -759.7 FAIL     942.5 FAIL     61.2 PASS   47013.0 FAIL

The flat setup and hold figures equal the top's own, so no boundary path is
worse than the top's worst. The flat skew includes the partitions' own trees.
The unclocked count in shift is the limitation that the README describes.

