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

cts-top-16 and cts-top-17: the tree on the new floorplan
--------------------------------------------------------

place-top-10 moved the trajectory SRAM below the north strip (placement slack
-0.2 ps, against -24.1 ps in place-top-9). cts-top-16 built the tree with the
shared balance delays, the SRAM clock buffers and the clock nets sent through
the channels. Its leaves were balanced to 1,134 ps with 717 buffers, but the
clock path of the latest leaf showed why the target had risen: a branch point
of the top's own tree had been legalized into the south channel, between a
driver and loads in the north strip, and the two channel crossings on that
branch took about 300 ps::

   clkbuf_1_1_0_top_clk/Y         493.8   north strip
   channel_repeater_0_far/Y       604.4   down to the south channel
   clkbuf_1_1_1_top_clk/Y         623.5
   channel_repeater_1_far/Y       736.4   back up to the north strip

cts-top-17 moves such a buffer to the side where most of its driver and loads
stand before the crossings are counted (three buffers moved, three nets sent
through the channels). It was balanced to 928 ps with 640 buffers, and the
repair stage then needed 3,491 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-top-14
     - cts-top-15
     - cts-top-17
   * - setup WNS (ps)
     - -107.8
     - -115.3
     - -156.9 (``veh_valid`` input)
   * - setup TNS (ns)
     - -19.3
     - -19.3
     - -3.1
   * - hold buffers
     - 7,384
     - 6,686
     - 3,491
   * - balance buffers
     - 2,098
     - 2,098
     - 640
   * - register latency at SS (ps)
     - 455 to 965
     - 455 to 965
     - 870 to 972
   * - cells
     - 57,584
     - 56,887
     - 52,528
   * - cell area (um2)
     - 7,315
     - 7,264
     - 6,910

The worst paths of cts-top-17 are the vehicle inputs. Their budget counts from
the reference register at its late arrival (932.2 ps for ``u_down.wr_addr[5]``),
while the capturing register is timed at its early arrival with the 5% derate
(808.1 ps for ``u_seq.veh_accept_ready``). At this insertion delay the
derates alone cost about 90 ps on every port path, and the hold repair at FF
for the same reason put up to six buffers on each input. The insertion delay
is therefore what now limits the port paths, as well as being a target of its
own.

route-top-2 to route-top-4: global route and repair
---------------------------------------------------

route-top-2 started from cts-top-17 and was stopped in its global route: after
50 extra iterations the router began to drop clock rules one net at a time
(GRT-0273), each followed by another round of iterations. A global route of
the same database with the rules off showed why (grt-top-4, five iterations)::

   Total    5313750  802845  15.11%   1 / 1 / 378

369 of the 378 came from one net (``net15638``) that a repair buffer in the
south channel drove to one in the north strip, over partition 1. Repair
buffers are placed where the timer wants them and become legal only at the
next detailed placement, so the channel step of the tree stage, which ran
before it, could not see the net. The channel step now runs after
legalization, and once more before global routing, where it found three
such nets in cts-top-17.

route-top-3 then reached zero overflow in 19 minutes, with one clock rule
dropped on the way, and stopped at the first repair on the global routes::

   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 43 EST-0104

Three short trials on the same database, each up to that repair, showed the
cause. With the placement parasitics estimated before the SDC was read (the
order that the tree stage now uses), the error came back whether or not the
parasitics were estimated again after ``global_route -start_incremental``.
With the SDC read first, as before, repair went through. ``route.tcl`` reads
the SDC first again, and takes the clock rules off before global routing, so
that the router no longer drops them one by one. With the rules off, global
routing took 1.6 minutes instead of 19 and still reached zero overflow.

cts-top-18: a trunk for the partition gates (trial)
---------------------------------------------------

The partitions set the balance target of cts-top-17 (their registers at about
951 ps at SS), because their gates took the clock from the tree builder's root
in the north strip, back down a channel. cts-top-18 was a trial in a copy of
the repository: the four partition gates hung on a chain of BUFx24 repeaters
along the south channel, fed from the clock pin and joined to it only after
the tree was built. The gates then saw the clock at 673 to 690 ps, the leaves
were balanced to 899 ps (928 ps in cts-top-17) with 662 buffers, and the
latest leaf came from the top's own tree, whose path from the clock pin to its
root alone took about 260 ps. The gain was too small for another repair and
routing run in this pass, and the trunk was not taken into the flow. The
insertion delay needs the top's own tree rebuilt from a root near the pin.

route-top-4: the top routed
---------------------------

route-top-4 (``make``'s route, final and GDS steps, eight threads) routed
cts-top-17 to the end. The channel step sent three repair nets through the
channels, global routing reached zero overflow in 50 seconds, and the
detailed router cleared its violations in seven iterations::

   Number of violations = 13903, 2008, 1634, 172, 25, 25, 0
   route 3363.82 s 17768396 kB

.. list-table::
   :header-rows: 1

   * - figure
     - global routes
     - after repair
     - final extraction (SS)
   * - setup WNS (ps)
     - -209.2
     - -141.1
     - -193.8
   * - setup TNS (ns)
     - -9.7
     - -8.0
     - -19.4
   * - hold (ps)
     - -60.6
     - -17.3 (1,597 more hold buffers, the repair's cap)
     - -69.2
   * - slew violations
     - 156
     - 20
     - 82
   * - cells before fill
     - 52,534
     - 54,293
     - 54,293

The worst setup paths at the final stage run from an ungated sequencer
register through about 20 levels of logic, two of them hold buffers, to the
ephemeris loader's ionosphere and troposphere staging registers (-193.8 ps).
They were within 0.2 ps at placement with ideal clocks, so the propagated
clock and the hold buffers on shared logic cost them close to 200 ps. Register
latencies reach 1,038 ps from the ``clk`` pin.

The buffer that each SRAM clock pin hangs on and its output net had the same
name, which every netlist reader at sign-off rejected (Yosys: "Cannot add
cell ... because a signal with the same name was already created"). The three
nets were renamed in the routed database by a short script before the final
stage was run again, and ``clock_leaves.tcl`` now names the net apart from
the buffer. A rename leaves wires and cells as they were, but a rebuild from
the committed scripts has not been run to confirm it.

Stage times of the top
----------------------

These are the wall times of the stages that built route-top-4 and so-top-1,
each started on its own, on this machine's 15 cores (eight threads from the
tree stage on). They are not from one ``make signoff`` run, which has not been
made yet.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
   * - floorplan
     - 183
     - 2.8
   * - placement
     - 333
     - 2.1
   * - clock tree
     - 177
     - 1.8
   * - tree repair
     - 711
     - 2.0
   * - routing
     - 3,364
     - 17.8
   * - final views
     - 60
     - 2.1
   * - sign-off without DRC
     - 1,115
     -
