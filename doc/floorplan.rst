Keila-PRP floorplan
===================

The die holds the four partitions ``u_part0`` to ``u_part3`` in a row, west to
east, with the top's own logic in a west column, a north strip, a south
channel, the channels between the partitions and an east column. Every size
below follows from the synthesized netlists. The partition's outline was
derived from the netlist of synth-2 and is now kept, since the top's die and
the area goals follow it, and the floorplan script reports how full a later
netlist makes it.

Partition
---------

Outline
~~~~~~~

We size the partition core for 53% utilization once placed, counting cells,
taps and macros over the core. The inputs are:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - notes
   * - synthesized cells
     - 11,495 um2 with every flop counted as SDFHx1
     - Han-Carlson final adders (synth-2)
   * - growth after synthesis
     - 9%
     - port, repair, clock and hold buffers, measured on route-part-1b
   * - macros
     - 3 x 702.2 + 361.2 = 2,468 um2
     - X, Y, Z orbit SRAMs (fakeram_256x64) and the clock SRAM (fakeram7_128x64)
   * - taps and endcaps
     - 0.3% of the core
     - one tap every 25 um of row

The core is sized for 53% after routing: (11,495 x 1.09 + 2,468) / (0.53 -
0.003) = 28,458 um2. A growth of 6% gave 54.5% after routing (route-part-1b),
so it was raised to 9%. We keep the first estimate's aspect ratio of 129 / 88, so
that four partitions side by side give a die about three times as wide as
tall. With a 0.54 um inset on each side and the width rounded up to 0.432 um
(site and M5 pitch) and the height to 1.08 um (four rows), the outline is
140.832 x 205.200 um. Placement gives 50.2% and the tree with its hold
buffers 52.6% (cts-part-6).

The outline is kept for later netlists. The floorplan script still sizes
the core by the rule above and prints that size beside the kept one, and it
stops if a netlist would fill the kept core to more than 54.5%. The current
netlist has 11,612 um2 of synthesized cells. Sized afresh by the rule it
would need 141.264 x 206.280 um, 240 um2 over the specification's area goal,
and in the kept outline it fills 53.3% by the script's estimate and 52.95%
once routed (so-part-19).

The first estimate of 88 x 129 um assumed 26,000 cells. The netlist has 3.4
times as many, mostly because the lane multipliers and the rate history are
larger than planned, so the outline grew by a factor of 1.63 in each
direction.

Macros
~~~~~~

Every fakeram has its pins on the left edge (M4). The SRAMs are placed flush
with the core edge, since rows shorter than a tap pitch beside them would get
no tap.

* X and Y (``g_orbit[0]``, ``g_orbit[1]``) stand at the west edge, mirrored
  (MY) so that their pins face east into the lanes.
* Z (``g_orbit[2]``) and the clock SRAM stand at the east edge in R0, pins
  facing west.
* Each pair is centred on the partition's height with 4 um between the two
  macros, which the 2 um halos fill.

The flow finds the SRAMs by master name and takes the axis from the generate
index in the instance name, so a renamed wrapper stops the floorplan rather
than misplacing a macro. Rows are cut 2 um around every macro, which is the
keep-out that the floorplan check holds.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``down_*``, ``up_*``, ``bist_*``, ``rst_n``
     - north, spread over the full width
     - M5
   * - ``clk``
     - south, at the middle
     - M5
   * - ``scan_*``
     - south, within 12 um of the middle
     - M5

The north pins face the top's bus pipelines in the north strip, and the south
pins face the clock trunk and scan routes in the south channel.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M6 (clock M4 to M6), and M7 is left to the top. The grid
has:

* M1 and M2 rails, 0.018 um on the 0.54 um row pitch
* M5 straps, 0.12 um wide, one pair every 5.4 um
* M6 straps, 0.288 um wide, one pair every 5.4 um, which are also the
  partition's supply pins
* over each SRAM, M5 straps 0.216 um wide every 1.44 um from its M4 pins up to
  the M6 straps

A single core M5 strap across an SRAM would carry the macro's 4 mW over up to
40 um of 0.12 um wire, so each SRAM has its own denser M5 straps.

pdngen fills each crossing of such a strap with an SRAM supply pin (0.096 um
tall on M4) with two rows of V4 cuts, and the via's M4 is then 96 nm tall, an
even multiple of the 24 nm minimum width, which the kit's deck forbids
(M4.W.3). The final stage rebuilds that via with one row of cuts inside 72 nm
of M4, at both levels.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - west column
     - 12.096 um
     - ring, reset synchronizers, clock pin, ``ring_*``, ``scan_*``, ``rst_n``
   * - partitions
     - 4 x 140.832 um
     - ``u_part0`` (west) to ``u_part3`` (east), all R0
   * - channels
     - 3 x 4.32 um
     - repeaters and feed-through between partitions, a clock riser in
       each, and the enable of the partition to the west on its way to its
       root gate (the east column's edge serves ``u_part3``)
   * - east column
     - 50.112 um
     - trajectory and atmosphere units and SRAMs, merge
   * - south channel
     - 8.1 um
     - clock trunk with a buffer at the foot of each channel, the partitions'
       root gates below their south pins, scan routes
   * - north strip
     - 25.38 um
     - down-bus and up-bus pipelines, pass sequencer, ephemeris loader

The die is 12.096 + 4 x 140.832 + 3 x 4.32 + 50.112 = 638.496 um wide and
8.1 + 205.2 + 25.38 = 238.68 um tall, a ratio of 2.7. The top's own logic
(29,267 cells, 4,090 um2 before scan) takes about a sixth of the 31,000 um2 of
rows outside the partitions, so the margins are set by wiring rather than by
cell area. The channels stay at 4.32 um, well under the 12 um allowed.

The north strip carries the down and up buses of all four partitions (about
500 wires where they leave the east column) on M2, M4 and M6. At the first
estimate of 15 um its horizontal edges overflowed near the east column, so it
was widened to 25.38 um (94 rows).

The trajectory SRAM (fakeram7_64x256) stands at the east edge just below the
north strip, so that the strip runs the full width of the die above it. In the
northeast corner itself, its 515 pins, which face west, shared a 16 um gap
beside partition 3 with the vehicle and ephemeris inputs, and global routing
overflowed there (grt-top-3). The ionosphere and troposphere SRAMs
(fakeram7_256x32) stand below it, 10.8 um lower so that full rows pass between
them, with the ionosphere SRAM flush with the east edge and a 14 um channel
between the two for its pins. The lower east edge is left to the result pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``veh_*``, ``eph_*``
     - north, above the east column
   * - ``res_*``
     - east, below the atmosphere SRAMs
   * - ``ring_*``, ``scan_*``, ``rst_n``
     - west
   * - ``clk``
     - west edge, 4 um above the southwest corner (M4)

Signal pins stand at least four tracks apart, on M5 at the north edge and
on M4 at the others. The 196 stream pins then span the east column from
x = 588.4 to 637.6 um, so that their wires turn south without crowding the
edge's partial gcells.

Grid and bumps
~~~~~~~~~~~~~~

Signals use M2 to M7. Over a partition the top routes only on M7, and the
north strip and channels carry the rest on M2 to M6. The grid repeats the
partition's M1, M2, M5 and M6 layers outside the partitions and adds:

* M7 straps, 0.544 um wide, one pair every 5.4 um, which reach the
  partitions' M6 pins through vias with a 0.078 um cut pitch and take 20% of
  M7
* M8 and M9 straps 2.0 um wide with 1.0 um spacing, joined by vias with a
  0.114 um cut pitch
* over each SRAM, M5 straps as in the partition and M7 straps every 2.688 um,
  since a narrow SRAM can fall between two M7 straps of the same net

Bumps sit on a 50 um pitch in a VDD/VSS checkerboard centred on the die (13 x
5 bumps on the current die). Each bump is given to sign-off as three source
points, 6 um apart, on every M9 strap of its own net under its 16 um pad. The
flow writes them to ``build/prp_top/power_sources.toml`` as a ``[power]``
table with ``sources.VDD`` and ``sources.VSS`` (entries ``["M9", x, y]`` in
um), and to one CSV per net for the flow's own IR run.

Strap widths
~~~~~~~~~~~~

The M8 and M9 widths are set by a static IR run on the first floorplan, with
the SRAMs at 4 mW each, each partition at 2.5 W/mm2 over its outline, and the
rest of the die's 2.5 W/mm2 spread over the rows outside the partitions.
The top's share of the drop is 1.9% (13.3 mV at 0.7 V).

With the two nets covering half of M8 and M9 the drop is set by the spread of
current from the bumps through those two layers, not by the vias or the lower
layers. Wider straps at the same coverage change little, so we raised the
coverage instead. M8 and M9 allow 2 um at most, and wires of 1 um and wider
need 1 um of spacing, which gives two thirds. The M7 pitch was halved as well.

.. list-table::
   :header-rows: 1

   * - M8, M9 width / spacing
     - M7 pitch
     - VDD drop
     - VSS drop
   * - 1.6 / 1.6 um (half)
     - 10.8 um
     - 19.1 mV (2.73%)
     - 19.6 mV (2.80%)
   * - 2.0 / 1.0 um (two thirds)
     - 10.8 um
     - 16.5 mV (2.35%)
     - 16.6 mV (2.37%)
   * - 2.0 / 1.0 um (two thirds)
     - 5.4 um
     - 14.1 mV (2.02%)
     - 10.7 mV (1.53%)

The first three runs used a 635 x 227 um die from an earlier partition outline
with four bump rows, and their worst VDD node was the northwest corner of the
west column, 47 um from the nearest bump. On the 659 x 247 um die of the first
floorplan the bump array has five rows and reaches within 24 um of every edge. With 2.0 /
1.0 um straps and the 5.4 um M7 pitch it reads 9.98 mV (1.43%) on VDD and
9.26 mV (1.32%) on VSS at 369 mW, which is within the 1.9% share. The
present 638.496 x 238.680 um die is judged by the top's sign-off run, with the
bumps as its sources.

PDNSim reports a macro's voltage at a single node that joins all of its
supply pins. Before the SRAMs had straps of their own, that node read up to
230 mV of drop with no current drawn at all, so a large drop at an SRAM node
alone must be checked against the cells around it.
