Keila-PRP integration
=====================

Keila-PRP is delivered as the hard block ``prp_top``, 638.496 x 238.680 um in
ASAP7, timed for 1.0 GHz at SS (0.63 V, 100 C). It contains four instances of
the hardened partition ``prp_part`` and three SRAMs of its own, and it has its
own supply grid up to M9 and its own bump array. Every measured figure
below names the run that gave it, as listed in the run table (Runs). The
figures are those of release 1.0.1 (commit d35d34b), signed off at both
levels by ms-10. It mends the port faults of release 1.0 (ff2b5ea), and its
ports behave as Keila-PRP interface states.

Outline and placement
---------------------

The outline is derived in Keila-PRP floorplan, section Top. Its regions,
with x from the west edge and y from the south edge, are:

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west column
     - 0 to 12.096
     - full height
     - ring, reset synchronizers, clock pin and root, west pins
   * - ``u_part0`` to ``u_part3``
     - from 12.096, 157.248, 302.400 and 447.552, each 140.832 wide
     - 8.100 to 213.300
     - the partitions, all R0
   * - channels
     - 4.32 wide between partitions
     - 8.100 to 213.300
     - repeaters, clock risers, partition enables
   * - east column
     - 588.384 to 638.496
     - full height
     - trajectory and atmosphere units, their SRAMs, merge, the stream
       ports' reset synchronizer
   * - south channel
     - full width
     - 0 to 8.100
     - clock trunk, partition root gates, scan routes
   * - north strip
     - full width
     - 213.300 to 238.680
     - bus pipelines, pass sequencer, ephemeris loader

Signals use M2 to M7 and the supply grid reaches M9, so the abstract blocks
every layer from M1 to M9 over the whole outline. No chip wire can cross the
block, and the chip's channels must run around it. The host streams enter at
the northeast, the results leave at the east edge, and clock, resets, ring
and scan come in from the west.

Pins
----

Signal pins lie on the die edge, at least two tracks apart. The pin placer
spreads them within the regions below, and the hand-off LEF gives each
position.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - layer
   * - ``clk``
     - in
     - 1
     - west, 4.0 um above the southwest corner (0.4 x 0.024 um)
     - M4
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - west
     - M4
   * - ``ring_out``
     - out
     - 1
     - west
     - M4
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - M4
   * - ``scan_in``
     - in
     - 20
     - west
     - M4
   * - ``scan_out``
     - out
     - 20
     - west
     - M4
   * - ``veh_valid``, ``veh_data``
     - in
     - 1, 128
     - north, x from 588.384 to 638.496 um
     - M5
   * - ``veh_ready``
     - out
     - 1
     - north, as above
     - M5
   * - ``eph_valid``, ``eph_data``
     - in
     - 1, 64
     - north, as above
     - M5
   * - ``eph_ready``
     - out
     - 1
     - north, as above
     - M5
   * - ``res_ready``
     - in
     - 1
     - east, y from 0 to 109.7 um
     - M4
   * - ``res_valid``, ``res_data``, ``res_chan``, ``res_elem``, ``res_rate_valid``, ``res_last``
     - out
     - 1, 128, 6, 2, 1, 1
     - east, as above
     - M4

That is 50 pins on the west edge, 196 on the north edge, 140 on the east edge
and none on the south edge. The function of each port is given in Keila-PRP
interface, section Ports.

Power and bumps
---------------

The block has one supply pair, ``VDD`` (0.7 V nominal) and ``VSS``. Its grid
ends in M8 and M9 straps 2.0 um wide with 1.0 um spacing, so each net repeats
every 6.0 um, and the M9 straps run north to south. The hand-off LEF gives
every M9 strap as a port of its net's pin. The database itself has no supply
pins, since the grid takes its supply from bumps, and the hand-off step adds
the pins for the abstract alone.

The bumps sit on a 50 um pitch in a VDD/VSS checkerboard centred on the
outline, 13 columns by 5 rows with 16 um pads. With the die of 638.496 x
238.680 um the first bump centre is at (19.248, 19.340) um and is a VDD bump,
and a bump at column c and row r, counted from 0, is VDD where c + r is even.
That gives 33 VDD and 32 VSS bumps. The chip's bump array must land on these
centres, with each pad over M9 straps of its own net. Sign-off models each
bump as three source points 6 um apart on each strap of its net under the
pad, and the chip's package model should feed the grid in the same places.

The static drop budget is 1.9% in the top and 0.5% in a partition at full
load, and 3% for both added at 1.25 times full load (Design review, case 8).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, both levels added, 1.25 times load
     - 2.018% (estimate)
     - ``check-ir`` in ms-10
   * - static drop, both levels added, 1.25 times partial load
     - 2.007% (estimate, an upper bound)
     - ``check-power`` in ms-10
   * - static drop of the top at full load
     - 1.224% (estimate)
     - so-top-23
   * - static drop of a partition at full load
     - 0.390% (estimate)
     - so-part-20
   * - power at full load, whole block
     - 199.7 mW
     - so-top-23
   * - power at full load, one partition
     - 41.9 mW
     - so-part-20

The drop figures are estimates, because the SRAM views are typical only
(0.7 V, 25 C), and so is the SRAM share of the power. The power at idle and
partial load is in the Keila-PRP specification, section Power.

Clocks
------

``clk`` is the core clock, 1.0 GHz in functional operation and 100 MHz
during scan shift. Its pin is on the west edge 4.0 um above the southwest
corner, so the clock generator belongs at that corner. A trunk of BUFx24
buffers runs east along the south channel from the pin, risers take it up the
channels and the east column, and each partition has a root gate below its
clock pin (Keila-PRP specification, section Clocks and resets).
``ring_clk`` runs the register ring at 100 MHz, asynchronous to ``clk``, and
enters on the west edge.

The block was timed with ``BUFx4_ASAP7_75t_R`` driving every input, the clock
pins included, so the chip's clock drivers must be at least that strong. Both
clocks carry 30 ps of setup and 10 ps of hold uncertainty in the block's
constraints, and that is all the block keeps for the generator's jitter.

The flat figures from the ``clk`` pin to the registers of both levels are:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ps)
     - skew (ps)
     - run
   * - SS
     - 596.9
     - 68.7
     - ``check-flat`` in ms-10
   * - TT
     - 467.7
     - 67.8
     - ``check-flat`` in ms-10
   * - FF
     - 397.1
     - 73.6
     - ``check-flat`` in ms-10

The block's targets are 600 ps of insertion delay and 100 ps of skew at every
corner. The top's sign-off puts the ``ring_clk`` arrival at its registers at
271.4 ps at SS (so-top-23).

The stream budgets below count from the mean clock arrival at the block's
registers, not from the pin. A chip register that talks to the block must
therefore be clocked with about the block's insertion delay, or the
difference comes out of the budget. The port registers must stand within
50 ps of the mean. so-top-23 found all 666 within it, the worst at
32.1 ps at SS and 24.4 ps at FF. Flat timing takes the mean over the partitions'
registers too. At FF that mean lies about 17 ps before the top's own, so the
top's ECO repairs the stream inputs' hold with 25 ps of margin, and flat hold
is met (+4.9 ps at FF in ms-10, +3.0 ps in shift).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer in the west column (the first ring edge that the ring takes is
given in Keila-PRP interface, section Register ring). ``rst_n`` has a second
synchronizer in the east column, which holds the stream ports' readies and
``res_valid`` low. Each reset pin must stay low for at least
40 ns with both clocks running, which covers the ring synchronizer, the copy
of each reset into the other domain and the 8 ``clk`` cycles of the partition
reset and the down-bus pipeline. Either reset may be asserted alone. A ring
reset leaves the core registers and any pass as they are (Keila-PRP
interface, section Register ring).

Inside the block each reset is held to 1000 ps from its pin to its
synchronizer, with no hold check, and the release is timed by the
synchronizer. The resets must be held inactive while the scan chains shift.

Port budgets
------------

All budgets are in ps at SS. Every input is driven by ``BUFx4_ASAP7_75t_R``
and every output sees 5 fF. For an input, max is the latest arrival after the
reference edge that the block accepts. For an output, it is the time that the
chip may take from the pin to its capture register, setup included. A min of
0 means that an input must not change before the reference edge, and that an
output does not change before it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock and reference
     - max in and out
     - min
     - mode
   * - north
     - ``veh_*``, ``eph_*``
     - ``clk``, mean register arrival
     - 400
     - 0
     - func and shift
   * - east
     - ``res_*``
     - ``clk``, mean register arrival
     - 550
     - 0
     - func and shift
   * - west
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``, pin
     - 4000
     - 0
     - func and shift
   * - west
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``, pin
     - 4000
     - 0
     - shift
   * - west
     - ``scan_in[19]``, ``scan_out[19]``
     - ``ring_clk``, pin
     - 4000
     - 0
     - shift
   * - west
     - ``rst_n``, ``ring_rst_n``
     - none, 1000 to the synchronizer
     -
     -
     - func and shift
   * - west
     - ``scan_mode``, ``scan_en``
     - none, static in each mode
     -
     -
     -

In functional mode the scan inputs are held at 0 and the scan outputs are
gated to 0 by ``scan_mode``, and sign-off keeps a 4.0 ns budget on the chain
ports there as well. The derivation of each budget is in Keila-PRP
constraints, section Top budgets.

Scan
----

The block has 20 chains of muxed scan flops. Shift needs ``scan_mode`` and
``scan_en`` both at 1, which opens every clock gate through its test pin and
selects the scan input of every flop, and it is timed at 100 MHz on both
clocks. Capture is timed in the functional mode alone, with both controls at 0
and the 1 ns period, and no mode times capture with ``scan_mode`` at 1.
``scan_out`` is 0 whenever ``scan_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops
     - shift clock
     - length (flops)
   * - 0 to 3
     - 0 to 3
     - ``u_part0`` chains 0 to 3
     - ``clk``
     - 2,587 or 2,588 (route-part-1b)
   * - 4 to 7
     - 4 to 7
     - ``u_part1`` chains 0 to 3
     - ``clk``
     - as above
   * - 8 to 11
     - 8 to 11
     - ``u_part2`` chains 0 to 3
     - ``clk``
     - as above
   * - 12 to 15
     - 12 to 15
     - ``u_part3`` chains 0 to 3
     - ``clk``
     - as above
   * - 16 to 18
     - 16 to 18
     - the top's own flops on ``clk``
     - ``clk``
     - not recorded
   * - 19
     - 19
     - the top's flops on ``ring_clk``
     - ``ring_clk``
     - not recorded

The partition chain lengths were counted by the shift check on
route-part-1b, and no later record counts them. The chains are stitched by
location after placement and reordered after the clock tree, so the order of
flops in a chain comes from the final netlist only. The shift check passed on
all 20 chains of eco-part-5 and eco-top-10.

MBIST
-----

Each partition and the top has a March C- engine, and all 19 SRAMs are
tested at once through the register ring (Keila-PRP interface, sections
Register ring and MBIST). The test runs on ``clk`` as follows:

* Write CTRL (0x00) with ``run`` at 0, since a start is ignored while
  ``run`` is 1.
* Write BIST_CTRL (0x0A) with bit 0 set.
* Read BIST_STATUS (0x0B) until bit 0 (done) is 1. The test begins once the
  passes in progress have finished and their results have left, and then
  takes about 2,600 ``clk`` cycles.
* Read the summary fail in bit 1 and one fail bit per SRAM in bits 20 to 2.
* Send the ephemeris again and flush the vehicle buffer, since the test
  leaves every SRAM cleared.

Each ring access is a 41-bit frame shifted in on ``ring_in`` with
``ring_shift`` high, started by a rising edge of ``ring_update`` with
``ring_shift`` low, and shifted out on ``ring_out`` from the eighth rising
edge of ``ring_clk`` after the update on. A fail bit is set by the first mismatching read
and can be read while the test runs. MBIST runs on the final netlists as the
bench run ``mbist`` in sign-off's gate-level simulation, which passed 24 of
24 items in so-top-11.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
to ``build/handoff/prp_part/`` and ``build/handoff/prp_top/``, with
``build/handoff/manifest.txt``. The manifest names the commit and the build
folder and gives the sha256 checksum of every file, so a delivery is checked
with ``sha256sum -c manifest.txt`` in that folder. ``make signoff`` runs it
after the project checks. The partition's abstract and timing views are the
ones that the top was built with, and the top's are written by the hand-off
step in the same way.

.. list-table::
   :header-rows: 1

   * - view
     - files of each level
     - what it leaves out or estimates
   * - GDS
     - ``.gds``
     - The SRAMs are empty cells, since the kit has no SRAM layout, and the
       chip team must merge real SRAM layouts. The top's GDS contains the
       partition's.
   * - LEF abstract
     - ``.lef``
     - Every layer the level uses is blocked over the whole outline (M1 to
       M6 for the partition, M1 to M9 for the top). Supply pins are the
       partition's M6 straps and the top's M9 straps.
   * - Liberty
     - ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing only, with no power and no supply pins. Written one corner a
       session on the extraction read back as SPEF, without port drivers and
       without case analysis, so one view holds the arcs of both modes. The
       model writer leaves the 5% derates out, so a hold requirement at a
       partition input reads about 16 ps (FF) to 27 ps (SS) less than flat
       timing gives on ``scan_in[0]``, and the clock pin is taken with an
       ideal edge. The SRAMs are timed from typical views at every corner,
       with 10% derate, so paths through them are estimates at SS and FF.
       Views before 6b35180, ms-5's among them, were written without the
       SPEF and carried no wire delay.
   * - Verilog
     - ``.v``, ``_pg.v``
     - The top's netlist holds ``prp_part`` and the SRAMs as cells, and the
       partition's netlist is a file of its own. Both hold the tap and filler
       cells of the layout.
   * - SPEF
     - ``_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The kit has one set of extraction rules, so the three files carry the
       same RC and differ only in their date line. The top's SPEF stops at the
       partition pins.
   * - SDC
     - ``.func.sdc``, ``.shift.sdc``
     - The committed constraints of each mode. They source the sign-off
       tool's SDC helper for ``at_mean_arrival``, which picks the register
       nearest the mean clock arrival as the reference pin of the stream
       budgets. Without that helper, the reference must be set by hand.

DRC and LVS were clean at both levels in so-part-20 and so-top-23. The DRC
deck ran on the windows that the command draws, 63 of the partition's 315
and 308 of the top's 1,536. Neither level has been checked with real SRAM
layouts.

Open items
----------

Release 1.0.1 is commit d35d34b. In ms-10 the partition passed sign-off
with the release bars in so-part-20 and the top in so-top-23, flat timing
and every project check passed, and ``make handoff`` wrote the views from
the final databases (Runs, section Sign-off 10). Open items:

* The DRC deck ran on the windows that the command draws, not on the whole
  layout, and neither level has been checked with real SRAM layouts.
* The SRAM timing and power views are typical only, so every path through an
  SRAM at SS and FF, and every power and drop figure, is an estimate.
* The chains have 2,634 or 2,635 flops in each partition (chains 0 to 15),
  2,464 or 2,465 at the top on ``clk`` (chains 16 to 18) and 87 on
  ``ring_clk`` (chain 19), from the scan check of ms-10.
* The block keeps no more for the chip's clock generator than the 10 ps of
  hold uncertainty in its constraints, and the thinnest flat margin is hold
  at FF, +3.0 ps.
* INTERVAL and RATE_RECIP are written in two ring accesses, so while
  ``run`` is 1 the passes between the two writes take the new value of one
  with the old value of the other. A host that changes both writes them with
  ``run`` at 0, at least 80 cycles after clearing it.

The RTL on main after release 1.0.1 fixes a pass before its bank frees
(design review case 51), holds a channel's issue behind a write to its
selected segment (case 53), retimes the trajectory buffer and the
merge's result select (case 54) and reads the sample buffer every cycle
during a position request (case 55), keeps the atmosphere output's head
word in a register (case 56) and registers the vehicle and ephemeris streams
at their pins (case 57). Its partition passed every sign-off check with
the release bars (so-part-25), and no top of it has met setup yet (Runs,
section Sign-off 14), so no views of it are to be delivered yet.

Views of release 1.0 must not be delivered for new work, since that release
has the port faults.
Views from ms-3 must not be delivered, since its top netlist carries the
chain reorder fault (so-top-9).
