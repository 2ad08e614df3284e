make signoff from a clean checkout
==================================

``make signoff`` had never run in one piece. ms-1 ran it on commit d15f33d
from a fresh clone, with an empty ``HOME``, a new build folder and nothing else
heavy on the machine, at the eight threads that were then the default for
the stages after placement.

The first attempt stopped at its first step, because the rule for the KLayout
technology file did not create the block's folder::

   FileNotFoundError: [Errno 2] No such file or directory: 'build/prp_part/klayout.lyt'

The rule now makes the folder, and ms-1 is the run after that fix.

ms-1
----

.. list-table::
   :header-rows: 1

   * - stage
     - prp_part (s)
     - prp_top (s)
   * - synthesis
     - 37
     - 16
   * - floorplan
     - 65
     - 121
   * - placement
     - 438
     - 266
   * - clock tree
     - 35
     - 100
   * - tree repair
     - 450
     - 226
   * - routing
     - 2,279 (31.3 GB)
     - 2,641 (17.4 GB)
   * - ECO
     - 104 and 3 (threshold swaps)
     - stopped after 160
   * - final views and GDS
     - 78, 13 and 3 x 40 (abstracts)
     -
   * - sign-off
     - 2,203 (10.9 GB), beside the top's layout
     -

The partition took 52 minutes from the clone to its views. The top's ECO then
stopped::

   Error: eco.tcl, 314 eco: gate _65784__copy2 found no free sites within 40 of its place

The gates moved for CLK pin access were a fixed list taken from the DRC run of
route-top-5 (so-top-6d), and on ms-1's placement one of them had no free site
nearby. That placement needed no move at all: the ECO now finds the gates from
the routed wires (``eco-3.rst``), and on ms-1's routed top it finds none. ms-1
was stopped there. The checks that ran without the top's layout gave:

* ``check-utilization``: 52.34% PASS.
* ``check-reset-x``: Icarus 13 stopped with a segmentation fault before its
  first output. The cause is in the SRAM models (below).
* ``check-flat`` and ``check-ir``: could not run without the top's sign-off.

so-part-6
---------

The partition's sign-off run, beside the top's layout, read FAIL on one hold
endpoint and OPEN on its size and clock pin slew::

   FAIL  slack   hold/func/FF: -0.000822 ns, clock_wdata[3]$_DFF_P_/QN to
                 u_sram_clock.u_macro/wd_in[3]; 1 of 21166 endpoints
   OPEN  size    81798 cells (at most 78000)
   OPEN  clocks  slew/func/TT: 71.261 ps (at most 60), u_correct.valid_4$_DFF_P_/CLK; 2 of 10351

eco-part-5 had passed hold by 0.1 ps on the same kind of path, so this is the
same partition landing a little differently. The path ends on 5 BUFx2 hold
buffers that are RVT already, and the ECO's hold swap took the last cell of
such a path even when it had nothing slower to give. It now passes those cells
over. eco-part-6 ran the new swap on ms-1's routed partition: 31 RVT swaps
against 1, and FF hold at the ECO's own extraction -3.8 ps before and -0.0 ps
after, with setup at +5.6 ps. Sign-off was not run on it.

The SRAM clock pin on that path is on a leaf with 21 registers and arrives
35 ps after the leaf buffer's output, which is the late SRAM clock that the
new SRAM clock leaves remove (``synth-2.rst``).

Reset X check
-------------

The SRAM models count accesses through a package of the bench. Its
access-domain function returned from inside two loops, and Icarus 13 jumped to
a null address on that return (``vthread_run`` from ``of_FORK``, seen in gdb
on a bench of one SRAM model). The function now keeps its result in a
variable. With that, the check reaches a verdict for the first time::

   reset_x: cycle 9 at 101000 ps, unknown: res_last res_rate_valid
   reset_x: FAIL 400 of 400 cycles with an unknown control output

``res_last`` and ``res_rate_valid`` come from the merge's two result entries,
which hold payload without a reset, like ``res_data``, and the check counts
them as control outputs. The miss is listed in ``signoff/pending``. The check's
bad case still fails with exit 1.

ms-2
----

ms-2 ran ``make signoff`` on commit 1dd06fc from a fresh clone, with the new
synthesis (Han-Carlson adders in the partition, register names at the top),
the SRAM clock leaves, the access test and the skew bound, at twelve threads.

.. list-table::
   :header-rows: 1

   * - stage
     - prp_part (s)
     - prp_top (s)
   * - floorplan
     - 68
     - 122
   * - placement
     - 436
     - 201
   * - clock tree
     - 35
     - 93
   * - tree repair
     - 562
     - 241
   * - routing
     - 1,477 (31.0 GB)
     - 2,079 (17.7 GB)
   * - ECO
     - 93 and 3
     - stopped at its start
   * - final views
     - 71 and 3 x 38 (abstracts)
     -
   * - sign-off
     - 2,331 (12.1 GB), beside the top's layout
     -

The partition reached its views 44 minutes after the clone. ms-2 was stopped
after the top's routing stage, because a make signoff run could not finish
in the time left, and the machine was needed for the fixes below.

so-part-7, the partition's sign-off in ms-2, passes size (74,762 cells) and
clocks, where so-part-6 had failed both, and hold. It fails on::

   FAIL  slack       setup/func/SS: -0.002366 ns, g_lane[0].u_lane.acc[33] to
                     low_upper[18]; 1 of 21165 endpoints
                     output_setup/func/SS: -0.001118 ns, down_atm_credit; 1 of 51
   FAIL  electrical  slew/func/FF: 29 pins over; worst u_correct.carrier_extra_1[12]/SE 0.3562 ns
   FAIL  record      cell_area_um2: 12478, recorded as 13099 (and four more figures)

The slew misses are the SE pins of 73 registers on one scan-enable net,
driven by a BUFx24 across the correction unit. The record misses are the
smaller outline against ``runs/signoff.csv``.

Three fixes followed, each judged on ms-2's own databases:

* The ECO's threshold swaps read the SDC before the parasitics, so its port
  reference register could differ from sign-off's. ms-2's final report read
  ``down_atm_credit`` at -12.1 ps while its ECO saw -6.3 ps worst. With the
  SDC read after the parasitics, the ECO on ms-2's routed partition gives
  -2.4 ps after its swaps, the figure that sign-off then read, and hold
  +0.5 ps at FF (eco-part-7).
* Setup repair on global routes stopped at -19.4 ps after five passes. With
  ten passes and slew repaired to a 20% margin, it reaches 0.0 ps with hold at
  7.4 ps (grt-part-1, against -18.1 ps when pin swaps are also allowed).
* The top's ECO reads its SDC after the parasitics too, and again before its
  repairs.

Partition with the fixes
------------------------

route-part-4 ran the committed routing, ECO and final stages on ms-2's clock
tree, which the committed flow builds unchanged, and so-part-8 signed it off
with ``--record``, which wrote ``runs/signoff.csv`` for the new outline::

   PASS  slack       36 of 36 items passed
   FAIL  electrical  slew/func/FF: 14 pins over; worst u_correct.carrier_operand[13]$_DFF_P_/SE
                     0.33 ns (at most 0.32)
   SIGNOFF FAIL prp_part (not signed off): 25 passed; failed: electrical

Setup is +6.5 ps and hold +2.8 ps. The scan-enable net is now within the
limit at SS and TT, and 3% over at FF on 14 of its pins. It is listed in
``signoff/pending``. route-part-5 tried a 30% slew margin on the same tree
and read 20 pins at up to 0.3317 ns at FF (so-part-9e, the electrical check
alone), so the margin stays at 20%. Global routing showed no slew violation
in either run, so the net's slew grows only with the detailed routes, and the
next step is a fan-out limit on the scan-enable tree or a repair after
detailed routing. The run was not made by ``make``, and the
partition's views for the top still come from ms-2.

Top ECO with the new netlist
----------------------------

eco-top-11 ran the committed ECO stage's first round on ms-2's routed top.
The access test found no gate to move. The useful skew step read 6,266
registers on ``clk`` from 575 to 713 ps and made 7 launch moves and 165
capture buffers. The stage took 35 minutes and 17.7 GB, and the router
finished with no violations.
Final timing at SS reads -86.4 ps (TNS -6.8 ns) against -122.8 ps before the
round, with hold at +27.2 ps. The worst paths run from
``u_traj.request_epoch[10]`` through an equality compare to the enables of
five ICGx8DC copies in the east column (clock gating checks), and then from
``u_merge.turn[0]`` to the result entries (-76.9 ps). The first round on the
earlier netlist gave -34.0 ps (eco-top-9). Whether the new
synthesis, the smaller die or the new tree is behind the difference was not
traced. The second round and the top's sign-off were not run.

Not done
--------

The top's second ECO round, final views and sign-off, and the project checks
on both levels, were not reached in ms-1 or ms-2. make's wall time for the
whole target is therefore still an estimate: the partition takes 44 minutes
to its views at twelve threads, and the top's stages up to routing took
45 minutes after that.
