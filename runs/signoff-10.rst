Sign-off 10: the top on the port-fault fixes
============================================

ms-10 took the top from top-9c's tree stage through routing, its ECO rounds
and sign-off, with ``make signoff SIGNOFF_FLAGS=--record`` at d746151 on the
build folder of ms-9, whose partition (part-9b) and top placement were
current for that commit. The partition passed again, and the top failed one
check. Flat timing of that top then failed three targets. Two ECO stages on
the routed top were added for them, and the release run followed.

Record run
----------

The top's flow figures at each step, from the stages' own reports (slow
corner, with derates):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - notes
   * - global routes, before repair
     - -106.3
     - -50.5
     - 0 overflow
   * - global routes, after repair
     - -39.2
     - +3.9
     - 1,001 hold buffers
   * - routed, extracted, before the ECO rounds
     - -73.1
     - -7.0
     - route 2,084 s
   * - after the first round
     - -52.5
     - -1.9
     - 1,639 s, 1,680 nets changed
   * - after the second round
     - -5.2
     - -0.8
     - 1,789 s, 606 nets changed
   * - after 68 threshold swaps
     - +0.4
     - +21.2 (SS)
     - latency 285.6 to 657.5 ps

top-9b read -121.8 ps at the same point before its ECO rounds, on the
larger partition's views.

so-part-19, the partition's sign-off with ``--record`` beside the top's
route (four jobs, 1,782 s), gave the figures of so-part-18 exactly, as the
database was the same::

   SIGNOFF PASS prp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

so-top-21, the top's (twelve jobs, 2,149 s), failed the port skew at every
corner::

   FAIL  clocks       13 of 16 items passed, 875 s
           fail port_skew/func/SS/clk: 0.052171 ns (at most 0.05), u_seq.veh_valid_q$_SDFF_PN0_/CLK at 0.6159, mean 0.5638; 2 of 666 port registers over
           fail port_skew/func/TT/clk: 0.054348 ns (at most 0.05), u_seq.veh_valid_q$_SDFF_PN0_/CLK at 0.4974, mean 0.443; 3 of 666 port registers over
           fail port_skew/func/FF/clk: 0.055373 ns (at most 0.05), u_seq.veh_valid_q$_SDFF_PN0_/CLK at 0.4285, mean 0.3732; 3 of 666 port registers over
   SIGNOFF FAIL prp_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

Every other check passed: setup +0.4 ps at SS, hold +0.06 ps at FF, IR
1.020% (VDD) and 1.224% (VSS) against 1.9%, 199.65 mW, DRC and LVS clean,
bench 16 of 16, gate-level 24 of 24, mutants 28 of 30 and 17 of 20, coverage
99.74% and 99.48%, 39,113 cells without buffers and ties. Its record renewed
the top's rows of ``runs/signoff.csv``.

``make check-flat`` on so-part-19 and so-top-21 failed at SS and FF::

   SS  latency       615.9 ps    at most   600.0  FAIL     latest u_seq.veh_valid_q$_SDFF_PN0_/CLK
   FF  hold           -8.6 ps    at least    0.0  FAIL     (veh_valid into u_seq.veh_valid_q)
   FF  skew          104.3 ps    at most   100.0  FAIL     earliest u_part0/g_lane[1].u_lane.acc[22]$_SDFFE_PN0P_/CLK at 324.2 ps

TT passed (skew 95.5 ps, insertion 497.4 ps), and flat setup at SS was
+0.4 ps.

Causes
------

The late registers are the stream input registers ``u_seq.veh_valid_q`` and
``u_seq.eph_valid_q``, the core reset synchronizer and two sequencer flops.
The second ECO round's slew step had moved them to copies of their leaf
beside them, driven from the leaf's own input net. That net's driver sits
about 420 um from the west edge, and the copies 61 to 111 um east of it, so
their inputs had 135 to 159 ps of slew and each copy took 52 ps::

   clkbuf_1_1__f_clock_free_east_net_regs/Y            552.3  slew  31.9
   clkbuf_leaf_13_clock_free_east_net_regs_copy1/A     604.5  slew 159.0
   clkbuf_leaf_13_clock_free_east_net_regs_copy1/Y     656.9  slew  22.3
   u_seq.veh_valid_q$_SDFF_PN0_/CLK                    657.5

They put the stream input register 52 to 55 ps after the port registers'
mean, the flat insertion delay past 600 ps and the flat skew at FF past
100 ps, and the input's flat hold at FF went negative with the late capture.

Without them, 104 registers still lay past 600 ps at SS, the latest at
606.0 ps. The partition's internal latency went from 273.7 to 281.0 ps with
the fixes (so-part-16 against so-part-18), and the top balances its leaves
around the partitions' registers, so the top's latest leaves moved later by
about the same. In ms-8 the latest register was at 595.2 ps.

Fixes
-----

Two stages now run on the second round's routed database, before the
threshold swaps:

* ``flow/lib/eco_leaves.tcl`` moves each leaf copy whose input edge is
  slower than 100 ps halfway towards its driver, repairs slew to a 10%
  margin and hold to 10 ps as the second round does, and routes the block
  again on the guides. Its first form kept the other wires and routed only
  the changed nets, but the router took every net again over its own wires
  (769,882 violations at 30% of the first pass), as the ECO rounds had found
  before. Its second form, without the repairs, routed clean in 1,579 s, but
  the new routes put a scan enable net at 327.5 ps of slew (at most 320;
  313.3 ps in so-top-21), so the repairs were added.
* ``flow/lib/eco_clock_vt.tcl`` gives the fast flavour to the clock root
  buffer ahead of the first branch, to the leaf drivers, buffers and gates,
  of every register later than 637 ps of late arrival (about 597 ps of
  insertion delay), where the registers keep 5 ps of hold slack on what
  they launch, and to the register that launches a path within 3 ps of
  failing setup. Its first form also asked 5 ps of setup slack of the
  late registers, and kept one leaf whose 18 registers captured a path at
  -42.4 ps after the leaves stage's hold repair, which left the latest
  register at 640.1 ps; the swap stage that follows repairs those paths, so
  the rule now asks only for hold. The swap stage
  finds cells by their plain names, and the database keeps a register named
  with a bus index with its brackets escaped, so that stage passes over such
  registers. A gate enable launched by ``u_traj.request_epoch[61]`` had kept
  -0.7 ps through it, with every other cell of its path fast already. The
  partition's swap stage has the same gap; its paths met with the cells that
  it swapped.

The form without repairs gave, in the flow's own timing at SS::

   clkbuf_leaf_13_clock_free_east_net_regs_copy1/A    565.3  slew 61.0
   u_seq.veh_valid_q$_SDFF_PN0_/CLK                   614.7   (657.5 before)

In the committed form the leaves stage buffered 4 nets for slew and put in
55 hold buffers, and routed clean in 1,578 s (20 GB). The flavour stage
swapped 15 cells and the swap stage 80. The flow's own figures at SS, for
top-10 and for top-10c, the top that the release run signs off:

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-10c
   * - setup (ps)
     - +0.4
     - +5.9
   * - hold at SS (ps)
     - +21.2
     - +20.2
   * - slew violations
     - 0
     - 0
   * - latest register, late arrival (ps)
     - 657.5
     - 637.3
   * - mean register, late arrival (ps)
     - 600.3
     - 596.2

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` at 17f9ece, on the
same build folder, found every layout stage current and began with the
sign-offs. so-part-20 passed with the release bars (twelve jobs, 857 s)::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so-top-22 met every timing check (setup +5.9 ps at SS, hold +8.9 ps at FF,
port skew under 50 ps at every corner, slew and capacitance), but the
layout checks failed::

   FAIL  lvs          6 of 7 items passed, 1384 s
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 635.556 96.237 um, ...
   FAIL  routing      5 of 20 items passed, 1792 s
           fail rules/Min_Area/M2: 21639 in .../routing/violations.txt: ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The flavour stage had written its database in the session that extracted
the parasitics, which drops the router's patches, the fault that the
partition's swap stage avoids by writing a list (eco-part-5). The stage now
writes its swaps to ``build/prp_top/reports/clockvt_swaps.txt``, and
``flow/lib/eco_clock_vt_apply.tcl`` makes them on the leaves stage's routed
database. The run was stopped there.

With the swaps made on the routed database (d35d34b: flavour stage 96 s,
its apply 7 s, threshold swaps 123 s and 5 s, final and GDS), so-top-23,
the top's sign-off with the release bars (ten jobs, 2,729 s beside
the project checks), passed::

   PASS  slack        42 of 42 items passed, 887 s
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  lvs          7 of 7 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1435 s
   PASS  routing      6 of 6 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS prp_top: 31 passed; not applicable: frozen, antenna, faults

The project checks then ran on so-part-20 and so-top-23. ``check-power``
ran as its commands one by one, its four sign-off power runs beside the
top's sign-off and its scripts after it, and ``check-flat``, ``check-ir``
and ``make handoff`` followed as make targets:

.. code-block:: text

   check_clock_gates: PASS 100.0% of flops gated, limit 90.0%      (prp_part)
   check_clock_gates: PASS 98.5% of flops gated, limit 90.0%       (prp_top)
   check_vt_share: PASS SLVT 5.3% of standard cells, limit 35.0%   (prp_part)
   check_vt_share: PASS SLVT 4.9% of standard cells, limit 35.0%   (prp_top)
   check_utilization: PASS 52.95%, target 53.0% +- 1.5 points
   reset_x: PASS no control output unknown in 400 cycles from 32 cycles after reset
   scan: PASS 20 chains
   flat_timing:   latency       596.9 ps    at most   600.0  PASS     latest u_atm.out_tail[0]$_SDFFE_PN0P_/CLK   (SS)
   flat_timing:   hold            3.0 ps    at least    0.0  PASS   (FF, shift)
   flat_timing:   skew           73.6 ps    at most   100.0  PASS   (FF)
   idle         3.582 mW of 69.547 mW at full load: 5.2% (at most 15%) PASS
   partial     25.518 mW of 69.547 mW at full load: 36.7% (at most 45%) PASS
   top 1.215%, partition 0.390% at the partial run's power
   combined at 1.25 times load: 2.007% (at most 3.0%)
   top 1.224%, partition 0.390% at the workload run's power
   combined at 1.25 times load: 2.018% (at most 3.0%)
   handoff: 24 files in build/handoff

Every corner and mode of ``check-flat`` passed: insertion delay 596.9,
467.7 and 397.1 ps and skew 68.7, 67.8 and 73.6 ps at SS, TT and FF.

.. list-table:: the top before and after the closing stages
   :header-rows: 1

   * - figure
     - so-top-21 and its flat timing
     - so-top-23 and its flat timing
   * - setup at SS (ps)
     - +0.4
     - +5.9
   * - hold at FF (ps)
     - +0.06
     - +8.9
   * - port skew at SS, TT, FF (ps)
     - 52.2, 54.3, 55.4
     - 32.1, 22.4, 24.4
   * - flat insertion delay at SS (ps)
     - 615.9
     - 596.9
   * - flat skew at FF (ps)
     - 104.3
     - 73.6
   * - flat hold at FF (ps)
     - -8.6
     - +3.0
   * - power at full load, TT (mW)
     - 199.65
     - 199.7
   * - static drop, VDD and VSS
     - 1.020% and 1.224%
     - 1.019% and 1.224%

Not checked in ms-10: the DRC windows that the deck did not draw, real SRAM
layouts, and a rebuild of d35d34b from a clean clone. The top's mutant
survivors 16, 28, 90, 101 and 103 are those of ``runs/bench-5.rst``.
