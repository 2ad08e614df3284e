Sign-off 15: top-17's later ECO rounds
======================================

We carried top-17 (b9f6ef4 on part-14's views, see ``signoff-14.rst``)
from its first ECO round's database to its final database, in the build
folder of the working tree with twelve threads, and signed off both levels.
It was not a clean-clone release run.

Partition
---------

so-part-26 is the sign-off of part-14 with the release bars, run with
three jobs beside the top's second ECO round. It gave SIGNOFF PASS with 29
checks passed in 5,704 s::

   PASS  mutants      2 of 2 items passed, 5692 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +7.9 ps and hold +5.4 ps (FF), mutants 27 of 30 (90%) and 20 of
20 in control, 42.85 mW, as so-part-25 on part-13.

Second ECO round
----------------

The second round started from -35.0 ps and repaired to +9.5 ps on its
estimate (48 cells resized, 2 cloned, 25 slew buffers, 274 + 7 hold
buffers). Its detailed route went from 11,716 violations to 0 in eight
iterations, and the stage took 5,251 s. The leaves stage's extraction of
that database, timed at SS, read::

   u_seq.veh_accept_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1495.77 1610.57 -114.80 (VIOLATED)
   u_traj.occupancy[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1516.79 1619.13 -102.34 (VIOLATED)
   u_traj.occupancy[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1522.11 1620.16  -98.06 (VIOLATED)

with a TNS of -0.60 ns, hold +3.8 ps at SS and no slew miss. The path runs
from ``veh_valid`` through four hold buffers, the input buffer and a wire
buffer to the sample count and the accept flag::

   veh_valid (in)
   hold20878/Y (BUFx2_ASAP7_75t_R)   33.1
   hold18252/Y (BUFx2_ASAP7_75t_R)   30.5
   hold20879/Y (BUFx2_ASAP7_75t_R)   29.2
   input13729/Y (BUFx2_ASAP7_75t_SL) 30.8
   hold20880/Y (BUFx2_ASAP7_75t_R)   58.6
   wire20872/Y (BUFx2_ASAP7_75t_L)   67.7

On the same database the hold slack from ``veh_valid`` was at least
193.0 ps at SS in the functional mode with the ECO's 25 ps less input delay,
and 217.0 ps in shift with ``scan_mode`` free. The round's slew repair had
split the net behind the input buffer (``wire20872``), and the new nets had
no parasitics until they were routed, so the hold repair saw those paths
without their wires and buffered the port.

The leaves stage now takes out a hold buffer on a path that misses setup
while its hold slack, in both modes as the stage repairs them, stays 20 ps
above its delay (87d0dd5). On the second round's database it took out
three of the twelve such buffers::

   leaves: hold20878 taken out, setup -116.1 ps, hold 62.3 ps, delay 13.2 ps
   leaves: hold20879 taken out, setup -82.5 ps, hold 48.5 ps, delay 11.7 ps
   leaves: hold18252 taken out, setup -51.9 ps, hold 36.1 ps, delay 12.1 ps

The hold figures there are those of FF, where ``hold20880`` could not go
too. A copy of the step, timed before routing, read -21.3 ps at
``u_seq.veh_accept_ready``.

Last stages
-----------

The leaves stage took 4,604 s, its detailed route from 11,677 violations
to 0 in eight iterations. The flavour stage, the threshold swaps and the
final stage followed. The swap stage's extraction read -21.6 ps before its
swaps, and the final stage::

   setup_wns_ps       0.0
   setup_slack_ps     11.3
   hold_slack_ps      15.7
   max_slew_viol      0
   clock_latency_max_ps 670.0

.. list-table::
   :header-rows: 1

   * - database
     - setup / hold at SS (ps)
   * - routed, before the ECO rounds
     - -87.1 / -62.1
   * - after the first ECO round
     - -35.0 / -10.7
   * - after the second ECO round
     - -114.8 / +3.8
   * - after the leaves stage, before the threshold swaps
     - -21.6 / +8.1
   * - final
     - +11.3 / +15.7

Top sign-off
------------

so-top-25 is the sign-off of that final database with ``--record``, twelve
jobs, 4,357 s. Every check passed on the design. The run failed only on the
five pending rows that 1f21e3e's figures had put in ``signoff/pending``,
since nothing failed under them any longer::

   FAIL  electrical   13 of 14 items passed, 1176 s
           fail pending/*: nothing fails under the pending row prp_top:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 1476 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row prp_top:clocks:port_skew/func/SS/clk: remove the row
   FAIL  drc          3 of 4 items passed, 4342 s
           fail pending/rule/V1.S.2: nothing fails under the pending row prp_top:drc:rule/V1.S.2: remove the row

The same held for ``prp_top:slack`` and ``prp_top:record``. The five rows
are removed. The run renewed the top's record in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - so-top-25
     - 1f21e3e, clean checkout
   * - setup at SS
     - +11.3 ps
     - -503.2 ps
   * - hold (worst, FF)
     - +8.1 ps
     -
   * - slew
     - no pin over the limit at any corner
     - 2.266 ns at ``wire19345/A``
   * - port skew at SS
     - 24.0 ps
     - 52.0 ps
   * - DRC
     - 0 markers beyond a stock block's
     - one V1.S.2 marker
   * - power (TT, full load)
     - 205.79 mW
     - 204.23 mW
   * - synthesized cells
     - 39,984
     - 39,873

Other figures of so-top-25: clock skew 69.5 ps and mean register arrival
588.0 ps at SS, IR drop 1.219%, mutants 28 of 30 (93.3%) and 16 of 20 in
control, coverage 99.75% of lines and 99.50% of branches.

We did not rebuild 1f21e3e, so the cause of its -503.2 ps and its 2.266 ns
edge is not established. That top had its stream pins two tracks apart, and
its ECO global routes ran on with congestion beside them, where its V1.S.2
marker lies. None of top-17's three later global routes reported
congestion.

Project checks on these databases
---------------------------------

* ``check-clock-gates``: 98.5% of the design's flops gated, partition 100%.
* ``check-vt``: SLVT 6.8% of the partition's cells and 5.9% of the top's.
* ``check-utilization``: 53.63%.
* ``check-reset-x``: pass.
* ``check-scan``: 20 chains pass.

``check-flat`` on so-part-26 and so-top-25 failed on the insertion delay
at SS, in both modes::

   SS     func   11.3 PASS    15.7 PASS    628.7 FAIL    79.5 PASS    0.0 PASS    FAIL
   FF     func  234.0 reported  5.4 PASS   429.9 PASS    88.2 PASS    0.0 PASS    PASS

The latest register is ``atm_tropo[0]`` at 628.7 ps, against 600 ps. Setup,
hold and skew pass at every corner and mode (hold +5.4 ps at FF, skew at
most 88.2 ps). The miss stands in ``signoff/pending`` under
``flat_timing``.

Not run in this record: ``check-power``, ``check-ir``, ``make handoff`` and
a clean-clone ``make signoff`` with the release bars. The top's sign-off was
run without the release bars, since the command takes ``--record`` and
``--release`` only apart. CI on 6eeadfa (clean clone, empty HOME) passed in
1,141 s.
