Sign-off 14: stream port registers
==================================

A ``make signoff`` of 1f21e3e from a clean checkout failed the top on items
that the pending list did not cover. We took its figures as given and did
not rebuild that database:

* slew over the limit at every corner, worst ``wire19345/A`` at 2.266 ns
  and ``place11273/A`` at 0.611 ns against 0.32 ns (6 pins at SS, 4 at TT
  and FF), and three more electrical items;
* port skew 52.0 ps against 50 ps at SS (``u_eph.entry[1][7]`` at 616.3 ps,
  mean 564.3 ps);
* one V1.S.2 marker (V1 corner-to-corner spacing) at (609.87, 229.13), in
  the north strip above the trajectory SRAM;
* the record: 204.23 mW, -503.2 ps of setup and 39,873 synthesized cells,
  against so-top-21's 199.65 mW, +0.4 ps and 41,299.

Top-16's worst paths came from the two stream inputs, and its ECO routes
overflowed beside their pins. We changed both (b9f6ef4, design review
case 57) and laid out the top again in the build folder of the working tree
with twelve threads. The run had not reached a final database when the work
stopped, so none of the items above has been judged on the new layout. Each
stands in ``signoff/pending`` with the figure of 1f21e3e.

Stream port registers
---------------------

``veh_valid`` and ``eph_valid`` arrive 400 ps into the cycle. On top-16 the
ephemeris valid reached 112 mux selects of the input buffer 51.1 ps late
after the tree, and the vehicle valid reached the gate enables of 128 flops
91.2 ps late after a first ECO round. Both streams are now registered at
their pins without an enable (``u_traj.port_beat``, ``u_eph.port_word``).
The second beat of a sample is written to the SRAM from its port register,
and the ephemeris port register is the input buffer's newest place, which a
word leaves at once when the two entries are empty. The ports see the same
cycles as before. The ephemeris entries are gated again.

* The bench (``signoff run --only bench``) passed 16 of 16 at LANES = 2
  (768 cycles a pass) and, in a scratch copy with LANES edited, at
  LANES = 3 (512).
* The top and infrastructure unit benches passed, the ephemeris loader's
  among them.
* CI on b9f6ef4 (clean clone, empty HOME) passed in 1,258 s, beside the
  partition's layout. Mutants caught 28 of 30 and 16 of 20, with the
  survivors 16, 28, 90, 100, 103 and 104 as before.

The 196 stream pins stood two tracks apart and took 19 um of the east
column's 50 um, where top-16's ECO routes overflowed. Four tracks apart they
run from x = 588.4 to 637.6 um.

Partition
---------

part-14 is the partition of main built again on a new machine. No
partition RTL or script has changed since part-13, and it gave the same
figures: setup +7.9 ps and hold +6.4 ps at SS. Its detailed route took
4,358 s beside the top's early placement and a CI run (part-13: 1,785 s).

Top
---

top-17 is the top of b9f6ef4 on part-14's views.

.. list-table::
   :header-rows: 1

   * - step
     - top-17 setup / hold (ps)
     - top-16 setup / hold (ps)
   * - placement
     - -1.2 / +10.1
     - -2.6 / +26.6
   * - clock tree and repair
     - -0.2 / +10.0
     - -51.1 / +10.0
   * - global routes, after repair
     - -95.9 / -24.2
     - -79.5 / -12.9
   * - routed and extracted, before the ECO rounds
     - -87.1 / -62.1
     - -125.3 / -19.4

The global-route repair started at -63.2 ps on the enable of the root gate
of ``u_part0`` and put in 1,237 hold buffers. The routed database, timed at
SS with the ECO stage's extraction, read::

   u_merge.entry_data[132]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1474.90 1562.01  -87.11 (VIOLATED)
   u_merge.entry_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1476.93 1562.07  -85.14 (VIOLATED)
   atm_iono[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1511.05 1579.52  -68.46 (VIOLATED)

The merge's select register ``u_merge.read_entry[0]`` is clocked at
662.5 ps and the entry it loads at 519.3 ps, so 143 ps of the cycle go to
skew. Its one-hot select passes four buffers to 56 and 26 loads and two
buffers on the way to the entry. Five pins were over the slew limit, at most
13.3 ps (``_67334_/C``), nothing like 1f21e3e's 2.266 ns.

The first ECO round moved 534 port registers toward their mean (599 ps),
most of them the vehicle port registers, which came 41 to 57 ps after it.
It brought setup to -25.6 ps on estimated parasitics (worst ``atm_iono[14]``),
put in 634 hold buffers and 165 for the shift hold of the partitions' scan
inputs, and its global route ended with no congestion. Its detailed route
went from 16,427 violations in the first iteration to 0 in the tenth
(4,735 s for the stage). The second round's extraction of that database
read::

   setup_wns_ps       -35.0
   setup_tns_ps       -177.4
   hold_slack_ps      -10.7
   max_slew_viol      3

.. list-table::
   :header-rows: 1

   * - after the first ECO round
     - top-17 setup / hold (ps)
     - top-16 setup / hold (ps)
     - top-13 setup / hold (ps)
   * - routed and extracted
     - -35.0 / -10.7
     - -91.2 / -2.0 (copy of the stage)
     - -52.3

The worst path now runs from ``pass_parts[1]`` through the down bus's
pending logic to the enable of gate ``_68573_`` (ICGx8DC), whose last
driver, a NOR2x1 on eight loads, gives it 216 ps of slew and so 94 ps of
setup (-35.0 ps). Next come the ionosphere multiply-add's low product
(-14.8 ps) and the tropospheric head word (-8.3 ps). The three slew misses
are the test enables of gate ``_68515_`` and its copies, at most 8.6 ps
over. The second round was running when the work stopped. The rounds after
it, the top's sign-off, flat timing, the project checks and a clean-clone
``make signoff`` were not run.
