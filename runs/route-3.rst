Top routing, third pass
=======================

grt-top-3: what held the global route
-------------------------------------

grt-top-3 is a global route of cts-top-14 with five extra iterations and
congestion allowed, eight threads. The non-default rules of the 122 clock nets
were taken off first, because with them the router spent each round of five
iterations on dropping one more rule (GRT-0273) and grt-top-2 never finished.

::

   Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M2        994002  247344     24.88%      9 /  0 / 2475
   M3       1250147  225757     18.06%      0 / 10 / 1478
   M4        962015  197896     20.57%      7 /  1 / 1702
   M5        922798   62020      6.72%      0 /  5 / 568
   M6        627947  121962     19.42%      6 /  0 / 773
   M7        555913   12850      2.31%      0 /  2 / 17
   Total    5312822  867829     16.33%     22 / 18 / 7013

We binned the congestion report by 25 x 20 um windows. Two causes account
for almost all of it:

- 6,247 in the pocket west of the trajectory SRAM (x 575 to 625 um, y 180 um
  to the north edge). The SRAM stood in the northeast corner with its 515 pins
  facing a 16 um gap beside partition 3, and the vehicle and ephemeris inputs
  came down into the same gap. The gap held 3,292 hold buffers.
- 738 on two nets, 369 gcells each, that run from the south channel straight
  over partition 1 to the north strip: the clock root wire from the tree
  builder's repeater at (212, 5.7) to its root buffer at (306.8, 220.9), and a
  repair wire buffered at both ends of the same line. Over a partition the
  router finds no vertical capacity in gcells under an M7 strap, and it did not
  move these nets sideways within five iterations.

The hold buffers in the pocket came from the port budgets. The SDC takes the
register nearest the mean clock arrival as the reference of every port delay,
and ``cts_repair.tcl`` read the SDC before the parasitics were estimated, so
that the reference was picked from arrivals without wires. With the SDC read
after the parasitics, the reference sits at 845 ps at SS, and one vehicle
input of cts-top-14 showed what the wrong reference had done::

   veh_data[99] -> u_traj.high_beat[99]   17 hold buffers on the path
   hold at FF                              +240.5 ps
   setup at SS                            -414.7 ps

Fixes
-----

- ``cts_repair.tcl`` and ``route.tcl`` estimate parasitics before they read
  the SDC.
- ``flow/prp_top/channels.tcl`` sends every net that would cross a partition
  from the south channel to the north strip through two repeaters at the ends
  of the nearest channel. It runs on the clock nets after the tree is
  legalized, and on all nets after each repair.

cts-top-15: the reference alone
-------------------------------

cts-top-15 repeated the repair stage of cts-top-14 with the SDC read after the
parasitics. Hold buffers fell only from 7,384 to 6,686 (2,595 of them still in
the pocket), and setup was -115.3 ps, so the port reference was not the main
cause. The clock paths of the latest registers showed two faults in the leaf
balance of ``clock_leaves.tcl``:

- The two atmosphere SRAM clock pins had been hung on one branch net, which
  then carried 53.8 fF, and every leaf below it ended about 100 ps past the
  balance target (``u_traj.current[0][103]`` at 964.5 ps against 818 ps).
- The ungated branch reached its leaves at about 370 ps, so each of its leaves
  got its own chain of up to 16 buffers (2,010 balance buffers in the north
  strip), and legalizing the stacked chains spread the leaves again.

The balance now puts a delay that every leaf below a pin needs once in front
of that pin, and only the remainder at each leaf. The SRAM clock pins move
after the balance, each behind a buffer of its own.
