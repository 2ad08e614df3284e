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

So-part-3
---------

The partition was then rebuilt from its floorplan with the fixes above
(place-part-7, cts-part-4, route-part-2: 0 router violations, 52.4% by
``check_utilization.tcl``) and signed off again with ``--record``. The run
ended in SIGNOFF FAIL with 23 checks passed, among them bench (15 of 15),
coverage, mutants (27 of 30 and 20 of 20), gatesim (24 of 24, the ``mbist``
run included), equiv, rtl, crossings, power, ir (0.27%), grid, routing, LVS
and DRC.

.. list-table::
   :header-rows: 1

   * - check
     - so-part-1 (route-part-1b)
     - so-part-3 (route-part-2)
   * - slack
     - setup -1.0 ps at SS, shift hold -16.9 ps from the scan inputs
     - ``up_valid`` output -5.4 ps at SS, SRAM address hold -2.6 ps at FF
   * - clocks, clock pin slew at TT
     - 138 ps, 31 pins over 60 ps
     - 72 ps, 12 pins
   * - electrical, slew
     - 65 pins, worst 0.385 ns on SE
     - 8 pins, worst 0.3225 ns (limit 0.32)
   * - size
     - 81,798 cells (at most 78,000)
     - unchanged

The remaining misses are a few picoseconds each and need an ECO on the routed
database, which is not in the flow yet. They are listed in
``signoff/pending``. The project's checks on route-part-2: utilization
52.36% PASS, SLVT 5.9% PASS, clock gates 100% PASS, scan shift PASS on all
four chains. Its own extraction at SS gave latency 302 to 387 ps and skew
84.3 ps for the partition alone.

