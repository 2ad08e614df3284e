Sign-off 7: the partitions' clock in the top's ECO, and ms-7
============================================================

ms-6c signed off both levels, but flat timing missed the skew target at SS
(101.8 ps, from ``u_part3``'s earliest register at 498.0 ps to the top's
latest at 599.8 ps) and the stream inputs' hold at FF (-12.7 ps). This record
covers the cause, three changes to the top's ECO, and ms-7, the run that
measured them.

Partition latency as the top sees it
------------------------------------

The tree stage and the ECO both took a partition's internal latency as the
midpoint of its final timing's minimum and maximum, 290.3 ps at SS with
derates. The last run record blamed the midpoint and put the registers' mean
at about 253 ps. That was wrong: the partition's own final timing gives a mean
of 296.4 ps (eco-s13a, the report line that ``final.tcl`` now writes).

The offset comes from the partition's constraints, which drive its clock port
with a BUFx4 like every other input. The first loads of the port's net see the
clock at 28.2 and 39.9 ps with a 69 ps edge. In the top, the partition's pin
is driven by its root gate, which the top's own timing already counts. Flat
timing of ms-6c against the top's extracted timing of the same database reads
the partition's registers 265.9 to 266.0 ps after its pin, at all four
partitions:

.. list-table:: SS, late arrivals with derates, ms-6c
   :header-rows: 1

   * - partition
     - pin, top's timing (ps)
     - registers' mean, flat (ps)
     - difference (ps)
   * - ``u_part0``
     - 319.7
     - 585.6
     - 265.9
   * - ``u_part1``
     - 324.0
     - 590.0
     - 266.0
   * - ``u_part2``
     - 327.5
     - 593.4
     - 265.9
   * - ``u_part3``
     - 305.2
     - 571.1
     - 265.9

The partition's mean less the arrival at the first load of its clock port is
268.2 ps, within 2.3 ps of the flat figure. The ECO now takes that (c340d07).
In the first round it brings each partition to within one 20 ps step before
the top's mean register arrival, by taking out balance buffers in front of its
gate while it is after the top's mean, or by putting BUFx4 cells on its clock
pin while it is more than a step before. The tree stage keeps the midpoint: it
lands the partitions early, so that their latest registers stay under the
top's latest.

The late-leaf walk
------------------

The first ECO round's leaf balance took out only 2 balance buffers in ms-6 and
again in a trial of the new latency on ms-6's routed database (eco-s13a, at
three threads, stopped in detailed routing to free memory for ms-7). Its leaves
spread from -47 to +51 ps around the partitions' mean before the balance and
from -26 to +41 ps after it. Two faults held it back, found by logging each
stop in a trial up to the balance (eco-s13c):

* The latest leaves were walked in their order before any removal, and the
  walk ended at the first leaf that an earlier removal had brought into the
  window, so most late leaves were never looked at.
* The walk stopped at a region's ungated branch buffer (``clock_free_*``),
  with the balance chain in front of it out of reach.

With both mended and a shared buffer allowed to go wherever no leaf below it
falls more than 45 ps early (those leaves then get delay buffers of their own),
the balance took out 111 buffers and the leaves ended from -33 to +36 ps on
unrouted nets (eco-s13e, 6316519). The same trial showed no cell without a
load, after the ECO was made to take out the tie cell of a gate with a
constant enable and a leaf buffer whose clock pins all moved to copies
(eco-s13f, ac22a90).

ms-7
----

``make signoff`` ran at twelve threads in a clean clone of c340d07. Before the
top's ECO stage the clone was moved to 6316519 and then ac22a90, which change
only ``flow/lib/eco.tcl``, and the stamp of that file was written with its new
content. Every stage before the ECO is the same by content as in a clean clone
of ac22a90, and the partition's stages and the top's tree stage gave the same
databases as ms-6 (the tree stage's log line is identical).

``SIGNOFF_FLAGS="--record --release"`` was refused::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the partition's sign-off was run again by ``make signoff-part
SIGNOFF_FLAGS=--record`` in the same clone (so-part-14), and the top's by
``make signoff-top SIGNOFF_FLAGS=--record`` once its GDS was written
(so-top-16). The outer ``make signoff`` was stopped there.

so-part-14::

   SIGNOFF PASS prp_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal so-part-13's (setup +4.0 ps, hold +4.4 ps at FF, 42.1 mW).

The top's first ECO round (``eco.log``)::

   eco: top registers at 596 ps on average, partition internal latency 268 ps
   eco: u_part0 registers 17 ps after the top's, 1 of 9 chain buffers taken out (28 ps)
   eco: u_part1 registers -4 ps after the top's, 0 of 6 chain buffers taken out (0 ps)
   eco: u_part2 registers -1 ps after the top's, 0 of 4 chain buffers taken out (0 ps)
   eco: u_part3 registers -23 ps after the top's, 0 of 1 chain buffers taken out (0 ps)
   eco: u_part3 clock pin delayed by 1 buffers
   balance: 590 leaves from -47 to +51 ps around the partitions' registers at 593 ps
   balance: 111 balance buffers taken out, 136 early leaves got 145 buffers, -33 to +36 ps on unrouted nets

At the start of the second round the partitions stood -5, -1, +3 and +6 ps
from the top's mean of 593 ps. The clock moves cost the first round's repair:
it ended at -30.5 ps of setup and -9.6 ps of hold on its routes, against
-4.9 ps and +5.2 ps in ms-6. The second round ended at -25.9 ps and -5.0 ps,
and the threshold swap (60 cells) brought the top's final timing to +11.6 ps
of setup at SS.

so-top-16 failed on two items, both at registers of ``u_seq.last_epoch``::

   FAIL  slack        40 of 42 items passed, 745 s
         fail hold/func/FF: -0.002287 ns (at least 0), u_seq.last_epoch[63]$_SDFFE_PN0P_/QN to u_seq.last_epoch[47]$_SDFFE_PN0P_/SI; 2 of 13889 endpoints miss, by 0.002691 ns in all
   FAIL  clocks       14 of 16 items passed, 1034 s
         fail slew/func/TT: 86.226 ps (at most 60), u_seq.last_epoch[45]$_SDFFE_PN0P_/CLK; 6 of 6361 pins over

The second round's slew step had moved 13 slow clock pins of
``clkbuf_leaf_27_clock_free_east_net_regs`` to one copy of it at their centre.
The pins lie across the east column, so the copy drove 28 ps of wire with an
86 ps edge at TT, and the late capture clock cost the hold. Every other check
passed, setup included.

Flat timing of the first pass (flat8-s13, the top's final netlist and SS
extraction with so-part-14's partition, three threads):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - insertion delay (ps)
     - skew (ps)
   * - SS
     - +9.4
     - +11.0
     - 594.7
     - 81.2
   * - TT
     - +142.3
     - +10.3
     - 469.0
     - 79.3
   * - FF
     - +193.4
     - -5.0
     - 403.4
     - 82.6

The skew now meets 100 ps at every corner, against 101.8 ps at SS in ms-6c.
At SS the top's registers average 556.9 ps and the partitions' 546.1 to
554.8 ps, where ms-6c had 571.3 ps against 530.6 to 552.2 ps. At FF the top's
mean is still 16.7 ps after the mean of all registers, since its long wires
speed up less than the partitions' cells. The stream inputs take their
reference there and missed hold by 5.0 ps (``eph_data[45]``), along with the
two ``u_seq.last_epoch`` paths above.

Second pass
-----------

Three changes followed, each in ``flow/lib/eco.tcl``:

* A slew step's slow pins are split into groups within 20 um of a group's
  first pin, with a copy of the leaf for each group (758f891). In a trial up
  to that step on ms-7's first-round database the 13 pins went to 3 copies
  (eco-s13g).
* The stream inputs' hold is repaired against 25 ps less input delay than the
  SDC gives, in the ECO only (758f891). The same trial read -16.8 ps at FF on
  ``eph_data`` with it, so the repair has work to do there. Sign-off keeps the
  SDC's budget.
* A gate whose CLK access move finds no site within 400 sites of its row now
  searches the rows two and four above and below, and every move is by an
  odd number of sites, since an even number keeps the pin's place on the M1
  tracks (a6b9213). On the first pass's final database with its fill taken
  out, the north strip gate moved 155 sites and 4 rows down.

The clone was moved to 758f891, and ``make final-top`` ran the top again from
its first ECO round. During that round the clone was moved to a6b9213, and
the stamp of ``eco.tcl`` was written with its new content. The first round
had found no gate to move, so its database is the one that a6b9213 gives, and
the second round ran with a6b9213.

.. list-table:: the top through the ECO stages, SS and FF with each round's extraction
   :header-rows: 1

   * - point
     - ms-6 (ms-6c from the swap)
     - ms-7, first pass
     - ms-7, second pass
   * - after the first round, setup (ps)
     - -4.9
     - -30.5
     - -22.5
   * - after the first round, hold (ps)
     - +5.2
     - -9.6
     - -9.3
   * - after the second round, setup (ps)
     - -2.4
     - -25.9
     - -25.3
   * - after the second round, hold (ps)
     - +4.9
     - -5.0
     - +7.5
   * - threshold swaps
     - 61
     - 60
     - 128
   * - final, setup at SS (ps)
     - +10.3
     - +11.6
     - +13.5

The second round's log shows the new steps::

   eco: 13 clock pins of clkbuf_leaf_27_clock_free_east_net_regs moved to 3 copies of it for their slew
   eco: gate _65745__copy1 moved by -155 sites and -4 rows for its CLK access
   eco: gate _65696__copy14 moved by -1 sites and 0 rows for its CLK access

so-top-17, the top's sign-off of the second pass with ``--record``::

   SIGNOFF PASS prp_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Setup +13.5 ps at SS (``eph_valid`` to a gate copy's enable), hold +7.5 ps at
FF, the worst clock pin slew 50.6 ps at TT, port skew 37.9 ps at SS and
34.1 ps at FF (23.2 and 30.3 ps in so-top-15), IR 1.433%, 199.2 mW, DRC clean
on the 308 windows that the deck drew. The top's own registers spread 65.5 ps
at SS around a mean of 557.3 ps.

Flat timing by ``make check-flat`` on so-part-14 and so-top-17:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - insertion delay (ps)
     - skew (ps)
   * - SS
     - +9.4
     - +11.0
     - 595.2
     - 81.7
   * - TT
     - +138.3
     - +10.3
     - 472.5
     - 82.8
   * - FF
     - +185.7
     - +5.1
     - 403.7
     - 83.1

In shift mode flat hold is +11.0, +10.3 and +1.6 ps at SS, TT and FF, and
setup +291.8 ps at SS. The FF shift figure is the thinnest margin of the
run, on a chain input into a partition.

The other checks of ms-7 (``make check-clock-gates check-vt
check-utilization check-reset-x check-scan``, then ``check-ir``): 98.4% of
flops behind clock gates, SLVT 5.7% of the partition's cells and 8.5% of the
top's, partition utilization 52.60%, no control output unknown after reset,
all 20 chains shift (2,587 or 2,588 flops in each partition chain, 2,086 or
2,087 in chains 16 to 18, 87 in chain 19), 2.337% of combined drop at
1.25 times load, and by ``make check-power`` 5.2% of full-load cell power
in idle and 35.4% at partial load (of 69.1 mW), with 2.282% of combined drop
at 1.25 times partial load. Every check passed. ``make handoff`` wrote 24
files. The top's final database has
no cell without a load.

Stage times of ms-7, in seconds:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - partition place, tree, tree repair
     - 496, 243, 451
   * - partition route, swaps, final, views, GDS
     - 1,702, 109, 81, 194, 14
   * - partition sign-off (so-part-14, beside the top's stages)
     - 2,326
   * - top floorplan, place, tree, tree repair
     - 126, 270, 99, 267
   * - top route
     - 2,101
   * - top ECO rounds, first pass
     - 1,685 and 1,704
   * - top ECO rounds, second pass
     - 1,609 and 1,711
   * - top swaps, final and GDS
     - 74, 60 and 28
   * - top sign-off (so-top-17)
     - 2,106

Not run: a release (``--release``) at either level, and the whole ``make
signoff`` in one piece. Both were run after this record was written
(``signoff-8.rst``).
