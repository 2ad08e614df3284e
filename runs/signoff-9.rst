Sign-off 9: layout of the port-fault fixes
==========================================

ms-9 laid out both levels again for the RTL that mends release 1.0's five port
faults (``bench-5.rst``), in a clone under ``/var/cache`` at twelve threads.
The partition passed sign-off on its kept outline (so-part-18), but no top
and no release was signed off. Three things stopped it, each now fixed in
the tree:

* the top's first layout missed setup by 170.9 ps on global routes, from the
  first form of the trajectory buffer's cancel,
* the bench had become too slow to build for sign-off's gate-level runs and
  mutants,
* the partition, sized afresh from its larger netlist, broke the
  specification's area goal, and the top's die followed it.

Top, first layout
-----------------

The first top (RTL of c2421ad) placed at -2.7 ps, and then read -128.7 ps
(TNS -40.2 ns) after the tree stage's repair and -170.9 ps (TNS -98.0 ns)
on global routes. A timing session on the tree stage's database with
placement parasitics put 664 failing endpoints on the D pins of
``u_traj.current`` and 89 on the enables of their gate copies::

   EP 664 u_traj.current[*][*]$_DFF_P_/D
   EP  89 _N__copy*/ENA
   ...
   u_traj.request_epoch[62] -> XOR2 -> AND chain of the head compare -> ... -> _72058__copy14/ENA   -130.9 ps

The cancel loaded the committed copy into the current samples, and
synthesis picked the head compare's result as the select of all 912
current-sample muxes instead of the cancel, so the compare's output fanned
out to every bit. The cancel now marks each element as restored, and the
element reads its committed copy until its next pop, so the current samples
are loaded only by pops, as in release 1.0. The chosen sample's position and
velocity are copied a cycle after the head decision, which also keeps the
element select out of the multiply (ec2c365). The first top was stopped in
detailed routing.

Bench
-----

The first partition sign-off at 510ca11 was stopped after about 50 minutes in its
bench, gate-level and mutant checks. Verilator built every test into one
coroutine of 46 MB of C++, and each gate-level run and each mutant builds it
again. With one initial block per run (1320f3b) the bench builds and runs
in 50 s, against 653 s (``bench-5.rst``).

Partition
---------

The partition (RTL of c2421ad, unchanged since) went through the flow, with
these figures from the flow's own reports:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - notes
   * - tree stage and its repair
     - -21.0 (TNS -0.63 ns)
     - +10.0
     - skew 47.2 ps
   * - routed, extracted
     - -9.2
     - +1.7
     - 0 router violations, route 2,834 s
   * - after 34 threshold swaps
     - +4.2
     - +5.6
     - latency 265.4 to 319.4 ps, skew 54.0 ps

The floorplan sized the outline from the netlist, as it had since synth-2::

   floorplan: cells 11612 um2, macros 2468 um2, outline 141.264 x 206.280 um

so-part-17, the partition's sign-off with ``--record`` at 1320f3b::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 29140 (at most 28900)
   SIGNOFF FAIL prp_part (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +4.2 ps at SS, hold +3.9 ps at FF, clock
latency 273.2 ps with 51.1 ps of skew, port skew 23.5 ps, IR 0.489% (limit
0.5%), 42.48 mW, 0 DRC violations, bench 15 of 15, gate-level 24 of 24,
mutants 27 of 30 and 20 of 20, coverage 99.64% of lines and 99.32% of
branches, 79,685 synthesized cells and 52.7% utilization. Its record was not
kept, since the layout cannot be signed off.

The outline now stays at 140.832 x 205.200 um, and the floorplan script stops
if a netlist would fill it past 54.5% (e0477f5). The fixes' netlist fills it
to 53.3% by the script's estimate::

   floorplan: cells 11612 um2, macros 2468 um2, sized 141.264 x 206.280 um, kept 140.832 x 205.200 um at 53.3%

The IR margin is thin: 0.489% against 0.5% on the larger outline, where
ms-8 read 0.437%.

Partition at the kept outline
-----------------------------

part-9b is the same partition on the kept outline (e0477f5), with nothing
else running beside its route:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - notes
   * - tree stage and its repair
     - -0.1
     - +10.0
     - skew 27.9 ps, 52.7% utilization
   * - routed
     -
     -
     - 0 router violations, route 1,519 s, 52.9% utilization
   * - after 8 threshold swaps
     - +4.4
     - +21.8
     - latency 285.0 to 323.5 ps, skew 38.5 ps

The partition took 51 minutes from its floorplan to its GDS.

so-part-18, its sign-off with ``--record`` at e0477f5 (ten jobs, 881 s)::

   PASS  slack        36 of 36 items passed, 236 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS prp_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: the partition before and after the fixes
   :header-rows: 1

   * - figure
     - so-part-16 (release 1.0)
     - so-part-18
   * - setup at SS (ps)
     - +4.0
     - +4.4
   * - hold at FF (ps)
     - +4.4
     - +4.0
   * - clock latency and skew at SS (ps)
     - 273.7 and 54.9
     - 281.0 and 34.3
   * - port skew at SS (ps)
     - 19.3
     - 15.7
   * - static drop
     - 0.437%
     - 0.390%
   * - power at full load, TT (mW)
     - 42.08
     - 41.89
   * - synthesized cells
     - 79,038
     - 79,685
   * - utilization
     - 52.60%
     - 52.95%
   * - mutants caught, all and control
     - 90% and 100%
     - 90% and 100%
   * - DRC violations
     - 0
     - 0

The record renewed the partition's rows of ``runs/signoff.csv``. The top's
rows are still those of so-top-17 (release 1.0), and a top run with the
fixes will move them by more than 2% (its cells alone grow by the committed
copy of the current samples), so the top needs a ``--record`` run before its
release run. The release bars and the flat and project checks were not run
on part-9b.

Top, second layout
------------------

The second top (RTL of ec2c365) on the larger partition's views:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - TNS (ns)
     - hold (ps)
   * - placement
     - -0.4
     - -0.0005
     - +12.5
   * - tree stage and its repair
     - -12.0
     - -0.023
     - +10.0
   * - global routes, after setup repair (repair's own figure)
     - -6.5
     - -0.010
     -
   * - global routes, after hold repair
     - -100.8
     - -2.83
     - +0.9
   * - routed, extracted, before the ECO rounds
     - -121.8
     - -6.41
     - -6.9

A timing session on the routed database with its own extraction grouped the
misses::

   EP    17   -121.8 down_data[*]$_DFF_P_/D
   EP    66    -89.7 _N__copy*/ENA
   EP    97    -64.7 u_merge.entry_data[*]$_DFF_P_/D
   EP    25    -53.3 u_traj.chosen_pos[*][*]$_SDFF_PN0_/D
   EP    14    -41.7 u_traj.chosen_vel[*][*]$_SDFF_PN0_/D

The worst paths launch at 600 to 618 ps and capture at 498 to 545 ps, so
most of each miss is leaf skew that the first ECO round balances. In ms-6 the
same stage read -9.3 ps on global routes, so the second top starts its ECO
rounds further behind. Its die followed the larger partition to 640.224 x
239.760 um (153,498 um2, against at most 152,400), and it was stopped in its
first ECO round.

Top on the kept outline
-----------------------

top-9c, the top on part-9b's views (288d3ff), was started at the end of the
session. Its die is 638.496 x 238.680 um again. It placed at -0.1 ps (hold
+12.4 ps) and read -12.4 ps (TNS -0.084 ns) after its tree stage's repair,
like top-9b at that stage, and it ended with the session in routing.

What is open
------------

* The top has not been routed on part-9b, and no release run has been
  made. The next run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
  clone, the record committed, then the release run.
* Whether the top closes after its ECO rounds with the new RTL is not known.
