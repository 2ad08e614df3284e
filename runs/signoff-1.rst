First sign-off runs of the partition
====================================

So-part-1 was the first whole ``signoff run signoff/prp_part.toml`` on the
routed partition (route-part-1b, final database and GDS from
``flow/lib/final.tcl`` and KLayout). It ended in SIGNOFF FAIL with 17 checks
passed, among them structure, crossings, equivalence (6 of 6), the RTL match
(7 of 7), placement, macros, grid, LVS, DRC (3 of 3), parasitics, corners, sdc,
constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - bench, coverage, mutants, gatesim, power, ir
     - error: the bench did not build
     - The partition is tested by the top's bench, and its configuration had
       no model for the top's own SRAMs. Both now have a ``[[macro]]`` entry
       with their model.
   * - size
     - 81,798 cells, at most 78,000
     - The synthesized partition is over 1.5 times the 52,000 planned cells.
       Most of it is the multipliers of the two lanes, the squarer and the
       range scaling, mapped as carry-save trees of full adders, and the rate
       history of 16 channels by 4 elements in flops.
   * - slack
     - setup -1.0 ps at SS (1 endpoint), hold -16.9 ps in shift at SS, -16.8
       at TT, -14.2 at FF (2 endpoints)
     - The setup miss is the lane path of route-part-1b. The hold misses run
       from ``scan_in[0]`` and ``scan_in[1]`` to the first flop of their
       chains, which the flow never repaired because the functional mode holds
       the scan inputs by case analysis.
   * - clocks
     - clock pin slew at TT up to 138 ps, 31 pins over 60 ps
     - Three leaf buffers (BUFx8, 22 and 23 loads) drive their flops at 98 to
       172 ps at SS.
   * - electrical
     - 65 pins over the slew limit, worst 0.385 ns at an SE pin
     - The scan-enable tree. The repairs after placement held ``scan_en`` by
       case analysis, so they never saw its slew. The tree stage and the
       routing stage now release the scan controls for ``repair_design``.
   * - record
     - error
     - ``runs/signoff.csv`` did not exist yet.

Hold in the functional mode was +19.5 ps at SS, +15.8 ps at TT and +2.5 ps
at FF. Setup in shift had 3.5 ns to spare.

ECO attempt
-----------

A scripted ECO on the routed database was tried for the setup, hold and slew
misses: extraction read into both corners, three leaf buffers upsized to
BUFx24, the scan-enable net repaired, 19 threshold swaps for setup, two
buffers behind each scan input, and legalization with the unchanged cells
locked. The repairs themselves worked (setup +5.1 ps, one hold buffer), and
22 nets were left to route. Incremental global routing and detailed routing
then treated the whole partition as unrouted: the router's first pass reported
1,071,077 violations at 30% and used 17.7 GB. The run was stopped, and the
script is not part of the flow. The routed database is still route-part-1b.
