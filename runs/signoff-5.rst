Sign-off 5: the down bus, the port reset and flat shift timing
===============================================================


ms-5
----

ms-4 (``make signoff`` from a clean clone of edc6b4e) was stopped by hand
after the partition's views, so that the RTL changes below could be measured
in one run. ms-5 then ran ``make signoff`` from a clean clone of 4e90cca at
twelve threads. It built and signed off the partition and stopped at the top's
tree stage::

   scan_reorder: chain 16 on clk, 2086 flops on 192 leaves
   Error: cts.tcl, 112 scan_reorder: no chain flop found behind scan_out[17]

Chain 17 ended in the east column, and the walk from its west edge port
passed the scan-out gate and 14 wire buffers before the flop, two more than
its limit of 16 cells. The limit is now 64 (a71890b). The same folder was
moved to a71890b, which also holds the loader change and the SRAM enable
checks, and ``make signoff`` was run again. It kept the partition's stages,
whose inputs were unchanged in content (the partition's synthesis and tree
stage ran again and gave the same outputs), signed off the partition again,
and built the top anew.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - partition place, tree, tree repair, route (first run)
     - 424, 34, 553, 1,515
   * - partition ECO, final, views, GDS (first run)
     - 100, 76, 114, 12
   * - partition sign-off (second run)
     - 2,202
   * - top floorplan, place, tree, tree repair
     - 111, 197, 82, 207
   * - top route
     - 1,915
   * - top ECO rounds
     - 1,469 and 1,438
   * - top final and GDS
     - 56 and 27

The partition route took 31.0 GB and the top's ECO 18.8 GB.

so-part-12, the partition's sign-off in the second run::

   SIGNOFF PASS prp_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +4.4 ps at SS and hold +5.0 ps at FF in both modes, clock latency
305.2 ps with 62.6 ps of skew and 19.9 ps of port skew, IR 0.43%, 0 DRC
violations, 41.5 mW at full load. so-part-11 in the first run failed only on
the pending row for the scan-enable slew, under which nothing failed any more
after the routing stage's split, and the row was removed.

The top through the flow, against top2:

.. list-table::
   :header-rows: 1

   * - step
     - top2 (ps)
     - ms-5 (ps)
   * - placement
     - -25.0
     - -0.8
   * - global route after repair
     - -131.8
     - -40.1
   * - before ECO round 1
     - -115.8
     - -79.8
   * - before ECO round 2
     - -130.6
     - -27.5
   * - final, flow's own timing
     - -82.0
     - -23.9 (TNS -0.298 ns), hold +27.7

The worst final paths start at ``u_traj.request_elem[0]`` and
``u_merge.turn[0]``. The ECO's port register window moved
``u_seq.eph_valid_q`` and ``u_seq.veh_valid_q`` 46 and 47 ps earlier in the
first round (53 and 54 ps after the mean before), and the second round gave
three clock pins copies of their leaves.

so-top-11, the top's sign-off in the second run::

   SIGNOFF FAIL prp_top (not signed off): 25 passed; failed: electrical, levels; open: slack, clocks, record

* Setup -23.9 ps at SS on 29 endpoints (-0.298 ns in all), from
  ``u_traj.request_elem[0]`` into ``u_traj.product_high`` and from
  ``u_merge.turn[0]``. The launch register is clocked at 653 ps and the
  capture register about 115 ps earlier, inside the top's own tree. Hold is met
  (+2.5 ps at FF). The down bus and ``res_valid`` misses of so-top-10 are gone.
* Port skew 60.3 ps at SS, ``u_seq.veh_accept_ready`` and four more of 666
  port registers after the mean of 591.3 ps. The window of the ECO moved the
  two registers of so-top-10 but only acts on registers that are late by
  more than 40 ps and on nets ahead of their own leaf.
* Electrical: the tie net of the reset synchronizers (below).
* Levels failed only on its stale pending row, since the partition now
  passes, and the row was removed. Record has no top row, since ``make
  signoff`` runs without ``--record``.
* Passed: bench 16 of 16, gatesim 24 of 24, coverage, mutants, equiv, rtl,
  crossings, DRC (0), LVS, power 196.2 mW, IR 1.30%, routing, grid, macros.

The second run took 9,234 s (2 h 34 min) and ended with status 2, since the
top's sign-off and ``check-flat`` fail. ``make handoff`` then wrote all 24
views of both levels with their manifest (commit a71890b).

Project checks in ms-5: reset_x, utilization (52.87%), clock gates (98.4%),
SLVT (6.5% and 6.9%), scan shift of 20 chains, combined IR (2.170% at 1.25
times load) and the power ratios (standard cells 5.5% of full load in idle,
35.4% at partial load) pass. Flat timing fails:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup (ps)
     - hold (ps)
     - insertion (ps)
     - skew (ps)
   * - SS func
     - -23.9
     - +21.4
     - 660.2
     - 120.2
   * - TT func
     - +157.0
     - +4.2
     - 528.0
     - 118.3
   * - FF func
     - +191.2
     - -16.8
     - 451.5
     - 118.9
   * - SS shift
     - +293.2
     - -38.7
     - 660.2
     - 120.2
   * - TT shift
     - +490.1
     - -37.8
     - 528.0
     - 118.3
   * - FF shift
     - +579.5
     - -49.2
     - 451.5
     - 118.9

Shift mode is timed flat in every corner now, with no unclocked register.
Its hold misses run from ``scan_in[0]``, ``[4]`` and ``[12]`` into the first
chain flop of a partition, which both levels' own sign-off meet, so the
partition view's hold requirement at its scan inputs looks optimistic. We did
not trace it. The functional hold miss at FF runs from ``veh_valid`` into
``u_traj.u_sram.we`` and ``u_traj.second_beat`` (-16.8 and -9.6 ps), which the
top's own sign-off meets.

Down bus and result registers
-----------------------------

Every setup miss of so-top-9 (37 endpoints, -78.7 ps) and so-top-10 (85
endpoints, -82.0 ps) ended on the down bus's first stage, which served
``u_part0`` at the west end and was loaded in one cycle from the atmosphere
evaluator and the ephemeris loader in the east column. The bus is now loaded
beside ``u_part3`` and a word moves west one partition a cycle, so partition p
receives it 4 - p cycles after the take (design review case 33). We chose this
over a register at the source end followed by the old east-moving bus, because
the reversed bus needs no extra stage and was already placed once (grt-top-7).

grt-top-7 had lost the merge's result entries to the north strip over
``u_part3`` (x = 518 um, y = 214 um, against x = 610 um, y = 124 um in top2),
and placement missed by 272.7 ps on the result outputs. The placement stage now
puts the 280 registers that drive ``res_*`` or take ``res_ready``, found by
query, in the rows beside their pins and holds them there through global
placement. A placement region for them made global placement diverge::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum, and the HPWL has significantly worsened.

place-top-s11 ran the top from synthesis to global route on ms-3's partition
with both RTL changes, at three threads, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - step
     - top2 (old bus)
     - grt-top-7 (new bus, free)
     - place-top-s11 (new bus, held)
   * - placement (ps)
     - -25.0
     - -272.7
     - +0.8
   * - tree stage (ps)
     - -66.5
     - -151.5
     - -19.1
   * - global route, before and after repair (ps)
     - -145.7 and -131.8
     - -352.8 before repair
     - -114.2 and -98.1
   * - hold after repair (ps)
     - +3.8
     -
     - -30.8

No down bus register is among the 63 worst endpoints on global routes any
more. They now run from ``u_atm.out_head[0]`` through the atmosphere
handshake to the loader's staging registers (``u_eph.tropo_stage``,
``u_eph.iono_stage``), with the launch clock 102 ps later than the capture
clock (819.1 against 716.6 ps). In top2's sign-off the same paths had +27 ps.
This is the top's clock balance (class 2 below), not the bus. Hold after
repair on global routes is worse than top2's and is repaired in the routing
stage and the ECO.

Stream port reset
-----------------

``res_valid`` missed its output budget by 16.2 ps in so-top-10, on a path from
``core_rst_n`` in the west column. The readies and ``res_valid`` now take the
reset from a second synchronizer of ``rst_n``, which the placement stage finds
among the result port registers and puts beside the result pins (x = 632 um,
y = 164 um in place-top-s11). Synthesis first merged the two synchronizers
into one, as a reading of the change showed (case 35), so their flops are now
kept. The top's netlist has all six synchronizer flops.

Port skew
---------

In so-top-10 two port registers were late::

   port_skew/func/SS/clk  0.065913 ns (at most 0.05), u_seq.eph_valid_q$_SDFF_PN0_/CLK
   at 0.6604, mean 0.5945; 2 of 665 port registers over

``u_seq.veh_valid_q`` and ``u_seq.eph_valid_q`` hang on a leaf of the free
branch that the tree balanced to about 660 ps, and the second ECO round then
put them behind a buffer for their clock pin slew. The ECO now moves a port
register more than 40 ps after the port registers' mean onto the first net
ahead of its leaf that brings it inside, within its hold and setup slack, and
gives slow clock pins a copy of their leaf, driven from the leaf's input,
instead of a buffer behind it. Run on top2's routed database and its
extraction (eco-test-s11), both registers moved from 676 to 623 ps against a
mean of 598 ps. The routed result comes with the next ``make signoff``.

Flat timing in shift mode
-------------------------

``check-flat`` in ms-3 reported every gated register in shift mode as
unclocked, while sign-off timed shift mode at each level through the same
gates with the same constraints. The difference is in the Liberty that each
reads. Sign-off reads the kit's sequential library from a copy in which the
ICG cells' CLK to GCLK fall arc has no ``when`` condition::

   10452c10452
   <         when : "(ENA) + (!ENA * SE)";
   ---
   >

Our check read the kit's file as it is. With SE held at 1 by case analysis,
OpenSTA then passes no clock through the gate. A netlist of one
``ICGx1_ASAP7_75t_R`` driving one ``DFFHQNx1_ASAP7_75t_R``, with a 1 ns clock
and an input delay on D, shows it in ``sta`` alone:

.. list-table::
   :header-rows: 1

   * - sequential Liberty
     - SE held at 0
     - SE held at 1
   * - the kit's file
     - D timed, slack 975.32 ps
     - ``No paths found.``
   * - without the condition
     - D timed, slack 975.32 ps
     - D timed, slack 975.32 ps

The condition is (ENA) + (!ENA * SE), which is 1 whenever SE is 1, so the
arc should stay enabled. We did not trace the cause inside OpenSTA.
``scripts/flat_timing.tcl`` now reads the sequential library of each corner
from a copy in its output folder without that condition, in both modes, and
stops if the copy does not lose it on exactly ten ICG arcs. A new bad case
(``gate_condition_kept``) runs shift mode on the kit's own files and must
fail on unclocked registers.

On ms-3's sign-off outputs at SS, before (``check-flat`` in ms-3) and after
(flat-shift-1):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - register clock pins without a clock
     - 46,990
     - 0
   * - flops timed from ``clk``
     - 699
     - 47,670 (41,404 in the partitions)
   * - setup in shift (ps)
     - +651.3, on the ungated registers alone
     - +214.1
   * - hold in shift (ps)
     - +30.5
     - +21.8
   * - insertion delay and skew (ps)
     - 595.4 and 63.0
     - 650.1 and 117.7

TT and FF in shift were not run on ms-3; the next ``make signoff`` runs all
three corners in both modes.

SRAM enables in idle
--------------------

The bench counted SRAM accesses on enabled edges of each macro's own clock, so
an enable held high behind a closed clock gate counted nothing. Each SRAM
model now also counts rises of its enable pin, and of enable without write
enable, apart from the clock, including a pin already high when the count
starts. Idle fails on any enable pin activity in any domain, and partial load
on any pin read in a partition whose channels are all disabled. The bad input
``tests/cases/bench/tropo_enable_held_gated.patch`` holds the troposphere
SRAM's enable high while the top's gate is closed::

   SRAM enables/reads over the idle window: u_part0 0/0 pin 0/0 ... top 0/0 pin 1/1
   ERROR [idle] top: SRAM enable pin high 1 times while idle
   PASS: tropo_enable_held_gated.patch is rejected by +test=idle

On the unchanged RTL the bench passes 16 of 16, with every domain at
``0/0 pin 0/0`` in idle and partitions 1 to 3 at ``0/0 pin 0/0`` in partial
load. Mutants: 29 of 30 and 18 of 20 caught, with the same three survivors
as before (28, 90, 101). The count is of rises, not cycles, so it serves only
the zero checks. so-top-11 ran it on the top's netlists too (gatesim 24 of 24).

Loader staging
--------------

On grt-top-8's global routes the worst 55 endpoints were the loader's
staging registers, loaded on ``pop``. ``pop`` selects on the word type and
carries the down bus's write ready, which comes from the atmosphere FIFO's
head through the partition credit and clock-on lookup, so the load enable of
192 registers sat at the end of that chain (about 975 ps of data path with a
launch clock 102 ps after the capture). A staged coefficient leaves the buffer
whenever it is at the head, so the load is now taken from the buffer state and
the word type alone. The logic is unchanged and the bench passes 16 of 16.
grt-top-9 repeated place-top-s11 with only this change:

.. list-table::
   :header-rows: 1

   * - global routes after repair
     - grt-top-8
     - grt-top-9
   * - worst setup (ps)
     - -98.1
     - -85.5
   * - setup TNS (ns)
     - -20.090
     - -0.531
   * - hold (ps)
     - -30.8
     - +8.6

Placement and the tree stage read worse in grt-top-9 (-16.6 and -41.6 ps
against +0.8 and -19.1 ps), which we did not trace; the two runs place netlists that differ only in the loader's enable. The
worst paths left run from ``veh_valid`` into ``u_seq.veh_accept_ready`` and
the trajectory buffer's occupancy, whose registers are clocked 84 ps before
the port registers' mean arrival, and into the merge's result entries. This
change is in ms-5's second run.

Partition clock tree
--------------------

The flat insertion delay is the trunk to ``u_part3`` plus the partition's own
latency, about 330 ps at SS, which leaves the trunk almost nothing of the
600 ps. The partition's latest register at the tree stage (391.9 ps, ms-4's
placement) sits behind eight cells, each 30 to 50 ps at SS: the clock port's
driver into 23 fF (58.8 ps), the root BUFx24 (50.2 ps), three tree levels,
two of the builder's delay buffers (32.5 and 45.1 ps), the ICGx1 gate
(36.3 ps), the gate tree's BUFx24 root and a leaf. The builder balances
branches with delay chains that it sizes without wires, and the registers
behind them came out up to 33 ps after the latest unpadded one, which set both
the maximum and most of the skew.

ptree-s11 tried 17 changes at the tree stage on ms-4's placed partition,
each with a stated reason, at three threads. The ones that count:

.. list-table::
   :header-rows: 1

   * - trial
     - latency min to max (ps)
     - skew (ps)
   * - baseline (ms-4)
     - 332.8 to 391.9
     - 59.1
   * - ``-no_insertion_delay``
     - 227.8 to 409.9
     - 182.1
   * - root buffer BUFx12f
     - 319.5 to 382.7
     - 63.2
   * - root BUFx12f and gates ICGx2_ASAP7_75t_L
     - 302.0 to 362.1
     - 60.1
   * - the same, overshooting delay buffers taken out
     - 302.0 to 352.9
     - 50.9
   * - the same, early gates, leaves and free leaves padded
     - 328.2 to 352.9
     - 24.7

Stronger tree levels, a macro clustering size of 12, a second clustering
level and a delay derate changed nothing or made it worse. After the repair
step of the tree stage the chosen tree reads 328.1 to 353.9 ps with 25.8 ps of
skew, setup +0.1 ps and hold +10.0 ps (baseline 333.8 to 393.2 ps, 59.4 ps,
-6.4 ps and +10.0 ps), with 281 more clock buffers and 484 fewer hold
buffers. The tree stage takes 255 s at three threads instead of 40 s.

The flow now builds this tree (``flow/prp_part/clock_root.tcl``,
``clock_leaves.tcl`` and the root buffer in ``clock.tcl``). It has not been
routed: ms-5 ran without it, and the flat figures with it are not measured.
If the 39 ps carries through routing, the flat insertion delay would still
be about 611 ps, so the top's trunk needs its own work too.

Tie cells
---------

so-top-11 failed electrical on 12 pins at every corner::

   fail slew/func/SS: 12 pins over; worst ring_sync_rst_n$_DFF_PN0_/SETN 0.6069 ns (at most 0.32)

Synthesis leaves one tie cell for each constant. The top's single TIEHIx1
drove the set pins and the first-stage D pins of all three reset
synchronizers, at x = 353 um (ring), 533 um (core) and 632 um (stream ports)
in ms-5, from beside the last one. The placement stage now gives each tie
load a cell of its own (``repair_tie_fanout``). On grt-top-9's floorplan
(tie-s11) that made 13 TIEHIx1 cells, each within 2 um of its load, with
placement at -0.8 ps. The routed result comes with the next ``make signoff``.
